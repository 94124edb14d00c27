#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
GATING = os.path.dirname(os.path.abspath(__file__))
FORMAL = os.path.dirname(GATING)
PROJECT = os.path.dirname(FORMAL)
sys.path.insert(0, os.path.join(PROJECT, "scripts"))
from gating_groups import GroupError, read_groups, select  # noqa: E402

SHARE_STATE = os.path.join(FORMAL, "share_state.py")
GATE_CELL = os.path.join(FORMAL, "models", "icg_cell.v")
OPEN_GATE = os.path.join(GATING, "clock_gate_open.v")
UNITS = os.path.join(GATING, "units.tsv")

# frames past the unit's latency, so that a stale value has time to reach an output
MARGIN = 16
# Limits are CPU seconds of each ABC run, so that a verdict does not depend on
# how busy the machine is; the wall-clock limit, WALL_FACTOR times longer,
# only stops a run that stalls.
TIMEOUT_S = 240
REDUCE_TIMEOUT_S = 600
WALL_FACTOR = 4

# The correspondence is proved by induction over as many frames as the unit's
# latency: a held register differs between the copies while it is not read,
# so a register downstream of it is equal only given the frames in which the
# gate opened before its valid. The conflict limit is raised from the default
# of 1000 because the adders and multipliers in the cones run past it, and an
# undecided pair is taken as different.
REDUCE_CONFLICTS = 30000
MEMORY_LIMIT = 10 << 30
CLOCKS = ("clk",)
TEST_ENABLES = ("scan_enable", "scan_en", "test_enable")


class ProofError(Exception):
    pass


