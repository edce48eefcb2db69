#!/usr/bin/env python3
"""Lane skew table from the lane logs"""

import argparse
import hashlib
import os
import re
import sys
import time

RX_EARLY, RX_LATE, TX_LIMIT = -80.0, 120.0, 50.0
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
EXPECTED_ORIENTATION = {port: "R0" if port < 4 else "MY" for port in range(8)}
FIGURE = re.compile(r"^figure (receive|transmit) port (\d+) lane (\S+) edge (rise|fall)(?: flops (\d+))? "
                    r"data (\S+) clock (\S+) low (\S+) high (\S+) margin (\S+)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"lane_table: FAIL  {message}")


def read_log(path):
    log = {"path": path, "figures": {}, "checks": {}, "run": None, "corner": None, "done": False, "inputs": []}
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        return log
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if match := FIGURE.match(line):
                kind, port, lane, edge, _, data, clock, low, high, margin = match.groups()
                log["figures"][(kind, int(port), lane, edge)] = {
                    "data": float(data), "clock": float(clock), "low": float(low), "high": float(high),
                    "margin": float(margin)}
            elif match := re.match(r"^Run: commit (\S+), build (\S+)$", line):
                log["run"] = match.groups()
            elif match := re.match(r"^Read (\S+\.(?:v|spef))(?: under .*)?$", line):
                log["inputs"].append(match.group(1))
            elif match := re.match(r"^Lane skew of the die at (\w+),", line):
                log["corner"] = match.group(1)
            elif match := re.match(r"^check (\S+)\s+(PASS|FAIL)\s+(.*)$", line):
                log["checks"][match.group(1)] = (match.group(2), match.group(3))
                if match.group(2) == "FAIL":
                    fail(f"{path}: {line.strip()}")
            elif line.startswith("figure missing"):
                fail(f"{path}: {line.strip()}")
            elif re.match(r"^lane_skew: \d+ passed, \d+ failed$", line):
                log["done"] = True
    for layout in log["inputs"]:
        if not os.path.isfile(layout):
            fail(f"{path} read {layout}, which is gone")
        elif os.path.getmtime(layout) > os.path.getmtime(path):
            fail(f"{layout} is newer than {path}, so the log does not measure it")
    if not log["done"]:
        fail(f"{path} has no closing line, so the session did not finish")
    if log["run"] is None or log["corner"] is None:
        fail(f"{path} does not name its run and corner")
    return log


def orientations(def_path):
    found = {}
    if not os.path.isfile(def_path):
        fail(f"{def_path} is missing")
        return found
    placement = re.compile(r"^\s*-\s+u_port(\d)\s+bb_port\b.*?\+\s+(?:FIXED|PLACED)\s+\(\s*\S+\s+\S+\s*\)\s+(\w+)")
    with open(def_path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := placement.match(line)):
                found[int(match.group(1))] = DEF_ORIENTATIONS.get(match.group(2), match.group(2))
    for port in range(8):
        if port not in found:
            fail(f"u_port{port} is not placed in {def_path}")
        elif found[port] != EXPECTED_ORIENTATION[port]:
            fail(f"u_port{port} is placed {found[port]}, not {EXPECTED_ORIENTATION[port]}")
    return found


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def lanes(kind, port):
    prefix = "rx" if kind == "receive" else "tx"
    return [f"{prefix}_d[{bit}]" for bit in range(8 * port, 8 * port + 8)] + [f"{prefix}_frame[{port}]"]


def span(figure):
    return f"{figure['low']:.1f} to {figure['high']:.1f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    logs = [read_log(path) for path in arguments.logs]
    print(f"lane_table: read {len(logs)} lane logs")
    placed = orientations(arguments.def_path)
    print(f"lane_table: read the orientation of {len(placed)} partitions from {arguments.def_path}")

    runs = {log["run"] for log in logs if log["run"]}
    if len(runs) != 1:
        fail(f"the logs come from {len(runs)} runs, not one")
    commit, build = next(iter(runs)) if runs else ("unknown", "unknown")
    if not os.path.abspath(arguments.def_path).startswith(os.path.abspath(build) + os.sep):
        fail(f"{arguments.def_path} is not in the build {build} that the logs measured")

    # Worst lane of each link and corner
    worst = {}
    for log in logs:
        corner = log["corner"]
        for kind in ("receive", "transmit"):
            for port in range(8):
                for lane in lanes(kind, port):
                    for edge in ("rise", "fall"):
                        figure = log["figures"].get((kind, port, lane, edge))
                        if figure is None:
                            fail(f"{log['path']}: no {kind} figure of {lane} on the {edge} edge")
                            continue
                        limit_met = (RX_EARLY <= figure["low"] and figure["high"] <= RX_LATE) if kind == "receive" \
                            else (-TX_LIMIT <= figure["low"] and figure["high"] <= TX_LIMIT)
                        if not limit_met:
                            fail(f"{corner} {kind} {lane} {edge} edge: {span(figure)} ps, outside its budget")
                        key = (corner, kind, port)
                        if key not in worst or figure["margin"] < worst[key][1]:
                            worst[key] = (lane, figure["margin"])

    # Table
    dates = ", ".join(f"{log['corner']} {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime(os.path.getmtime(log['path'])))}"
                      for log in logs if log["corner"] and os.path.exists(log["path"]))
    corners = [log["corner"] for log in logs if log["corner"]]
    inputs = sorted({layout for log in logs for layout in log["inputs"] if os.path.isfile(layout)})
    print(f"lane_table: taking checksums of {len(inputs)} layout files")
    layouts = ", ".join(f"{os.path.relpath(layout, build)} {checksum(layout)}" for layout in inputs)
    folder = os.path.basename(os.path.normpath(build))
    def_name = os.path.relpath(arguments.def_path, build)
    out = [
        ".. Generated by scripts/lane_table.py (make lane-table) from the logs of make check-lanes. Do not edit.",
        f".. Run: commit {commit}, build folder {folder}, logs of {dates}.",
        f".. Layout files and the first 12 digits of their sha256: {layouts}.",
        "",
        f"This table is generated by ``scripts/lane_table.py`` from the logs of ``make check-lanes`` at commit "
        f"{commit} (``+dirty`` marks uncommitted changes in the tree), on the layouts in the build folder "
        f"``{folder}`` ({dates}). The check times the flat die, both netlists with their extracted wires, "
        "without derates. Early arrivals are compared with early and late with late, over both transitions of "
        "each lane. A receive lane's margin is the smaller of d + 80 ps and 120 ps - d. A transmit lane's "
        "margin is 50 ps less the larger size of its offset. Where lanes of a link share the worst margin, the "
        "first is marked. The orientations are read from the top's "
        f"``{def_name}``.",
        "",
    ]

    header = ["Link", "Orientation"] + [item for corner in corners for item in (f"Worst lane {corner}", f"Margin {corner} (ps)")]
    rows = []
    for kind in ("receive", "transmit"):
        for port in range(8):
            row = [f"{'rx' if kind == 'receive' else 'tx'} {port}", placed.get(port, "?")]
            for corner in corners:
                lane, margin = worst.get((corner, kind, port), ("missing", float("nan")))
                row += [lane, f"{margin:.1f}"]
            rows.append(row)
    out += [".. table:: Worst lane of each link", ""] + ["   " + line if line else "" for line in simple_table(header, rows)]

    for log in logs:
        corner = log["corner"]
        for kind, quantity in (("receive", "d"), ("transmit", "Offset")):
            header = ["Port", "Orientation", "Lane", f"{quantity}, rising edge (ps)", f"{quantity}, falling edge (ps)",
                      "Margin (ps)", "Worst"]
            rows = []
            for port in range(8):
                for lane in lanes(kind, port):
                    rise = log["figures"].get((kind, port, lane, "rise"))
                    fall = log["figures"].get((kind, port, lane, "fall"))
                    if rise is None or fall is None:
                        rows.append([str(port), placed.get(port, "?"), lane, "missing", "missing", "", ""])
                        continue
                    margin = min(rise["margin"], fall["margin"])
                    marks = ["worst"] if worst.get((corner, kind, port), ("",))[0] == lane else []
                    marks += ["FAIL"] if margin < 0 else []
                    mark = ", ".join(marks)
                    rows.append([str(port), placed.get(port, "?"), lane, span(rise), span(fall), f"{margin:.1f}", mark])
            title = f"{'Receive' if kind == 'receive' else 'Transmit'} lanes at {corner}"
            out += [f".. table:: {title}", ""] + ["   " + line if line else "" for line in simple_table(header, rows)]

    with open(arguments.out, "w") as text:
        text.write("\n".join(out).rstrip("\n") + "\n")
    print(f"lane_table: wrote {arguments.out}")
    for (corner, kind, port), (lane, margin) in sorted(worst.items()):
        print(f"lane_table: {corner} {kind} link {port}: worst {lane}, margin {margin:.1f} ps")
    if failures:
        print(f"lane_table: FAIL, {len(failures)} problem{'' if len(failures) == 1 else 's'}")
        return 1
    print("lane_table: PASS, every lane of every link inside its budget at " + " and ".join(corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
