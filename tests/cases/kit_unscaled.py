import os
import re
import sys

kit, output = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
os.makedirs(output, exist_ok=True)

# M5 goes back to the platform's capacitance
platform_rc = {}
for line in open(os.path.join(platform, "setRC.tcl")):
    match = re.match(r"set_layer_rc -layer (M\d+) ", line)
    if match:
        platform_rc[match.group(1)] = line
with open(os.path.join(output, "setRC.tcl"), "w") as handle:
    for line in open(os.path.join(kit, "setRC.tcl")):
        handle.write(platform_rc["M5"] if line.startswith("set_layer_rc -layer M5 ") else line)

# Every table of Metal 2 goes back to the platform's rows
platform_lines = open(os.path.join(platform, "rcx_patterns.rules")).read().split("\n")
kit_lines = open(os.path.join(kit, "rcx_patterns.rules")).read().split("\n")
layer = None
for index, line in enumerate(kit_lines):
    match = re.match(r"Metal (\d+) ", line)
    if match:
        layer = match.group(1)
    if layer == "2":
        kit_lines[index] = platform_lines[index]
open(os.path.join(output, "rcx_patterns.rules"), "w").write("\n".join(kit_lines))
print(f"M5 of setRC.tcl and Metal 2 of rcx_patterns.rules set back to the platform values in {output}")
