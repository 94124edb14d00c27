#!/usr/bin/env python3
"""Power of a routed netlist by group, from sign-off's per-instance power table.

Groups: the SRAM macros, flops on a free-running clock and flops behind a clock
gate (each by unit), the clock gates, the clock buffers and inverters, and the
rest. A flop is behind a gate when its clock pin traces back, through buffers
and inverters only, to a clock gate's output. The analysis power that sign-off
adds per macro is not in the table and is printed from --macro-mw.
"""
import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L", "rd_out"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILL")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


def unit_of(instance):
    name = instance.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF"))


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    for cell, name, body in STATEMENT.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.strip().lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (name, pin)
    return instances, drivers


def clock_source(instances, drivers, net, limit=64):
    """The cell that starts a clock net's tree: 'gate' or 'free'."""
    for _ in range(limit):
        driver = drivers.get(net)
        if driver is None:
            return "free"
        cell, pins = instances[driver[0]]
        if is_clock_gate(cell):
            return "gate"
        if not is_repeater(cell) or "A" not in pins:
            return "free"
        net = pins["A"]
    raise RuntimeError(f"clock trace of {net} did not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--macro-mw", type=float, default=18.0, help="analysis power sign-off adds to all macros")
    parser.add_argument("--units", action="store_true", help="print flops by unit")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    if not instances:
        print(f"FAIL no instances read from {args.netlist}")
        return 1

    flop_clock = {}
    clock_nets = set()
    for name, (cell, pins) in instances.items():
        if is_flop(cell) or is_clock_gate(cell) or cell.startswith("fakeram"):
            clock = pins.get("CLK", pins.get("clk"))
            if clock is None:
                raise RuntimeError(f"{name} ({cell}) has no clock pin")
            if is_flop(cell):
                flop_clock[name] = clock_source(instances, drivers, clock)
            net = clock
            for _ in range(64):
                driver = drivers.get(net)
                if driver is None or not is_repeater(instances[driver[0]][0]):
                    break
                clock_nets.add(driver[0])
                net = instances[driver[0]][1]["A"]

    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    missing = 0
    seen = 0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            print(f"FAIL unexpected header in {args.instances}: {header}")
            return 1
        total_index = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, cell, total = fields[0], fields[1], float(fields[total_index])
            seen += 1
            if cell.startswith(PHYSICAL):
                group = "physical"
            elif cell.startswith("fakeram"):
                group = "macros (Liberty)"
            elif is_clock_gate(cell):
                group = "clock gates"
            elif is_flop(cell):
                if name not in flop_clock:
                    missing += 1
                    continue
                kind = flop_clock[name]
                group = f"flops, {kind} clock"
                key = (unit_of(name), kind)
                units[key][0] += 1
                units[key][1] += total
            elif name in clock_nets:
                group = "clock buffers and inverters"
            else:
                group = "the rest"
            groups[group][0] += 1
            groups[group][1] += total
    if missing:
        print(f"FAIL {missing} flops of the power table are not in {args.netlist}")
        return 1

    overall = sum(value[1] for value in groups.values()) * 1e3 + args.macro_mw
    print(f"{'group':34s} {'cells':>7s} {'mW':>8s}")
    print(f"{'macros (analysis power added)':34s} {'':>7s} {args.macro_mw:8.2f}")
    for group in ("macros (Liberty)", "flops, free clock", "flops, gate clock", "clock gates",
                  "clock buffers and inverters", "the rest", "physical"):
        count, power = groups.get(group, [0, 0.0])
        print(f"{group:34s} {count:7d} {power * 1e3:8.2f}")
    print(f"{'total':34s} {seen:7d} {overall:8.2f}")
    if args.units:
        print()
        print(f"{'unit':16s} {'free':>6s} {'mW':>7s} {'gated':>6s} {'mW':>7s}")
        for unit in sorted({key[0] for key in units}):
            free = units.get((unit, "free"), [0, 0.0])
            gated = units.get((unit, "gate"), [0, 0.0])
            print(f"{unit:16s} {free[0]:6d} {free[1] * 1e3:7.3f} {gated[0]:6d} {gated[1] * 1e3:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
