#------------------------------------------------------------------
# report_congestion.tcl  Global-route usage by direction
#------------------------------------------------------------------
set build    $::env(BUILD_DIR)
set database $build/groute.odb
set macros   $build/reports/congestion_macros.txt
file delete $macros
if {![file exists $database]} {
    error "report_congestion: $database is missing"
}
read_db $database
set block [ord::get_db_block]

# The router stores its last usage and capacity in the database's gcell
# grid, so the maps need no new route.
if {[$block getGCellGrid] eq "NULL"} {
    error "report_congestion: $database holds no global-route grid"
}

#------------------------------------------------------------------
# Usage over capacity, one file a direction
#------------------------------------------------------------------
foreach direction {Horizontal Vertical} {
    set file $build/reports/congestion_[string tolower $direction].csv
    file delete $file
    gui::set_heatmap Routing Direction $direction
    gui::set_heatmap Routing Type Congestion
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $file
    if {![file exists $file] || [file size $file] < 1000} {
        error "report_congestion: no $direction map in $file"
    }
}

#------------------------------------------------------------------
# Die and macros for the drawing
#------------------------------------------------------------------
proc box_text {box} {
    format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

set channel [open $macros w]
puts $channel "die [box_text [$block getDieArea]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $channel "macro [box_text [$inst getBBox]]"
    }
}
close $channel
