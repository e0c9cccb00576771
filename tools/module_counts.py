"""Cell counts of a gatesyn report_cell_usage by module, over every variant and instance."""

import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
own, area, children = {}, {}, {}
for name, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S):
    if name == "design":
        continue
    count = re.search(r"^\s*(\d+)\s+([\d.]+) cells$", body, re.M)
    own[name], area[name] = int(count[1]), float(count[2])
    children[name] = [(int(n), child) for n, child in re.findall(r"^\s*(\d+)\s+-\s{3}(\S+)$", body, re.M)]

placed = {child for kids in children.values() for _, child in kids}
copies = defaultdict(int)
waiting = [(name, 1) for name in own if name not in placed]
while waiting:
    name, times = waiting.pop()
    copies[name] += times
    waiting += [(child, times * n) for n, child in children[name]]

cells, um2, instances = defaultdict(int), defaultdict(float), defaultdict(int)
for name, times in copies.items():
    module = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)
    cells[module] += own[name] * times
    um2[module] += area[name] * times
    instances[module] += times

total = sum(cells.values())
print(f"{'module':<24}{'instances':>10}{'cells':>10}{'share':>8}{'area um2':>11}")
for module in sorted(cells, key=cells.get, reverse=True):
    print(f"{module:<24}{instances[module]:>10}{cells[module]:>10}{100 * cells[module] / total:>7.1f}%{um2[module]:>11.1f}")
print(f"{'total':<24}{'':>10}{total:>10}{'':>8}{sum(um2.values()):>11.1f}")
