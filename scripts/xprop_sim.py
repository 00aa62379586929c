#!/usr/bin/env python3
# Four-state RTL run of kauri_sched in Icarus: scripts/xprop_sim.py --out DIR [--reset-x rst_n]
import argparse
import json
import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--reset-x", choices=["rst_n", "presetn"])
arguments = parser.parse_args()
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)


def run(command, log):
    with open(os.path.join(out, log), "w") as text:
        result = subprocess.run(command, cwd=root, stdout=text, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"XPROP FAIL {command[0]} exited with {result.returncode}, see {out}/{log}")
        sys.exit(1)


# Sources
with open(os.path.join(root, "design.json")) as text:
    design = json.load(text)
top = design["top"]
models = sorted(os.path.join("sim", name) for name in os.listdir(os.path.join(root, "sim"))
                if name.endswith(".v"))
sources = design["files"] + models

# Port list
# The ports are taken from the elaborated RTL, so a port added to the top is
# tied low and, if it is a control output, checked without editing the bench.
ports_json = os.path.join(out, "ports.json")
run(["yosys", "-q", "-p",
     f"read_slang --top {top} --ignore-assertions {' '.join(sources)}; "
     f"select -module {top} x:*; write_json -selected {ports_json}"], "ports.log")
with open(ports_json) as text:
    ports = json.load(text)["modules"][top]["ports"]

control = re.compile(r"(valid|ready|ack|pready|pslverr)$|_cmd_")
declarations = []
connections = []
ties = []
checks = {"core": [], "apb": []}
for name, port in ports.items():
    width = len(port["bits"])
    declarations.append(f"logic [{width - 1}:0] {name};" if width > 1 else f"logic {name};")
    connections.append(f".{name}({name})")
    if port["direction"] == "input":
        ties.append(f"{name} = '0;")
    elif control.search(name):
        domain = "apb" if name.startswith("apb_") else "core"
        checks[domain].append(name)

with open(os.path.join(out, "xprop_ports.svh"), "w") as text:
    text.write("\n".join(declarations) + "\n\n")
    text.write(f"{top} dut (\n  " + ",\n  ".join(connections) + "\n);\n\n")
    text.write("task automatic tie_inputs();\n  " + "\n  ".join(ties) + "\nendtask\n")
    for domain, names in checks.items():
        text.write(f"\ntask automatic check_{domain}_outputs();\n")
        for name in names:
            text.write(f"  if ($isunknown({name})) unknown(\"{name}\", $sformatf(\"%b\", {name}));\n")
        text.write("endtask\n")
for domain, names in checks.items():
    print(f"XPROP {domain} control outputs: {' '.join(names)}")
if not checks["core"] or not checks["apb"]:
    print("XPROP FAIL no control outputs found in the port list")
    sys.exit(1)

# Compile and run
image = os.path.join(out, "xprop_sim.vvp")
run(["iverilog", "-g2012", "-o", image, "-I", out, "-s", "xprop_sim",
     "scripts/xprop_sim.sv"] + sources, "compile.log")
plusargs = [f"+reset_x={arguments.reset_x}"] if arguments.reset_x else []
log = os.path.join(out, "sim.log")
with open(log, "w") as text:
    result = subprocess.run(["vvp", "-n", image] + plusargs, cwd=out, stdout=text,
                            stderr=subprocess.STDOUT)
with open(log) as text:
    lines = [line.rstrip() for line in text if line.startswith("XPROP")]
print("\n".join(lines))
if result.returncode != 0 or not any(line.startswith("XPROP PASS") for line in lines):
    if not any(line.startswith("XPROP FAIL") for line in lines):
        print(f"XPROP FAIL the run ended without a verdict, see {log}")
    sys.exit(1)
