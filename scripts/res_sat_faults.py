#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# res_sat_faults.py  Faulty RES_SAT copies against their tests
# ----------------------------------------------------------------------------

import argparse
import pathlib
import shutil
import subprocess
import sys

# Name, file, good text, faulty text, tests that must fail on the copy
FAULTS = [
    ("unqualified", "rtl/dop_clean.v",
     "assign res_sat_set = update_clip_s6 & dest_write;",
     "assign res_sat_set = update_clip_s6;",
     ["res_sat_held"]),
    ("unregistered", "rtl/dop_clean.v",
     "assign res_sat_set = update_clip_s6 & dest_write;",
     "assign res_sat_set = update_clip & dest_write;",
     ["res_sat_first"]),
    ("last_pass_dropped", "rtl/dop_clean.v",
     "assign res_sat_set = update_clip_s6 & dest_write;",
     "assign res_sat_set = update_clip_s6 & dest_write & (iteration != max_iter);",
     ["res_sat_i"]),
    ("i_only", "rtl/dop_clean_datapath.v",
     "assign update_clip = ~fits_i | ~fits_q;",
     "assign update_clip = ~fits_i;",
     ["res_sat_q"]),
    ("q_only", "rtl/dop_clean_datapath.v",
     "assign update_clip = ~fits_i | ~fits_q;",
     "assign update_clip = ~fits_q;",
     ["res_sat_i"]),
    ("limit_included", "rtl/dop_clean_datapath.v",
     "assign update_clip = ~fits_i | ~fits_q;",
     "assign update_clip = ($signed(sum_i) >= 8388607) | ($signed(sum_i) <= -8388608)"
     " | ($signed(sum_q) >= 8388607) | ($signed(sum_q) <= -8388608);",
     ["res_sat_limit"]),
    ("not_sticky", "rtl/dop_ctrl_regs.v",
     "flags <= (flags & ~flag_clear) | flag_set;",
     "flags <= {res_sat_set, (flags[6:1] & ~flag_clear[6:1]) | flag_set[6:1]};",
     ["res_sat_flag"]),
    ("clear_ignored", "rtl/dop_ctrl_regs.v",
     "wire [7:1] flag_clear = write_status ? access_wdata[7:1] : 7'd0;",
     "wire [7:1] flag_clear = write_status ? {1'b0, access_wdata[6:1]} : 7'd0;",
     ["res_sat_flag"]),
    ("cleared_by_zero", "rtl/dop_ctrl_regs.v",
     "wire [7:1] flag_clear = write_status ? access_wdata[7:1] : 7'd0;",
     "wire [7:1] flag_clear = write_status ? {1'b1, access_wdata[6:1]} : 7'd0;",
     ["res_sat_flag"]),
    ("control_reset_clears", "rtl/dop_ctrl_regs.v",
     "flags <= (flags & ~flag_clear) | flag_set;",
     "flags <= ((flags & ~flag_clear) | flag_set) & {ctrl_active, 6'h3F};",
     ["res_sat_flag"]),
    ("main_reset_keeps", "rtl/dop_ctrl_regs.v",
     "flags <= 7'd0;",
     "flags[6:1] <= 6'd0;",
     ["res_sat_flag"]),
    ("not_read", "rtl/dop_ctrl_regs.v",
     "read_value <= {24'd0, flags, busy};",
     "read_value <= {25'd0, flags[6:1], busy};",
     ["res_sat_i"]),
]

# The same edit on each level's copy, for the flag module test
CLEAR_WINS = ("rtl/dop_ctrl_regs.v",
              "flags <= (flags & ~flag_clear) | flag_set;",
              "flags <= (flags | flag_set) & ~flag_clear;")

BENCH_FILES  = ["tb/dop_model.sv", "tb/dop_tb.sv"]
MODULE_TEST  = "tests/ctrl_regs_flags_tb.sv"
MODULE_PASS  = "CTRL REGS FLAGS PASS"


def sources(folder):
    return sorted(str(path) for path in (folder / "rtl").glob("*.v"))


