# ----------------------------------------------------------------------------
# write_summary.py  Writes the timing and IR summary of each revision
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

CORNER_ORDER = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODE_ORDER   = ["func", "shift"]
INTERFACES   = [("s_", "Samples"), ("d_", "Detections"), ("c_", "Control")]
GROUPS       = ["register to register", "input to register", "register to output",
                "into the SRAMs", "out of the SRAMs", "input to output", "other endpoints"]
SETUP_KINDS  = ("setup", "output setup")
HOLD_KINDS   = ("hold", "output hold")
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]
NOT_REPORTED = "not reported"


# ============================================================================
# Report readers
# ============================================================================

class Timing:
    """One mode and corner of the sign-off timing, from its sta.tsv."""

    def __init__(self, path):
        self.path = path
        self.slacks = []
        self.sinks = {}
        self.references = {}
        self.registers = set()
        self.macros = set()
        self.port_delays = []
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            kind = fields[0]
            if kind == "slack":
                self.slacks.append({"side": fields[1], "check": fields[2], "slack": float(fields[4]),
                                    "end": fields[5], "start": fields[6]})
            elif kind == "sink":
                self.sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif kind == "reference":
                self.references[fields[1]] = (fields[2], float(fields[3]))
            elif kind == "register":
                instance = fields[1].rsplit("/", 1)[0]
                (self.macros if fields[2] == "1" else self.registers).add(instance)
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                self.port_delays.append(parse_port_delay(fields))

    def kind_of(self, point):
        if "/" not in point:
            return "port"
        instance = point.rsplit("/", 1)[0]
        if instance in self.macros:
            return "macro"
        if instance in self.registers:
            return "register"
        # A clock gate's enable is a register's load enable that synthesis
        # moved into the gate, so it counts as a register endpoint of a port.
        if point.endswith("/GATE"):
            return "gate"
        return "other"

    def group_of(self, entry):
        start = self.kind_of(entry["start"])
        end = self.kind_of(entry["end"])
        if end == "macro" and start in ("register", "port"):
            return "into the SRAMs"
        if start == "macro" and end in ("register", "port"):
            return "out of the SRAMs"
        table = {("register", "register"): "register to register",
                 ("port", "register"): "input to register",
                 ("register", "port"): "register to output",
                 ("port", "port"): "input to output"}
        return table.get((start, end), "other endpoints")

    def entries(self, kinds):
        return [entry for entry in self.slacks if entry["check"] in kinds]


def parse_port_delay(fields):
    words = fields[2:]
    delay = {"command": fields[1], "value": float(words[0]), "side": "both", "clock": None, "port": None}
    for index, word in enumerate(words):
        if word == "-clock":
            delay["clock"] = words[index + 1].split(":", 1)[1]
        elif word in ("-max", "-min"):
            delay["side"] = word[1:]
        elif word.startswith("ports:"):
            delay["port"] = word.split(":", 1)[1]
    return delay


