"""Copies a flat netlist from stdin to stdout with the named outputs turned into plain wires."""

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()


def header(match):
    ports = [port.strip() for port in match[2].split(",")]
    kept = [port for port in ports if port not in names]
    return f"{match[1]}({', '.join(kept)});"


text = re.sub(r"(\bmodule\s+\S+\s*)\(([^)]*)\);", header, text, count=1)
for name in names:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"output {name} not found")
sys.stdout.write(text)
