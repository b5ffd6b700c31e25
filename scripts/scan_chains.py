import re
import sys
from collections import Counter

chain_list, netlist, arguments = sys.argv[1:4]

# CHAINS AS STITCHED
chains = {}
clock_by_chain = {}
listed = Counter()
with open(chain_list) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) < 5 or fields[0] != "chain" or fields[4] != "flops:":
            continue
        index = int(fields[1])
        flops = [name.replace("\\", "") for name in fields[5:]]
        if len(flops) != int(fields[3]):
            sys.exit(f"FAIL check-scan: chain {index} lists {len(flops)} flops but gives {fields[3]}")
        chains[index] = flops
        clock_by_chain[index] = fields[2]
        listed.update(flops)
if sorted(chains) != list(range(16)):
    sys.exit(f"FAIL check-scan: {chain_list} gives chains {sorted(chains)}, expected 0 to 15")

# SCAN FLOPS IN THE NETLIST
scan_flops = Counter()
clock_nets = {}
drivers = {}
with open(netlist) as handle:
    text = handle.read()
for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, connections = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)", connections, re.S)}
    if master.startswith(("SDFH", "SDFL")):
        scan_flops[name] += 1
        clock_nets[name] = pins.get("CLK")
    for output in ("Y", "GCLK"):
        if output in pins:
            drivers[pins[output]] = (master, pins)


# The clock port behind a net, through the buffers, inverters and clock gates of the tree
def clock_port(net):
    for _ in range(100):
        if net in ("clk_core", "clk_fabric"):
            return net
        if net not in drivers:
            return None
        master, pins = drivers[net]
        net = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
    return None

unlisted = sorted(set(scan_flops) - set(listed))
missing = sorted(set(listed) - set(scan_flops))
repeated = sorted(name for name, count in listed.items() if count > 1)
for label, names in (("in no chain", unlisted), ("listed but not in the netlist", missing), ("listed twice", repeated)):
    if names:
        sys.exit(f"FAIL check-scan: {len(names)} scan flops {label}, first {names[0]}")

# Chains are split by clock domain, so no chain may hold a flop of the other clock.
for index, flops in sorted(chains.items()):
    clock = clock_by_chain[index]
    for name in flops:
        found = clock_port(clock_nets[name])
        if found != clock:
            sys.exit(f"FAIL check-scan: chain {index} on {clock} holds {name}, clocked by {found or 'no clock port'}")

with open(arguments, "w") as handle:
    for index, flops in sorted(chains.items()):
        handle.write(f"+length{index}={len(flops)}\n")
print(f"scan chains: {len(chains)} chains, {sum(scan_flops.values())} scan flops, lengths {min(map(len, chains.values()))} to {max(map(len, chains.values()))}")
