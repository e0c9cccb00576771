"""Copy of a netlist with one known fault, for the scan or four-state run to fail on.

usage: netlist_fault.py NETLIST OUT scan_enable|unknown_output
"""

import re
import sys

netlist, out, fault = sys.argv[1:4]
text = open(netlist).read()

# cell instances: master, name, connections
instance = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)

if fault == "scan_enable":
    # the first scan flop shifts no more
    pattern = re.compile(r"SDFH\w+")
    pin, value = "SE", "1'b0"
elif fault == "unknown_output":
    # the output register of tx_valid loads an unknown value
    pattern = re.compile(r"\w+")
    pin, value = "D", "1'bx"
else:
    sys.exit(f"netlist_fault: no fault {fault}")

for match in instance.finditer(text):
    master, name, connections = match.groups()
    if not pattern.fullmatch(master) or f".{pin}(" not in connections:
        continue
    if fault == "unknown_output" and not re.search(r"u_insert\.tx_valid\b", name):
        continue
    changed = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({value})", match.group(0), count=1)
    open(out, "w").write(text[:match.start()] + changed + text[match.end():])
    print(f"netlist_fault: {name.strip()} .{pin}({value})")
    break
else:
    sys.exit(f"netlist_fault: no instance for {fault} in {netlist}")
