#------------------------------------------------------------------
# route.tcl  Global and detailed routing on M2 to M7
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_model
set_cell_choice 1

#------------------------------------------------------------------
# Global route
#------------------------------------------------------------------
# Each extra congestion iteration took a minute at 52,000 cells and the
# overflow left after five is for the detailed router to clear.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $build/route.guide -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $build/reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

#------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 30 -verbose 1

write_db $build/route.odb
