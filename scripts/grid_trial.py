import argparse
import csv
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

NODE = re.compile(r"(?:ITerm)?Node_(M\d+)_(-?\d+)_(-?\d+)$")
TIE_OHM = 1e-6


def fail(message):
    print(f"grid trial: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, type=Path)
parser.add_argument("--partition-run", required=True, type=Path)
parser.add_argument("--supply", type=float, default=0.7)
arguments = parser.parse_args()

# PARTITION POWER
# Each partition draws the power of its own sign-off run, as the sign-off's power check counts it.
try:
    partition_mw = float(json.loads((arguments.partition_run / "report.json").read_text())["figures"]["power_mw"])
except (OSError, KeyError, ValueError, TypeError, json.JSONDecodeError) as error:
    fail(f"no power in the partition's sign-off report: {error!r}")

# PARTITION PINS
# The check ties each partition to the midpoint of every supply pin shape of its rail, without
# resistance, and draws the partition's whole current there.
pins = defaultdict(list)
try:
    with open(arguments.reports / "pins.csv") as source:
        for row in csv.DictReader(source):
            box = [round(float(row[key]) * 1000) for key in ("x0", "y0", "x1", "y1")]
            pins[(row["net"], row["instance"])].append((row["layer"], *box))
except (OSError, KeyError, ValueError) as error:
    fail(f"no partition pins: {error}")
current = partition_mw * 1e-3 / arguments.supply


def solve(deck, raw):
    try:
        run = subprocess.run(["ngspice", "-b", str(deck)], capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"circuit simulator did not run: {error}")
    raw.with_suffix(".log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"circuit simulator failed on {deck.name}")
    try:
        data = raw.read_bytes()
        start = data.index(b"Binary:\n") + len(b"Binary:\n")
        header = data[:start].decode()
        count = int(re.search(r"^No\. Variables:\s*(\d+)", header, re.MULTILINE).group(1))
        names = [line.split()[1] for line in header.split("\nVariables:\n")[1].splitlines()[:count]]
        values = np.frombuffer(data[start:start + 8 * count], dtype="<f8")
    except (OSError, ValueError, AttributeError, IndexError) as error:
        fail(f"unreadable {raw.name}: {error}")
    if len(names) != count or len(values) != count:
        fail(f"{raw.name} holds {len(values)} of {count} voltages")
    return dict(zip(names, values))


results = []
for net in ("VDD", "VSS"):
    deck_file = arguments.reports / f"{net}.sp"
    lines = deck_file.read_text().splitlines()
    resistors = []
    kept = []
    leaving = True
    for line in lines:
        if not line or line.startswith(".") or line.startswith("*"):
            continue
        fields = line.split()
        if line[0] == "R" and len(fields) == 4 and fields[3].startswith("R="):
            resistors.append((fields[1], fields[2], float(fields[3][2:])))
            continue
        if line[0] == "I":
            leaving = fields[2] == "0"
        kept.append(line)

    # MIDPOINTS
    # Each pin's midpoint splits the pin resistor that spans it.
    on_line = defaultdict(list)
    for index, (first, second, ohms) in enumerate(resistors):
        a, b = NODE.match(first), NODE.match(second)
        if a and b and a.group(1) == b.group(1) and a.group(3) == b.group(3) and a.group(2) != b.group(2):
            on_line[(a.group(1), int(a.group(3)))].append(index)
    landings = defaultdict(list)
    for first, second, ohms in resistors:
        a, b = NODE.match(first), NODE.match(second)
        if a and b and a.group(1) == "M6" and b.group(1) == "M7":
            landings[int(a.group(3))].append((int(a.group(2)), first))
    removed = set()
    added = []
    ties = []
    nearest_via = {}
    for (pin_net, instance), shapes in pins.items():
        if pin_net != net:
            continue
        for layer, x0, y0, x1, y1 in shapes:
            middle_x = (x0 + x1) // 2
            middle_y = (y0 + y1) // 2
            spanning = None
            for index in on_line.get((layer, middle_y), []):
                first, second, ohms = resistors[index]
                xa, xb = int(NODE.match(first).group(2)), int(NODE.match(second).group(2))
                if min(xa, xb) <= middle_x <= max(xa, xb) and x0 <= min(xa, xb) and max(xa, xb) <= x1:
                    spanning = index
                    break
            if spanning is None:
                fail(f"{net} pin of {instance} at y {middle_y / 1000} has no wire across its midpoint")
            first, second, ohms = resistors[spanning]
            xa, xb = int(NODE.match(first).group(2)), int(NODE.match(second).group(2))
            middle = f"Node_{layer}_{middle_x}_{middle_y}"
            if middle not in (first, second):
                removed.add(spanning)
                share = abs(middle_x - xa) / abs(xb - xa)
                added.append((first, middle, max(ohms * share, 1e-9)))
                added.append((middle, second, max(ohms * (1 - share), 1e-9)))
            ties.append((instance, middle))
            nearest_via[middle] = min(landings.get(middle_y, [(10**12, middle)]), key=lambda item: abs(item[0] - middle_x))[1]

    elements = list(kept)
    for index, (first, second, ohms) in enumerate(resistors):
        if index not in removed:
            elements.append(f"R{index} {first} {second} {ohms:.6e}")
    for index, (first, second, ohms) in enumerate(added):
        elements.append(f"Rsplit{index} {first} {second} {ohms:.6e}")
    instances = sorted({instance for instance, _ in ties})
    for index, (instance, middle) in enumerate(ties):
        elements.append(f"Rtie{index} {middle} P_{instance} {TIE_OHM}")
    for instance in instances:
        if leaving:
            elements.append(f"Ipart_{instance} P_{instance} 0 DC {current:.6e}")
        else:
            elements.append(f"Ipart_{instance} 0 P_{instance} DC {current:.6e}")
    deck = arguments.reports / f"{net}.trial.cir"
    raw = arguments.reports / f"{net}.trial.raw"
    deck.write_text("\n".join([f"* grid trial {net}"] + elements
                              + [".options klu", ".control", "set filetype=binary", "op", f"write {raw}",
                                 "quit", ".endc", ".end"]) + "\n")
    solution = solve(deck, raw)

    def drop(node):
        value = solution[f"v({node.lower()})"]
        return arguments.supply - value if net == "VDD" else value

    # REPORT
    # The partition node, as the check reports it, and the mean drop at the pins' midpoints.
    percent = 100.0 / arguments.supply
    for instance in instances:
        node_drop = drop(f"P_{instance}")
        middles = [middle for owner, middle in ties if owner == instance]
        landing = np.mean([drop(nearest_via[middle]) for middle in middles])
        results.append((node_drop, net, instance))
        print(f"grid trial {net} {instance}: node {node_drop * 1e3:.1f} mV ({node_drop * percent:.2f}%), "
              f"mean at the via nearest each midpoint {landing * 1e3:.1f} mV ({landing * percent:.2f}%), "
              f"{len(middles)} pins")

for net in ("VDD", "VSS"):
    worst = max((value, instance) for value, name, instance in results if name == net)
    print(f"grid trial {net}: worst partition node {worst[1]} {worst[0] * 1e3:.1f} mV ({worst[0] * 100 / arguments.supply:.2f}%)")
