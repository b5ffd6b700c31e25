FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kemi_txbm/$(FLOW_VARIANT)
CI_RESULTS = $(FLOW_WORK)/results/asap7/kemi_txbm/ci
FLOW_PICTURE = $(FLOW_WORK)/kemi_txbm_place.png

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it. SDF* is
# left out so that repair may size the scan flops, and synthesis bars it on its own. Sequential
# cells other than LVT are barred, so that repair keeps every flop and latch LVT.
# The weak xp cells are barred, except the hold buffers HB*, which hold repair needs.
FLOW_XP_CELLS = $(shell sed -n 's/^MACRO \(.*xp.*_ASAP7_75t_.*\)/\1/p' \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef | grep -v '^HB')
FLOW_DONT_USE = *x1p*_ASAP7* $(FLOW_XP_CELLS) ICG* DFFHQx4* \
  $(foreach flavour,R SL,DFF*_ASAP7_75t_$(flavour) SDF*_ASAP7_75t_$(flavour) DLL*_ASAP7_75t_$(flavour) DHL*_ASAP7_75t_$(flavour))

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" LAYER_PARASITICS_FILE=$(CURDIR)/flow/rc.tcl $(FLOW_ARGS)

CHECK_FLOORPLAN_RUN = env CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_1_floorplan.odb \
  CHECK_CONFIG=$(CURDIR)/flow/config.mk CHECK_PIN_ORDER=$(CURDIR)/flow/pin_order.cfg \
  openroad -exit -no_init -no_splash $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: synth floorplan place cts route stage-grt eco finish flow-ci check-floorplan flow-clean

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	python3 $(CURDIR)/flow/picture.py $(FLOW_RESULTS)/3_place_cells.txt $(FLOW_PICTURE)
	CHECK_LEGAL=1 CHECK_PLACED=$(FLOW_RESULTS)/3_place.odb $(CHECK_FLOORPLAN_RUN)

cts: place
	$(ORFS) cts

# The global route is the project's own stage (flow/global_route.tcl). The stages after it run
# on the databases in place, so each of these targets redoes its stages.
route: cts
	$(MAKE) --no-print-directory stage-grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory eco

stage-grt:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# Clock drivers pulled back to their sinks and extraction, then port buffers and repair on the
# routed and extracted design, then a detailed route of the nets it touched, each in a process of
# its own. Its database takes the place of the routed one (5_route.odb), so that the finish stages
# read it. 'route' ends with it; 'make eco' runs it alone
# on the routed database in place.
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc

finish: route
	$(ORFS) do-finish
	$(ORFS) do-gds

# One stage of the flow on the databases in place, without remaking what it reads
# (make stage-cts, stage-route, stage-finish).
stage-%:
	$(ORFS) do-$*

check-floorplan:
	CHECK_LEGAL=1 CHECK_PLACED=$(FLOW_RESULTS)/3_place.odb $(CHECK_FLOORPLAN_RUN)

# Synthesis through global placement, then the checks that CI holds the block to. CI builds its
# own variant and places without timing or routability driving, which it does not judge, to stay
# within its time. The grid is checked on the floorplan, where every placed cell is a legal tap.
CI_ORFS = $(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

flow-ci:
	$(CI_ORFS) synth
	$(CI_ORFS) floorplan
	$(CI_ORFS) 3_3_place_gp
	env CI_ODB=2_floorplan.odb CI_GRID=1 $(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci.tcl RUN_LOG_NAME_STEM=ci_grid
	for mode in func shift; do \
	  env CI_ODB=3_3_place_gp.odb CI_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    $(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci.tcl RUN_LOG_NAME_STEM=ci_$$mode || exit 1; \
	done
	env CHECK_FLOORPLAN=$(CI_RESULTS)/2_1_floorplan.odb CHECK_PLACED=$(CI_RESULTS)/3_3_place_gp.odb \
	  CHECK_CONFIG=$(CURDIR)/flow/config.mk CHECK_PIN_ORDER=$(CURDIR)/flow/pin_order.cfg \
	  openroad -exit -no_init -no_splash $(CURDIR)/scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
