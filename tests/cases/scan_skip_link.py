import re
import sys

netlist, chain_list, output = sys.argv[1:4]
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 5
position = int(sys.argv[5]) if len(sys.argv) > 5 else 100

with open(chain_list) as handle:
    for line in handle:
        fields = line.split()
        if fields[:2] == ["chain", str(chain)]:
            flops = [name.replace("\\", "") for name in fields[5:]]
before, skipped, after = flops[position - 1:position + 2]


def instance(text, name):
    token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
    match = re.search(r"\bSDF\w+\s+" + re.escape(token) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan flop {name} not found in {netlist}")
    return match


# The flop after the skipped one takes its scan input from the flop before it, so the chain
# is one flop short and the skipped flop drives nothing in the chain.
text = open(netlist).read()
source = re.search(r"\.QN\((.*?)\)", instance(text, before).group(1), re.S).group(1)
target = instance(text, after)
pins = re.sub(r"\.SI\((.*?)\)", lambda match: f".SI({source})", target.group(1), count=1, flags=re.S)
text = text[:target.start(1)] + pins + text[target.end(1):]
open(output, "w").write(text)
print(f"chain {chain}: {after} now follows {before}, {skipped} is out of the chain")
