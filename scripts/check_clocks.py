#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clocks.py : clock insertion and skew by sink group
# -----------------------------------------------------------------------------

import argparse
import sys

# -----------------------------------------------------------------------------
# Limits from the plan
# -----------------------------------------------------------------------------
# The SRAM branch leads the register leaves by about 1.0 ns at the slow corner
# and 0.45 ns at the fast corner, so that the SRAM inputs meet their long hold
# without delay cells. Skew inside a group stays within 300 ps, the bound that
# sign-off puts on registers at the ports.
SRAM_LEAD_NS = {"slow": (0.90, 1.20), "fast": (0.35, 0.60)}
GROUP_SKEW_NS = 0.30
GROUPS = ["registers", "capture_rows", "sram_clock_pins", "fabric_registers"]
CORNERS = ["slow", "fast"]


def read_report(path):
    rows = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:2] != ["corner", "group"]:
            raise ValueError(f"{path}: not a clock group report")
        for number, line in enumerate(report, start=2):
            words = line.split()
            if not words:
                continue
            # The lead rows have no maximum or skew column.
            if len(words) != len(header) and not (words[1:2] in (["sram_lead"], ["capture_lead"]) and len(words) == 5):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            rows[(words[0], words[1])] = dict(zip(header, words))
    return rows


def number(row, key, where):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        raise ValueError(f"{where}: no {key}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--capture-lead", nargs=4, type=float, metavar=("SLOW_LOW", "SLOW_HIGH", "FAST_LOW", "FAST_HIGH"),
                        help="range of the capture rows' lead on the registers at each corner, in ns")
    arguments = parser.parse_args()

    try:
        rows = read_report(arguments.report)
        failures = 0
        for corner in CORNERS:
            for group in GROUPS:
                row = rows.get((corner, group))
                if row is None:
                    raise ValueError(f"{arguments.report}: no {group} at {corner}")
                skew = number(row, "skew_ns", f"{group} at {corner}")
                verdict = "PASS" if skew <= GROUP_SKEW_NS else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict}  skew {corner:5s} {group:17s} {skew:.3f} ns against {GROUP_SKEW_NS:.2f}"
                      f" (insertion {row['min_ns']} to {row['max_ns']} ns)")
            row = rows.get((corner, "sram_lead"))
            if row is None:
                raise ValueError(f"{arguments.report}: no sram_lead at {corner}")
            lead = number(row, "mean_ns", f"sram_lead at {corner}")
            low, high = SRAM_LEAD_NS[corner]
            verdict = "PASS" if low <= lead <= high else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict}  lead {corner:5s} sram_clock_pins   {lead:.3f} ns against {low:.2f} to {high:.2f}")
            if arguments.capture_lead:
                row = rows.get((corner, "capture_lead"))
                if row is None:
                    raise ValueError(f"{arguments.report}: no capture_lead at {corner}")
                lead = number(row, "mean_ns", f"capture_lead at {corner}")
                low, high = arguments.capture_lead[0:2] if corner == "slow" else arguments.capture_lead[2:4]
                verdict = "PASS" if low <= lead <= high else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict}  lead {corner:5s} capture_rows      {lead:.3f} ns against {low:.2f} to {high:.2f}")
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    print("clock groups: " + ("PASS" if failures == 0 else f"FAIL, {failures} items"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
