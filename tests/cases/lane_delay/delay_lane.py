#!/usr/bin/env python3
"""Delay one die pin's net in a SPEF"""

import re
import sys

RES_FACTOR = 1000
NODE_CAP_PF = 0.008


def main():
    source, target, net = sys.argv[1:4]
    with open(source) as text:
        lines = text.readlines()

    # Find the net's name-map index
    index = next((line.split()[0] for line in lines if line.split()[1:] == [net]), None)
    if index is None:
        print(f"delay_lane: FAIL, {net} is not in the name map of {source}")
        return 1

    # Raise every resistor of the net and load its inner nodes
    inside = section = None
    changed = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["*D_NET", index]:
            inside = True
            continue
        if not inside:
            continue
        if fields[:1] == ["*END"]:
            break
        if fields[:1] in (["*CAP"], ["*RES"], ["*CONN"]):
            section = fields[0]
            continue
        if section == "*RES" and len(fields) == 4:
            lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * RES_FACTOR:g}\n"
            changed += 1
        elif section == "*CAP" and len(fields) == 3 and re.match(rf"^\{index}:\d+$", fields[1]):
            lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) + NODE_CAP_PF:g}\n"
            changed += 1
    if not changed:
        print(f"delay_lane: FAIL, no wire of {net} ({index}) was changed")
        return 1

    with open(target, "w") as text:
        text.writelines(lines)
    print(f"delay_lane: {net} ({index}): {changed} values changed, resistors x{RES_FACTOR}, "
          f"{NODE_CAP_PF} pF more on each inner node, written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
