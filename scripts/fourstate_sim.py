#!/usr/bin/env python3
# ============================================================================
# fourstate_sim.py    Four-state reset simulation of trf_top in Icarus
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Unknown control outputs of trf_top after reset")
parser.add_argument("--work", default="build/fourstate", help="build folder for the compiled model and logs")
parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                    help="build a copy of FILE without the reset assignment of REGISTER")
arguments = parser.parse_args()


def fail(text):
    print(f"fourstate_sim: FAIL, {text}")
    sys.exit(1)


os.makedirs(arguments.work, exist_ok=True)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The sensor stub among the RTL files gives way to its behavioural model
with open("design.json") as source:
    design = json.load(source)
sources = [name for name in design["files"] if name != "rtl/trf_sensor.sv"]
sources += ["views/fakeregfile_64x64.v", "views/trf_sensor_model.sv",
            "tests/cases/icg_asap7_model.v", "tests/cases/fourstate_tb.sv"]
for name in sources:
    if not os.path.isfile(name):
        fail(f"missing input {name}")

# ----------------------------------------------------------------------------
# Broken copy for the selftest
# ----------------------------------------------------------------------------

# The first assignment of a register in this RTL is its reset branch. The
# removed line must assign a constant, so that a moved line cannot make the
# selftest pass by removing something else.
if arguments.drop_reset:
    original, register = arguments.drop_reset.split(":")
    if original not in sources:
        fail(f"{original} is not a source of the simulation")
    with open(original) as source:
        lines = source.readlines()
    assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*(\d+'[bdh][0-9a-fA-F_]+|'0|'1)\s*;")
    found = [index for index, line in enumerate(lines) if assignment.match(line)]
    if not found:
        fail(f"no reset assignment of {register} in {original}")
    print(f"fourstate_sim: removed from a copy of {original}: {lines[found[0]].strip()}")
    del lines[found[0]]
    copy = os.path.join(arguments.work, os.path.basename(original))
    with open(copy, "w") as target:
        target.writelines(lines)
    sources[sources.index(original)] = copy

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# Icarus warns that an always block reading a constant part select is
# sensitive to the whole vector. That changes no result, so it is accepted.
model = os.path.join(arguments.work, "fourstate.vvp")
compile_log = os.path.join(arguments.work, "compile.log")
command = ["iverilog", "-g2012", "-s", "fourstate_tb", "-o", model] + sources
result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(compile_log, "w") as target:
    target.write(result.stdout)
if result.returncode != 0:
    print(result.stdout[-3000:])
    fail(f"iverilog stopped with {result.returncode}, see {compile_log}")
accepted = re.compile(r"^\S+:\d+: sorry: constant selects in always_\* processes are not fully supported")
for line in result.stdout.splitlines():
    if not accepted.match(line):
        fail(f"unexpected compiler line: {line}")

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

try:
    result = subprocess.run(["vvp", "-n", model], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=120)
except subprocess.TimeoutExpired:
    fail("vvp ran past 120 s")
with open(os.path.join(arguments.work, "run.log"), "w") as target:
    target.write(result.stdout)

verdict = None
for line in result.stdout.splitlines():
    print(line)
    if not line.startswith("fourstate: "):
        fail(f"unparsed simulator line: {line}")
    if line.startswith(("fourstate: PASS", "fourstate: FAIL")):
        verdict = line
if result.returncode != 0:
    fail(f"vvp stopped with {result.returncode}")
if verdict is None:
    fail("the harness printed no verdict")
if not verdict.startswith("fourstate: PASS"):
    fail("unknown control outputs or unserved requests")
print("fourstate_sim: PASS")
