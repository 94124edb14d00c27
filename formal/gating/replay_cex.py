#!/usr/bin/env python3
"""Replay a gated-group counterexample and show where the two copies part.

A proof folder of prove_gating.py holds the miter's AIG (design.aig), the
script that wrote it (aiger.ys) and, after a failed proof, ABC's
counterexample (cex.txt, written with -n). This script writes the same AIG
again with a map of every named net, checks that it matches design.aig bit
for bit, simulates the counterexample from the AIG's zero state, and prints
the nets of u_gold and u_gate that differ, earliest first, and the values of
any nets asked for, one column a frame.

    replay_cex.py build/gated_proofs/y2_serial --watch reset,u_gold.busy_q
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile


class ReplayError(Exception):
    pass


def read_aig(path):
    data = open(path, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig":
        raise ReplayError(f"{path} is not a binary AIGER file")
    counts = list(map(int, header[1:]))
    inputs, latches, outputs, ands = counts[1], counts[2], counts[3], counts[4]
    bad = counts[5] if len(counts) > 5 else 0
    if len(counts) > 6 and any(counts[6:]):
        raise ReplayError(f"{path}: constraints, justice or fairness properties are not read here")
    pos = end + 1
    nexts = []
    for _ in range(latches):
        end = data.index(b"\n", pos)
        fields = data[pos:end].split()
        if len(fields) > 1 and fields[1] != b"0":
            raise ReplayError(f"{path}: a latch that does not start at 0")
        nexts.append(int(fields[0]))
        pos = end + 1
    properties = []
    for _ in range(outputs + bad):
        end = data.index(b"\n", pos)
        properties.append(int(data[pos:end]))
        pos = end + 1

    gates = []
    for index in range(ands):
        lhs = 2 * (inputs + latches + index + 1)
        values = []
        for _ in range(2):
            value, shift = 0, 0
            while True:
                byte = data[pos]
                pos += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            values.append(value)
        first = lhs - values[0]
        second = first - values[1]
        gates.append((lhs >> 1, first, second))
    return inputs, latches, nexts, properties, gates


def read_cex(path, inputs):
    frames = collections.defaultdict(dict)
    seen = False
    for line in open(path):
        match = re.fullmatch(r"pi(\d+)@(\d+)=([01])", line.strip())
        if match:
            seen = True
            frames[int(match.group(2))][int(match.group(1))] = int(match.group(3))
        elif line.strip() and not line.startswith(("#", "lo")):
            raise ReplayError(f"{path}: unread line {line.strip()!r}")
    if not seen:
        raise ReplayError(f"{path} holds no input values")
    count = max(frames) + 1
    for frame in range(count):
        if len(frames[frame]) != inputs:
            raise ReplayError(f"{path}: frame {frame} gives {len(frames[frame])} of {inputs} inputs")
    return [frames[frame] for frame in range(count)]


def net_map(work, scratch):
    script = open(os.path.join(work, "aiger.ys")).read().splitlines()
    writes = [line for line in script if line.startswith("write_aiger")]
    if len(writes) != 1:
        raise ReplayError(f"{work}/aiger.ys does not end in one write_aiger")
    aig = os.path.join(scratch, "design.aig")
    vmap = os.path.join(scratch, "design.vmap")
    lines = [line for line in script if not line.startswith("write_aiger")]
    lines.append(f"write_aiger -zinit -vmap {vmap} {aig}")
    path = os.path.join(scratch, "replay.ys")
    open(path, "w").write("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", path], cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        raise ReplayError("yosys failed on the replay script: " + result.stderr.strip()[-400:])
    if open(aig, "rb").read() != open(os.path.join(work, "design.aig"), "rb").read():
        raise ReplayError("the AIG written again differs from design.aig: the map would not fit")
    nets = collections.defaultdict(dict)
    for line in open(vmap):
        fields = line.split()
        if fields and fields[0] == "wire" and not fields[3].startswith("$"):
            nets[fields[3]][int(fields[2])] = int(fields[1])
    if not nets:
        raise ReplayError("the map names no net")
    return nets


def simulate(aig, frames, nets):
    inputs, latches, nexts, properties, gates = aig
    size = 1 + inputs + latches + len(gates)
    value = bytearray(size)
    state = [0] * latches
    history = []

    def literal(number):
        return value[number >> 1] ^ (number & 1)

    for frame in frames:
        for index in range(inputs):
            value[index + 1] = frame[index]
        for index in range(latches):
            value[inputs + 1 + index] = state[index]
        for lhs, first, second in gates:
            value[lhs] = (value[first >> 1] ^ (first & 1)) & (value[second >> 1] ^ (second & 1))
        snapshot = {name: sum(literal(number) << bit for bit, number in bits.items())
                    for name, bits in nets.items()}
        snapshot["$property"] = [literal(number) for number in properties]
        history.append(snapshot)
        state = [literal(number) for number in nexts]
    return history


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("work", help="a proof folder of prove_gating.py")
    parser.add_argument("--watch", default="", help="nets to print, comma-separated")
    parser.add_argument("--first", type=int, default=40, help="how many differing nets to print")
    arguments = parser.parse_args()
    try:
        for name in ("design.aig", "aiger.ys", "cex.txt"):
            if not os.path.isfile(os.path.join(arguments.work, name)):
                raise ReplayError(f"no {name} in {arguments.work}")
        aig = read_aig(os.path.join(arguments.work, "design.aig"))
        frames = read_cex(os.path.join(arguments.work, "cex.txt"), aig[0])
        with tempfile.TemporaryDirectory() as scratch:
            nets = net_map(os.path.realpath(arguments.work), scratch)
        history = simulate(aig, frames, nets)
    except (ReplayError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    fired = [frame for frame, snapshot in enumerate(history) if any(snapshot["$property"])]
    if not fired:
        print(f"FAIL the counterexample does not reach a failing property in {len(history)} frames")
        return 1
    print(f"property fails in frame {fired[0]} of {len(history)}")
    parted = {}
    for name in nets:
        if name.startswith("u_gold.") and "u_gate." + name[7:] in nets:
            for frame, snapshot in enumerate(history):
                if snapshot[name] != snapshot["u_gate." + name[7:]]:
                    parted[name[7:]] = frame
                    break
    for name, frame in sorted(parted.items(), key=lambda item: (item[1], item[0]))[:arguments.first]:
        gold, gate = history[frame]["u_gold." + name], history[frame]["u_gate." + name]
        print(f"parts in frame {frame:3d}: {name} (gold {gold:x}, gate {gate:x})")
    for name in filter(None, arguments.watch.split(",")):
        if name not in nets:
            print(f"FAIL no net {name} in the map")
            return 1
        print(f"{name:<32} " + " ".join(f"{snapshot[name]:x}" for snapshot in history))
    return 0


if __name__ == "__main__":
    sys.exit(main())