def run(command, log, cwd, timeout=None):
    with open(log, "w") as out:
        out.write("# " + " ".join(command) + "\n")
        out.flush()
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def yosys(work, name, lines):
    script = os.path.join(work, name + ".ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if run(["yosys", "-s", script], os.path.join(work, name + ".log"), work) != 0:
        raise ProofError(f"yosys failed on {name}.ys, see {work}/{name}.log")


UNIT_COLUMNS = ["module", "latency", "observe", "warmup", "assume", "start"]
PAST = re.compile(r"\bpast\((\w+)\)")


def read_units(path):
    units = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != UNIT_COLUMNS:
        raise ProofError(f"{path}: the header is not {' '.join(UNIT_COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(UNIT_COLUMNS) or not fields[1].isdigit() or not fields[3].isdigit():
            raise ProofError(f"{path}:{number}: not {', '.join(UNIT_COLUMNS)}")
        observe = {}
        if fields[2] != "-":
            for pair in fields[2].split(","):
                output, _, valid = pair.partition("=")
                if not output or not valid:
                    raise ProofError(f"{path}:{number}: {pair!r} is not OUTPUT=VALID")
                observe[output] = valid
        assume = [] if fields[4] == "-" else [rule.strip() for rule in fields[4].split(";")]
        start = {}
        if fields[5] != "-":
            for pair in fields[5].split(","):
                register, _, source = pair.partition("=")
                if not re.fullmatch(r"\w+", register) or not re.fullmatch(r"\w+(\[\d+\])?", source):
                    raise ProofError(f"{path}:{number}: {pair!r} is not REGISTER=REGISTER")
                start[register] = source
        units[fields[0]] = {"latency": int(fields[1]), "observe": observe, "warmup": int(fields[3]),
                            "assume": assume, "start": start}
    return units


def source_files(tree, extra):
    listing = os.path.join(tree, "tb", "sim_files.f")
    try:
        names = open(listing).read().split()
    except OSError as error:
        raise ProofError(f"no file list: {error}")
    # the gate cell's latch is read from the formal model, not the bench's
    files = [GATE_CELL] + [os.path.join(tree, name) for name in names if not name.endswith("ICGx1_ASAP7_75t_L.v")]
    return files + extra


def instances(tree, work, name):
    yosys(work, name, [
        "read_slang --keep-hierarchy --top md_lane " + " ".join(source_files(tree, [])),
        "hierarchy -top md_lane",
        f"write_json {name}.json",
    ])
    found = {}
    for module in json.load(open(os.path.join(work, name + ".json")))["modules"]:
        kind, _, path = module.partition("$md_lane.")
        if path:
            found[path] = kind
    return found


def holder_of(group, found):
    gate = f"{group['scope']}.{group['gate']}"
    if found.get(gate) != "clock_gate":
        raise ProofError(f"{gate} is no clock_gate instance in the gated design")
    parts = gate.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        path = ".".join(parts[:cut])
        if path in found:
            return path, found[path], ".".join(parts[cut:])
    raise ProofError(f"no unit holds {gate}")


def module_file(tree, module):
    for root, _, files in os.walk(os.path.join(tree, "rtl")):
        for name in sorted(files):
            path = os.path.join(root, name)
            if name.endswith((".v", ".sv")) and re.search(r"^\s*module\s+%s\b" % module, open(path).read(), re.M):
                return path
    raise ProofError(f"no file in {tree}/rtl defines {module}")


def hold_open(tree, gates):
    # every other new gate below the unit passes the clock, one instance name at a time
    for module, name in sorted(gates):
        path = module_file(tree, module)
        text = open(path).read()
        pattern = re.compile(r"^(\s*)clock_gate(\s+%s\s*\()" % re.escape(name), re.M)
        text, count = pattern.subn(r"\1clock_gate_open\2", text)
        if count != 1:
            raise ProofError(f"{module}: {count} clock_gate instances named {name}, not one")
        open(path, "w").write(text)


def warm_open(tree, module, name):
    # The group's own gate alone opens in the warm-up, on a port of its own:
    # the unit's test enable would also open the gates that stand for old
    # enables, and the copies would part there.
    path = module_file(tree, module)
    text = open(path).read()
    # the port list opens after the parameter list, if there is one
    header = re.search(r"^module\s+%s\b\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\(\s*\n" % re.escape(module),
                       text, re.M)
    pattern = re.compile(r"(^\s*clock_gate\s+%s\s*\(.*?\.test_enable\s*\()([^)]*)\)" % re.escape(name), re.M | re.S)
    text, count = pattern.subn(r"\1\2 | formal_warm)", text)
    if not header or count != 1:
        raise ProofError(f"{module}: cannot give {name} a warm-up enable")
    text = text.replace(header.group(0), header.group(0) + "    input  wire          formal_warm,\n", 1)
    open(path, "w").write(text)


def flatten_unit(tree, work, name, top, extra, declockgate=True):
    steps = [
        "read_slang --keep-hierarchy --top md_lane " + " ".join(source_files(tree, extra)),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        f"hierarchy -top {top}",
        "memory_map",
        # the latch of the gate model must see its enable alone, not a mux on the clock
        "opt_expr -mux_undef",
        "opt_clean",
    ]
    if declockgate:
        steps += ["formalff -declockgate", "opt_clean"]
    else:
        steps += ["opt_dff -nosdff", "opt_clean"]
    yosys(work, name, steps + [f"write_json {name}.json"])
    path = os.path.join(work, name + ".json")
    design = json.load(open(path))
    if list(design["modules"]) != [top]:
        raise ProofError(f"{name}: flattening left {', '.join(design['modules'])}")
    design["modules"] = {name: design["modules"][top]}
    json.dump(design, open(path, "w"))
    module = design["modules"][name]
    ports = {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}
    return ports, module


def elaborate_unit(tree, work, name, top):
    # registers as written, before optimization drops constant or unread bits
    yosys(work, name, [
        "read_slang --keep-hierarchy --top md_lane " + " ".join(source_files(tree, [OPEN_GATE])),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        f"hierarchy -top {top}",
        "memory_map",
        "setattr -set keep 1 t:$dff t:$dffe t:$adff t:$sdff",
        "opt_clean",
        f"write_json {name}.json",
    ])
    return json.load(open(os.path.join(work, name + ".json")))["modules"][top]


def flop_outputs(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, index))
    flops = {}
    for cell in module["cells"].values():
        if "Q" not in cell["connections"] or not cell["type"].startswith("$"):
            continue
        for bit in cell["connections"]["Q"]:
            for key in names.get(bit, []):
                flops[key] = cell
    return names, flops


def gate_styles(gated, ungated, gates):
    # A new gate that took over from an enable stays acting, since its gated register
    # is then the old enable register; one over registers that loaded on every edge
    # is held open, which is what the ungated unit did.
    names, _ = flop_outputs(gated)
    _, old_flops = flop_outputs(ungated)
    styles = {}
    for gate in gates:
        clock = gated["netnames"].get(gate + ".gated_clk")
        if not clock:
            raise ProofError(f"no net {gate}.gated_clk in the flattened gated unit")
        kinds = set()
        for cell in gated["cells"].values():
            if cell["connections"].get("CLK") != clock["bits"]:
                continue
            for bit in cell["connections"]["Q"]:
                old = [old_flops[key] for key in names.get(bit, []) if key in old_flops]
                if not old:
                    raise ProofError(f"a register behind {gate} ({names.get(bit, [('?', 0)])[0][0]}) "
                                     "has no counterpart in the ungated unit")
                kinds.add("enable" if "EN" in old[0]["connections"] else "free")
        if len(kinds) != 1:
            raise ProofError(f"the registers behind {gate} were {' and '.join(sorted(kinds)) or 'none'} "
                             "in the ungated unit")
        styles[gate] = kinds.pop()
    return styles


def wrapper(gold, gate, observe, warmup, assume):
    # an input that only the gated unit has, such as the reset that opens its gates, is free
    inputs = [(name, width) for name, (direction, width) in gold.items() if direction == "input" and name not in CLOCKS]
    inputs += [(name, width) for name, (direction, width) in gate.items() if direction == "input" and name not in gold
               and name not in TEST_ENABLES + ("formal_warm",)]
    outputs = [(name, width) for name, (direction, width) in gold.items() if direction == "output"]
    lines = ["module formal_top ("]
    lines.append(",\n".join(["    input  wire clock"] + ["    input  wire [%d:0] %s" % (width - 1, name)
                                                         for name, width in inputs]))
    lines += [");", ""]
    for name, width in outputs:
        lines.append("    wire [%d:0] gold_%s;" % (width - 1, name))
        lines.append("    wire [%d:0] gate_%s;" % (width - 1, name))
        lines.append("    wire cmp_%s = gold_%s == gate_%s;" % (name, name, name))
    lines += ["", "    reg formal_started = 1'b0;",
              "    always @(posedge clock) formal_started <= 1'b1;",
              "    (* keep *) wire formal_first = ~formal_started;", ""]

    # The group's gate is held open for the first frames, so the copies run
    # as one from the arbitrary start and reach a state in which the gate
    # enable copies agree with the valids they follow.
    lines += ["    reg [7:0] formal_frame = 8'd0;",
              "    always @(posedge clock) if (formal_frame != 8'd255) formal_frame <= formal_frame + 8'd1;",
              "    wire formal_warm = formal_frame < 8'd%d;" % warmup, ""]

    pasts = sorted({name for rule in assume for name in PAST.findall(rule)})
    for name in pasts:
        if name not in dict(inputs):
            raise ProofError(f"assumption on past({name}): {name} is no input of the unit")
        width = dict(inputs)[name]
        lines.append("    reg [%d:0] past_%s = %d'd0;" % (width - 1, name, width))
        lines.append("    always @(posedge clock) past_%s <= %s;" % (name, name))
    if assume:
        lines += ["", "    always @* begin", "        if (!formal_first) begin"]
        for rule in assume:
            lines.append("            assume (%s);" % PAST.sub(r"past_\1", rule))
        lines += ["        end", "    end", ""]

    for copy, ports in (("gold", gold), ("gate", gate)):
        connections = []
        for name, (direction, width) in ports.items():
            if direction == "output":
                connections.append("        .%s(%s_%s)" % (name, copy, name))
            elif name in CLOCKS:
                connections.append("        .%s(clock)" % name)
            elif name == "formal_warm":
                connections.append("        .formal_warm(formal_warm)")
            elif name in gold or name not in TEST_ENABLES:
                connections.append("        .%s(%s)" % (name, name))
            else:
                # functional mode: a test enable opens every gate
                connections.append("        .%s(%d'd0)" % (name, width))
        lines.append("    unit_%s u_%s (" % (copy, copy))
        lines.append(",\n".join(connections))
        lines += ["    );", ""]
    always = " & ".join("cmp_%s" % name for name, _ in outputs if name not in observe) or "1'b1"
    when = "".join(" | (gold_%s & ~cmp_%s)" % (observe[name], name) for name, _ in outputs if name in observe)
    lines += ["    wire trigger = ~formal_warm & (~(%s)%s);" % (always, when), "",
              "    always @* begin", "        assert (!trigger);", "    end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def tie_start(path, start):
    # a gate enable copy that the ungated unit lacks starts equal to the register it copies
    design = json.load(open(path))
    module = design["modules"]["formal_top"]
    netnames = module["netnames"]
    cells = module["cells"]
    # new bits start past every bit in use: the flip-flops that share_state.py
    # cut from their outputs read bits that no net name lists
    used = [bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits
             if isinstance(bit, int)]
    used += [bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)]
    next_bit = 2 + max(used)
    first = netnames["formal_first"]["bits"]
    for register, source in sorted(start.items()):
        own = netnames.get("u_gate." + register)
        name, _, index = source.partition("[")
        other = netnames.get("u_gold." + name)
        if not own:
            # removed with the gate it drives, which this proof holds open
            continue
        if not other:
            raise ProofError(f"start rule {register}={source}: no register {name} in the ungated unit")
        source_bits = other["bits"][int(index[:-1])] if index else other["bits"]
        source_bits = source_bits if isinstance(source_bits, list) else [source_bits]
        cell = next((cell for cell in cells.values() if cell["type"] in ("$dff", "$ff")
                     and cell["connections"]["Q"] == own["bits"]), None)
        if cell is None or len(source_bits) != len(own["bits"]):
            raise ProofError(f"start rule {register}={source}: u_gate.{register} is no register of "
                             f"the width of {source}, or it was paired already")
        raw = list(range(next_bit, next_bit + len(own["bits"])))
        next_bit += len(raw)
        cell["connections"]["Q"] = raw
        cells["$formal$tie$" + register] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": format(len(raw), "032b")}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": raw, "B": source_bits, "S": first, "Y": own["bits"]},
        }
    json.dump(design, open(path, "w"))


