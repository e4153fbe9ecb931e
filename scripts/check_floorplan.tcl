#------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
#------------------------------------------------------------------
source flow/setup.tcl
source flow/pin_order.tcl

set database $build/place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set failures 0
set opens    0

# A miss listed in signoff/pending as floorplan_NAME stays open instead
# of failing, and a listed item that passes is a stale row.
set pending {}
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
    set pending_file $::env(PENDING_FILE)
}
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^floorplan_(\S+)} $line -> name]} {
            lappend pending $name
        }
    }
    close $stream
}

proc result {name ok detail} {
    global failures opens pending
    set listed [expr {$name in $pending}]
    if {$ok && $listed} {
        puts "FAIL $name: $detail, but listed in signoff/pending"
        incr failures
    } elseif {$ok} {
        puts "PASS $name: $detail"
    } elseif {$listed} {
        puts "OPEN $name: $detail (signoff/pending)"
        incr opens
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc micron {dbu} {
    ord::dbu_to_microns $dbu
}

proc on_grid {value grid} {
    expr {abs($value / $grid - round($value / $grid)) < 1e-6}
}

#------------------------------------------------------------------
# Targets
#------------------------------------------------------------------
set aspect          1.7
set aspect_margin   0.05
set max_utilization 0.60
set halo            1.08
set chains          8
set signal_top      M7
set power_layers    {M8 M9}
set macro_orients   {R0 MY}
set channel_limit   10.0

#------------------------------------------------------------------
# Outline and utilization
#------------------------------------------------------------------
set core [$block getCoreArea]
set core_width  [micron [$core dx]]
set core_height [micron [$core dy]]
set ratio [expr {$core_width / $core_height}]
result aspect [expr {abs($ratio - $aspect) <= $aspect_margin}] \
    [format "core %.3f x %.3f um, ratio %.3f" $core_width $core_height $ratio]

# The recorded outline is read in an interpreter of its own, since its
# variables share their names with the measured ones.
if {[file exists flow/outline.tcl]} {
    set outline [interp create]
    $outline eval [list source flow/outline.tcl]
    set recorded_width  [$outline eval {set core_width}]
    set recorded_height [$outline eval {set core_height}]
    interp delete $outline
    result outline [expr {abs($recorded_width - $core_width) < 1e-3 &&
                          abs($recorded_height - $core_height) < 1e-3}] \
        "recorded $recorded_width x $recorded_height um"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] || [$master isEndCap]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization <= $max_utilization}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), at most %.0f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $max_utilization}]]

#------------------------------------------------------------------
# Macros
#------------------------------------------------------------------
set grid [expr {[$tech getManufacturingGrid] / double([$tech getDbUnitsPerMicron])}]
set bad {}
foreach inst $macros {
    lassign [$inst getLocation] x y
    if {[$inst getOrient] ni $macro_orients || ![on_grid [micron $x] $grid] || ![on_grid [micron $y] $grid]
        || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
}
result macro_orientation [expr {[llength $bad] == 0 && [llength $macros] == 16}] \
    "[llength $macros] macros, off R0/MY, grid or fixed status: [expr {[llength $bad] ? $bad : {none}}]"

# Each pair sets a mirrored west macro against an unmirrored east one, so
# all pins face the channel between them.
set facing 0
foreach inst $macros {
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach other $macros {
        if {$other eq $inst || [$other getOrient] eq [$inst getOrient]} continue
        set other_box [$other getBBox]
        set other_x [expr {[$other getOrient] eq "MY" ? [$other_box xMax] : [$other_box xMin]}]
        set gap [micron [expr {abs($other_x - $pin_x)}]]
        set west_ok [expr {[$inst getOrient] eq "MY" ? $other_x > $pin_x : $other_x < $pin_x}]
        if {$west_ok && $gap < $channel_limit && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            incr facing
            break
        }
    }
}
result macro_channels [expr {$facing == [llength $macros]}] \
    "$facing of [llength $macros] macros face a partner across a channel"

# Halo: no standard cell within the halo of a macro.
set intruders {}
set reach [ord::microns_to_dbu $halo]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $reach + 1}]
    set y0 [expr {[$box yMin] - $reach + 1}]
    set x1 [expr {[$box xMax] + $reach - 1}]
    set y1 [expr {[$box yMax] + $reach - 1}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
result macro_halo [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"

# Macro row and bank order
set core_bottom [$core yMin]
set off_row {}
set order {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    if {[[$inst getBBox] yMin] != $core_bottom} {
        lappend off_row [$inst getName]
    }
    if {[regexp {u_l[12]_bank\D*(\d+)} [$inst getName] -> bank]} {
        lappend order $bank
    } else {
        lappend order ?
    }
}
result macro_row [expr {[llength $off_row] == 0 && $order eq [lsort -integer $order]}] \
    "banks west to east: $order, off the south edge: [expr {[llength $off_row] ? $off_row : {none}}]"

# Pin channels free of cells
set crowded {}
foreach inst $macros {
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set partner {}
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box xMin] >= [$box xMax] &&
            ($partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin])} {
            set partner $other
        }
    }
    if {$partner eq ""} continue
    set x0 [$box xMax]
    set x1 [[$partner getBBox] xMin]
    set y0 [$box yMin]
    set y1 [expr {min([$box yMax], [[$partner getBBox] yMax])}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            lappend crowded "[$cell getName] beside [$inst getName]"
        }
    }
}
result macro_channel_clear [expr {[llength $crowded] == 0}] \
    "[llength $crowded] cells in the pin channels [lrange $crowded 0 4]"

