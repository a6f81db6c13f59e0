#!/usr/bin/env python3
import argparse
import re
import sys

# A removed output stays as a wire of the same name, so that every assignment and pin
# connection on it still reads.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--module", required=True)
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

header = re.search(r"^module\s+" + re.escape(arguments.module) + r"\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"remove_ports: no module {arguments.module} in {arguments.netlist}")
body_end = text.index("endmodule", header.end())
ports = [port.strip() for port in header.group(1).split(",")]
body = text[header.end():body_end]

for port in arguments.port:
    if port not in ports:
        sys.exit(f"remove_ports: {arguments.module} has no port {port}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body)
    if count != 1:
        sys.exit(f"remove_ports: {port} is not declared once as an output")

new_header = f"module {arguments.module} (" + ",\n    ".join(ports) + ");"
with open(arguments.output, "w") as result:
    result.write(text[:header.start()] + new_header + body + text[body_end:])
