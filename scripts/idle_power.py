#!/usr/bin/env python3
"""Standard-cell power of the idle run against the sustained workload, from the bench's own windows."""

import argparse
import json
import os
import re
import subprocess
import sys

import bench_sim

ENGINES = ["u_engine_sw", "u_engine_nw", "u_engine_se", "u_engine_ne"]
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]


def fail(text):
    print(f"FAIL idle_power: {text}")
    sys.exit(1)


def window(run, file_list, args):
    """The bench's own run, whole, on the netlists: it must pass and print its window."""
    log = os.path.join(args.work, f"{run}.log")
    code, text = bench_sim.run(args.simulate, log, file_list, ["prs_cluster_tb"], [f"+test={run}"], args.timeout)
    if code != 0 or "BENCH PASS" not in text:
        fail(f"+test={run} on the netlist did not pass (code {code}), see {log}")
    start = re.search(rf"FIGURE {run}_from_ns ([\d.]+)", text)
    end = re.search(rf"FIGURE {run}_to_ns ([\d.]+)", text)
    if not start or not end:
        fail(f"+test={run} printed no {run}_from_ns and {run}_to_ns, see {log}")
    return float(start.group(1)), float(end.group(1)), text.splitlines()


def activity(run, file_list, start, end, whole, args):
    """The same run again, ended at the window's end, with activity from its start."""
    saif = os.path.join(args.work, f"{run}.saif")
    log = os.path.join(args.work, f"{run}.activity.log")
    if os.path.exists(saif):
        os.remove(saif)
    environment = {"SIM_ACTIVITY": saif, "SIM_ACTIVITY_SCOPE": "prs_cluster_tb.dut",
                   "SIM_ACTIVITY_FROM": str(round(start * 1000)), "SIM_STOP": str(round(end * 1000))}
    code, text = bench_sim.run(args.simulate, log, file_list, ["prs_cluster_tb"], [f"+test={run}"], args.timeout,
                               environment)
    if code != 0 or not os.path.isfile(saif):
        fail(f"+test={run} with activity ended with code {code}, see {log}")
    printed = [line for line in text.splitlines() if not line.startswith("simulation stopped")]
    if printed != whole[:len(printed)]:
        fail(f"+test={run} with activity printed other lines than the whole run, see {log}")
    with open(saif) as text_file:
        head = text_file.read(2000)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if not duration or abs(int(duration.group(1)) / 1000 - (end - start)) > args.period:
        fail(f"{saif} covers {duration.group(1) if duration else 'no'} ps, not the window {start} to {end} ns")
    return saif


def power(run, saif, args):
    """Standard-cell power summed over every copy of each level, in mW."""
    out = os.path.join(args.work, f"{run}.power")
    os.makedirs(out, exist_ok=True)
    levels = [("engine", args.engine_netlist, "prs_engine", args.engine_sdc, args.engine_spef,
               [f"prs_cluster_tb/dut/{engine}" for engine in ENGINES])]
    if args.cluster_netlist:
        levels.append(("cluster", args.cluster_netlist, "prs_cluster", args.cluster_sdc, args.cluster_spef,
                       ["prs_cluster_tb/dut"]))

    totals = {}
    for level, netlist, top, sdc, spef, scopes in levels:
        environment = dict(os.environ, POWER_LIBS=" ".join(args.libs), POWER_NETLISTS=netlist, POWER_TOP=top,
                           POWER_SDC=sdc, POWER_SPEF=spef or "", POWER_SAIF=saif, POWER_SCOPES=" ".join(scopes),
                           POWER_OUT=out)
        log = os.path.join(args.work, f"{run}.{level}.power.log")
        command = [args.layout, "-exit", "-no_init", "-threads", str(args.threads),
                   os.path.join(bench_sim.ROOT, "scripts", "std_cell_power.tcl")]
        try:
            with open(log, "w") as log_file:
                code = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                      timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"power of {level} in {run} ran past {args.timeout} s, see {log}")
        if code != 0:
            fail(f"power of {level} in {run} ended with code {code}, see {log}")

        total = 0.0
        for scope in scopes:
            name = scope.replace("/", ".")
            annotation_file = os.path.join(out, f"{name}.annotation")
            report_file = os.path.join(out, f"{name}.json")
            if not os.path.isfile(report_file) or not os.path.isfile(annotation_file):
                fail(f"no power report for {scope} in {run}, see {log}")
            annotation = open(annotation_file).read()
            unannotated = re.search(r"unannotated\s+(\d+)", annotation)
            annotated = re.search(r"saif\s+(\d+)", annotation)
            if not unannotated or not annotated:
                fail(f"unparsed activity annotation for {scope} in {run}: {annotation_file}")
            share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
            if share < 0.95:
                fail(f"activity reaches {100 * share:.1f}% of the pins of {scope} in {run}")
            report = json.load(open(report_file))
            total += sum(report[group]["total"] for group in CELL_GROUPS) * 1000
        totals[level] = total
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--cluster-netlist")
    parser.add_argument("--engine-sdc", default="constraints/prs_engine.sdc")
    parser.add_argument("--cluster-sdc", default="constraints/prs_cluster.sdc")
    parser.add_argument("--engine-spef", help="parasitics of the routed engine")
    parser.add_argument("--cluster-spef", help="parasitics of the routed cluster")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="typical Liberty of cells and macros")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--period", type=float, default=0.943)
    parser.add_argument("--estimate", default="", help="why the figure is an estimate")
    parser.add_argument("--swap", action="store_true", help="bad input: idle activity in place of the workload's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.engine_netlist, args.cluster_netlist, args.engine_sdc, args.engine_spef, args.cluster_spef,
                 args.cell_models] + args.libs:
        if path and not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    missing = bench_sim.write_file_list(file_list, args.cell_models, args.engine_netlist, args.cluster_netlist)
    if missing:
        fail(f"missing inputs: {' '.join(missing)}")

    figures = {}
    for run in ("idle", "workload"):
        start, end, whole = window(run, file_list, args)
        saif = activity(run, file_list, start, end, whole, args)
        figures[run] = (start, end, saif)
    if args.swap:
        figures["idle"], figures["workload"] = figures["workload"], figures["idle"]

    idle = power("idle", figures["idle"][2], args)
    workload = power("workload", figures["workload"][2], args)
    for level in workload:
        print(f"  {level}: idle {idle[level]:.3f} mW, workload {workload[level]:.3f} mW, "
              f"{100 * idle[level] / workload[level]:.1f}%")
    ratio = 100 * sum(idle.values()) / sum(workload.values())
    windows = ", ".join(f"{run} {start:.1f} to {end:.1f} ns" for run, (start, end, _saif) in sorted(figures.items()))
    note = f" (estimate: {args.estimate})" if args.estimate else ""
    figure = (f"idle {sum(idle.values()):.3f} mW of workload {sum(workload.values()):.3f} mW is {ratio:.1f}%, "
              f"limit {args.limit_pct:.0f}%{note}; windows {windows}")
    if ratio > args.limit_pct:
        fail(figure)
    print(f"PASS idle_power: {figure}")


if __name__ == "__main__":
    main()
