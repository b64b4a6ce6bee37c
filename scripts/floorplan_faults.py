# ----------------------------------------------------------------------------
# floorplan_faults.py  Faulty copies of a layout for the floorplan check
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def component(text, word):
    """Start and end of the placement of the macro on a path holding word."""
    pattern = rf"^\s*- (\S*[._]{word}\.\S*)\s+RM_IHPSG13\S+\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        sys.exit(f"expected one macro holding {word}, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("folder")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # Twiddle bank 1 moved up into W2 until 60 um of the channel are left
    bank0 = component(text, "bank0")
    bank1 = component(text, "bank1")
    height = 118.78
    target = int(bank0.group(3)) - round((60.0 + height) * units)
    narrowed = text[:bank1.start(3)] + str(target) + text[bank1.end(3):]
    open(f"{args.folder}/channel_narrowed.def", "w").write(narrowed)

    # The first sample pin moved from the west edge to the north edge
    pins = text.index("\nPINS")
    pin = re.compile(r"- s_\S+ \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S).search(text, pins)
    if not pin:
        sys.exit(f"no placed sample pin in {args.def_file}")
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    moved = text[:pin.start(1)] + f"{(die[0] + die[2]) // 2} {die[3]}" + text[pin.end(2):]
    open(f"{args.folder}/pin_north.def", "w").write(moved)
    print(f"channel_narrowed.def: {bank1.group(1)} 60 um below {bank0.group(1)}; "
          f"pin_north.def: {pin.group(0).split()[1]} on the north edge")


if __name__ == "__main__":
    main()
