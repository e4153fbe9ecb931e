#------------------------------------------------------------------
# views_check.tcl  Presence and agreement of the hand-off views
#------------------------------------------------------------------
set top   vieste_vp
set views $::env(VIEWS_DIR)
set failed 0

source flow/pin_order.tcl
source flow/outline.tcl

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc same_set {name expected found} {
    set missing {}
    set extra {}
    set wanted {}
    set seen {}
    foreach item $expected {
        dict set wanted $item 1
    }
    foreach item $found {
        dict set seen $item 1
        if {![dict exists $wanted $item]} {
            lappend extra $item
        }
    }
    foreach item $expected {
        if {![dict exists $seen $item]} {
            lappend missing $item
        }
    }
    set ok [expr {[llength $found] && ![llength $missing] && ![llength $extra]}]
    set detail "[llength $found] pins"
    if {[llength $extra]} {
        append detail ", [llength $extra] extra: [lrange $extra 0 4]"
    }
    if {[llength $missing]} {
        append detail ", [llength $missing] missing: [lrange $missing 0 4]"
    }
    verdict $name $ok $detail
}

#------------------------------------------------------------------
# Files
#------------------------------------------------------------------
set files [list $top.lef $top.v ${top}_pg.v ${top}_slow.lib ${top}_fast.lib $top.spef \
               func.sdc shift.sdc]
set absent {}
foreach file $files {
    if {![file exists $views/$file] || [file size $views/$file] == 0} {
        lappend absent $file
    }
}
verdict files [expr {![llength $absent]}] "[llength $files] views in $views, missing or empty: [llength $absent] $absent"
if {[llength $absent]} {
    puts "VIEWS FAIL"
    exit 1
}

#------------------------------------------------------------------
# Abstract pins
#------------------------------------------------------------------
# Signals on M5 and M7, supplies on M9, as in the block
set signal_pins {}
set supply_pins {}
set misplaced {}
set size {}
set pin ""
foreach line [split [slurp $views/$top.lef] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
        set use SIGNAL
        set layers {}
        set box {}
    } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> value]} {
        set use $value
    } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {![llength $box]} {
            set box [list $x0 $y0 $x1 $y1]
        }
        lassign $box left bottom right top_edge
        set box [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] \
                      [expr {max($right, $x1)}] [expr {max($top_edge, $y1)}]]
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
        set allowed [expr {$use in {POWER GROUND} ? {M9} : {M5 M7}}]
        foreach layer [lsort -unique $layers] {
            if {$layer ni $allowed} {
                lappend misplaced "$pin on $layer"
            }
        }
        if {![llength $layers]} {
            lappend misplaced "$pin without shapes"
        }
        if {$use in {POWER GROUND}} {
            lappend supply_pins $pin
        } else {
            lappend signal_pins $pin
            set pin_layers($pin) [lsort -unique $layers]
            set pin_box($pin) $box
        }
        set pin ""
    }
}
verdict lef_layers [expr {![llength $misplaced] && [llength $signal_pins] && [llength $supply_pins]}] \
    "[llength $signal_pins] signal pins on M5 and M7, supplies $supply_pins on M9,\
     misplaced: [llength $misplaced] [lrange $misplaced 0 4]"

#------------------------------------------------------------------
# Abstract outline and pin order
#------------------------------------------------------------------
# floorplan.tcl places the core 2.16 um inside the die on every side
set core_margin 2.16
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set grain 0.0005

if {[llength $size]} {
    lassign $size width height
    set size_ok [expr {abs($width - $die_width) < $grain && abs($height - $die_height) < $grain}]
    set found "SIZE $width by $height um"
} else {
    set size_ok 0
    set found "no SIZE statement"
}
verdict lef_size $size_ok [format "%s, outline.tcl gives a die of %.3f by %.3f um" $found $die_width $die_height]

