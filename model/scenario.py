"""Scenario builder for the Kenilworth-MOR bench.

A scenario is four programs that the bench replays: stream rows with gates,
events with gates, the expected results, and a control program of APB accesses,
waits and resets. We keep the model's history and tables in step with them, and
work out for every event the write rows it can meet from the gates alone.
"""

import os

from mor_model import (Event, History, Table, TimingDependent, accepted_bound,
                       left_skid_bound, resolve, LANES, ROW_BYTES, SKID_ENTRIES)

GENERATOR = "model/gen_cases.py"

# stream program kinds
S_ROW, S_FILL, S_WAIT, S_IDLE, S_EPOCH, S_END = 0, 1, 2, 3, 4, 15
# event program kinds
E_EVENT, E_IDLE, E_SETTLED, E_EPOCH, E_END = 0, 1, 2, 4, 15
# result program kinds
R_RESULT, R_EPOCH, R_END = 0, 4, 15
# result classes
C_EITHER, C_LATENCY, C_INTERVAL, C_STOPPED = 1, 2, 4, 8

# control operations
OP_END = 0x00
OP_WAIT_ROWS = 0x01
OP_WAIT_RESULTS = 0x02
OP_WAIT_EVENTS = 0x03
OP_WAIT_CYCLES = 0x04
OP_START_TRAFFIC = 0x05
OP_RES_READY = 0x06
OP_APB_WRITE = 0x10
OP_APB_READ = 0x11
OP_APB_READ_EITHER = 0x12
OP_APB_POLL = 0x13
OP_APB_SETTLE = 0x14
OP_CORE_RESET = 0x20
OP_APB_RESET = 0x21
OP_TABLE_RESET = 0x22
OP_RESET_TRIAL = 0x23
OP_CHECK_EVENTS = 0x30
OP_CHECK_RESULTS = 0x31
OP_CHECK_QUIET = 0x33

# control argument flags
A_ERROR = 1 << 16
A_ERROR_ANY = 1 << 17
A_NEW_IF_OK = 1 << 18
A_NO_LIMIT = 1 << 19
A_EARLY = 1 << 20
A_OLD_IF_ERROR = 1 << 21
A_CLEARED = 1 << 22
A_NEW_EPOCH = 1 << 23
A_STRICT = 1 << 23

INFO = 0x000
LANE_ENABLE = 0x004
RING_LIMIT = 0x008
STATUS = 0x00C
TABLE_SELECT = 0x010
TABLE_COMMAND = 0x014
TABLE_DATA = (0x018, 0x01C, 0x020, 0x024)
FLAGGED_COUNT = 0x028
MISMATCH_COUNT = 0x02C

MASK32 = 0xFFFFFFFF

# reset values and field masks of the registers that a write can change
RESET_FIELDS = {LANE_ENABLE: (0, 0xFF), RING_LIMIT: (4, 0x3F), TABLE_SELECT: (0, 0xFFF)}
RESET_FIELDS.update({address: (0, MASK32) for address in TABLE_DATA})
# operations that make an APB access, which must wait for the core to settle after a reset
APB_OPS = (OP_APB_WRITE, OP_APB_READ, OP_APB_READ_EITHER, OP_APB_POLL, OP_APB_RESET,
           OP_TABLE_RESET, OP_RESET_TRIAL)


class Epoch:
    def __init__(self):
        self.history = History()
        self.stream = []
        self.waits = []
        self.events = []
        self.ring_limit = 4


