#!/usr/bin/env python3
"""Checks the routed layout's reports: no unrouted net, no router or antenna violation, and no negative slack
that the pending list does not name."""

import argparse
import re
import sys


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"check_routed: cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="route_detail.rpt")
    parser.add_argument("--timing", required=True, help="timing_routed.rpt")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--name", default="bbrx", help="the sign-off configuration's name in the pending list")
    args = parser.parse_args()

    failures = 0

    def result(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name:<12} {detail}")
        failures += not ok

    # Router, antenna and unrouted counts
    counts = {}
    for line in read_lines(args.route):
        match = re.fullmatch(r"(Router violations|Antenna violations|Unrouted nets) (\d+)", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    for name, key in (("router", "Router violations"), ("antennas", "Antenna violations"), ("unrouted", "Unrouted nets")):
        if key not in counts:
            result(name, False, f"no '{key}' line in {args.route}")
        else:
            result(name, counts[key] == 0, f"{counts[key]} {key.lower()}")

    # Slack at both corners, against the pending list
    pending = {}
    for line in read_lines(args.pending):
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            pending[key] = reason.strip()
    slack_listed = f"{args.name}:slack" in pending
    found = {}
    for line in read_lines(args.timing):
        match = re.fullmatch(r"(slow|fast)\s+(Setup|Hold)\s+WNS\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns\s+(\d+) failing endpoints",
                             line.strip())
        if not match:
            continue
        corner, check, worst, _, failing = match.groups()
        if (corner, check) in found:
            if found[(corner, check)] != line.strip():
                result("slack", False, f"two different {corner} {check.lower()} lines in {args.timing}")
            continue
        found[(corner, check)] = line.strip()
        worst = float(worst)
        detail = f"{corner} {check.lower()} WNS {worst:+.3f} ns, {failing} failing endpoints"
        if worst < 0 and slack_listed:
            detail += ", listed as pending"
        result("slack", worst >= 0 or slack_listed, detail)
    if len(found) != 4:
        result("slack", False, f"{len(found)} of the 4 corner and check lines in {args.timing}")

    print(f"check_routed: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
