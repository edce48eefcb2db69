#!/usr/bin/env python3
"""Die pin map from the top's DEF"""

import argparse
import hashlib
import os
import re
import sys

EDGES = ("north", "east", "south", "west")
EDGE_ORDER = {"north": "west to east", "east": "north to south", "south": "west to east", "west": "north to south"}
SUPPLY_USES = ("POWER", "GROUND")
BUS = re.compile(r"^(.*)\[(\d+)\]$")

failures = []


def fail(message):
    failures.append(message)
    print(f"pin_map: FAIL  {message}")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_def(path):
    units, die, declared, statements = None, None, None, []
    with open(path) as text:
        inside = False
        pending = ""
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not inside:
                if match := re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", stripped):
                    units = int(match.group(1))
                elif stripped.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                    if len(points) != 2:
                        fail(f"line {number}: the die area is not a rectangle: {stripped}")
                    else:
                        (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                        die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif match := re.match(r"^PINS (\d+) ;$", stripped):
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped == "END PINS":
                inside = False
                if pending.strip():
                    fail(f"the pin statement before line {number} has no closing ';': {pending.strip()[:60]}")
                break
            pending += " " + stripped
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                statements.append((number, statement.strip()))
    if inside:
        fail("the PINS section has no END PINS")
    return units, die, declared, statements


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def parse_pin(number, statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"line {number}: not a pin statement: {statement[:60]}")
        return None
    pin = {"name": tokens[1], "line": number, "use": "SIGNAL", "direction": "", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            fail(f"line {number}: pin {pin['name']}: unexpected '{token}'")
            return None
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] not in ("(", ")"):
                    numbers.append(int(tokens[index]))
                index += 1
            if len(numbers) != 4:
                fail(f"line {number}: pin {pin['name']}: layer {layer} shape is not a rectangle")
                return None
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["shapes"].append((layer, numbers))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4]
            index += 5
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["place"] = (x, y, orient)
        else:
            fail(f"line {number}: pin {pin['name']}: '+ {keyword}' is not read by this script")
            return None
    return pin


def shape_boxes(pin, port):
    x, y, orient = port["place"]
    boxes = []
    for layer, (ax, ay, bx, by) in port["shapes"]:
        (px, py), (qx, qy) = transform(ax, ay, orient), transform(bx, by, orient)
        boxes.append((layer, (x + min(px, qx), y + min(py, qy), x + max(px, qx), y + max(py, qy))))
    return boxes


def touched_edges(box, die):
    edges = []
    if box[3] == die[3]:
        edges.append("north")
    if box[2] == die[2]:
        edges.append("east")
    if box[1] == die[1]:
        edges.append("south")
    if box[0] == die[0]:
        edges.append("west")
    return edges


