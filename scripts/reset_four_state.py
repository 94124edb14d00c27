#!/usr/bin/env python3
"""Start md_lane from unknown state, apply both resets for their minimum lengths and watch every output."""
import argparse
import os
import re
import sys
import time

from scan_shift import GATE_MODEL, ROOT, SIMULATE, WARNING, describe_source, read_netlist, run, write_cells

# output, width, clock, and for data the valid that qualifies it
CONTROL = [
    ("ms_src_ready", 1, "clk"),
    ("ms_pred_ready", 1, "clk"),
    ("ec_valid", 1, "clk"),
    ("ec_last", 1, "clk"),
    ("fs_valid", 1, "clk"),
    ("fs_last", 1, "clk"),
    ("ahb_hreadyout", 1, "hclk"),
    ("ahb_hresp", 1, "hclk"),
    ("irq", 1, "hclk"),
]
DATA = [
    ("ec_data", 128, "ec_valid"),
    ("fs_data", 64, "fs_valid"),
    ("ahb_hrdata", 32, None),
    ("scan_out", 16, None),
]
IDLE_INPUTS = [
    ("ms_src_valid", "1'b0"),
    ("ms_src_data", "64'd0"),
    ("ms_pred_valid", "1'b0"),
    ("ms_pred_data", "64'd0"),
    ("ms_pred_header", "1'b0"),
    ("ec_ready", "1'b1"),
    ("fs_ready", "1'b1"),
    ("ahb_hsel", "1'b0"),
    ("ahb_haddr", "12'd0"),
    ("ahb_htrans", "2'd0"),
    ("ahb_hwrite", "1'b0"),
    ("ahb_hsize", "3'd2"),
    ("ahb_hwdata", "32'd0"),
    ("ahb_hready", "1'b1"),
    ("scan_en", "1'b0"),
    ("test_mode", "1'b0"),
    ("scan_in", "16'd0"),
]
CLK_PERIOD = 1.0
HCLK_PERIOD = 2.0

# Two synchronizer edges clear the port reset and the core follows one edge
# later, so the lane may take or offer a beat from the fourth edge.
FIRST_USABLE_EDGE = 4

WATCH = re.compile(r"^RESET (\w+) at (\d+\.\d+) unknown (\d+) value ([01xz-])$")
MARK = re.compile(r"^RESET (release|window) (\w+) at (\d+\.\d+)$")
END = re.compile(r"^RESET end at (\d+\.\d+)$")
TIMEOUT = "RESET timeout"


