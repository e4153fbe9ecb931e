#------------------------------------------------------------------
# clock_trim.tcl  Delay chain of the ungated register branch
#------------------------------------------------------------------
# The tree builder balances the branch of ungated registers against the
# clock gates' branches with a chain of delay buffers ahead of the
# branch's root, on placement parasitics. That branch spans the whole
# block with few registers, so its long wires read far slower once
# routed: in run r14 its registers were balanced to the mean at the tree
# (-1.6 ps) but came about 60 ps after the mean on extracted parasitics
# (426.2 ps against a mean of 357 ps). They were the latest sinks, and
# the slot 0 port registers among them missed the port skew limit by
# 5.4 ps. One stage of that wire (clkbuf_1_0_0_core_clk_regs) read 34 ps
# at the tree and 80 ps extracted.
#
# trim_register_branch judges the branch on the parasitics loaded when it
# is called (global route, in groute.tcl), and takes out of the chain one
# buffer for each chain stage by which the branch's mean arrival trails
# the mean of all core_clk registers, rounded to the nearest stage.
proc trim_clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc trim_rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    sta::time_sta_ui $latest
}

proc trim_mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [trim_rise_arrival $pin]}]
    }
    expr {$total / [llength $pins]}
}

# Register clock pins reached from a net through buffers only
proc trim_branch_pins {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                set pin [get_pins [$iterm getName]]
                if {[get_property $pin is_clock]} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

proc trim_register_branch {report} {
    set block [ord::get_db_block]
    set branch_net [$block findNet core_clk_regs]
    if {$branch_net eq "NULL"} {
        error "clock_trim: no net core_clk_regs, the ungated register branch was not found"
    }

    # The chain above the branch root, as the nets that feed it, nearest
    # first. Macro clock taps may hang on these nets; they stay where they
    # are, since only the branch root moves up the chain.
    set root  [trim_clock_driver $branch_net]
    set root_input [$root findITerm A]
    set nets  [list [$root_input getNet]]
    while {1} {
        set driver [trim_clock_driver [lindex $nets end]]
        if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} break
        lappend nets [[$driver findITerm A] getNet]
    }
    set depth [expr {[llength $nets] - 1}]

    sta::worst_slack_cmd max
    set branch_pins [trim_branch_pins $branch_net]
    set all_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] \
        -filter "is_clock == 1"]
    set lag [expr {[trim_mean_arrival $branch_pins] - [trim_mean_arrival $all_pins]}]
    set stage 0.0
    if {$depth > 0} {
        set top    [trim_clock_driver [lindex $nets end-1]]
        set bottom [trim_clock_driver [lindex $nets 0]]
        set enter [trim_rise_arrival [get_pins [[$top findITerm A] getName]]]
        set leave [trim_rise_arrival [get_pins [[$bottom findITerm Y] getName]]]
        set stage [expr {($leave - $enter) / $depth}]
    }
    set count 0
    if {$stage > 0} {
        set count [expr {min($depth, max(0, round($lag / $stage)))}]
    }
    set line [format "ungated branch: %d registers, %.1f ps after the mean of %d sinks, %d delay buffers of %.1f ps ahead, root moved up %d" \
        [llength $branch_pins] $lag [llength $all_pins] $depth $stage $count]
    puts "clock_trim: $line"
    set channel [open $report w]
    puts $channel $line

    if {$count > 0} {
        $root_input disconnect
        $root_input connect [lindex $nets $count]
        # Delay buffers left without a load are removed, from the bottom up.
        foreach net [lrange $nets 0 [expr {$count - 1}]] {
            set loads 0
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0} break
            set buffer [trim_clock_driver $net]
            puts $channel "removed [$buffer getName]"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    close $channel
    return $count
}
