#!/usr/bin/env python3
# ============================================================================
# check_pin_order.py  --  top pin order against the neighbours' port lists
# ============================================================================

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")
COLUMNS = ["port", "edge", "layer", "x_um", "y_um", "order"]


def fail(message):
    print(f"check-pin-order: {message}")
    print("FAIL")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ---- neighbour port lists --------------------------------------------------
# The grammar of the pin placement: one name a line, or name[a:b] for bits
# a to b in that order; '#' starts a comment line.
def read_port_list(path, prefix):
    names = []
    for number, line in enumerate(read_lines(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        bus = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+):(\d+)\]", line)
        if bus:
            base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            names += [f"{prefix}{base}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", line):
            names.append(prefix + line)
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not names:
        fail(f"{path}: no ports")
    return names


# ---- pin table -------------------------------------------------------------
def read_table(path):
    ports = {}
    header = False
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS and not header:
            header = True
            continue
        if len(fields) != len(COLUMNS) or fields[1] not in EDGES:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            x, y, order = float(fields[3]), float(fields[4]), int(fields[5])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        if fields[0] in ports:
            fail(f"{path}:{number}: port {fields[0]} is listed twice")
        ports[fields[0]] = {"edge": fields[1], "layer": fields[2], "x": x, "y": y, "order": order}
    if not header:
        fail(f"{path}: no header line '{' '.join(COLUMNS)}'")
    if not ports:
        fail(f"{path}: no ports")
    return ports


def edge_sequence(ports, edge):
    """The edge's ports by their order, which must count 1, 2, ... along it."""
    names = sorted((name for name in ports if ports[name]["edge"] == edge), key=lambda name: ports[name]["order"])
    along = "x" if edge in ("north", "south") else "y"
    for index, name in enumerate(names):
        if ports[name]["order"] != index + 1:
            fail(f"{edge} edge: {name} has order {ports[name]['order']}, expected {index + 1}")
        if index and ports[name][along] <= ports[names[index - 1]][along]:
            fail(f"{edge} edge: {name} (order {index + 1}) does not lie beyond {names[index - 1]}")
    return names


def compare_run(found, expected, label):
    for index, (name, wanted) in enumerate(zip(found, expected)):
        if name != wanted:
            fail(f"{label}: position {index + 1} holds {name} where the list has {wanted} (out of order)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--edge", default="south")
    parser.add_argument("--west-list", required=True, help="port list that runs from the west end")
    parser.add_argument("--west-prefixes", required=True, help="its prefixes, west to east, comma separated")
    parser.add_argument("--east-list", required=True, help="port list that runs to the east end")
    parser.add_argument("--east-prefixes", required=True, help="its prefixes, west to east, comma separated")
    options = parser.parse_args()

    west_prefixes = options.west_prefixes.split(",")
    east_prefixes = options.east_prefixes.split(",")
    west = [name for prefix in west_prefixes for name in read_port_list(options.west_list, prefix)]
    east = [name for prefix in east_prefixes for name in read_port_list(options.east_list, prefix)]
    ports = read_table(options.table)
    print(f"table {options.table}: {len(ports)} ports")
    print(f"{options.west_list}: {len(west)} ports as {', '.join(west_prefixes)}")
    print(f"{options.east_list}: {len(east)} ports as {', '.join(east_prefixes)}")

    # ---- both sides hold the same ports ------------------------------------
    listed = set(west) | set(east)
    if len(listed) != len(west) + len(east):
        fail("a port appears twice in the lists")
    missing = [name for name in west + east if name not in ports]
    if missing:
        fail(f"{len(missing)} listed ports are not in the layout: {', '.join(missing[:8])}")
    prefixes = tuple(west_prefixes + east_prefixes)
    unlisted = sorted(name for name in ports if name.startswith(prefixes) and name not in listed)
    if unlisted:
        fail(f"{len(unlisted)} layout ports are in no list: {', '.join(unlisted[:8])}")
    astray = [name for name in west + east if ports[name]["edge"] != options.edge]
    if astray:
        fail(f"{len(astray)} listed ports are not on the {options.edge} edge: {', '.join(astray[:8])}")

    # ---- order along the edge ----------------------------------------------
    for edge in EDGES:
        edge_sequence(ports, edge)
    sequence = edge_sequence(ports, options.edge)
    compare_run(sequence[:len(west)], west, f"{options.edge} edge from the west end")
    compare_run(sequence[len(sequence) - len(east):], east, f"{options.edge} edge to the east end")
    between = sequence[len(west):len(sequence) - len(east)]

    first, last = ports[west[0]], ports[east[-1]]
    print(f"{options.edge} edge: {len(sequence)} ports, {west[0]} at x = {first['x']:.2f} um to {east[-1]} "
          f"at x = {last['x']:.2f} um")
    print(f"  orders 1 to {len(west)}: {', '.join(west_prefixes)} in the list's order")
    print(f"  orders {len(west) + 1} to {len(west) + len(between)}: {len(between)} other ports "
          f"({between[0]} to {between[-1]})" if between else "  no other ports between the lists")
    print(f"  orders {len(sequence) - len(east) + 1} to {len(sequence)}: {', '.join(east_prefixes)} "
          f"in the list's order")
    print("PASS")


if __name__ == "__main__":
    main()
