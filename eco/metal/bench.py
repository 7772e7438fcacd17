#!/usr/bin/env python3
"""Runs of the cluster testbench on the metal ECO's copies, as scripts/bench_runs.py makes them."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import bench_runs  # noqa: E402
import bench_sim  # noqa: E402


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--src", required=True, help="the copy, from the project's root")
    args, rest = parser.parse_known_args()
    designs = os.path.join(args.src, "designs")
    if not os.path.isdir(designs):
        print(f"FAIL bench_runs: no design descriptions in {designs}")
        sys.exit(1)

    # The file list takes the copy's design descriptions and macro models.
    def design(name):
        with open(os.path.join(designs, f"{name}.json")) as text:
            return json.load(text)

    bench_sim.design = design
    bench_sim.MODELS = [os.path.join(args.src, model) for model in bench_sim.MODELS]
    sys.argv = [sys.argv[0]] + rest
    bench_runs.main()


if __name__ == "__main__":
    main()
