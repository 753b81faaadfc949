#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py  --  scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

MAX_CHAIN = 600
EXTRA_BITS = 200
SHIFT_PERIOD_NS = 50
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"check-scan-shift: {message}")
    print("FAIL")
    sys.exit(1)


# ---- netlist ---------------------------------------------------------------
def read_modules(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            ports = {}
            for port in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", body, re.M):
                direction, msb, lsb, port_name = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports[port_name] = (direction, width)
            cells = {}
            for instance in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
                cell = instance.group(1)
                if cell not in KEYWORDS:
                    cells[cell] = cells.get(cell, 0) + 1
            modules[name] = (ports, cells, body)
    return modules


def scan_flops(modules, name):
    ports, cells, body = modules[name]
    total = 0
    for cell, count in cells.items():
        if cell.startswith("sg13g2_sdf"):
            total += count
        elif cell in modules:
            total += count * scan_flops(modules, cell)
    return total


# ---- testbench -------------------------------------------------------------
# Every clock runs at the shift rate, every reset is held off, and every other
# input is 0. The bench prints scan_in and scan_out once a cycle, 1 ns after
# the new scan_in, so that a chain of L flops shows its input L cycles later.
def write_bench(path, top, ports, cycles):
    chains = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  logic shift_clk = 1'b0;")
    lines.append(f"  logic [{chains - 1}:0] scan_in = '0;")
    lines.append(f"  wire  [{chains - 1}:0] scan_out;")
    lines.append("")
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} shift_clk = !shift_clk;")
    lines.append("")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            lines.append(f"  wire [{width - 1}:0] open_{name};")
            value = f"open_{name}"
        elif re.fullmatch(r"(\w+_)?clk", name):
            value = "shift_clk"
        elif re.fullmatch(r"(\w+_)?rst_n", name) or name in ("scan_en", "test_mode"):
            value = f"{width}'b" + "1" * width
        else:
            value = f"{width}'b0"
        connections.append(f"    .{name} ({value})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge shift_clk);")
    words = ", ".join(["$urandom()"] * ((chains + 31) // 32))
    lines.append(f"      scan_in = {{{words}}};")
    lines.append("      #1;")
    lines.append('      $display("SHIFT %b %b", scan_in, scan_out);')
    lines.append("    end")
    lines.append("    $finish(0);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


# ---- chains ----------------------------------------------------------------
# The simulation has two states, so the length of a chain is the one lag at
# which the output repeats the random input bit for bit.
def chain_length(applied, observed):
    """Lag at which the output repeats the input, or a reason why none does."""
    for lag in range(len(observed) - EXTRA_BITS // 2):
        if observed[lag:] == applied[:len(observed) - lag]:
            return lag, ""
    return None, f"pattern broken, no lag up to {len(observed) - EXTRA_BITS // 2} cycles repeats the input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--models", required=True, help="cell models that Verilator can run, in one argument")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_modules(options.netlists)
    if options.top not in modules:
        fail(f"no module {options.top} in {' '.join(options.netlists)}")
    ports, cells, body = modules[options.top]
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            fail(f"{options.top} has no port {name}")
    flops = scan_flops(modules, options.top)

    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = options.models.split() + [
        f"{sram}/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        f"{sram}/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for path in models:
        if not os.path.isfile(path):
            fail(f"no cell model {path}")

    os.makedirs(options.work, exist_ok=True)
    bench = os.path.join(options.work, "scan_shift_tb.sv")
    objects = os.path.join(options.work, "obj")
    program = os.path.join(objects, "scan_shift")
    cycles = MAX_CHAIN + EXTRA_BITS
    write_bench(bench, options.top, ports, cycles)

    # Verilator, unlike Icarus, lets no bit race through a zero-delay clock
    # tree into the next flop of a chain.
    compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
                       "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift", "-j", "4",
                       "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", bench] + options.netlists + models
    log = os.path.join(options.work, "build.log")
    if os.path.exists(program):
        os.remove(program)
    with open(log, "w") as output:
        result = subprocess.run(compile_command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(program):
        errors = [line for line in open(log) if line.startswith("%Error")]
        print("".join(errors[:20]))
        fail("the netlist does not compile")
    try:
        result = subprocess.run([program], capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {options.timeout} s")
    rows = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("SHIFT ")]
    if result.returncode != 0 or len(rows) != cycles:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"simulation stopped after {len(rows)} of {cycles} cycles")

    # Bit strings print MSB first, so chain i is column width-1-i.
    width = ports["scan_in"][1]
    failures = 0
    stitched = 0
    print(f"{'chain':>5} {'flops':>6}  result")
    for chain in range(width):
        column = width - 1 - chain
        applied = "".join(row[0][column] for row in rows)
        observed = "".join(row[1][column] for row in rows)
        length, reason = chain_length(applied, observed)
        if length is None and f"scan_in[{chain}]" not in body:
            reason = f"scan_in[{chain}] drives nothing in the netlist"
        if length is None:
            print(f"{chain:>5} {'-':>6}  {reason}")
            failures += 1
        elif length > MAX_CHAIN:
            print(f"{chain:>5} {length:>6}  longer than {MAX_CHAIN}")
            failures += 1
            stitched += length
        else:
            print(f"{chain:>5} {length:>6}  shifts")
            stitched += length

    print(f"\n{width} chains, {stitched} flops shifted, {flops} scan flops in {options.top}")
    if failures:
        fail(f"{failures} of {width} chains fail")
    if stitched != flops:
        fail(f"{flops - stitched} scan flops are on no chain")
    print(f"check-scan-shift: every chain shifts, none above {MAX_CHAIN} flops")
    print("PASS")


if __name__ == "__main__":
    main()
