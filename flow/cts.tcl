#------------------------------------------------------------------
# cts.tcl  Clock tree, macro clock pins and timing repair
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/place.odb
read_flow_constraints
set_routing_model
set_cell_choice
set_padding
estimate_parasitics -placement

set block [ord::get_db_block]

#------------------------------------------------------------------
# Macro clock pins off the tree
#------------------------------------------------------------------
# A macro clock pin loads like about fifty flops, and the tree builder
# would give the 24 of them a tree of their own, far from the registers'
# arrival. They leave the clock net here and join the built register tree
# below, each through a buffer of its own.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        set iterm [$block findITerm [get_full_name $pin]]
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

#------------------------------------------------------------------
# Clock gates by register cluster
#------------------------------------------------------------------
# Each gate is copied per cluster of at most 20 registers within 30 um
# (width plus height), and the copies are ICGx5, which drives such a
# cluster at about 45 ps with no buffer below it. The divider's gate
# stays whole, since axi_clk is defined on its output.
source flow/clock_gates.tcl
set copies [clone_clock_gates $build/reports/clock_gates.txt 20 30 \
    u_clock_divider.u_gate.u_icg ICGx5_ASAP7_75t_R]
puts "cts: $copies clock gate copies"

# The divider's own flops, the AXI4-Lite reset synchronizer and
# axi_reset_out_n, lie up to 55 um from the AXI4-Lite gate copies. Driven
# with those by the divider's gate alone they saw 65 ps of clock slew at
# TT against a limit of 60 ps (run r17), so they get buffers of their
# own, and the gate moves to the centre of what it still drives. Flops
# more than 30 um apart (width plus height) get a buffer each: one buffer
# at the centre of the synchronizer and axi_reset_out_n, 115 um apart,
# gave axi_reset_out_n 84.5 ps at TT (run r29).
set divider  [$block findInst u_clock_divider.u_gate.u_icg]
set axi_net  [[$divider findITerm GCLK] getNet]
set groups {}
foreach iterm [$axi_net getITerms] {
    if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] -> x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] group_x group_y
        if {[ord::dbu_to_microns [expr {abs($x - $group_x) + abs($y - $group_y)}]] <= 30.0} {
            lset groups $index 1 [concat [lindex $groups $index 1] [list $iterm]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend groups [list [list $x $y] [list $iterm]]
    }
}

set flop_buffers {}
foreach group $groups {
    set suffix [expr {[llength $flop_buffers] ? "_[llength $flop_buffers]" : ""}]
    set flop_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] \
        axi_clk_flop_buffer$suffix]
    set flop_net [odb::dbNet_create $block axi_clk_flops$suffix]
    $flop_net setSigType CLOCK
    [$flop_buffer findITerm A] connect $axi_net
    [$flop_buffer findITerm Y] connect $flop_net
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [lindex $group 1] {
        lassign [$iterm getAvgXY] -> x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $flop_net
    }
    set count [llength [lindex $group 1]]
    $flop_buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $flop_buffer setPlacementStatus PLACED
    lappend flop_buffers $flop_buffer
}
set sum_x 0.0
set sum_y 0.0
set loads 0
foreach iterm [$axi_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $flop_buffers} continue
    lassign [$iterm getAvgXY] -> x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
}
$divider setLocation [expr {int($sum_x / $loads)}] [expr {int($sum_y / $loads)}]
puts "cts: [llength $flop_buffers] axi_clk flop buffers for [llength $groups] groups, divider's gate at the centre of $loads gate copies"
detailed_placement

# The enable and test nets of the copies span the die now.
estimate_parasitics -placement
repair_design
detailed_placement

#------------------------------------------------------------------
# Register tree
#------------------------------------------------------------------
# SLVT buffers throughout: with LVT the first tree missed the insertion
# target by 39 ps. Only the core_clk net is built, so each gate copy is a
# leaf of the tree and drives its registers directly. The divider's gate
# drives the AXI4-Lite gate copies and the three axi_clk flops without a
# tree: built, that tree put the AXI4-Lite registers 60 ps after the
# core_clk mean. The tree gets no double-spacing rule: with it, global
# routing spent 15 minutes lifting the rule from one clock net after
# another and had not finished (run r10).
set_cell_choice 1
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -clk_nets core_clk -sink_clustering_enable -apply_ndr none
repair_clock_nets

