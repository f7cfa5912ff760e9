#!/usr/bin/env python3
"""Threshold-voltage mix and clock-gated flops of a mapped netlist."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "YN", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def parse(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split(";")
    instances = []
    for statement in body:
        statement = statement.strip()
        if not statement or statement.split()[0] in (
                "module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise SystemExit(f"unparsed statement: {statement[:120]}")
        master, name, pins = match.groups()
        connections = {pin: net for pin, net in CONNECTION.findall(pins + ",")}
        instances.append((master, name, connections))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--min-gated-pct", type=float, default=90.0)
    args = parser.parse_args()

    instances = parse(args.netlist)
    driver = {}
    for master, name, connections in instances:
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (master, name, connections)

    # threshold-voltage mix
    cells = [m for m, _, _ in instances if m.endswith(("_R", "_L", "_SL")) and not PHYSICAL.match(m)]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    lvt = sum(1 for m in cells if m.endswith("_L"))
    if not cells:
        raise SystemExit("no standard cells found")
    slvt_pct = 100.0 * slvt / len(cells)

    # clock gates between each flop and the clock port
    flops = [(m, n, c) for m, n, c in instances if FLOP.match(m)]
    if not flops:
        raise SystemExit("no flops found")
    gated = 0
    under_unit_gate = 0
    for master, name, connections in flops:
        net = connections.get("CLK")
        if net is None:
            raise SystemExit(f"flop {name} has no CLK pin")
        gates = 0
        for _ in range(200):
            source = driver.get(net)
            if source is None:
                break
            source_master, _, source_pins = source
            if source_master.startswith("ICG"):
                gates += 1
                net = source_pins["CLK"]
            elif PASS_THROUGH.match(source_master):
                net = source_pins["A"]
            else:
                break
        else:
            raise SystemExit(f"clock of {name} does not end")
        gated += gates > 0
        under_unit_gate += gates > 1
    gated_pct = 100.0 * gated / len(flops)
    unit_pct = 100.0 * under_unit_gate / len(flops)

    print(f"cells {len(cells)} lvt {lvt} slvt {slvt} slvt_pct {slvt_pct:.2f}")
    print(f"flops {len(flops)} gated {gated} gated_pct {gated_pct:.2f} "
          f"below_unit_gate_pct {unit_pct:.2f}")
    failed = []
    if slvt_pct > args.max_slvt_pct:
        failed.append(f"SLVT {slvt_pct:.2f}% > {args.max_slvt_pct}%")
    if gated_pct < args.min_gated_pct:
        failed.append(f"gated flops {gated_pct:.2f}% < {args.min_gated_pct}%")
    print("NETLIST FAIL " + "; ".join(failed) if failed else "NETLIST PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
