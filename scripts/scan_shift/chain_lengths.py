#!/usr/bin/env python3
import argparse
import os
import re
import sys

STAGES = ["place", "clock", "route", "eco", "final"]
CHAIN_LINE = re.compile(r"scan: chain to scan_out\[(\d+)\] holds (\d+) flops")
RESTITCH_LINE = re.compile(r"scan: (\d+) flops stitched again")


# Chain lengths after the given stage. A stage that stitches the chains again replaces every
# length reported before it, so it must report each chain itself.
def read_reports(build_dir, until, chains):
    lengths = {}
    for stage in STAGES[:STAGES.index(until) + 1]:
        path = os.path.join(build_dir, f"{stage}.log")
        if not os.path.exists(path):
            sys.exit(f"chain_lengths: no log {path}")
        found = {}
        restitched = False
        with open(path) as log:
            for line in log:
                chain = CHAIN_LINE.search(line)
                if chain:
                    found[int(chain.group(1))] = int(chain.group(2))
                if RESTITCH_LINE.search(line):
                    restitched = True
        if restitched:
            lengths = found
        else:
            lengths.update(found)
        if restitched and len(found) < chains:
            sys.exit(f"chain_lengths: {path} stitches the chains again but reports "
                     f"the lengths of {len(found)} of {chains} chains")
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing:
        sys.exit(f"chain_lengths: the logs in {build_dir} give no length for chains {missing}")
    return lengths


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["grid_tile", "grid_filter"], required=True)
parser.add_argument("--build", required=True, help="build folder that holds one folder a level")
parser.add_argument("--stage", choices=STAGES, required=True)
arguments = parser.parse_args()

tile = read_reports(os.path.join(arguments.build, "grid_tile"), arguments.stage, 8)
if arguments.level == "grid_tile":
    lengths = tile
else:
    top = read_reports(os.path.join(arguments.build, "grid_filter"), arguments.stage, 16)

    # PARTITION SEGMENTS
    # Top chain 4k + j runs through chains 2j and 2j + 1 of partition k before the top's own
    # flops. Chain 14 takes partition 3's chains 4 to 7, and chain 15 only pclk flops.
    lengths = {}
    for chain in range(16):
        if chain == 15:
            segments = []
        elif chain == 14:
            segments = [4, 5, 6, 7]
        else:
            segments = [2 * (chain % 4), 2 * (chain % 4) + 1]
        lengths[chain] = top[chain] + sum(tile[segment] for segment in segments)

for chain in sorted(lengths):
    print(f"+length{chain}={lengths[chain]}")
