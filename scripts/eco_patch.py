#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist from a new synthesis of changed RTL.

With --direct-ports and --netlist, the same patch is made on the base layout's
synthesized netlist and written out: the synthesized netlist that the ECO
layout carries, against which sign-off compares it."""

import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# a match on a net that is almost constant over the random patterns is not trusted
BALANCE = 64
LIB_COPIES = None


# liberty functions

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            cell = Cell(match.group(1))
            cell.sequential = re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body) is not None
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head.split("timing")[0])
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if direction and direction.group(1) == "output":
                    cell.outputs[bus.group(1)] = None
                    cell.sequential = True
                elif direction:
                    cell.inputs.append(bus.group(1))
            cells.setdefault(cell.name, cell)
    return cells


def compile_function(text):
    """liberty boolean expression to a Python expression over pin values"""
    out = []
    for token in re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*+^&|']", text):
        if token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "!":
            out.append(" ~")
        elif token == "'":
            raise ValueError("postfix complement in " + text)
        elif token == "(" or token == ")":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            out.append("v[%r]" % token)
    return compile("".join(out).strip(), text, "eval")


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|/\*.*?\*/|//[^\n]*", re.S)


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}   # name -> [cell, {pin: net}]
        self.driver = {}      # net -> (instance, pin) or ("<port>", name)
        self.loads = {}       # net -> set of (instance, pin)
        self.ports = []       # (direction, name, msb, lsb) in declaration order
        self.module = None


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def read_netlist(path, cells):
    text = open(path).read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and not t.startswith("//")]
    netlist = Netlist()
    widths = {}
    position = 0

    def name_at(index):
        token = tokens[index]
        if token.startswith("\\"):
            token = token[1:]
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return "%s[%s]" % (token, tokens[index + 2]), index + 4
        return token, index + 1

    def expression(index):
        """returns list of net names (msb first) and the next index"""
        token = tokens[index]
        if token == "{":
            nets = []
            index += 1
            while tokens[index] != "}":
                part, index = expression(index)
                nets.extend(part)
                if tokens[index] == ",":
                    index += 1
            return nets, index + 1
        if token == ")":
            return [], index
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))], index + 1
        name, index = name_at(index)
        if name in widths and "[" not in name:
            return widths[name], index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            if token == "module" and netlist.module is None:
                netlist.module = tokens[position + 1].lstrip("\\")
            position += 1
            while position < len(tokens) and tokens[position - 1] != ";" and token == "module":
                position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    bits = bit_names(name, msb, lsb) if msb is not None else [name]
                    if msb is not None:
                        widths[name] = bits
                    if token in ("input", "output", "inout"):
                        netlist.ports.append((token, name, msb, lsb))
                    if token == "input":
                        netlist.inputs.extend(bits)
                    elif token == "output":
                        netlist.outputs.extend(bits)
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            for target, source in zip(left, right):
                netlist.instances["assign:" + target] = ["<assign>", {"A": source, "Y": target}]
            position += 1
            continue
        cell = token
        name, position = name_at(position + 1)
        assert tokens[position] == "(", (path, cell, name, tokens[position])
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                nets, position = expression(position + 3)
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
            else:
                position += 1
        position += 2
        netlist.instances[name] = [cell, pins]

    for port in netlist.inputs:
        netlist.driver[port] = ("<port>", port)
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if cell == "<assign>":
                output = pin == "Y"
            elif library is None:
                continue
            else:
                output = pin in library.outputs or base in library.outputs
            if output:
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, set()).add((name, pin))
    for port in netlist.outputs:
        netlist.loads.setdefault(port, set()).add(("<port>", port))
    return netlist


SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")


def write_netlist(path, netlist, note):
    """the netlist as structural Verilog: ports as declared, every other net a scalar wire"""
    port_bits = set(netlist.inputs) | set(netlist.outputs)

    def ref(net):
        if net.startswith("1'b") or net in port_bits or SIMPLE.match(net):
            return net
        return "\\%s " % net

    wires = set()
    for cell, pins in netlist.instances.values():
        wires.update(pins.values())
    wires = sorted(net for net in wires if not net.startswith("1'b") and net not in port_bits)
    with open(path, "w") as handle:
        handle.write("// %s\n" % note)
        handle.write("module %s(%s);\n" % (netlist.module, ", ".join(name for _, name, _, _ in netlist.ports)))
        for direction, name, msb, lsb in netlist.ports:
            width = "" if msb is None else "[%d:%d] " % (msb, lsb)
            handle.write("  %s %s%s;\n" % (direction, width, name))
        for net in wires:
            handle.write("  wire %s;\n" % ref(net))
        for name, (cell, pins) in netlist.instances.items():
            if cell == "<assign>":
                handle.write("  assign %s = %s;\n" % (ref(pins["Y"]), ref(pins["A"])))
                continue
            connections = []
            buses = {}
            for pin, net in pins.items():
                match = re.match(r"(\w+)\[(\d+)\]$", pin)
                if match:
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    connections.append((pin, ref(net)))
            for base, bits in buses.items():
                if sorted(bits) != list(range(len(bits))):
                    sys.exit("pin bus %s of %s has gaps" % (base, name))
                connections.append((base, "{ %s }" % ", ".join(ref(bits[i]) for i in reversed(range(len(bits))))))
            handle.write("  %s %s (\n%s\n  );\n"
                         % (cell, ref(name), ",\n".join("    .%s(%s)" % c for c in connections)))
        handle.write("endmodule\n")


# simulation

class Simulator:
    def __init__(self, netlist, cells, seed_values):
        self.netlist = netlist
        self.cells = cells
        self.seed_values = seed_values
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(WIDTH)
        return self.seed_values[key]

    def is_leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return True
        cell = self.netlist.instances[driver[0]][0]
        if cell == "<assign>":
            return False
        library = self.cells.get(cell)
        return library is None or library.sequential

    def leaf_value(self, net):
        driver = self.netlist.driver.get(net)
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        if driver is None:
            return 0
        if driver[0] == "<port>":
            if net == "scan_en":
                return 0
            return self.leaf("port:" + net)
        instance, pin = driver
        cell = self.netlist.instances[instance][0]
        state = self.leaf("state:" + instance + ("" if pin in ("Q", "QN") else "/" + pin))
        return state ^ MASK if pin == "QN" else state

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.is_leaf(current) or current.startswith("1'b"):
                self.values[current] = self.leaf_value(current)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[instance]
            missing = [n for p, n in pins.items() if n not in self.values and p != pin
                       and (cell == "<assign>" or p in self.cells[cell].inputs)]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if cell == "<assign>":
                self.values[current] = self.values[pins["A"]]
                continue
            library = self.cells[cell]
            inputs = {p: self.values[pins[p]] if p in pins else 0 for p in library.inputs}
            for output, function in library.outputs.items():
                if output not in pins:
                    continue
                key = (cell, output)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(function)
                self.values[pins[output]] = eval(self.compiled[key], {"MASK": MASK, "v": inputs}) & MASK
        return self.values[net]


def endpoints(netlist, cells):
    """data pins of registers, clock gates and macros, and output ports"""
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        if library is None or cell == "<assign>":
            continue
        if library.sequential:
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in library.outputs or base in ("CLK", "clk", "SE", "SI"):
                    continue
                points["%s/%s" % (name, pin)] = net
    for port in netlist.outputs:
        points["port:" + port] = port
    return points


# cone writer for Yosys

def cone(netlist, sim, roots):
    """instances of the combinational cones of roots, and their leaf nets"""
    instances = set()
    leaves = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if sim.is_leaf(net) or net.startswith("1'b"):
            leaves.add(net)
            continue
        instance, _ = netlist.driver[net]
        instances.add(instance)
        cell, pins = netlist.instances[instance]
        for pin, source in pins.items():
            if cell == "<assign>":
                if pin == "A":
                    stack.append(source)
            elif pin in sim.cells[cell].inputs:
                stack.append(source)
    return instances, leaves


def leaf_key(netlist, net):
    if net.startswith("1'b"):
        return net
    driver = netlist.driver.get(net)
    if driver is None:
        return "undriven"
    if driver[0] == "<port>":
        return "port_" + net
    return driver[0] + "/" + driver[1]


def identifier(text):
    return "\\" + text + " "


def cone_inputs(netlist, sim, points, key_of_leaf):
    _, leaves = cone(netlist, sim, [net for _, net in points])
    return {key_of_leaf(netlist, leaf) for leaf in leaves if not leaf.startswith("1'b")} - {"undriven"}


def write_cone_module(handle, module, netlist, sim, points, key_of_leaf, inputs):
    roots = [net for _, net in points]
    instances, leaves = cone(netlist, sim, roots)
    handle.write("module %s(\n" % module)
    ports = ["  input %s" % identifier("in_" + key) for key in inputs]
    ports += ["  output %s" % identifier("out_" + point) for point, _ in points]
    handle.write(",\n".join(ports) + ");\n")
    nets = set()
    for instance in instances:
        nets.update(netlist.instances[instance][1].values())
    nets.update(roots)

    def net_ref(net):
        if net.startswith("1'b"):
            return net
        if net in leaves:
            key = key_of_leaf(netlist, net)
            return "1'b0" if key == "undriven" else identifier("in_" + key)
        return identifier(module + "_" + net)

    for net in sorted(nets):
        if not net.startswith("1'b") and net not in leaves:
            handle.write("  wire %s;\n" % identifier(module + "_" + net))
    for instance in sorted(instances):
        cell, pins = netlist.instances[instance]
        if cell == "<assign>":
            handle.write("  assign %s = %s;\n" % (net_ref(pins["Y"]), net_ref(pins["A"])))
            continue
        library = sim.cells[cell]
        connections = []
        for pin, net in pins.items():
            if pin in library.inputs or pin in library.outputs:
                connections.append(".%s(%s)" % (pin, net_ref(net)))
        handle.write("  %s %s(%s);\n" % (cell, identifier(module + "_cell_" + instance), ", ".join(connections)))
    for point, net in points:
        handle.write("  assign %s = %s;\n" % (identifier("out_" + point), net_ref(net)))
    handle.write("endmodule\n")
    return instances


def prove(work, name, gold, gate, sim_gold, sim_gate, points_gold, points_gate, libs, key_of_leaf):
    """endpoints that Yosys does not prove equal"""
    path = os.path.join(work, name + ".v")
    inputs = sorted(cone_inputs(gold, sim_gold, points_gold, key_of_leaf)
                    | cone_inputs(gate, sim_gate, points_gate, key_of_leaf))
    with open(path, "w") as handle:
        write_cone_module(handle, "gold", gold, sim_gold, points_gold, key_of_leaf, inputs)
        write_cone_module(handle, "gate", gate, sim_gate, points_gate, key_of_leaf, inputs)
    script = os.path.join(work, name + ".ys")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write("read_liberty -ignore_miss_func %s\n" % lib)
        handle.write("read_verilog %s\n" % path)
        handle.write("hierarchy -check\nflatten\nopt_clean\n")
        handle.write("equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
    log = os.path.join(work, name + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log + ".full", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    text = open(log + ".full").read()
    if status.returncode != 0 or "Found " not in text:
        sys.exit("proof %s did not run: see %s" % (name, log + ".full"))
    unproven = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\out_(\S+)_gold ", text):
        unproven.add(match.group(1))
    total = re.search(r"Found a total of (\d+) unproven", text)
    proven = "Equivalence successfully proven!" in text
    if (total is None and not proven) or (total is not None and int(total.group(1)) != len(unproven)):
        sys.exit("proof %s: unproven points not all named: see %s" % (name, log + ".full"))
    return unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="the base: the routed netlist, or with --direct-ports its synthesized one")
    parser.add_argument("synthesized")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prove-scope", action="append", default=[],
                        help="endpoint prefixes whose equality is proved, not only simulated")
    parser.add_argument("--inserted", action="append", default=[],
                        help="ports that the layout rewires (scan outputs), left out of the comparison")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--direct-ports", action="store_true",
                        help="the base is a synthesized netlist, whose input ports drive their loads directly")
    parser.add_argument("--netlist", help="write the patched netlist here as structural Verilog")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    global LIB_COPIES
    LIB_COPIES = os.path.join(args.out, "lib")
    os.makedirs(LIB_COPIES, exist_ok=True)
    random.seed(args.seed)

    libs = []
    for pattern in args.lib:
        libs.extend(sorted(glob.glob(pattern)))
    cells = read_liberty(libs)
    routed = read_netlist(args.routed, cells)
    synthesized = read_netlist(args.synthesized, cells)
    seed_values = {}
    sim_routed = Simulator(routed, cells, seed_values)
    sim_new = Simulator(synthesized, cells, seed_values)

    # endpoints that changed
    new_points = endpoints(synthesized, cells)
    old_points = endpoints(routed, cells)
    for point in list(new_points):
        if any(fnmatch.fnmatchcase(point, "port:" + pattern) for pattern in args.inserted):
            del new_points[point]
    missing = sorted(set(new_points) - set(old_points))
    if missing:
        sys.exit("endpoints of the new netlist with no twin in the routed one: %s" % " ".join(missing[:20]))
    changed = set()
    for point, net in new_points.items():
        if sim_new.value(net) != sim_routed.value(old_points[point]):
            changed.add(point)
    scoped = sorted(p for p in new_points if p not in changed
                    and any(p.startswith(s) or p.startswith("port:") for s in args.prove_scope))
    proved_changed = prove(args.out, "endpoints", routed, synthesized, sim_routed, sim_new,
                           [(p, old_points[p]) for p in scoped], [(p, new_points[p]) for p in scoped],
                           plain_libraries(libs), leaf_key)
    changed |= proved_changed
    print("endpoints %d, changed %d (%d by simulation, %d more by proof of %d)"
          % (len(new_points), len(changed), len(changed) - len(proved_changed), len(proved_changed), len(scoped)))
    for point in sorted(changed):
        print("changed " + point)

    # routed nets by function
    by_signature = {}
    for net in list(routed.driver) + [n for n in routed.loads if n not in routed.driver]:
        if net.startswith("1'b"):
            continue
        value = sim_routed.value(net)
        ones = bin(value).count("1")
        if BALANCE <= ones <= WIDTH - BALANCE:
            by_signature.setdefault(value, net)

    # An input port reaches logic through its input buffer. A port that had
    # no loads gets a buffer of its own in the ECO stage.
    unbuffered = set()

    def port_net(port):
        if args.direct_ports:
            return port
        sinks = routed.loads.get(port, set())
        if len(sinks) == 1:
            instance, pin = next(iter(sinks))
            cell, pins = routed.instances[instance]
            library = cells.get(cell)
            if library is not None and cell.startswith("BUF") and list(library.outputs) == ["Y"]:
                return pins["Y"]
        if sinks:
            sys.exit("input port %s has loads but no single input buffer" % port)
        unbuffered.add(port)
        return port

    # rebuild the changed cones from the new netlist; every reuse of a routed
    # net is proved, and a refuted one is dropped before the next round
    refuted = set()
    for round_number in range(1, 11):
        resolved = {}
        matched = {}
        added = {}
        new_nets = []

        def leaf_net(net):
            if net.startswith("1'b"):
                return net
            driver = synthesized.driver.get(net)
            if driver[0] == "<port>":
                return port_net(net)
            instance, pin = driver
            twin = routed.instances.get(instance)
            if twin is None or pin not in twin[1]:
                sys.exit("leaf %s/%s has no twin in the routed netlist" % (instance, pin))
            return twin[1][pin]

        def resolve(net):
            if net in resolved:
                return resolved[net]
            if sim_new.is_leaf(net) or net.startswith("1'b"):
                resolved[net] = leaf_net(net)
                return resolved[net]
            twin = by_signature.get(sim_new.value(net))
            if twin is not None and net not in refuted:
                resolved[net] = twin
                matched[net] = twin
                return twin
            instance, pin = synthesized.driver[net]
            cell, pins = synthesized.instances[instance]
            if instance not in added:
                name = "%s_%d" % (args.prefix, len(added) + 1)
                added[instance] = [name, cell, {}]
                for output, out_net in pins.items():
                    if cell == "<assign>" or output in cells[cell].outputs:
                        created = "%s_net_%d" % (args.prefix, len(new_nets) + 1)
                        new_nets.append(created)
                        resolved[out_net] = created
                        added[instance][2][output] = created
                for input_pin, in_net in pins.items():
                    if cell != "<assign>" and input_pin in cells[cell].inputs:
                        added[instance][2][input_pin] = resolve(in_net)
            return resolved[net]

        sys.setrecursionlimit(100000)
        rewired = []
        for point in sorted(changed):
            target = resolve(new_points[point])
            rewired.append((point, old_points[point], target))
        if any(cell == "<assign>" for _, cell, _ in added.values()):
            sys.exit("the new cones hold assign statements")
        pairs = sorted(matched.items())
        wrong = prove(args.out, "matches_%d" % round_number, routed, synthesized, sim_routed, sim_new,
                      [("match_%d" % i, old) for i, (_, old) in enumerate(pairs)],
                      [("match_%d" % i, new) for i, (new, _) in enumerate(pairs)],
                      plain_libraries(libs), leaf_key)
        print("round %d: %d cells added, %d routed nets reused, %d reuses refuted"
              % (round_number, len(added), len(pairs), len(wrong)))
        if not wrong:
            break
        refuted |= {pairs[int(w.split("_")[1])][0] for w in wrong}
    else:
        sys.exit("reused nets still refuted after ten rounds")

    # gates of the routed netlist that the change leaves without loads
    loads = {net: set(sinks) for net, sinks in routed.loads.items()}
    for point, old_net, target in rewired:
        instance, pin = point.split("/", 1) if not point.startswith("port:") else ("<port>", point[5:])
        loads[old_net].discard((instance, pin))
    for point, old_net, target in rewired:
        loads.setdefault(target, set()).add(tuple(point.split("/", 1)))
    for name, cell, pins in added.values():
        for pin, net in pins.items():
            if pin in cells[cell].inputs:
                loads.setdefault(net, set()).add((name, pin))
    removed = []
    stack = [old for _, old, _ in rewired]
    while stack:
        net = stack.pop()
        if loads.get(net) or net in routed.outputs:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "<port>" or driver[0] in removed:
            continue
        cell, pins = routed.instances[driver[0]]
        library = cells.get(cell)
        if library is None or library.sequential:
            continue
        if any(loads.get(pins[o]) for o in library.outputs if o in pins):
            continue
        removed.append(driver[0])
        for pin, source in pins.items():
            if pin in library.inputs:
                loads[source].discard((driver[0], pin))
                stack.append(source)

    # the patched cones, proved equal to the new netlist's
    patched = Netlist()
    patched.inputs = routed.inputs
    patched.outputs = routed.outputs
    patched.ports = routed.ports
    patched.module = routed.module
    patched.instances = {k: [c, dict(p)] for k, (c, p) in routed.instances.items() if k not in removed}
    for point, old_net, target in rewired:
        instance, pin = point.split("/", 1)
        patched.instances[instance][1][pin] = target
    for name, cell, pins in added.values():
        patched.instances[name] = [cell, dict(pins)]
    for port in patched.inputs:
        patched.driver[port] = ("<port>", port)
    for name, (cell, pins) in patched.instances.items():
        library = cells.get(cell)
        for pin, net in pins.items():
            if cell == "<assign>":
                if pin == "Y":
                    patched.driver[net] = (name, pin)
            elif library is not None and (pin in library.outputs or pin.split("[")[0] in library.outputs):
                patched.driver[net] = (name, pin)
    sim_patched = Simulator(patched, cells, seed_values)
    unproven = prove(args.out, "patch", patched, synthesized, sim_patched, sim_new,
                     [(p, t) for p, _, t in rewired], [(p, new_points[p]) for p, _, _ in rewired],
                     plain_libraries(libs), leaf_key)
    if unproven:
        sys.exit("patched endpoints not proved equal: %s" % " ".join(sorted(unproven)))

    # network edits for the router's database
    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write("# written by scripts/eco_patch.py from %s and %s\n" % (args.routed, args.synthesized))
        for net in new_nets:
            handle.write("eco_net %s\n" % net)
        for name, cell, pins in added.values():
            connections = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))
            handle.write("eco_cell %s %s {%s}\n" % (name, cell, connections))
        for point, old_net, target in rewired:
            instance, pin = point.split("/", 1)
            handle.write("eco_rewire {%s} %s {%s}\n" % (instance, pin, target))
        for instance in removed:
            handle.write("eco_remove {%s}\n" % instance)
        for port in sorted(unbuffered):
            handle.write("eco_input_buffer {%s}\n" % port)
    with open(os.path.join(args.out, "plan.txt"), "w") as handle:
        handle.write("changed_endpoints %d\ncells_added %d\ncells_removed %d\nnets_added %d\n"
                     % (len(rewired), len(added), len(removed), len(new_nets)))
        for point, old_net, target in rewired:
            handle.write("endpoint %s %s -> %s\n" % (point, old_net, target))
        for name, cell, pins in added.values():
            handle.write("add %s %s\n" % (name, cell))
        for instance in removed:
            handle.write("remove %s %s\n" % (instance, routed.instances[instance][0]))
    print("cells added %d, removed %d, nets added %d, input buffers %d"
          % (len(added), len(removed), len(new_nets), len(unbuffered)))
    if args.netlist:
        write_netlist(args.netlist, patched, "generated by scripts/eco_patch.py: %s with the changed cones of %s"
                      % (os.path.relpath(args.routed), os.path.relpath(args.synthesized)))
        print("netlist %s: %d instances" % (args.netlist, len(patched.instances)))


def plain_libraries(libs):
    """plain copies of the libraries, which Yosys reads"""
    plain = []
    for path in libs:
        if not any(cell.sequential is False for cell in read_liberty([path]).values()):
            continue
        if path.endswith(".gz"):
            copy = os.path.join(LIB_COPIES, os.path.basename(path)[:-3])
            if not os.path.exists(copy):
                with open(copy, "w") as handle:
                    handle.write(open_text(path).read())
            path = copy
        plain.append(path)
    return plain


if __name__ == "__main__":
    main()
