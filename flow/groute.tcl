#------------------------------------------------------------------
# groute.tcl  Global route, then repair with its parasitics
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_model
set_cell_choice 1
set_padding

#------------------------------------------------------------------
# Global route
#------------------------------------------------------------------
# A flat reduction of 0.25 converged with no overflow at a placement
# density of 0.60. With 0.50 on M2 and 0.35 on M3 the router spent 30
# rounds on 129 overflows and the detours cost 240 ps of setup.
set_global_routing_layer_adjustment M2-M7 0.25

proc route_changes {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::build/reports/$report
}

pin_access
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $build/reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing

# The ungated register branch is judged again on global-route parasitics
# (flow/clock_trim.tcl), and the buffers it does not need leave it.
source flow/clock_trim.tcl
global_route -start_incremental
trim_register_branch $build/reports/clock_trim.txt
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_trim.rpt
estimate_parasitics -global_routing

puts "groute: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

#------------------------------------------------------------------
# Repair at both corners with global-route parasitics
#------------------------------------------------------------------
# The first repair keeps a 20% slew margin, ahead of the setup repair
# that recovers what its buffers cost. Run r17 ended with two pins at
# 336 ps on a 65 um L2 write data net driven by a BUFx2, within the
# last repair's 10% margin at global route. A 20% margin on the last
# repair instead cost 110 ps of setup at global route (-212.8 ps
# against -92.9 ps), with no setup repair after it.
repair_design -slew_margin 20 -cap_margin 10
route_changes groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 50

# Hold cells as after the tree; the HB delay cells are freed for it alone.
# Sign-off of run r13 missed hold by 4.5 ps on a scan path where this
# step had left 10 ps, and run r17 by 3.7 ps at FF on an L2 write data
# input after the ECO's SLVT swaps, so the margin is 30 ps.
unset_dont_use {HB*xp67_ASAP7_75t_*}
if {[catch {repair_timing -hold -hold_margin 30 -max_buffer_percent 15} message]} {
    puts "groute: hold repair stopped: $message"
}
set_cell_choice 1
route_changes groute_congestion_timing.rpt

# The incremental route after repair gave some long nets new wiring, and
# run r13 ended with 179 pins over the slew limit (916 ps on the L2 write
# data). Slew and capacitance are repaired once more on that wiring.
# Run r14 still ended with 149 pins over the limit after detailed route,
# on nets whose routed wiring came longer than their global route, so
# this last repair keeps a 10% margin on slew and capacitance.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
route_changes groute_congestion_final.rpt

#------------------------------------------------------------------
# Results
#------------------------------------------------------------------
estimate_parasitics -global_routing
set summary $build/reports/groute_timing.txt
report_worst_slack -max > $summary
report_worst_slack -min >> $summary
report_tns >> $summary
report_check_types -max_slew -max_capacitance >> $summary
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $summary
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $summary
report_design_area >> $summary
puts [exec cat $summary]

source flow/clock_report.tcl
report_trunk $build/reports/clock_trunk_groute.txt

write_db $build/groute.odb