def write_bench(args, out_path):
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module unknown_watch #(parameter WIDTH = 1, parameter NAME = \"output\") (",
        "    input wire [WIDTH-1:0] value",
        ");",
        "",
        "    integer bits;",
        "    integer reported_bits;",
        "    reg     reported_value;",
        "    integer k;",
        "",
        "    task evaluate;",
        "        begin",
        "            bits = 0;",
        "            for (k = 0; k < WIDTH; k = k + 1)",
        "                if (value[k] !== 1'b0 && value[k] !== 1'b1)",
        "                    bits = bits + 1;",
        "            if (bits != reported_bits || (WIDTH == 1 && value[0] !== reported_value)) begin",
        "                if (WIDTH == 1)",
        '                    $display("RESET %0s at %0.3f unknown %0d value %b", NAME, $realtime, bits, value[0]);',
        "                else",
        '                    $display("RESET %0s at %0.3f unknown %0d value -", NAME, $realtime, bits);',
        "                reported_bits = bits;",
        "                reported_value = value[0];",
        "            end",
        "        end",
        "    endtask",
        "",
        "    initial begin",
        "        reported_bits = -1;",
        "        #0.001;",
        "        evaluate;",
        "    end",
        "",
        "    always @(value) begin",
        "        if (reported_bits >= 0)",
        "            evaluate;",
        "    end",
        "",
        "endmodule",
        "",
        "module reset_four_state_tb;",
        "",
        "    reg clk = 1'b0;",
        "    reg hclk = 1'b0;",
        "    reg rst_n = 1'b0;",
        "    reg hresetn = 1'b0;",
        "    integer clk_edges = 0;",
        "    integer hclk_edges = 0;",
        "    integer clk_release_edge = -1;",
        "",
    ]
    for name, _, _ in CONTROL:
        lines.append(f"    wire {name};")
    for name, width, _ in DATA:
        lines.append(f"    wire [{width - 1}:0] {name};")

    lines += [
        "",
        f"    always #{CLK_PERIOD / 2:g} clk = ~clk;",
        "",
        "    initial begin",
        f"        #{args.hclk_offset:g};",
        "        forever begin",
        "            hclk = 1'b1;",
        f"            #{HCLK_PERIOD / 2:g};",
        "            hclk = 1'b0;",
        f"            #{HCLK_PERIOD / 2:g};",
        "        end",
        "    end",
        "",
        "    md_lane dut (",
        "        .clk            (clk),",
        "        .hclk           (hclk),",
        "        .rst_n          (rst_n),",
        "        .hresetn        (hresetn),",
    ]
    ports = [f"        .{name:<14} ({value})" for name, value in IDLE_INPUTS]
    ports += [f"        .{name:<14} ({name})" for name, _, _ in CONTROL + DATA]
    lines.append(",\n".join(ports))
    lines += [
        "    );",
        "",
        "    // rst_n is asynchronous and falls between clk edges",
        "    always @(posedge clk) begin",
        "        clk_edges = clk_edges + 1;",
        f"        if (clk_edges == {args.rst_cycles}) begin",
        f"            #{args.rst_offset:g};",
        "            rst_n = 1'b1;",
        '            $display("RESET release rst_n at %0.3f", $realtime);',
        "            clk_release_edge = clk_edges;",
        "        end",
        f"        if (clk_release_edge >= 0 && clk_edges == clk_release_edge + {FIRST_USABLE_EDGE - 1}) begin",
        f"            #{CLK_PERIOD / 4:g};",
        '            $display("RESET window clk at %0.3f", $realtime);',
        "        end",
        f"        if (clk_release_edge >= 0 && clk_edges == clk_release_edge + {args.after}) begin",
        '            $display("RESET end at %0.3f", $realtime);',
        "            $finish;",
        "        end",
        "    end",
        "",
        "    // hresetn leaves the AHB system's reset flop just after an hclk edge",
        "    always @(posedge hclk) begin",
        "        hclk_edges = hclk_edges + 1;",
        f"        if (hclk_edges == {args.hreset_cycles}) begin",
        "            #0.1;",
        "            hresetn = 1'b1;",
        '            $display("RESET release hresetn at %0.3f", $realtime);',
        '            $display("RESET window hclk at %0.3f", $realtime);',
        "        end",
        "    end",
        "",
    ]
    for name, width, _ in CONTROL + DATA:
        lines.append(f"    unknown_watch #(.WIDTH({width}), .NAME(\"{name}\")) watch_{name} (.value({name}));")
    timeout = (args.rst_cycles + args.after + 64) * CLK_PERIOD
    lines += [
        "",
        "    initial begin",
        f"        #{timeout:g};",
        f'        $display("{TIMEOUT}");',
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))


def intervals(events, end):
    spans = []
    for position, (start, bits, value) in enumerate(events):
        stop = events[position + 1][0] if position + 1 < len(events) else end
        spans.append((start, stop, bits, value))
    return spans


def unknown_spans(events, end, start):
    return [(max(first, start), last, bits) for first, last, bits, _ in intervals(events, end)
            if bits > 0 and last > start]


def high_spans(events, end):
    return [(first, last) for first, last, bits, value in intervals(events, end) if value == "1"]


