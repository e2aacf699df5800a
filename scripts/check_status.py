#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("checks", nargs="+")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        checks = json.load(handle)["checks"]
except (OSError, ValueError, KeyError) as error:
    print(f"CHECK STATUS FAIL: {args.report} unreadable ({error})")
    sys.exit(1)

failed = 0
for name in args.checks:
    status = checks.get(name, {}).get("status", "missing")
    print(f"{name:12} {status}")
    if status != "pass":
        failed += 1

if failed:
    print(f"CHECK STATUS FAIL: {failed} of {len(args.checks)} not passed in {args.report}")
    sys.exit(1)
print(f"CHECK STATUS PASS: {len(args.checks)} of {len(args.checks)} passed in {args.report}")
