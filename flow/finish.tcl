#------------------------------------------------------------------
# finish.tcl  Fill, final views and timing at both corners
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_model

#------------------------------------------------------------------
# Fill
#------------------------------------------------------------------
set fill {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect
check_placement -verbose

#------------------------------------------------------------------
# Views
#------------------------------------------------------------------
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

#------------------------------------------------------------------
# Timing estimate
#------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