def format_spans(spans, end):
    shown = spans if len(spans) <= 4 else spans[:2] + spans[-1:]
    parts = []
    for first, last, bits in shown:
        stop = "the end" if last >= end else f"{last:.3f} ns"
        parts.append(f"from {first:.3f} ns to {stop} ({bits} bits)")
    if len(spans) > 4:
        parts.insert(2, f"{len(spans) - 3} more spans")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="final netlist; the RTL of tb/sim_files.f with --rtl")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of a netlist")
    parser.add_argument("--out", default="build/reset_four_state")
    parser.add_argument("--stdcell", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", default=os.path.join(ROOT, "rtl", "models"))
    parser.add_argument("--sources", default=ROOT, help="folder whose tb/sim_files.f names the RTL")
    parser.add_argument("--rst-cycles", type=int, default=16, help="clk edges that see rst_n low")
    parser.add_argument("--rst-offset", type=float, default=0.3, help="ns from that clk edge to the release")
    parser.add_argument("--hreset-cycles", type=int, default=10, help="hclk edges that see hresetn low")
    parser.add_argument("--hclk-offset", type=float, default=0.3, help="ns from time 0 to the first hclk edge")
    parser.add_argument("--after", type=int, default=500, help="clk cycles watched after the release of rst_n")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    if args.rtl == (args.netlist is not None):
        print("FAIL give either a netlist or --rtl")
        return 1
    if not 0.0 < args.rst_offset < CLK_PERIOD or not 0.0 < args.hclk_offset < HCLK_PERIOD:
        print("FAIL the release and hclk offsets must lie inside one period of their clock")
        return 1

    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "reset_four_state_tb.v")
    write_bench(args, bench)
    netlist = None
    if args.rtl:
        sources = ["-f", os.path.join("tb", "sim_files.f")]
    else:
        cells = os.path.join(args.out, "cells.v")
        try:
            netlist = read_netlist(args.netlist)
            write_cells(args.stdcell, cells, skip={"ICGx1_ASAP7_75t_L"})
            macros = sorted(os.path.join(args.macros, name) for name in os.listdir(args.macros)
                            if name.endswith(".v"))
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        sources = [os.path.abspath(cells), GATE_MODEL, *macros, os.path.abspath(args.netlist)]

    # simulate from the repository, where tb/sim_files.f names its files
    start = time.monotonic()
    log_path = os.path.abspath(os.path.join(args.out, "run.log"))
    if os.path.exists(log_path):
        os.remove(log_path)
    command = [SIMULATE, log_path, "reset_four_state_tb", os.path.abspath(bench), *sources]
    status = run(command, log_path, args.timeout, cwd=os.path.abspath(args.sources))
    seconds = time.monotonic() - start
    try:
        with open(log_path) as handle:
            output = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL no simulation log: {error}")
        return 1

    failures = 0
    warnings = 0
    events = {name: [] for name, _, _ in CONTROL + DATA}
    marks = {}
    end = None
    for line in output:
        if WARNING.match(line):
            warnings += 1
            continue
        match = WATCH.match(line)
        if match and match.group(1) in events:
            events[match.group(1)].append((float(match.group(2)), int(match.group(3)), match.group(4)))
            continue
        match = MARK.match(line)
        if match:
            marks[(match.group(1), match.group(2))] = float(match.group(3))
            continue
        match = END.match(line)
        if match:
            end = float(match.group(1))
            continue
        if line == TIMEOUT:
            print("FAIL the bench timed out before the end of its watch")
            failures += 1
            continue
        print(f"FAIL unparsed simulation line: {line}")
        failures += 1
    if status != 0 or end is None:
        ended = "no exit status" if status is None else f"exit {status}"
        print(f"FAIL simulation did not finish ({ended}), see {log_path}")
        return 1
    for key in (("release", "rst_n"), ("release", "hresetn"), ("window", "clk"), ("window", "hclk")):
        if key not in marks:
            print(f"FAIL no {key[0]} time for {key[1]} in {log_path}")
            return 1

    release = marks[("release", "rst_n")]
    print(f"rst_n low for {args.rst_cycles} clk edges, released at {release:.3f} ns; "
          f"hresetn low for {args.hreset_cycles} hclk edges, released at {marks[('release', 'hresetn')]:.3f} ns; "
          f"watched to {end:.3f} ns")
    print(f"clk outputs checked from {marks[('window', 'clk')]:.3f} ns, "
          f"hclk outputs from {marks[('window', 'hclk')]:.3f} ns")

    releases = {"clk": (release, CLK_PERIOD), "hclk": (marks[("release", "hresetn")], HCLK_PERIOD)}
    for name, _, clock in CONTROL:
        window = marks[("window", clock)]
        if not events[name]:
            print(f"FAIL {name}: no value reported")
            failures += 1
            continue
        late = [span for span in unknown_spans(events[name], end, 0.0) if span[1] > window]
        if late:
            released, period = releases[clock]
            cycles = (max(late[0][0], window) - released) / period
            where = ""
            if netlist is not None:
                where = f", driven by {describe_source(netlist, name)}"
            print(f"FAIL {name} ({clock}): unknown {format_spans(late, end)}, inside its window "
                  f"from {cycles:.1f} {clock} cycles after the release{where}")
            failures += 1
            continue
        settled = 0.0
        for first, last, bits, _ in intervals(events[name], end):
            if first > window:
                break
            if bits:
                settled = last
        value = next(value for first, _, _, value in reversed(intervals(events[name], end)) if first <= window)
        print(f"PASS {name} ({clock}): known from {settled:.3f} ns to the end, {value} as its window opens")

    for name, _, valid in DATA:
        unknown = unknown_spans(events[name], end, 0.0)
        if not unknown:
            print(f"PASS {name}: known throughout")
            continue
        if valid is None:
            print(f"NOTE {name}: unknown {format_spans(unknown, end)}; no valid qualifies it")
            continue
        clash = [(max(first, low), min(last, high))
                 for first, last, _ in unknown for low, high in high_spans(events[valid], end)
                 if max(first, low) < min(last, high)]
        if clash:
            print(f"FAIL {name}: unknown while {valid} is high at {clash[0][0]:.3f} ns")
            failures += 1
        else:
            print(f"NOTE {name}: unknown {format_spans(unknown, end)}, with {valid} low throughout")

    print(f"simulation {seconds:.0f} s, {warnings} simulator warnings, see {log_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
