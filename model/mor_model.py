"""Reference model of the Kenilworth-MOR match-offset resolver.

We replay the stream rows since the last core reset, keep their segment starts,
and resolve each event by the reverse scan of its group's table. Timing enters
only through the window and the flow tag check, so each event carries the range
of write pointers it may meet, and the model refuses to give a result that
depends on where in that range the design happens to be.
"""

from collections import defaultdict

ROW_BYTES = 16
WINDOW_ROWS = 1024
ROW_MODULUS = 1 << 20
OFFSET_MODULUS = 1 << 24
CHECKED_SEGMENTS = 8
REORDER_ENTRIES = 32
SKID_ENTRIES = 2
LANES = 8


class TimingDependent(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = {}

    def load(self, row, entries):
        assert len(entries) == 16 and all(0 <= e < 256 for e in entries)
        self.rows[row] = list(entries)

    def copy(self):
        other = Table()
        other.rows = {row: list(entries) for row, entries in self.rows.items()}
        return other

    def word(self, row):
        return sum(e << (8 * n) for n, e in enumerate(self.rows[row]))

    def entry(self, state, phase, nibble):
        row = (state << 1) | phase
        if row not in self.rows:
            raise KeyError(f"scan reads table row {row:#x}, which was never loaded")
        return self.rows[row][nibble]


class History:
    """Rows written since the last core reset, in absolute row numbers."""

    def __init__(self):
        self.data = []
        self.tags = []
        self.segment_first = []
        self.segment_number = []

    def copy(self):
        other = History()
        other.data = list(self.data)
        other.tags = list(self.tags)
        other.segment_first = list(self.segment_first)
        other.segment_number = list(self.segment_number)
        return other

    def __len__(self):
        return len(self.data)

    def append(self, data, tag, count=1):
        assert len(data) == ROW_BYTES
        data = bytes(data)
        for _ in range(count):
            row = len(self.data)
            if row == 0 or tag != self.tags[-1]:
                first, number = row, (self.segment_number[-1] + 1 if row else 0)
            else:
                first, number = self.segment_first[-1], self.segment_number[-1]
            self.data.append(data)
            self.tags.append(tag)
            self.segment_first.append(first)
            self.segment_number.append(number)

    def byte(self, offset):
        return self.data[offset // ROW_BYTES][offset % ROW_BYTES]


class Event:
    def __init__(self, rule, group, end, flow):
        self.rule = rule
        self.group = group
        self.end = end
        self.flow = flow

    def port_end(self):
        return self.end % OFFSET_MODULUS


class Result:
    def __init__(self, rule, start, end, flagged, mismatch=False, oldest_row=None):
        self.rule = rule
        self.start = start
        self.end = end
        self.flagged = flagged
        self.mismatch = mismatch
        self.oldest_row = oldest_row

    def port_fields(self):
        return (self.rule, self.start % OFFSET_MODULUS, self.end % OFFSET_MODULUS,
                int(self.flagged))

    def __repr__(self):
        return (f"Result(rule={self.rule:#x}, start={self.start}, end={self.end}, "
                f"flagged={int(self.flagged)}, mismatch={int(self.mismatch)})")


def row_in_window(row, write_row):
    age = write_row - row
    return 1 <= age <= min(WINDOW_ROWS, write_row)


def window_state(row, write_low, write_high):
    inside_low = row_in_window(row, write_low)
    inside_high = row_in_window(row, write_high)
    if inside_low and inside_high:
        return True
    if not inside_low and not inside_high and write_low - row > WINDOW_ROWS:
        return False
    raise TimingDependent(f"row {row} is at the window edge for write rows "
                          f"{write_low} to {write_high}")


def flow_checked(history, end_row, write_row):
    newer = history.segment_number[write_row - 1] - history.segment_number[end_row]
    return newer < CHECKED_SEGMENTS


def resolve(history, table, event, leave_low, leave_high, write_low, write_high):
    """Result of one event.

    leave_low..leave_high bound the write row when the event leaves the skid,
    write_low..write_high bound it while the lane reads the event's rows.
    """
    end_row = event.end // ROW_BYTES
    assert end_row < leave_low <= leave_high <= write_high
    assert leave_high <= len(history)

    # flow tag check
    if event.flow != history.tags[end_row]:
        checked_low = flow_checked(history, end_row, leave_low)
        checked_high = flow_checked(history, end_row, leave_high)
        if checked_low != checked_high:
            raise TimingDependent(f"event at {event.end} leaves the last eight segments "
                                  f"while it may wait in the skid")
        if checked_low:
            return Result(event.rule, event.end, event.end, True, mismatch=True,
                          oldest_row=end_row)

    # reverse scan
    if not window_state(end_row, write_low, write_high):
        return Result(event.rule, event.end, event.end, True, oldest_row=end_row)
    state = event.rule & 0x7F
    offset = event.end
    segment_first = history.segment_first[end_row]
    while True:
        value = history.byte(offset)
        low = table.entry(state, 0, value & 15)
        state = low & 0x7F
        high = table.entry(state, 1, value >> 4)
        state = high & 0x7F
        row = offset // ROW_BYTES
        if high & 0x80:
            return Result(event.rule, offset, event.end, False, oldest_row=row)
        if offset % ROW_BYTES == 0:
            if row == segment_first:
                return Result(event.rule, offset, event.end, True, oldest_row=row)
            if not window_state(row - 1, write_low, write_high):
                return Result(event.rule, offset, event.end, True, oldest_row=row)
        offset -= 1


def accepted_bound(events, index, ring_limit):
    """Most events the port can have taken while event `index` is still scanning.

    Counted from the storage the interface names: the two-entry skid, a ring of
    ring_limit waiting events, a next-event slot and a scan per lane, a held
    result register, and the reorder buffer that lets another lane finish events
    up to 31 places ahead.
    """
    group = events[index].group
    same = 0
    other = defaultdict(int)
    j = index + 1
    while j < len(events):
        g = events[j].group
        if g == group:
            if same == ring_limit + 1:
                break
            same += 1
        elif j - index >= REORDER_ENTRIES:
            if other[g] == ring_limit + 3:
                break
            other[g] += 1
        j += 1
    return min(len(events), j + SKID_ENTRIES)


def left_skid_bound(events, index):
    """Most events the port can have taken before event `index` leaves the skid."""
    return min(len(events), index + SKID_ENTRIES)
