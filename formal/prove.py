#!/usr/bin/env python3
"""Prove a mutant equal to the RTL at a unit's ports, or find where it differs.

usage: formal/prove.py PROOF... [--build DIR] [--list]
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
FORMAL = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(FORMAL)
sys.path.insert(0, FORMAL)
from proofs import PROOFS  # noqa: E402

# the AND-OR cell is the testbench model; the clock gate has a latch that Yosys reads as one
CELL_MODELS = [os.path.join(FORMAL, "models", "icg_cell.v"), os.path.join(PROJECT, "tb", "models", "AO22x1_ASAP7_75t_L.v")]


def run(command, log, cwd, timeout=None):
    with open(log, "w") as out:
        out.write("# " + " ".join(command) + "\n")
        out.flush()
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def copy_rtl(destination, patch):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(os.path.join(PROJECT, "rtl"), os.path.join(destination, "rtl"))
    if patch:
        with open(os.path.join(FORMAL, "patches", patch)) as text:
            subprocess.run(["patch", "-p1", "-s"], cwd=destination, stdin=text, check=True)


def module_names(folder):
    names = []
    for root, _, files in os.walk(folder):
        for name in files:
            if name.endswith((".v", ".sv")):
                names += re.findall(r"^\s*module\s+(\w+)", open(os.path.join(root, name)).read(), re.M)
    return names


def rename_modules(folder, suffix):
    # the mutant's modules get their own names, so that both copies elaborate side by side
    names = module_names(os.path.join(folder, "rtl")) + module_names(os.path.join(FORMAL, "units"))
    alternatives = "|".join(sorted(set(names), key=len, reverse=True))
    declaration = re.compile(r"^(\s*module\s+)(%s)\b" % alternatives, re.M)
    instance = re.compile(r"^(\s*)(%s)(?=\s+(#\s*\(|\w+\s*\())" % alternatives, re.M)
    for root, _, files in os.walk(folder):
        for name in files:
            path = os.path.join(root, name)
            text = open(path).read()
            text = declaration.sub(lambda match: match.group(1) + match.group(2) + suffix, text)
            text = instance.sub(lambda match: match.group(1) + match.group(2) + suffix, text)
            open(path, "w").write(text)


def unit_files(root, proof):
    files = [os.path.join(root, "rtl", name) for name in proof["rtl"]]
    files += [os.path.join(root, "units", os.path.basename(name)) for name in proof.get("units", [])]
    return files


def scope_ports(work, proof):
    files = CELL_MODELS + unit_files(os.path.join(work, "gold"), proof)
    script = "read_slang --top %s %s\nhierarchy -top %s\nwrite_json ports.json\n" % (
        proof["top"], " ".join(files), proof["top"])
    open(os.path.join(work, "ports.ys"), "w").write(script)
    if run(["yosys", "-q", "-s", "ports.ys"], os.path.join(work, "ports.log"), work) != 0:
        sys.exit("reading %s failed, see %s/ports.log" % (proof["top"], work))
    module = json.load(open(os.path.join(work, "ports.json")))["modules"][proof["top"]]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def wrapper(proof, ports, body):
    driven = set(proof.get("driven", []))
    inputs = [("clock", 1)] + [(name, 1) for name in proof.get("inputs", [])]
    inputs += [(name, width) for name, direction, width in ports if direction == "input" and name not in driven]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    lines = ["module formal_top ("]
    lines.append(",\n".join("    input  wire [%d:0] %s" % (width - 1, name) for name, width in inputs))
    lines += [");", ""]
    for name, direction, width in ports:
        if direction == "input" and name in driven:
            lines.append("    wire [%d:0] %s;" % (width - 1, name))
    for name, width in outputs:
        lines.append("    wire [%d:0] gold_%s;" % (width - 1, name))
        lines.append("    wire [%d:0] gate_%s;" % (width - 1, name))
        lines.append("    wire cmp_%s = gold_%s == gate_%s;" % (name, name, name))
    observed = proof.get("observe", {})
    always = " & ".join("cmp_%s" % name for name, _ in outputs if name not in observed) or "1'b1"
    when = "".join(" | ((%s) & ~cmp_%s)" % (observed[name], name) for name, _ in outputs if name in observed)
    lines.append("    wire trigger;")
    lines += ["", "    reg formal_started = 1'b0;",
              "    always @(posedge clock) formal_started <= 1'b1;",
              "    (* keep *) wire formal_first = ~formal_started;", ""]
    for copy, suffix in (("gold", ""), ("gate", "__gate")):
        connections = []
        for name, direction, width in ports:
            connections.append("        .%s(%s)" % (name, name if direction == "input" else "%s_%s" % (copy, name)))
        lines.append("    %s%s u_%s (" % (proof["top"], suffix, copy))
        lines.append(",\n".join(connections))
        lines += ["    );", ""]
    lines += [body, "    assign trigger = ~(%s)%s;" % (always, when), "", "endmodule"]
    return "\n".join(lines) + "\n"


def build(proof_name, build_root):
    proof = PROOFS[proof_name]
    work = os.path.join(build_root, proof_name)
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    for copy, patch, suffix in (("gold", None, ""), ("gate", proof["mutant"], "__gate")):
        copy_rtl(os.path.join(work, copy), patch)
        os.makedirs(os.path.join(work, copy, "units"))
        for name in proof.get("units", []):
            shutil.copy(os.path.join(FORMAL, name), os.path.join(work, copy, "units"))
        if suffix:
            rename_modules(os.path.join(work, copy), suffix)

    ports = scope_ports(work, proof)
    body = open(os.path.join(FORMAL, "checks", proof["check"])).read()
    open(os.path.join(work, "formal_top.sv"), "w").write(wrapper(proof, ports, body))

    files = CELL_MODELS + unit_files(os.path.join(work, "gold"), proof) + \
        unit_files(os.path.join(work, "gate"), proof) + ["formal_top.sv"]
    script = "\n".join([
        "read_slang -DFORMAL --top formal_top %s" % " ".join(files),
        "hierarchy -top formal_top",
        "proc",
        "flatten",
        "memory_map",
        # the gate model's latch must see its enable alone, not a mux on the clock
        "opt_expr -mux_undef",
        "opt_clean",
        "formalff -declockgate",
        "opt_clean",
        "dffunmap",
        "techmap t:$dff %n",
        # x of the RTL (reads past the end of a vector) is the same value in both copies
        "setundef -zero",
        "opt_expr",
        "opt_clean",
        "stat",
        "select -assert-none t:$dlatch t:$_DLATCH* t:$mem* t:$adff* t:$dffsr* t:$_DFFSR* t:$dffe t:$sdff*",
        "write_json flat.json",
    ])
    open(os.path.join(work, "flat.ys"), "w").write(script + "\n")
    if run(["yosys", "-s", "flat.ys"], os.path.join(work, "flat.log"), work) != 0:
        sys.exit("%s: flattening failed, see %s/flat.log" % (proof_name, work))

    command = [sys.executable, os.path.join(FORMAL, "share_state.py"), "flat.json", "shared.json",
               "--top", "formal_top"]
    for clock in proof.get("ticks", []):
        command += ["--tick", clock]
    if run(command, os.path.join(work, "share.log"), work) != 0:
        sys.exit("%s: %s" % (proof_name, open(os.path.join(work, "share.log")).read().strip()))

    script = "\n".join([
        "read_json shared.json",
        "hierarchy -top formal_top",
        "chformal -lower",
        "async2sync",
        "setundef -undriven -anyseq",
        "opt_clean",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit -map design.aim design.aig",
    ])
    open(os.path.join(work, "aiger.ys"), "w").write(script + "\n")
    if run(["yosys", "-s", "aiger.ys"], os.path.join(work, "aiger.log"), work) != 0:
        sys.exit("%s: writing the AIGER file failed, see %s/aiger.log" % (proof_name, work))
    return work, proof


def reduce_command():
    # register pairs and other equal signals are merged by induction first
    return "read_aiger design.aig; fold; strash; print_stats; scorr; print_stats; write_aiger reduced.aig"


def search_command(proof, sequential):
    timeout = proof.get("timeout", 1200)
    if not sequential:
        return "read_aiger reduced.aig; strash; iprove"
    if proof.get("depth"):
        return "read_aiger reduced.aig; strash; bmc3 -F %d -T %d; write_cex -n cex.txt" % (proof["depth"], timeout)
    return "read_aiger reduced.aig; strash; pdr -T %d; write_cex -n cex.txt" % timeout


def abc(work, name, command, timeout):
    try:
        run(["prlimit", "--as=%d" % (16 << 30), "yosys-abc", "-c", command],
            os.path.join(work, name + ".log"), work, timeout=timeout)
    except subprocess.TimeoutExpired:
        pass
    return open(os.path.join(work, name + ".log")).read()


def prove(proof_name, build_root):
    started = time.time()
    work, proof = build(proof_name, build_root)
    timeout = proof.get("timeout", 1200)
    reduced = abc(work, "reduce", reduce_command(), timeout)
    stats = re.findall(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", reduced)
    if len(stats) < 2:
        status, text = "ERROR", reduced
    else:
        sequential = int(stats[-1][0]) > 0
        text = abc(work, "search", search_command(proof, sequential), timeout + 120)
        if re.search(r"Property proved|Networks are equivalent|^UNSATISFIABLE", text, re.M):
            status = "PROVED"
        elif re.search(r"was asserted in frame|NOT EQUIVALENT|^SATISFIABLE", text, re.M):
            status = "FAILED"
        elif proof.get("depth") and re.search(r"No output asserted in %d frames" % proof["depth"], text):
            status = "BOUNDED"
        else:
            status = "OPEN"
    lines = [line for line in (reduced + text).splitlines()
             if re.search(r"lat\s*=|Property|asserted|equivalent|EQUIVALENT|SATISFIABLE|Reached|timeout|frames", line)]
    seconds = time.time() - started
    expected = proof.get("expect", "PROVED")
    if expected not in ("PROVED", "FAILED"):
        sys.exit("%s: only PROVED or FAILED can be expected, not %s" % (proof_name, expected))
    # an undecided, bounded or broken run is never what was expected
    verdict = "as expected" if status == expected else "NOT AS EXPECTED"
    line = "%-28s %-8s expected %-8s %-15s %5.0f s" % (proof_name, status, expected, verdict, seconds)
    print(line)
    open(os.path.join(work, "result.txt"), "w").write(line + "\n" + "\n".join(lines) + "\n")
    return status == expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "formal"))
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args()
    if arguments.list or not arguments.proofs:
        for name, proof in PROOFS.items():
            print("%-28s %-8s %s" % (name, proof.get("expect", "PROVED"), proof["title"]))
        return
    build_root = os.path.realpath(arguments.build)
    failures = [name for name in arguments.proofs if not prove(name, build_root)]
    if failures:
        sys.exit("not as expected: " + ", ".join(failures))


if __name__ == "__main__":
    main()
