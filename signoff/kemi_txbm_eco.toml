include = ["signoff/kemi_txbm.limits.toml", "signoff/kemi_txbm.bumps.toml"]
design = "design.json"
patience = 4

# The late kit update ECO (flow/kit_eco.mk) on the first sign-off database. Synthesis is not
# redone, so the synthesized netlist is the base variant's.
[files]
synth = "build/flow/results/asap7/kemi_txbm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kemi_txbm/kit_eco/6_final.odb"
gds = "build/flow/results/asap7/kemi_txbm/kit_eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/kemi_txbm/base/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "logic"]
reason = "the ECO replaces the banned cells and repairs by sizing and buffers, legalizing only new and changed cells and refilling, so placement and the netlist are not kept"

# Updated kit at every corner: Liberty copies without the banned cells (make kit-update) and the
# extraction rules with the scaled wire capacitance
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/slow/*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/typical/*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/fast/*"]
rcx = "build/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; function holds scan_en and test_mode at 0"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
         "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every read is 16-byte aligned and at most 8 beats long (interface specification, AXI read master), so ARADDR bits 3:0 and ARLEN bits 7:3 are always 0"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]", "qm_db_data[56]", "qm_db_data[57]", "qm_db_data[58]", "qm_db_data[59]"]
reason = "the block counts beats instead of reading RLAST, an error is RRESP bit 1 set (SLVERR or DECERR), and no doorbell packet has a field in bits 59:56 (interface specification, AXI read master and queue manager doorbell stream)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "reset pins are asserted asynchronously and released through the reset synchronizer of their own clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second"]
modes = ["func"]
reason = "the synchronized core reset clears the bridge's fabric side through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_clear", "u_bridge.fabric_up"]
reason = "level flags of the bridge, each held until the other side has seen it through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_ar_fifo.g_pointer[*].u_write_sync.d", "u_bridge.u_ar_fifo.g_pointer[*].u_read_sync.d",
        "u_bridge.u_r_fifo.g_pointer[*].u_write_sync.d", "u_bridge.u_r_fifo.g_pointer[*].u_read_sync.d"]
gated_by = ["u_bridge.core_clear", "u_bridge.fabric_clear"]
reason = "Gray-coded FIFO pointers, one bit a flop, so one bit changes a clock; the synchronizers clear with their side of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_ar_fifo.g_row[*].word", "u_bridge.u_r_fifo.g_row[*].word"]
reason = "FIFO words are read only behind the synchronized write pointer that covers them"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Port budgets that the locked limits leave open: the scan ports in both modes,
# and the functional ports in shift, where they keep their functional budgets.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "slot_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "qm_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
