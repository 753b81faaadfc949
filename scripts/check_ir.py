#!/usr/bin/env python3
# ============================================================================
# check_ir.py  --  static IR drop of top and bank together
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from check_power_ratio import activity

LIMIT_MV = 24.0
SCALES = {"workload": 1.25, "bist": 1.0}
MODES = {"workload": "func", "bist": "bist"}
SHARES = {"top": 1.0 / 1.6, "bank": 0.6 / 1.6}
DESIGN_SCOPE = "dsirx_tb/dut/u_netlist"
BANK_SCOPES = " ".join(f"{DESIGN_SCOPE}/u_bank{index}" for index in range(4))


def fail(message):
    print(f"check-ir: {message}")
    print("FAIL")
    sys.exit(1)


# ---- analyze_power_grid text -----------------------------------------------
def read_reports(text):
    drops = {}
    for run, level, net, body in re.findall(r"^IR_RUN (\S+) (\S+) (\S+)[^\n]*\n(.*?)^IR_END", text, re.S | re.M):
        match = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", body, re.M)
        if not match:
            fail(f"{run} {level} {net}: analyze_power_grid gave no worst-case drop")
        drops[(run, level, net)] = 1000.0 * float(match.group(1))
    return drops


def bank_powers(text, run):
    return dict(re.findall(rf"^IR_POWER {run} (u_bank\d+) (\S+)", text, re.M))


def analyze(options, run, level, saif, extra):
    sdc = (options.top_sdc if level == "top" else options.bank_sdc).replace("%", MODES[run])
    if level == "top":
        extra = dict(extra, IR_TAPS=options.top_taps)
    environment = dict(os.environ, IR_RUN=run, IR_LEVEL=level, IR_SAIF=saif, IR_SDC=sdc, **extra,
                       IR_DB=options.top_db if level == "top" else options.bank_db,
                       IR_SCOPES=DESIGN_SCOPE if level == "top" else BANK_SCOPES,
                       IR_SPEF=(options.top_spef if level == "top" else options.bank_spef) or "")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", "scripts/check_ir.tcl"],
                            env=environment, capture_output=True, text=True)
    output = result.stdout + result.stderr
    open(os.path.join(options.work, f"{run}_{level}.log"), "w").write(output)
    if result.returncode != 0 or output.count("IR_END") != 2:
        print(output[-2000:])
        fail(f"analyze_power_grid did not finish on the {level} at the {run} run")

    # A cell whose supply pins are on no net draws no current in the grid
    # analysis, so the grid's total power must match the timer's.
    expected = max(float(value) for value in re.findall(rf"^IR_POWER {run} \S+ (\S+)", output, re.M))
    expected += sum(float(entry.split("=")[1]) for entry in extra.get("IR_MACRO_POWER", "").split())
    for grid in re.findall(r"^Total power\s*:\s*(\S+) W", output, re.M):
        if float(grid) < 0.99 * expected:
            fail(f"the {level}'s grid carries {1000 * float(grid):.1f} mW of {1000 * expected:.1f} mW at the "
                 f"{run} run, so some cells draw no current")
    return output


def measure(options, levels):
    paths = [options.harness]
    for level in levels:
        paths += [options.top_db, options.top_taps] if level == "top" else [options.bank_db]
        sdc = options.top_sdc if level == "top" else options.bank_sdc
        paths += [sdc.replace("%", mode) for mode in MODES.values()]
    for path in paths:
        if not path or not os.path.isfile(path):
            fail(f"no {path}: IR needs the routed databases and the netlist bench")
    os.makedirs(options.work, exist_ok=True)

    text = ""
    for run in SCALES:
        log, saif = activity(options.harness, run, options.activity)
        bank_text = analyze(options, run, "bank", saif, {})
        text += bank_text
        if "top" in levels:
            powers = bank_powers(bank_text, run)
            if len(powers) != 4:
                fail(f"the bank level gave the power of {len(powers)} of 4 banks at the {run} run")
            macro_power = " ".join(f"{instance}={power}" for instance, power in sorted(powers.items()))
            text += analyze(options, run, "top", saif, {"IR_MACRO_POWER": macro_power})
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", help="judge saved check_ir.tcl output instead of running")
    parser.add_argument("--bank-only", action="store_true", help="judge the bank against its share alone")
    parser.add_argument("--harness")
    parser.add_argument("--top-db")
    parser.add_argument("--bank-db")
    parser.add_argument("--top-sdc", help="constraints of the top, % standing for the mode")
    parser.add_argument("--bank-sdc", help="constraints of the bank, % standing for the mode")
    parser.add_argument("--top-taps", help="the flow's list of the top's supply taps, its feed points")
    parser.add_argument("--top-spef")
    parser.add_argument("--bank-spef")
    parser.add_argument("--work")
    parser.add_argument("--activity", help="folder of bench runs shared with the power check")
    options = parser.parse_args()
    levels = ("bank",) if options.bank_only else ("top", "bank")

    if options.reports:
        if not os.path.isfile(options.reports):
            fail(f"no reports {options.reports}")
        text = open(options.reports).read()
    else:
        if not (options.work and options.activity):
            fail("the work and activity folders must be given")
        text = measure(options, levels)
    drops = read_reports(text)

    for run in SCALES:
        powers = bank_powers(text, run)
        if powers:
            print(f"{run}: bank power " + ", ".join(f"{name} {1000 * float(value):.2f} mW"
                                                    for name, value in sorted(powers.items())))

    misses = 0
    if options.bank_only:
        limit = SHARES["bank"] * LIMIT_MV
        print(f"{'run':<9} {'rail':<5} {'bank (mV)':>10} {'scale':>6} {'drop (mV)':>10} {'share':>7}")
        for run, scale in SCALES.items():
            for net in ("VDD", "VSS"):
                bank = drops.get((run, "bank", net))
                if bank is None:
                    fail(f"no drop of {net} at the {run} run on the bank")
                print(f"{run:<9} {net:<5} {bank:>10.2f} {scale:>6.2f} {scale * bank:>10.2f} {limit:>7.1f}")
                if scale * bank > limit:
                    misses += 1
        print("")
        if misses:
            fail(f"{misses} rails of the bank above its share of {limit:.1f} mV")
        print(f"check-ir: every rail of the bank within its share of {limit:.1f} mV")
        print("PASS")
        return

    print(f"{'run':<9} {'rail':<5} {'top (mV)':>9} {'bank (mV)':>10} {'scale':>6} {'drop (mV)':>10} {'limit':>7}")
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
