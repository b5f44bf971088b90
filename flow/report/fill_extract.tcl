# The metal fill is drawn into the GDS after the flow's extraction. Its squares are put into the final
# database, in memory only, as fill. The extractor counts fill as grounded metal, so the added wire
# capacitance is the fill's worst case.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getFills]] > 0} {
  utl::error FLW 851 "The final database already holds fill."
}

# fill squares
set channel [open $::env(FILL_SHAPES)]
set counts {}
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
    utl::error FLW 852 "Unparsed fill line: $line"
  }
  lassign $line layer_name x0 y0 x1 y1
  if {![dict exists $counts $layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      utl::error FLW 853 "Fill on $layer_name, which is no routing layer."
    }
    dict set layers $layer_name $layer
  }
  odb::dbFill_create $block 0 0 [dict get $layers $layer_name] [expr {round($x0 * $dbu)}] \
    [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  dict incr counts $layer_name
}
close $channel
if {[dict size $counts] == 0} {
  utl::error FLW 854 "No fill in $::env(FILL_SHAPES)."
}
dict for {layer_name count} $counts {
  utl::info FLW 855 "$layer_name: $count fill squares"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_fill.spef
