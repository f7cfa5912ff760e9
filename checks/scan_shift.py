#!/usr/bin/env python3
"""Scan chain tracing for the shift check, and its summary."""

import argparse
import json
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\].]+)\s*=\s*(\\\S+|[\w$\[\].']+)\s*$", re.S)
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
OUTPUT = re.compile(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))", re.S)


def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        for name, body in MODULE.findall(strip_comments(open(path).read())):
            pins = set()
            for group in OUTPUT.findall(body):
                group = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", group)
                pins.update(word for word in re.split(r"[\s,]+", group) if word)
            outputs[name] = pins
    return outputs


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def parse_netlist(path):
    instances = []
    assigns = []
    for statement in strip_comments(open(path).read()).split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "reg"):
            continue
        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise ValueError(f"unparsed assign: {statement.strip()[:120]}")
            assigns.append(match.groups())
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement.strip()[:120]}")
        master, name, pins = match.groups()
        connections = {pin: bits(net) for pin, net in CONNECTION.findall(pins + ",")}
        instances.append((master, name.lstrip("\\"), connections))
    return instances, assigns


def read_chain_list(path):
    chains = {}
    for line in open(path):
        fields = line.split(None, 1)
        if len(fields) != 2:
            continue
        chains.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\[", "[").replace("\\]", "]"))
    return chains


def trace(args):
    result = {"chains": [], "problems": []}
    try:
        outputs = output_pins(args.models)
        instances, assigns = parse_netlist(args.netlist)
    except (OSError, ValueError) as error:
        result["problems"].append(str(error))
        return finish_trace(args, result)

    # net drivers
    driver = {}
    flops = set()
    for master, name, connections in instances:
        if master not in outputs:
            result["problems"].append(f"no model for {master} ({name})")
            outputs[master] = set()
        if SCAN_FLOP.match(master):
            flops.add(name)
        for pin, nets in connections.items():
            if pin not in outputs[master]:
                continue
            for net in nets:
                if net in driver:
                    result["problems"].append(f"net {net} has two drivers")
                driver[net] = (master, name, pin, connections)
    for target, source in assigns:
        driver[target] = ("assign", target, "", {"A": [source]})
    if not flops:
        result["problems"].append("no scan flops in the netlist")

    # walk back from each scan_out through buffers, inverters and SI -> QN stages
    placed = {}
    for chain in range(CHAINS):
        entry = {"chain": chain, "length": 0, "inversions": 0, "start": None, "problems": [], "flops": []}
        net = f"scan_out[{chain}]"
        seen = set()
        while True:
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                entry["start"] = int(port.group(1))
                break
            if net in seen:
                entry["problems"].append(f"loop at net {net}")
                break
            seen.add(net)
            source = driver.get(net)
            if source is None:
                entry["problems"].append(f"net {net} has no driver")
                break
            master, name, pin, connections = source
            if SCAN_FLOP.match(master) and pin == "QN":
                entry["flops"].append(name)
                entry["inversions"] += 1
                if name in placed:
                    entry["problems"].append(f"{name} also on chain {placed[name]}")
                placed[name] = chain
                net = connections.get("SI", [""])[0]
            elif master == "assign" or BUFFER.match(master):
                net = connections.get("A", [""])[0]
            elif INVERTER.match(master):
                entry["inversions"] += 1
                net = connections.get("A", [""])[0]
            else:
                entry["problems"].append(f"path runs into {master} {name}/{pin}")
                break
        entry["flops"].reverse()
        entry["length"] = len(entry["flops"])
        if entry["start"] is not None and entry["start"] != chain:
            entry["problems"].append(f"starts at scan_in[{entry['start']}]")
        result["chains"].append(entry)

    missing = sorted(flops - set(placed))
    if missing:
        result["problems"].append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    # against the chain list the stitch wrote
    if args.chain_list:
        try:
            listed = read_chain_list(args.chain_list)
        except (OSError, ValueError) as error:
            result["problems"].append(f"chain list: {error}")
            listed = {}
        for entry in result["chains"]:
            expected = listed.get(entry["chain"], [])
            entry["listed"] = len(expected)
            if expected != entry["flops"]:
                where = next((i for i, (a, b) in enumerate(zip(expected, entry["flops"])) if a != b),
                             min(len(expected), len(entry["flops"])))
                entry["problems"].append(f"differs from the chain list at stage {where}")
    return finish_trace(args, result)


def finish_trace(args, result):
    with open(args.out + "/trace.json", "w") as handle:
        json.dump(result, handle, indent=1)

    # The bench checks a chain only when it traced cleanly from its own scan_in. Otherwise it
    # falls back on the chain list length, so a bad stitch also shows up in the shift.
    plusargs = []
    for entry in result["chains"]:
        length = entry["length"] if entry["start"] == entry["chain"] else entry.get("listed", 0)
        inversions = entry["inversions"] if entry["start"] == entry["chain"] else length
        plusargs.append(f"+length{entry['chain']}={length} +inversions{entry['chain']}={inversions}")
    with open(args.out + "/plusargs", "w") as handle:
        handle.write(" ".join(plusargs) + "\n")

    for problem in result["problems"]:
        print(f"trace: {problem}")
    for entry in result["chains"]:
        for problem in entry["problems"]:
            print(f"trace: chain {entry['chain']} {problem}")
    return 0


def report(args):
    result = json.load(open(args.trace))
    shifted = {}
    finished = False
    for line in open(args.log, errors="replace"):
        match = re.match(r"chain (\d+) length (\d+) inversions (\d+) bits (\d+) wrong (\d+) unknown (\d+)", line)
        if match:
            shifted[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        finished = finished or line.startswith("SHIFT DONE")

    failures = list(result["problems"])
    if not finished:
        failures.append("simulation did not finish")
    print(f"{'chain':<6}{'length':>7}{'inversions':>11}{'bits':>7}{'wrong':>7}{'unknown':>8}  result")
    for entry in result["chains"]:
        chain = entry["chain"]
        length, inversions, checked, wrong, unknown = shifted.get(chain, [0, 0, 0, 0, 0])
        problems = list(entry["problems"])
        if chain not in shifted:
            problems.append("not simulated")
        elif length == 0:
            problems.append("no length to check")
        elif wrong or unknown:
            problems.append(f"{wrong + unknown} bits wrong or unknown")
        elif checked == 0:
            problems.append("no bits checked")
        status = "pass" if not problems else "FAIL " + "; ".join(problems)
        print(f"{chain:<6}{length:>7}{inversions:>11}{checked:>7}{wrong:>7}{unknown:>8}  {status}")
        if problems:
            failures.append(f"chain {chain}")

    if failures:
        print("SCAN FAIL " + ", ".join(failures))
        return 1
    print("SCAN PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("--models", nargs="+", required=True)
    tracing.add_argument("--chain-list")
    tracing.add_argument("--out", required=True)
    summary = commands.add_parser("report")
    summary.add_argument("trace")
    summary.add_argument("log")
    args = parser.parse_args()
    return trace(args) if args.command == "trace" else report(args)


if __name__ == "__main__":
    sys.exit(main())
