source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# UNITS
# Each unit stays a module, so that every cell carries its unit's name into the layout. The floorplan sizes its regions from those names.
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 $unit $unit\$*
}

# CLOCK GATES OF PER-CHANNEL AND PER-PAGE STATE
# The RTL loads these registers on an enable, so that its simulation has no per-channel gated
# clocks. Here each enable gets its own clock gate. The test enable is tied low until the scan
# swap joins it to scan_en. The half bit of a slot reader entry has the stop as a second writer
# and stays on its enable.
opt_dff -nosdff {c:$driver$g_channel*} {c:$driver$g_entry*} {c:$driver$g_page*} %u %u {c:$driver$g_entry*.half} %d
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 1 txbm_desc_engine* txbm_slot_reader* txbm_slot_bank* txbm_page_table*

# COARSE AND FINE
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOPS
# Scan flops come later from the floorplan's swap, and DFFHQx4 has no scan twin.
set dont_use_args [concat $lib_dont_use_args -dont_use SDF* -dont_use DFFHQx4*]
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# LOGIC
setundef -zero
set abc_args [list -script $abc_script {*}$lib_args {*}$dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
abc {*}$abc_args
splitnets
opt_clean -purge

# CLOCK GATES
# The RTL names the RVT gate, and clock gates are kept LVT with the flops.
chtype -map ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L

# TIES AND BUFFERS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
