#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from gating_groups import GroupError, read_groups, select  # noqa: E402

# md_lane outputs: clock, and for data the valid that qualifies it
CONTROL = [
    ("ms_src_ready", "clk"),
    ("ms_pred_ready", "clk"),
    ("ec_valid", "clk"),
    ("ec_last", "clk"),
    ("fs_valid", "clk"),
    ("fs_last", "clk"),
    ("scan_out", "clk"),
    ("ahb_hreadyout", "hclk"),
    ("ahb_hresp", "hclk"),
    ("irq", "hclk"),
]
DATA = [
    ("ec_data", "clk", "ec_valid"),
    ("fs_data", "clk", "fs_valid"),
    ("ahb_hrdata", "hclk", "read data phase"),
]
BUS_INPUTS = [("ahb_hsel", 1), ("ahb_htrans", 2), ("ahb_hwrite", 1), ("ahb_hready", 1)]

# The unknown goes in a hundredth of a period after the edge: after every load of
# that edge, and long before the next edge or the bench's own quarter-period step.
CLEAR_DELAY_NS = 0.01
RUN_TIMEOUT_S = 900
UNPACKED_LIMIT = 3

GROUP_LINE = re.compile(r"^GATED group (\w+) edges (\d+) closed (\d+) unknown_enable (\d+) out_of_reset (\d+) enable_differs (\d+)$")
OUTPUT_LINE = re.compile(r"^GATED output (\w+) checked (\d+) unknown (\d+)$")
UNKNOWN_LINE = re.compile(r"^GATED unknown (\w+) (.*) at (.+)$")
DIFFERS_LINE = re.compile(r"^GATED enable (\w+) differs from the gate's enable pin at (.+)$")
END_LINE = "GATED end"
WARNING = re.compile(r"^\S+:\d+: warning: ")


def read_runs(sources):
    path = os.path.join(sources, "tb", "run_bench.sh")
    try:
        text = open(path).read()
    except OSError as error:
        raise GroupError(f"cannot read the bench's run list: {error}")
    match = re.search(r'^runs="(.*?)"$', text, re.M | re.S)
    if not match:
        raise GroupError(f"{path}: no runs=\"...\" list")
    runs = []
    for line in match.group(1).splitlines():
        plusargs = line.split()
        if not plusargs or not all(word.startswith("+") for word in plusargs):
            raise GroupError(f"{path}: run line {line!r} is not a list of plusargs")
        name = ",".join(word[1:] for word in plusargs)
        test = next((word[6:] for word in plusargs if word.startswith("+test=")), None)
        if test is None:
            raise GroupError(f"{path}: run line {line!r} has no +test=")
        runs.append({"name": name, "test": test, "plusargs": plusargs})
    return runs


def read_ports(sources):
    path = os.path.join(sources, "rtl", "md_lane.v")
    try:
        text = open(path).read()
    except OSError as error:
        raise GroupError(f"cannot read md_lane: {error}")
    header = re.search(r"^module\s+md_lane\b.*?\)\s*;", text, re.M | re.S)
    if not header:
        raise GroupError(f"{path}: no md_lane port list")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(0)):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    return ports


def check_ports(ports):
    outputs = {name for name, (direction, _) in ports.items() if direction == "output"}
    judged = {name for name, _ in CONTROL} | {name for name, _, _ in DATA}
    unjudged = sorted(outputs - judged)
    if unjudged:
        raise GroupError("md_lane outputs with no rule: " + ", ".join(unjudged))
    missing = sorted(judged - outputs)
    if missing:
        raise GroupError("outputs in the rules that md_lane lacks: " + ", ".join(missing))
    for name, width in BUS_INPUTS:
        if ports.get(name) != ("input", width):
            raise GroupError(f"md_lane has no {width}-bit input {name}")