def group_runs(pins):
    runs = []
    for pin in pins:
        match = BUS.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = runs[-1] if runs else None
        if (last and bit is not None and last["base"] == base and last["layer"] == pin["layer"]
                and last["direction"] == pin["direction"] and abs(bit - last["bits"][-1]) == 1
                and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
            last["bits"].append(bit)
            last["centres"].append(pin["along"])
        else:
            runs.append({"base": base, "bits": [bit], "layer": pin["layer"], "direction": pin["direction"],
                         "centres": [pin["along"]]})
    return runs


def run_name(run):
    if run["bits"][0] is None:
        return run["base"]
    if len(run["bits"]) == 1:
        return f"{run['base']}[{run['bits'][0]}]"
    return f"{run['base']}[{run['bits'][0]}:{run['bits'][-1]}]"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def microns(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Write the die pin map of the top from its DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", default="", help="names the layout in the header, for example a commit")
    arguments = parser.parse_args()

    # Read the outline and the pin statements
    if not os.path.isfile(arguments.def_path) or os.path.getsize(arguments.def_path) == 0:
        print(f"pin_map: FAIL  {arguments.def_path} is missing or empty")
        return 1
    print(f"pin_map: reading {arguments.def_path}")
    units, die, declared, statements = read_def(arguments.def_path)
    if units is None:
        fail("the DEF has no UNITS DISTANCE MICRONS line")
    if die is None:
        fail("the DEF has no DIEAREA")
    if declared is None:
        fail("the DEF has no PINS section")
    if failures:
        return 1
    pins = [pin for pin in (parse_pin(number, statement) for number, statement in statements) if pin]
    if len(statements) != declared:
        fail(f"the PINS section declares {declared} pins and holds {len(statements)}")
    print(f"pin_map: die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, "
          f"{len(pins)} pins")

    # Sort every signal pin onto its edge
    by_edge = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        unplaced = [port for port in pin["ports"] if port["place"] is None]
        if not pin["ports"] or unplaced:
            fail(f"pin {pin['name']} (statement ending at line {pin['line']}) is not placed")
            continue
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin)
            continue
        shapes = [box for port in pin["ports"] for box in shape_boxes(pin, port)]
        if len(shapes) != 1:
            fail(f"pin {pin['name']} has {len(shapes)} shapes, and the map takes exactly one for a signal pin")
            continue
        layer, box = shapes[0]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail(f"pin {pin['name']} on {layer} reaches outside the die")
            continue
        edges = touched_edges(box, die)
        if len(edges) != 1:
            where = "no edge" if not edges else " and ".join(edges)
            fail(f"pin {pin['name']} on {layer} at ({microns((box[0] + box[2]) / 2, units)}, "
                 f"{microns((box[1] + box[3]) / 2, units)}) touches {where}")
            continue
        edge = edges[0]
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        along = centre_x if edge in ("north", "south") else centre_y
        by_edge[edge].append({"name": pin["name"], "layer": layer, "direction": pin["direction"].lower(),
                              "along": along})

    # Order each edge and fold buses into ranges
    tables = {}
    for edge in EDGES:
        descending = edge in ("east", "west")
        by_edge[edge].sort(key=lambda pin: -pin["along"] if descending else pin["along"])
        tables[edge] = group_runs(by_edge[edge])
        print(f"pin_map: {edge} edge, {len(by_edge[edge])} pins in {len(tables[edge])} rows")
    for pin in supplies:
        layers = sorted({layer for port in pin["ports"] for layer, _ in port["shapes"]})
        print(f"pin_map: supply pin {pin['name']}, shapes on {', '.join(layers)}")
    if failures:
        print(f"pin_map: {len(failures)} faults, {arguments.out} not written")
        return 1

    # Write the map
    digest = checksum(arguments.def_path)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    shown = os.path.relpath(os.path.abspath(arguments.def_path), root)
    if shown.startswith(".."):
        shown = os.path.basename(arguments.def_path)
    layout = f", layout {arguments.layout}" if arguments.layout else ""
    out = [f".. Generated by scripts/pin_map.py from {shown} (sha256 {digest}{layout}). Do not edit.", ""]
    signal_count = sum(len(pins) for pins in by_edge.values())
    out += [f"The die outline is ({microns(die[0], units)}, {microns(die[1], units)}) to "
            f"({microns(die[2], units)}, {microns(die[3], units)}) um, "
            f"{microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um. "
            f"It has {signal_count} signal pins, each a single rectangle on the die edge, "
            f"and two supply pins. A row folds consecutive bits of one bus on one layer into a range, "
            f"written in the order of the table. Centres are in um from the die origin (south-west corner).", ""]
    summary = [[edge, EDGE_ORDER[edge], str(len(by_edge[edge])),
                ", ".join(f"{layer} {sum(1 for pin in by_edge[edge] if pin['layer'] == layer)}"
                          for layer in sorted({pin["layer"] for pin in by_edge[edge]}))] for edge in EDGES]
    out += [".. table:: Signal pins by edge", ""]
    out += ["   " + line for line in simple_table(["Edge", "Order", "Pins", "Layers"], summary)] + [""]
    for edge in EDGES:
        axis = "x" if edge in ("north", "south") else "y"
        rows = []
        for run in tables[edge]:
            centres = run["centres"]
            steps = {round(abs(b - a)) for a, b in zip(centres, centres[1:])}
            pitch = microns(steps.pop(), units) if len(steps) == 1 else ("" if len(centres) == 1 else "varies")
            rows.append([run_name(run), run["direction"], run["layer"], str(len(centres)),
                         microns(centres[0], units), microns(centres[-1], units), pitch])
        header = ["Pins", "Dir", "Layer", "Count", f"First {axis} (um)", f"Last {axis} (um)", "Pitch (um)"]
        out += [f".. table:: {edge.capitalize()} edge, {EDGE_ORDER[edge]}", ""]
        out += ["   " + line for line in simple_table(header, rows)] + [""]
    rows = []
    for pin in supplies:
        boxes = [box for port in pin["ports"] for box in shape_boxes(pin, port)]
        for layer in sorted({layer for layer, _ in boxes}):
            on_layer = [box for shape_layer, box in boxes if shape_layer == layer]
            edges = sorted({edge for box in on_layer for edge in touched_edges(box, die)}, key=EDGES.index)
            rows.append([pin["name"], pin["use"].lower(), layer, str(len(on_layer)), ", ".join(edges) or "none"])
    out += [".. table:: Supply pin shapes in the DEF", ""]
    out += ["   " + line for line in simple_table(["Pin", "Use", "Layer", "Shapes", "Edges touched"], rows)]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"pin_map: wrote {arguments.out}, {signal_count} signal pins in "
          f"{sum(len(rows) for rows in tables.values())} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
