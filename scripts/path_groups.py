#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_groups.py  Sign-off setup endpoints grouped by pipeline stage
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

RULES = Path(__file__).with_name("path_groups.tsv")


def read_rules():
    rules = []
    for line in RULES.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        group, side, pattern = line.split("\t")
        rules.append((group, side, re.compile(pattern)))
    return rules


def path_group(rules, start, end):
    for group, side, pattern in rules:
        if side == "port":
            if any("/" not in point and pattern.search(point) for point in (start, end)):
                return group
        elif pattern.search(start if side == "start" else end):
            return group
    raise ValueError(f"no group for {start} to {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--screen", type=float, default=0.8)
    args = parser.parse_args()

    timing = Path(args.run) / "timing" / "func" / args.corner / "sta.tsv"
    if not timing.is_file():
        sys.exit(f"FAIL: {timing} is missing")
    rules = read_rules()

    groups = {}
    for line in timing.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            sys.exit(f"FAIL: unparsed line in {timing}: {line}")
        slack, end, start = float(fields[4]), fields[5], fields[6]
        if slack >= args.screen:
            continue
        group = groups.setdefault(path_group(rules, start, end),
                                  {"count": 0, "failing": 0, "tns": 0.0, "worst": slack, "end": end, "start": start})
        group["count"] += 1
        if slack < 0:
            group["failing"] += 1
            group["tns"] += slack
        if slack < group["worst"]:
            group.update(worst=slack, end=end, start=start)

    print(f"Sign-off run {args.run}, functional mode, {args.corner}, endpoints below +{args.screen} ns of setup slack")
    print()
    print(f"{'group':18} {'below':>8} {'failing':>8} {'worst':>9} {'tns':>10}  worst path")
    for name in sorted(groups):
        group = groups[name]
        print(f"{name:18} {group['count']:8d} {group['failing']:8d} {group['worst']:9.3f} {group['tns']:10.3f}"
              f"  {group['start']} -> {group['end']}")
    print()
    print("Groups with no endpoint below the screen are not listed.")


if __name__ == "__main__":
    main()
