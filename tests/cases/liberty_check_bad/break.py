#!/usr/bin/env python3
# A copy of the checked models in which the functional slow view has three faults: every setup arc of the load port's
# inputs is 40 ps too large, the store port's outputs have lost their arcs, and one line fits no Liberty form.
import os
import re
import shutil
import sys

views, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        shutil.copy(os.path.join(views, f"msq_{mode}_{corner}.lib"), out)

path = os.path.join(out, "msq_func_slow.lib")
with open(path) as liberty:
    lines = liberty.read().split("\n")

broken = []
pin = None
timing_type = None
dropping = 0
for line in lines:
    opened = re.match(r'\s*pin\("([^"]+)"\)', line)
    if opened:
        pin = opened.group(1)
    if pin and re.match(r"st_(data|valid)", pin) and line.strip() == "timing() {":
        dropping = 1
        continue
    if dropping:
        dropping += line.count("{") - line.count("}")
        continue
    kind = re.match(r"\s*timing_type : (\w+);", line)
    if kind:
        timing_type = kind.group(1)
    value = re.match(r'(\s*values\(")(-?[0-9.]+)("\);)', line)
    if value and pin and re.match(r"ld_(data|valid)", pin) and timing_type == "setup_rising":
        line = f"{value.group(1)}{float(value.group(2)) + 40:.5f}{value.group(3)}"
    broken.append(line)

broken.insert(broken.index("  cell (\"msq\") {") + 1, "    area = 57000")
with open(path, "w") as liberty:
    liberty.write("\n".join(broken))
