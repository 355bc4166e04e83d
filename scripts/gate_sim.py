import glob
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x32.v"]


class CheckError(Exception):
    pass


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def cell_models():
    found = sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
    if len(found) != 5:
        raise CheckError(f"expected the five RVT cell model files of the kit, found {len(found)}")
    return found


def simulation_netlist(netlist, target):
    # The kit's behavioural models name only the RVT cells. The LVT and SLVT
    # twins have the same function, so the copy for simulation uses RVT names.
    if not os.path.exists(netlist):
        raise CheckError(f"no netlist {netlist}")
    with open(netlist) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text))
    return target


def netlist_cells(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in statement.findall(text):
        if master == "module":
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\").strip()] = (master, pins)
    if not cells:
        raise CheckError(f"no cell instances found in {path}")
    return cells


def run(command, log, environment=None):
    print("RUN " + " ".join(shlex.quote(word) for word in command) + f" > {log}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **(environment or {})}).returncode
    with open(log) as handle:
        text = handle.read()
    return status, text


def verdict(name, failures):
    for text in failures:
        print(f"FAIL: {text}")
    print(f"{name} {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)