def simulate(args, folder, files, top, plusargs, log):
    list_file = log.with_suffix(".f")
    list_file.write_text("\n".join(files + args.models.split()) + "\n")
    command = args.simulate.replace("{files}", str(list_file)).replace("{top}", top).replace("{plusargs}", plusargs)
    result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            stdin=subprocess.DEVNULL, text=True)
    log.write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


def bench_run(args, folder, test, log):
    files = sources(folder) + [str(folder / name) for name in BENCH_FILES]
    status, lines = simulate(args, folder, files, "dop_tb", f"+test={test} +period_ns={args.period}", log)
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    finding = next((line.strip() for line in lines if "MISMATCH" in line), f"exit {status}")
    return passed, finding


def module_run(args, folder, flags, log):
    files = [MODULE_TEST] + sources(folder)
    status, lines = simulate(args, folder, files, "ctrl_regs_flags_tb", f"+flags={flags}", log)
    passed = status == 0 and any(line.startswith(MODULE_PASS) for line in lines)
    finding = next((line.strip() for line in lines if line.startswith("ERROR")), f"exit {status}")
    return passed, finding


def faulty_copy(source, target, edit):
    path, good, faulty = edit
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for part in ("rtl", "tb"):
        shutil.copytree(source / part, target / part)
    text = (target / path).read_text()
    if text.count(good) != 1:
        sys.exit(f"{path} holds '{good}' {text.count(good)} times, not once")
    (target / path).write_text(text.replace(good, faulty))


def main():
    parser = argparse.ArgumentParser(description="Runs faulty copies of the RES_SAT logic against their tests")
    parser.add_argument("sources", help="patched sources of the level with RES_SAT (rtl/ and tb/)")
    parser.add_argument("base_sources", help="patched sources of the level without it")
    parser.add_argument("out_dir")
    parser.add_argument("--models", default="", help="cell and SRAM models")
    parser.add_argument("--period", default="7.5", help="clk period of the bench runs in ns")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {plusargs}")
    args = parser.parse_args()
    source, base, out = pathlib.Path(args.sources), pathlib.Path(args.base_sources), pathlib.Path(args.out_dir)
    (out / "good").mkdir(parents=True, exist_ok=True)
    errors = 0

    # Good RTL
    for test in sorted({test for fault in FAULTS for test in fault[4]}):
        passed, finding = bench_run(args, source, test, out / "good" / f"{test}.log")
        print(f"{'PASS' if passed else 'FAIL'}  good RTL, {test}" + ("" if passed else f": {finding}"))
        errors += not passed
    for folder, flags in ((source, 7), (base, 6)):
        passed, finding = module_run(args, folder, flags, out / "good" / f"module_{flags}.log")
        print(f"{'PASS' if passed else 'FAIL'}  good RTL, flag module test with {flags} flags"
              + ("" if passed else f": {finding}"))
        errors += not passed

    # Faulty copies
    for name, path, good, faulty, tests in FAULTS:
        faulty_copy(source, out / name, (path, good, faulty))
        for test in tests:
            passed, finding = bench_run(args, out / name, test, out / name / f"{test}.log")
            print(f"{'FAIL' if passed else 'PASS'}  {name}, {test} "
                  + ("passes" if passed else f"fails: {finding}"))
            errors += passed
    for folder, flags in ((source, 7), (base, 6)):
        copy = out / f"clear_wins_{flags}"
        faulty_copy(folder, copy, CLEAR_WINS)
        passed, finding = module_run(args, copy, flags, copy / "module.log")
        print(f"{'FAIL' if passed else 'PASS'}  clear_wins, flag module test with {flags} flags "
              + ("passes" if passed else f"fails: {finding}"))
        errors += passed

    if errors:
        print(f"RES_SAT FAULTS FAIL: {errors} runs against expectation")
        sys.exit(1)
    print(f"RES_SAT FAULTS PASS: {len(FAULTS) + 2} faulty copies fail their tests, the good RTL passes them")


if __name__ == "__main__":
    main()
