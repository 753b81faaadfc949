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
RUNS = ("workload", "partial", "idle")

# Every run prints FIGURE <run>_start_ns once reset, the reset frame and any
# change of power mode are over, and <run>_end_ns when its traffic has
# drained. Its SAIF window opens a settle time after the first.
SETTLE_NS = 1000
WINDOW_RULE = f"from <run>_start_ns + {SETTLE_NS} ns to <run>_end_ns of the bench"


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


def read_conditions(text):
    """Window and clock sources of each run, where the text holds them."""
    windows = {run: (int(start), int(end)) for run, start, end in re.findall(r"^POWER_WINDOW (\S+) (\d+) (\d+)$",
                                                                            text, re.M)}
    clocks = {}
    for run, clock, source, frequency in re.findall(r"^POWER_CLOCK (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        clocks.setdefault(run, []).append((clock, source, float(frequency)))
    return windows, clocks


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


def window(run, log):
    """SAIF window of a run in ns, or None for a run traced whole."""
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", log, re.M))
    start, end = figures.get(f"{run}_start_ns"), figures.get(f"{run}_end_ns")
    if start is None or end is None:
        return None
    start, end = int(start) + SETTLE_NS, int(end)
    if end <= start:
        fail(f"the {run} run's window {start} to {end} ns is empty")
    return start, end


# The power and IR checks share one folder of runs. A run is made again
# when the bench is newer than its last complete pass or its window moved.
# The first pass finds the window, and the second traces it.
def activity(harness, run, folder):
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, f"{run}.log")
    saif = os.path.join(folder, f"{run}.saif")
    done = os.path.join(folder, f"{run}.done")
    if os.path.isfile(done) and os.path.getmtime(done) > os.path.getmtime(harness):
        log = open(log_path).read()
        if passed(log) and open(done).read() == f"{run} {window(run, log)}\n":
            return log, saif
    for path in (done, saif):
        if os.path.exists(path):
            os.remove(path)

    log = bench(harness, run, log_path, [])
    if not passed(log):
        fail(f"the {run} run did not pass on the netlist ({log_path})")
    span = window(run, log)
    if run in RUNS and not span:
        fail(f"the {run} run printed no {run}_start_ns and {run}_end_ns")
    extra = [f"+saif={saif}"]
    if span:
        extra += [f"+saif_from_ns={span[0]}", f"+saif_to_ns={span[1]}"]
    trace_log = bench(harness, run, os.path.join(folder, f"{run}_saif.log"), extra)
    if span and "SAIF_WINDOW" not in trace_log:
        fail(f"the {run} run did not reach the end of its window")
    if not span and not passed(trace_log):
        fail(f"the traced {run} run did not pass on the netlist")
    if not os.path.isfile(saif):
        fail(f"the {run} run wrote no SAIF")
    trim_saif(saif, 1000 * (span[1] - span[0]) if span else None)
    open(done, "w").write(f"{run} {span}\n")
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
        start, end = window(run, log)
        reports += f"POWER_WINDOW {run} {start} {end}\n"
        environment = dict(os.environ, POWER_RUN=run, POWER_NETLISTS=" ".join(options.netlists),
                           POWER_TOP=options.top, POWER_SPEF=options.spef, POWER_BLOCKS=" ".join(options.blocks),
                           POWER_SDC=options.sdc, POWER_SAIF=saif, POWER_WORK=options.work)
        result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(options.threads),
                                 "scripts/power_run.tcl"], env=environment, capture_output=True, text=True)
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
    parser.add_argument("--threads", type=int, default=4)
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

    windows, clocks = read_conditions(text)
    print(f"window: {WINDOW_RULE}")
    for run in RUNS:
        if run in windows:
            start, end = windows[run]
            print(f"{run:<10} {start:>9} to {end:>9} ns ({(end - start) / 1000:.1f} us)")
    for run in RUNS:
        for clock, source, frequency in clocks.get(run, []):
            if frequency == 0.0:
                print(f"{run:<10} {clock} left undefined, because its source {source} does not toggle in the window")
    print("")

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
