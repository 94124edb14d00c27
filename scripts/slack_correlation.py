#!/usr/bin/env python3
"""Slack of sign-off's worst endpoints as the flow estimates it and as sign-off reads it."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

VARIANTS = [
    ("estimate", "5_1_grt", "flow", "estimate"),
    ("flow_extracted", "6_final", "flow", "flow_spef"),
    ("flow_extracted_func", "6_final", "func", "flow_spef"),
    ("signoff_spef_func", "6_final", "func", "signoff_spef"),
]


def worst(sta_tsv, kind, count):
    rows = {}
    for line in open(sta_tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] != kind:
            continue
        value = float(fields[4]) * 1000.0
        if fields[5] not in rows or value < rows[fields[5]]:
            rows[fields[5]] = value
    if not rows:
        sys.exit(f"slack_correlation: no {kind} slack in {sta_tsv}")
    return sorted(rows.items(), key=lambda item: item[1])[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off's timing folder of one run")
    parser.add_argument("results", help="the flow's results folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    timer = os.environ.get("SLACK_TIMER")
    if not timer:
        sys.exit("slack_correlation: SLACK_TIMER names no timing command")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    timing = Path(args.signoff).resolve()
    results = Path(args.results).resolve()
    parasitics = timing.parent / "parasitics"

    ends = [("fast", "hold", pin, slack) for pin, slack in worst(timing / "func/FF/sta.tsv", "hold", args.count)]
    ends += [("slow", "setup", pin, slack) for pin, slack in worst(timing / "func/SS/sta.tsv", "setup", args.count)]
    ends_file = out / "ends.tsv"
    ends_file.write_text("".join(f"{corner}\t{check}\t{pin}\n" for corner, check, pin, _ in ends))

    spefs = {
        "flow_spef": f"slow={results}/6_final.spef,fast={results}/6_final.spef",
        "signoff_spef": f"slow={parasitics}/SS.spef,fast={parasitics}/FF.spef",
        "estimate": "estimate",
    }
    columns = {}
    for name, stage, sdc, parasitic in VARIANTS:
        env = dict(os.environ, FLOW_RESULTS=str(results), CORR_STAGE=stage, CORR_SDC=sdc,
                   CORR_PARASITICS=spefs[parasitic], CORR_ENDS=str(ends_file), CORR_OUT=str(out / f"{name}.tsv"))
        script = Path(__file__).resolve().parent / "slack_correlation.tcl"
        with open(out / f"{name}.log", "w") as log:
            status = subprocess.call(timer.split() + [str(script)], env=env, stdout=log, stderr=subprocess.STDOUT)
        if status != 0:
            sys.exit(f"slack_correlation: {name} failed, see {out / name}.log")
        columns[name] = {}
        for line in open(out / f"{name}.tsv"):
            corner, check, pin, slack = line.rstrip("\n").split("\t")
            columns[name][(corner, check, pin)] = float(slack)

    header = ["check", "endpoint", "signoff"] + [name for name, *_ in VARIANTS]
    lines = ["\t".join(header)]
    for corner, check, pin, slack in ends:
        key = (corner, check, pin)
        if any(key not in column for column in columns.values()):
            sys.exit(f"slack_correlation: {pin} missing from a variant")
        lines.append("\t".join([check, pin, f"{slack:.2f}"] + [f"{columns[name][key]:.2f}" for name, *_ in VARIANTS]))
    (out / "correlation.tsv").write_text("\n".join(lines) + "\n")

    for check in ("hold", "setup"):
        for name, *_ in VARIANTS:
            gaps = [columns[name][(c, k, p)] - s for c, k, p, s in ends if k == check]
            print(f"{check} {name}: estimate minus sign-off from {min(gaps):+.2f} to {max(gaps):+.2f} ps, "
                  f"mean {sum(gaps) / len(gaps):+.2f} ps")


if __name__ == "__main__":
    main()