class Revision:
    """One revision's sign-off run, project reports and naming."""

    def __init__(self, label, run, layout, config, run_id, commit):
        self.label = label
        self.run = Path(run)
        self.layout = Path(layout)
        self.config = Path(config)
        self.run_id = run_id
        self.commit = commit
        self.missing = []
        self.reasons = {}
        report_path = self.run / "report.json"
        if not report_path.is_file():
            sys.exit(f"write_summary: {report_path} is missing, so revision {label} has no figures")
        self.report = json.loads(report_path.read_text())
        self.check_layout()
        self.timing = {}
        for mode in MODE_ORDER:
            for corner in CORNER_ORDER:
                path = self.run / "timing" / mode / corner / "sta.tsv"
                if path.is_file():
                    self.timing[(mode, corner)] = Timing(path)

    # The layout's own reports must describe the layout that sign-off judged,
    # so its DEF is compared with the run's record of the configuration's DEF.
    def check_layout(self):
        if not self.config.is_file():
            sys.exit(f"write_summary: {self.config} is missing")
        config = tomllib.loads(self.config.read_text())
        signed_def = config.get("files", {}).get("def")
        for name, value in config.get("vars", {}).items():
            signed_def = signed_def.replace(f"${name}", value) if signed_def else signed_def
        signed = self.report.get("inputs", {}).get(signed_def)
        layout_def = self.layout / "final" / "final.def"
        if signed is None:
            sys.exit(f"write_summary: {self.run}/report.json holds no digest of {signed_def}")
        if not layout_def.is_file():
            sys.exit(f"write_summary: {layout_def} is missing")
        digest = hashlib.sha256()
        with layout_def.open("rb") as channel:
            for block in iter(lambda: channel.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != signed:
            sys.exit(f"write_summary: {layout_def} is not the DEF that {self.run} signed off; "
                     "rerun sign-off or name the matching layout folder")

    # A layout report counts only if written after the DEF, or within a minute
    # before it by the session that wrote the DEF.
    def own_report(self, name):
        path = self.layout / "reports" / name
        if not path.is_file():
            self.lack(str(path))
            return None
        if path.stat().st_mtime < (self.layout / "final" / "final.def").stat().st_mtime - 60:
            self.lack(f"{path} (older than the final DEF)")
            return None
        return path

    def lack(self, what, reason=None):
        if what not in self.missing:
            self.missing.append(what)
        if reason:
            self.reasons[what] = reason
        return NOT_REPORTED

    def figure(self, name):
        figures = self.report.get("figures", {})
        if name not in figures or figures[name] is None:
            self.lack(f"figure {name} of report.json")
            return None
        return figures[name]

    def check(self, name):
        check = self.report.get("checks", {}).get(name)
        if check is None:
            self.lack(f"check {name} of report.json")
        return check

    def item(self, check_name, item_name):
        check = self.check(check_name)
        if check is None:
            return None
        for item in check.get("items", []):
            if item["name"] == item_name:
                return item
        self.lack(f"item {check_name}/{item_name} of report.json")
        return None

    def timing_of(self, mode, corner):
        timing = self.timing.get((mode, corner))
        if timing is None:
            self.lack(f"timing/{mode}/{corner}/sta.tsv")
        return timing


# ============================================================================
# Document helpers
# ============================================================================

def ns(value, digits=3):
    return NOT_REPORTED if value is None else f"{value:.{digits}f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(text):
    return "``" + text + "``"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def excerpt(lines):
    return "::\n\n" + "\n".join("    " + line for line in lines) + "\n"


def short_corner(corner):
    return corner.split("_", 1)[0]


# ============================================================================
# Sections
# ============================================================================

def section_run(revision, number):
    verdict = revision.report.get("verdict") or revision.lack("verdict of report.json")
    period = revision.figure("period_clk_ns")
    rows = [["Run id", revision.run_id],
            ["Commit", revision.commit],
            ["Sign-off run", literal(str(revision.run))],
            ["Verdict", verdict],
            ["clk period (ns)", ns(period, 2)],
            ["Checks failed", ", ".join(name for name, check in revision.report.get("checks", {}).items()
                                        if check.get("status") == "fail") or "none"],
            ["Checks not run", ", ".join(revision.report.get("not_run", [])) or "none"]]
    text = [heading(f"{number}.1 Run", "-"),
            "The figures of this section are excerpted from the sign-off run and the layout reports below.\n",
            table(["Item", "Value"], rows), ""]
    return "\n".join(text)


def section_slack(revision, number):
    rows = []
    for mode in MODE_ORDER:
        for corner in CORNER_ORDER:
            timing = revision.timing_of(mode, corner)
            row = [mode, short_corner(corner)]
            for check, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
                worst = revision.figure(f"{check}_slack_{mode}_{corner}_ns")
                if timing is None:
                    row += [ns(worst), NOT_REPORTED, NOT_REPORTED]
                    continue
                slacks = [entry["slack"] for entry in timing.entries(kinds)]
                if not slacks:
                    revision.lack(f"{check} endpoints in timing/{mode}/{corner}/sta.tsv")
                    row += [ns(worst), NOT_REPORTED, NOT_REPORTED]
                    continue
                negative = [slack for slack in slacks if slack < 0]
                row += [ns(worst), ns(sum(negative)), str(len(negative))]
            rows.append(row)
    headers = ["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Failing", "Hold WNS (ns)",
               "Hold TNS (ns)", "Failing"]
    text = [heading(f"{number}.2 Setup and hold", "-"),
            "Worst slack is the sign-off figure of each mode and corner. Total negative slack and the "
            "count of failing endpoints are summed over the endpoints of each sta.tsv, register and "
            "output checks together.\n",
            table(headers, rows), ""]
    return "\n".join(text)


def worst_paths_table(revision, mode, corner, kinds):
    timing = revision.timing_of(mode, corner)
    if timing is None:
        return None
    rows = []
    for group in GROUPS:
        entries = sorted((entry for entry in timing.entries(kinds) if timing.group_of(entry) == group),
                         key=lambda entry: entry["slack"])[:3]
        for entry in entries:
            rows.append([group, literal(entry["start"]), literal(entry["end"]), ns(entry["slack"])])
        if not entries and group in GROUPS[:5]:
            rows.append([group, NOT_REPORTED, NOT_REPORTED, NOT_REPORTED])
            revision.lack(f"{group} paths in timing/{mode}/{corner}/sta.tsv")
    return table(["Path group", "Start", "End", "Slack (ns)"], rows)


def section_paths(revision, number):
    text = [heading(f"{number}.3 Worst paths by group", "-"),
            "Each endpoint of the sign-off timing is listed with the start of its worst path, and is "
            "grouped by the kinds of that start and end. Endpoints of no other kind, such as clock gate "
            "enables and the pins that a path delay exception ends on, are grouped as other endpoints. "
            "The three worst endpoints of every group are given for setup at the slow corner and for hold at the fast corner, both in functional mode.\n"]
    for title, corner, kinds in (("Setup", "slow_1p08V_125C", SETUP_KINDS), ("Hold", "fast_1p32V_m40C", HOLD_KINDS)):
        body = worst_paths_table(revision, "func", corner, kinds)
        text.append(f"{title} paths at {corner} are listed below.\n")
        text.append(body if body is not None else NOT_REPORTED)
        text.append("")
    return "\n".join(text)


def interface_slack(revision, timing, prefix, kinds, direction):
    if timing is None:
        return NOT_REPORTED
    slacks = []
    for entry in timing.entries(kinds):
        point = entry["start"] if direction == "input" else entry["end"]
        if "/" not in point and point.startswith(prefix) and timing.kind_of(entry["end" if direction == "input" else "start"]) != "other":
            slacks.append(entry["slack"])
    if not slacks:
        check = "hold" if kinds == HOLD_KINDS else "setup"
        where = timing.path.relative_to(revision.run)
        reason = unlisted_inputs(timing, prefix, kinds, check) if direction == "input" else None
        return revision.lack(f"{direction} {check} paths of the {prefix}* ports in {where}", reason)
    return ns(min(slacks))


# sta.tsv keeps only the worst path of each endpoint, so an input whose paths
# all lose to other starts at their endpoints has no row of that check at all.
# The reason is given only where the same file shows the inputs timed.
def unlisted_inputs(timing, prefix, kinds, check):
    def from_inputs(entry):
        return "/" not in entry["start"] and entry["start"].startswith(prefix)

    side = "min" if check == "hold" else "max"
    delayed = any(delay["command"] == "set_input_delay" and delay["side"] in (side, "both")
                  and delay["port"] and delay["port"].startswith(prefix) for delay in timing.port_delays)
    reached = {entry["end"] for entry in timing.slacks if from_inputs(entry)}
    listed = {entry["end"] for entry in timing.entries(kinds)}
    if not delayed or not reached or not reached <= listed or any(map(from_inputs, timing.entries(kinds))):
        return None
    return (f"No {check} path from the {literal(prefix + '*')} inputs is the worst at any endpoint there, and the "
            f"file lists one path per endpoint, so the sign-off report holds no figure. Each of the {len(reached)} "
            f"endpoints that their other paths reach lists its worst {check} path from another start.")


def section_ports(revision, number):
    slow = revision.timing_of("func", "slow_1p08V_125C")
    fast = revision.timing_of("func", "fast_1p32V_m40C")
    period = revision.figure("period_clk_ns")
    rows = []
    for prefix, name in INTERFACES:
        row = [f"{name} ({literal(prefix + '*')})"]
        if slow is None:
            row += [NOT_REPORTED] * 3
        else:
            budget = {}
            for delay in slow.port_delays:
                if delay["port"] and delay["port"].startswith(prefix) and delay["side"] == "max":
                    budget.setdefault(delay["command"], set()).add(delay["value"])
                    budget.setdefault("clock", set()).add(delay["clock"])
            row.append(", ".join(sorted(budget.get("clock", []))) or revision.lack(f"clock of the {prefix}* port delays"))
            for command in ("set_input_delay", "set_output_delay"):
                values = sorted(budget.get(command, []))
                row.append(", ".join(ns(value, 3) for value in values) if values else "none")
        row.append(interface_slack(revision, slow, prefix, SETUP_KINDS, "input"))
        row.append(interface_slack(revision, slow, prefix, SETUP_KINDS, "output"))
        row.append(interface_slack(revision, fast, prefix, HOLD_KINDS, "input"))
        row.append(interface_slack(revision, fast, prefix, HOLD_KINDS, "output"))
        rows.append(row)
    headers = ["Interface", "Clock", "Input delay (ns)", "Output delay (ns)", "Input setup slack",
               "Output setup slack", "Input hold slack", "Output hold slack"]
    skew_rows = []
    check = revision.check("clocks")
    for item in (check or {}).get("items", []):
        if item["name"].startswith("port_skew/func/"):
            skew_rows.append([item["name"].split("/", 2)[2], item["status"], item["text"]])
    text = [heading(f"{number}.4 Port budgets", "-"),
            f"The external delays are those of the functional constraints at a clk period of {ns(period, 2)} ns, "
            "counted from the mean clock arrival at the registers. Setup slacks are at the slow corner and hold "
            "slacks at the fast corner, each the worst over the interface's ports, with the enables of clock "
            "gates counted among the register endpoints. A budget is met where every slack is zero or more.\n",
            table(headers, rows), "",
            "The port registers of each clock lie within the sign-off bar of the mean arrival, as the clocks "
            "check reports below.\n",
            table(["Corner and clock", "Status", "Sign-off text"], skew_rows) if skew_rows
            else revision.lack("port_skew items of the clocks check"), ""]
    return "\n".join(text)


def section_clock(revision, number):
    rows = []
    for corner in CORNER_ORDER:
        timing = revision.timing_of("func", corner)
        for clock in ("clk", "c_clk"):
            mean = revision.figure(f"clock_arrival_{clock}_func_{corner}_ns")
            sinks = timing.sinks.get(clock, {}) if timing else {}
            if not sinks:
                revision.lack(f"{clock} sinks in timing/func/{corner}/sta.tsv")
                rows.append([short_corner(corner), clock, NOT_REPORTED, NOT_REPORTED, NOT_REPORTED,
                             NOT_REPORTED, ns(mean), NOT_REPORTED])
                continue
            latencies = sinks.values()
            reference = timing.references.get(clock)
            rows.append([short_corner(corner), clock, str(len(sinks)), ns(min(latencies)), ns(max(latencies)),
                         ns(max(latencies) - min(latencies)), ns(mean),
                         literal(reference[0]) if reference else revision.lack(f"{clock} reference pin at {corner}")])
    text = [heading(f"{number}.5 Clock tree", "-"),
            "Insertion delay and skew are taken over the register clock pins that sign-off times at each "
            "corner in functional mode, each pin at the midpoint of its early and late arrival. The mean "
            "arrival is the sign-off figure that the port budgets count from, and the reference pin is the "
            "register nearest to it, which the constraints name.\n",
            table(["Corner", "Clock", "Registers", "Earliest (ns)", "Insertion (ns)", "Skew (ns)",
                   "Mean arrival (ns)", "Reference pin"], rows), ""]
    own = revision.own_report("clock_tree_check.rpt")
    if own:
        lines = [line for line in own.read_text().splitlines()
                 if line.startswith(("Clock tree of", "sinks", "insertion delay", "skew", "CLOCK TREE CHECK"))]
        text += ["The project's own clock tree check adds the ten SRAM clock pins, at the slow corner only. "
                 f"Its report, {literal(str(own))}, reads as follows.\n", excerpt(lines)]
    else:
        text += [f"The project's own clock tree check of this layout is {NOT_REPORTED}.\n"]
    slew = revision.figure("clock_slew_ps")
    text += [f"The worst clock pin slew at the typical corner is {ns(slew, 1)} ps.\n"]
    return "\n".join(text)


ELECTRICAL = re.compile(r"^(\d+) pins over; worst (\S+) ([-\d.]+)(?: (\w+))? \(at most ([-\d.]+)\)")


def section_electrical(revision, number):
    rows = []
    for corner in CORNER_ORDER:
        for quantity in ("slew", "capacitance", "fanout"):
            item = revision.item("electrical", f"{quantity}/func/{corner}")
            match = ELECTRICAL.match(item["text"]) if item else None
            if item and not match:
                revision.lack(f"a readable text in electrical/{quantity}/func/{corner}")
            if not match:
                rows.append([short_corner(corner), quantity, NOT_REPORTED, NOT_REPORTED, NOT_REPORTED,
                             NOT_REPORTED, NOT_REPORTED])
                continue
            over, pin, worst, unit, limit = match.groups()
            unit = unit or ""
            rows.append([short_corner(corner), quantity, literal(pin), f"{worst} {unit}".strip(),
                         f"{limit} {unit}".strip(), f"{float(limit) - float(worst):.4g} {unit}".strip(), over])
    text = [heading(f"{number}.6 Slew, capacitance and fanout", "-"),
            "The worst pin of each electrical limit is given with its margin, in functional mode. The shift "
            "mode reads the same pins.\n",
            table(["Corner", "Limit", "Worst pin", "Value", "Limit", "Margin", "Pins over"], rows), ""]
    return "\n".join(text)


def section_power(revision, number):
    names = [("power_mw", "Total (mW)"), ("internal_power_mw", "Internal (mW)"),
             ("switching_power_mw", "Switching (mW)"), ("leakage_power_mw", "Leakage (mW)"),
             ("clock_power_mw", "Clock network (mW)"), ("sequential_power_mw", "Sequential (mW)"),
             ("combinational_power_mw", "Combinational (mW)"), ("macro_power_mw", "SRAMs (mW)"),
             ("workload_ns", "Workload length (ns)"), ("workload_energy_nj", "Workload energy (nJ)")]
    rows = [[label, ns(revision.figure(name), 3)] for name, label in names]
    item = revision.item("power", "total")
    check = revision.check("power") or {}
    notes = [f"Sign-off states: {note}." for note in check.get("notes", [])]
    text = [heading(f"{number}.7 Power on the workload", "-"),
            f"Power is that of the workload run of the testbench on the final netlist with extracted "
            f"parasitics ({item['text'] if item else NOT_REPORTED}). The power check's status is "
            f"{check.get('status', NOT_REPORTED)}.\n",
            table(["Figure", "Value"], rows), "", " ".join(notes), ""]
    return "\n".join(text) + failed_items(check)


def failed_items(check):
    failed = [[item["name"], item["status"], item["text"]] for item in check.get("items", [])
              if item["status"] not in ("pass", "n/a")]
    if not failed:
        return ""
    return "\nThe items that did not pass read as follows.\n\n" + table(["Item", "Status", "Sign-off text"], failed) + "\n"


IR_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def feed_assumption(revision):
    if revision.config.is_file():
        config = tomllib.loads(revision.config.read_text())
        power = config.get("power")
        if power and power.get("sources"):
            parts = []
            for net, points in power["sources"].items():
                parts.append(f"{net} at " + ", ".join(f"({x}, {y}) um on {layer}" for layer, x, y in points))
            return f"The feed points are set in {literal(str(revision.config))}: " + "; ".join(parts) + "."
    check = revision.check("ir") or {}
    if check.get("notes"):
        return ("The configuration names no feed points, so sign-off feeds each net as it states: "
                + "; ".join(check["notes"]) + ".")
    return "The feed assumption is " + revision.lack("feed assumption of the ir check") + "."


def section_ir(revision, number):
    rows = []
    logs = []
    check = revision.check("ir") or {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = IR_TEXT.match(item["text"])
        if not match:
            revision.lack(f"a readable text in ir/{item['name']}")
            rows.append([net, NOT_REPORTED, NOT_REPORTED, NOT_REPORTED, NOT_REPORTED, NOT_REPORTED])
            continue
        percent, limit, millivolts, instance, x, y = match.groups()
        rows.append([net, percent, limit, millivolts, literal(instance), f"({x}, {y})"])
        log = revision.run / "ir" / f"{net}.log"
        if log.is_file():
            logs += [f"{net}: {line.strip()}" for line in log.read_text().splitlines()
                     if line.startswith(("Supply voltage", "Worstcase IR drop", "Average IR drop"))]
        else:
            revision.lack(f"ir/{net}.log")
    if not rows:
        revision.lack("drop items of the ir check")
    text = [heading(f"{number}.8 Static IR drop", "-"),
            "The static drop of each rail at the workload's power is given below, with the instance and "
            "location (um) of the worst drop. " + feed_assumption(revision) + "\n",
            table(["Rail", "Drop (%)", "Limit (%)", "Drop (mV)", "Worst instance", "Location (um)"], rows)
            if rows else NOT_REPORTED, ""]
    if logs:
        text += ["The solver's own lines read as follows.\n", excerpt(logs)]
    return "\n".join(text) + failed_items(check)


def section_changes(revision, number):
    check = revision.check("frozen") or {}
    rows = []
    for name in FROZEN_FIGURES:
        figure = check.get("figures", {}).get(name)
        value = figure.get("value") if isinstance(figure, dict) else figure
        rows.append([name, NOT_REPORTED if value is None else f"{value:g}"])
        if value is None:
            revision.lack(f"figure {name} of the frozen check")
    held = [[item["name"], item["status"], item["text"]] for item in check.get("items", [])]
    if not held:
        revision.lack("items of the frozen check")
    text = [heading(f"{number}.9 Changed instances and frozen items", "-"),
            f"The frozen check compares the final layout with its start and counts the changed instances by "
            f"kind (status {check.get('status', NOT_REPORTED)}).\n",
            table(["Kind", "Count"], rows), "",
            "Each frozen item below held where its status is pass.\n",
            table(["Item", "Status", "Sign-off text"], held) if held else NOT_REPORTED, ""]
    if revision.label == "eco":
        goal_rows = [[item["name"], item["status"], item["text"]]
                     for item in (revision.check("goals") or {}).get("items", [])]
        text += ["The revision's goals read as follows.\n",
                 table(["Goal", "Status", "Sign-off text"], goal_rows) if goal_rows
                 else revision.lack("items of the goals check"), ""]
        own = revision.own_report("eco_changes.rpt")
        if own:
            counts = [line for line in own.read_text().splitlines() if re.search(r"\s{2,}[\d.]+", line)]
            text += [f"The ECO round's own count, {literal(str(own))}, reads as follows.\n", excerpt(counts)]
    else:
        own = revision.own_report("patch_summary.rpt")
        if own:
            counts = [line for line in own.read_text().splitlines() if re.search(r"\s{2,}[\d.]+", line)]
            text += [f"The patch stage's own summary, {literal(str(own))}, reads as follows.\n", excerpt(counts)]
        else:
            revision.lack("the patch stage's patch_summary.rpt")
    return "\n".join(text)


def section_missing(revision, number, index):
    text = [heading(f"{number}.{index} Figures not reported", "-")]
    if revision.missing:
        text.append("The following inputs were looked for and not found, so their figures read "
                    f"\"{NOT_REPORTED}\" above.\n")
        text += [f"- {literal(item)}" + (f". {revision.reasons[item]}" if item in revision.reasons else "")
                 for item in revision.missing]
    else:
        text.append("Every figure of this section was found in the reports.")
    text.append("")
    return "\n".join(text)


# ============================================================================
# Document
# ============================================================================

def revision_section(revision, number, title):
    parts = [heading(f"{number}. {title}", "="),
             section_run(revision, number), section_slack(revision, number), section_paths(revision, number),
             section_ports(revision, number), section_clock(revision, number), section_electrical(revision, number),
             section_power(revision, number), section_ir(revision, number)]
    index = 9
    if revision.label in ("eco", "m1", "eco_m1"):
        parts.append(section_changes(revision, number))
        index = 10
    parts.append(section_missing(revision, number, index))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Write the timing and IR summary of each revision.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--revision", nargs=6, action="append", required=True,
                        metavar=("LABEL", "RUN", "LAYOUT", "CONFIG", "RUN_ID", "COMMIT"))
    arguments = parser.parse_args()

    titles = {"base": "Base revision", "eco": "ECO revision (B stepping)",
              "m1": "Metal revision 1 of the base revision", "eco_m1": "Metal revision 1 of the B stepping",
              "lp": "Low-power revision", "fast": "150 MHz grade", "compact": "Compact derivative",
              "compact_m1": "Metal revision 1 of the compact derivative"}
    sections = []
    for number, fields in enumerate(arguments.revision, start=1):
        revision = Revision(*fields)
        period = revision.report.get("figures", {}).get("period_clk_ns")
        title = titles.get(revision.label, revision.label)
        if period is not None:
            title += f" at {period:g} ns"
        sections.append(revision_section(revision, number, title))

    title = "Digenite-DOP Timing and IR Summary"
    header = [".. " + "-" * 76,
              ".. timing_summary.rst  Timing and IR summary of each revision",
              ".. " + "-" * 76,
              "",
              "=" * len(title),
              title,
              "=" * len(title),
              "",
              "This document is generated by ``scripts/write_summary.py`` (``make summary``) from each "
              "revision's whole sign-off run and the layout's own reports, and is not edited by hand. "
              "Every figure is excerpted from those reports. A figure that no report holds reads "
              f"\"{NOT_REPORTED}\" and is listed at the end of its section.",
              ""]
    Path(arguments.output).write_text("\n".join(header) + "\n" + "\n".join(sections))


if __name__ == "__main__":
    main()
