#!/usr/bin/env python3
"""A design description whose paths into the copied folders lead into the copy."""

import argparse
import json
import sys

BENCH_RUNS_ALLOWED = 12


def moved(value, folders, root):
    if isinstance(value, dict):
        return {key: moved(item, folders, root) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, folders, root) for item in value]
    if isinstance(value, str) and any(value == folder or value.startswith(folder + "/") for folder in folders):
        return f"{root}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--root", required=True, help="the copy, from the project's root")
    parser.add_argument("--folders", nargs="+", required=True, help="folders that the copy holds")
    args = parser.parse_args()

    with open(args.design) as text:
        design = json.load(text)

    # Sign-off takes at most twelve bench runs, so new cases go into existing runs.
    runs = len(design.get("bench", {}).get("plusargs", []))
    if runs > BENCH_RUNS_ALLOWED:
        sys.stderr.write(f"FAIL copy_design: {args.design} has {runs} bench runs, "
                         f"and sign-off allows {BENCH_RUNS_ALLOWED}\n")
        sys.exit(1)

    design = moved(design, args.folders, args.root.rstrip("/"))
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
