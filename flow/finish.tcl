#------------------------------------------------------------------
# finish.tcl  Final database, DEF and netlist, timing estimate
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_model

#------------------------------------------------------------------
# ECO
#------------------------------------------------------------------
proc swap_master {name master} {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
}
source $build/eco_swaps.tcl

#------------------------------------------------------------------
# Views
#------------------------------------------------------------------
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

#------------------------------------------------------------------
# Timing from extracted parasitics
#------------------------------------------------------------------
# The kit's extraction rules; the DEF and database are written first,
# since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set summary $build/reports/final_timing.txt
report_worst_slack -max > $summary
report_worst_slack -min >> $summary
report_tns >> $summary
report_check_types -max_slew -max_capacitance >> $summary
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $summary
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $summary
puts [exec cat $summary]
