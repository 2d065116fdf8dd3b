#!/usr/bin/env python3
"""Static IR drop shared between the levels"""

import json
import sys

LIMITS = {"llr_carrier": 1.0, "llr_top": 2.0}
TOTAL = 3.0


def fail(message):
    print(f"ir_share: FAIL {message}")
    sys.exit(1)


def drop(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')!r}, not {level}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        fail(f"{path} has no ir_drop_pct figure")
    return float(value)


if len(sys.argv) != 3:
    fail("usage: ir_share.py CARRIER_REPORT TOP_REPORT")

# Read each level's drop from its sign-off report
drops = {"llr_carrier": drop(sys.argv[1], "llr_carrier"), "llr_top": drop(sys.argv[2], "llr_top")}
failed = False
for level, value in drops.items():
    verdict = "ok" if value <= LIMITS[level] else "over"
    failed |= verdict == "over"
    print(f"ir_share: {level:12s} {value:6.3f}% of {LIMITS[level]:.1f}% {verdict}")

# Add the levels, since a partition cell sees both drops
total = sum(drops.values())
print(f"ir_share: together    {total:6.3f}% of {TOTAL:.1f}%")
if failed or total > TOTAL:
    fail(f"static drop {total:.3f}% against {TOTAL:.1f}% shared as 1% and 2%")
print("ir_share: PASS")
