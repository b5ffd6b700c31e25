FLOW_RESULTS ?= $(CURDIR)/build/flow/results/asap7/kemi_txbm/base
CHECK_REPORTS ?= $(CURDIR)/build/flow/reports/asap7/kemi_txbm/base
CHECK_WORK ?= $(CURDIR)/build/checks
CHECK_THREADS ?= 4
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Databases and netlists judged, the routed ones by default
CHECK_DB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef

# Wire parasitics of the flow, for a database that is not routed yet
CHECK_RC ?= $(CURDIR)/flow/rc.tcl
CHECK_RC_ENV = CHECK_RC=$(CHECK_RC) PLATFORM_DIR=$(CHECK_PLATFORM)

# Prints a failure line and stops when a file that a check reads is missing.
check_require = test -s $(1) || { echo "FAIL $(2): $(1) is missing"; exit 1; }

.PHONY: checks check-scan check-xprop check-slvt check-util check-skew check-regions

checks: check-scan check-xprop check-slvt check-util check-skew check-regions

# KIT VIEWS
# Liberty files as the platform names them, in every flavour that the flow uses
CHECK_LIBERTY_NAMES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
check_liberty = $(foreach name,$(CHECK_LIBERTY_NAMES),$(foreach flavour,LVT RVT SLVT, \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavour)_$(1),$(name))))
CHECK_MACROS = fakeram7_256x256 fakeram_256x128 fakeram_256x64
CHECK_MACRO_LIBERTY = $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)
CHECK_SLOW_LIBERTY = $(call check_liberty,SS) $(CHECK_MACRO_LIBERTY)
CHECK_FAST_LIBERTY = $(call check_liberty,FF) $(CHECK_MACRO_LIBERTY)

# CELL MODELS FOR SIMULATION
CHECK_CELL_LEF = $(foreach flavour,L R SL,$(wildcard $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_*.lef))
CHECK_MODELS = $(CHECK_WORK)/models/asap7_cells.v $(foreach macro,$(CHECK_MACROS),$(CHECK_WORK)/models/$(macro).v)

$(CHECK_WORK)/models/asap7_cells.v: scripts/cell_models.py
	mkdir -p $(@D)
	env TMPDIR=/tmp python3 scripts/cell_models.py $@ $(call check_liberty,TT) $(CHECK_CELL_LEF)

# Icarus cannot parse the specify blocks of the kit's memory models, and no check needs their timing.
$(CHECK_WORK)/models/fakeram%.v:
	mkdir -p $(@D)
	sed '/^\s*specify/,/^\s*endspecify/d' $(CHECK_PLATFORM)/verilog/$(notdir $@) > $@

# SCAN SHIFT
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_CHAINS ?= $(CHECK_REPORTS)/scan_chains.txt
SCAN_WORK ?= $(CHECK_WORK)/scan

check-scan: $(CHECK_MODELS)
	@$(call check_require,$(SCAN_NETLIST),check-scan)
	@$(call check_require,$(SCAN_CHAINS),check-scan)
	rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	python3 scripts/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_WORK)/chains.args
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
	  -Mdir $(SCAN_WORK)/obj -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) -CFLAGS -O1 \
	  --x-initial unique --x-assign unique \
	  scripts/scan_shift_tb.sv $(CHECK_MODELS) $(SCAN_NETLIST) > $(SCAN_WORK)/build.log 2>&1 \
	  || { echo "FAIL check-scan: Verilator build failed, see $(SCAN_WORK)/build.log"; exit 1; }
	@$(SCAN_WORK)/obj/Vscan_shift_tb $$(cat $(SCAN_WORK)/chains.args) +verilator+rand+reset+2 > $(SCAN_WORK)/sim.log 2>&1; \
	  status=$$?; grep -E '^(chain|PASS|FAIL)' $(SCAN_WORK)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS check-scan' $(SCAN_WORK)/sim.log; then \
	    grep -q '^FAIL check-scan' $(SCAN_WORK)/sim.log || echo "FAIL check-scan: simulation stopped with status $$status"; \
	    exit 1; \
	  fi

# UNKNOWN CONTROL OUTPUTS AFTER RESET
XPROP_NETLIST ?= $(CHECK_NETLIST)
XPROP_WORK ?= $(CHECK_WORK)/xprop

