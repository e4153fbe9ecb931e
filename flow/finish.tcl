#------------------------------------------------------------------
# finish.tcl  ECO applied and routed
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_model

#------------------------------------------------------------------
# ECO
#------------------------------------------------------------------
proc swap_master {name master} {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
}
set slew_requests {}
proc slew_buffer {net loads x y} {
    lappend ::slew_requests [list $net $loads $x $y]
}
source $build/eco_swaps.tcl

#------------------------------------------------------------------
# Slew buffers
#------------------------------------------------------------------
# Each requested net gets a buffer at the point that eco.tcl chose, with
# the loads named moved to its output. The buffer is legalized among
# locked cells, only the two nets lose their wires, and the router
# redoes them from an incremental global route. The fill is taken out
# for the legalizer and put back after the route.
set slew_buffer_cell BUFx4_ASAP7_75t_SL
set fill {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}

# The detailed router reads a routed wire of a non-default rule at its
# layer's default width, so it can place a new wire 0.024 um from the
# drawn trunk metal. Each wide segment of such a net gets a patch of its
# drawn size before the route. The patches lie inside metal already drawn.
proc wide_patches {} {
    set block [ord::get_db_block]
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

                    # Patch from the lower or left end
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
    puts "finish: $added wide segments patched at their drawn size"
}

if {[llength $slew_requests]} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $slew_buffer_cell]
    set_global_routing_layer_adjustment M2-M7 0.25
    set fill_masters {}
    foreach name $fill {
        dict set fill_masters $name 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # The nets that the ECO routes again take the default rule. Up to run
    # r38 they had 0.072 um of spacing on M4 to M7, which the LEF asks next
    # to the trunk's wide wires, a rule older than the wide patches below,
    # which show the router those wires at their drawn size. In
    # run r38 that spacing left M4 to M7 too dear for the global router:
    # slew_net_0 and its input net came 83% on M2 and M3 and 2.4 to 3.5
    # times their span, and their loads stayed at 345 to 357 ps of slew
    # behind a BUFx4 that gave 91 ps.
    wide_patches
    global_route -start_incremental
    set touched {}
    set count 0
    foreach request $slew_requests {
        lassign $request net_name loads x y
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            puts "ERROR: slew net $net_name is not in the routed database"
            exit 1
        }
        set buffer [odb::dbInst_create $block $master slew_buffer_$count]
        set out_net [odb::dbNet_create $block slew_net_$count]
        foreach load $loads {
            lassign $load inst_name mterm_name
            set iterm [[$block findInst $inst_name] findITerm $mterm_name]
            $iterm disconnect
            $iterm connect $out_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched $net_name slew_net_$count
        incr count
    }
    set_padding
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The fill goes back before the route, as in route.tcl: the router
    # then finds each cell among the neighbours that it was routed with.
    filler_placement $fill
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/reports/finish_congestion.rpt

    # The router may stop on a pin of an untouched net that has no access
    # point (DRT-1231). That net loses its wires too and the route is
    # tried again, up to ten times. The pin is read from this stage's log.
    set log $build/logs/finish.log
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $build/reports/finish_drc.rpt \
                         -droute_end_iter 40 -verbose 1} message]} break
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
        # The router prints the database name, escapes included.
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            puts "ERROR: no instance $inst_name in the database"
            exit 1
        }
        set net [[$inst findITerm $mterm_name] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched [$net getName]
        puts "finish: no access point at $pin_name, wires of [$net getName] removed, route again"
    }

    # A marker left by the route is cleared by routing its nets again from
    # fresh guides. In run r30 slew_net_0 kept one M2 spacing marker at the
    # west edge of u_l2_table.u_l2_bank2.u_value.u_macro after 40
    # iterations, and one such round removed it.
    for {set round 0} {[detailed_route_num_drvs] > 0 && $round < 3} {incr round} {
        set channel [open $build/reports/finish_drc.rpt]
        set marked [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
        close $channel
        set nets {}
        foreach source $marked {
            set net [$block findNet [string range $source 4 end]]
            if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
                lappend nets $net
            }
        }
        if {![llength $nets]} {
            puts "ERROR: router markers without a signal net in $build/reports/finish_drc.rpt"
            exit 1
        }
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $build/reports/finish_drc.rpt -droute_end_iter 40 -verbose 1
        puts "finish: round $round, [llength $nets] marked nets routed again,\
            [detailed_route_num_drvs] router violations left"
    }
    set drc_count [detailed_route_num_drvs]
    puts "finish: $count slew buffers, nets $touched rerouted, $drc_count router violations left"
}

#------------------------------------------------------------------
# Routed database and its parasitics
#------------------------------------------------------------------
# flow/final.tcl reads both, checks the timing once more and writes the
# final database. The database is written first, since extraction drops
# the router's patches.
global_connect
write_db $build/5_finish.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_finish.spef
