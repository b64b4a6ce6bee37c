# ----------------------------------------------------------------------------
# check_dropin.py  Macro places, supply pins and ports against a reference
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ============================================================================
# Reading
# ============================================================================


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL: {path} has no {name} section")
    return match.group(1)


def macros(text, path, masters):
    """Macro instances as name -> (master, x, y, orientation, status)."""
    found = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            sys.exit(f"FAIL: macro {words[1]} in {path} is not placed")
        found[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))
    return found


def supply_pins(text, path, nets):
    """Each supply pin's net, layer, shape, place and orientation, as a sorted list."""
    found = []
    for statement in section(text, "PINS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = re.search(r"\+ NET (\S+)", statement)
        if not net or net.group(1) not in nets:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not shapes or not place:
            sys.exit(f"FAIL: unparsed supply pin statement in {path}: {statement.strip()[:80]}")
        found.append((net.group(1), tuple(shapes), tuple(place)))
    return sorted(found)


def signal_ports(text, path, nets):
    """Each signal port's bus name, direction and width, as a dict."""
    ports = {}
    for statement in section(text, "PINS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = re.search(r"\+ NET (\S+)", statement)
        if net and net.group(1) in nets:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if not direction:
            sys.exit(f"FAIL: unparsed pin statement in {path}: {statement.strip()[:80]}")
        name = words[1].replace("\\", "")
        bus = re.sub(r"\[\d+\]$", "", name)
        entry = ports.setdefault(bus, [direction.group(1), 0])
        if entry[0] != direction.group(1):
            entry[0] = "MIXED"
        entry[1] += 1
    return {bus: tuple(entry) for bus, entry in ports.items()}


# ============================================================================
# Check
# ============================================================================


# ============================================================================
# Faulty copies
# ============================================================================


def write_faults(path, masters, folder):
    """One copy with a macro moved by one site, one with a supply pin shape moved."""
    text = open(path).read()
    macro = re.search(rf"^\s*- \S+\s+(?:{'|'.join(sorted(masters))})\s+\+ (?:PLACED|FIXED) \( (-?\d+)", text, re.M)
    if not macro:
        sys.exit(f"no placed macro in {path}")
    moved = text[:macro.start(1)] + str(int(macro.group(1)) + 480) + text[macro.end(1):]
    open(f"{folder}/macro_moved.def", "w").write(moved)
    start = text.index("\nPINS")
    shape = re.compile(r"\+ NET VDD\b.*?\+ LAYER \S+ \( (-?\d+)", re.S).search(text, start)
    if not shape:
        sys.exit(f"no VDD pin shape in {path}")
    moved = text[:shape.start(1)] + str(int(shape.group(1)) - 2000) + text[shape.end(1):]
    open(f"{folder}/supply_moved.def", "w").write(moved)
    print(f"macro_moved.def: {macro.group(0).split()[1]} one site east; supply_moved.def: a VDD shape 2 um west")


def write_port_fault(path, supplies, folder):
    """One copy with the first signal port renamed."""
    text = open(path).read()
    start = text.index("\nPINS")
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", text[start:], re.M):
        if match.group(2) not in supplies:
            break
    else:
        sys.exit(f"no signal port in {path}")
    begin = start + match.start(1)
    renamed = text[:begin] + "renamed_" + text[begin:]
    open(f"{folder}/port_renamed.def", "w").write(renamed)
    print(f"port_renamed.def: port {match.group(1)} renamed")


def check_ports(args):
    supplies = set(args.supply)
    mine = signal_ports(open(args.def_file).read(), args.def_file, supplies)
    theirs = signal_ports(open(args.reference).read(), args.reference, supplies)
    failures = []
    if not theirs:
        failures.append(f"the reference {args.reference} holds no signal port")
    for bus in sorted(set(mine) | set(theirs)):
        if mine.get(bus) != theirs.get(bus):
            failures.append(f"port {bus}: {mine.get(bus)} here, {theirs.get(bus)} in the reference")
    print(f"ports         {len(mine)} here, {len(theirs)} in the reference (name, direction and width)")
    for line in failures[:10]:
        print(f"FAIL: {line}")
    print("PORT CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reference", required=True, help="the layout whose frame is held")
    parser.add_argument("--master", action="append", default=[], help="macro master, once each")
    parser.add_argument("--supply", action="append", default=["VDD", "VSS"], help="supply net")
    parser.add_argument("--ports", action="store_true", help="compare the signal ports alone")
    parser.add_argument("--write-faults", metavar="FOLDER")
    args = parser.parse_args()
    if args.ports:
        if args.write_faults:
            write_port_fault(args.def_file, set(args.supply), args.write_faults)
            return
        check_ports(args)
    if not args.master:
        parser.error("--master is needed for macros and supply pins")
    if args.write_faults:
        write_faults(args.def_file, set(args.master), args.write_faults)
        return
    mine_text = open(args.def_file).read()
    their_text = open(args.reference).read()
    masters = set(args.master)

    failures = []
    mine = macros(mine_text, args.def_file, masters)
    theirs = macros(their_text, args.reference, masters)
    if not theirs:
        failures.append(f"the reference {args.reference} holds no macro of {sorted(masters)}")
    for name in sorted(set(mine) | set(theirs)):
        if mine.get(name) != theirs.get(name):
            failures.append(f"macro {name}: {mine.get(name)} here, {theirs.get(name)} in the reference")

    supplies = set(args.supply)
    mine_pins = supply_pins(mine_text, args.def_file, supplies)
    their_pins = supply_pins(their_text, args.reference, supplies)
    if not their_pins:
        failures.append(f"the reference {args.reference} holds no supply pin")
    if mine_pins != their_pins:
        extra = [pin for pin in mine_pins if pin not in their_pins]
        missing = [pin for pin in their_pins if pin not in mine_pins]
        failures.append(f"supply pins differ: {len(extra)} here only, {len(missing)} in the reference only"
                        + (f", such as {(extra or missing)[0][0]} at {(extra or missing)[0][2]}" if extra or missing else ""))

    print(f"macros        {len(mine)} here, {len(theirs)} in the reference")
    print(f"supply pins   {len(mine_pins)} here, {len(their_pins)} in the reference")
    for line in failures:
        print(f"FAIL: {line}")
    print("DROP-IN CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
