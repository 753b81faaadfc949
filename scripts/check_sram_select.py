#!/usr/bin/env python3
# ============================================================================
# check_sram_select.py  --  SRAM selects in the idle and partial runs
# ============================================================================

import argparse
import os
import sys


def fail(message):
    print(f"check-sram-select: {message}")
    print("FAIL")
    sys.exit(1)


# ---- run log ---------------------------------------------------------------
def read_run(path):
    if not os.path.isfile(path):
        fail(f"no run log {path}")
    names = None
    changes = []
    figures = {}
    passed = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "SRAM_PINS":
                names = words[1:]
            elif words[0] == "SRAM_SELECT":
                changes.append((float(words[1]), words[2][::-1]))
            elif words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        if line.strip() == "BENCH PASS":
            passed = True
        if "BENCH FAIL" in line:
            passed = False
    if not passed:
        fail(f"{path}: the bench did not pass, so its activity is not judged")
    if names is None or not changes:
        fail(f"{path}: no SRAM selects were recorded")
    if any(len(bits) != len(names) for time, bits in changes):
        fail(f"{path}: a select line does not match the {len(names)} pins")
    return names, changes, figures


def selected_in(names, changes, start, end, wanted):
    """Time each wanted pin spends high (or unknown) between start and end."""
    found = {}
    for index, (time, bits) in enumerate(changes):
        until = changes[index + 1][0] if index + 1 < len(changes) else end
        low, high = max(time, start), min(until, end)
        if high < low or (high == low and until > time):
            continue
        for bit, name in enumerate(names):
            if wanted(name) and bits[bit] != "0":
                first, total = found.get(name, (low, 0.0))
                found[name] = (min(first, low), total + high - low)
    return found


# ---- windows ---------------------------------------------------------------
def judge(label, path, start_figure, end_figure, wanted, rule):
    names, changes, figures = read_run(path)
    for figure in (start_figure, end_figure):
        if figure not in figures:
            fail(f"{path}: the bench printed no FIGURE {figure}")
    start, end = figures[start_figure], figures[end_figure]
    if end <= start:
        fail(f"{path}: empty window {start:.0f} to {end:.0f} ns")
    checked = [name for name in names if wanted(name)]
    found = selected_in(names, changes, start, end, wanted)
    print(f"{label}: {start:.0f} to {end:.0f} ns, {len(checked)} select pins, {rule}")
    for name, (first, total) in sorted(found.items()):
        print(f"  {name:<36} selected {total:9.1f} ns, first at {first:.1f} ns")
    return len(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True)
    parser.add_argument("--partial", required=True)
    options = parser.parse_args()

    stopped = ("u_fifo_b.", "u_bank2.", "u_bank3.")
    misses = judge("idle", options.idle, "idle_start_ns", "idle_end_ns",
                   lambda name: True, "none may be selected")
    misses += judge("partial", options.partial, "partial_start_ns", "partial_end_ns",
                    lambda name: name.startswith(stopped), "none in FIFO B or banks 2 and 3")

    print("")
    if misses:
        fail(f"{misses} SRAM select pins high inside a low-power window")
    print("check-sram-select: no SRAM selected in idle, none of port B's in partial update")
    print("PASS")


if __name__ == "__main__":
    main()
