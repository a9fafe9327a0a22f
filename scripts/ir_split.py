#!/usr/bin/env python3
"""Static IR drop of the bank and the top against their shares of 3%."""

# The two drops add at a bank's cells: the bank may take 1%, the top 2%.
import argparse
import json
import sys

BANK_LIMIT = 1.0
TOP_LIMIT = 2.0
TOTAL_LIMIT = 3.0


def drop(path):
    with open(path) as handle:
        report = json.load(handle)
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        sys.exit(f"ir_split: {path} has no ir_drop_pct figure")
    return float(value)


parser = argparse.ArgumentParser()
parser.add_argument("--bank", required=True, help="the bank's report.json")
parser.add_argument("--top", required=True, help="the top's report.json")
args = parser.parse_args()

bank = drop(args.bank)
top = drop(args.top)
total = bank + top
rows = [
    ("bank", bank, BANK_LIMIT),
    ("top", top, TOP_LIMIT),
    ("sum", total, TOTAL_LIMIT),
]
failed = False
for name, value, limit in rows:
    verdict = "pass" if value <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"ir_split {name:5s} {value:6.2f}% limit {limit:4.1f}% {verdict}")
sys.exit(1 if failed else 0)
