read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

# bond pads, pad ring corners and fillers, and fill cells have no logic and no netlist model
set physical_cells [concat bondpad_70x70 sg13g2_Corner sg13g2_Filler* $::env(FILL_CELLS)]
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/$::env(STAGE_NAME).v