check-xprop: $(CHECK_MODELS)
	@$(call check_require,$(XPROP_NETLIST),check-xprop)
	rm -rf $(XPROP_WORK) && mkdir -p $(XPROP_WORK)
	iverilog -g2012 -s xprop_tb -o $(XPROP_WORK)/xprop.vvp scripts/xprop_tb.sv $(CHECK_MODELS) $(XPROP_NETLIST) \
	  > $(XPROP_WORK)/build.log 2>&1 || { echo "FAIL check-xprop: Icarus build failed, see $(XPROP_WORK)/build.log"; exit 1; }
	@vvp -n $(XPROP_WORK)/xprop.vvp > $(XPROP_WORK)/sim.log 2>&1; \
	  status=$$?; grep -E '^(unknown|PASS|FAIL)' $(XPROP_WORK)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS check-xprop' $(XPROP_WORK)/sim.log; then \
	    grep -q '^FAIL check-xprop' $(XPROP_WORK)/sim.log || echo "FAIL check-xprop: simulation stopped with status $$status"; \
	    exit 1; \
	  fi

# DATABASE CHECKS
# Each runs one openroad session and prints its report lines from the log.
define check_openroad
mkdir -p $(CHECK_WORK)
@env CHECK_LIBERTY="$(strip $(CHECK_SLOW_LIBERTY))" $(CHECK_RC_ENV) $(2) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) $(3) \
  > $(CHECK_WORK)/$(1).log 2>&1; \
  status=$$?; grep -vE '^(\[(INFO|WARNING)|OpenROAD |Features included|This program|license)' $(CHECK_WORK)/$(1).log | grep -vE '^\s*$$'; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS $(1)' $(CHECK_WORK)/$(1).log; then \
    grep -q '^FAIL $(1)' $(CHECK_WORK)/$(1).log || echo "FAIL $(1): openroad stopped with status $$status, see $(CHECK_WORK)/$(1).log"; \
    exit 1; \
  fi
endef

SLVT_DB ?= $(CHECK_DB)
UTIL_DB ?= $(CHECK_DB)
# Units are judged where placement put them, before the tree and repair add their buffers
REGIONS_DB ?= $(FLOW_RESULTS)/3_place.odb
SKEW_DB ?= $(CHECK_DB)
SKEW_SPEF ?= $(CHECK_SPEF)

# Insertion delays at the slow corner that the plan expects, in ps
SKEW_INSERTION_PS ?= clk_core 450 clk_fabric 150

check-slvt:
	@$(call check_require,$(SLVT_DB),check-slvt)
	$(call check_openroad,check-slvt,CHECK_DB=$(SLVT_DB),scripts/check_slvt.tcl)

check-util:
	@$(call check_require,$(UTIL_DB),check-util)
	$(call check_openroad,check-util,CHECK_DB=$(UTIL_DB),scripts/check_util.tcl)

check-regions:
	@$(call check_require,$(REGIONS_DB),check-regions)
	$(call check_openroad,check-regions,REGIONS_DB=$(REGIONS_DB),scripts/check_regions.tcl)

# With SKEW_SPEF empty, parasitics are estimated from placement, as on the clock-tree database.
check-skew:
	@$(call check_require,$(SKEW_DB),check-skew)
	@$(if $(SKEW_SPEF),$(call check_require,$(SKEW_SPEF),check-skew),true)
	$(call check_openroad,check-skew,CHECK_DB=$(SKEW_DB) CHECK_SPEF=$(SKEW_SPEF) CHECK_SDC=constraints/func.sdc CHECK_INSERTION_PS="$(SKEW_INSERTION_PS)",scripts/check_skew.tcl)

# HAND-OFF VIEWS
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_DB ?= $(CHECK_DB)
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(CHECK_NETLIST)
HANDOFF_SPEF ?= $(CHECK_SPEF)
HANDOFF_OPENROAD = env $(CHECK_RC_ENV) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc

handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc

handoff-gds:
	@$(call check_require,$(HANDOFF_GDS),handoff-gds)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/kemi_txbm.gds

handoff-netlist:
	@$(call check_require,$(HANDOFF_NETLIST),handoff-netlist)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/kemi_txbm.v

handoff-spef:
	@$(call check_require,$(HANDOFF_SPEF),handoff-spef)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/kemi_txbm.spef

handoff-lef:
	@$(call check_require,$(HANDOFF_DB),handoff-lef)
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/kemi_txbm.lef
	env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUTPUT=$(HANDOFF_DIR)/kemi_txbm.lef \
	  $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 \
	  || { echo "FAIL handoff-lef: see $(HANDOFF_DIR)/logs/lef.log"; exit 1; }
	@$(call check_require,$(HANDOFF_DIR)/kemi_txbm.lef,handoff-lef)