class Scenario:
    def __init__(self, name):
        self.name = name
        self.tables = [Table() for _ in range(LANES)]
        self.epochs = [Epoch()]
        self.ctrl = []
        # the bench's opening reset counts as the first core reset
        self.reset_at = 0
        self.shadow_select = 0
        self.shadow_data = [0, 0, 0, 0]
        self.last_results = []

    @property
    def epoch(self):
        return self.epochs[-1]

    # stream program
    def row(self, data, tag):
        self.epoch.stream.append((S_ROW, 0, 0, tag, bytes(data)))
        self.epoch.history.append(data, tag)

    def fill(self, count, data, tag):
        if count <= 0:
            return
        self.epoch.stream.append((S_FILL, count, 0, tag, bytes(data)))
        self.epoch.history.append(data, tag, count)

    def wait(self, results=0, events=0):
        row = len(self.epoch.history)
        self.epoch.stream.append((S_WAIT, results, events, 0, bytes(16)))
        self.epoch.waits.append((row, results, events))

    def idle(self, cycles):
        self.epoch.stream.append((S_IDLE, cycles, 0, 0, bytes(16)))

    @property
    def rows(self):
        return len(self.epoch.history)

    # event program
    def event(self, rule, group, end, flow=None, wait_rows=None, wait_results=0,
              result_class=0, idle=0, settled=False, table=None):
        epoch = self.epoch
        end_row = end // ROW_BYTES
        if flow is None:
            flow = epoch.history.tags[end_row] if end_row < len(epoch.history) else None
        assert flow is not None, "flow of an unwritten row must be given"
        if wait_rows is None:
            wait_rows = end_row + 1
        epoch.events.append(dict(event=Event(rule, group, end, flow), wait_rows=wait_rows,
                                 wait_results=wait_results, result_class=result_class,
                                 idle=idle, settled=settled, table=table))
        return len(epoch.events) - 1

    def table_of(self, entry):
        """The table an event is scanned with, its group's last one unless it was pinned."""
        if entry["table"] is not None:
            return entry["table"]
        return self.tables[entry["event"].group]

    # control program
    def op(self, code, arg=0, d0=0, d1=0, d2=0):
        if self.reset_at is not None and code in APB_OPS:
            first = len(self.ctrl) == self.reset_at
            if first:
                self.early_copy(code, arg, d0, d1)
            self.ctrl.append((OP_APB_SETTLE, 0, 0, 0, 0))
            if first and code == OP_APB_WRITE:
                self.early_effect(arg & 0xFFF, d0)
            self.reset_at = None
        self.ctrl.append((code, arg, d0, d1, d2))

    def after_reset(self):
        """The next APB access of the program is the first after a core reset."""
        self.reset_at = len(self.ctrl)

    def early_copy(self, code, arg, d0, d1):
        """A copy of the first access after a core reset, made as soon as rst_n has risen."""
        address = arg & 0xFFF
        if code == OP_APB_WRITE:
            assert address != TABLE_COMMAND, "a table command cannot follow a core reset"
            self.ctrl.append((OP_APB_WRITE, address | A_EARLY, d0, 0, 0))
        elif code == OP_APB_READ:
            self.ctrl.append((OP_APB_READ, address | A_EARLY, d0, d1, 0))

    def early_effect(self, address, data):
        """The register keeps its reset value unless the early write was answered OKAY."""
        if address not in RESET_FIELDS:
            return
        value, mask = RESET_FIELDS[address]
        self.ctrl.append((OP_APB_READ_EITHER, address | A_EARLY | A_CLEARED, value, data & mask,
                          mask))

    def apb_write(self, addr, data, error=False, any_error=False):
        arg = addr | (A_ERROR if error else 0) | (A_ERROR_ANY if any_error else 0)
        self.op(OP_APB_WRITE, arg, data & MASK32)
        if error or any_error:
            return
        if addr == TABLE_SELECT:
            self.shadow_select = data & 0xFFF
        elif addr in TABLE_DATA:
            self.shadow_data[TABLE_DATA.index(addr)] = data & MASK32
        elif addr == RING_LIMIT:
            self.epoch.ring_limit = max(self.epoch.ring_limit, data)

    def apb_read(self, addr, expect, mask=MASK32, error=False, any_error=False):
        arg = addr | (A_ERROR if error else 0) | (A_ERROR_ANY if any_error else 0)
        self.op(OP_APB_READ, arg, expect & mask, mask)

    def apb_poll(self, addr, expect, mask, cycles):
        """Reads addr until the masked value is expect, failing after `cycles` clk cycles."""
        self.op(OP_APB_POLL, addr, expect & mask, mask, cycles)

    def core_reset(self, cycles=8, new_epoch=True):
        assert cycles >= 3, "rst_n must be low for at least three clk cycles"
        self.op(OP_CORE_RESET, cycles | (A_NEW_EPOCH if new_epoch else 0))
        self.after_reset()
        self.shadow_select = 0
        self.shadow_data = [0, 0, 0, 0]
        if new_epoch:
            self.epochs.append(Epoch())

    def table_reset(self, delay, hold, strict):
        """A core reset of `hold` cycles, `delay` clk cycles into a TABLE_COMMAND write."""
        self.op(OP_TABLE_RESET, delay | (A_STRICT if strict else 0), hold)
        self.after_reset()
        self.shadow_select = 0
        self.shadow_data = [0, 0, 0, 0]

    def reset_trial(self, address, data, offset, width):
        """A write with a core reset of `width` cycles falling `offset` clk cycles after its setup."""
        assert width >= 3 and -48 <= offset < 1 << 15
        self.op(OP_RESET_TRIAL, (width << 16) | (offset & 0xFFFF), address, data & MASK32)
        self.op(OP_APB_SETTLE)
        self.shadow_select = 0
        self.shadow_data = [0, 0, 0, 0]
        if address == RING_LIMIT:
            self.epoch.ring_limit = max(self.epoch.ring_limit, data)

    def load_row(self, lane, row, entries):
        self.tables[lane].load(row, entries)
        word = self.tables[lane].word(row)
        select = (lane << 8) | row
        for n in range(4):
            part = (word >> (32 * n)) & MASK32
            if self.shadow_data[n] != part:
                self.apb_write(TABLE_DATA[n], part)
        if self.shadow_select != select:
            self.apb_write(TABLE_SELECT, select)
        self.apb_write(TABLE_COMMAND, 1)

    def check_row(self, lane, row, word):
        self.apb_write(TABLE_SELECT, (lane << 8) | row)
        self.apb_write(TABLE_COMMAND, 2)
        for n in range(4):
            part = (word >> (32 * n)) & MASK32
            self.apb_read(TABLE_DATA[n], part)
            self.shadow_data[n] = part

    def load_automaton(self, lanes, rows):
        for row, entries in sorted(rows.items()):
            for lane in lanes:
                self.load_row(lane, row, entries)

    # expected results
    def resolve_epoch(self, epoch):
        events = [e["event"] for e in epoch.events]
        history = epoch.history
        total = len(history)
        results = []
        leave_floor = 0
        for index, entry in enumerate(epoch.events):
            event = entry["event"]
            end_row = event.end // ROW_BYTES
            assert end_row < total, f"{self.name}: event {index} ends past the stream"
            # rows taken at the port may still sit in the input skid, unless the
            # bench waited for the stream to go quiet
            written = entry["wait_rows"] - (0 if entry["settled"] else SKID_ENTRIES)
            leave_floor = max(leave_floor, written, end_row + 1)
            write_high = total
            leave_high = total
            scan_bound = accepted_bound(events, index, epoch.ring_limit)
            skid_bound = left_skid_bound(events, index)
            for row, need_results, need_events in epoch.waits:
                if need_results > index or need_events > scan_bound:
                    write_high = min(write_high, row)
                if need_results > index or need_events > skid_bound:
                    leave_high = min(leave_high, row)
            leave_high = min(leave_high, write_high)
            if entry["result_class"] & C_EITHER:
                # the bench also takes a result flagged at its end for these
                fresh = end_row + 1
                results.append(resolve(history, self.table_of(entry), event,
                                       fresh, fresh, fresh, fresh))
                continue
            try:
                result = resolve(history, self.table_of(entry), event,
                                 leave_floor, max(leave_floor, leave_high),
                                 leave_floor, max(leave_floor, write_high))
            except TimingDependent as problem:
                raise TimingDependent(f"{self.name}: event {index} at {event.end}: {problem}")
            results.append(result)
        return results

    def oldest_rows(self):
        """Rows each event's scan reaches, with the window taken as wide open."""
        epoch = self.epoch
        rows = []
        for entry in epoch.events:
            event = entry["event"]
            end_row = event.end // ROW_BYTES
            result = resolve(epoch.history, self.table_of(entry), event,
                             end_row + 1, end_row + 1, end_row + 1, end_row + 1)
            rows.append(result.oldest_row)
        return rows

    # files
    def write(self, folder):
        header = f"// generated by {GENERATOR}, run {self.name}\n"
        stream_lines, event_lines, result_lines = [], [], []
        last_results = None
        for number, epoch in enumerate(self.epochs):
            results = self.resolve_epoch(epoch)
            last_results = results
            for kind, a, b, tag, data in epoch.stream:
                value = (kind << 196) | (b << 172) | (a << 148) | (tag << 128) | \
                    int.from_bytes(data, "little")
                stream_lines.append(f"{value:050x}")
            for entry, result in zip(epoch.events, results):
                event = entry["event"]
                if entry["idle"]:
                    event_lines.append(f"{(E_IDLE << 100) | (entry['idle'] << 60):026x}")
                kind = E_SETTLED if entry["settled"] else E_EVENT
                value = (kind << 100) | (entry["wait_results"] << 84) | \
                    (entry["wait_rows"] << 60) | (event.flow << 44) | \
                    (event.port_end() << 20) | (event.group << 16) | event.rule
                event_lines.append(f"{value:026x}")
                rule, start, end, flag = result.port_fields()
                value = (R_RESULT << 72) | (entry["result_class"] << 68) | (flag << 64) | \
                    (rule << 48) | (start << 24) | end
                result_lines.append(f"{value:019x}")
            if number + 1 < len(self.epochs):
                stream_lines.append(f"{S_EPOCH << 196:050x}")
                event_lines.append(f"{E_EPOCH << 100:026x}")
                result_lines.append(f"{R_EPOCH << 72:019x}")
        stream_lines.append(f"{S_END << 196:050x}")
        event_lines.append(f"{E_END << 100:026x}")
        result_lines.append(f"{R_END << 72:019x}")
        ctrl_lines = [f"{(code << 120) | (arg << 96) | (d0 << 64) | (d1 << 32) | d2:032x}"
                      for code, arg, d0, d1, d2 in self.ctrl + [(OP_END, 0, 0, 0, 0)]]
        files = dict(stream=stream_lines, event=event_lines, result=result_lines,
                     ctrl=ctrl_lines)
        sizes = {}
        for part, lines in files.items():
            path = os.path.join(folder, f"{self.name}.{part}.hex")
            with open(path, "w") as handle:
                handle.write(header)
                handle.write("\n".join(lines) + "\n")
            sizes[part] = len(lines)
        self.last_results = last_results
        return sizes

    def final_counts(self):
        results = self.resolve_epoch(self.epoch)
        flagged = sum(r.flagged for r in results)
        mismatched = sum(r.mismatch for r in results)
        return flagged, mismatched
