set netlist $::env(SYNTH_NETLIST_FILES)
set synth_dir [file dirname $netlist]
file mkdir $synth_dir

# libraries
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
set_thread_count $::env(NUM_CORES)

# design
set defines [concat {*}[lmap define $::env(PART_DEFINES) {list -define $define=1}]]
read_rtl -top $::env(DESIGN_NAME) {*}$defines {*}$::env(VERILOG_FILES)

# registers are kept one to one with the source, so the sign-off check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# scan flops come later from the layout's swap, so synthesis must not pick them
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_CELLS)]
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_layout_estimate -no_port_buffers

# constraints
read_sdc $::env(SDC_FILE)

# instantiated clock gates and pads
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]

# the part's effort (flow/parts.mk, PART_SYNTH_EFFORT)
synthesize -stages $synth_dir/stages -effort $::env(PART_SYNTH_EFFORT)
report_results
report_results > $synth_dir/results.txt
report_cell_usage -flat > $synth_dir/cells.txt
write_netlist $netlist