# Each signal pin must touch the north or the south edge
set off_edge {}
set along(north) {}
set along(south) {}
foreach pin $signal_pins {
    if {![llength $pin_box($pin)]} {
        lappend off_edge "$pin without a rectangle"
        continue
    }
    lassign $pin_box($pin) left bottom right top_edge
    set middle [expr {($left + $right) / 2.0}]
    if {abs($top_edge - $die_height) < $grain} {
        lappend along(north) [list $pin $middle]
    } elseif {abs($bottom) < $grain} {
        lappend along(south) [list $pin $middle]
    } else {
        lappend off_edge "$pin at $pin_box($pin)"
    }
}
verdict lef_edges [expr {[llength $signal_pins] && ![llength $off_edge]}] \
    "[llength $along(north)] pins on the north edge, [llength $along(south)] on the south,\
     off both: [llength $off_edge] [lrange $off_edge 0 2]"

# Same pins, same order west to east, and the layer of each slot
foreach edge {north south} {
    set expected [${edge}_pins]
    set found [lmap item [lsort -real -index 1 $along($edge)] {lindex $item 0}]
    set first ""
    for {set slot 0} {$slot < max([llength $expected], [llength $found])} {incr slot} {
        if {[lindex $expected $slot] ne [lindex $found $slot]} {
            set first $slot
            break
        }
    }
    set wrong_layer {}
    set slot 0
    foreach pin $expected {
        set layer [pin_layer $slot]
        if {[info exists pin_layers($pin)] && $pin_layers($pin) ne $layer} {
            lappend wrong_layer "$pin on $pin_layers($pin), not $layer"
        }
        incr slot
    }
    set detail "[llength $found] pins west to east, [llength $expected] in pin_order.tcl"
    if {$first ne ""} {
        append detail ", first difference at slot $first:\
            '[lindex $found $first]' where pin_order.tcl has '[lindex $expected $first]'"
    } else {
        append detail ", same order"
    }
    append detail ", on the wrong layer: [llength $wrong_layer] [lrange $wrong_layer 0 2]"
    verdict lef_$edge [expr {[llength $expected] && $first eq "" && ![llength $wrong_layer]}] $detail
}

