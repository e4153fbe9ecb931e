#------------------------------------------------------------------
# eco.tcl  Threshold-voltage ECO on the routed database
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_model

#------------------------------------------------------------------
# Extracted timing
#------------------------------------------------------------------
# The kit's extraction rules have one corner. The SPEF is read for each
# timing corner, since one read leaves the fast corner's hold off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

proc report_slacks {stage} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "eco: %-6s setup %7.1f ps, TNS %9.1f ps, hold %7.1f ps" $stage $setup $tns $hold]
}
report_slacks before

#------------------------------------------------------------------
# Setup by threshold voltage
#------------------------------------------------------------------
# The kit's R, L and SL cells share one layout, so a cell on a failing
# path takes its SLVT twin with no change to the wiring. Resizing and
# buffering would need a new detailed route, which on this database
# started over on every net (1.4 million markers in its first pass).
# Clock cells keep their flavour, so the tree stays as it was built.
# Paths within 10 ps of failing are swapped too, for the difference
# between this extraction and sign-off's.
set margin 10
set db    [ord::get_db]
set block [ord::get_db_block]
set swaps 0
for {set round 0} {$round < 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin -corner slow]
    if {![llength $ends]} break
    set swapped 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} continue
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} continue
            set clocked 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set clocked 1
                }
            }
            if {$clocked} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
    }
    incr swaps $swapped
    puts "eco: round $round, [llength $ends] failing endpoints, $swapped cells to SLVT"
    if {!$swapped} break
}
puts "eco: $swaps cells to SLVT"
report_slacks after

write_db $build/eco.odb
