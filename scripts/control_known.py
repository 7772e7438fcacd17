#!/usr/bin/env python3
"""Four-state runs of the cluster testbench in which no control output may be unknown after reset."""

import argparse
import os
import re
import sys

import bench_sim


CHECK = ["control_known"]


def fail(text):
    print(f"FAIL {' '.join(CHECK)}: {text}")
    sys.exit(1)


def label(scope):
    return scope.replace("prs_cluster_tb.dut.", "").replace(".u_known", "").replace("u_known_", "cluster ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-netlist", help="the engine as its netlist, else its RTL")
    parser.add_argument("--cluster-netlist", help="the cluster as its netlist, else its RTL")
    parser.add_argument("--cell-models")
    parser.add_argument("--replace", nargs="*", default=[], help="RTL=COPY pairs")
    parser.add_argument("--tests", default="resets reset_sweep gate")
    parser.add_argument("--judge", default="", help="judge only the monitors whose label starts so")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    replace = dict(pair.split("=", 1) for pair in args.replace)
    file_list = os.path.join(args.work, "files.f")
    missing = bench_sim.write_file_list(file_list, args.cell_models, args.engine_netlist, args.cluster_netlist,
                                        extra=["scripts/control_known.sv"], replace=replace)
    if missing:
        fail(f"missing inputs: {' '.join(missing)}")

    tops = ["prs_cluster_tb", "control_known_cluster_bind", "control_known_engine_bind"]
    level = "cluster " + ("netlist" if args.cluster_netlist else "RTL") + ", engines " + \
            ("netlist" if args.engine_netlist else "RTL")
    CHECK.append(f"({level})")
    totals = {}
    findings = []
    for test in args.tests.split():
        log = os.path.join(args.work, f"{test}.log")
        code, text = bench_sim.run(args.simulate, log, file_list, tops, [f"+test={test}"], args.timeout)
        if code is None:
            fail(f"+test={test} ran past {args.timeout} s, see {log}")
        summaries = re.findall(r"known summary: (.+?) cycles (\d+) unknown (\d+) reset_seen (\d)", text)
        if len(summaries) != 6:
            fail(f"+test={test} ended with code {code} and {len(summaries)} of 6 monitor summaries, see {log}")
        for scope, cycles, unknown, reset_seen in summaries:
            if reset_seen != "1" or int(cycles) == 0:
                fail(f"+test={test}: {label(scope)} saw no reset or checked no cycle, see {log}")
            total = totals.setdefault(label(scope), [0, 0])
            total[0] += int(cycles)
            total[1] += int(unknown)
        for scope, message in re.findall(r"(prs_cluster_tb\S+): (unknown control output.*)", text):
            if label(scope).startswith(args.judge):
                findings.append(f"+test={test} {label(scope)}: {message}")
        if "BENCH PASS" not in text:
            findings.append(f"+test={test}: the testbench did not pass in four states, see {log}")

    judged = {label: total for label, total in totals.items() if label.startswith(args.judge)}
    unknown = sum(total[1] for total in judged.values())
    figure = ", ".join(f"{label} {total[1]} of {total[0]}" for label, total in sorted(judged.items()))
    others = [f"{label} {total[1]} of {total[0]}" for label, total in sorted(totals.items()) if label not in judged]
    if others:
        figure += f" (not judged here: {', '.join(others)})"
    for finding in findings[:12]:
        print(f"  {finding}")
    if unknown or findings:
        fail(f"unknown cycles {figure}")
    print(f"PASS control_known ({level}): unknown cycles {figure}")


if __name__ == "__main__":
    main()
