#!/usr/bin/env python3
# ============================================================================
# check_fifo_reset.py  --  port reset against CDC FIFO SRAM write pins
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

YOSYS_TIMEOUT = 900

# Word-level and gate-level flops and latches of Yosys, with their
# asynchronous inputs. Every other internal cell is logic.
SEQUENTIAL = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (), "$ff": (), "$dlatch": (),
    "$adff": ("ARST",), "$adffe": ("ARST",), "$adlatch": ("ARST",),
    "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"), "$dlatchsr": ("SET", "CLR"), "$sr": ("SET", "CLR"),
}
GATE_LEVEL_ASYNC = (("$_DFFSRE_", ("S", "R")), ("$_DFFSR_", ("S", "R")), ("$_DLATCHSR_", ("S", "R")),
                    ("$_SR_", ("S", "R")), ("$_ALDFFE_", ("L", "AD")), ("$_ALDFF_", ("L", "AD")),
                    ("$_SDFFCE_", ()), ("$_SDFFE_", ()), ("$_SDFF_", ()), ("$_DFFE_", ()), ("$_DFF_", ()),
                    ("$_DLATCH_", ()), ("$_FF_", ()))
MEMORY_STATE = ("$mem", "$mem_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2")
MEMORY_READ = ("$memrd", "$memrd_v2")

# Cells whose output bit i depends on input bit i alone
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$mux", "$pmux", "$bwmux", "$buf"}


def fail(message):
    print(f"check-fifo-reset: {message}")
    print("FAIL")
    sys.exit(1)


# ---- kit libraries ---------------------------------------------------------
# Clock gate cells and their pins, from the Liberty attributes
def read_clock_gates(paths):
    gates = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        text = open(path, errors="replace").read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            if "clock_gating_integrated_cell" not in chunk:
                continue
            name = re.match(r'\s*"?([\w$]+)', chunk).group(1)
            roles = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', chunk):
                body = chunk[pin.end():]
                following = re.search(r"\bpin\s*\(", body)
                body = body[:following.start()] if following else body
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
                    if re.search(rf"\b{role}\s*:\s*\"?true", body):
                        roles[role] = pin.group(1)
            if len(roles) != 3:
                fail(f"clock gate {name} in {path}: cannot tell its clock, enable and output pins")
            gates[name] = (roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"],
                           roles["clock_gate_out_pin"])
    return gates


# ---- elaboration -----------------------------------------------------------
def elaborate(options):
    os.makedirs(options.work, exist_ok=True)
    netlist = os.path.join(options.work, "flat.json")
    log = os.path.join(options.work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    for path in options.files:
        if not os.path.isfile(path):
            fail(f"no source file {path}")
    commands = [f"read_liberty -lib {path}" for path in options.macro_liberty]
    commands += [f"read_liberty -ignore_miss_func {path}" for path in options.cell_liberty]
    commands += [f"read_liberty -lib -ignore_redef {path}" for path in options.cell_liberty]
    commands += [f"read_slang -D SYNTHESIS --keep-hierarchy --top {options.top} {' '.join(options.files)}",
                 f"hierarchy -check -top {options.top}",
                 "proc",
                 "flatten -scopename",
                 "opt_clean",
                 f"write_json {netlist}"]
    script = os.path.join(options.work, "elaborate.ys")
    with open(script, "w") as stream:
        stream.write("\n".join(commands) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                                timeout=YOSYS_TIMEOUT)
    except FileNotFoundError:
        fail("yosys is not installed")
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {YOSYS_TIMEOUT} s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"yosys could not elaborate {options.top} (see {log})")
    design = json.load(open(netlist))
    if options.top not in design["modules"]:
        fail(f"no module {options.top} in the elaborated design")
    return design


