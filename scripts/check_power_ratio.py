#!/usr/bin/env python3
# ============================================================================
# check_power_ratio.py  --  idle and partial power against full load
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

LIMITS = {"idle": 0.15, "partial": 0.55}
WINDOWS = {"partial": ("partial_start_ns", "partial_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
RUNS = ("workload", "partial", "idle")


def fail(message):
    print(f"check-power-ratio: {message}")
    print("FAIL")
    sys.exit(1)


# ---- report_power text -----------------------------------------------------
def read_reports(text):
    """Standard-cell power (total less macros) of each run, in mW."""
    power = {}
    for run, body in re.findall(r"^POWER_RUN (\S+)\n(.*?)^POWER_END", text, re.S | re.M):
        groups = {}
        for line in body.splitlines():
            words = line.split()
            if len(words) >= 5 and words[0] in ("Total", "Macro"):
                try:
                    groups[words[0]] = float(words[4])
                except ValueError:
                    fail(f"{run}: cannot read '{line.strip()}'")
        if set(groups) != {"Total", "Macro"}:
            fail(f"{run}: report_power has no Total or Macro line")
        power[run] = 1000.0 * (groups["Total"] - groups["Macro"])
    return power


# ---- bench runs and SAIF windows -------------------------------------------
def bench(harness, run, log, extra):
    command = ["timeout", "1800", harness, f"+test={run}", "+period_ns=7.5"] + extra
    with open(log, "w") as output:
        subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    return open(log).read()


def passed(log):
    return "\nBENCH PASS" in "\n" + log


# Verilator writes the bench's packages as further top instances, which
# OpenSTA does not read, so only the bench's own tree is kept. Verilator also
# counts the duration and the time at 0 from the start of the run, even when
# the dump begins later, so a window gets its own length.
def trim_saif(path, length_ps=None):
    text = open(path).read()
    start = text.find("\n (INSTANCE dsirx_tb\n")
    if start < 0:
        fail(f"{path} holds no dsirx_tb")
    depth = 0
    for end in range(text.index("(", start), len(text)):
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        if depth == 0:
            break
    header = text[:text.find("\n (INSTANCE")]
    text = header + text[start:end + 1] + "\n)\n"
    if length_ps is not None:
        text = re.sub(r"\(DURATION \d+\)", f"(DURATION {length_ps})", text, count=1)

        def net(match):
            t1, tz, tx = int(match.group(2)), int(match.group(3)), int(match.group(4))
            return f"(T0 {max(0, length_ps - t1 - tz - tx)}) (T1 {t1}) (TZ {tz}) (TX {tx})"
        text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", net, text)
    open(path, "w").write(text)


# The power and IR checks share one folder of runs. A run is made again
# only when the bench is newer than its last complete pass.
def activity(harness, run, folder):
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, f"{run}.log")
    saif = os.path.join(folder, f"{run}.saif")
    done = os.path.join(folder, f"{run}.done")
    if os.path.isfile(done) and os.path.getmtime(done) > os.path.getmtime(harness):
        return open(log_path).read(), saif
    for path in (done, saif):
        if os.path.exists(path):
            os.remove(path)

    log = bench(harness, run, log_path, [] if run in WINDOWS else [f"+saif={saif}"])
    if not passed(log):
        fail(f"the {run} run did not pass on the netlist ({log_path})")
    length_ps = None
    if run in WINDOWS:
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", log, re.M))
        start, end = (figures.get(name) for name in WINDOWS[run])
        if start is None or end is None:
            fail(f"the {run} run printed no window")
        extra = [f"+saif={saif}", f"+saif_from_ns={start}", f"+saif_to_ns={end}"]
        window_log = bench(harness, run, os.path.join(folder, f"{run}_saif.log"), extra)
        if "SAIF_WINDOW" not in window_log:
            fail(f"the {run} run did not reach the end of its window")
        length_ps = int(round((float(end) - float(start)) * 1000))
    if not os.path.isfile(saif):
        fail(f"the {run} run wrote no SAIF")
    trim_saif(saif, length_ps)
    open(done, "w").write(f"{run}\n")
    return log, saif


def measure(options):
    for path in options.netlists + [options.spef, options.sdc, options.harness]:
        if not os.path.isfile(path):
            fail(f"no {path}: power needs the routed netlist, its parasitics and the netlist bench")
    for block in options.blocks:
        if not os.path.isfile(block.split("=", 1)[1]):
            fail(f"no parasitics {block}")
    os.makedirs(options.work, exist_ok=True)

    reports = ""
    for run in RUNS:
        log, saif = activity(options.harness, run, options.activity)
        environment = dict(os.environ, POWER_RUN=run, POWER_NETLISTS=" ".join(options.netlists),
                           POWER_TOP=options.top, POWER_SPEF=options.spef, POWER_BLOCKS=" ".join(options.blocks),
                           POWER_SDC=options.sdc, POWER_SAIF=saif)
        result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "4", "scripts/power_run.tcl"],
                                env=environment, capture_output=True, text=True)
        output = result.stdout + result.stderr
        open(os.path.join(options.work, f"{run}_power.log"), "w").write(output)
        if result.returncode != 0 or "POWER_END" not in output:
            print(output[-2000:])
            fail(f"power of the {run} run could not be computed")
        reports += output
    return reports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", help="judge saved power_run.tcl output instead of running")
    parser.add_argument("--harness")
    parser.add_argument("--top", default="dsirx")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--work")
    parser.add_argument("--activity", help="folder of bench runs shared with the IR check")
    parser.add_argument("netlists", nargs="*")
    options = parser.parse_args()

    if options.reports:
        if not os.path.isfile(options.reports):
            fail(f"no reports {options.reports}")
        text = open(options.reports).read()
    else:
        if not (options.harness and options.spef and options.sdc and options.work and options.activity
                and options.netlists):
            fail("the netlists, parasitics, constraints, bench and work folders must be given")
        text = measure(options)

    power = read_reports(text)
    for run in RUNS:
        if run not in power:
            fail(f"no power for the {run} run")
    if power["workload"] <= 0.0:
        fail("full-load power is not positive")

    print(f"{'run':<10} {'cells (mW)':>11} {'of full load':>13} {'limit':>7}")
    misses = 0
    for run in RUNS:
        ratio = power[run] / power["workload"]
        limit = LIMITS.get(run)
        limit_text = f"{100 * limit:.0f}%" if limit else ""
        print(f"{run:<10} {power[run]:>11.3f} {100 * ratio:>12.1f}% {limit_text:>7}")
        if limit and ratio > limit:
            misses += 1

    print("")
    if misses:
        fail(f"{misses} low-power runs above their share of full-load power")
    print("check-power-ratio: idle and partial update within their shares of full load")
    print("PASS")


if __name__ == "__main__":
    main()
