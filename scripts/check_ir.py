#!/usr/bin/env python3
# ============================================================================
# check_ir.py  --  static IR drop of top and bank together
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from check_power_ratio import bench, trim_saif

LIMIT_MV = 24.0
SCALES = {"workload": 1.25, "bist": 1.0}
SCOPES = {"top": "dsirx_tb/dut", "bank": "dsirx_tb/dut/u_bank0"}


def fail(message):
    print(f"check-ir: {message}")
    print("FAIL")
    sys.exit(1)


# ---- analyze_power_grid text -----------------------------------------------
def read_reports(text):
    drops = {}
    for run, level, net, body in re.findall(r"^IR_RUN (\S+) (\S+) (\S+)\n(.*?)^IR_END", text, re.S | re.M):
        match = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", body, re.M)
        if not match:
            fail(f"{run} {level} {net}: analyze_power_grid gave no worst-case drop")
        drops[(run, level, net)] = 1000.0 * float(match.group(1))
    return drops


def measure(options):
    databases = {"top": options.top_db, "bank": options.bank_db}
    for path in list(databases.values()) + [options.top_sdc, options.bank_sdc, options.harness]:
        if not path or not os.path.isfile(path):
            fail(f"no {path}: IR needs both routed databases and the netlist bench")
    os.makedirs(options.work, exist_ok=True)

    text = ""
    for run in SCALES:
        saif = os.path.join(options.work, f"{run}.saif")
        log = bench(options.harness, run, os.path.join(options.work, f"{run}.log"), [f"+saif={saif}"])
        if "BENCH PASS" not in log or not os.path.isfile(saif):
            fail(f"the {run} run did not pass on the netlist or wrote no SAIF")
        trim_saif(saif)
        for level, database in databases.items():
            environment = dict(os.environ, IR_RUN=run, IR_LEVEL=level, IR_DB=database, IR_SAIF=saif,
                               IR_SCOPE=SCOPES[level], IR_SDC=options.top_sdc if level == "top" else options.bank_sdc,
                               IR_SPEF=(options.top_spef if level == "top" else options.bank_spef) or "")
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", "scripts/check_ir.tcl"],
                                    env=environment, capture_output=True, text=True)
            output = result.stdout + result.stderr
            open(os.path.join(options.work, f"{run}_{level}.log"), "w").write(output)
            if result.returncode != 0 or output.count("IR_END") != 2:
                print(output[-2000:])
                fail(f"analyze_power_grid did not finish on the {level} at the {run} run")
            text += output
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", help="judge saved check_ir.tcl output instead of running")
    parser.add_argument("--harness")
    parser.add_argument("--top-db")
    parser.add_argument("--bank-db")
    parser.add_argument("--top-sdc")
    parser.add_argument("--bank-sdc")
    parser.add_argument("--top-spef")
    parser.add_argument("--bank-spef")
    parser.add_argument("--work")
    options = parser.parse_args()

    if options.reports:
        if not os.path.isfile(options.reports):
            fail(f"no reports {options.reports}")
        text = open(options.reports).read()
    else:
        text = measure(options)
    drops = read_reports(text)

    print(f"{'run':<9} {'rail':<5} {'top (mV)':>9} {'bank (mV)':>10} {'scale':>6} {'drop (mV)':>10} {'limit':>7}")
    misses = 0
    for run, scale in SCALES.items():
        for net in ("VDD", "VSS"):
            top, bank = drops.get((run, "top", net)), drops.get((run, "bank", net))
            if top is None or bank is None:
                fail(f"no drop of {net} at the {run} run on both levels")
            drop = scale * (top + bank)
            print(f"{run:<9} {net:<5} {top:>9.2f} {bank:>10.2f} {scale:>6.2f} {drop:>10.2f} {LIMIT_MV:>7.1f}")
            if drop > LIMIT_MV:
                misses += 1

    print("")
    if misses:
        fail(f"{misses} rails above {LIMIT_MV:.0f} mV")
    print(f"check-ir: every rail within {LIMIT_MV:.0f} mV with the top and a bank added")
    print("PASS")


if __name__ == "__main__":
    main()
