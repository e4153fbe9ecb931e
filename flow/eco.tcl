#------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_model
set_cell_choice 1
set_padding

#------------------------------------------------------------------
# Extracted timing
#------------------------------------------------------------------
# The kit's extraction rules have one corner. The SPEF is read for each
# timing corner, since one read leaves the fast corner's hold off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef -corner slow $build/eco_before.spef
read_spef -corner fast $build/eco_before.spef
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

#------------------------------------------------------------------
# Repair round
#------------------------------------------------------------------
# Cells that repair adds or resizes are legalized among locked ones, and
# every net whose pins changed loses its wires, so that the incremental
# global route and the detailed route redo only those.
if {$setup_slack < 0 || $hold_slack < 0} {
    set block [ord::get_db_block]
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -repair_tns 100
    unset_dont_use {HB*xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5
    set_cell_choice 1
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr changed
            }
        }
    }
    puts "eco: wires removed from $changed nets"
    global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

    detailed_route \
        -output_drc $build/reports/eco_drc.rpt -droute_end_iter 40 -verbose 1
    puts "eco: [detailed_route_num_drvs] violations left"

    set fill {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fill
    global_connect
    check_placement -verbose
}

write_db $build/eco.odb
