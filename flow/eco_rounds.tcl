#------------------------------------------------------------------
# eco_rounds.tcl  Threshold-voltage swap rounds on a routed database
#------------------------------------------------------------------
# The kit's R, L and SL cells share one layout, so a cell can take its
# twin of another threshold voltage with no change to the wiring.
# flow/eco.tcl runs these rounds on the routed database, and
# flow/final.tcl runs them again after the finish stage's route. Each
# swap is written to the channel given, as a swap_master line. The
# session has extracted parasitics read for both corners.

# An instance that drives a clock net keeps its flavour here, so the
# tree stays as it was built.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc report_slacks {prefix stage} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: %-6s setup %7.1f ps, TNS %9.1f ps, hold %7.1f ps" $prefix $stage $setup $tns $hold]
}

#------------------------------------------------------------------
# Setup
#------------------------------------------------------------------
# Every cell on a path within the margin of failing at the slow corner
# takes its SLVT twin, up to 30 rounds. Returns the number of swaps.
proc setup_swaps {prefix margin channel} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set swaps 0
    for {set round 0} {$round < 30} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin -corner slow]
        if {![llength $ends]} break
        set swapped 0
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [$block findInst [get_full_name [$pin instance]]]
                if {$inst eq "NULL"} continue
                set name [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} continue
                if {[drives_clock $inst]} continue
                set twin [$db findMaster ${base}_ASAP7_75t_SL]
                if {$twin eq "NULL"} continue
                $inst swapMaster $twin
                puts $channel [list swap_master [$inst getName] [$twin getName]]
                incr swapped
            }
        }
        incr swaps $swapped
        puts "$prefix: round $round, [llength $ends] failing endpoints, $swapped cells to SLVT"
        if {!$swapped} break
    }
    return $swaps
}

#------------------------------------------------------------------
# Slew
#------------------------------------------------------------------
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc net_driver {pin_name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
        return ""
    }
    if {[$pin is_top_level_port]} {
        return ""
    }
    if {[get_property $pin direction] eq "output"} {
        return [$pin instance]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        return [$driver instance]
    }
    return ""
}

# The driver of each net with a load over the slew limit takes its SLVT
# twin, which drives the same wiring with a faster edge. The check is
# repeated, since a swap also speeds the edges that the driver passes
# on. Returns the number of swaps.
proc slew_swaps {prefix channel} {
    set db [ord::get_db]
    set slew_swaps 0
    for {set round 0} {$round < 5} {incr round} {
        set violators [slew_violators]
        if {![llength $violators]} break
        set swapped 0
        foreach pin_name $violators {
            set driver [net_driver $pin_name]
            if {$driver eq ""} continue
            # The database name of a register escapes its brackets, so the
            # instance is taken from the timer, not found by name.
            set inst [sta::sta_to_db_inst $driver]
            if {$inst eq "NULL"} continue
            if {![regexp {^(.*)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> base]} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            puts $channel [list swap_master [$inst getName] [$twin getName]]
            incr swapped
        }
        incr slew_swaps $swapped
        puts "$prefix: slew round $round, [llength $violators] pins over the limit, $swapped drivers to SLVT"
        if {!$swapped} break
    }
    puts "$prefix: $slew_swaps drivers to SLVT for slew, [llength [slew_violators]] pins still over the limit"
    return $slew_swaps
}

#------------------------------------------------------------------
# Hold
#------------------------------------------------------------------
# A cell on a core_clk hold path within the hold margin of failing at
# the fast corner takes its slower twin (SL to L, L to R) while every
# output keeps setup_keep of setup slack, one cell per path and round,
# up to 10 rounds. The axi_clk endpoints are left out: with both corners
# in the session their hold reads up to 120 ps low, which sign-off at
# one corner does not see. Returns the number of swaps.
proc hold_swaps {prefix hold_margin setup_keep channel} {
    set db [ord::get_db]
    set hold_swaps 0
    # The path objects die at the first timing update, so each round reads
    # its candidates from them before it asks for any slack.
    for {set round 0} {$round < 10} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
            -slack_max $hold_margin -corner fast]
        set candidates {}
        foreach end $ends {
            set clock [get_property $end endpoint_clock]
            if {$clock in {"" NULL} || [get_name $clock] ne "core_clk"} continue
            set cells {}
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst ne "NULL"} {
                    lappend cells [list $inst [$pin instance]]
                }
            }
            lappend candidates $cells
        }
        set swapped 0
        set fixed {}
        foreach cells $candidates {
            foreach cell $cells {
                lassign $cell inst sta_inst
                if {[dict exists $fixed [$inst getName]]} continue
                if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base flavour]} continue
                if {[drives_clock $inst]} continue
                set setup 1e9
                foreach output [get_pins -of_objects $sta_inst -filter "direction == output"] {
                    set slack [get_property $output slack_max]
                    if {$slack ne "" && $slack < $setup} {
                        set setup $slack
                    }
                }
                if {$setup < $setup_keep} continue
                set twin [$db findMaster ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]]
                if {$twin eq "NULL"} continue
                $inst swapMaster $twin
                puts $channel [list swap_master [$inst getName] [$twin getName]]
                dict set fixed [$inst getName] 1
                incr swapped
                break
            }
        }
        incr hold_swaps $swapped
        puts "$prefix: hold round $round, [llength $candidates] core_clk endpoints within $hold_margin ps,\
            $swapped cells to a slower twin"
        if {!$swapped} break
    }
    puts "$prefix: $hold_swaps cells to a slower twin for hold"
    return $hold_swaps
}
