#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of the final netlist."""
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(ROOT, "tools", "netlist_sim.sh")
GATE_MODEL = os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_L.v")

CHAIN = re.compile(
    r"^chain (\d+) clock (\w+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$"
)
RESULT = re.compile(r"^SCAN chain (\d+) checked (\d+) mismatches (\d+)(?: first cycle (\d+) got ([01xz]))?$")
STATE = re.compile(r"^SCAN chain (\d+) flops (\d+) unknown (\d+) wrong (\d+) first (-?\d+) got ([01xz])$")
MODEL = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
WARNING = re.compile(r"^\S+: warning: ")
CLOCKS = ("clk", "hclk")
EXTRA_CYCLES = 64
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = CHAIN.match(text)
            if match:
                index, clock, scan_in, scan_out, length = match.groups()
                if clock not in CLOCKS or index != scan_in or index != scan_out:
                    raise ValueError(f"{path}:{number}: unexpected chain line: {text}")
                chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
            elif line[:1].isspace() and chains:
                chains[-1]["flops"].append(text.replace("\\", ""))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
    if not chains:
        raise ValueError(f"{path}: no chains found")
    return chains


# Each kit model is written once per threshold flavour, and each primitive once.
# A 20 ps clock-to-QN goes on every flop because the clock tree and the clock
# gates are zero-delay, and a flop late on the tree could otherwise take its
# neighbour's new QN in the same time step and shift two bits at once.
def write_cells(stdcell_dir, out_path, skip=()):
    primitives = []
    modules = []
    seen = set()
    for name in sorted(os.listdir(stdcell_dir)):
        if not name.startswith("asap7sc7p5t_") or not name.endswith(".v"):
            continue
        with open(os.path.join(stdcell_dir, name)) as handle:
            text = handle.read()
        for match in MODEL.finditer(text):
            block = match.group(0)
            if match.group(1) == "primitive":
                if match.group(2) not in seen:
                    seen.add(match.group(2))
                    primitives.append(block)
            else:
                modules.append(block)
    if not modules:
        raise ValueError(f"no cell models found in {stdcell_dir}")

    clock_to_q = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")
    with open(out_path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for block in primitives:
            handle.write(block + "\n\n")
        for flavour in ("L", "SL"):
            for block in modules:
                block = block.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                if MODEL.match(block).group(2) in skip:
                    continue
                block = clock_to_q.sub(r"buf #0.02 (\1, \2);", block)
                handle.write(block + "\n\n")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\")
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    if not cells:
        raise ValueError(f"no cell instances found in {path}")
    return cells, driver


# walk back through buffers and inverters to the cell or port that drives a net
def source(netlist, net):
    cells, driver = netlist
    inversions = 0
    while net in driver:
        name, pin = driver[net]
        cell = cells[name][0]
        if cell.startswith(PASS_THROUGH) and "A" in cells[name][1]:
            inversions += "INV" in cell
            net = cells[name][1]["A"]
            continue
        return name, cell, pin, inversions % 2
    return net, None, None, inversions % 2


def describe_source(netlist, net):
    name, cell, pin, inverted = source(netlist, net)
    polarity = "inverted " if inverted else ""
    if cell is None:
        return f"{polarity}{name}"
    return f"{polarity}{cell} {name} pin {pin}"


def clock_gate_faults(netlist):
    faults = []
    gates = 0
    for name, (cell, pins) in sorted(netlist[0].items()):
        if not cell.startswith("ICG"):
            continue
        gates += 1
        start, kind, _, inverted = source(netlist, pins.get("SE", ""))
        if kind is not None or start != "scan_en" or inverted:
            faults.append((name, describe_source(netlist, pins.get("SE", ""))))
    return gates, faults


def write_bench(chains, cycles, out_path):
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_chain_check #(parameter INDEX = 0, parameter LENGTH = 1, parameter CYCLES = 1, parameter SEED = 1) (",
        "    input  wire              clock,",
        "    output reg               scan_in,",
        "    input  wire              scan_out,",
        "    input  wire [LENGTH-1:0] flops,",
        "    output reg               done",
        ");",
        "",
        "    reg [31:0] state;",
        "    reg        history [0:CYCLES-1];",
        "    integer    shifts;",
        "    integer    checked;",
        "    integer    mismatches;",
        "    integer    first;",
        "    reg        seen;",
        "    reg        expected;",
        "    integer    position;",
        "    integer    unknown;",
        "    integer    wrong;",
        "",
        "    initial begin",
        "        state = SEED;",
        "        shifts = 0;",
        "        checked = 0;",
        "        mismatches = 0;",
        "        first = -1;",
        "        done = 1'b0;",
        "        history[0] = state[0];",
        "        scan_in = state[0];",
        "    end",
        "",
        "    always @(posedge clock) begin",
        "        shifts = shifts + 1;",
        "    end",
        "",
        "    // Flop k of the chain holds the bit that entered k + 1 shifts ago,",
        "    // inverted once for each flop that it has passed.",
        "    task report_flops;",
        "        begin",
        "            unknown = 0;",
        "            wrong = 0;",
        "            first = -1;",
        "            for (position = 0; position < LENGTH; position = position + 1) begin",
        "                expected = history[shifts - 1 - position] ^ ((position + 1) % 2);",
        "                if (flops[position] !== expected) begin",
        "                    if (flops[position] === 1'b0 || flops[position] === 1'b1)",
        "                        wrong = wrong + 1;",
        "                    else",
        "                        unknown = unknown + 1;",
        "                    if (first < 0) begin",
        "                        first = position;",
        "                        seen = flops[position];",
        "                    end",
        "                end",
        "            end",
        '            $display("SCAN chain %0d flops %0d unknown %0d wrong %0d first %0d got %b",',
        "                     INDEX, LENGTH, unknown, wrong, first, first < 0 ? 1'b0 : seen);",
        "        end",
        "    endtask",
        "",
        "    // compare, then drive the next bit",
        "    always @(negedge clock) begin",
        "        if (!done) begin",
        "            if (shifts >= LENGTH) begin",
        "                expected = history[shifts - LENGTH] ^ (LENGTH % 2);",
        "                checked = checked + 1;",
        "                if (scan_out !== expected) begin",
        "                    if (first < 0) begin",
        "                        first = shifts;",
        "                        seen = scan_out;",
        "                    end",
        "                    mismatches = mismatches + 1;",
        "                end",
        "            end",
        "            if (shifts >= CYCLES) begin",
        "                if (first < 0)",
        '                    $display("SCAN chain %0d checked %0d mismatches %0d", INDEX, checked, mismatches);',
        "                else",
        '                    $display("SCAN chain %0d checked %0d mismatches %0d first cycle %0d got %b", INDEX, checked, mismatches, first, seen);',
        "                report_flops;",
        "                done = 1'b1;",
        "            end else begin",
        "                state = state ^ (state << 13);",
        "                state = state ^ (state >> 17);",
        "                state = state ^ (state << 5);",
        "                history[shifts] = state[0];",
        "                scan_in = state[0];",
        "            end",
        "        end",
        "    end",
        "",
        "endmodule",
        "",
        "module scan_shift_tb;",
        "",
        "    reg         clk = 1'b0;",
        "    reg         hclk = 1'b0;",
        "    wire [15:0] scan_in;",
        "    wire [15:0] scan_out;",
        f"    wire [{len(chains) - 1}:0] done;",
        "",
        "    always #5 clk = ~clk;",
        "    always #5 hclk = ~hclk;",
        "",
        "    md_lane dut (",
        "        .clk            (clk),",
        "        .hclk           (hclk),",
        "        .rst_n          (1'b1),",
        "        .hresetn        (1'b1),",
        "        .test_mode      (1'b1),",
        "        .scan_en        (1'b1),",
        "        .scan_in        (scan_in),",
        "        .scan_out       (scan_out),",
        "        .ahb_hsel       (1'b0),",
        "        .ahb_hready     (1'b1),",
        "        .ahb_hwrite     (1'b0),",
        "        .ahb_haddr      (12'd0),",
        "        .ahb_hsize      (3'd0),",
        "        .ahb_htrans     (2'd0),",
        "        .ahb_hwdata     (32'd0),",
        "        .ec_ready       (1'b0),",
        "        .fs_ready       (1'b0),",
        "        .ms_pred_header (1'b0),",
        "        .ms_pred_valid  (1'b0),",
        "        .ms_pred_data   (64'd0),",
        "        .ms_src_valid   (1'b0),",
        "        .ms_src_data    (64'd0),",
        "        .ahb_hreadyout  (),",
        "        .ahb_hresp      (),",
        "        .ahb_hrdata     (),",
        "        .ec_valid       (),",
        "        .ec_last        (),",
        "        .ec_data        (),",
        "        .fs_valid       (),",
        "        .fs_last        (),",
        "        .fs_data        (),",
        "        .ms_pred_ready  (),",
        "        .ms_src_ready   (),",
        "        .irq            ()",
        "    );",
        "",
    ]
    used = {chain["index"] for chain in chains}
    for bit in range(16):
        if bit not in used:
            lines.append(f"    assign scan_in[{bit}] = 1'b0;")
    for position, chain in enumerate(chains):
        index = chain["index"]
        seed = ((0x9E3779B9 ^ 0x01000193 * (index + 1)) & 0xFFFFFFFF) or 1
        lines += [
            "",
            f"    wire [{len(chain['flops']) - 1}:0] chain_{index}_flops;",
        ]
        for bit, flop in enumerate(chain["flops"]):
            lines.append(f"    assign chain_{index}_flops[{bit}] = dut.\\{flop} .QN;")
        lines += [
            "",
            f"    scan_chain_check #(.INDEX({index}), .LENGTH({len(chain['flops'])}), .CYCLES({cycles}), .SEED(32'h{seed:08x})) chain_{index} (",
            f"        .clock    ({chain['clock']}),",
            f"        .scan_in  (scan_in[{index}]),",
            f"        .scan_out (scan_out[{index}]),",
            f"        .flops    (chain_{index}_flops),",
            f"        .done     (done[{position}])",
            "    );",
        ]
    timeout_ns = (cycles + 16) * 10
    lines += [
        "",
        "    initial begin",
        "        wait (&done);",
        '        $display("SCAN done");',
        "        $finish;",
        "    end",
        "",
        "    initial begin",
        f"        #{timeout_ns};",
        '        $display("SCAN timeout");',
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log_path, timeout, cwd=None):
    try:
        return subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout,
                              cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        with open(log_path, "a") as log:
            log.write(f"\ntimed out after {timeout} s\n")
        return None
    except OSError as error:
        with open(log_path, "a") as log:
            log.write(f"\n{error}\n")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="scan_chains.txt of the layout")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--stdcell", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", default=os.path.join(ROOT, "rtl", "models"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        netlist = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    failures = 0
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            print(f"FAIL chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
            failures += 1
        missing = [flop for flop in chain["flops"] if flop not in netlist[0]]
        if missing:
            print(f"FAIL chain {chain['index']}: {len(missing)} listed flops are not in the netlist, first {missing[0]}")
            return 1
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES

    # every clock gate must open on scan_en while the chains shift
    gates, faults = clock_gate_faults(netlist)
    for name, found in faults:
        print(f"FAIL clock gate {name}: test enable from {found}, not scan_en")
    if gates == 0:
        print("FAIL no clock gates found in the netlist")
        failures += 1
    failures += len(faults)

    os.makedirs(args.out, exist_ok=True)
    cells = os.path.join(args.out, "cells.v")
    bench = os.path.join(args.out, "scan_shift_tb.v")
    try:
        write_cells(args.stdcell, cells, skip={"ICGx1_ASAP7_75t_L"})
    except (OSError, ValueError) as error:
        print(f"FAIL cell models: {error}")
        return 1
    write_bench(chains, cycles, bench)
    macros = sorted(os.path.join(args.macros, name) for name in os.listdir(args.macros) if name.endswith(".v"))

    # build and shift
    start = time.monotonic()
    log_path = os.path.join(args.out, "run.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    command = [SIMULATE, log_path, "scan_shift_tb", bench, cells, GATE_MODEL, *macros, args.netlist]
    status = run(command, log_path, args.timeout)
    seconds = time.monotonic() - start
    try:
        with open(log_path) as handle:
            output = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL no simulation log: {error}")
        return 1

    results = {}
    states = {}
    for line in output:
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = match.groups()
            continue
        match = STATE.match(line)
        if match:
            states[int(match.group(1))] = match.groups()
            continue
        if line == "SCAN done" or WARNING.match(line):
            continue
        if line == "SCAN timeout":
            print("FAIL the bench timed out before every chain had shifted")
            failures += 1
            continue
        print(f"FAIL unparsed simulation line: {line}")
        failures += 1
    for chain in chains:
        index = chain["index"]
        if index not in results or index not in states:
            print(f"FAIL chain {index} no result in {log_path}")
            failures += 1
            continue
        _, checked, mismatches, first, seen = results[index]
        checked = int(checked)
        mismatches = int(mismatches)
        wanted = cycles - chain["length"] + 1
        description = (f"chain {index} clock {chain['clock']} length {chain['length']}: "
                       f"{checked} bits checked, {mismatches} mismatches")
        if first is not None:
            description += f", first at shift {first} (scan_out {seen})"
        if mismatches == 0 and checked == wanted:
            print(f"PASS {description}")
        else:
            print(f"FAIL {description}")
            failures += 1

        _, flops, unknown, wrong, position, value = states[index]
        unknown = int(unknown)
        wrong = int(wrong)
        position = int(position)
        if position < 0:
            continue
        flop = chain["flops"][position]
        pins = netlist[0][flop][1]
        print(f"FAIL chain {index} after the shift: {unknown} flops unknown and {wrong} wrong of {flops}, "
              f"first at position {position} {flop} ({value}), clock from {describe_source(netlist, pins['CLK'])}")
        failures += 1
        gate = source(netlist, pins["CLK"])
        if gate[1] and gate[1].startswith("ICG"):
            gate_pins = netlist[0][gate[0]][1]
            print(f"     gate {gate[0]}: ENA from {describe_source(netlist, gate_pins['ENA'])}, "
                  f"SE from {describe_source(netlist, gate_pins['SE'])}")

    if status != 0 or "SCAN done" not in output:
        ended = "no exit status" if status is None else f"exit {status}"
        print(f"FAIL simulation did not finish ({ended}), see {log_path}")
        failures += 1
    print(f"simulation {seconds:.0f} s, {cycles} cycles, {gates} clock gates")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
