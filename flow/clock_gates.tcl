#------------------------------------------------------------------
# clock_gates.tcl  Clock gate clones per register cluster
#------------------------------------------------------------------
# Synthesis gives one ICG to each enable, and some enables cover several
# hundred registers across the die (the window storage rows span 185 um).
# The tree builder then hangs three or four levels below such a gate and
# delays every other branch to match. Each gate here is copied once for
# each compact cluster of its registers, and every copy is placed at its
# cluster's centre, so that no gated branch needs more than one level.
# A copy has the same master and the same CLK, ENA and SE nets as its
# gate, so the registers' clock function is unchanged.

proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] -> x y
        lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return $sinks
}

# Halves a group at the median of its longer side until each part has at
# most max_sinks registers within a box of max_span (width plus height).
proc split_sinks {sinks max_sinks max_span} {
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
           [split_sinks [lrange $sorted $half end] $max_sinks $max_span]
}

proc clone_clock_gates {report_file max_sinks max_span {skip {}} {copy_master ""}} {
    set block [ord::get_db_block]
    if {$copy_master ne ""} {
        set copy_master [[ord::get_db] findMaster $copy_master]
    }
    set report [open $report_file w]
    puts $report [format "%-52s %6s %8s %8s %7s" gate sinks width height copies]
    set total 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match ICG* [$master getName]]} continue
        set sinks [gate_sinks $gate]
        if {[llength $sinks] == 0} continue
        if {[$gate getName] in $skip} {
            set groups [list $sinks]
        } else {
            set groups [split_sinks $sinks $max_sinks $max_span]
        }

        set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
        set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
        puts $report [format "%-52s %6d %8.1f %8.1f %7d" [$gate getName] [llength $sinks] \
            [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}] \
            [llength $groups]]

        if {$copy_master ne ""} {
            $gate swapMaster $copy_master
            set master $copy_master
        }
        set copy 0
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
            if {$copy == 0} {
                set target $gate
            } else {
                set target [odb::dbInst_create $block $master "[$gate getName]_copy$copy"]
                foreach term {CLK ENA SE} {
                    [$target findITerm $term] connect [[$gate findITerm $term] getNet]
                }
                set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$copy"]
                $net setSigType CLOCK
                [$target findITerm GCLK] connect $net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr total
            }
            $target setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $target setPlacementStatus PLACED
            incr copy
        }
    }
    puts $report "copies added: $total"
    close $report
    return $total
}
