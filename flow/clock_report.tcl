#------------------------------------------------------------------
# clock_report.tcl  Stages of the core_clk trunk
#------------------------------------------------------------------
# Lists each stage from the core_clk pin to the first tree level, with
# the routed length of the net it drives, the share of that length on M6
# and M7, and the stage delay on the parasitics loaded when it is called.

proc trunk_rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    sta::time_sta_ui $latest
}

# Total length and the M6 plus M7 length, from the router's wire report
proc trunk_net_length {net source} {
    set file [file join $::build reports trunk_length.csv]
    report_wire_length -net [$net getName] $source -verbose -file $file
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    file delete $file
    set fields [lindex $lines end]
    if {[llength $lines] < 2 || [lindex $fields 1] ne [$net getName]} {
        error "clock_report: no routed length for [$net getName]"
    }
    list [lindex $fields 2] [expr {[lindex $fields 10] + [lindex $fields 11]}]
}

# Driver of the first tree level (clkbuf_1_*) is the last stage listed.
proc report_trunk {file {source -global_route}} {
    set block [ord::get_db_block]
    sta::find_timing_cmd 1
    set port [$block findBTerm core_clk]
    set box  [[lindex [$port getBPins] 0] getBBox]
    set channel [open $file w]
    puts $channel [format "core_clk pin at x = %.3f um, lengths %s" \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [string range $source 1 end]]
    puts $channel [format "%-28s %-20s %15s %9s %9s %6s %9s %9s" \
        stage master location length "M6+M7" loads arrival delay]

    set net [$port getNet]
    lassign [trunk_net_length $net $source] length upper
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    puts $channel [format "%-28s %-20s %15s %6.1f um %6.1f um %6d %6.1f ps %6.1f ps" \
        core_clk port "" $length $upper [llength $loads] 0.0 0.0]

    set previous 0.0
    while {1} {
        # Of two first-level buffers, the later one is followed.
        set next ""
        set arrival -1.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(clock_entry_buffer|clkbuf_0_core_clk|clkbuf_1_[0-9a-z_]*core_clk)$} [$inst getName]]} {
                set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
                set candidate [trunk_rise_arrival $output]
                if {$candidate > $arrival} {
                    set next $inst
                    set arrival $candidate
                }
            }
        }
        if {$next eq ""} break
        set net [[$next findITerm Y] getNet]
        lassign [trunk_net_length $net $source] length upper
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [$next getLocation] x y
        puts $channel [format "%-28s %-20s %6.1f, %6.1f %6.1f um %6.1f um %6d %6.1f ps %6.1f ps" \
            [$next getName] [[$next getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            $length $upper [llength $loads] $arrival [expr {$arrival - $previous}]]
        set previous $arrival
        if {[string match clkbuf_1_* [$next getName]]} break
    }
    close $channel
    puts [exec cat $file]
}
