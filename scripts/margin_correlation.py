#!/usr/bin/env python3
# ============================================================================
# margin_correlation.py  Stage setup margins against slack lost at sign-off
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="endpoint slacks at sign-off (TSV: endpoint, slack_ns)")
parser.add_argument("--stage", action="append", required=True, help="NAME=SLACKS.tsv:MARGIN_PS, once per stage")
parser.add_argument("--count", type=int, default=1000, help="worst endpoints judged")
parser.add_argument("--percentile", type=float, default=95.0)
arguments = parser.parse_args()


def fail(message):
    print(f"margin_correlation: FAIL, {message}")
    sys.exit(1)


def slacks(path):
    if not path.is_file():
        fail(f"no endpoint slacks at {path} (the stage or sign-off has not been run)")
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "endpoint" or not line.strip():
            continue
        if len(fields) != 2 or not re.fullmatch(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", fields[1]):
            fail(f"{path}: unreadable line '{line}'")
        table[fields[0]] = float(fields[1])
    if not table:
        fail(f"{path} holds no endpoint")
    return table


final = slacks(Path(arguments.signoff))
worst = sorted(final, key=final.get)[:arguments.count]
print(f"{len(worst)} worst sign-off endpoints, slack {1000 * final[worst[0]]:.1f} to {1000 * final[worst[-1]]:.1f} ps")
print(f"{'stage':<8} {'margin':>9} {'p' + format(arguments.percentile, 'g') + ' loss':>10} {'endpoints':>10}  verdict")

failures = []
for entry in arguments.stage:
    name, _, rest = entry.partition("=")
    path, _, margin = rest.rpartition(":")
    if not re.fullmatch(r"\d+(\.\d+)?", margin):
        fail(f"{name}: no margin in ps in '{entry}' (the technology setup has not been generated)")
    at_stage = slacks(Path(path))
    common = [endpoint for endpoint in worst if endpoint in at_stage]
    if len(common) < min(len(worst), arguments.count) * 0.9:
        fail(f"{name}: only {len(common)} of the {len(worst)} worst sign-off endpoints are in {path}")
    loss = numpy.array([at_stage[endpoint] - final[endpoint] for endpoint in common])
    needed = 1000.0 * float(numpy.percentile(loss, arguments.percentile))
    verdict = "covered" if float(margin) >= needed else "short"
    print(f"{name:<8} {float(margin):>6.1f} ps {needed:>7.1f} ps {len(common):>10}  {verdict}")
    if verdict != "covered":
        failures.append(name)

if failures:
    fail(f"the margin carried at {' '.join(failures)} does not cover the slack lost to sign-off")
print("margin_correlation: PASS, every stage margin covers the slack lost to sign-off")