#------------------------------------------------------------------
# Netlist ports
#------------------------------------------------------------------
proc netlist_ports {path} {
    set ports {}
    set pattern {\n\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);}
    foreach {match high low name} [regexp -all -inline $pattern [slurp $path]] {
        if {$high eq ""} {
            lappend ports $name
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
    return $ports
}
same_set netlist_ports $signal_pins [netlist_ports $views/$top.v]
same_set netlist_pg_ports [concat $signal_pins $supply_pins] [netlist_ports $views/${top}_pg.v]

#------------------------------------------------------------------
# Liberty pins and arcs
#------------------------------------------------------------------
# Pins of a model as {pin {direction D capacitance C arcs {type {table
# {index values}}}}}. A table that is not a scalar or indexed by load
# alone is kept as "unparsed".
proc model_pins {text} {
    set pins {}
    set table_pattern {\n\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{([^{}]*)\}}
    foreach chunk [lrange [split [string map [list "\n    pin(\"" \x01] $text] \x01] 1 end] {
        if {![regexp {^([^"]+)"} $chunk -> pin]} {
            continue
        }
        set direction ""
        set capacitance 0.0
        regexp {\n\s*direction : (\w+);} $chunk -> direction
        regexp {\n\s*capacitance : ([-0-9.eE+]+);} $chunk -> capacitance
        set arcs {}
        foreach timing [lrange [split [string map [list "timing() \{" \x02] $chunk] \x02] 1 end] {
            if {![regexp {timing_type : (\w+);} $timing -> type]} {
                continue
            }
            foreach {match table template body} [regexp -all -inline $table_pattern $timing] {
                set index {}
                set values {}
                if {[regexp {index_2} $body]
                        || ![regexp {values\("([^"]*)"\)} $body -> values]
                        || ($template ne "scalar" && ![regexp {index_1\("([^"]*)"\)} $body -> index])} {
                    dict set arcs $type $table unparsed
                    continue
                }
                dict set arcs $type $table [list [split [string map {" " ""} $index] ,] \
                                                 [split [string map {" " ""} $values] ,]]
            }
        }
        dict set pins $pin [dict create direction $direction capacitance $capacitance arcs $arcs]
    }
    return $pins
}

# Linear in the load, and straight on past either end of the index
proc table_at {table load} {
    lassign $table index values
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    set segment $last
    for {set point 0} {$point < $last} {incr point} {
        if {$load <= [lindex $index [expr {$point + 1}]]} {
            set segment $point
            break
        }
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

proc first_value {pins pin type} {
    if {![dict exists $pins $pin arcs $type]} {
        return ""
    }
    dict for {table content} [dict get $pins $pin arcs $type] {
        if {$content ne "unparsed"} {
            return [lindex $content 1 0]
        }
    }
    return ""
}

foreach corner {slow fast} {
    set path $views/${top}_$corner.lib
    set text [slurp $path]
    set read_ok [expr {![catch {read_liberty $path} message]}]
    verdict liberty_read_$corner $read_ok [expr {$read_ok ? "$path read" : $message}]
    set model($corner) [model_pins $text]
    same_set liberty_pins_$corner $signal_pins [dict keys $model($corner)]
    set pg [regexp -all -inline {pg_pin\("([^"]+)"\)} $text]
    same_set liberty_pg_pins_$corner $supply_pins [lmap {match name} $pg {set name}]
}

# The fast model's clock-to-output and clock insertion must be well below
# the slow model's. The kit's fast cells take about 0.65 of the slow
# delay here, and a session with both corners loaded gives the fast model
# the slow corner's clock-to-output (a ratio near 1).
set ratio_limit 0.85
set compared 0
set outside {}
set worst 0.0
dict for {pin content} $model(slow) {
    foreach type [dict keys [dict get $content arcs]] {
        if {$type ni {rising_edge falling_edge max_clock_tree_path min_clock_tree_path}} {
            continue
        }
        set slow [first_value $model(slow) $pin $type]
        set fast [first_value $model(fast) $pin $type]
        if {$fast eq "" || $slow eq ""} {
            lappend outside "$pin $type absent or unparsed"
            continue
        }
        if {$slow <= 0} {
            lappend outside "$pin $type slow $slow"
            continue
        }
        incr compared
        set worst [expr {max($worst, $fast / $slow)}]
        if {$fast >= $ratio_limit * $slow} {
            lappend outside "$pin $type $fast against $slow"
        }
    }
}
verdict corners [expr {$compared && ![llength $outside]}] \
    "$compared clock arcs, highest fast to slow ratio [format %.3f $worst] (limit $ratio_limit),\
     over it: [llength $outside] [lrange $outside 0 2]"

#------------------------------------------------------------------
# Models against the block
#------------------------------------------------------------------
# Each corner's model is held to the extracted database in a session of
# that corner alone, run by views_liberty.tcl. A few ports are taken
# from every interface: the first, and those with the model's largest
# setup, hold and clock-to-output figures.
set interfaces [list \
    requests  [concat [request_pins 0] [request_pins 1] [request_pins 2] [request_pins 3]] \
    training  [concat [training_pins 0] [training_pins 1]] \
    squash    [squash_pins] \
    axi       [axi_pins] \
    scan      [pin_fields {scan_in 8 scan_out 8}] \
    scan_en   [pin_fields {scan_en 0}] \
    resets    [pin_fields {core_rst_n 0 axi_rst_n 0}] \
    responses [concat [response_pins 0] [response_pins 1] [response_pins 2] [response_pins 3]] \
    control   [pin_fields {axi_phase 0 axi_reset_out_n 0}]]

set difference_floor 5.0
set difference_share 0.02

proc largest {pins names type} {
    set best ""
    set best_value ""
    foreach name $names {
        foreach table {rise_constraint fall_constraint cell_rise} {
            if {![dict exists $pins $name arcs $type $table]} continue
            set content [dict get $pins $name arcs $type $table]
            if {$content eq "unparsed"} continue
            set value [lindex $content 1 0]
            if {$best_value eq "" || $value > $best_value} {
                set best $name
                set best_value $value
            }
        }
    }
    return $best
}

proc chosen_ports {pins} {
    set chosen {}
    foreach {interface names} $::interfaces {
        set inputs {}
        set outputs {}
        foreach name $names {
            if {![dict exists $pins $name]} continue
            if {[dict get $pins $name direction] eq "output"} {
                lappend outputs $name
            } else {
                lappend inputs $name
            }
        }
        foreach name [list [lindex $inputs 0] [largest $pins $inputs setup_rising] \
                           [largest $pins $inputs hold_rising] [lindex $outputs 0] \
                           [largest $pins $outputs rising_edge]] {
            if {$name ne "" && $name ni $chosen} {
                lappend chosen $name
            }
        }
    }
    return $chosen
}

# Runs the measuring session and returns {port {kind {rise fall}}},
# {port load} and the derates it timed with, or an error.
proc measure_block {corner model ports log} {
    foreach name {BUILD_DIR FLOW_HOME} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
    set ::env(VIEW_CORNER) $corner
    set ::env(VIEW_MODEL)  $model
    set ::env(VIEW_SDC)    $::views/func.sdc
    set ::env(VIEW_PORTS)  $ports
    exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit \
        flow/views_liberty.tcl > $log 2>@1
    set figures {}
    set loads {}
    set derates ""
    set done 0
    foreach line [split [slurp $log] \n] {
        if {[regexp {^measured derates (.*)$} $line -> derates]} {
            continue
        } elseif {[regexp {^measured (\S+) (setup|hold) (\S+) (\S+)$} $line -> port kind rise fall]} {
            dict set figures $port $kind [list $rise $fall]
        } elseif {[regexp {^measured insertion (rise|fall) (\S+) (\S+)$} $line -> edge early late]} {
            set insertion($edge) [list $early $late]
        } elseif {[regexp {^measured (\S+) output (\S+) (\S+) load (\S+)$} $line -> port rise fall load]} {
            dict set figures $port output [list $rise $fall]
            dict set loads $port $load
        } elseif {$line eq "measured done"} {
            set done 1
        }
    }
    if {!$done} {
        error "no end of measurements in $log"
    }
    if {$derates eq ""} {
        error "no derates in $log"
    }
    if {[info exists insertion(rise)] && [info exists insertion(fall)]} {
        dict set figures core_clk min_tree [list [lindex $insertion(rise) 0] [lindex $insertion(fall) 0]]
        dict set figures core_clk max_tree [list [lindex $insertion(rise) 1] [lindex $insertion(fall) 1]]
    }
    return [list $figures $loads $derates]
}

puts "note: the models carry the derates of func.sdc and no clock uncertainty, and the block is\
      timed here the same way"
puts "note: the AXI4-Lite arcs are related to every core_clk edge, and the block's axi_clk takes\
      every second one"
set row_format "%-6s %-22s %-8s %-5s %10s %10s %8s %7s  %s"
proc row {args} {
    puts [string trimright [format $::row_format {*}$args]]
}
foreach corner {slow fast} {
    set pins $model($corner)
    set ports [chosen_ports $pins]
    set log [file dirname [file normalize $views]]/views_timing_$corner.log
    if {[catch {measure_block $corner $views/${top}_$corner.lib $ports $log} result]} {
        verdict timing_$corner 0 "block not measured: $result"
        continue
    }
    lassign $result figures loads derates
    puts "timed at $corner with derates $derates"

    row corner port arc edge model block diff limit ""
    set rows 0
    set outside {}
    set largest_gap 0.0
    foreach port [concat $ports core_clk] {
        if {![dict exists $pins $port]} {
            lappend outside "$port not in the model"
            continue
        }
        set direction [dict get $pins $port direction]
        if {$port eq "core_clk"} {
            set checks {min_tree min_clock_tree_path {cell_rise cell_fall} \
                        max_tree max_clock_tree_path {cell_rise cell_fall}}
        } elseif {$direction eq "output"} {
            set checks {output rising_edge {cell_rise cell_fall}}
        } else {
            set checks {setup setup_rising {rise_constraint fall_constraint} \
                        hold hold_rising {rise_constraint fall_constraint}}
        }
        foreach {kind type tables} $checks {
            if {![dict exists $figures $port $kind]} {
                lappend outside "$port $kind not measured"
                continue
            }
            foreach edge {rise fall} table $tables block [dict get $figures $port $kind] {
                set content ""
                if {[dict exists $pins $port arcs $type $table]} {
                    set content [dict get $pins $port arcs $type $table]
                }
                if {$content eq "unparsed"} {
                    lappend outside "$port $type $table unparsed"
                    continue
                }
                if {$content eq "" && $block eq "none"} {
                    row $corner $port $kind $edge - - - - "no arc, no path"
                    continue
                }
                if {$content eq "" || $block eq "none"} {
                    set missing [expr {$content eq "" ? "no arc in the model" : "no path in the block"}]
                    row $corner $port $kind $edge - - - - $missing
                    lappend outside "$port $kind $edge $missing"
                    continue
                }
                # The top's timer adds the pin's own capacitance, the
                # block's wire to the port, to the load on it.
                set load 0.0
                if {$kind eq "output"} {
                    set load [expr {[dict get $loads $port] + [dict get $pins $port capacitance]}]
                }
                set value [table_at $content $load]
                set gap [expr {abs($value - $block) < 0.005 ? 0.0 : $value - $block}]
                set limit [expr {max($difference_floor, $difference_share * abs($block))}]
                set ok [expr {abs($gap) <= $limit}]
                set note [expr {$ok ? "" : "outside"}]
                if {$kind eq "output"} {
                    append note [format " at %.2f fF" $load]
                }
                row $corner $port $kind $edge [format %.2f $value] [format %.2f $block] \
                    [format %.2f $gap] [format %.2f $limit] [string trim $note]
                incr rows
                set largest_gap [expr {max($largest_gap, abs($gap))}]
                if {!$ok} {
                    lappend outside [format "%s %s %s model %.2f block %.2f" $port $kind $edge $value $block]
                }
            }
        }
    }
    verdict timing_$corner [expr {$rows && ![llength $outside]}] \
        [format "%d figures of %d ports and the clock insertion within %.0f ps or %.0f%% of the\
                 derated block, largest difference %.2f ps, outside: %d %s" $rows [llength $ports] $difference_floor \
             [expr {100 * $difference_share}] $largest_gap [llength $outside] [lrange $outside 0 2]]
}

#------------------------------------------------------------------
# Parasitics and constraints
#------------------------------------------------------------------
set channel [open $views/$top.spef]
set head [read $channel 4096]
close $channel
verdict spef [regexp "\\*DESIGN \"$top\"" $head] "$top.spef names design $top"

# The delivered SDC must read on its own: no file sourced, nothing of
# this machine, no helper of the sign-off tool and no Tcl variables.
set sdc_rules {
    {source command}    {(^|[\s;\[\{])source(\s|$)}
    {path under /opt}   {/opt/}
    {environment read}  {\$(::)?env\M|\$\{?::env|getenv}
    {sign-off helper}   {at_mean_arrival|mean_clock_arrival|clock_arrival::}
    {variable set}      {^\s*set\s}
}
foreach mode {func shift} {
    set lines [split [slurp $views/$mode.sdc] \n]
    set header "# Generated by flow/views_sdc.tcl from constraints/$mode.sdc"
    set clocks [llength [lsearch -all -regexp $lines {^\s*create_(generated_)?clock\s}]]
    set problems {}
    foreach {problem pattern} $sdc_rules {
        set numbers [lmap index [lsearch -all -regexp $lines $pattern] {expr {$index + 1}}]
        if {[llength $numbers]} {
            lappend problems "$problem on [llength $numbers] lines (first [lindex $numbers 0])"
        }
    }
    if {[lindex $lines 0] ne $header} {
        lappend problems "line 1 is '[lindex $lines 0]'"
    }
    if {!$clocks} {
        lappend problems "no clock"
    }
    set detail "no source command, path under /opt, environment read or variable"
    if {[llength $problems]} {
        set detail [join $problems ", "]
    }
    verdict sdc_$mode [expr {![llength $problems]}] "$mode.sdc, [llength $lines] lines, $clocks clocks, $detail"
}

if {$failed} {
    puts "VIEWS FAIL"
    exit 1
}
puts "VIEWS PASS"
