#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_faults.py  Faulty copies of a layout for the spare check
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes layouts that the spare check must fail")
    parser.add_argument("def_file")
    parser.add_argument("report", help="the spare check's report on the good layout")
    parser.add_argument("out_dir")
    parser.add_argument("--plan", help="a metal revision's patch plan: its faults replace the removed group")
    parser.add_argument("--clock-gate", help="master of the spare clock gates: one gate's enable is tied high")
    args = parser.parse_args()
    text = open(args.def_file).read()
    plan = json.load(open(args.plan)) if args.plan else {"spares_used": [], "new_nets": [], "touched_nets": []}
    used = {entry["instance"] for entry in plan["spares_used"]}
    used_groups = {int(entry["group"]) for entry in plan["spares_used"]}

    # Open input: the first load of the first low tie net of a group out of use
    # is taken off it
    match = None
    for candidate in re.finditer(r"^\s*- (spare_(\d+)_low_net_0)\b([^+;]*)", text, re.M):
        if int(candidate.group(2)) not in used_groups:
            match = candidate
            break
    if not match:
        sys.exit("no spare low tie net found")
    net = match.group(1)
    loads = [pin for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(3))
             if "_tielo_" not in pin.group(1)]
    if not loads:
        sys.exit(f"{net} has no load")
    offset = match.start(3)
    start, end = offset + loads[0].start(), offset + loads[0].end()
    open_input = text[:start] + text[end:]
    open(f"{args.out_dir}/open_input.def", "w").write(open_input)
    print(f"open_input.def: {loads[0].group(1)}/{loads[0].group(2)} taken off {net}")

    # Enable tied high: the first spare gate's enable goes from its group's
    # low tie net to the group's high tie net
    if args.clock_gate:
        gate = next((match for match in re.finditer(rf"^\s*- (spare_(\d+)_\w+)\s+{re.escape(args.clock_gate)}\b",
                                                      text, re.M) if match.group(1) not in used), None)
        if not gate:
            sys.exit(f"no spare {args.clock_gate} found")
        name, group = gate.group(1), gate.group(2)
        pin = f"( {name} GATE )"
        low = re.search(rf"^\s*- spare_{group}_low_net_\d+\b[^;]*?{re.escape(pin)}", text, re.M)
        high = re.search(rf"^\s*- spare_{group}_high_net_\d+\b[^+;]*", text, re.M)
        if not low or not high:
            sys.exit(f"no low net with {pin} or no high net in group {group}")
        start = low.start() + low.group(0).index(pin)
        moved = text[:start] + text[start + len(pin):]
        insert = moved.index(high.group(0)) + len(high.group(0).rstrip())
        moved = moved[:insert] + f" {pin}" + moved[insert:]
        open(f"{args.out_dir}/gate_enable_high.def", "w").write(moved)
        print(f"gate_enable_high.def: {name}/GATE moved onto spare_{group}'s high tie net")

    if args.plan and args.clock_gate:
        opened_gate_tied_low(text, plan, args.clock_gate, args.out_dir)
    if args.plan:
        return unlisted_spare(text, plan, used, used_groups, args.out_dir)

    # Groups removed: every group with a cell within the reach of the farthest
    # cell of the good layout, plus a margin of 20 um for cell sizes, with every
    # pin of their cells taken off the nets. Removing only the nearest group
    # passed on the routed layout, where a second group lay within 197 um.
    report = open(args.report).read()
    farthest = re.search(r"^farthest\s+\S+ um \((\S+) to group (\d+)\)", report, re.M)
    reach = re.search(r"^out of reach\s+\d+ beyond (\S+) um", report, re.M)
    if not farthest or not reach:
        sys.exit(f"{args.report} names no farthest cell or reach")
    places = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in
              re.finditer(r"^\s*- (\S+) \S+ [^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text, re.M)}
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if farthest.group(1) not in places:
        sys.exit(f"{farthest.group(1)} is not placed in {args.def_file}")
    x, y = places[farthest.group(1)]
    limit = (float(reach.group(1)) + 20.0) * dbu
    tags = sorted({f"spare_{match.group(1)}_" for name, (px, py) in places.items()
                   for match in [re.match(r"spare_(\d+)_", name)]
                   if match and math.hypot(px - x, py - y) <= limit})
    tags = sorted(set(tags) | {f"spare_{int(farthest.group(2)):02d}_"})

    kept = []
    removed = 0
    in_components = False
    for line in text.split("\n"):
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        if in_components and any(line.lstrip().startswith(f"- {tag}") for tag in tags):
            removed += 1
            continue
        kept.append(line)
    group_removed = "\n".join(kept)
    group_removed = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;",
                           group_removed, count=1, flags=re.M)
    pattern = "|".join(re.escape(tag) for tag in tags)
    group_removed = re.sub(rf"\(\s*(?:{pattern})\S+\s+\S+\s*\)", "", group_removed)
    if not removed:
        sys.exit(f"no component of {', '.join(tags)} found")
    open(f"{args.out_dir}/group_removed.def", "w").write(group_removed)
    names = ", ".join(tag.rstrip("_") for tag in tags)
    print(f"group_removed.def: {removed} cells of {names} removed, every group near {farthest.group(1)}")
    return 0


