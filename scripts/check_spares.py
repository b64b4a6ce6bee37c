#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Spare cell groups of a placed or routed layout
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict


# ============================================================================
# Settings
# ============================================================================

def read_settings(path):
    text = open(path).read()
    prefix = re.search(r"^set spare_prefix\s+(\S+)", text, re.M)
    reach = re.search(r"^set spare_reach\s+(\S+)", text, re.M)
    rows = re.search(r"^set spare_rows \{(.*?)\n\}", text, re.M | re.S)
    tie_high = re.search(r"^set tie_high\s+(\S+)", text, re.M)
    tie_low = re.search(r"^set tie_low\s+(\S+)", text, re.M)
    if not (prefix and reach and rows and tie_high and tie_low):
        sys.exit(f"FAIL: {path} lacks spare_prefix, spare_reach, spare_rows or the tie cells")
    mix = Counter(re.findall(r"\bsg13g2_\w+", rows.group(1)))
    if not mix:
        sys.exit(f"FAIL: spare_rows in {path} names no cell")
    return prefix.group(1), float(reach.group(1)), mix, {tie_high.group(1), tie_low.group(1)}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


# ============================================================================
# DEF
# ============================================================================

def read_def(path):
    """Components as name -> [master, x, y, orient, status], nets as name -> [(inst, pin)]."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"FAIL: {path} has no UNITS line")
    dbu = float(units.group(1))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: {path} has no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"FAIL: unparsed component statement: {statement.strip()[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            components[words[1]] = [words[2], int(place.group(2)) / dbu, int(place.group(3)) / dbu,
                                    place.group(4), place.group(1)]
        else:
            components[words[1]] = [words[2], None, None, None, "UNPLACED"]

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: {path} has no NETS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"FAIL: unparsed net statement: {statement.strip()[:80]}")
        head = statement.split("+")[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return dbu, components, nets


# ============================================================================
# Patch plan
# ============================================================================

def read_plan(path):
    """Spares in use as instance -> (group, kind, role)."""
    try:
        plan = json.load(open(path))
        used = plan["spares_used"]
        return {entry["instance"]: (int(entry["group"]), entry["kind"], entry["role"]) for entry in used}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: {path} gives no list of spares in use ({error})")


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--same-as", help="a DEF whose spare cells must be the same, in the same places")
    # The patch plan, not the wiring, names the spares in use on a metal
    # revision, so that a spare wired in the layout but not in the plan fails
    # where a reading of the DEF alone would take it for one in use.
    parser.add_argument("--plan", help="a metal revision's patch plan, whose spares_used are in use")
    # The low-power revision puts each group's flops behind a spare clock
    # gate, its enable tied low and its test enable on the scan enable port.
    parser.add_argument("--clock-gate", help="master of each group's spare clock gate")
    parser.add_argument("--gate-pins", default="CLK:GATE:SCE:GCLK", help="clock:enable:test enable:gated clock")
    parser.add_argument("--test-port", default="scan_en")
    args = parser.parse_args()

    prefix, reach, mix, tie_masters = read_settings(args.settings)
    if args.clock_gate:
        mix[args.clock_gate] += 1
        gate_clock, gate_enable, gate_test, gate_output = args.gate_pins.split(":")
    sizes = read_lef_sizes(args.lef)
    dbu, components, nets = read_def(args.def_file)
    in_use = read_plan(args.plan) if args.plan else {}
    failures = []

    def centre(name):
        master, x, y, orient, status = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # Pins of each instance, with their nets
    pin_net = {}
    net_pins = {}
    for net, pins in nets.items():
        net_pins[net] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # Groups by name: PREFIX<group>_<kind>_<n>
    pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+?)_(\d+)$")
    groups = defaultdict(list)
    for name, (master, x, y, orient, status) in components.items():
        if name.startswith(prefix):
            match = pattern.match(name)
            if not match:
                failures.append(f"{name}: name does not follow {prefix}<group>_<kind>_<n>")
                continue
            if x is None:
                failures.append(f"{name}: not placed")
                continue
            groups[int(match.group(1))].append(name)
    if not groups:
        failures.append(f"no instance starts with {prefix}")

    # Spares in use against the layout
    for name, (group, kind, role) in sorted(in_use.items()):
        match = pattern.match(name)
        if name not in components:
            failures.append(f"{name}: listed by the patch plan, not in the layout")
        elif not match or int(match.group(1)) != group:
            failures.append(f"{name}: listed by the patch plan in group {group}")
        elif components[name][0] != kind:
            failures.append(f"{name}: listed by the patch plan as {kind}, placed as {components[name][0]}")
        elif kind in tie_masters:
            failures.append(f"{name}: a tie cell, listed by the patch plan as in use")
    used_groups = {in_use[name][0] for name in in_use if name in components}

    # Input and output pins by master, from the LEF
    directions = defaultdict(dict)
    for path in args.lef:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
                pin = None

    def driver_of(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if inst in components and directions[components[inst][0]].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    # Back through buffers and inverter pairs to the test enable port
    def reaches_port(net):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = driver_of(net)
            if driver is None:
                return False
            if driver[0] == "PIN":
                return driver[1] == args.test_port and not inverted
            master = components[driver[0]][0]
            if re.match(r"sg13g2_inv_", master):
                inverted = not inverted
            elif not re.match(r"sg13g2_(buf|dlygate)", master):
                return False
            net = pin_net.get((driver[0], "A"))
        return False

    tie_low = next(master for master in tie_masters if master.endswith("lo"))
    tie_high = next(master for master in tie_masters if master.endswith("hi"))

    # Clock pins behind a net, through the tree's buffers and inverters
    def clock_loads(net):
        found = []
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN" or inst not in components:
                continue
            if pin == "CLK":
                found.append(inst)
            elif pin == "A" and re.match(r"sg13g2_buf_", components[inst][0]):
                found.extend(clock_loads(pin_net.get((inst, "X"))))
            elif pin == "A" and re.match(r"sg13g2_inv_", components[inst][0]):
                found.extend(clock_loads(pin_net.get((inst, "Y"))))
        return found

    # A group is whole while none of its cells is in use. A group partly in
    # use keeps serving the kinds that it has left.
    complete = {}
    partial = {}
    lines = []
    unlisted = " (not listed by the patch plan)" if args.plan else ""
    for group in sorted(groups):
        names = sorted(groups[group])
        kinds = Counter(components[name][0] for name in names if components[name][0] not in tie_masters)
        if kinds != mix:
            missing = mix - kinds
            extra = kinds - mix
            failures.append(f"group {group}: mix differs (missing {dict(missing)}, extra {dict(extra)})")
        points = [centre(name) for name in names]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        radius = max(math.hypot(p[0] - cx, p[1] - cy) for p in points)
        if kinds == mix and group not in used_groups:
            complete[group] = (cx, cy, radius, points)
        elif kinds == mix:
            left = Counter(components[name][0] for name in names
                           if components[name][0] not in tie_masters and name not in in_use)
            partial[group] = (cx, cy, radius, left)
        state = "in part in use" if group in used_groups else "whole" if kinds == mix else "incomplete"
        lines.append(f"group {group:3d}  centre {cx:9.2f} {cy:9.2f}  radius {radius:6.2f}  cells {len(names)}  {state}")
        for name in names:
            master, x, y, orient, status = components[name]
            use = f"  in use: {in_use[name][2]}" if name in in_use else ""
            lines.append(f"    {name:28s} {master:18s} {x:9.2f} {y:9.2f} {orient:3s} {status}{use}")

        # Spare clock gate: enable tied low, test enable on the port, and the
        # group's flops, only these, behind it
        gated = set()
        if args.clock_gate:
            gates = [name for name in names if components[name][0] == args.clock_gate]
            flops = sorted(name for name in names if (name, "CLK") in pin_net
                           and components[name][0] != args.clock_gate)
            taken = [flop for flop in flops if flop in in_use]
            for gate in gates:
                gated.add(gate)
                enable = driver_of(pin_net.get((gate, gate_enable)))
                enable_master = None if enable is None or enable[0] == "PIN" else components[enable[0]][0]
                # A gate that the patch plan opens has its enable on the
                # group's own high tie, and only then clocks flops in use.
                if pin_net.get((gate, gate_enable)) is None:
                    failures.append(f"{gate}/{gate_enable}: input left open")
                elif gate in in_use:
                    if enable_master == tie_low and taken:
                        failures.append(f"{gate}/{gate_enable}: enable tied low, but it clocks {', '.join(taken)} in use")
                    elif enable_master != tie_high or enable[0] not in names:
                        failures.append(f"{gate}/{gate_enable}: enable of an opened gate not on the group's high tie")
                    if not taken:
                        failures.append(f"{gate}: opened, but it clocks no flop in use")
                elif enable_master != tie_low:
                    failures.append(f"{gate}/{gate_enable}: enable not tied low")
                elif taken:
                    failures.append(f"{gate}/{gate_enable}: enable tied low, but it clocks {', '.join(taken)} in use")
                if not reaches_port(pin_net.get((gate, gate_test))):
                    failures.append(f"{gate}/{gate_test}: test enable not on {args.test_port}")
                clock = driver_of(pin_net.get((gate, gate_clock)))
                if clock is None or (clock[0] != "PIN" and components[clock[0]][0] in tie_masters):
                    failures.append(f"{gate}/{gate_clock}: clock pin not on the clock tree")
                output = pin_net.get((gate, gate_output))
                behind = sorted(clock_loads(output)) if output else []
                if output is None or behind != flops:
                    failures.append(f"{gate}/{gate_output}: drives {', '.join(behind) or 'nothing'}, "
                                    f"not the group's flops {', '.join(flops)}")
            if len(gates) == 1:
                for flop in flops:
                    if flop not in in_use:
                        gated.add((flop, "CLK"))

        # Ties, open outputs
        for name in names:
            master = components[name][0]
            if name in in_use or name in gated:
                continue
            for pin, direction in sorted(directions[master].items()):
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    if net is None:
                        failures.append(f"{name}/{pin}: input left open")
                        continue
                    driver = driver_of(net)
                    if (name, pin) in gated:
                        continue
                    if pin == "CLK":
                        if driver is None:
                            failures.append(f"{name}/{pin}: clock net {net} has no driver")
                        elif driver[0] != "PIN" and components[driver[0]][0] in tie_masters:
                            failures.append(f"{name}/{pin}: clock pin tied off")
                        continue
                    if driver is None or driver[0] == "PIN" or components[driver[0]][0] not in tie_masters:
                        failures.append(f"{name}/{pin}: input on {net}, not on a tie cell{unlisted}")
                elif direction == "OUTPUT":
                    if master in tie_masters:
                        loads = [(inst, p) for inst, p in net_pins.get(net, []) if (inst, p) != (name, pin)]
                        outside = [f"{inst}/{p}" for inst, p in loads if not inst.startswith(prefix)]
                        # A patch may take every load off a tie of a group in use.
                        if (net is None or not loads) and group not in used_groups:
                            failures.append(f"{name}: tie cell drives nothing")
                        if outside:
                            failures.append(f"{name}: tie net {net} reaches {', '.join(outside[:3])}")
                    elif net is not None and len(net_pins[net]) > 1:
                        failures.append(f"{name}/{pin}: output drives {net}{unlisted}")

        # Spares in use, inputs driven and an output loaded
        for name in names:
            if name not in in_use:
                continue
            master = components[name][0]
            loaded = False
            for pin, direction in sorted(directions[master].items()):
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    if net is None:
                        failures.append(f"{name}/{pin}: input left open on a spare in use")
                    elif driver_of(net) is None:
                        failures.append(f"{name}/{pin}: input on {net}, which has no driver")
                    elif pin == "CLK" and driver_of(net)[0] != "PIN" and components[driver_of(net)[0]][0] in tie_masters:
                        failures.append(f"{name}/{pin}: clock pin tied off on a spare in use")
                elif direction == "OUTPUT" and net is not None and len(net_pins[net]) > 1:
                    loaded = True
            if not loaded:
                failures.append(f"{name}: listed by the patch plan, but no output drives a load")

    # Reach: every standard cell of the logic has a whole group within reach
    skip = re.compile(r"^sg13g2_(fill|decap|antenna)")
    logic = [name for name, (master, x, y, orient, status) in components.items()
             if not name.startswith(prefix) and master in sizes and not skip.match(master)
             and master.startswith("sg13g2_") and x is not None]
    groups_by_place = list(complete.items())
    worst = (0.0, None, None)
    out_of_reach = []
    for name in logic:
        x, y = centre(name)
        best = None
        for group, (cx, cy, radius, points) in groups_by_place:
            distance = math.hypot(x - cx, y - cy)
            if distance + radius <= reach:
                far = distance + radius
            elif distance - radius > reach:
                continue
            else:
                far = max(math.hypot(x - px, y - py) for px, py in points)
                if far > reach:
                    continue
            if best is None or far < best[0]:
                best = (far, group)
        # On a metal revision a cell out of reach still has a nearest whole group.
        if best is None and args.plan and groups_by_place:
            best = min((max(math.hypot(x - px, y - py) for px, py in points), group)
                       for group, (cx, cy, radius, points) in groups_by_place)
        if best is None or best[0] > reach:
            out_of_reach.append(name)
        if best is not None and best[0] > worst[0]:
            worst = (best[0], name, best[1])

    # The reach is a rule of the base layers' spare plan, judged on release
    # layouts. On a metal revision the reach that the whole groups still have
    # is a figure.
    if not args.plan:
        for name in out_of_reach[:20]:
            x, y = centre(name)
            failures.append(f"{name} at {x:.1f} {y:.1f}: no whole group within {reach:.0f} um")
        if len(out_of_reach) > 20:
            failures.append(f"... and {len(out_of_reach) - 20} more cells out of reach")

    # Reach by kind, to the farthest cell of the nearest group that has one left,
    # bounded by the group's centre distance plus its radius
    kind_reach = {}
    if args.plan:
        farthest = {kind: (0.0, None) for kind in mix}
        for name in logic:
            x, y = centre(name)
            whole_near = min((math.hypot(x - cx, y - cy) + radius for cx, cy, radius, points in complete.values()),
                             default=math.inf)
            partial_near = [(math.hypot(x - cx, y - cy) + radius, left) for cx, cy, radius, left in partial.values()]
            for kind in mix:
                near = min([whole_near] + [distance for distance, left in partial_near if left[kind]])
                if near > farthest[kind][0]:
                    farthest[kind] = (near, name)
        for kind in sorted(mix):
            free = mix[kind] * len(complete) + sum(left[kind] for *_, left in partial.values())
            kind_reach[kind] = (free, farthest[kind])

    # Same spares, in the same places, as another layout
    if args.same_as:
        _, other, _ = read_def(args.same_as)
        mine = {n: c for n, c in components.items() if n.startswith(prefix)}
        theirs = {n: c for n, c in other.items() if n.startswith(prefix)}
        for name in sorted(set(mine) | set(theirs)):
            if mine.get(name) != theirs.get(name):
                failures.append(f"{name}: {mine.get(name)} here, {theirs.get(name)} in {args.same_as}")

    cells = sum(len(names) for names in groups.values())
    judged = "judged" if not args.plan else "a figure on a metal revision"
    summary = [f"layout        {args.def_file}",
               f"groups        {len(groups)} ({len(complete)} whole, {len(partial)} in part in use)",
               f"spare cells   {cells}, ties included",
               f"logic cells   {len(logic)}",
               f"out of reach  {len(out_of_reach)} beyond {reach:.0f} um of a whole group ({judged})",
               f"farthest      {worst[0]:.1f} um ({worst[1]} to group {worst[2]})"]

    # Spares in use, by group and by kind
    usage = []
    if args.plan:
        usage.append(f"in use        {len(in_use)} cells in {len(used_groups)} groups, from {args.plan}")
        for kind, count in sorted(Counter(kind for group, kind, role in in_use.values()).items()):
            usage.append(f"    {kind:18s} {count:3d}")
        for group in sorted(used_groups):
            for name in sorted(n for n in in_use if in_use[n][0] == group):
                usage.append(f"    group {group:3d}  {name:28s} {in_use[name][1]:18s} {in_use[name][2]}")
        for group, (cx, cy, radius, left) in sorted(partial.items()):
            usage.append(f"    group {group:3d}  left " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))
        usage.append("reach by kind (to the nearest group with one left, centre plus radius)")
        for kind, (free, (far, name)) in kind_reach.items():
            usage.append(f"    {kind:18s} {free:4d} left  farthest {far:6.1f} um ({name})")

    with open(args.report, "w") as report:
        report.write("\n".join(summary + usage + [""] + lines + [""] + [f"FAIL: {f}" for f in failures]) + "\n")
    print("\n".join(summary + usage))
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"SPARE CHECK FAIL ({len(failures)} findings)")
        return 1
    print("SPARE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