#------------------------------------------------------------------
# Clock entry
#------------------------------------------------------------------
# core_clk enters at the south edge and crosses the macro row on M5 and
# M7. A buffer in the first rows above the pin takes the long port wire
# off the BUFx2 driving cell, which without it drove 18 fF at a 148 ps
# slew.
set clock_port [$block findBTerm core_clk]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set entry_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set entry_y    [[$block getCoreArea] yMin]
set reach      [ord::microns_to_dbu 5.0]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] <= $entry_x + $reach && [$box xMax] >= $entry_x - $reach} {
        set entry_y [expr {max($entry_y, [$box yMax])}]
    }
}
set entry_y [expr {$entry_y + [ord::microns_to_dbu 1.08]}]

set root_net     [$clock_port getNet]
set entry_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clock_entry_buffer]
set entry_net    [odb::dbNet_create $block clock_entry]
$entry_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $entry_net
}
[$entry_buffer findITerm A] connect $root_net
[$entry_buffer findITerm Y] connect $entry_net
$entry_buffer setLocation $entry_x $entry_y
$entry_buffer setPlacementStatus PLACED
detailed_placement

set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
sta::worst_slack_cmd max

proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    sta::time_sta_ui $latest
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [rise_arrival $pin]}]
    }
    expr {$total / [llength $pins]}
}

#------------------------------------------------------------------
# Divider gate on a trunk tap
#------------------------------------------------------------------
# The AXI4-Lite registers lie two gates below the divider's gate, so as a
# leaf of the tree that gate would clock them about 140 ps after the
# core_clk registers. It is moved to the trunk point that brings them to
# the registers' mean. Any delay buffers the builder put ahead of it
# (fifteen in run r04) are removed first.
set divider_clock [get_pins u_clock_divider.u_gate.u_icg/CLK]
set axi_registers [get_pins -of_objects [all_registers -clock axi_clk -edge_triggered] -filter "is_clock == 1"]
# The taps aim at the registers' mean as the arrival report takes it,
# with the SDC's late derate and without the AXI4-Lite registers behind
# the divider. mean_clock_arrival read 27 ps lower, which clocked the
# macros ahead of the registers.
set axi_names [lmap pin $axi_registers {get_full_name $pin}]
set core_registers {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock == 1"] {
    if {[get_full_name $pin] ni $axi_names} {
        lappend core_registers $pin
    }
}
set register_mean [mean_arrival $core_registers]
set axi_depth [expr {[mean_arrival $axi_registers] - [rise_arrival $divider_clock]}]
puts [format "cts: registers' mean %.1f ps, divider gate to AXI registers %.1f ps" $register_mean $axi_depth]

proc has_loads {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return 1
        }
    }
    expr {[llength [$net getBTerms]] > 0}
}

# The gate stays connected while timing is updated: a generated clock
# without a source path stops OpenSTA (signal 11 in copyGenClkSrcPaths).
set gate_iterm [$block findITerm [get_full_name $divider_clock]]
set net [$gate_iterm getNet]
$gate_iterm disconnect
while {$net ne "NULL" && ![has_loads $net]} {
    set driver {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
}
$gate_iterm connect $net

#------------------------------------------------------------------
# Trunk taps
#------------------------------------------------------------------
# Candidates are the buffers of the ungated trunk, found by walking from
# the core_clk pin through buffers only; a clock gate's branch would stop
# a tapped pin's clock with its enable.
sta::worst_slack_cmd max
set tree_drivers {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
                set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
                lassign [$inst getLocation] x y
                lappend tree_drivers [list $output [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [rise_arrival $pin]]
            }
        }
    }
}