def check_ports(gold, gate, observe):
    outputs = {name for name, (direction, _) in gold.items() if direction == "output"}
    for name, (direction, width) in gate.items():
        if name not in gold:
            if direction != "input":
                raise ProofError(f"the gated unit has a new output {name}")
        elif gold[name] != (direction, width):
            raise ProofError(f"port {name} is {gold[name]} in the ungated unit and {(direction, width)} in the gated")
    missing = [name for name in gold if name not in gate]
    if missing:
        raise ProofError("ports the gated unit lacks: " + ", ".join(missing))
    for output, valid in observe.items():
        if output not in outputs or valid not in outputs or gold[valid][1] != 1:
            raise ProofError(f"observe rule {output}={valid}: both must be outputs, the valid one bit wide")
    for name in CLOCKS:
        if name not in gold:
            raise ProofError(f"the unit has no {name} input")


def register_bits(gated, elaborated, registers, gate):
    # Every listed register must be a register behind the group's own gate. A
    # bit that the optimized unit no longer holds, being constant or unread,
    # is looked up in the unit as elaborated, and counted as removed.
    clocks = {}
    for design in (gated, elaborated):
        clock = design["netnames"].get(gate + ".gated_clk")
        if not clock:
            raise ProofError(f"no net {gate}.gated_clk in the flattened gated unit")
        clocks[id(design)] = clock["bits"]
    names, flops = flop_outputs(gated)
    _, elaborated_flops = flop_outputs(elaborated)

    def words_of(design, register):
        # an array is mapped to one register a word
        if register in design["netnames"]:
            return [register]
        return sorted(name for name in design["netnames"]
                      if re.fullmatch(re.escape(register) + r"(\[\d+\])+", name))

    bits, removed = 0, []
    for register in registers:
        words = words_of(gated, register) or words_of(elaborated, register)
        if not words:
            raise ProofError(f"register {register} is not in the gated unit")
        for word in words:
            design = gated if word in gated["netnames"] else elaborated
            width = len(design["netnames"][word]["bits"])
            for index in range(width):
                cell = flops.get((word, index)) if design is gated else None
                where = design
                if cell is None:
                    cell = elaborated_flops.get((word, index))
                    where = elaborated
                if cell is None:
                    raise ProofError(f"{word}[{index}] is no register output")
                if cell["connections"].get("CLK") != clocks[id(where)]:
                    raise ProofError(f"{word}[{index}] is not clocked by {gate}")
                if where is gated:
                    bits += 1
                else:
                    removed.append(f"{word}[{index}]")
    if not bits:
        raise ProofError(f"no register bit of the group is left in the optimized unit "
                         f"({len(removed)} removed)")
    return bits, removed


