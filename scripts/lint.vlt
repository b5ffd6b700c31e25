`verilator_config
// The generated cell models hold the clock gate's latch and the kit's timing blocks.
lint_off -rule LATCH -file "*/asap7_cells.v"
lint_off -rule SPECIFYIGN -file "*/fakeram*.v"