# Each tapped pin gets a buffer of its own on the trunk net whose arrival
# lies nearest its target within reach; a farther net pays its distance.
set tap_master      BUFx4_ASAP7_75t_SL
set tap_reach       40
set tap_stage_delay 20
set tap_count       0
set tap_report [open $build/reports/clock_taps.txt w]
proc tap_trunk {iterm target {reach ""} {master ""}} {
    global block tree_drivers tap_master tap_reach tap_count tap_report tap_stage_delay
    if {$reach eq ""} {
        set reach $tap_reach
    }
    if {$master eq ""} {
        set master $tap_master
    }
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    set pin_y [ord::dbu_to_microns $pin_y]
    set best_cost 1e9
    foreach driver $tree_drivers {
        lassign $driver output x y arrival
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set cost [expr {abs($arrival - $target) + ($distance > $reach ? $distance : 0)}]
        if {$cost < $best_cost} {
            set best $driver
            set best_cost $cost
        }
    }
    lassign $best output x y arrival

    # A tap whose nearest trunk net arrives well ahead of its target gets
    # delay stages of its own, one buffer for each 20 ps short. Around the
    # L1 banks the trunk has no net within 40 ps of the target (run r13:
    # L1 bank 2 clocked at 265 ps against a mean of 347 ps).
    set name clock_tap_$tap_count
    set source [$output getNet]
    set stages [expr {max(0, int(($target - $arrival) / $tap_stage_delay))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set delay_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_delay_${stage}_buffer]
        set delay_net [odb::dbNet_create $block ${name}_delay_$stage]
        $delay_net setSigType CLOCK
        [$delay_buffer findITerm A] connect $source
        [$delay_buffer findITerm Y] connect $delay_net
        $delay_buffer setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $pin_y]
        $delay_buffer setPlacementStatus PLACED
        set source $delay_net
    }

    # A tap beyond reach has its buffer beside the trunk net's driver, so
    # that the trunk carries one more input and the buffer the long wire.
    set buffer_x $pin_x
    set buffer_y $pin_y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $tap_reach && $stages == 0} {
        set buffer_x $x
        set buffer_y $y
    }
    $iterm disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [ord::microns_to_dbu $buffer_x] [ord::microns_to_dbu $buffer_y]
    $buffer setPlacementStatus PLACED
    puts $tap_report [format "%-50s from %-36s %7.1f ps, target %7.1f ps, %d delay stages" \
        [$iterm getName] [[$output getInst] getName] $arrival $target $stages]
    incr tap_count
}

# A tap adds about 60 ps of buffer and wire at the slow corner. The
# divider's gate lies 60 um or more from the early trunk nets, and the
# AXI4-Lite registers are two gates below it, so its tap may reach any
# trunk net and drives the way with a BUFx12.
set tap_delay 60
tap_trunk $gate_iterm [expr {$register_mean - $axi_depth - $tap_delay}] 1e9 BUFx12_ASAP7_75t_SL

#------------------------------------------------------------------
# Macro clock pins on the tree
#------------------------------------------------------------------
# Clocking the macros 30 ps early cost the L1 write address paths as much
# in setup, so the macros aim at the registers' mean.
foreach iterm $macro_clock_pins {
    tap_trunk $iterm [expr {$register_mean - $tap_delay}]
}
detailed_placement

# The tap delay varies with the wire and with the load already on the
# source net (run r17 at the tree: 288 to 323 ps against a register mean
# of 282 ps). A tap that lands more than 10 ps from the mean moves its
# buffer to the trunk net that makes up the difference. A net beyond
# reach pays only its distance past the reach, and then the buffer, as a
# BUFx8, stands beside that net's driver: in run r18 the L1 bank 2 way 0
# pair found no earlier net within reach, stayed 23.5 ps late at the
# tree and came 37.7 ps late once extracted.
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_mean [mean_arrival $core_registers]
foreach iterm $macro_clock_pins {
    set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    set excess [expr {[rise_arrival $pin] - $register_mean}]
    if {abs($excess) <= 10} continue
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set input [[$term getInst] findITerm A]
            set buffer [$term getInst]
        }
    }
    set source_arrival ""
    foreach driver $tree_drivers {
        if {[[lindex $driver 0] getNet] eq [$input getNet]} {
            set source_arrival [lindex $driver 3]
        }
    }
    if {$source_arrival eq ""} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set buffer_x [ord::dbu_to_microns $buffer_x]
    set buffer_y [ord::dbu_to_microns $buffer_y]
    set best_cost 1e9
    foreach driver $tree_drivers {
        lassign $driver output x y arrival
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        set cost [expr {abs($arrival - ($source_arrival - $excess)) + max(0.0, $distance - $tap_reach)}]
        if {$cost < $best_cost} {
            set best $output
            set best_arrival $arrival
            set best_cost $cost
            set best_x $x
            set best_y $y
            set best_distance $distance
        }
    }
    $input disconnect
    $input connect [$best getNet]
    if {$best_distance > $tap_reach} {
        $buffer swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
        $buffer setLocation [ord::microns_to_dbu $best_x] [ord::microns_to_dbu $best_y]
    }
    puts $tap_report [format "%-50s %+7.1f ps off the mean, moved from %.1f ps to %s at %.1f ps" \
        [$iterm getName] $excess $source_arrival [[$best getInst] getName] $best_arrival]
}
close $tap_report
detailed_placement