# ---- netlist graph ---------------------------------------------------------
class Netlist:
    def __init__(self, design, top, clock_gates):
        self.module = design["modules"][top]
        self.blackboxes = {name: module for name, module in design["modules"].items()
                           if module["attributes"].get("blackbox")}
        self.clock_gates = clock_gates
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.unknown = []
        self.clock_of = {}
        self.fanout_of = {}

        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.ports[bit] = (name, index, port["direction"])
                    if port["direction"] == "input":
                        self.drivers[bit] = ("port", name, index)

        for name, cell in self.module["cells"].items():
            directions = self.directions(name, cell)
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))

        self.names = {}
        # A bit is named after its least hidden and shallowest net, which is
        # the register itself for a flop output.
        for name, net in sorted(self.module["netnames"].items(),
                                key=lambda item: (item[1].get("hide_name", 0), item[0].count("$"),
                                                  item[0].count("."), item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    offset = net.get("offset", 0)
                    self.names[bit] = (name, index + offset, len(net["bits"]) > 1)

    # Instance path of a cell, from its hdlname or its flattened name
    def scope(self, name):
        cell = self.module["cells"][name]
        if "hdlname" in cell["attributes"]:
            return tuple(cell["attributes"]["hdlname"].split(" ")[:-1])
        parts = re.sub(r"^\$flatten", "", name).split(".")
        return tuple(part.lstrip("\\") for part in parts[:-1])

    def inside(self, name, instance):
        return self.scope(name)[:len(instance)] == instance

    def directions(self, name, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        module = self.blackboxes.get(cell["type"])
        if module is None:
            self.unknown.append((name, cell["type"]))
            return {}
        return {pin: port["direction"] for pin, port in module["ports"].items()}

    def kind(self, cell):
        kind = cell["type"]
        if kind in MEMORY_STATE:
            return "state"
        if kind in SEQUENTIAL or gate_level(kind) is not None:
            return "flop"
        if kind in MEMORY_READ:
            return "logic" if not int(cell["parameters"].get("CLK_ENABLE", "0"), 2) else "state"
        if kind in self.clock_gates:
            return "gate"
        if kind == "$scopeinfo":
            return "scope"
        if kind.startswith("$"):
            return "logic"
        return "box"

    # Inputs of a logic cell that output bit `index` of `pin` depends on
    def logic_inputs(self, cell, pin, index):
        connections = cell["connections"]
        directions = cell["port_directions"]
        inputs = [(name, bits) for name, bits in connections.items() if directions.get(name) == "input"]
        kind = cell["type"]
        # The stored words come from clocked write ports, so an unclocked
        # read adds only its address and enable.
        if kind in MEMORY_READ:
            return [bit for name, bits in inputs if name in ("ADDR", "EN") for bit in bits]
        if kind not in BITWISE:
            return [bit for _, bits in inputs for bit in bits]
        width = len(connections[pin])
        chosen = []
        for name, bits in inputs:
            if name == "S" and kind != "$bwmux":
                chosen += bits
            elif kind == "$pmux" and name == "B":
                chosen += bits[index::width]
            elif index < len(bits):
                chosen.append(bits[index])
            elif bits and cell["parameters"].get(f"{name}_SIGNED", "0").strip("0"):
                chosen.append(bits[-1])
        return chosen

    def async_pins(self, cell):
        if cell["type"] in SEQUENTIAL:
            return SEQUENTIAL[cell["type"]]
        return gate_level_async(cell)

    def flop_clock(self, name):
        if name not in self.clock_of:
            connections = self.module["cells"][name]["connections"]
            pin = next((pin for pin in ("CLK", "C", "EN", "E") if pin in connections), None)
            bit = connections[pin][0] if pin else None
            self.clock_of[name] = self.clock_source(bit)[0] if isinstance(bit, int) else None
        return self.clock_of[name]

    # Output bits of a logic cell that an input bit reaches
    def fanout(self, name, bit):
        if name not in self.fanout_of:
            cell = self.module["cells"][name]
            table = {}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for index, out_bit in enumerate(bits):
                    for in_bit in self.logic_inputs(cell, pin, index):
                        table.setdefault(in_bit, []).append(out_bit)
            self.fanout_of[name] = table
        return self.fanout_of[name].get(bit, [])

    # Clock source of a flop or macro pin: the input port behind clock gates
    # and logic with one varying input. Returns the port and the gates passed.
    def clock_source(self, bit):
        gates = []
        for _ in range(64):
            driver = self.drivers.get(bit)
            if driver is None:
                return None, gates
            if driver[0] == "port":
                return driver[1], gates
            cell = self.module["cells"][driver[1]]
            kind = self.kind(cell)
            if kind == "gate":
                clock_pin, _, _ = self.clock_gates[cell["type"]]
                gates.append(driver[1])
                bit = cell["connections"][clock_pin][0]
            elif kind == "logic":
                varying = [item for item in self.logic_inputs(cell, driver[2], driver[3]) if isinstance(item, int)]
                if len(varying) != 1:
                    return None, gates
                bit = varying[0]
            else:
                return None, gates
        return None, gates


def gate_level(kind):
    for prefix, pins in GATE_LEVEL_ASYNC:
        if kind.startswith(prefix):
            return pins
    return None


# A plain gate-level flop or latch with a third letter in its name has an
# asynchronous reset or set on R.
def gate_level_async(cell):
    pins = gate_level(cell["type"])
    if pins == () and cell["type"].startswith(("$_DFF_", "$_DFFE_", "$_DLATCH_")) and "R" in cell["connections"]:
        return ("R",)
    return pins or ()


# ---- reset reach -----------------------------------------------------------
# Every net that a reset port reaches through logic and through the
# asynchronous inputs of flops on the given clock, and the flops whose
# asynchronous inputs it reaches.
def reset_reach(netlist, port, clock):
    bits = [bit for bit, (name, _, _) in netlist.ports.items() if name == port]
    reached = set(bits)
    cleared = set()
    while bits:
        bit = bits.pop()
        for name, pin, _ in netlist.loads.get(bit, []):
            cell = netlist.module["cells"][name]
            kind = netlist.kind(cell)
            outputs = []
            if kind == "logic":
                outputs = netlist.fanout(name, bit)
            elif kind == "flop" and pin in netlist.async_pins(cell):
                cleared.add(name)
                if netlist.flop_clock(name) == clock:
                    outputs = cell["connections"]["Q"]
            for out_bit in outputs:
                if isinstance(out_bit, int) and out_bit not in reached:
                    reached.add(out_bit)
                    bits.append(out_bit)
    return cleared


# ---- combinational cone ----------------------------------------------------
# Flop output bits that reach a pin bit through logic alone
def flop_cone(netlist, bit):
    found = set()
    seen = {bit}
    bits = [bit]
    while bits:
        current = bits.pop()
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] == "port":
            continue
        cell = netlist.module["cells"][driver[1]]
        kind = netlist.kind(cell)
        if kind == "flop" and driver[2] == "Q":
            found.add((driver[1], driver[3], current))
        elif kind == "logic":
            for item in netlist.logic_inputs(cell, driver[2], driver[3]):
                if isinstance(item, int) and item not in seen:
                    seen.add(item)
                    bits.append(item)
    return found


def ranges(indices):
    indices = sorted(set(indices))
    parts = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        parts.append(f"{previous}:{start}" if previous != start else f"{start}")
        if index is not None:
            start = previous = index
    return ",".join(parts)


def grouped(bits, netlist):
    groups = {}
    for bit in bits:
        if bit in netlist.names:
            name, index, vector = netlist.names[bit]
            groups.setdefault(name, []).append(index if vector else None)
        else:
            groups.setdefault(f"net {bit}", []).append(None)
    text = []
    for name, indices in sorted(groups.items()):
        numbered = [index for index in indices if index is not None]
        text.append(f"{name}[{ranges(numbered)}]" if numbered else name)
    return ", ".join(text)


# ---- one FIFO --------------------------------------------------------------
def check_fifo(netlist, fifo, resets):
    instance = tuple(fifo.split("."))
    cells = netlist.module["cells"]

    # SRAMs and their write-side pins
    srams = {}
    for name, cell in sorted(cells.items()):
        if not netlist.inside(name, instance) or netlist.kind(cell) != "box":
            continue
        ports = netlist.blackboxes[cell["type"]]["ports"]
        pins = [pin for pin, port in ports.items() if pin.startswith("A_") and port["direction"] == "input"]
        if pins:
            srams[name] = sorted(pins)
    if not srams:
        fail(f"{fifo}: no SRAM macro with write-side (A_) inputs")
    for name, pins in srams.items():
        missing = [pin for pin in ("A_CLK", "A_ADDR", "A_MEN", "A_WEN", "A_DIN") if pin not in pins]
        if missing:
            fail(f"{fifo}: SRAM {name} has no pin {', '.join(missing)}")

    # write clock and its gate
    sources = set()
    gates = set()
    for name in srams:
        source, passed = netlist.clock_source(cells[name]["connections"]["A_CLK"][0])
        sources.add(source)
        gates.update(passed)
    if len(sources) != 1 or None in sources:
        fail(f"{fifo}: cannot trace the SRAMs' A_CLK to one clock port (found {sorted(map(str, sources))})")
    clock = sources.pop()

    # Port reset of the write clock's domain: the reset port that clears or
    # sets flops on that clock asynchronously. A flop on another clock stops
    # the trace, so a core flop that holds a port in reset does not count.
    owners = []
    cleared_by = {}
    for reset in resets:
        if not any(name == reset for name, _, _ in netlist.ports.values()):
            fail(f"no reset port {reset} on the top")
        cleared = reset_reach(netlist, reset, clock)
        on_clock = [name for name in cleared if netlist.flop_clock(name) == clock]
        if on_clock:
            owners.append(reset)
            cleared_by[reset] = cleared
    if len(owners) != 1:
        fail(f"{fifo}: cannot trace the reset of its write side ({clock}) to one reset port "
             f"(found {', '.join(owners) or 'none'})")
    reset = owners[0]
    cleared = cleared_by[reset]
    in_fifo = sorted(name for name in cleared if netlist.inside(name, instance))
    print(f"{fifo}: write clock {clock}, write clock gate {', '.join(sorted(gates)) or 'none'}, "
          f"port reset {reset}")
    print(f"{fifo}: {len(cleared)} flop cells cleared or set by {reset} asynchronously, {len(in_fifo)} in the FIFO")

    # pins to keep clear of those flops
    targets = []
    for name, pins in srams.items():
        for pin in pins:
            targets += [(name, pin, index, bit) for index, bit in enumerate(cells[name]["connections"][pin])]
    for name in gates:
        _, enable_pin, _ = netlist.clock_gates[cells[name]["type"]]
        targets += [(name, enable_pin, 0, cells[name]["connections"][enable_pin][0])]
    print(f"{fifo}: {len(srams)} SRAMs ({', '.join(srams)}), {len(targets)} write-side pin bits checked")

    faults = {}
    for name, pin, index, bit in targets:
        if not isinstance(bit, int):
            continue
        for flop, _, flop_bit in flop_cone(netlist, bit):
            if flop in cleared:
                faults.setdefault(flop_bit, set()).add((name, pin, index))
    by_flop = {}
    for flop_bit, pins in faults.items():
        key = tuple(sorted({(name, pin) for name, pin, _ in pins}))
        by_flop.setdefault(key, []).append(flop_bit)
    for pins, bits in sorted(by_flop.items(), key=lambda item: grouped(item[1], netlist)):
        print(f"{fifo}: {grouped(bits, netlist)} (cleared by {reset}) drives "
              f"{'; '.join(f'{name} {pin}' for name, pin in pins)} through logic alone")
    return len(faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--fifo-module", default="cdc_fifo")
    parser.add_argument("--reset", action="append", required=True, help="a reset port of the top")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--cell-liberty", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    clock_gates = read_clock_gates(options.cell_liberty)
    if not clock_gates:
        fail("no clock gate cell in the cell Liberty files")
    design = elaborate(options)
    netlist = Netlist(design, options.top, clock_gates)
    if netlist.unknown:
        fail(f"cells of unknown type: {', '.join(f'{name} ({kind})' for name, kind in netlist.unknown[:5])}")

    fifos = sorted(name for name, cell in netlist.module["cells"].items()
                   if cell["type"] == "$scopeinfo"
                   and cell["attributes"].get("module", "").split("$")[0] == options.fifo_module)
    if not fifos:
        fail(f"no instance of {options.fifo_module} in {options.top}")
    print(f"{len(fifos)} instances of {options.fifo_module}: {', '.join(fifos)}")

    faults = sum(check_fifo(netlist, fifo, options.reset) for fifo in fifos)
    if faults:
        print(f"check-fifo-reset: {faults} flop bits cleared by a port reset drive FIFO SRAM write pins "
              "or a write clock gate enable")
        print("FAIL")
        sys.exit(1)
    print("check-fifo-reset: no flop cleared by a port reset drives a FIFO SRAM write pin or write clock gate "
          "enable through logic alone")
    print("PASS")


if __name__ == "__main__":
    main()
