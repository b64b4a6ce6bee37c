# ----------------------------------------------------------------------------
# clock_faults.py  Faulty copy of a layout for the clock tree check
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("folder")
    args = parser.parse_args()
    text = open(args.def_file).read()

    # Twiddle bank 2's clock pin taken off its net
    pin = re.search(r" \( (\S*u_bank2\.u_macro) A_CLK \)", text)
    if not pin:
        sys.exit(f"no clock pin of twiddle bank 2 in {args.def_file}")
    opened = text[:pin.start()] + text[pin.end():]
    open(f"{args.folder}/sram_clock_open.def", "w").write(opened)
    print(f"sram_clock_open.def: {pin.group(1)}/A_CLK taken off its net")


if __name__ == "__main__":
    main()