# One session for each corner, since a session with both loaded writes the slow clock-to-output
# into the fast view.
handoff-lib:
	@$(call check_require,$(HANDOFF_DB),handoff-lib)
	@$(if $(HANDOFF_SPEF),$(call check_require,$(HANDOFF_SPEF),handoff-lib),true)
	mkdir -p $(HANDOFF_DIR)/logs
	sed '/^\s*set_driving_cell/d' constraints/func.sdc > $(HANDOFF_DIR)/logs/func_model.sdc
	for corner in slow fast; do \
	  rm -f $(HANDOFF_DIR)/kemi_txbm_$$corner.lib; \
	  if [ $$corner = slow ]; then liberty="$(strip $(CHECK_SLOW_LIBERTY))"; else liberty="$(strip $(CHECK_FAST_LIBERTY))"; fi; \
	  env HANDOFF_LIBERTY="$$liberty" HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/logs/func_model.sdc HANDOFF_OUTPUT=$(HANDOFF_DIR)/kemi_txbm_$$corner.lib \
	    $(HANDOFF_OPENROAD) scripts/handoff_lib.tcl > $(HANDOFF_DIR)/logs/lib_$$corner.log 2>&1 \
	    || { echo "FAIL handoff-lib: $$corner corner, see $(HANDOFF_DIR)/logs/lib_$$corner.log"; exit 1; }; \
	  test -s $(HANDOFF_DIR)/kemi_txbm_$$corner.lib || { echo "FAIL handoff-lib: no $$corner view written"; exit 1; }; \
	done

# Both modes, resolved at the slow corner
handoff-sdc:
	@$(call check_require,$(HANDOFF_DB),handoff-sdc)
	@$(if $(HANDOFF_SPEF),$(call check_require,$(HANDOFF_SPEF),handoff-sdc),true)
	mkdir -p $(HANDOFF_DIR)/logs
	for mode in func shift; do \
	  rm -f $(HANDOFF_DIR)/kemi_txbm_$$mode.sdc; \
	  env HANDOFF_LIBERTY="$(strip $(CHECK_SLOW_LIBERTY))" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    HANDOFF_SDC=constraints/$$mode.sdc HANDOFF_OUTPUT=$(HANDOFF_DIR)/kemi_txbm_$$mode.sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$$mode.log 2>&1 \
	    || { echo "FAIL handoff-sdc: $$mode mode, see $(HANDOFF_DIR)/logs/sdc_$$mode.log"; exit 1; }; \
	  test -s $(HANDOFF_DIR)/kemi_txbm_$$mode.sdc || { echo "FAIL handoff-sdc: no $$mode constraints written"; exit 1; }; \
	done

# LATE KIT UPDATE
# The updated kit is written for the ECO only. The first sign-off reads the platform's own files.
KIT_DIR ?= $(CURDIR)/build/kit
KIT_NETLIST ?= $(CHECK_NETLIST)

.PHONY: kit-update check-kit-netlist check-kit-rc

kit-update:
	rm -rf $(KIT_DIR)
	python3 scripts/kit_update.py build --kit $(KIT_DIR) --slow $(call check_liberty,SS) --fast $(call check_liberty,FF) \
	  --typical $(call check_liberty,TT)

check-kit-netlist:
	@$(call check_require,$(KIT_NETLIST),check-kit-netlist)
	@python3 scripts/kit_update.py check $(KIT_NETLIST) --kit $(KIT_DIR)

check-kit-rc:
	@python3 scripts/kit_update.py check-rc --kit $(KIT_DIR)

# Macros of the ECO database against its start. Both default to the kit ECO's databases
# (flow/kit_eco.mk).
KIT_MACROS_START ?= $(KIT_ECO_START)
KIT_MACROS_ECO ?= $(KIT_ECO_RESULTS)/6_final.odb

.PHONY: check-kit-macros

check-kit-macros:
	@$(call check_require,$(KIT_MACROS_START),check-kit-macros)
	@$(call check_require,$(KIT_MACROS_ECO),check-kit-macros)
	$(call check_openroad,check-kit-macros,KIT_START_DB=$(KIT_MACROS_START) KIT_ECO_DB=$(KIT_MACROS_ECO),scripts/check_kit_macros.tcl)
