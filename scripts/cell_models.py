import gzip
import re
import subprocess
import sys
from pathlib import Path

output = Path(sys.argv[1])
liberty_files = [path for path in sys.argv[2:] if ".lib" in path]
lef_files = [path for path in sys.argv[2:] if path.endswith(".lef")]
if not liberty_files or not lef_files:
    sys.exit("usage: cell_models.py OUTPUT LIBERTY... LEF...")

# LOGIC AND REGISTERS
# Yosys turns the Liberty functions, flops and latches into plain Verilog. It leaves out the
# clock gates, whose behaviour Liberty gives only as a state table.
script = output.with_suffix(".ys")
script.write_text(
    "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n" for path in liberty_files)
    + f"write_verilog -noattr {output}\n"
)
subprocess.run(["yosys", "-q", "-s", str(script)], check=True)
models = output.read_text()
defined = set(re.findall(r"^module (\S+)\(", models, re.M))


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# CLOCK GATES
# Every ICG of the kit latches its enables while the clock is high and passes the clock while
# the latch holds 1.
gates = []
for path in liberty_files:
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n  \}", read_text(path), re.S):
        name, body = match.groups()
        if name in defined or "clock_gating_integrated_cell" not in body:
            continue
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body).group(1)
        if kind != "latch_posedge_precontrol":
            sys.exit(f"{name}: clock gate type {kind} has no model")
        roles = {}
        for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if re.search(role + r"\s*:\s*true", pin_body):
                    roles[role] = pin
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        test = roles["clock_gate_test_pin"]
        gated = roles["clock_gate_out_pin"]
        gates.append(
            f"module {name}({clock}, {enable}, {test}, {gated});\n"
            f"  input {clock}, {enable}, {test};\n"
            f"  output {gated};\n"
            f"  reg open;\n"
            f"  always @*\n"
            f"    if (!{clock}) open = {enable} | {test};\n"
            f"  assign {gated} = {clock} & open;\n"
            f"endmodule\n"
        )
        defined.add(name)

# PHYSICAL CELLS
# Taps, fillers and decaps have no logic and only supply pins.
physical = []
for path in lef_files:
    for name, kind in re.findall(r"^MACRO (\S+)\s*\n\s*CLASS CORE (WELLTAP|SPACER|ENDCAP)", read_text(path), re.M):
        if name not in defined:
            physical.append(f"module {name}();\nendmodule\n")
            defined.add(name)

output.write_text(models + "".join(gates) + "".join(physical))
print(f"cell models: {len(defined)} cells, {len(gates)} clock gates, {len(physical)} physical cells")
