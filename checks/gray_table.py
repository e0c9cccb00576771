"""The Gray bus report: one reStructuredText table of every bus over the corners given.

usage: gray_table.py gray_LEVEL_CORNER.tsv ...
"""

import csv
import re
import sys
from pathlib import Path

corners = []
rows = {}
for name in sys.argv[1:]:
    corner = re.fullmatch(r"gray_\w+?_(slow|typical|fast)\.tsv", Path(name).name).group(1)
    corners.append(corner)
    with open(name) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.setdefault(row["bus"], {"from": row["from"], "to": row["to"], "bits": row["bits"]})[corner] = row

if not rows:
    sys.exit("gray_table: no bus")

print(".. list-table:: Gray pointer buses, spread at the first synchronizer stage and launch to capture (ps)")
print("   :header-rows: 1")
print()
header = ["bus", "from", "to", "bits"]
for corner in corners:
    header += [f"spread {corner}", f"delay {corner}"]
print("\n".join(f"   {'*' if index == 0 else ' '} - {title}" for index, title in enumerate(header)))
for bus, figures in rows.items():
    cells = [bus, figures["from"], figures["to"], figures["bits"]]
    for corner in corners:
        if corner not in figures:
            sys.exit(f"gray_table: {bus} has no figures at {corner}")
        cells += [figures[corner]["spread_ps"], figures[corner]["delay_ps"]]
    print("\n".join(f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(cells)))
