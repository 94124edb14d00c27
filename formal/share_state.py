#!/usr/bin/env python3
"""Both copies of a flat miter power up in one arbitrary state.

Each flip-flop of u_gold and u_gate shows, in the first step, a value from a
new input that the pair shares. With --tick C, flip-flops on clock C load
only in steps where C_tick is high, on the wrapper's global clock.
"""

import argparse
import json
import sys

COPIES = ("u_gold.", "u_gate.")


def binary(value, width=32):
    return format(value, "0%db" % width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--first", default="formal_first")
    parser.add_argument("--global-clock", default="clock")
    parser.add_argument("--tick", action="append", default=[],
                        help="a clock input whose edges are given by CLOCK_tick")
    arguments = parser.parse_args()

    design = json.load(open(arguments.input))
    module = design["modules"][arguments.top]
    cells = module["cells"]
    netnames = module["netnames"]

    # new bits start past every bit that a net, a cell or a port uses
    next_bit = 2
    for net in list(netnames.values()) + list(module["ports"].values()):
        for bit in net["bits"]:
            if isinstance(bit, int):
                next_bit = max(next_bit, bit + 1)
    for cell in cells.values():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    next_bit = max(next_bit, bit + 1)

    def fresh(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    def single(name):
        if name not in netnames or len(netnames[name]["bits"]) != 1:
            sys.exit("share_state: no one-bit net %s in %s" % (name, arguments.top))
        return netnames[name]["bits"][0]

    # names of flip-flop output bits inside the copies, public names first
    bit_name = {}
    for name in sorted(netnames, key=lambda n: (netnames[n].get("hide_name", 0), len(n), n)):
        if not name.startswith(COPIES):
            continue
        for index, bit in enumerate(netnames[name]["bits"]):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = (name, index)

    unsupported = sorted({cell["type"] for cell in cells.values()
                          if cell["type"].startswith("$") and
                          (cell["type"] in ("$dlatch", "$adff", "$adffe", "$aldff", "$dffsr", "$sr",
                                            "$mem", "$mem_v2", "$anyinit", "$dffe", "$sdff",
                                            "$sdffe", "$sdffce", "$dlatchsr", "$adlatch"))})
    if unsupported:
        sys.exit("share_state: map these cells first: %s" % ", ".join(unsupported))
    boxes = sorted({cell["type"] for cell in cells.values() if not cell["type"].startswith("$")})
    if boxes:
        sys.exit("share_state: black boxes left: %s" % ", ".join(boxes))

    first = single(arguments.first)
    clock = single(arguments.global_clock)
    ticks = {single(name): single(name + "_tick") for name in arguments.tick}

    # a clock may only reach clock pins: logic that reads it would see a free input
    clocks = {clock} | set(ticks)
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input":
                continue
            if cell["type"] in ("$dff", "$ff") and port == "CLK":
                continue
            if cell["type"] in ("$check", "$assert", "$assume") and port in ("TRG",):
                continue
            if clocks & set(bit for bit in bits if isinstance(bit, int)):
                sys.exit("share_state: %s (%s) reads a clock at %s" % (cell_name, cell["type"], port))

    # pair the flip-flop bits of the two copies by name
    owners = {}
    for cell_name, cell in cells.items():
        if cell["type"] not in ("$dff", "$ff"):
            continue
        for index, bit in enumerate(cell["connections"]["Q"]):
            name, offset = bit_name.get(bit, ("", 0))
            for copy in COPIES:
                if name.startswith(copy):
                    owners.setdefault((name[len(copy):], offset), {})[copy] = (cell_name, index)
    # a bit that one copy lacks keeps a power-up value of its own, which only
    # adds behaviours, so a proof stays sound
    unpaired = sorted(key for key, sides in owners.items() if len(sides) != 2)
    for key in unpaired:
        print("share_state: no partner for %s[%d]" % key)
        del owners[key]

    start = {key: fresh(1)[0] for key in sorted(owners)}
    shared = {}
    for key, sides in owners.items():
        for copy, (cell_name, index) in sides.items():
            shared.setdefault(cell_name, {})[index] = start[key]

    def mux(name, a, b, select, y):
        added[name] = {
            "hide_name": 1, "type": "$mux",
            "parameters": {"WIDTH": binary(len(a))}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": a, "B": b, "S": [select], "Y": y},
        }

    added = {}
    for number, (cell_name, columns) in enumerate(sorted(shared.items())):
        cell = cells[cell_name]
        width = len(cell["connections"]["Q"])
        visible = cell["connections"]["Q"]
        raw = fresh(width)
        cell["connections"]["Q"] = raw
        mux("$formal$start$%d" % number, raw, [columns.get(i, raw[i]) for i in range(width)], first, visible)

    # with ticks, each flip-flop loads only on its own clock's ticks
    for number, (cell_name, cell) in enumerate(sorted(cells.items())):
        if not ticks or cell["type"] != "$dff":
            continue
        own_clock = cell["connections"]["CLK"][0]
        if own_clock == clock:
            continue
        if own_clock not in ticks:
            sys.exit("share_state: %s runs on a clock without a tick" % cell_name)
        if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
            sys.exit("share_state: %s is on a falling edge" % cell_name)
        width = len(cell["connections"]["D"])
        visible = [bit for bit in cell["connections"]["Q"]]
        if cell_name in shared:
            visible = added["$formal$start$%d" % sorted(shared).index(cell_name)]["connections"]["Y"]
        loaded = fresh(width)
        mux("$formal$tick$%d" % number, visible, cell["connections"]["D"], ticks[own_clock], loaded)
        cell["connections"]["D"] = loaded
        cell["connections"]["CLK"] = [clock]

    cells.update(added)
    start_bits = [start[key] for key in sorted(owners)]
    if start_bits:
        module["ports"]["formal_start"] = {"direction": "input", "bits": start_bits}
        netnames["formal_start"] = {"hide_name": 0, "bits": start_bits, "attributes": {}}

    json.dump(design, open(arguments.output, "w"))
    print("share_state: %d flip-flop bits paired, %d left apart, %d cells added" % (len(start_bits), len(unpaired), len(added)))


if __name__ == "__main__":
    main()
