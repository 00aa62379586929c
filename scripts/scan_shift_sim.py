#!/usr/bin/env python3
# Scan shift run of a kauri_sched database: scripts/scan_shift_sim.py --database X.odb --out DIR [--break-chain N]
import argparse
import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--break-chain", type=int)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)
database = os.path.abspath(arguments.database)
if not os.path.isfile(database):
    print(f"SCAN FAIL no database {database}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(os.path.join(out, log), "w") as text:
        result = subprocess.run(command, cwd=root, stdout=text, stderr=subprocess.STDOUT,
                                env=environment)
    with open(os.path.join(out, log)) as text:
        lines = text.read().splitlines()
    if result.returncode != 0:
        print("\n".join(line for line in lines if line.startswith(("FAIL", "SCAN"))))
        print(f"SCAN FAIL {command[0]} exited with {result.returncode}, see {out}/{log}")
        sys.exit(1)
    return lines


# Netlist, chain table and models
environment = dict(os.environ, DATABASE=database, OUTPUT_DIR=out,
                   BREAK_CHAIN="" if arguments.break_chain is None else str(arguments.break_chain))
lines = run(["openroad", "-threads", str(arguments.threads), "-no_splash", "-exit",
             "scripts/scan_shift_sim.tcl"], "netlist.log", environment)
print("\n".join(line for line in lines if line.startswith(("chain", "scan:"))))

# Compile and shift
with open(os.path.join(out, "models.f")) as text:
    models = text.read().split()
image = os.path.join(out, "scan_shift_sim.vvp")
run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_sim", "scripts/scan_shift_sim.sv",
     os.path.join(out, "netlist.v")] + models, "compile.log")
lines = run(["vvp", "-n", image, f"+chains={os.path.join(out, 'chains.txt')}"], "sim.log")
lines = [line for line in lines if line.startswith("SCAN")]
print("\n".join(lines))
if not any(line.startswith("SCAN PASS") for line in lines):
    if not any(line.startswith("SCAN FAIL") for line in lines):
        print(f"SCAN FAIL the run ended without a verdict, see {out}/sim.log")
    sys.exit(1)
