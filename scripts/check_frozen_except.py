# ----------------------------------------------------------------------------
# check_frozen_except.py  Frozen placement exceptions against the ECO round
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

# Arguments
parser = argparse.ArgumentParser()
parser.add_argument("config", help="sign-off configuration of the ECO revision")
parser.add_argument("changes", help="eco_changes.rpt of the round")
arguments = parser.parse_args()

# Exceptions of the configuration
with open(arguments.config, "rb") as config_file:
    config = tomllib.load(config_file)
if "except" not in config.get("frozen", {}):
    sys.exit(f"{arguments.config} has no [frozen] except list")
excepted = config["frozen"]["except"]
if len(set(excepted)) != len(excepted):
    sys.exit(f"{arguments.config} names a cell twice in its [frozen] except list")

# Cells of the round that are no longer where the start has them
# The frozen placement counts a removed cell as well as a moved one. Each
# list must hold as many names as its count line gives.
counts = {}
displaced = {"moved": [], "removed": []}
with open(arguments.changes) as report:
    for line in report:
        count = re.match(r"^(moved|removed)\s{2,}(\d+)$", line)
        name = re.match(r"^(moved|removed) (\S+)$", line)
        if count:
            counts[count.group(1)] = int(count.group(2))
        elif name:
            displaced[name.group(1)].append(name.group(2))
for kind, names in displaced.items():
    if kind not in counts:
        sys.exit(f"{arguments.changes} gives no count of {kind} cells")
    if counts[kind] != len(names):
        sys.exit(f"{arguments.changes} counts {counts[kind]} {kind} cells but lists {len(names)}")
displaced = displaced["moved"] + displaced["removed"]

# Comparison
if sorted(excepted) != sorted(set(displaced)):
    print(f"[frozen] except of {arguments.config} differs from the cells that the round moved or removed")
    print(f"  except list ({len(excepted)}): {' '.join(sorted(excepted)) or '(empty)'}")
    print(f"  round       ({len(set(displaced))}): {' '.join(sorted(set(displaced))) or '(empty)'}")
    print(f"  only in except: {' '.join(sorted(set(excepted) - set(displaced))) or '(none)'}")
    print(f"  only in round:  {' '.join(sorted(set(displaced) - set(excepted))) or '(none)'}")
    sys.exit(1)
print(f"frozen except list matches the round: {len(excepted)} cells")
