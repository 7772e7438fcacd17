"""File lists and runs of the cluster testbench for the project's own checks."""

import json
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["models/ICGx2_ASAP7_75t_R.sv", "models/fakeram_model.sv", "models/fakeram7_128x64.sv",
          "models/fakeram7_64x256.sv", "models/fakeram_256x128.sv", "models/fakeregfile_64x64.sv"]


def design(name):
    with open(os.path.join(ROOT, "designs", f"{name}.json")) as text:
        return json.load(text)


def write_file_list(path, cell_models=None, engine_netlist=None, cluster_netlist=None, extra=(), replace=None,
                    defines=()):
    """The bench on the cluster, with either level as RTL or as its netlist."""
    cluster = design("prs_cluster")
    engine_files = design("prs_engine")["files"]
    cluster_only = [source for source in cluster["files"] if source not in engine_files]
    wrappers = [source for source in engine_files if not source.startswith("rtl/prs_engine")]

    files = list(MODELS)
    if engine_netlist or cluster_netlist:
        if not cell_models:
            raise ValueError("a netlist needs the cell models")
        files.append(cell_models)
    files += [engine_netlist] if engine_netlist else engine_files
    if cluster_netlist:
        files.append(cluster_netlist)
    else:
        files += wrappers + cluster_only
    files += cluster["bench"]["files"]
    files += list(extra)
    files = list(dict.fromkeys((replace or {}).get(source, source) for source in files))

    missing = [source for source in files if not os.path.isfile(os.path.join(ROOT, source))]
    with open(path, "w") as out:
        for define in defines:
            out.write(f"+define+{define}\n")
        for folder in cluster["bench"]["inc"]:
            out.write(f"+incdir+{os.path.join(ROOT, folder)}\n")
        for source in files:
            out.write(os.path.join(ROOT, source) + "\n")
    return missing


def run(simulate, log, file_list, tops, plusargs, timeout, environment=None):
    """Runs the simulator; gives its exit code (None on a time-out) and its log."""
    command = simulate.split() + [log, file_list] + list(tops) + list(plusargs)
    env = dict(os.environ, **(environment or {}))
    # A log left by an earlier run must not be read as this run's.
    if os.path.isfile(log):
        os.remove(log)
    try:
        code = subprocess.run(command, timeout=timeout, env=env).returncode
    except subprocess.TimeoutExpired:
        code = None
    text = open(log).read() if os.path.isfile(log) else ""
    return code, text