def opened_gate_tied_low(text, plan, clock_gate, out_dir):
    """The gate that the patch opens, with its enable back on its group's low tie."""
    gate = next((entry for entry in plan["spares_used"] if entry["kind"] == clock_gate), None)
    if gate is None:
        return
    name, group = gate["instance"], "%02d" % int(gate["group"])
    pin = f"( {name} GATE )"
    high = re.search(rf"^\s*- spare_{group}_high_net_\d+\b[^;]*?{re.escape(pin)}", text, re.M)
    low = re.search(rf"^\s*- spare_{group}_low_net_\d+\b[^+;]*", text, re.M)
    if not high or not low:
        sys.exit(f"no high net with {pin} or no low net in group {group}")
    start = high.start() + high.group(0).index(pin)
    moved = text[:start] + text[start + len(pin):]
    insert = moved.index(low.group(0)) + len(low.group(0).rstrip())
    moved = moved[:insert] + f" {pin}" + moved[insert:]
    open(f"{out_dir}/gate_tied_low.def", "w").write(moved)
    print(f"gate_tied_low.def: {name}/GATE back on spare_{group}'s low tie net")


def unlisted_spare(text, plan, used, used_groups, out_dir):
    """An idle gate of a group in use, wired to a net of the patch that the plan does not give it."""
    target = next((net for net in plan["touched_nets"]
                   if net not in plan["new_nets"] and not net.startswith("spare_")), None)
    if target is None:
        sys.exit("the patch plan touches no existing net")

    # Input of an idle gate on a low tie net of a group in use
    stray = None
    for net in re.finditer(r"^\s*- (spare_(\d+)_low_net_\d+)\b([^+;]*)", text, re.M):
        if int(net.group(2)) not in used_groups:
            continue
        for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(3)):
            name = pin.group(1)
            if name not in used and "_tie" not in name and "_sdfrbpq_" not in name and "_slgcp_" not in name:
                stray = (net, pin)
                break
        if stray:
            break
    if stray is None:
        sys.exit("no idle gate found in a group in use")
    net, pin = stray

    start, end = net.start(3) + pin.start(), net.start(3) + pin.end()
    wired = text[:start] + text[end:]
    head = re.search(rf"^\s*- {re.escape(target)} ", wired, re.M)
    if not head:
        sys.exit(f"net {target} not found")
    wired = wired[:head.end()] + f"( {pin.group(1)} {pin.group(2)} ) " + wired[head.end():]
    open(f"{out_dir}/unlisted_spare.def", "w").write(wired)
    print(f"unlisted_spare.def: {pin.group(1)}/{pin.group(2)} taken off {net.group(1)} onto {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
