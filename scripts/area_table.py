"""Prints the top's cell area by step, from the STAGE.area.csv files of a build, as an RST table.

Each row is one step of the layout flow and gives the area that it added in each class, in um2.
"""
import argparse
import csv
import pathlib

STAGES = ["place", "clock", "route", "eco", "final"]
CLASSES = ["hold", "clock", "skew", "repair", "other"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("build", type=pathlib.Path, help="the level's build folder")
args = parser.parse_args()

rows = []
previous = None
for stage in STAGES:
    path = args.build / f"{stage}.area.csv"
    if not path.exists():
        raise SystemExit(f"area table: no {path}")
    with path.open() as handle:
        for line in csv.DictReader(handle):
            areas = {name: float(line[f"{name}_um2"]) for name in CLASSES}
            if previous is None:
                rows.append((f"{stage} {line['step']}", {name: areas[name] for name in CLASSES}, sum(areas.values())))
            elif line["step"] != "start" or any(abs(areas[name] - previous[name]) > 0.005 for name in CLASSES):
                rows.append((f"{stage} {line['step']}", {name: areas[name] - previous[name] for name in CLASSES},
                             sum(areas.values())))
            previous = areas

header = ["step"] + CLASSES + ["total"]
table = [header] + [[name] + [f"{delta[c]:+.1f}" if name != rows[0][0] else f"{delta[c]:.1f}" for c in CLASSES]
                    + [f"{total:.1f}"] for name, delta, total in rows]
widths = [max(len(row[i]) for row in table) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
print(rule)
for row in table[1:]:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
print(rule)
