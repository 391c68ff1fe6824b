#!/usr/bin/env python3
import os
import re
import shutil
import sys

# Copies the RTL and drops the reset of the skid buffer count, which req_ready follows.
# A register whose next state reads only itself is chosen, because the RTL's case
# statements would clear a dropped reset elsewhere from the unknown start.
FILE = "sched_decode.sv"
REGISTER = "skid_count"

source, target = sys.argv[1], sys.argv[2]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = os.path.join(target, FILE)
text = open(path).read()

found = []
for reset in re.finditer(r"if \(!rst_n\) begin\n(.*?)\n\s*end else", text, re.S):
    for line in re.finditer(rf"^\s*{REGISTER} <= [^;]*;\n", reset.group(1) + "\n", re.M):
        found.append(reset.start(1) + line.start())
if len(found) != 1:
    sys.exit(f"lost_reset: expected one reset of {REGISTER} in {path}, found {len(found)}")
end = text.index("\n", found[0]) + 1
open(path, "w").write(text[:found[0]] + text[end:])
print(f"lost_reset: {path} without the reset of {REGISTER}")
