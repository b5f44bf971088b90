read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

# every instance placed and legal, macros included
check_placement -verbose

# every supply pin of cells, macros and pads reaches its net's grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
