import re
import sys

netlist, chain_list, output = sys.argv[1:4]
first_chain, second_chain = 3, 4
position = 500

chains = {}
with open(chain_list) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) > 5 and fields[0] == "chain":
            chains[int(fields[1])] = [name.replace("\\", "") for name in fields[5:]]


def instance(text, name):
    token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
    match = re.search(r"\bSDF\w+\s+" + re.escape(token) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan flop {name} not found in {netlist}")
    return match


# The two chains swap their scan inputs at one position, so each one's tail shifts the other's data.
text = open(netlist).read()
first = chains[first_chain][position]
second = chains[second_chain][position]
first_input = re.search(r"\.SI\((.*?)\)", instance(text, first).group(1), re.S).group(1)
second_input = re.search(r"\.SI\((.*?)\)", instance(text, second).group(1), re.S).group(1)
for name, source in ((first, second_input), (second, first_input)):
    target = instance(text, name)
    pins = re.sub(r"\.SI\((.*?)\)", lambda match: f".SI({source})", target.group(1), count=1, flags=re.S)
    text = text[:target.start(1)] + pins + text[target.end(1):]
open(output, "w").write(text)
print(f"chains {first_chain} and {second_chain} cross at flop {position}: {first} and {second}")
