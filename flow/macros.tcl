#------------------------------------------------------------------
# macros.tcl  SRAM row along the south edge
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]

proc micron {dbu} {
    ord::dbu_to_microns $dbu
}

proc snap_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-9)}
}

proc snap_down {value grid} {
    expr {$grid * floor($value / $grid + 1e-9)}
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
# Pairs, west to east
#------------------------------------------------------------------
# All sixteen macros stand in one row on the south edge, bank 0 in the
# west. They block M1 to M4 only, so the logic north of the row keeps
# every horizontal layer, and the south pins on M5 and M7 run straight
# over the row. In a pair the west macro is mirrored (MY) so that both pin
# edges, on the left in R0, face the channel between them, and
# neighbouring pairs stand back to back.
#
# Training writes every L1 way from the L1 read data, so the L1 pairs are
# kept to the middle of the row: the western banks put their L1 pair east
# of the L2 pair, the eastern banks west of it.
set pairs {}
set bank_count [dict size $banks]
foreach bank [lsort -integer [dict keys $banks]] {
    set roles [dict get $banks $bank]
    set l2_pair [list [dict get $roles l2_value] [dict get $roles l2_tag]]
    set l1_pair [dict get $roles l1_ways]
    if {$bank < $bank_count / 2} {
        lappend pairs $l2_pair $l1_pair
    } else {
        lappend pairs $l1_pair $l2_pair
    }
}

#------------------------------------------------------------------
# Channel width
#------------------------------------------------------------------
# x_grid keeps every macro on the site and M5 grid, so an R0 pin has an
# M5 track above it. A channel that is a multiple of x_grid moves the
# later macros by whole grid steps, so the row is laid out once without
# channels and the space left over is shared among them.
set x_grid 0.432

proc lay_out {channel} {
    global pairs core_left x_grid
    set x $core_left
    set places {}
    foreach pair $pairs {
        lassign $pair west east
        set x [snap_up $x $x_grid]
        lappend places [list $west $x MY]
        set x [expr {$x + [micron [[$west getMaster] getWidth]] + $channel}]
        set x [snap_up $x $x_grid]
        lappend places [list $east $x R0]
        set x [expr {$x + [micron [[$east getMaster] getWidth]]}]
    }
    list $places $x
}

lassign [lay_out 0] places row_end
set channel [snap_down [expr {($core_right - $row_end) / [llength $pairs]}] $x_grid]

lassign [lay_out $channel] places row_end

# Each pair's nets leave their M4 pins into the channel and go north on
# the channel's M3, M5 and M7 tracks, or climb to M5 and M7 over the two
# macros. Both are counted at half fill against the pair's own nets. The
# hold buffers of the macro inputs sit in the rows north of the row.
set channel_density [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set over_density    [expr {1 / 0.048 + 1 / 0.064}]
set fill            0.5

proc pair_nets {pair} {
    set nets {}
    foreach inst $pair {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    dict size $nets
}

set capacity_lines {}
foreach pair $pairs {
    set macro_width 0.0
    foreach inst $pair {
        set macro_width [expr {$macro_width + [micron [[$inst getMaster] getWidth]]}]
    }
    set nets      [pair_nets $pair]
    set in_channel [expr {int($channel * $channel_density * $fill)}]
    set over      [expr {int($macro_width * $over_density * $fill)}]
    lappend capacity_lines [format "%-40s %4d nets %4d channel tracks %4d over the macros" \
        [[lindex $pair 0] getName] $nets $in_channel $over]
    if {$nets > $in_channel + $over} {
        error "macros: channels of $channel um leave [lindex $capacity_lines end]"
    }
}

#------------------------------------------------------------------
# Placement
#------------------------------------------------------------------
set report [open $build/reports/macros.txt w]
puts $report [format "%-16s %8.3f um" "channel" $channel]
puts $report [format "%-16s %8.3f um" "row end" $row_end]
puts $report [format "%-16s %8.3f um" "core right" $core_right]
puts $report [join $capacity_lines \n]

foreach place $places {
    lassign $place inst x orientation
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts $report [format "%-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        $x $core_bottom $orientation]
}
close $report

puts [exec cat $build/reports/macros.txt]
write_db $build/macros.odb
