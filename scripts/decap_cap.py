#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
SUPPLY = 1.2
TEMPERATURE = 27
TIMEOUT = 120
SPREAD = 0.02


class Failure(Exception):
    pass


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Failure("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2")
    paths = {
        "spiceinit": os.path.join(kit, "libs.tech/ngspice/.spiceinit"),
        "corners": os.path.join(kit, "libs.tech/ngspice/models/cornerMOSlv.lib"),
        "cells": os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise Failure(f"no {path}")
    return root, paths


def cell_pins(netlist, cell):
    with open(netlist) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0].lower() == ".subckt" and words[1] == cell:
                return words[2:]
    raise Failure(f"not in {netlist}")


# instance pins by name
def deck_text(cell, pins, paths):
    nodes = {"VDD": "vdd", "VSS": "0"}
    if sorted(pins) != sorted(nodes):
        raise Failure(f"has pins {' '.join(pins)}, not only VDD and VSS")
    return "\n".join([
        f"capacitance of {cell} between VDD and VSS",
        f".lib {paths['corners']} mos_tt",
        f".include {paths['cells']}",
        f".temp {TEMPERATURE}",
        "",
        f"vsupply supply 0 dc {SUPPLY}",
        "vprobe vdd supply dc 0 ac 1m",
        f"xcell {' '.join(nodes[pin] for pin in pins)} {cell}",
        "",
        ".control",
        "ac dec 1 1meg 100meg",
        "let admittance = -i(vprobe) / v(vdd)",
        "let cap = imag(admittance) / (2 * pi * real(frequency))",
        "set wr_singlescale",
        "set wr_vecnames",
        f"wrdata {cell}.txt real(admittance) imag(admittance) cap",
        "quit",
        ".endc",
        ".end",
        "",
    ])


def simulate(cell, deck, work, root):
    deck_path = os.path.join(work, f"{cell}.cir")
    log_path = os.path.join(work, f"{cell}.log")
    result_path = os.path.join(work, f"{cell}.txt")
    with open(deck_path, "w") as stream:
        stream.write(deck)
    if os.path.exists(result_path):
        os.remove(result_path)

    # The kit's .spiceinit loads the PSP models through $PDK_ROOT/$PDK, so PDK
    # is set here to override whatever kit the shell names.
    environment = dict(os.environ, PDK_ROOT=root, PDK="ihp-sg13g2")
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(["ngspice", "-b", f"{cell}.cir"], cwd=work, env=environment,
                                 stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"ngspice ran past {TIMEOUT} s, see {log_path}")

    with open(log_path) as stream:
        log_text = stream.read()
    if run.returncode != 0:
        raise Failure(f"ngspice exited with {run.returncode}, see {log_path}")
    problems = [line.strip() for line in log_text.splitlines()
                if re.match(r"\s*error", line, re.I) or "Unknown model type" in line]
    if problems:
        raise Failure(f"ngspice reported '{problems[0]}', see {log_path}")
    if f"TEMP = {TEMPERATURE:.6f}" not in log_text:
        raise Failure(f"ngspice did not report an analysis at {TEMPERATURE} C, see {log_path}")
    return read_result(result_path)


def read_result(path):
    if not os.path.isfile(path):
        raise Failure(f"ngspice wrote no {path}")
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[0] != ["frequency", "real(admittance)", "imag(admittance)", "cap"]:
        raise Failure(f"cannot read the header of {path}")
    rows = []
    for words in lines[1:]:
        try:
            values = [float(word) for word in words]
        except ValueError:
            raise Failure(f"cannot read '{' '.join(words)}' in {path}")
        if len(values) != 4 or not all(math.isfinite(value) for value in values):
            raise Failure(f"cannot read '{' '.join(words)}' in {path}")
        rows.append(values)
    if len(rows) != 3:
        raise Failure(f"{path} holds {len(rows)} frequencies, not 3")
    return rows


def capacitance(rows):
    caps = [cap for frequency, real, imag, cap in rows]
    if min(caps) <= 0:
        raise Failure(f"capacitance {min(caps) * 1e15:.3f} fF is not positive")

    # A lossy or resonant result would change with frequency, so the figure
    # is taken only when the decades agree.
    if (max(caps) - min(caps)) / min(caps) > SPREAD:
        spread = " ".join(f"{cap * 1e15:.3f}" for cap in caps)
        raise Failure(f"capacitance varies with frequency ({spread} fF)")
    return caps[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", nargs="*", default=CELLS)
    parser.add_argument("--work", default="/tmp/decap_cap")
    args = parser.parse_args()

    try:
        if not shutil.which("ngspice"):
            raise Failure("ngspice is not installed")
        root, paths = kit_paths()
        os.makedirs(args.work, exist_ok=True)
        shutil.copy(paths["spiceinit"], os.path.join(args.work, ".spiceinit"))
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    failures = 0
    for cell in args.cells:
        try:
            pins = cell_pins(paths["cells"], cell)
            rows = simulate(cell, deck_text(cell, pins, paths), args.work, root)
            print(f"{cell} {capacitance(rows) * 1e15:.2f}")
        except (Failure, OSError) as error:
            print(f"FAIL {cell}: {error}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
