#------------------------------------------------------------------
# route.tcl  Fill and detailed route on M2 to M7
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_model

#------------------------------------------------------------------
# Fill
#------------------------------------------------------------------
# Fill and decap go in before the detailed route, so that the router
# sees their shapes and no later cell can break spacing to its wires.
set fill {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect
check_placement -verbose

#------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------
# The guides of the global route are kept in the database, and the
# layers are those of set_routing_layers.
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 40 -drc_report_iter_step 5 -verbose 1

set drc_count [detailed_route_num_drvs]
puts "route: $drc_count violations left"
write_db $build/route.odb
