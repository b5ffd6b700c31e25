# LATE KIT UPDATE ECO
# The ECO reads the first sign-off database of the base variant and writes its own variant. It
# times and repairs with the updated kit only: its Liberty copies at both corners, its layer RC and
# its extraction rules.
KIT_ECO_VARIANT ?= kit_eco
KIT_ECO_START ?= $(FLOW_RESULTS)/6_final.odb
KIT_ECO_RESULTS ?= $(FLOW_WORK)/results/asap7/kemi_txbm/$(KIT_ECO_VARIANT)
KIT_ECO_CONFIG = signoff/kemi_txbm_eco.toml
kit_liberty = $(addprefix $(KIT_DIR)/lib/$(1)/,$(notdir $(call check_liberty,$(2)))) $(CHECK_MACRO_LIBERTY)

KIT_ECO_ORFS = $(ORFS) FLOW_VARIANT=$(KIT_ECO_VARIANT) FLOW_DIR=$(CURDIR)/flow CORNERS="slow fast" \
  SLOW_LIB_FILES="$(strip $(call kit_liberty,slow,SS))" FAST_LIB_FILES="$(strip $(call kit_liberty,fast,FF))" \
  LAYER_PARASITICS_FILE=$(CURDIR)/flow/kit_rc.tcl KIT_SET_RC=$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(KIT_DIR)/rcx_patterns.rules DONT_USE_CELLS="$(FLOW_DONT_USE) $$(cat $(KIT_DIR)/dont_use.txt)" \
  KIT_DIR=$(KIT_DIR) KIT_ECO_START=$(KIT_ECO_START)

.PHONY: kit-eco eco-signoff

# Extraction of the start, replacement and repair, and the route of the touched nets each run in
# a process of their own, then the GDS.
kit-eco: kit-update
	@$(call check_require,$(KIT_ECO_START),kit-eco)
	$(KIT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/kit_eco_extract.tcl RUN_LOG_NAME_STEM=6_kit_eco_extract
	$(KIT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/kit_eco.tcl RUN_LOG_NAME_STEM=6_kit_eco
	$(KIT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/kit_eco_route.tcl RUN_LOG_NAME_STEM=6_kit_eco_route
	$(KIT_ECO_ORFS) do-gds

# The first sign-off database is rebuilt and signed off, then the ECO, its sign-off run and the own
# checks of the ECO. Each check runs even when an earlier one fails, and the target fails if any did.
eco-signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory kit-eco || exit 1; \
	signoff run $(KIT_ECO_CONFIG) -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) --no-print-directory -k check-kit-macros check-kit-netlist KIT_NETLIST=$(KIT_ECO_RESULTS)/6_final.v || status=1; \
	exit $$status
