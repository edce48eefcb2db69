#!/usr/bin/env python3
"""Power targets of release 1.2 from the sign-off runs of both levels."""

import json
import sys

PORT_MAX_MW = 7.28
TOP_OWN_MAX_MW = 27.7
DIE_MAX_MW = 118.0
BANK_ALLOWANCE_MW = 8 * 4.0


def power(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        return float(report["figures"]["power_mw"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"check power_targets FAIL  no power figure in {report_path}: {error}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_targets.py PORT_REPORT HUB_REPORT")
    port = power(sys.argv[1])
    die = power(sys.argv[2])
    top_own = die - 8 * port - BANK_ALLOWANCE_MW
    failed = False
    for name, value, limit, detail in (
        ("port_power", port, PORT_MAX_MW, "partition, sustained traffic of the workload run at TT"),
        ("die_power", die, DIE_MAX_MW, "die, sustained traffic of the workload run at TT"),
        ("top_own_power", top_own, TOP_OWN_MAX_MW,
         f"die {die:.2f} less 8 x {port:.3f} and 8 banks at 4 mW"),
    ):
        verdict = "pass" if value <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"check {name:<26} {verdict:<4}  {value:.2f} mW, target {limit} mW ({detail})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
