#------------------------------------------------------------------
# floorplan.tcl  Scan flops, outline, rows, tracks and pins
#------------------------------------------------------------------
source flow/setup.tcl
read_lefs
read_verilog $build/1_synth.v
link_design $top
set_cell_choice

# ABC's buffers are removed here and the resizer buffers again after
# placement, where the wire lengths are known.
remove_buffers

source flow/scan_swap.tcl

#------------------------------------------------------------------
# Macro tie cells
#------------------------------------------------------------------
# Synthesis ties all 512 write-mask pins of the L1 ways to one TIEHI, a
# net that spans the whole macro row. Each macro gets tie cells of its
# own, placed beside its pins, and the shared ones go.
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {![string match TIE* [$master getName]]} continue
    set output {}
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]

    set macro_loads {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macro_loads [$iterm getInst] $iterm
        }
    }
    dict for {macro loads} $macro_loads {
        set name "[$macro getName]_[$master getName]"
        set own_tie [odb::dbInst_create $block $master ${name}_cell]
        set own_net [odb::dbNet_create $block $name]
        [$own_tie findITerm [[$output getMTerm] getName]] connect $own_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $own_net
        }
    }

    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

#------------------------------------------------------------------
# Outline
#------------------------------------------------------------------
# Utilization is standard-cell plus macro area over core area. The core
# is sized from this netlist until flow/outline.tcl records a fixed one.
set utilization 0.52
set aspect      1.7
set x_grid      0.432
set y_grid      2.16
set margin      2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$y_grid * round(sqrt($core_area / $aspect) / $y_grid)}]
set core_width  [expr {$x_grid * round($core_area / $core_height / $x_grid)}]

set recorded [open $build/outline.tcl w]
puts $recorded "#------------------------------------------------------------------"
puts $recorded "# outline.tcl  Recorded core outline of vieste_vp"
puts $recorded "#------------------------------------------------------------------"
puts $recorded [format "set core_width  %.3f" $core_width]
puts $recorded [format "set core_height %.3f" $core_height]
close $recorded

if {[file exists flow/outline.tcl]} {
    source flow/outline.tcl
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $build/reports/floorplan.txt w]
puts $report [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-22s %10.1f um2" "macros" $macro_area]
puts $report [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $build/reports/floorplan.txt]

#------------------------------------------------------------------
# Pins
#------------------------------------------------------------------
source flow/pin_order.tcl

set track_offset(M5) 0.012
set track_pitch(M5)  0.048
set track_offset(M7) 0.016
set track_pitch(M7)  0.064
set pin_width(M5)    0.024
set pin_width(M7)    0.032
set pin_length       0.384

proc place_edge {edge names} {
    global die_width die_height track_offset track_pitch pin_width pin_length pin_span
    lassign $pin_span($edge) start end
    set left  [expr {$start * $die_width}]
    set step  [expr {($end - $start) * $die_width / [llength $names]}]
    set y [expr {$edge eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
    set slot 0
    foreach name $names {
        set layer [pin_layer $slot]
        set x [expr {$left + ($slot + 0.5) * $step}]
        set x [expr {$track_offset($layer) + $track_pitch($layer) * round(($x - $track_offset($layer)) / $track_pitch($layer))}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $pin_width($layer) $pin_length] -placed_status
        incr slot
    }
}

place_edge north [north_pins]
place_edge south [south_pins]

set unplaced {}
foreach term [$block getBTerms] {
    if {[[lindex [$term getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: pins without a place: $unplaced"
}

write_db $build/floorplan.odb
