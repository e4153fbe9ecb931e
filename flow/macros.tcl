#------------------------------------------------------------------
# macros.tcl  SRAM bank clusters, halos and keep-outs
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

proc micron {dbu} {
    ord::dbu_to_microns $dbu
}

proc snap {value grid} {
    expr {$grid * round($value / $grid)}
}

proc snap_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-9)}
}

#------------------------------------------------------------------
# Macros by bank
#------------------------------------------------------------------
# The bank comes from the instance name, the role from the master. The
# two L1 ways of a bank are told apart by name order.
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {u_l[12]_bank\D*(\d+)} [$inst getName] -> bank]} {
        error "macros: no bank number in [$inst getName]"
    }
    switch $master {
        fakeram_256x64     { dict set banks $bank l2_value $inst }
        fakeram7_256x32    { dict set banks $bank l2_tag $inst }
        fakeregfile_128x64 {
            set ways {}
            if {[dict exists $banks $bank l1_ways]} {
                set ways [dict get $banks $bank l1_ways]
            }
            dict set banks $bank l1_ways [lappend ways $inst]
        }
        default            { error "macros: unexpected macro $master" }
    }
}
if {[dict size $banks] != 4} {
    error "macros: found banks [dict keys $banks], expected 0 to 3"
}
dict for {bank roles} $banks {
    if {![dict exists $roles l2_value] || ![dict exists $roles l2_tag] ||
        [llength [dict get $roles l1_ways]] != 2} {
        error "macros: bank $bank is incomplete"
    }
    dict set banks $bank l1_ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                                      [dict get $roles l1_ways]]
}

#------------------------------------------------------------------
# Cluster dimensions
#------------------------------------------------------------------
# x_grid keeps macros on the site and M5 grid, y_grid on the rows and on
# the M4 tracks of the macro pins.
set x_grid 0.432
set y_grid 2.16
set halo   1.08

set first    [dict get $banks 0]
set l2_value [[dict get $first l2_value] getMaster]
set l2_tag   [[dict get $first l2_tag] getMaster]
set l1_way   [[lindex [dict get $first l1_ways] 0] getMaster]
set west_width  [expr {max([micron [$l2_value getWidth]], [micron [$l1_way getWidth]])}]
set east_width  [expr {max([micron [$l2_tag getWidth]], [micron [$l1_way getWidth]])}]
set l1_height   [micron [$l1_way getHeight]]
set l2_height   [expr {max([micron [$l2_value getHeight]], [micron [$l2_tag getHeight]])}]

# The channel carries the cluster's wires north on M3, M5 and M7 at half
# fill, where half of them cross the channel and the rest leave over the
# macros. It also holds about five hold buffers for each macro input.
set cluster_wires   500
set channel_share   0.5
set track_density   [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set routing_width   [expr {$cluster_wires * $channel_share / ($track_density * 0.5)}]

set macro_inputs 0
foreach inst [concat [dict get $first l2_value] [dict get $first l2_tag] [dict get $first l1_ways]] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr macro_inputs
        }
    }
}
set hold_buffer   [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area   [expr {[micron [$hold_buffer getWidth]] * [micron [$hold_buffer getHeight]]}]
set cluster_height [expr {$l1_height + $l2_height}]
set hold_width    [expr {5 * $macro_inputs * $buffer_area / ($cluster_height * 0.6)}]
set channel_width [snap_up [expr {$routing_width + $hold_width + 2 * $halo}] $x_grid]

set cluster_width [expr {$west_width + $channel_width + $east_width + 2 * $halo}]
set spacing       [expr {($core_right - $core_left - 4 * $cluster_width) / 5}]
if {$spacing < 2 * $halo} {
    error "macros: four clusters of $cluster_width um do not fit the core"
}

# The AXI4-Lite logic and the clock root sit in a narrow south band, and
# the slot pipelines, window and fold in the north band under the pins.
# The macros block M1 to M4, so a corridor between the L1 and L2 rows
# gives the bank crossbars horizontal tracks across the clusters; without
# it the first placement overflowed M2 and M4 beside the middle banks.
set south_band 6.48
set corridor   8.64
set l1_bottom  [snap_up [expr {$core_bottom + $south_band}] $y_grid]
set l2_bottom  [snap_up [expr {$l1_bottom + $l1_height + 2 * $halo + $corridor}] $y_grid]

#------------------------------------------------------------------
# Placement
#------------------------------------------------------------------
# West macros are mirrored (MY) so that their pins, on the left edge in
# R0, face the channel. L2 sits north, since the two-cycle loop runs
# through it, and the L1 ways south.
set report [open $build/reports/macros.txt w]
puts $report [format "%-16s %8.2f um" "channel" $channel_width]
puts $report [format "%-16s %8.2f um" "cluster width" $cluster_width]
puts $report [format "%-16s %8.2f um" "cluster spacing" $spacing]

proc place_one {inst x y orientation} {
    global x_grid report
    set x [snap $x $x_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts $report [format "%-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set channels {}
for {set bank 0} {$bank < 4} {incr bank} {
    set roles [dict get $banks $bank]
    set cluster_left  [expr {$core_left + $spacing + $bank * ($cluster_width + $spacing)}]
    set channel_left  [expr {$cluster_left + $halo + $west_width}]
    set channel_right [expr {$channel_left + $channel_width}]
    lassign [dict get $roles l1_ways] way0 way1

    set value [dict get $roles l2_value]
    set tag   [dict get $roles l2_tag]
    place_one $value [expr {$channel_left - [micron [[$value getMaster] getWidth]]}] $l2_bottom MY
    place_one $way0  [expr {$channel_left - [micron [[$way0 getMaster] getWidth]]}]  $l1_bottom MY
    place_one $tag   $channel_right $l2_bottom R0
    place_one $way1  $channel_right $l1_bottom R0

    lappend channels [list $channel_left $channel_right]
}
close $report

#------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------
# Every macro pin faces a channel, so the bank logic belongs there. The
# gaps between clusters see only the backs of the macros; logic placed in
# them reached the pins over the macros on M6, the one horizontal layer
# left there, and overflowed it. Global placement keeps out of the gaps,
# and the legalizer and repair may still use them.
set band_top [expr {$l2_bottom + $l2_height}]
set gaps {}
set previous $core_left
foreach channel $channels {
    lassign $channel left right
    lappend gaps [list $previous [expr {$left - $west_width - $halo}]]
    set previous [expr {$right + $east_width + $halo}]
}
lappend gaps [list $previous $core_right]
foreach gap $gaps {
    lassign $gap left right
    set keepout [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $left] [ord::microns_to_dbu $l1_bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $band_top]]
    $keepout setSoft
}

puts [exec cat $build/reports/macros.txt]
write_db $build/macros.odb
