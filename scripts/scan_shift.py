#!/usr/bin/env python3
"""Scan shift simulation through every chain of one level's netlist."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


CHECK = ["scan_shift"]


def fail(text):
    print(f"FAIL {' '.join(CHECK)}: {text}")
    sys.exit(1)


def read_chains(path):
    """Chains of a record written at stitching: bit, length, parity and flops in order."""
    if not os.path.isfile(path):
        fail(f"no chain record {path}")
    chains = []
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                # engine: chain BIT LENGTH INVERTS FIRST LAST; cluster adds CLOCK after BIT
                if len(words) == 6 and words[2].isdigit():
                    bit, length, inverts = words[1], words[2], words[3]
                elif len(words) == 7:
                    bit, length, inverts = words[1], words[3], words[4]
                else:
                    fail(f"{path}:{number}: unparsed chain line: {line.strip()}")
                chains.append({"bit": int(bit), "length": int(length), "inverts": int(inverts), "flops": []})
            elif line.startswith(" ") and chains and len(words) == 1:
                chains[-1]["flops"].append(words[0].replace("\\[", "[").replace("\\]", "]"))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain on bit {chain['bit']} lists {len(chain['flops'])} flops "
                 f"against a length of {chain['length']}")
    if not chains:
        fail(f"no chains in {path}")
    return chains


def write_table(path, chains, scan_bits):
    with open(path, "w") as table:
        table.write("// Written by scripts/scan_shift.py from the chain records\n")
        table.write(f"localparam int SCAN_BITS = {scan_bits};\n")
        table.write(f"localparam int CHAINS = {len(chains)};\n")
        for name, key in (("CHAIN_BIT", "bit"), ("LENGTH", "length"), ("INVERTS", "inverts")):
            values = ", ".join(str(chain[key]) for chain in chains)
            table.write(f"localparam int {name} [CHAINS] = '{{{values}}};\n")
        table.write("\ntask automatic check_order();\n")
        for index, chain in enumerate(chains):
            prefix = chain.get("prefix", "")
            for position, flop in enumerate(chain["flops"]):
                path_text = f"dut.{prefix}\\{flop} .QN"
                table.write(f"  check_flop({index}, {position}, {path_text}, \"{prefix}{flop}\");\n")
        table.write("endtask\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["engine", "cluster"], required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True, help="chain record of the level")
    parser.add_argument("--engine-chains", help="the engine's chain record, for the cluster")
    parser.add_argument("--engines", default="u_engine_sw:0 u_engine_nw:8 u_engine_se:16 u_engine_ne:24",
                        help="engine instances and their first scan bit")
    parser.add_argument("--databases", nargs="*", default=[],
                        help="RECORD=DATABASE pairs: a record newer than its database is from another run")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command: TOP FILELIST LOG [arguments]")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    CHECK.append(args.level)

    for path in args.netlist + args.models:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    for pair in args.databases:
        record, database = pair.split("=", 1)
        if os.path.isfile(record) and os.path.isfile(database) and os.path.getmtime(record) > os.path.getmtime(database):
            fail(f"{record} was written after {database}, so it belongs to another run of the flow")

    chains = read_chains(args.chains)
    scan_bits = 8
    if args.level == "cluster":
        scan_bits = 40
        if not args.engine_chains:
            fail("the cluster needs the engine's chain record")
        engine_chains = read_chains(args.engine_chains)
        for entry in args.engines.split():
            instance, first = entry.split(":")
            for chain in engine_chains:
                chains.append(dict(chain, bit=int(first) + chain["bit"], prefix=f"{instance}."))
    chains.sort(key=lambda chain: chain["bit"])
    bits = [chain["bit"] for chain in chains]
    if len(set(bits)) != len(bits) or max(bits) >= scan_bits:
        fail(f"chain bits {bits} do not fit scan_in[{scan_bits - 1}:0] once each")

    os.makedirs(args.work, exist_ok=True)
    write_table(os.path.join(args.work, "scan_chains.svh"), chains, scan_bits)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as files:
        files.write(f"+incdir+{os.path.abspath(args.work)}\n")
        if args.level == "cluster":
            files.write("+define+SCAN_CLUSTER\n")
        for path in args.models + args.netlist:
            files.write(os.path.abspath(path) + "\n")
        files.write(os.path.join(HERE, "scan_shift_tb.sv") + "\n")

    log = os.path.join(args.work, "shift.log")
    command = args.simulate.split() + [log, file_list, "scan_shift_tb", f"+seed={args.seed}"]
    try:
        result = subprocess.run(command, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log}")
    text = open(log).read() if os.path.isfile(log) else ""
    summary = re.search(r"shift summary: chains (\d+) shifts (\d+) bits_wrong (\d+) flops (\d+) flops_wrong (\d+)",
                        text)
    if result.returncode != 0 or not summary:
        fail(f"simulation ended with code {result.returncode} and no summary, see {log}")

    chain_count, shifts, bits_wrong, flops, flops_wrong = (int(value) for value in summary.groups())
    expected_flops = sum(chain["length"] for chain in chains)
    for line in text.splitlines():
        if re.match(r"(chain \d+ scan bit|order:)", line) and (" 0 wrong" not in line):
            print(f"  {line.strip()}")
    figure = (f"{chain_count} chains, {flops} flops, {shifts} shifts, {bits_wrong} bits wrong at scan_out, "
              f"{flops_wrong} flops out of order")
    if chain_count != len(chains) or flops != expected_flops:
        fail(f"the simulation saw {chain_count} chains and {flops} flops of {len(chains)} and {expected_flops}")
    if bits_wrong or flops_wrong:
        fail(figure)
    print(f"PASS scan_shift {args.level}: {figure}")


if __name__ == "__main__":
    main()