#------------------------------------------------------------------
# Pins
#------------------------------------------------------------------
set die [$block getDieArea]
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]
}

proc check_edge {edge names} {
    global die
    set edge_y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    set problems {}
    set previous {}
    set steps {}
    set slot 0
    foreach name $names {
        set place [pin_place $name]
        if {$place eq ""} {
            lappend problems "$name missing"
            incr slot
            continue
        }
        lassign $place x y layer
        if {abs($y - $edge_y) > [ord::microns_to_dbu 0.5]} {
            lappend problems "$name off the $edge edge"
        }
        if {$layer ne [pin_layer $slot]} {
            lappend problems "$name on $layer"
        }
        if {$previous ne ""} {
            if {$x <= $previous} {
                lappend problems "$name out of order"
            }
            lappend steps [expr {$x - $previous}]
        }
        set previous $x
        incr slot
    }
    set spread [expr {[llength $steps] ? double([tcl::mathfunc::max {*}$steps]) / [tcl::mathfunc::min {*}$steps] : 1}]
    if {$spread > 2.0} {
        lappend problems [format "uneven spread, steps differ %.2f times" $spread]
    }
    result pins_$edge [expr {[llength $problems] == 0}] \
        "[llength $names] pins; [expr {[llength $problems] ? [lrange $problems 0 5] : {order, layers and spread as listed}}]"
}

check_edge north [north_pins]
check_edge south [south_pins]

set listed [concat [north_pins] [south_pins]]
set unlisted {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        lappend unlisted [$bterm getName]
    }
}
result pins_listed [expr {[llength $unlisted] == 0}] "[llength $unlisted] pins outside the pin order $unlisted"

#------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------
# A chain is followed from its scan_in pin through buffers and inverters to
# SI pins, flop by flop, until it reaches its scan_out pin.
proc passes_through {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}

proc next_stop {net target} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $target} {
                return [list port $target]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[passes_through $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return {}
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan_flops
    } elseif {[string match DFF* $name]} {
        incr plain_flops
    }
}

set lengths {}
set chain_problems {}
set visited 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set target "scan_out\[$chain\]"
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend chain_problems "chain $chain has no scan_in"
        continue
    }
    set net [$start getNet]
    set length 0
    while 1 {
        set stop [next_stop $net $target]
        if {$stop eq ""} {
            lappend chain_problems "chain $chain broken after $length flops"
            break
        }
        lassign $stop kind object
        if {$kind eq "port"} {
            break
        }
        incr length
        if {$length > $scan_flops} {
            lappend chain_problems "chain $chain loops"
            break
        }
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    incr visited $length
}
set longest  [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
result scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"
result scan_chains [expr {[llength $chain_problems] == 0 && $visited == $scan_flops}] \
    "[llength $lengths] chains cover $visited of $scan_flops flops [lrange $chain_problems 0 3]"
result scan_balance [expr {$longest - $shortest <= 1 && [llength $lengths] == $chains}] \
    "lengths $lengths"

#------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set high_signals {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high_signals [$net getName]
            break
        }
    }
}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
    }
}
set max_layer [$block getMaxRoutingLayer]
result signal_layers [expr {[llength $high_signals] == 0 && [lsort [dict keys $pin_layers]] eq {M5 M7}
                            && ($max_layer <= 0 || $max_layer <= $top_level)}] \
    "pins on [dict keys $pin_layers], router top level $max_layer of $top_level, [llength $high_signals] signal nets above $signal_top"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                dict set supply_layers [$net getName] [[$box getTechLayer] getName] 1
            }
        }
    }
}
set missing {}
foreach net {VDD VSS} {
    foreach layer $power_layers {
        if {![dict exists $supply_layers $net $layer]} {
            lappend missing "$net/$layer"
        }
    }
}
result power_layers [expr {[llength $missing] == 0}] \
    "mesh on $power_layers for VDD and VSS, missing: [expr {[llength $missing] ? $missing : {none}}]"

#------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------
puts "check_floorplan: $failures failures, $opens open in $database"
exit [expr {$failures ? 1 : 0}]
