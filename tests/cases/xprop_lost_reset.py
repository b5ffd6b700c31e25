import re
import sys

netlist, output = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "qm_cpl_valid"

text = open(netlist).read()
instances = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
drivers = {}
for match in instances:
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)", match.group(3), re.S))
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            drivers[pins[pin].strip()] = (match, pins)

# Back from the port through buffers and inverters to the flop that drives it
net = port
while True:
    if net not in drivers:
        sys.exit(f"no driver found for {net}")
    match, pins = drivers[net]
    if match.group(1).startswith(("SDF", "DFF")):
        break
    net = pins["A"].strip()

# The flop takes its own output as data, so it starts unknown and never leaves that state.
own_output = pins["QN"]
connections = re.sub(r"\.D\((.*?)\)", lambda found: f".D({own_output})", match.group(3), count=1, flags=re.S)
text = text[:match.start(3)] + connections + text[match.end(3):]
open(output, "w").write(text)
print(f"{port}: flop {match.group(2).strip()} now loads its own output {own_output.strip()}")
