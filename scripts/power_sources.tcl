#------------------------------------------------------------------
# power_sources.tcl  Bump feed points on the M9 straps
#------------------------------------------------------------------
set odb    [expr {[info exists ::env(PDN_ODB)] ? $::env(PDN_ODB) : "build/flow/pdn.odb"}]
set output [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "signoff/power_sources.toml"}]

proc fail {message} {
    puts stderr "power_sources: $message"
    exit 1
}

if {![file readable $odb]} {
    fail "no database at $odb"
}
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

#------------------------------------------------------------------
# Bump pattern
#------------------------------------------------------------------
# Each rail has a square bump lattice, and the VSS lattice sits half a
# pitch off in both axes, so the bumps form a checkerboard 28.3 um apart.
# The block's place on the chip lattice is not fixed yet, so the origin
# is the phase that gave the largest drop at the clusters.
set pitch  40.0
set pad    16.0
set origin {10.0 0.0}
set offset [list VDD {0.0 0.0} VSS [list [expr {$pitch / 2}] [expr {$pitch / 2}]]]

#------------------------------------------------------------------
# Strap shapes
#------------------------------------------------------------------
# Boxes are {x_min y_min x_max y_max} in database units. The top straps
# are block pins as well as wires, so both are read and duplicates dropped.
proc shapes {net layer} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -unique $found]
}

#------------------------------------------------------------------
# Feed points
#------------------------------------------------------------------
# A point is placed on every strap of the bump's net under the pad, at
# each crossing with an M8 strap of the same net. The solver has nodes
# only at vias, so a strap with no crossing under the pad gets one point
# in the middle of its covered stretch, which sign-off moves to the
# nearest node.
set half [expr {round($pad * $dbu / 2)}]
set step [expr {round($pitch * $dbu)}]
set sources {}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in $odb"
    }
    set verticals   [shapes $net M9]
    set horizontals [shapes $net M8]
    lassign [dict get $offset $name] shift_x shift_y
    set first_x [expr {round(([lindex $origin 0] + $shift_x) * $dbu)}]
    set first_y [expr {round(([lindex $origin 1] + $shift_y) * $dbu)}]
    set points {}
    set bumps  0

    for {set x $first_x} {$x <= [$die xMax]} {incr x $step} {
        if {$x < [$die xMin]} continue
        for {set y $first_y} {$y <= [$die yMax]} {incr y $step} {
            if {$y < [$die yMin]} continue
            incr bumps
            set low  [expr {$y - $half}]
            set high [expr {$y + $half}]
            set under 0

            foreach strap $verticals {
                lassign $strap left bottom right top
                set center [expr {($left + $right) / 2}]
                if {$center < $x - $half || $center > $x + $half} continue
                if {$top < $low || $bottom > $high} continue
                incr under

                set crossed 0
                foreach rail $horizontals {
                    lassign $rail rail_left rail_bottom rail_right rail_top
                    set level [expr {($rail_bottom + $rail_top) / 2}]
                    if {$level < $low || $level > $high} continue
                    if {$level < $bottom || $level > $top} continue
                    if {$center < $rail_left || $center > $rail_right} continue
                    lappend points [list $center $level]
                    incr crossed
                }
                if {!$crossed} {
                    set level [expr {(max($low, $bottom) + min($high, $top)) / 2}]
                    lappend points [list $center $level]
                }
            }

            if {!$under} {
                fail [format "no %s strap under the bump at (%.3f, %.3f)" $name \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }

    if {!$bumps} {
        fail "no $name bump lies on the die"
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]]
    puts [format "power_sources: %s %d bumps, %d feed points" $name $bumps [llength $points]]
    dict set sources $name $points
}

#------------------------------------------------------------------
# TOML fragment
#------------------------------------------------------------------
set stream [open $output w]
puts $stream "# Generated by scripts/power_sources.tcl with `make power-sources`, not edited by hand"
puts $stream [format "# Bumps %.0f um apart on each rail, %.0f um pads, VSS half a pitch off VDD" $pitch $pad]
puts $stream "\[power\]"
dict for {name points} $sources {
    puts $stream "sources.$name = \["
    foreach point $points {
        lassign $point x y
        puts $stream [format "    \[\"M9\", %.3f, %.3f\]," [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts $stream "\]"
}
close $stream
puts "power_sources: wrote $output"
