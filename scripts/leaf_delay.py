#!/usr/bin/env python3
"""Compares the arrival at the driver of each B0 patch leaf in A0 and in B0 (both timed at SS by
flow/common/eco_arrivals.tcl) with the load allowance of the leaf choice in
flow/common/eco_cones.py, and prints one row a leaf."""
import argparse
import sys

sys.path.insert(0, "flow/common")
import eco_cones  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="the patch's leaf and target list")
    parser.add_argument("--a0", required=True, help="arrivals in the A0 database")
    parser.add_argument("--b0", required=True, help="arrivals in the B0 database")
    parser.add_argument("--old", required=True, help="the A0 routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    a0, _ = eco_cones.read_arrivals(arguments.a0)
    b0, _ = eco_cones.read_arrivals(arguments.b0)
    design = eco_cones.Design(eco_cones.read_netlist(arguments.old, arguments.top),
                              eco_cones.read_liberty(arguments.liberty))
    rows = []
    with open(arguments.ports) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "leaf":
                continue
            net = fields[2]
            if net not in a0 or net not in b0:
                sys.exit(f"leaf_delay: no arrival of {net} in {'A0' if net not in a0 else 'B0'}")
            source = design.driver.get(net)
            if source is None:
                sys.exit(f"leaf_delay: {net} has no driver in {arguments.old}")
            master = "port" if source[0] == "port" else design.netlist.instances[source[0]][0]
            strength = eco_cones.drive_strength(design, source)
            allowed = eco_cones.SPARE_LOAD_PS / max(strength, 1.0)
            rows.append((b0[net][0] - a0[net][0], net, master, strength, allowed))
    print(f"{'net':<14} {'driver':<26} {'strength':>8} {'added ps':>9} {'allowed ps':>10}")
    for added, net, master, strength, allowed in sorted(rows, reverse=True):
        print(f"{net:<14} {master:<26} {strength:8.1f} {added:9.1f} {allowed:10.1f}")
    over = [row for row in rows if row[0] > row[4]]
    print(f"leaves: {len(rows)}, added delay over the allowance: {len(over)}, "
          f"worst added {max(rows)[0]:.1f} ps")


if __name__ == "__main__":
    main()
