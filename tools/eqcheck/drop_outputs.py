"""Copies a flat netlist from stdin to stdout with the named outputs turned into plain wires.

Instances with no pin connected, the taps of a placed netlist, are left out, since they have no Liberty view
and the job stops at any cell that it would otherwise drop by itself.
"""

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
text = re.sub(r"^[ \t]*\S+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;\n", "", text, flags=re.M)
sys.stdout.write(text)
