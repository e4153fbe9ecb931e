#------------------------------------------------------------------
# scan_stitch.tcl  Eight scan chains in placement order
#------------------------------------------------------------------
set chains       8
set column_width 5.0

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Chain ends drive a scan_out pin, so no chain may end on the first stage
# of a reset synchronizer, which must feed its second stage alone. First
# stages are the flops that the reset pins reach through logic alone.
set first_stages {}
set queue {}
foreach port {core_rst_n axi_rst_n} {
    lappend queue [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            lappend first_stages [$inst getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend queue [$output getNet]
            }
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]

#------------------------------------------------------------------
# Chain order
#------------------------------------------------------------------
# Each chain takes a strip of equal flop count, west to east, and walks it
# in an even number of columns, north and back south, so that both ends lie
# near the south edge where the scan pins are.
set report [open $build/reports/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]

    set west [lindex $strip 0 1]
    set east [lindex $strip end 1]
    set columns [expr {max(2, 2 * int(round(($east - $west) / $column_width / 2)))}]
    set width [expr {max(($east - $west) / $columns, 1e-3)}]
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set column [expr {min($columns - 1, int(($x - $west) / $width))}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $key $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

    for {set back 1} {[[lindex $order end] getName] in $first_stages} {incr back} {
        set other [expr {[llength $order] - 1 - $back}]
        set end [lindex $order end]
        lset order end [lindex $order $other]
        lset order $other $end
    }

    #------------------------------------------------------------------
    # Stitching
    #------------------------------------------------------------------
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set source [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $source
        }
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }

    lappend lengths [llength $order]
    puts $report [format "chain %d  %5d flops  %s -> %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report "longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths]"
close $report
puts [exec cat $build/reports/scan_chains.txt]
