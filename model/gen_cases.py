#!/usr/bin/env python3
"""Writes the Kenilworth-MOR bench cases into tests/cases/.

Each run gets four $readmemh files: NAME.stream.hex, NAME.event.hex,
NAME.result.hex and NAME.ctrl.hex. Every expected result comes from the model,
which refuses any result that depends on timing near the window edge.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mor_model import Event, ROW_BYTES, OFFSET_MODULUS, ROW_MODULUS, resolve  # noqa: E402
from scenario import *  # noqa: E402,F401,F403

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

FLOW_X, FLOW_Y, FLOW_Z = 0x1234, 0x0ABC, 0x3FFF
TAG_MASK = 0x3FFF

# marker automata: scan state, hit state, marker byte
M1, M2, M3, M4 = 1, 3, 5, 7
MARKER = {M1: (2, 0xA5), M2: (4, 0x3C), M3: (6, 0x96), M4: (8, 0x69)}
FILLER = [b for b in range(256) if b not in (0xA5, 0x3C, 0x96, 0x69)]
FILL_ROW = bytes(range(0x40, 0x50))
DEAD = 0
CONCAT, CAT = 10, 20


def rule(number, state):
    return ((number & 0xFF) << 7) | state


def marker_automaton(scan, marker=None):
    """Finds the nearest marker byte at or before the end.

    Phase 0 entries carry accept flags that the lane has to ignore. The
    marker can be swapped for another byte on the same states.
    """
    hit = MARKER[scan][0]
    if marker is None:
        marker = MARKER[scan][1]
    low, high = marker & 15, marker >> 4
    return {
        scan << 1: [0x80 | (hit if n == low else scan) for n in range(16)],
        (scan << 1) | 1: [scan] * 16,
        (hit << 1) | 1: [(0x80 | scan) if n == high else scan for n in range(16)],
    }


def literal_automaton(first, text):
    """Reverse automaton for one literal, starting in state `first`."""
    rows = {DEAD << 1: [DEAD] * 16, (DEAD << 1) | 1: [DEAD] * 16}
    letters = list(reversed(text.encode()))
    for k, letter in enumerate(letters):
        state = first + k
        last = k == len(letters) - 1
        rows[state << 1] = [state if n == letter & 15 else DEAD for n in range(16)]
        rows[(state << 1) | 1] = [(0x80 | DEAD if last else state + 1) if n == letter >> 4
                                  else DEAD for n in range(16)]
    return rows


class Traffic:
    """Rows and events staged before they go into a scenario with their gates."""

    def __init__(self, scenario, rng):
        self.scenario = scenario
        self.rng = rng
        self.base = scenario.rows
        self.data = bytearray()
        self.tags = []
        self.idles = {}
        self.events = []

    def add_rows(self, count, tag):
        for _ in range(count):
            self.data += bytes(self.rng.choice(FILLER) for _ in range(ROW_BYTES))
            self.tags.append(tag)

    def idle(self, cycles):
        self.idles[len(self.tags)] = cycles

    @property
    def next_offset(self):
        return (self.base + len(self.tags)) * ROW_BYTES

    def put(self, offset, value):
        assert 0 <= offset - self.base * ROW_BYTES < len(self.data), "byte outside the staged rows"
        self.data[offset - self.base * ROW_BYTES] = value

    def put_text(self, offset, text):
        for k, letter in enumerate(text.encode()):
            self.put(offset + k, letter)

    def event(self, rule_id, group, end, flow=None, wait_rows=None, wait_results=0,
              result_class=0, settled=False):
        self.events.append(dict(rule=rule_id, group=group, end=end, flow=flow,
                                wait_rows=wait_rows, wait_results=wait_results,
                                result_class=result_class, settled=settled))

    def match(self, scan, group, end, length, number, result_class=0, wait_rows=None):
        """A marker match of `length` bytes ending at `end`."""
        self.put(end - length + 1, MARKER[scan][1])
        self.event(rule(number, scan), group, end, result_class=result_class,
                   wait_rows=wait_rows)

    def commit(self, result_lag=None, accept_slack=None):
        scenario = self.scenario
        epoch = scenario.epoch
        history = epoch.history.copy()
        for k, tag in enumerate(self.tags):
            history.append(self.data[k * ROW_BYTES:(k + 1) * ROW_BYTES], tag)
        first_index = len(epoch.events)
        need_results, need_events = {}, {}
        for k, entry in enumerate(self.events):
            index = first_index + k
            end_row = entry["end"] // ROW_BYTES
            if result_lag is not None:
                open_row = end_row + 1
                oldest = resolve(history, scenario.tables[entry["group"]], _event(entry, history),
                                 open_row, open_row, open_row, open_row).oldest_row
                row = oldest + result_lag
                need_results[row] = max(need_results.get(row, 0), index + 1)
            if accept_slack is not None:
                row = end_row + accept_slack + 1
                need_events[row] = max(need_events.get(row, 0), index + 1)
        results_so_far = max([w[1] for w in epoch.waits], default=0)
        events_so_far = max([w[2] for w in epoch.waits], default=0)
        for k, tag in enumerate(self.tags):
            row = self.base + k
            results = max(results_so_far, need_results.get(row, 0))
            events = max(events_so_far, need_events.get(row, 0))
            if results > results_so_far or events > events_so_far:
                scenario.wait(results, events)
                results_so_far, events_so_far = results, events
            if k in self.idles:
                scenario.idle(self.idles[k])
            scenario.row(self.data[k * ROW_BYTES:(k + 1) * ROW_BYTES], tag)
        for entry in self.events:
            scenario.event(entry["rule"], entry["group"], entry["end"], flow=entry["flow"],
                           wait_rows=entry["wait_rows"], wait_results=entry["wait_results"],
                           result_class=entry["result_class"], settled=entry["settled"])


def _event(entry, history):
    flow = entry["flow"]
    if flow is None:
        flow = history.tags[entry["end"] // ROW_BYTES]
    return Event(entry["rule"], entry["group"], entry["end"], flow)


def distinct_tags(rng, count, around):
    """Random flow tags, then the same inverted, with no two neighbours alike."""
    while True:
        tags = [rng.getrandbits(14) for _ in range(count)]
        run = [around] + tags + [tag ^ TAG_MASK for tag in tags] + [around]
        if all(a != b for a, b in zip(run, run[1:])):
            return tags


def setup_tables(scenario, lanes, automata):
    for rows in automata:
        scenario.load_automaton(lanes, rows)


def finish(scenario, status=0x000100FF):
    """Waits for every result, then checks the counters and STATUS."""
    count = len(scenario.epoch.events)
    scenario.op(OP_WAIT_RESULTS, count)
    flagged, mismatched = scenario.final_counts()
    scenario.apb_read(FLAGGED_COUNT, flagged)
    scenario.apb_read(MISMATCH_COUNT, mismatched)
    scenario.op(OP_WAIT_CYCLES, 64)
    scenario.apb_read(STATUS, status)
    scenario.op(OP_CHECK_RESULTS, 0, count)


ALL_LANES = range(8)


def build_workload():
    """DR-6: end bytes at every row position, 64-byte matches in every group."""
    scenario = Scenario("workload")
    rng = random.Random(1)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1)])
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)
    traffic = Traffic(scenario, rng)
    count, spacing, first = 320, 249, 400
    last_end = first + spacing * (count - 1)
    traffic.add_rows(last_end // ROW_BYTES + 8, FLOW_X)
    for k in range(count):
        end = first + spacing * k
        steady = C_INTERVAL if 96 <= k <= 304 else 0
        traffic.match(M1, k % 8, end, 64, 0x100 + k, result_class=steady)
    traffic.commit(result_lag=1000)
    finish(scenario)
    return scenario


def build_idle():
    scenario = Scenario("idle")
    setup_tables(scenario, [0], [marker_automaton(M1)])
    scenario.apb_write(RING_LIMIT, 4)
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)
    scenario.op(OP_CHECK_QUIET, 20000)
    scenario.apb_read(STATUS, 0x000100FF)
    scenario.apb_read(FLAGGED_COUNT, 0)
    return scenario


def build_stream():
    scenario = Scenario("stream")
    rng = random.Random(3)
    setup_tables(scenario, [0], [marker_automaton(M1)])
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)
    tags = [FLOW_X, FLOW_Y, FLOW_Z, 0x0001]
    for block in range(40):
        tag = tags[block % 4]
        for _ in range(150):
            scenario.row(bytes(rng.randrange(256) for _ in range(ROW_BYTES)), tag)
        scenario.fill(60, FILL_ROW, tag)
    scenario.op(OP_WAIT_ROWS, scenario.rows)
    scenario.op(OP_WAIT_CYCLES, 16)
    finish(scenario)
    return scenario


def build_basic():
    scenario = Scenario("basic")
    rng = random.Random(5)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1), marker_automaton(M2)])
    setup_tables(scenario, [5], [marker_automaton(M3)])
    setup_tables(scenario, [2], [literal_automaton(CONCAT, "concat"),
                                 literal_automaton(CAT, "cat")])
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)

    # DR-3: five rows after reset, and matches reaching past byte 0
    traffic = Traffic(scenario, rng)
    traffic.add_rows(5, FLOW_X)
    traffic.put(0, 0x3C)
    traffic.put(20, 0xA5)
    traffic.put(9, 0x96)
    traffic.event(rule(0x10, M1), 0, 41, wait_rows=5)
    traffic.event(rule(0x11, M1), 1, 19, wait_rows=5)
    traffic.event(rule(0x12, M2), 3, 7, wait_rows=5)
    traffic.event(rule(0x13, M1), 4, 20, wait_rows=5)
    traffic.event(rule(0x14, M3), 5, 12, wait_rows=5)
    traffic.commit()
    scenario.wait(results=5)

    # concat and cat in group 2, and a literal that never matches
    traffic = Traffic(scenario, rng)
    traffic.add_rows(3, FLOW_X)
    traffic.put_text(100, "concat")
    traffic.put(110, ord("x"))
    traffic.event(rule(0x20, CONCAT), 2, 105, wait_rows=8)
    traffic.event(rule(0x21, CAT), 2, 105, wait_rows=8)
    traffic.event(rule(0x22, CONCAT), 2, 110, wait_rows=8)
    traffic.commit()
    scenario.wait(results=8)

    # segments and the flow tag check, stream stopped at 22 rows
    traffic = Traffic(scenario, rng)
    for row in range(8, 20):
        traffic.add_rows(1, FLOW_Y if row % 2 == 0 else FLOW_Z)
    traffic.add_rows(2, FLOW_X)
    traffic.put(12 * 16 + 3, 0xA5)
    traffic.put(14 * 16 + 9, 0xA5)
    traffic.put(20 * 16 + 9, 0xA5)
    traffic.put(19 * 16 + 4, 0x3C)
    traffic.put(17 * 16 + 1, 0x96)
    traffic.event(rule(0x30, M1), 6, 13 * 16 + 5, flow=FLOW_X, wait_rows=22, settled=True)
    traffic.event(rule(0x31, M1), 7, 12 * 16 + 10, flow=FLOW_X, wait_rows=22, settled=True)
    traffic.event(rule(0x32, M1), 0, 41, flow=FLOW_Y, wait_rows=22, settled=True)
    traffic.event(rule(0x33, M1), 1, 15 * 16 + 7, wait_rows=22, settled=True)
    traffic.event(rule(0x34, M1), 3, 21 * 16 + 2, wait_rows=22, settled=True)
    traffic.event(rule(0x35, M2), 4, 21 * 16 + 8, wait_rows=22, settled=True)
    traffic.event(rule(0x36, M3), 5, 17 * 16 + 6, wait_rows=22, settled=True)
    traffic.commit()
    scenario.wait(results=15)

    # an event that arrives before its end row, with the stream paused
    traffic = Traffic(scenario, rng)
    traffic.add_rows(2, FLOW_X)
    traffic.idle(150)
    traffic.add_rows(4, FLOW_X)
    traffic.put(25 * 16 + 6, 0xA5)
    traffic.put(24 * 16 + 2, 0x3C)
    traffic.event(rule(0x40, M1), 6, 26 * 16 + 3, flow=FLOW_X, wait_rows=23)
    traffic.event(rule(0x41, M2), 2, 27 * 16 + 15, flow=FLOW_X, wait_rows=23)
    traffic.commit()
    scenario.wait(results=17)

    # DR-12: latency with a lane free and no older result pending
    traffic = Traffic(scenario, rng)
    base = scenario.rows
    traffic.add_rows(16 * 160 + 20, FLOW_X)
    for k in range(16):
        end = (base + 160 * k + 10) * 16 + k
        traffic.match(M1, k % 8, end, 64, 0x50 + k, result_class=C_LATENCY)
        traffic.events[-1]["wait_rows"] = end // 16 + 4
        traffic.events[-1]["wait_results"] = 17 + k
    traffic.commit(result_lag=1000)
    scenario.wait(results=33)

    # flow tag check at every ring position, each tag bit both ways
    tags = distinct_tags(rng, 10, FLOW_X)
    for inverted in (0, TAG_MASK):
        tag_round = [tag ^ inverted for tag in tags]
        traffic = Traffic(scenario, rng)
        first = scenario.rows
        for tag in tag_round:
            traffic.add_rows(1, tag)
        total = first + len(tag_round)
        for j, tag in enumerate(tag_round):
            row = first + j
            traffic.put(row * 16 + rng.randrange(8), 0xA5)
            bit = (3 * j + inverted) % 14
            ends = sorted(row * 16 + rng.randrange(16) for _ in range(2))
            traffic.event(rule(0x80 + 2 * j, M1), j % 8, ends[0], wait_rows=total, settled=True)
            traffic.event(rule(0x81 + 2 * j, M1), (j + 4) % 8, ends[1], flow=tag ^ (1 << bit),
                          wait_rows=total, settled=True)
        traffic.commit()
        scenario.wait(results=len(scenario.epoch.events))

    # DR-12 with the stream stopped
    # No write takes a grant from the lane then, so the plan's latency table holds to the cycle.
    traffic = Traffic(scenario, rng)
    base = scenario.rows
    ready = len(scenario.epoch.events)
    traffic.add_rows(48, FLOW_X)
    for k in range(8):
        end = (base + 6 + 5 * k) * 16 + (5 * k) % 16
        traffic.match(M1, k, end, 64, 0xA0 + k, result_class=C_LATENCY | C_STOPPED)
        traffic.events[-1].update(wait_rows=base + 48, wait_results=ready + k, settled=True)
    traffic.commit()
    finish(scenario)
    return scenario


def build_window():
    scenario = Scenario("window")
    rng = random.Random(7)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1), marker_automaton(M2),
                                       marker_automaton(M3), marker_automaton(M4)])
    setup_tables(scenario, [7], [literal_automaton(CONCAT, "concat")])
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)

    # a match past the first byte after reset, stream stopped at 20 rows
    traffic = Traffic(scenario, rng)
    traffic.add_rows(10, FLOW_Y)
    traffic.add_rows(10, FLOW_X)
    traffic.put(5 * 16 + 3, 0xA5)
    traffic.event(rule(0x01, M2), 0, 9 * 16 + 4, wait_rows=20, settled=True)
    traffic.event(rule(0x02, M1), 1, 9 * 16 + 15, wait_rows=20, settled=True)
    traffic.event(rule(0x03, M1), 2, 12 * 16 + 15, wait_rows=20, settled=True)
    traffic.commit()
    scenario.wait(results=3)

    # rows 20 to 1099; row 1029 rewrites the bank word of row 5 (DR-8) and
    # row 1034 that of row 10, the segment start
    explicit = {}
    explicit[1029] = bytearray(16)
    explicit[1029][2] = 0xA5
    for row in range(72, 82):
        explicit[row] = bytearray(rng.choice(FILLER) for _ in range(16))
    for row in range(1030, 1040):
        explicit[row] = bytearray(rng.choice(FILLER) for _ in range(16))
    explicit[76][7] = 0xA5
    explicit[75][9] = 0x3C
    explicit[76][2] = 0x96
    explicit[76][0] = 0x69
    explicit[1032][5] = 0x3C
    total = 1100
    row = 20
    while row < total:
        if row in explicit:
            scenario.row(explicit[row], FLOW_X)
            row += 1
        else:
            stop = min([r for r in explicit if r > row] + [total])
            scenario.fill(stop - row, FILL_ROW, FLOW_X)
            row = stop
    # stream stopped at W = 1100, so row 76 has age 1024 and row 75 has 1025
    scenario.event(rule(0x10, M1), 0, 80 * 16 + 3, wait_rows=total, settled=True)
    scenario.event(rule(0x11, M2), 1, 78 * 16 + 0, wait_rows=total, settled=True)
    scenario.event(rule(0x12, M1), 2, 75 * 16 + 12, wait_rows=total, settled=True)
    # stale prefetch: the match lies wholly in row 76, the row below is stale
    scenario.event(rule(0x13, M3), 3, 76 * 16 + 11, wait_rows=total, settled=True)
    scenario.event(rule(0x14, M4), 4, 76 * 16 + 5, wait_rows=total, settled=True)
    # DR-8: the rewritten bank row holds the new data
    scenario.event(rule(0x15, M1), 5, 1029 * 16 + 12, wait_rows=total, settled=True)
    # the segment mark of row 10 is gone once row 1034 takes its place
    scenario.event(rule(0x16, M2), 6, 1035 * 16 + 4, wait_rows=total, settled=True)
    # a full window with the stream stopped
    scenario.event(rule(0x17, CONCAT), 7, 1099 * 16 + 15, wait_rows=total, settled=True)
    scenario.event(rule(0x18, M1), 0, 1039 * 16 + 8, wait_rows=total, settled=True)
    # an end row outside the window in every lane
    for lane in range(8):
        scenario.event(rule(0x30 + lane, M1), lane, (20 + 7 * lane) * 16 + 2 * lane,
                       wait_rows=total, settled=True)
    scenario.wait(results=20)

    # stream runs again
    traffic = Traffic(scenario, rng)
    traffic.add_rows(200, FLOW_X)
    for k in range(8):
        end = (1110 + 20 * k) * 16 + 2 * k
        traffic.match(M1 if k % 2 else M2, k, end, 30 + 5 * k, 0x20 + k)
    traffic.commit(result_lag=1000)
    scenario.wait(results=28)
    segment_marks(scenario, rng)
    finish(scenario)
    return scenario


def segment_marks(scenario, rng):
    """Scans across every row of the crossbar's mark store.

    In each 64-row block the last row of every bank starts a one-row segment, and the 60 rows
    below belong to the segment that began in the block before. A mark written to the wrong
    row of its group then shows in the scans below, with the stream stopped and the window
    holding 16 whole blocks.
    """
    block = 64
    scenario.fill(-scenario.rows % block, FILL_ROW, FLOW_X)
    first = scenario.rows
    tags = rng.sample([tag for tag in range(1, TAG_MASK + 1) if tag != FLOW_X], 5)
    tag = FLOW_X
    for n in range(17):
        scenario.fill(block - 4, FILL_ROW, tag)
        for k in range(4):
            tag = tags[(4 * n + k) % len(tags)]
            scenario.row(bytes(rng.choice(FILLER) for _ in range(16)), tag)
    total = scenario.rows
    count = 0
    for n in range(1, 17):
        base = first + block * n
        ends = [(base + block - 5) * 16 + 15]
        ends += [(base + block - 4 + k) * 16 + rng.randrange(16) for k in range(4)]
        for end in ends:
            scenario.event(rule(0x40 + count, M1), count % 8, end, wait_rows=total, settled=True)
            count += 1


def build_stale():
    """Stale prefetch at full stream rate.

    Lane 0 stays disabled while its event waits and the end row ages, and we
    enable it at a swept age near 1,024 rows. The 8-byte match lies wholly in
    its end row, so the result resolves while the end row is in the window and
    is flagged at its end otherwise, whatever happened to the row below.
    """
    scenario = Scenario("stale")
    rng = random.Random(9)
    setup_tables(scenario, [0], [marker_automaton(M1)])
    scenario.apb_write(LANE_ENABLE, 0xFE)
    scenario.op(OP_START_TRAFFIC)
    ages = list(range(904, 1024, 3))
    end_row = 40
    for k, age in enumerate(ages):
        scenario.fill(end_row - 1 - scenario.rows, FILL_ROW, FLOW_X)
        scenario.row(bytearray(rng.choice(FILLER) for _ in range(16)), FLOW_X)
        data = bytearray(rng.choice(FILLER) for _ in range(16))
        data[4] = 0xA5
        scenario.row(data, FLOW_X)
        scenario.event(rule(0x40 + k, M1), 0, end_row * 16 + 11, result_class=C_EITHER)
        scenario.op(OP_WAIT_ROWS, end_row + 1 + age)
        scenario.apb_write(LANE_ENABLE, 0xFF)
        scenario.op(OP_WAIT_RESULTS, k + 1)
        scenario.apb_write(LANE_ENABLE, 0xFE)
        end_row += age + 300
    scenario.fill(end_row - scenario.rows, FILL_ROW, FLOW_X)
    scenario.op(OP_WAIT_ROWS, scenario.rows)
    scenario.apb_read(MISMATCH_COUNT, 0)
    scenario.op(OP_WAIT_CYCLES, 64)
    scenario.apb_read(STATUS, 0x000100FF)
    scenario.op(OP_CHECK_RESULTS, 0, len(ages))
    return scenario


def build_flows():
    """DR-4: 64-byte packets taking four flow tags in turn, with every lane busy.

    Some packets are one or two rows long, the short-segment case, and some
    follow a packet of their own flow, so that the two form one segment.
    """
    scenario = Scenario("flows")
    rng = random.Random(13)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1), marker_automaton(M2)])
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)
    traffic = Traffic(scenario, rng)
    packets = []
    flows = [FLOW_X, FLOW_Y, FLOW_X ^ TAG_MASK, FLOW_Y ^ TAG_MASK]
    for p in range(110):
        rows = 4 if p % 9 not in (4, 7) else (1 if p % 9 == 4 else 2)
        flow = flows[p % 4]
        if p % 13 == 6:
            flow = flows[(p - 1) % 4]
        start = traffic.next_offset
        traffic.add_rows(rows, flow)
        packets.append((start, rows * ROW_BYTES, flow))
    number = 0
    last_end = -1
    for p, (start, size, flow) in enumerate(packets):
        for _ in range(2):
            end = max(start + rng.randrange(size), last_end)
            if end >= start + size:
                continue
            last_end = end
            case = rng.randrange(6)
            scan = M1 if number % 2 == 0 else M2
            marker = MARKER[scan][1]
            group = number % 8
            event_flow = None
            if case == 0 and end > start:
                traffic.put(rng.randrange(start, end + 1), marker)
            elif case == 1:
                traffic.put(start, marker)
            elif case == 2 and p > 0:
                previous = packets[p - 1]
                traffic.put(previous[0] + rng.randrange(previous[1]), marker)
            elif case == 3 and p > 1:
                older = packets[p - 2]
                traffic.put(older[0] + rng.randrange(older[1]), marker)
            elif case == 4:
                event_flow = flow ^ (1 << rng.randrange(14))
            traffic.event(rule(0x100 + number, scan), group, end, flow=event_flow)
            number += 1
    traffic.commit(result_lag=1000, accept_slack=4)
    results = scenario.resolve_epoch(scenario.epoch)
    segment_stops = sum(1 for r, e in zip(results, scenario.epoch.events)
                        if r.flagged and not r.mismatch
                        and r.start % ROW_BYTES == 0)
    assert segment_stops > 20 and sum(r.mismatch for r in results) > 5
    assert sum(not r.flagged for r in results) > 40
    finish(scenario)
    return scenario


def build_burst():
    scenario = Scenario("burst")
    rng = random.Random(17)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1)])
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)

    # DR-5: bursts of three in one group, 0,0,0,1,1,1,...
    traffic = Traffic(scenario, rng)
    count, spacing, first = 192, 249, 400
    traffic.add_rows((first + spacing * count) // ROW_BYTES + 4, FLOW_X)
    for k in range(count):
        steady = C_INTERVAL if 48 <= k <= 168 else 0
        traffic.match(M1, (k // 3) % 8, first + spacing * k, 64, 0x200 + k,
                      result_class=steady)
    traffic.commit(result_lag=1000)
    scenario.wait(results=count)

    # DR-10: a deep burst in group 5, held to RING_LIMIT 4 waiting events,
    # with the stream stalled by the event port as the forward matcher would be
    traffic = Traffic(scenario, rng)
    burst, spacing_rows, length = 40, 120, 100
    base = scenario.rows
    traffic.add_rows(burst * spacing_rows + 16, FLOW_X)
    for k in range(burst):
        end = (base + 12 + spacing_rows * k) * 16 + (7 * k) % 16
        traffic.match(M1, 5, end, length, 0x300 + k)
    traffic.commit(accept_slack=4)
    finish(scenario)
    return scenario


def build_backpressure():
    scenario = Scenario("backpressure")
    rng = random.Random(19)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1), marker_automaton(M2)])
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_RES_READY, 2, 0x60)
    scenario.op(OP_START_TRAFFIC)
    # more than 512 events, so the 9-bit acceptance numbers wrap
    traffic = Traffic(scenario, rng)
    traffic.add_rows(1700, FLOW_X)
    end = 300
    for k in range(600):
        end += rng.randrange(20, 60)
        length = rng.choice([1, 8, 16, 33, 64, 64, 64, 100])
        scan = M1 if k % 3 else M2
        traffic.match(scan, rng.randrange(8), end, length, k)
    traffic.commit(result_lag=1000)
    scenario.op(OP_WAIT_RESULTS, 60)
    scenario.op(OP_RES_READY, 0)
    scenario.op(OP_WAIT_CYCLES, 1500)
    scenario.op(OP_CHECK_RESULTS, 0, 60)
    scenario.op(OP_RES_READY, 2, 0x30)
    scenario.op(OP_WAIT_RESULTS, 300)
    scenario.op(OP_RES_READY, 0)
    scenario.op(OP_WAIT_CYCLES, 700)
    scenario.op(OP_RES_READY, 2, 0xC0)
    scenario.op(OP_WAIT_RESULTS, 450)
    scenario.op(OP_RES_READY, 1)
    finish(scenario)
    return scenario


def build_apb():
    scenario = Scenario("apb")
    rng = random.Random(23)

    # reset values
    for address, value in [(INFO, 0x00000408), (LANE_ENABLE, 0), (RING_LIMIT, 4),
                           (STATUS, 0x000100FF), (TABLE_SELECT, 0), (TABLE_COMMAND, 0),
                           (TABLE_DATA[0], 0), (TABLE_DATA[1], 0), (TABLE_DATA[2], 0),
                           (TABLE_DATA[3], 0), (FLAGGED_COUNT, 0), (MISMATCH_COUNT, 0)]:
        scenario.apb_read(address, value)

    # unmapped addresses
    for address in (0x030, 0x034, 0x03C, 0x100, 0x404, 0x7FC, 0x804, 0xFFC):
        scenario.apb_read(address, 0, error=True)
        scenario.apb_write(address, 0xFFFFFFFF, error=True)
    scenario.apb_read(LANE_ENABLE, 0)
    scenario.apb_read(RING_LIMIT, 4)
    scenario.apb_read(TABLE_SELECT, 0)

    # byte address bits 1:0 are ignored
    scenario.apb_write(LANE_ENABLE | 3, 0x5A)
    scenario.apb_read(LANE_ENABLE | 2, 0x5A)
    scenario.apb_read(LANE_ENABLE, 0x5A)

    # field widths
    scenario.apb_write(LANE_ENABLE, 0xFFFFFFFF)
    scenario.apb_read(LANE_ENABLE, 0xFF)
    scenario.apb_write(LANE_ENABLE, 0)
    scenario.apb_read(LANE_ENABLE, 0)
    scenario.apb_write(TABLE_SELECT, 0xFFFFFFFF)
    scenario.apb_read(TABLE_SELECT, 0xFFF)
    scenario.apb_write(TABLE_SELECT, 0x5A5)
    scenario.apb_read(TABLE_SELECT, 0x5A5)
    for n, address in enumerate(TABLE_DATA):
        scenario.apb_write(address, 0xFFFFFFFF)
        scenario.apb_read(address, 0xFFFFFFFF)
        scenario.apb_write(address, 0x1234567 * (n + 3))
    for n, address in enumerate(TABLE_DATA):
        scenario.apb_read(address, 0x1234567 * (n + 3))

    # RING_LIMIT takes 1 to 32 only
    for value in (1, 32, 17):
        scenario.apb_write(RING_LIMIT, value)
        scenario.apb_read(RING_LIMIT, value)
    for value in (0, 33, 63, 64, 65, 0xFFFFFFFF, 0x80000004):
        scenario.apb_write(RING_LIMIT, value, error=True)
        scenario.apb_read(RING_LIMIT, 17)
    scenario.apb_write(RING_LIMIT, 4)

    # writes to read-only registers change nothing
    for address, value in [(INFO, 0x00000408), (STATUS, 0x000100FF), (FLAGGED_COUNT, 0),
                           (MISMATCH_COUNT, 0)]:
        scenario.apb_write(address, 0xFFFFFFFF, any_error=True)
        scenario.apb_read(address, value)

    # table write and read-back over lanes and rows
    words = {}
    for lane, row in [(0, 0x00), (0, 0xFF), (3, 0x5B), (7, 0xFF), (7, 0x00), (4, 0x80)]:
        word = rng.getrandbits(128)
        words[(lane, row)] = word
        scenario.apb_write(TABLE_SELECT, (lane << 8) | row)
        for n in range(4):
            scenario.apb_write(TABLE_DATA[n], (word >> (32 * n)) & MASK32)
        scenario.apb_write(TABLE_COMMAND, 1)
        scenario.apb_read(TABLE_COMMAND, 0)
    for n in range(4):
        scenario.apb_write(TABLE_DATA[n], 0)
    for (lane, row), word in words.items():
        scenario.check_row(lane, row, word)

    # commands other than 1 and 2 are refused and do nothing
    scenario.apb_write(TABLE_SELECT, 0x5B | (3 << 8))
    for n in range(4):
        scenario.apb_write(TABLE_DATA[n], 0xDEAD0000 + n)
    for value in (0, 3, 4, 0xFFFFFFFF, 0x101):
        scenario.apb_write(TABLE_COMMAND, value, error=True)
    scenario.apb_read(TABLE_DATA[0], 0xDEAD0000)
    scenario.check_row(3, 0x5B, words[(3, 0x5B)])

    # lanes 8 and above are refused, and nothing aliases onto lane 0
    for select in (0x800, 0x8FF, 0xF00):
        scenario.apb_write(TABLE_SELECT, select)
        scenario.apb_write(TABLE_DATA[0], 0xBAD00000 | select)
        scenario.apb_write(TABLE_COMMAND, 1, error=True)
        scenario.apb_write(TABLE_COMMAND, 2, error=True)
        scenario.apb_read(TABLE_DATA[0], 0xBAD00000 | select)
    scenario.check_row(0, 0x00, words[(0, 0x00)])
    scenario.check_row(0, 0xFF, words[(0, 0xFF)])

    # an enabled lane is refused, the lane beside it is not
    scenario.apb_write(LANE_ENABLE, 0x08)
    scenario.apb_write(TABLE_SELECT, (3 << 8) | 0x5B)
    scenario.apb_write(TABLE_DATA[0], 0x0BADBEEF)
    scenario.apb_write(TABLE_COMMAND, 1, error=True)
    scenario.apb_write(TABLE_COMMAND, 2, error=True)
    scenario.apb_read(TABLE_DATA[0], 0x0BADBEEF)
    scenario.apb_write(TABLE_SELECT, (4 << 8) | 0x80)
    scenario.apb_write(TABLE_COMMAND, 2)
    scenario.apb_read(TABLE_DATA[0], words[(4, 0x80)] & MASK32)
    scenario.apb_write(LANE_ENABLE, 0)
    scenario.check_row(3, 0x5B, words[(3, 0x5B)])

    # traffic: a busy lane, a disabled lane, RING_LIMIT and the flow check
    setup_tables(scenario, [4, 6, 1], [marker_automaton(M1)])
    scenario.apb_write(RING_LIMIT, 1)
    scenario.apb_write(LANE_ENABLE, 0x10)
    scenario.op(OP_START_TRAFFIC)
    scenario.fill(300, FILL_ROW, FLOW_X)
    scenario.event(rule(0x60, M1), 4, 300 * 16 - 1, wait_rows=300)
    scenario.wait(results=1)
    traffic = Traffic(scenario, rng)
    traffic.add_rows(20, FLOW_X)
    for k in range(7):
        traffic.match(M1, 6, (302 + 2 * k) * 16 + k, 20 + k, 0x61 + k)
    traffic.event(rule(0x70, M1), 1, 317 * 16 + 3, flow=FLOW_Y)
    traffic.commit()

    # lane 4 is busy with a 4,800-byte scan: refused while enabled or busy
    scenario.op(OP_WAIT_EVENTS, 1)
    scenario.op(OP_WAIT_CYCLES, 300)
    scenario.apb_read(STATUS, 0x000100EF, mask=0xFF)
    scenario.apb_write(LANE_ENABLE, 0)
    scenario.apb_write(TABLE_SELECT, (4 << 8) | (M1 << 1))
    scenario.apb_write(TABLE_DATA[0], 0x80808080)
    scenario.apb_write(TABLE_COMMAND, 1, error=True)
    scenario.apb_write(TABLE_COMMAND, 2, error=True)
    scenario.apb_read(TABLE_DATA[0], 0x80808080)
    scenario.apb_read(STATUS, 0x000100EF, mask=0xFF)
    scenario.op(OP_CHECK_RESULTS, 0, 0)
    scenario.apb_write(LANE_ENABLE, 0x10)
    scenario.op(OP_WAIT_RESULTS, 1)
    scenario.op(OP_WAIT_CYCLES, 32)
    scenario.apb_write(LANE_ENABLE, 0xBF)

    # lane 6 is disabled: its events wait, RING_LIMIT 1 holds one in the ring
    scenario.op(OP_WAIT_CYCLES, 1500)
    scenario.op(OP_CHECK_RESULTS, 0, 1)
    scenario.apb_read(STATUS, 0, mask=0x10000)
    scenario.op(OP_CHECK_EVENTS, 0, 4, 5)
    scenario.apb_write(RING_LIMIT, 3)
    scenario.op(OP_WAIT_CYCLES, 200)
    scenario.op(OP_CHECK_EVENTS, 0, 6, 7)
    scenario.op(OP_CHECK_RESULTS, 0, 1)
    scenario.apb_write(LANE_ENABLE, 0xFF)
    finish(scenario)
    scenario.apb_write(LANE_ENABLE, 0)
    scenario.apb_write(TABLE_SELECT, (4 << 8) | (M1 << 1))
    scenario.apb_write(TABLE_DATA[0], 0x80808080)
    scenario.apb_write(TABLE_COMMAND, 1)
    word = sum(part << (32 * n) for n, part in enumerate(scenario.shadow_data))
    scenario.check_row(4, M1 << 1, word)

    # core reset, then a lane disabled in mid-scan
    scenario.core_reset()
    disable_busy_lane(scenario, random.Random(41))

    # short core resets around single writes, from a clean reset with every lane disabled
    scenario.core_reset()
    core_reset_sweep(scenario)
    return scenario


def disable_busy_lane(scenario, rng):
    """Lane 3 is disabled with a scan running, an event in its slot and four in its ring.

    Once it reads as idle its table is loaded again with 0x3C as the marker in
    place of 0xA5, and every event that had not started scanning must take the
    new table. Lane 6 finishes a long scan meanwhile, and the other lanes take
    the events sent after the disable.
    """
    lane, other = 3, 6
    enabled = 0xFF & ~(1 << lane)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1)])
    old_table = scenario.tables[lane].copy()
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)

    # rows and markers
    long_other, long_lane = 1800, 1000
    other_end = long_other + 100
    first_end = other_end + long_lane + 100
    waiting_ends = [first_end + 200 * (k + 1) for k in range(5)]
    spread_ends = [waiting_ends[-1] + 60 * (k + 1) for k in range(16)]
    groups = [group for group in ALL_LANES if group != lane]
    traffic = Traffic(scenario, rng)
    traffic.add_rows(spread_ends[-1] // ROW_BYTES + 2, FLOW_X)
    traffic.put(other_end - long_other + 1, 0xA5)
    traffic.put(first_end - long_lane + 1, 0xA5)
    traffic.put(first_end - 300, 0x3C)
    for k, end in enumerate(waiting_ends):
        traffic.put(end - 40 - 10 * k, 0x3C)
        traffic.put(end - 120 - 10 * k, 0xA5)
    for k, end in enumerate(spread_ends):
        traffic.put(end - 20 - k, 0xA5)
    traffic.commit()
    total = scenario.rows

    # The first event of lane 3 is scanning when the enable falls, so it keeps the old table.
    scenario.event(rule(0x10, M1), other, other_end, wait_rows=total, settled=True)
    scenario.event(rule(0x20, M1), lane, first_end, wait_rows=total, settled=True,
                   table=old_table)
    for k, end in enumerate(waiting_ends):
        scenario.event(rule(0x21 + k, M1), lane, end, wait_rows=total, settled=True)
    held = len(scenario.epoch.events)

    # sent only once lane 6 and the running scan of lane 3 have given their results
    for k, end in enumerate(spread_ends):
        scenario.event(rule(0x30 + k, M1), groups[k % len(groups)], end, wait_rows=total,
                       wait_results=2, settled=True)

    # disable with the scan running
    scenario.op(OP_WAIT_EVENTS, held)
    scenario.op(OP_WAIT_CYCLES, 32)
    scenario.apb_write(LANE_ENABLE, enabled)
    scenario.op(OP_CHECK_RESULTS, 0, 0)
    scenario.apb_read(STATUS, 0, mask=1 << lane)

    # The running scan takes two steps a byte, and 256 cycles cover its result and one STATUS read.
    scenario.apb_poll(STATUS, 1 << lane, 1 << lane, 2 * long_lane + 256)

    # new table while an event waits in the slot
    new_table = marker_automaton(M1, marker=0x3C)
    scenario.load_automaton([lane], new_table)
    scenario.check_row(lane, M1 << 1, scenario.tables[lane].word(M1 << 1))

    # other lanes go on while lane 3 is disabled
    count = len(scenario.epoch.events)
    scenario.op(OP_WAIT_EVENTS, count)
    scenario.op(OP_WAIT_RESULTS, 2)
    scenario.op(OP_WAIT_CYCLES, 600)
    scenario.op(OP_CHECK_RESULTS, 0, 2)
    scenario.op(OP_CHECK_EVENTS, 0, count, count)
    scenario.apb_read(STATUS, 0x000000FF, mask=0x1FFFF)

    scenario.apb_write(LANE_ENABLE, 0xFF)
    finish(scenario)

    # every event of lane 3 must tell the two tables apart
    results = scenario.resolve_epoch(scenario.epoch)
    for index in range(1, held):
        entry = scenario.epoch.events[index]
        event = entry["event"]
        fresh = event.end // ROW_BYTES + 1
        pinned = entry["table"] is not None
        other_table = scenario.tables[lane] if pinned else old_table
        swapped = resolve(scenario.epoch.history, other_table, event, fresh, fresh, fresh, fresh)
        assert not results[index].flagged and swapped.start != results[index].start


def build_reset():
    scenario = Scenario("reset")
    rng = random.Random(29)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1)])
    scenario.apb_write(LANE_ENABLE, 0xFF)

    # DR-1: core reset while the lanes hold results that nobody takes
    scenario.op(OP_RES_READY, 0)
    scenario.op(OP_START_TRAFFIC)
    traffic = Traffic(scenario, rng)
    traffic.add_rows(3000, FLOW_X)
    for k in range(40):
        traffic.match(M1, k % 8, 200 + 37 * k, 20, 0x500 + k, result_class=C_EITHER)
    traffic.commit()
    scenario.op(OP_WAIT_EVENTS, 30)
    scenario.op(OP_WAIT_CYCLES, 600)
    scenario.core_reset(12)

    # DR-2, DR-3: beat and event in the first cycle, a refused APB read right after, table load
    scenario.apb_read(LANE_ENABLE, 0)
    scenario.apb_read(RING_LIMIT, 4)
    scenario.apb_read(TABLE_SELECT, 0)
    scenario.apb_read(FLAGGED_COUNT, 0)
    scenario.apb_read(MISMATCH_COUNT, 0)
    for address in TABLE_DATA:
        scenario.apb_read(address, 0)
    scenario.apb_read(INFO, 0x00000408)
    setup_tables(scenario, [5], [marker_automaton(M2)])
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_RES_READY, 1)
    traffic = Traffic(scenario, rng)
    traffic.add_rows(5, FLOW_X)
    traffic.put(17, 0xA5)
    traffic.put(3, 0x3C)
    traffic.event(rule(0x10, M1), 0, 2 * 16 + 6, wait_rows=0)
    traffic.event(rule(0x11, M1), 1, 2 * 16 + 9, wait_rows=5)
    traffic.event(rule(0x12, M2), 5, 2 * 16 + 1, wait_rows=5)
    traffic.event(rule(0x13, M1), 2, 16, wait_rows=5)
    traffic.commit()
    scenario.wait(results=4)

    # presetn alone in mid-traffic, APB access in the first cycle after it
    traffic = Traffic(scenario, rng)
    traffic.add_rows(1500, FLOW_X)
    for k in range(60):
        traffic.match(M2 if k % 8 == 5 else M1, k % 8, 500 + 350 * k, 40, 0x520 + k)
    traffic.commit(result_lag=1000)
    scenario.op(OP_WAIT_EVENTS, 8)
    for k, delay in enumerate(range(0, 9)):
        scenario.op(OP_APB_RESET, RING_LIMIT, 5 + k, delay, 4)
        scenario.op(OP_APB_READ_EITHER, RING_LIMIT | A_NO_LIMIT, 4 if k == 0 else 4 + k, 5 + k,
                    0xFFFFFFFF)
        scenario.apb_write(RING_LIMIT, 4 + k + 1)
        scenario.apb_read(RING_LIMIT, 4 + k + 1)
    scenario.apb_write(RING_LIMIT, 4)
    scenario.epoch.ring_limit = 13
    finish(scenario)
    scenario.apb_write(LANE_ENABLE, 0)

    # core reset at each stage of a table write
    target_lane, target_row = 3, 0x25
    sentinels = [(0, 0x00, 0x5E000000), (3, 0x00, 0x5E000003), (0, 0x25, 0x5E000025)]
    for lane, row, word in sentinels:
        scenario.load_row(lane, row, [(word >> (8 * n)) & 0xFF if n < 4 else 0
                                      for n in range(16)])
    for delay in range(0, 72, 1):
        old, new = 0x01D00000 + delay, 0x0E000000 + delay
        scenario.apb_write(TABLE_SELECT, (target_lane << 8) | target_row)
        if delay == 0:
            for n in (1, 2, 3):
                scenario.apb_write(TABLE_DATA[n], 0)
        scenario.apb_write(TABLE_DATA[0], old)
        scenario.apb_write(TABLE_COMMAND, 1)
        scenario.apb_write(TABLE_DATA[0], new)
        scenario.table_reset(delay, 40, strict=delay <= 2)
        scenario.apb_write(TABLE_SELECT, (target_lane << 8) | target_row)
        scenario.apb_write(TABLE_COMMAND, 2)
        if delay <= 2:
            scenario.apb_read(TABLE_DATA[0], old)
        else:
            scenario.op(OP_APB_READ_EITHER, TABLE_DATA[0] | A_NEW_IF_OK, old, new, MASK32)
        scenario.apb_read(TABLE_DATA[1], 0)
        for lane, row, word in sentinels:
            scenario.apb_write(TABLE_SELECT, (lane << 8) | row)
            scenario.apb_write(TABLE_COMMAND, 2)
            scenario.apb_read(TABLE_DATA[0], word)
    return scenario


def core_reset_sweep(scenario):
    """Core resets of 3 and 7 cycles at every clk cycle around the setup of one write.

    The write is RING_LIMIT = 9, or TABLE_COMMAND = 1 to lane 7 row 0x2D with the
    new row in TABLE_DATA. The reset falls from well before the setup, so that the
    write starts after rst_n rises or while it is low, to after the answer. Each
    trial is checked once the core has settled: RING_LIMIT, the selected row, and
    the sentinel in lane 0 row 0 that a write after a lost TABLE_SELECT would hit.
    """
    lane, row = 7, 0x2D
    select = (lane << 8) | row
    widths = (3, 7)
    sentinel = [0x5E000000, 0x5E000001, 0x5E000002, 0x5E000003]
    middle = [0x0F1E2D3C, 0x4B5A6978]

    def trial_words(number, new):
        low = (0xA0000000 if new else 0x0D000000) | number
        high = (0x0E000000 if new else 0xB0000000) | number
        return [low, middle[0], middle[1], high]

    def load(words):
        for n in range(4):
            scenario.apb_write(TABLE_DATA[n], words[n])

    # A table write takes the whole row, and every sentinel word differs from the trial
    # words and from 0, so the outer two words show any write.
    def check_sentinel():
        # TABLE_SELECT is 0 after the reset, which selects the sentinel
        scenario.apb_write(TABLE_COMMAND, 2)
        for n in (0, 3):
            scenario.apb_read(TABLE_DATA[n], sentinel[n])

    scenario.apb_write(TABLE_SELECT, 0)
    load(sentinel)
    scenario.apb_write(TABLE_COMMAND, 1)

    # The first reset ends 12 cycles before the setup, and the last falls after the answer,
    # which comes 40 ns after the setup.
    def offsets(width):
        return range(-width - 12, 51)

    # RING_LIMIT = 9
    for width in widths:
        for offset in offsets(width):
            scenario.reset_trial(RING_LIMIT, 9, offset, width)
            scenario.op(OP_APB_READ_EITHER, RING_LIMIT | A_CLEARED, 4, 9, 0x3F)
            check_sentinel()

    # TABLE_COMMAND = 1, with the old row loaded again before each trial
    # Old and new rows differ in their outer words. The middle words are left in TABLE_DATA1
    # and TABLE_DATA2 by the read-back of the trial before.
    scenario.apb_write(TABLE_SELECT, select)
    load(trial_words(0, False))
    number = 0
    for width in widths:
        for offset in offsets(width):
            number += 1
            old, new = trial_words(number, False), trial_words(number, True)
            scenario.apb_write(TABLE_DATA[0], old[0])
            scenario.apb_write(TABLE_DATA[3], old[3])
            scenario.apb_write(TABLE_COMMAND, 1)
            scenario.apb_write(TABLE_DATA[0], new[0])
            scenario.apb_write(TABLE_DATA[3], new[3])
            scenario.reset_trial(TABLE_COMMAND, 1, offset, width)
            scenario.apb_read(RING_LIMIT, 4)
            check_sentinel()
            scenario.apb_write(TABLE_SELECT, select)
            scenario.apb_write(TABLE_COMMAND, 2)
            for n in range(4):
                scenario.op(OP_APB_READ_EITHER, TABLE_DATA[n] | A_NEW_IF_OK | A_OLD_IF_ERROR,
                            old[n], new[n], MASK32)


def build_wrap():
    """Offsets wrap at 2^24 after 2^20 rows, with the stream at full rate."""
    scenario = Scenario("wrap")
    rng = random.Random(31)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1), marker_automaton(M2),
                                       marker_automaton(M3)])
    setup_tables(scenario, [6], [marker_automaton(M4)])
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)
    first = ROW_MODULUS - 8
    scenario.fill(first, FILL_ROW, FLOW_X)
    rows = [bytearray(rng.choice(FILLER) for _ in range(16)) for _ in range(24)]

    def put(offset, value):
        rows[offset // 16 - first][offset % 16] = value

    wrap = OFFSET_MODULUS
    put(wrap - 20, 0xA5)
    put(wrap + 40, 0x3C)
    put(wrap - 30, 0x96)
    put(wrap + 50, 0xA5)
    for k, data in enumerate(rows):
        scenario.row(data, FLOW_X if k < 20 else FLOW_Y)
    total = scenario.rows
    scenario.event(rule(0x12, M3), 2, wrap - 3)
    scenario.event(rule(0x10, M1), 0, wrap + 30)
    scenario.event(rule(0x11, M2), 1, wrap + 47)
    # stream stopped at 2^20 + 16 rows: the scan crosses the wrap to the window edge
    scenario.event(rule(0x15, M4), 6, wrap + 11 * 16 + 5, wait_rows=total, settled=True)
    scenario.event(rule(0x13, M1), 3, wrap + 12 * 16 + 5)
    scenario.event(rule(0x14, M2), 4, wrap + 12 * 16 + 8, flow=FLOW_X)
    scenario.op(OP_WAIT_ROWS, total)
    finish(scenario)
    return scenario


def build_testmode():
    """Registers, tables and a little traffic with the APB domain on clk."""
    scenario = Scenario("testmode")
    rng = random.Random(37)
    for address, value in [(INFO, 0x00000408), (LANE_ENABLE, 0), (RING_LIMIT, 4),
                           (STATUS, 0x000100FF), (TABLE_SELECT, 0)]:
        scenario.apb_read(address, value)
    scenario.apb_read(0x030, 0, error=True)
    scenario.apb_write(RING_LIMIT, 0, error=True)
    scenario.apb_write(RING_LIMIT, 6)
    scenario.apb_read(RING_LIMIT, 6)
    setup_tables(scenario, ALL_LANES, [marker_automaton(M1)])
    scenario.check_row(3, M1 << 1, scenario.tables[3].word(M1 << 1))
    scenario.apb_write(LANE_ENABLE, 0x08)
    scenario.apb_write(TABLE_COMMAND, 2, error=True)
    scenario.apb_write(LANE_ENABLE, 0xFF)
    scenario.op(OP_START_TRAFFIC)
    traffic = Traffic(scenario, rng)
    traffic.add_rows(300, FLOW_X)
    for k in range(24):
        traffic.match(M1, k % 8, 200 + 180 * k, 8 + 5 * k, 0x10 + k)
    traffic.commit(result_lag=1000)
    finish(scenario)
    return scenario


BUILDERS = {
    "workload": build_workload,
    "idle": build_idle,
    "stream": build_stream,
    "basic": build_basic,
    "window": build_window,
    "stale": build_stale,
    "flows": build_flows,
    "burst": build_burst,
    "backpressure": build_backpressure,
    "apb": build_apb,
    "reset": build_reset,
    "testmode": build_testmode,
    "wrap": build_wrap,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help="runs to write, all by default")
    parser.add_argument("--show", action="store_true", help="print the expected results")
    parser.add_argument("--out", default=CASES, help="folder for the case files")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs or BUILDERS:
        scenario = BUILDERS[name]()
        sizes = scenario.write(arguments.out)
        flagged, mismatched = scenario.final_counts()
        print(f"{name}: {sizes['stream'] - 1} stream entries, {sizes['event'] - 1} events, "
              f"{sizes['ctrl'] - 1} control steps, last epoch {flagged} flagged, "
              f"{mismatched} mismatched")
        if arguments.show:
            for result in scenario.last_results:
                print("   ", result)


if __name__ == "__main__":
    main()
