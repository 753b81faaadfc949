#!/usr/bin/env python3
# ============================================================================
# bist_report.py  --  BIST run on the final netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from power_report import describe, table

PERIOD_NS = 7.5
RUN_TIMEOUT = 900

# March C- on 256 words: one write a word in the first element, a read and
# a write in each of the next four, and a read in the last.
WORDS = 256
READS = 5 * WORDS
WRITES = 5 * WORDS

# The two passes of the sequencer, as the specification orders them
PASSES = (("u_fifo_a.u_sram_lo", "u_fifo_a.u_sram_hi", "u_bank0.u_sram_even", "u_bank1.u_sram_even",
           "u_bank2.u_sram_even", "u_bank3.u_sram_even"),
          ("u_fifo_b.u_sram_lo", "u_fifo_b.u_sram_hi", "u_bank0.u_sram_odd", "u_bank1.u_sram_odd",
           "u_bank2.u_sram_odd", "u_bank3.u_sram_odd"))
SIGNALS = ("bist_start", "bist_done", "bist_fail", "ppia_rst_sync", "ppib_rst_sync")


def fail(message):
    print(f"bist-netlist: {message}")
    print("FAIL")
    sys.exit(1)


def run_bench(options):
    command = [options.harness, "+test=bist", f"+period_ns={PERIOD_NS}"]
    if options.fault:
        command += [f"+bist_fault={options.fault}", f"+bist_fault_value={options.fault_value}"]
    try:
        with open(options.log, "w") as output:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"the bist run ran past {RUN_TIMEOUT} s")
    return command, open(options.log).read()


def read_states(log):
    if not re.search(rf"^BIST_PINS {' '.join(SIGNALS)}$", log, re.M):
        fail("the run names no BIST pins, so the netlist bench holds no BIST probe")
    states = []
    for time, cycle, bits in re.findall(r"^BIST_STATE (\S+) (\d+) ([01xz ]+)$", log, re.M):
        values = bits.split()
        if len(values) != len(SIGNALS):
            fail(f"cannot read the BIST pins at {time} ns: {bits}")
        states.append((float(time), int(cycle), dict(zip(SIGNALS, ({"1": True, "0": False}.get(value)
                                                                    for value in values)))))
    if not states:
        fail("the run printed no BIST pin states")
    return states


def read_srams(log):
    srams = {}
    pattern = (r"^BIST_SRAM (\S+) pass (\d+) (\S+) (\S+) (\S+) cycles (\d+) selected (\d+) reads (\d+) "
               r"writes (\d+) addresses (\d+)$")
    for name, count, start, end, state, *figures in re.findall(pattern, log, re.M):
        srams.setdefault(name, []).append(dict(count=int(count), start=float(start), end=float(end), state=state,
                                               cycles=int(figures[0]), selected=int(figures[1]),
                                               reads=int(figures[2]), writes=int(figures[3]),
                                               addresses=int(figures[4])))
    return srams


