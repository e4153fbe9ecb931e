#------------------------------------------------------------------
# bank_select.tcl  L2 bank from hash bits [3:2] on 1.1's layout
#------------------------------------------------------------------
source flow/setup.tcl
set start $::env(ECO_START)
read_db $start/6_final.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_model
set block [ord::get_db_block]

#------------------------------------------------------------------
# Changed registers
#------------------------------------------------------------------
# Each request slot keeps its hash register, and the loads of bits 0
# and 1 trade places with those of bits 2 and 3, so that bank and index
# read the bits that the new selection names. The training stage's T3
# registers are named after the bank and index they drive, so there the
# data inputs trade places instead. Scan inputs stay where they are,
# which keeps every chain as stitched.
proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "ERROR: register $name is not in the database"
        exit 1
    }
    return $inst
}

set load_pairs {}
for {set slot 0} {$slot < 4} {incr slot} {
    foreach {low high} {0 2 1 3} {
        lappend load_pairs \
            [register "request_slot\\\[$slot\\\].u_slot.s3_l2_hash\\\[$low\\\]\$_DFF_P_"] \
            [register "request_slot\\\[$slot\\\].u_slot.s3_l2_hash\\\[$high\\\]\$_DFF_P_"]
    }
}
set data_pairs {}
foreach {bank index} {0 0 1 1 2 8 3 9} {
    lappend data_pairs [register "t3_bank\\\[$bank\\\]\$_DFF_P_"] [register "t3_index\\\[$index\\\]\$_DFF_P_"]
}

set touched {}
foreach {first second} $load_pairs {
    foreach inst [list $first $second] {
        lappend touched [[$inst findITerm QN] getNet]
    }
}
foreach {first second} $data_pairs {
    foreach inst [list $first $second] {
        lappend touched [[$inst findITerm D] getNet]
    }
}
set touched_names [lmap net $touched {$net getName}]

#------------------------------------------------------------------
# Slack through the changed nets
#------------------------------------------------------------------
proc worst_through {net_name delay corner} {
    set ends [find_timing_paths -through [get_nets $net_name] -path_delay $delay -corner $corner \
                  -group_path_count 1]
    if {![llength $ends]} {
        return "-"
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc report_changed {file} {
    set channel [open $file w]
    puts $channel [format "%-28s %10s %10s" net setup_ss hold_ff]
    foreach name $::touched_names {
        puts $channel [format "%-28s %10s %10s" $name [worst_through $name max slow] \
                           [worst_through $name min fast]]
    }
    close $channel
    puts [exec cat $file]
}

read_spef -corner slow $start/6_final.spef
read_spef -corner fast $start/6_final.spef
report_changed $build/reports/eco_changed_before.txt

#------------------------------------------------------------------
# Netlist change
#------------------------------------------------------------------
# Hold buffers stand in front of some scan inputs. A load that reaches
# only scan inputs and scan_out ports through buffers, inverters and
# delay cells belongs to the chain and stays on its net. A buffer that
# feeds both stays too, and its logic loads move instead.
proc passes_through {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc load_kind {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return scan
    }
    set inst [$iterm getInst]
    if {![passes_through $inst]} {
        return logic
    }
    set kinds {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
            dict set kinds [expr {[string match scan_out* [$bterm getName]] ? "scan" : "logic"}] 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                dict set kinds [load_kind $load] 1
            }
        }
    }
    if {[dict size $kinds] == 1} {
        return [dict keys $kinds]
    }
    return mixed
}

proc movable_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [load_kind $iterm] {
            scan {
                incr ::scan_kept
            }
            logic {
                lappend loads $iterm
            }
            mixed {
                set inst [$iterm getInst]
                if {[string match INV* [[$inst getMaster] getName]]} {
                    puts "ERROR: inverter [$inst getName] drives both scan inputs and logic"
                    exit 1
                }
                incr ::scan_kept
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend ::split_nets [$output getNet]
                        lappend loads {*}[movable_loads [$output getNet]]
                    }
                }
            }
        }
    }
    return $loads
}

set moved 0
set scan_kept 0
set split_nets {}
foreach {first second} $load_pairs {
    set first_net  [[$first findITerm QN] getNet]
    set second_net [[$second findITerm QN] getNet]
    set first_loads  [movable_loads $first_net]
    set second_loads [movable_loads $second_net]
    foreach iterm $first_loads {
        $iterm disconnect
        $iterm connect $second_net
    }
    foreach iterm $second_loads {
        $iterm disconnect
        $iterm connect $first_net
    }
    incr moved [expr {[llength $first_loads] + [llength $second_loads]}]
}
foreach {first second} $data_pairs {
    set first_pin  [$first findITerm D]
    set second_pin [$second findITerm D]
    set first_net  [$first_pin getNet]
    set second_net [$second_pin getNet]
    $first_pin disconnect
    $second_pin disconnect
    $first_pin connect $second_net
    $second_pin connect $first_net
    incr moved 2
}
foreach net $split_nets {
    if {$net ni $touched} {
        lappend touched $net
    }
}
puts "bank_select: $moved pins moved on [llength $touched] nets, $scan_kept scan loads kept"

#------------------------------------------------------------------
# Route the changed nets
#------------------------------------------------------------------
# The spacing rule of the 1.1 finish ECO, already in the database, keeps
# the new wires clear of the trunk's wide wires.
if {[$block findNonDefaultRule eco_spacing] eq "NULL"} {
    puts "ERROR: the rule eco_spacing is not in the database"
    exit 1
}
set_global_routing_layer_adjustment M2-M7 0.25
set log $build/logs/eco.log
set rerouted [lmap net $touched {$net getName}]

