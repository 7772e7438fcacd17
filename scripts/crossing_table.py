#!/usr/bin/env python3
"""One table of the crossing margins from the sessions of crossing_margins.tcl."""

import argparse
import os
import re
import sys

CHECKS = [(crossing, check) for crossing in ("clk>aclk", "aclk>clk") for check in ("setup", "hold")]
SIDES = ("late", "early")
NUMBER = r"[-+]?[0-9]+(?:\.[0-9]+)?"
CROSSING = re.compile(rf"^crossing (\S+) (\S+) (\S+) (setup|hold) ({NUMBER}) ({NUMBER}) ([0-9]+) (\S+) (\S+)$")
SKEW = re.compile(rf"^skew (\S+) (\S+) (late|early) ({NUMBER}) (\S+)$")
PIN_SKEW = re.compile(rf"^pin skew ({NUMBER}) ps$")
VERDICT = re.compile(r"^(PASS|FAIL) crossings (\S+) ([^\s:]+):")
ERROR = re.compile(r"^(\[ERROR|Error:)")


def read_session(folder, session):
    """Rows, skews, pin skew and verdict of one session, or the reason it cannot be read."""
    mode, corner = session.split(".")
    log = os.path.join(folder, f"{session}.log")
    code = os.path.join(folder, f"{session}.rc")
    for path in (log, code):
        if not os.path.isfile(path):
            return None, f"no {path}"
    with open(code) as text:
        status = text.read().strip()
    with open(log) as text:
        lines = text.read().splitlines()

    rows = {}
    skews = {}
    pin_skew = None
    verdict = None
    errors = []
    for line in lines:
        if ERROR.match(line):
            errors.append(line)
        if match := CROSSING.match(line):
            if match.group(1, 2) == (mode, corner):
                rows[(match.group(3), match.group(4))] = match.groups()[4:]
        elif match := SKEW.match(line):
            if match.group(1, 2) == (mode, corner):
                skews[match.group(3)] = match.groups()[3:]
        elif match := PIN_SKEW.match(line):
            pin_skew = match.group(1)
        elif match := VERDICT.match(line):
            if match.group(2, 3) == (mode, corner):
                verdict = match.group(1)
        elif line.startswith("FAIL crossings"):
            verdict = "FAIL"

    if errors:
        return None, f"{log}: {errors[0]}"
    missing = [f"{crossing} {check}" for crossing, check in CHECKS if (crossing, check) not in rows]
    missing += [f"{side} skew" for side in SIDES if side not in skews]
    if pin_skew is None:
        missing.append("pin skew")
    if missing:
        failure = next((line for line in lines if line.startswith("FAIL crossings")), "")
        return None, f"{log}: no {', '.join(missing)}" + (f" ({failure})" if failure else "")
    if verdict is None or (verdict == "PASS") != (status == "0"):
        return None, f"{log}: verdict {verdict} with exit code {status}"
    return {"rows": rows, "skews": skews, "pin_skew": float(pin_skew), "verdict": verdict}, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="mode.corner, in table order")
    parser.add_argument("--database", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--not-run", default="")
    args = parser.parse_args()

    results = {}
    problems = []
    for session in args.sessions:
        result, problem = read_session(args.folder, session)
        if problem:
            problems.append(problem)
        else:
            results[session] = result
    pin_skews = sorted({result["pin_skew"] for result in results.values()})

    print(f"Database: {args.database}")
    skew = f"pin skew {', '.join(f'{value:g}' for value in pin_skews)} ps" if pin_skews else "pin skew not read"
    print(f"Constraints: {args.constraints}, {skew}")
    print(f"Parasitics: {args.parasitics}")
    if args.not_run:
        print(f"Not run: {args.not_run}")
    print()
    header = ("Mode", "Corner", "Crossing", "Check", "Slack", "Unc.", "Ends", "Worst endpoint", "Start point")
    table = []
    for session in args.sessions:
        if session not in results:
            continue
        mode, corner = session.split(".")
        result = results[session]
        for crossing, check in CHECKS:
            slack, uncertainty, ends, end, start = result["rows"][(crossing, check)]
            table.append((mode, corner, crossing, check, f"{float(slack):+.1f}", uncertainty, ends, end, start))
        for side in SIDES:
            value, binding = result["skews"][side]
            table.append((mode, corner, f"aclk {side}", "skew", f"{float(value):+.1f}", "", "", f"bound by {binding}", ""))
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    right = {4, 5, 6}
    for row in [header] + table:
        cells = [cell.rjust(width) if column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
    print()

    if len(pin_skews) > 1:
        problems.append(f"the sessions read different pin skews: {pin_skews}")
    failed = [session for session, result in results.items() if result["verdict"] != "PASS"]
    if problems:
        for problem in problems:
            print(f"FAIL crossings: {problem}")
        sys.exit(1)
    late = min(float(result["skews"]["late"][0]) for result in results.values())
    early = min(float(result["skews"]["early"][0]) for result in results.values())
    summary = f"the pins take aclk up to {late:+.1f} ps late and {early:+.1f} ps early"
    if failed:
        print(f"FAIL crossings: below 0 at a pin skew of {pin_skews[0]:g} ps in {', '.join(failed)}; {summary}")
        sys.exit(1)
    print(f"PASS crossings: every slack >= 0 at a pin skew of {pin_skews[0]:g} ps; {summary}")


if __name__ == "__main__":
    main()