def clear_block(label, path, event):
    lines = []
    for dimensions in range(UNPACKED_LIMIT + 1):
        keyword = "if" if dimensions == 0 else "end else if"
        lines.append(f"    {keyword} ($unpacked_dimensions({path}) == {dimensions}) begin : {label}")
        if dimensions == 0:
            lines.append(f"        always @({event}) {path} = 'x;")
        else:
            indices = [f"i{k}" for k in range(dimensions)]
            element = path + "".join(f"[{index}]" for index in indices)
            lines.append(f"        always @({event}) foreach ({path}[{', '.join(indices)}]) {element} = 'x;")
    lines.append(f"    end else begin : {label}")
    lines.append("        register_with_too_many_unpacked_dimensions u_stop ();")
    lines.append("    end")
    return lines


def write_force_module(path, groups, ports, forced):
    outputs = [name for name, _ in CONTROL] + [name for name, _, _ in DATA]
    declarations = ["    input wire clk", "    input wire hclk", "    input wire hresetn",
                    "    input wire port_reset", "    input wire core_reset"]
    for name, width in BUS_INPUTS:
        declarations.append(f"    input wire [{width - 1}:0] {name}")
    for name in outputs:
        declarations.append(f"    input wire [{ports[name][1] - 1}:0] {name}")

    lines = ["`timescale 1ns/1ps", "", "module gated_x_force (", ",\n".join(declarations), ");", ""]
    lines += [
        "    localparam int REPORTS = 10;",
        "",
        "    int reports = 0;",
        "    bit clk_reset_seen = 1'b0;",
        "    bit clk_armed = 1'b0;",
        "    bit hclk_reset_seen = 1'b0;",
        "    bit hclk_armed = 1'b0;",
        "    bit read_pending = 1'b0;",
    ]
    for name in outputs:
        lines.append(f"    int checked_{name} = 0;")
        lines.append(f"    int unknown_{name} = 0;")
    lines += [
        "",
        "    function automatic void unknown(input string name, input string condition);",
        "        if (reports < REPORTS)",
        '            $display("GATED unknown %0s %0s at %t", name, condition, $realtime);',
        "        reports++;",
        "    endfunction",
        "",
    ]

    for clock, armed, seen, reset in (("clk", "clk_armed", "clk_reset_seen",
                                        ("port_reset === 1'b1 && core_reset === 1'b1",
                                         "port_reset === 1'b0 && core_reset === 1'b0")),
                                       ("hclk", "hclk_armed", "hclk_reset_seen",
                                        ("hresetn === 1'b0", "hresetn === 1'b1"))):
        lines.append(f"    // outputs on {clock}, from the first release of its reset on")
        lines.append(f"    always @(posedge {clock}) begin")
        lines.append(f"        if ({armed}) begin")
        for name, domain in CONTROL:
            if domain != clock:
                continue
            lines.append(f"            checked_{name}++;")
            lines.append(f"            if ($isunknown({name})) begin")
            lines.append(f"                unknown_{name}++;")
            lines.append(f'                unknown("{name}", "out of reset");')
            lines.append("            end")
        for name, domain, valid in DATA:
            if domain != clock:
                continue
            if name == "ahb_hrdata":
                condition = "read_pending && ahb_hready === 1'b1"
                text = "as a read data phase ends"
            else:
                condition = f"{valid} === 1'b1"
                text = f"while {valid} is high"
            lines.append(f"            if ({condition}) begin")
            lines.append(f"                checked_{name}++;")
            lines.append(f"                if ($isunknown({name})) begin")
            lines.append(f"                    unknown_{name}++;")
            lines.append(f'                    unknown("{name}", "{text}");')
            lines.append("                end")
            lines.append("            end")
        lines.append("        end")
        if clock == "hclk":
            lines.append("        if (ahb_hready === 1'b1)")
            lines.append("            read_pending = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0;")
        lines.append(f"        if ({reset[0]})")
        lines.append(f"            {seen} = 1'b1;")
        lines.append(f"        else if ({seen} && {reset[1]})")
        lines.append(f"            {armed} = 1'b1;")
        lines.append("    end")
        lines.append("")

    for number, group in enumerate(groups):
        scope = group["scope"]
        gate = f"{scope}.{group['gate']}"
        enable = " | ".join(f"{scope}.{term}" for term in group["enable_terms"])
        lines += [
            f"    // group {group['group']}",
            f"    logic open_{number};",
            f"    int edges_{number} = 0;",
            f"    int closed_{number} = 0;",
            f"    int unknown_enable_{number} = 0;",
            f"    int unknown_enable_armed_{number} = 0;",
            f"    int enable_differs_{number} = 0;",
            f"    event clear_{number};",
            "",
            "    // the gate's own latch, open while its clock is low",
            f"    always @({gate}.clk or {gate}.enable or {gate}.test_enable)",
            f"        if (!{gate}.clk)",
            f"            open_{number} = {gate}.enable | {gate}.test_enable;",
            "",
            f"    always @(posedge {gate}.clk) begin",
            f"        edges_{number}++;",
            f"        if ({gate}.enable !== ({enable})) begin",
            f"            if (enable_differs_{number} < REPORTS)",
            f'                $display("GATED enable {group["group"]} differs from the gate\'s enable pin at %t", $realtime);',
            f"            enable_differs_{number}++;",
            "        end",
            f"        if (open_{number} !== 1'b1) begin",
            f"            if (open_{number} !== 1'b0) begin",
            f"                unknown_enable_{number}++;",
            "                if (clk_armed && hclk_armed)",
            f"                    unknown_enable_armed_{number}++;",
            "            end",
            f"            closed_{number}++;",
        ]
        if group["group"] in forced:
            lines += [f"            #{CLEAR_DELAY_NS:g};", f"            -> clear_{number};"]
        lines += ["        end", "    end", ""]
        if group["group"] in forced:
            for index, register in enumerate(group["registers"]):
                lines += clear_block(f"g_clear_{number}_{index}", f"{scope}.{register}", f"clear_{number}")
            lines.append("")

    lines.append("    final begin")
    for number, group in enumerate(groups):
        lines.append(f'        $display("GATED group {group["group"]} edges %0d closed %0d unknown_enable %0d '
                     f'out_of_reset %0d enable_differs %0d", edges_{number}, closed_{number}, unknown_enable_{number}, '
                     f'unknown_enable_armed_{number}, enable_differs_{number});')
    for name in outputs:
        lines.append(f'        $display("GATED output {name} checked %0d unknown %0d", checked_{name}, unknown_{name});')
    lines.append(f'        $display("{END_LINE}");')
    lines += ["    end", "", "endmodule", ""]

    connections = ["clk", "hclk", "hresetn", "port_reset", "core_reset"] + [name for name, _ in BUS_INPUTS] + outputs
    lines.append("bind md_lane gated_x_force u_gated_x_force (")
    lines.append(",\n".join(f"    .{name:<14} ({name})" for name in connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def judge(log_path, status, groups):
    findings = []
    counts = {}
    outputs = {}
    warnings = 0
    ended = False
    verdicts = []
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError as error:
        return [f"no log: {error}"], counts, outputs, 0
    for line in lines:
        if WARNING.match(line):
            warnings += 1
        if line.startswith("BENCH "):
            verdicts.append(line)
        if not line.startswith("GATED"):
            continue
        match = GROUP_LINE.match(line)
        if match:
            counts[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4, 5, 6))
            continue
        match = OUTPUT_LINE.match(line)
        if match:
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = UNKNOWN_LINE.match(line)
        if match:
            findings.append(f"{match.group(1)} unknown {match.group(2)} at {match.group(3)}")
            continue
        match = DIFFERS_LINE.match(line)
        if match:
            continue
        if line == END_LINE:
            ended = True
            continue
        findings.append(f"unparsed line: {line}")

    if status is None:
        findings.append(f"the simulation did not finish in {RUN_TIMEOUT_S} s")
    elif status != 0:
        findings.append(f"the simulator exited {status}")
    if not verdicts:
        findings.append("no BENCH verdict")
    elif verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        errors = [line for line in lines if line.startswith("ERROR")]
        findings.append(verdicts[-1] + (f" ({errors[0]})" if errors else ""))
    if not ended:
        findings.append("no closing report from the forcing module")
        return findings, counts, outputs, warnings
    for group in groups:
        if group["group"] not in counts:
            findings.append(f"group {group['group']} not reported")
        elif counts[group["group"]][4]:
            findings.append(f"group {group['group']}: the listed enable {group['enable']} differs from the "
                            f"enable pin of {group['gate']} at {counts[group['group']][4]} edges")
        elif counts[group["group"]][3]:
            findings.append(f"group {group['group']}: the enable of {group['gate']} is unknown at "
                            f"{counts[group['group']][3]} edges out of reset")
    for name in [name for name, _ in CONTROL] + [name for name, _, _ in DATA]:
        if name not in outputs:
            findings.append(f"output {name} not reported")
        elif outputs[name][1]:
            findings.append(f"{name} unknown at {outputs[name][1]} edges")
    return findings, counts, outputs, warnings


def log_name(run):
    return re.sub(r"[=,+]", "_", run["name"]) + ".log"


def simulate(sources, run, force, log, groups):
    command = [os.path.join(sources, "tools", "run_sim.sh"), log, "tb/lane_monitors.sv", force,
               *run["plusargs"], "+period_ns=1"]
    started = time.monotonic()
    try:
        status = subprocess.run(command, cwd=sources, timeout=RUN_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = None
    findings, counts, outputs, warnings = judge(log, status, groups)
    return findings, counts, outputs, warnings, time.monotonic() - started


def prepare_sources(arguments, out):
    sources = os.path.realpath(arguments.sources)
    if not os.path.isfile(os.path.join(sources, "tools", "run_sim.sh")):
        raise GroupError(f"{sources} holds no tools/run_sim.sh")
    if not arguments.patch:
        return sources
    patch = os.path.realpath(arguments.patch)
    copy = os.path.join(out, "src")
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(sources, copy)
    with open(patch) as text:
        result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch"], cwd=copy, stdin=text,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise GroupError(f"{patch} does not apply: {result.stdout.strip()}")
    print(f"patched copy of the sources with {patch}: {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="bench runs with every closed clock gate group forced unknown")
    parser.add_argument("--sources", default=os.path.join(ROOT, "build", "lp", "src"))
    parser.add_argument("--groups", required=True)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "gated_x_sim"))
    parser.add_argument("--run", action="append", default=[],
                        help="a run as tb/run_bench.sh names it (test=bus,seed=9) or a test name; all by default")
    parser.add_argument("--group", action="append", default=[], help="watch only these groups")
    parser.add_argument("--all", action="store_true",
                        help="force every group, not only those whose change is load")
    parser.add_argument("--patch", help="simulate a copy of the sources with this patch applied")
    parser.add_argument("--no-isolate", dest="isolate", action="store_false",
                        help="do not rerun a failing run with each group alone")
    arguments = parser.parse_args()

    out = os.path.realpath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        groups = select(read_groups(arguments.groups), arguments.group)
        sources = prepare_sources(arguments, out)
        runs = read_runs(sources)
        ports = read_ports(sources)
        check_ports(ports)
    except GroupError as error:
        print(f"FAIL {error}")
        return 1
    if arguments.run:
        unknown = [name for name in arguments.run if not any(name in (run["name"], run["test"]) for run in runs)]
        if unknown:
            print("FAIL no such run: " + ", ".join(unknown))
            return 1
        runs = [run for run in runs if run["name"] in arguments.run or run["test"] in arguments.run]

    forced = [group for group in groups if arguments.all or group["change"] == "load"]
    if not forced:
        print("FAIL no group to force: every selected group has change enable, and --all is not given")
        return 1
    force = os.path.join(out, "gated_x_force.sv")
    write_force_module(force, groups, ports, {group["group"] for group in forced})
    print(f"{len(groups)} groups from {arguments.groups}, {len(forced)} forced "
          f"({'all' if arguments.all else 'change load'}), {len(runs)} runs, sources {sources}")

    totals = {group["group"]: [0, 0, 0, 0] for group in groups}
    failed = []
    for run in runs:
        log = os.path.join(out, log_name(run))
        findings, counts, outputs, warnings, seconds = simulate(sources, run, force, log, groups)
        closed = 0
        for name, (edges, closures, unknown_enable, _, _) in counts.items():
            if name in totals:
                totals[name][0] += edges
                totals[name][1] += closures
                totals[name][2] += unknown_enable
                totals[name][3] += 1 if closures else 0
                if any(group["group"] == name for group in forced):
                    closed += closures
        checked = sum(value[0] for value in outputs.values())
        if not findings:
            print(f"PASS {run['name']} ({seconds:.1f} s): BENCH PASS, {closed} group closures forced unknown, "
                  f"{checked} output checks, none unknown, {warnings} simulator warnings")
            continue
        failed.append(run)
        print(f"FAIL {run['name']} ({seconds:.1f} s): {findings[0]}")
        for finding in findings[1:6]:
            print(f"     {finding}")
        if len(findings) > 6:
            print(f"     {len(findings) - 6} more, see {log}")

    # each failing run again, first with nothing forced, then with one group forced at a time
    if failed and arguments.isolate:
        print("")
        variants = [("none", set())]
        if len(forced) > 1:
            variants += [(group["group"], {group["group"]}) for group in forced]
        for name, chosen in variants:
            folder = os.path.join(out, "alone", name)
            os.makedirs(folder, exist_ok=True)
            write_force_module(os.path.join(folder, "gated_x_force.sv"), groups, ports, chosen)
        for run in failed:
            bare = simulate(sources, run, os.path.join(out, "alone", "none", "gated_x_force.sv"),
                            os.path.join(out, "alone", "none", log_name(run)), groups)[0]
            if bare:
                print(f"ALONE {run['name']}: fails with no group forced: {bare[0]}")
                continue
            culprits = []
            for name, chosen in variants[1:]:
                folder = os.path.join(out, "alone", name)
                findings = simulate(sources, run, os.path.join(folder, "gated_x_force.sv"),
                                    os.path.join(folder, log_name(run)), groups)[0]
                if findings:
                    culprits.append(name)
                    print(f"ALONE {run['name']}: group {name} forced alone fails it: {findings[0]}")
            if not culprits:
                print(f"ALONE {run['name']}: passes with nothing forced, and with each group forced alone")

    print("")
    print(f"{'group':<20} {'change':<7} {'edges':>9} {'closed':>9} {'unknown enable':>15} {'runs closed':>12}")
    never = []
    chosen = {group["group"] for group in forced}
    for group in groups:
        edges, closures, unknown_enable, runs_closed = totals[group["group"]]
        mark = group["change"] + ("" if group["group"] in chosen else "*")
        print(f"{group['group']:<20} {mark:<7} {edges:>9} {closures:>9} {unknown_enable:>15} "
              f"{runs_closed:>8} of {len(runs)}")
        if closures == 0:
            never.append(group["group"])
    if len(chosen) != len(groups):
        print("* watched for its enable, not forced")
    for name in never:
        print(f"FAIL group {name}: its gate never closed in these runs, so nothing of it was tested")

    print("")
    if never:
        print(f"{len(never)} groups never closed")
    print(f"{len(runs) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or never else 0


if __name__ == "__main__":
    sys.exit(main())