# An untouched net whose pin has no access point (DRT-1231) loses its
# wires too, and the route is tried again, up to ten times.
proc route_detail {} {
    global block build log
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 40 \
                         -verbose 1} message]} break
        if {$attempt >= 9 || $message ne "DRT-1231" || ![file exists $log]} {
            puts "ERROR: detailed route of the ECO failed: $message"
            exit 1
        }
        set channel [open $log]
        set pins [regexp -all -inline {ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        set pin_name [lindex $pins end]
        if {$pin_name eq "" || ![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
            puts "ERROR: DRT-1231 without a pin name in $log"
            exit 1
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            puts "ERROR: no instance $inst_name in the database"
            exit 1
        }
        set net [[$inst findITerm $mterm_name] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        assign_ndr -ndr eco_spacing -net [$net getName]
        lappend ::rerouted [$net getName]
        puts "bank_select: no access point at $pin_name, wires of [$net getName] removed, route again"
    }
    set count [detailed_route_num_drvs]
    if {$count > 0} {
        puts "ERROR: the ECO route left $count violations"
        exit 1
    }
}

proc route_again {nets} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        assign_ndr -ndr eco_spacing -net [$net getName]
    }
    global_route -end_incremental -congestion_report_file $::build/reports/eco_congestion.rpt
    route_detail
}

# The router reads a routed wire of a non-default rule at its layer's
# default width: on run r26's database a probe wire that overlapped the
# 0.12 um trunk wire on M4, but lay 14 nm off its default-width outline,
# was reported as a spacing fault, not a short. It therefore routed
# net11553 0.024 um from the trunk, which sign-off's routing check, from
# the drawn outline, reported twice. Each wide segment of such a net gets
# a patch of its drawn size before the route, so that the router sees
# the metal as drawn. The patches lie inside metal that is already there.
proc wide_patches {} {
    global block
    set added 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set patches {}
        set layer ""
        set width 0
        set last {}
        while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                              $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
                              $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last {}
            } elseif {$code == $odb::dbWireDecoder_RULE} {
                set width [[$decoder getRule] getWidth]
            } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                if {$code == $odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set ext [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {[llength $last] && $width > [$layer getWidth]} {
                    lassign $last last_x last_y last_ext
                    set half [expr {$width / 2}]
                    # The patch runs from the lower or left end
                    set ends [lsort -integer -index 0 [list \
                        [list [expr {$last_x == $x ? $last_y : $last_x}] $last_ext] \
                        [list [expr {$last_x == $x ? $y : $x}] $ext]]]
                    lassign [lindex $ends 0] low low_ext
                    lassign [lindex $ends 1] high high_ext
                    set length [expr {$high - $low + $high_ext}]
                    if {$last_x == $x} {
                        lappend patches [list $layer $x $low [expr {-$half}] [expr {-$low_ext}] $half $length]
                    } else {
                        lappend patches [list $layer $low $y [expr {-$low_ext}] [expr {-$half}] $length $half]
                    }
                }
                set last [list $x $y $ext]
            }
        }
        if {![llength $patches]} {
            continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        foreach patch $patches {
            lassign $patch layer x y left bottom right top
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            $encoder addRect $left $bottom $right $top
            incr added
        }
        $encoder end
    }
    if {!$added} {
        puts "ERROR: no wide wire of a non-default rule in the database"
        exit 1
    }
    puts "bank_select: $added wide segments patched at their drawn size"
}

wide_patches
route_again $touched

# The router also rips up and reroutes neighbours of the changed nets.
# On the first run of this change one of them, _33511_, came 0.024 um
# from clock_entry's wide M5 wire, and in r26 net11553 came 0.024 um from
# clknet_1_0_0_core_clk's wide M4 wire, where the LEF's spacing tables
# ask 0.072 um. Each net whose wiring now differs from 1.1's DEF and
# comes closer than that to the drawn outline of a trunk wire
# (eco/changed_nets.py, which names exactly those two nets on those two
# databases) is routed again under eco_spacing, until no such net is
# left.
for {set pass 1} {1} {incr pass} {
    write_def $build/eco_route.def

    # Split, not read as a list, so that escaped brackets stay in the names
    set changed [exec python3 eco/changed_nets.py $start/6_final.def $build/eco_route.def]
    set neighbours {}
    foreach name [split [string trim $changed]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts "ERROR: changed net $name is not in the database"
            exit 1
        }
        lappend neighbours $net
    }
    if {![llength $neighbours]} break
    if {$pass > 4} {
        puts "ERROR: [llength $neighbours] moved nets still break the trunk spacing after four passes"
        exit 1
    }
    puts "bank_select: pass $pass, [llength $neighbours] moved nets too close to the trunk, routed again: [lmap net $neighbours {$net getName}]"
    lappend rerouted {*}[lmap net $neighbours {$net getName}]
    route_again $neighbours
}
file delete $build/eco_route.def
puts "bank_select: [llength $rerouted] nets rerouted, 0 router violations left"

#------------------------------------------------------------------
# Final database
#------------------------------------------------------------------
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

#------------------------------------------------------------------
# Timing from extracted parasitics
#------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_changed $build/reports/eco_changed_after.txt

set summary $build/reports/final_timing.txt
report_worst_slack -max > $summary
report_worst_slack -min >> $summary
report_tns >> $summary
report_check_types -max_slew -max_capacitance >> $summary
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $summary
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $summary
puts [exec cat $summary]
