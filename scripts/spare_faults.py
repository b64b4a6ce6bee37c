#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_faults.py  Faulty copies of a layout for the spare check
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes layouts that the spare check must fail")
    parser.add_argument("def_file")
    parser.add_argument("report", help="the spare check's report on the good layout")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    text = open(args.def_file).read()

    # Open input: the first load of the first spare low tie net is taken off it
    match = re.search(r"^\s*- (spare_\d+_low_net_0)\b([^+;]*)", text, re.M)
    if not match:
        sys.exit("no spare low tie net found")
    net = match.group(1)
    loads = [pin for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
             if "_tielo_" not in pin.group(1)]
    if not loads:
        sys.exit(f"{net} has no load")
    offset = match.start(2)
    start, end = offset + loads[0].start(), offset + loads[0].end()
    open_input = text[:start] + text[end:]
    open(f"{args.out_dir}/open_input.def", "w").write(open_input)
    print(f"open_input.def: {loads[0].group(1)}/{loads[0].group(2)} taken off {net}")

    # Group removed: the group of the farthest cell of the good layout, with
    # every pin of its cells taken off the nets
    farthest = re.search(r"^farthest\s+\S+ um \((\S+) to group (\d+)\)", open(args.report).read(), re.M)
    if not farthest:
        sys.exit(f"{args.report} names no farthest cell")
    tag = f"spare_{int(farthest.group(2)):02d}_"
    lines = text.split("\n")
    kept = []
    removed = 0
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        if in_components and line.lstrip().startswith(f"- {tag}"):
            removed += 1
            continue
        kept.append(line)
    group_removed = "\n".join(kept)
    group_removed = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;",
                           group_removed, count=1, flags=re.M)
    group_removed = re.sub(rf"\(\s*{tag}\S+\s+\S+\s*\)", "", group_removed)
    if not removed:
        sys.exit(f"no component of {tag} found")
    open(f"{args.out_dir}/group_removed.def", "w").write(group_removed)
    print(f"group_removed.def: {removed} cells of {tag.rstrip('_')} removed, the group nearest {farthest.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