def first_edge(states, signal, value, after=-1.0):
    for time, cycle, state in states:
        if time > after and state[signal] == value:
            return time, cycle
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="the run that the netlists come from")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", help="SRAM whose read data bit 17 is held stuck")
    parser.add_argument("--fault-value", type=int, default=0)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    for path in [options.harness] + options.netlists:
        if not os.path.isfile(path):
            fail(f"no {path}: the BIST record needs the final netlists and their bench")
    os.makedirs(os.path.dirname(options.log) or ".", exist_ok=True)
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)

    command, log = run_bench(options)
    states = read_states(log)
    srams = read_srams(log)
    problems = []

    # ---- planted fault -----------------------------------------------------
    fault = re.search(r"^BIST_FAULT (.+)$", log, re.M)
    if options.fault and not (fault and fault.group(1).startswith(f"{options.fault} ")):
        fail(f"the fault on {options.fault} was not planted")
    if fault and not options.fault:
        fail(f"a fault was planted without being asked for: {fault.group(1)}")

    # ---- BIST port ---------------------------------------------------------
    start = first_edge(states, "bist_start", True)
    if not start:
        fail("bist_start never rose")
    for time, _, state in states:
        if time >= start[0] and None in state.values():
            problems.append(f"a BIST pin or port reset is unknown at {time:.3f} ns")
    done = first_edge(states, "bist_done", True, start[0])
    if not done:
        problems.append("bist_done never rose after bist_start")
    raised = first_edge(states, "bist_fail", True, start[0])
    if raised:
        problems.append(f"bist_fail rose at {raised[0]:.3f} ns, cycle {raised[1] - start[1]} of the BIST"
                        + (f", with {fault.group(1)}" if fault else ""))

    # ---- SRAMs -------------------------------------------------------------
    rows = []
    for number, names in enumerate(PASSES, 1):
        for name in names:
            passes = srams.get(name, [])
            if len(passes) != 1:
                problems.append(f"{name} ran {len(passes)} BIST passes, not one")
                continue
            test = passes[0]
            rows.append([name, number, f"{test['start']:.3f}", f"{test['end']:.3f}", test["cycles"], test["selected"],
                         test["reads"], test["writes"], test["addresses"]])
            expected = (READS + WRITES, READS, WRITES, WORDS)
            found = (test["selected"], test["reads"], test["writes"], test["addresses"])
            if test["state"] != "ended" or found != expected:
                problems.append(f"{name} made {found[0]} accesses ({found[1]} reads, {found[2]} writes) on "
                                f"{found[3]} words, {test['state']}, not the March C- {expected[0]} on {WORDS}")
    unknown = sorted(set(srams) - {name for names in PASSES for name in names})
    if unknown:
        fail(f"BIST ran on unknown SRAMs {unknown}")
    for number, names in enumerate(PASSES, 1):
        ends = [srams[name][0]["end"] for name in names if len(srams.get(name, [])) == 1]
        later = [srams[name][0]["start"] for later_names in PASSES[number:] for name in later_names
                 if len(srams.get(name, [])) == 1]
        if ends and later and min(later) < max(ends):
            problems.append(f"pass {number + 1} began before pass {number} had ended")

    # ---- port domains in reset -----------------------------------------------
    tested = [test for tests in srams.values() for test in tests]
    first_test = min((test["start"] for test in tested), default=start[0])
    last_test = max((test["end"] for test in tested), default=start[0])
    hold_end = done[0] if done else last_test
    resets = []
    for signal in ("ppia_rst_sync", "ppib_rst_sync"):
        asserted = first_edge(states, signal, False, start[0] - 0.001)
        released = first_edge(states, signal, True, asserted[0]) if asserted else None
        if not asserted or asserted[0] > first_test or (released and released[0] < hold_end):
            problems.append(f"{signal} is not held low from the first SRAM test to bist_done")
        resets.append([signal, f"{asserted[0]:.3f}" if asserted else "never",
                       f"{asserted[1] - start[1]}" if asserted else "",
                       f"{released[0]:.3f}" if released else "after the run",
                       f"{released[1] - done[1]}" if released and done else ""])

    # ---- bench ---------------------------------------------------------------
    bench_done = re.search(r"bist_done after (\d+) cycles", log)
    bench_pass = re.search(r"^BENCH PASS$", log, re.M)
    if not bench_pass:
        verdict = re.search(r"^BENCH FAIL.*$", log, re.M)
        problems.append(verdict.group(0) if verdict else "the bench stopped without a verdict")

    # ---- record --------------------------------------------------------------
    text = "\n".join(["DSIRX BIST on the final netlist", "",
                      "Generated by make bist-netlist (scripts/bist_report.py).", "",
                      f"Run           {options.label}",
                      f"Netlists      {describe(options.netlists[0])}"]
                     + [f"              {describe(netlist)}" for netlist in options.netlists[1:]]
                     + [f"Bench         {describe(options.harness)}",
                        "              tb/dsirx_tb.sv with scripts/bist_probe.sv bound in, Verilator, kit SRAM models,",
                        "              cells modelled from the typical Liberty",
                        f"Command       {' '.join(command)}",
                        f"Log           {options.log}", ""]) + "\n"
    if fault:
        text += f"Fault planted: {fault.group(1)}, released at bist_done.\n\n"

    text += "BIST pins and port reset synchronizer outputs at each change (1 is high):\n\n"
    event_rows = [[f"{time:.3f}", cycle, *["x" if state[signal] is None else int(state[signal]) for signal in SIGNALS]]
                  for time, cycle, state in states]
    text += table(event_rows, ["time (ns)", "core cycle", *SIGNALS], ">>>>>>>")

    text += (f"\nbist_start rose at {start[0]:.3f} ns (core cycle {start[1]})"
             + (f" and bist_done at {done[0]:.3f} ns, {done[1] - start[1]} cycles later" if done else "")
             + (f".\nThe bench counts {bench_done.group(1)} cycles from its start edge to bist_done.\n"
                if bench_done else ".\n"))

    text += "\nEach SRAM's BIST pass (BIST_EN high), counted on its BIST clock:\n\n"
    text += table(rows, ["SRAM", "pass", "from (ns)", "to (ns)", "cycles", "selected", "reads", "writes", "words"],
                  "<>>>>>>>>")

    text += "\nPort domains held in reset (synchronizer output low), in core cycles after bist_start and bist_done:\n\n"
    text += table(resets, ["reset", "low from (ns)", "after start", "high from (ns)", "after done"], "<>>>>")

    text += "\n"
    if problems:
        text += "".join(f"Failed: {problem}.\n" for problem in problems)
    else:
        text += (f"bist_fail stayed low, all twelve SRAMs ran March C- ({READS + WRITES} accesses on {WORDS} words) "
                 "in two passes,\nboth port domains were in reset from before the first SRAM test until after "
                 "bist_done, and the bench passed.\n")
    with open(options.out, "w") as stream:
        stream.write(text)
    print(text)
    print(f"bist-netlist: record written to {options.out}")
    if problems:
        fail(problems[0])
    print("PASS")


if __name__ == "__main__":
    main()
