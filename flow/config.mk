export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = kemi_txbm
export DESIGN_NICKNAME = kemi_txbm
export PLATFORM = asap7

# DESIGN
export VERILOG_FILES = $(addprefix $(ROOT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(ROOT_DIR)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)

MACROS = fakeram7_256x256 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Flops, clock gates and clock buffers take the first flavour.
export ASAP7_USE_VT = LVT RVT SLVT

# The fakeram views are typical only, so both corners carry the same file.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# REPORTS
# The stage reports of flow/setup.tcl replace the stock metrics, which take minutes a stage here.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_UNITS = txbm_host_if txbm_desc_engine txbm_context txbm_page_table txbm_refill txbm_slot_reader txbm_slot_bank txbm_axi_bridge

# FLOORPLAN
# The outline is fixed at the one that 52% and 4:1 gave on the RTL of the freeze (doc/floorplan.rst).
# The core keeps a 2 um margin, snapped to the rows and sites.
export DIE_AREA = 0 0 484.875 124.219
export CORE_AREA = 2.052 2.160 482.868 122.040
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# Regions that get a fence for global placement, by name (host,channel,half_a,half_b). None by
# default: with fences the placer diverged and doubled the wirelength (runs/06_fenced_placement.rst).
export KEMI_FENCES ?=
# The macros stand flush with the core edges. The stock macro placer runs after the script and
# only finds them fixed, as long as it sees no halo that would reach past the core.
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER = $(FLOW_DIR)/pin_order.cfg
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre.tcl
# A soft blockage keeps global placement out of the strip under u_fb1 and u_seg0, which the nets
# between the channel region and the slot reader cross (flow/global_place_pre.tcl).
export STRIP_BLOCKAGE ?= 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# CLOCK TREE
# Repair after the tree runs in the hook, once the SDC has been read again with the tree built.
export KEMI_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CLOCK_GATE_LIMIT ?= 8
export CLOCK_GATE_SPREAD ?= 20
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Flops of a chain are put in clock-tree order within windows of this many (flow/cts.tcl). On the
# placement of run bksoft, windows of 128 left 1,090 hold buffers after the tree against 1,546 with
# 64, for 0.8% more wire at global route (runs/25_congestion_closure.rst).
export SCAN_RESTITCH_WINDOW ?= 128
# Most flops sit behind one of about 2,000 clock gates. The builder takes each gate for a macro
# with its own insertion delay and puts the gates on a separate tree, which ended 150 ps ahead of
# the free flops. Without insertion delays the gates join the register tree. Only the root nets
# get a tree, since the builder's buffers behind a gate are not counted in its balance. Leaves
# are kept small, because a gate's clock pin loads a leaf more than a flop's.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -clk_nets {clk_core clk_fabric} -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 40 \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# TIMING REPAIR
# Setup is repaired to 30 ps, which the late kit update's wire capacitance is expected to take.
# Hold is repaired to 10 ps at the fast corner, and to 4 ps on the scan inputs (flow/setup.tcl).
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10
export SCAN_HOLD_SLACK_MARGIN ?= 4

# DETAILED ROUTE
# Run rc2269bf gave the router six rounds with 12 threads, at up to 47 GB and 22 GB of swap.
# The first three pass over the whole block, 50 to 65 minutes each, and left 111,058, 35,646
# and 32,782 violations. The later rounds work only around the violations and took them to
# 5,547, 2,395 and 1,563 in 38, 10 and 6 minutes. The ECO stage's route of the nets that it
# touches takes the same limit.
# The router stops at the round that leaves no violation, so the limit only ends a route that does
# not converge. On the floorplan of commit eda52c8 it is raised to 20.
export DETAILED_ROUTE_END_ITERATION ?= 20
# The router writes its markers after every round, so that the place of each round's violations
# can be read from a route that is stopped.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1
# Antenna repair after routing reruns the router. Run v4c, which skipped it, had no antenna
# violation after two rounds, and the sign-off run judges antennas on the GDS.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ROUTING LAYERS
# The block is short of horizontal tracks (M2, M4, M6) and long in vertical ones: at a first route
# of r33's tree M7 carried 13% of its capacity and M4 70%. The reserve is cut on M4 and M6 and
# raised on M3, so that vertical wires climb to M5 and M7 and the horizontal ones find room without
# detours. M2 keeps the larger reserve, since the detailed router's violations gather there. On
# r33's tree, 10 rounds then left 12 overflows, 2,616,095 um of wire and -49 ps of setup before
# repair, where the old reserve (M2 0.5, M3 0.4, M4 0.2, M5 to M7 0.15) left 611, 2,712,855 um
# and -81 ps after 10 rounds, and 26, 2,847,240 um and -594 ps after 40 (run record 34).
export GRT_LAYER_ADJUSTMENTS ?= M2 0.4 M3 0.45 M4 0.1 M5 0.15 M6 0.05 M7 0.1
# Rounds of the global route after its first pass. Later rounds move the last overflows by long
# detours, which cost more setup than the detailed router's repairs of a few overflows.
export GRT_ROUNDS ?= 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