#------------------------------------------------------------------
# Trunk wiring
#------------------------------------------------------------------
# The entry net and the nets of the root and first level span 55 to 75 um
# each. They get wires of the kit's next legal width with wide spacing,
# which cuts their resistance about five times. The rule stays on these
# few nets: on the whole tree, global routing stalled (run r10). The port
# net keeps the default rule, since a wide M5 wire on the 0.024 um M5 pin
# broke the rectangle-only rule three times (run r17).
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}
set trunk_nets [list [$block findNet clock_entry]]
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(0|1_[0-9_]*)_core_clk$} [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm Y] getNet]
    }
}
set trunk_report [open $build/reports/clock_trunk_nets.txt w]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts $trunk_report [format "%-32s %3d pins" [$net getName] [llength [$net getITerms]]]
}
close $trunk_report

#------------------------------------------------------------------
# Arrival at every sink
#------------------------------------------------------------------
# Insertion delay and skew count the flops and the 24 macro clock pins
# together, at the slow corner.
estimate_parasitics -placement
sta::worst_slack_cmd max
set macro_pin_names [lmap iterm $macro_clock_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    lappend arrivals [list [get_full_name $pin] [rise_arrival $pin]]
}
set arrivals [lsort -real -index 1 $arrivals]
set sink_report [open $build/reports/clock_arrivals.txt w]
set values [lmap entry $arrivals {lindex $entry 1}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts $sink_report [format "sinks %d  earliest %.1f ps  latest %.1f ps  mean %.1f ps  skew %.1f ps" \
    [llength $values] [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
foreach entry $arrivals {
    lassign $entry name arrival
    set kind [expr {$name in $macro_pin_names ? "macro" : "flop"}]
    puts $sink_report [format "%-6s %8.1f  %s" $kind $arrival $name]
}
close $sink_report
puts [exec head -1 $build/reports/clock_arrivals.txt]
write_db $build/clock_tree.odb

#------------------------------------------------------------------
# Timing repair at both corners
#------------------------------------------------------------------
# Port budgets follow the tree, so the SDC is read again with the tree in
# place before repair.
read_flow_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -repair_tns 50

# Hold repair uses the HB delay cells, which the xp bar keeps from every
# other step. With buffers alone the scan chains took 4,385 of them and
# still missed by 16 ps; with the delay cells 211 cells closed hold. The
# buffer cap stops the stage with RSZ-0060, so a miss is only reported.
unset_dont_use {HB*xp67_ASAP7_75t_*}
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 15} message]} {
    puts "cts: hold repair stopped: $message"
}
set_cell_choice 1
detailed_placement
check_placement -verbose

#------------------------------------------------------------------
# Results
#------------------------------------------------------------------
# Hold cells are the resizer's hold* instances; SLVT counts the _SL
# masters among all standard cells.
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

estimate_parasitics -placement
set summary $build/reports/cts_timing.txt
report_worst_slack -max > $summary
report_worst_slack -min >> $summary
report_tns >> $summary
report_clock_skew -setup >> $summary
set shares [open $summary a]
puts $shares [format "hold cells %.1f um2 of %.1f um2 (%.1f%%)" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
puts $shares [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $shares
puts [exec cat $summary]

write_db $build/cts.odb
