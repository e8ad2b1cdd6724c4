#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of standard cells at one level
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 32.0
CELL          = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(", re.M)
PHYSICAL      = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="final Verilog netlist of one level")
parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
arguments = parser.parse_args()

path = Path(arguments.netlist)
if not path.is_file():
    sys.exit(f"slvt_share: FAIL, no netlist at {path} (the level has not been built)")

# Count by threshold flavour
counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
for base, flavour in CELL.findall(path.read_text()):
    if not PHYSICAL.match(base):
        counts[flavour] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"slvt_share: FAIL, no ASAP7 standard cell found in {path}")

share = 100.0 * counts["SL"] / total
print(f"{'netlist':<10} {path}")
for flavour, count in counts.items():
    print(f"{flavour:<10} {count:>8}")
print(f"{'total':<10} {total:>8}")
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"slvt_share: {verdict}, {share:.1f}% SLVT against at most {arguments.limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
