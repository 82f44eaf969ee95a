#!/usr/bin/env python3
# =============================================================================
# check_figure.py : lower bound on a figure of a signoff report
# =============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Lower bound on a figure of a signoff report")
parser.add_argument("report")
parser.add_argument("figure")
parser.add_argument("minimum", type=float)
args = parser.parse_args()

# A report or figure that is missing means the check could not run (exit 2).
try:
    with open(args.report) as handle:
        report = json.load(handle)
    value = float(report["figures"][args.figure])
    name = report["name"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL {args.report}: no figure {args.figure} ({error!r})")
    sys.exit(2)

if value < args.minimum:
    print(f"FAIL {name}: {args.figure} {value:g} is below {args.minimum:g}")
    sys.exit(1)
print(f"PASS {name}: {args.figure} {value:g}, at least {args.minimum:g}")