def prove(group, arguments, found_gate, found_gold, units, out):
    started = time.time()
    work = os.path.join(out, group["group"])
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)

    holder, module, gate_name = holder_of(group, found_gate)
    if found_gold.get(holder) != module:
        raise ProofError(f"the ungated design has no {module} at {holder}")
    if module not in units:
        raise ProofError(f"no line for {module} in {UNITS}: its latency and valids are unknown")
    unit = units[module]
    if group["change"] == "enable":
        # the gated registers equal the ungated ones in every cycle
        observe, warmup = {}, 0
    else:
        observe, warmup = unit["observe"], unit["warmup"]
    depth = arguments.depth or warmup + unit["latency"] + MARGIN

    # gates of the gated unit that the ungated one lacks
    below = holder + "."
    old = {path for path, kind in found_gold.items() if kind == "clock_gate" and path.startswith(below)}
    new = sorted(path for path, kind in found_gate.items()
                 if kind == "clock_gate" and path.startswith(below) and path not in old)
    own = f"{group['scope']}.{group['gate']}"

    tree = os.path.join(work, "gated")
    shutil.copytree(os.path.realpath(arguments.sources), tree, ignore=shutil.ignore_patterns("tests", "model"))
    if arguments.patch:
        with open(arguments.patch) as text:
            if subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch"], cwd=tree, stdin=text).returncode:
                raise ProofError(f"{arguments.patch} does not apply")

    top = f"{module}$md_lane.{holder}"
    _, gated_raw = flatten_unit(tree, work, "gated_raw", top, [], declockgate=False)
    _, ungated_raw = flatten_unit(os.path.realpath(arguments.ungated), work, "ungated_raw", top, [],
                                  declockgate=False)
    styles = gate_styles(gated_raw, ungated_raw, [path[len(below):] for path in new])
    listed = "enable" if group["change"] == "enable" else "free"
    if styles[own[len(below):]] != listed:
        raise ProofError(f"the list gives change {group['change']}, but the registers behind {own} "
                         f"{'held under an enable' if styles[own[len(below):]] == 'enable' else 'loaded on every edge'} "
                         "in the ungated unit")
    others = set()
    for path in new:
        if path == own or styles[path[len(below):]] != "free":
            continue
        parts = path.split(".")
        parent = next(".".join(parts[:cut]) for cut in range(len(parts) - 1, 0, -1)
                      if ".".join(parts[:cut]) in found_gate)
        others.add((found_gate[parent], parts[-1]))
    if (module, own.split(".")[-1]) in others:
        raise ProofError(f"{own} shares its instance name with another new gate of {module}, "
                         "which cannot be held open alone")
    hold_open(tree, others)
    if "." in gate_name:
        raise ProofError(f"{own} is not directly in {module}")
    warm_open(tree, module, gate_name)

    gold, _ = flatten_unit(os.path.realpath(arguments.ungated), work, "unit_gold", top, [])
    gate, _ = flatten_unit(tree, work, "unit_gate", top, [OPEN_GATE])
    check_ports(gold, gate, observe)
    relative = [f"{group['scope']}.{register}"[len(below):] for register in group["registers"]]
    elaborated = elaborate_unit(tree, work, "gated_elaborated", top)
    bits, removed = register_bits(gated_raw, elaborated, relative, own[len(below):])
    free = sorted(name for name, (direction, _) in gate.items() if name not in gold
                  and name not in TEST_ENABLES + ("formal_warm",))

    open(os.path.join(work, "formal_top.v"), "w").write(wrapper(gold, gate, observe, warmup, unit["assume"]))
    yosys(work, "flat", [
        "read_json unit_gold.json",
        "read_json unit_gate.json",
        "read_verilog -sv -formal formal_top.v",
        "hierarchy -top formal_top",
        "proc",
        "flatten",
        "opt_clean",
        "dffunmap",
        "techmap t:$dff %n",
        # x of the RTL is the same value in both copies
        "setundef -zero",
        "opt_expr",
        "opt_clean",
        "stat",
        "select -assert-none t:$dlatch t:$_DLATCH* t:$mem* t:$adff* t:$dffsr* t:$_DFFSR* t:$dffe t:$sdff*",
        "write_json flat.json",
    ])
    if run([sys.executable, SHARE_STATE, "flat.json", "paired.json", "--top", "formal_top"],
           os.path.join(work, "share.log"), work) != 0:
        raise ProofError(open(os.path.join(work, "share.log")).read().strip().splitlines()[-1])
    tie_start(os.path.join(work, "paired.json"), unit["start"])
    yosys(work, "aiger", [
        "read_json paired.json",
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

    def abc(name, command, seconds=TIMEOUT_S + 60):
        log = os.path.join(work, name + ".log")
        try:
            run(["prlimit", "--as=%d" % MEMORY_LIMIT, "--cpu=%d" % seconds, "--core=0", "yosys-abc", "-c", command],
                log, work, timeout=WALL_FACTOR * seconds)
        except subprocess.TimeoutExpired:
            pass
        return open(log).read()

    # Register pairs and other equal signals are merged by induction first, in
    # a quick pass and then a deep one, so that a deep pass that runs out of
    # time still leaves the quick pass's result.
    frames = max(1, unit["latency"])
    reduced = abc("reduce", "read_aiger design.aig; fold; strash; print_stats; scorr; print_stats; "
                            "write_aiger reduced.aig; "
                            f"scorr -F {frames} -C {REDUCE_CONFLICTS}; print_stats; write_aiger reduced.aig",
                  REDUCE_TIMEOUT_S)
    stats = re.findall(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", reduced)
    induction = "not closed by induction"
    if len(stats) >= 2 and int(stats[-1][0]) == 0:
        combinational = abc("induction", "read_aiger reduced.aig; strash; iprove")
        if re.search(r"Networks are equivalent|Property proved|^UNSATISFIABLE", combinational, re.M):
            induction = "proved for every depth by induction"
        else:
            induction = "induction left the output open"

    if induction.startswith("proved"):
        status, detail = "PROVED", f"{induction}, so past {depth} frames"
    else:
        if len(stats) < 2:
            induction = "the reduction did not finish"
            source = "read_aiger design.aig; fold"
        else:
            source = "read_aiger reduced.aig"
        # random simulation finds a wrong enable in seconds where the search may run out of time
        text = abc("simulate", f"{source}; strash; sim -F {depth} -W 32; write_cex -n cex.txt")
        asserted = re.search(r"asserted output \d+ in frame (\d+)", text)
        found_by = "random simulation"
        if not asserted:
            found_by = "search"
            text = abc("search", f"{source}; strash; bmc3 -F {depth} -T {TIMEOUT_S}; write_cex -n cex.txt")
            asserted = re.search(r"was asserted in frame (\d+)", text)
        reached = re.findall(r"No output asserted in (\d+) frames", text)
        if asserted:
            status, detail = "FAILED", f"counterexample in frame {asserted.group(1)}, by {found_by}"
        elif reached and int(reached[-1]) >= depth:
            status, detail = "BOUNDED", f"no difference in {depth} frames, {induction}"
        else:
            status, detail = "OPEN", f"undecided, {reached[-1] if reached else 0} of {depth} frames, {induction}"
    size = f"{stats[0][0]} latches, {stats[-1][0]} after scorr" if len(stats) >= 2 else "no statistics"
    seconds = time.time() - started
    result = {"status": status, "detail": detail, "depth": depth, "warmup": warmup, "seconds": seconds,
              "module": module, "gate": own[len(below):], "free": free,
              "holder": holder, "held_open": sorted(name for _, name in others),
              "acting": sorted(gate for gate, style in styles.items() if style == "enable"), "bits": bits, "size": size,
              "removed": removed}
    with open(os.path.join(work, "result.txt"), "w") as handle:
        for key, value in result.items():
            handle.write(f"{key}: {value}\n")
    return result


def removed_bits(removed):
    if not removed:
        return ""
    words = sorted({name.rsplit("[", 1)[0] for name in removed})
    return f", {len(removed)} removed as constant or unread ({', '.join(words)})"


def main():
    parser = argparse.ArgumentParser(description="a miter of each gated group against the ungated unit")
    parser.add_argument("--sources", default=os.path.join(PROJECT, "build", "lp", "src"))
    parser.add_argument("--ungated", default=os.path.join(PROJECT, "build", "eco", "src"))
    parser.add_argument("--groups", required=True)
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "formal_gating"))
    parser.add_argument("--group", action="append", default=[])
    parser.add_argument("--depth", type=int, help="frames, instead of the unit's latency and the margin")
    parser.add_argument("--patch", help="a patch for the gated sources")
    parser.add_argument("--jobs", type=int, default=4, help="proofs side by side, one thread each")
    arguments = parser.parse_args()
    if arguments.patch:
        arguments.patch = os.path.realpath(arguments.patch)

    out = os.path.realpath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        groups = select(read_groups(arguments.groups), arguments.group)
        for path in (SHARE_STATE, GATE_CELL, OPEN_GATE, UNITS):
            if not os.path.isfile(path):
                raise ProofError(f"missing {path}")
        units = read_units(UNITS)
        found_gate = instances(os.path.realpath(arguments.sources), out, "gated_instances")
        found_gold = instances(os.path.realpath(arguments.ungated), out, "ungated_instances")
    except (GroupError, ProofError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{len(groups)} groups, gated {os.path.realpath(arguments.sources)}, "
          f"ungated {os.path.realpath(arguments.ungated)}" + (f", patch {arguments.patch}" if arguments.patch else ""))

    # one proof for each module, gate and change, counted for every instance of it
    proofs = {}
    for group in groups:
        try:
            holder, module, gate_name = holder_of(group, found_gate)
        except ProofError:
            proofs[("unplaced", group["group"])] = [group]
            continue
        relative = tuple(f"{group['scope']}.{register}"[len(holder) + 1:] for register in group["registers"])
        enable = tuple(f"{group['scope']}.{term}"[len(holder) + 1:] for term in group["enable_terms"])
        proofs.setdefault((module, gate_name, group["change"], relative, enable), []).append(group)
        group["holder"] = holder

    def attempt(key):
        started = time.time()
        try:
            return prove(proofs[key][0], arguments, found_gate, found_gold, units, out), None
        except (ProofError, OSError) as error:
            return None, f"{error} ({time.time() - started:.0f} s)"

    failed = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for key, (result, error) in zip(proofs, pool.map(attempt, proofs)):
            for group in proofs[key]:
                results[group["group"]] = (result, error, proofs[key][0]["group"])

    for group in groups:
        result, error, proved = results[group["group"]]
        shared = "" if proved == group["group"] else f"; the proof of {proved}"
        if error:
            failed.append(group["group"])
            print(f"MISS {group['group']:<20} {error}{shared}", flush=True)
            continue
        verdict = "PASS" if result["status"] in ("BOUNDED", "PROVED") else \
            "FAIL" if result["status"] == "FAILED" else "MISS"
        if verdict != "PASS":
            failed.append(group["group"])
        held = ", ".join(result["held_open"]) or "none"
        acting = ", ".join(result["acting"]) or "none"
        print(f"{verdict} {group['group']:<20} {group['change']} {result['module']} at {group['holder']}: "
              f"{result['detail']} (depth {result['depth']}, warm-up {result['warmup']}, {result['seconds']:.0f} s"
              f"{shared}; {result['bits']} register bits{removed_bits(result['removed'])}; {result['size']}; "
              f"new inputs left free: {', '.join(result['free']) or 'none'}; held open: {held}; "
              f"acting as the old enable: {acting})", flush=True)

    print(f"{len(proofs)} proofs for {len(groups)} groups")
    print(f"{len(groups) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
