#!/usr/bin/env python3
"""Runs of the cluster testbench on the RTL, or on a copy with some sources replaced, or
with a config of the bench as its top."""

import argparse
import os
import sys

import bench_sim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tests", required=True, help="test names, one run each")
    parser.add_argument("--replace", nargs="*", default=[], help="RTL=COPY pairs")
    parser.add_argument("--extra", nargs="*", default=[], help="sources added after the bench")
    parser.add_argument("--tops", nargs="*", default=[], help="top modules of those sources")
    parser.add_argument("--root", default="prs_cluster_tb", help="the bench's top, or a config of it")
    parser.add_argument("--defines", nargs="*", default=[], help="NAME=VALUE macros of the sources")
    parser.add_argument("--plusargs", nargs="*", default=[], help="added to every run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    replace = dict(pair.split("=", 1) for pair in args.replace)
    file_list = os.path.join(args.work, "files.f")
    missing = bench_sim.write_file_list(file_list, extra=args.extra, replace=replace, defines=args.defines)
    name = " ".join(["bench_runs"] + [f"+define+{define}" for define in args.defines] + args.plusargs)
    if missing:
        print(f"FAIL {name}: missing inputs: {' '.join(missing)}")
        sys.exit(1)

    failed = []
    for test in args.tests.split():
        log = os.path.join(args.work, f"{test}.log")
        code, text = bench_sim.run(args.simulate, log, file_list, [args.root] + args.tops,
                                   [f"+test={test}"] + args.plusargs, args.timeout)
        lines = text.splitlines()
        verdict = [line for line in lines if line.startswith("BENCH ")]
        if code is None:
            failed.append(f"+test={test} ran past {args.timeout} s, see {log}")
        elif not verdict or verdict[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in verdict):
            failed.append(f"+test={test} ended with code {code}, see {log}")
            for line in [line for line in lines if "BENCH FAIL" in line][:3]:
                print(f"  {test}: {line}")
        else:
            print(f"  {test}: BENCH PASS")

    if failed:
        for text in failed:
            print(f"  {text}")
        print(f"FAIL {name}: {len(failed)} of {len(args.tests.split())} runs failed")
        sys.exit(1)
    print(f"PASS {name}: {len(args.tests.split())} runs")


if __name__ == "__main__":
    main()
