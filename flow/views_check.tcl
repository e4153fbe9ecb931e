#------------------------------------------------------------------
# views_check.tcl  Presence and agreement of the hand-off views
#------------------------------------------------------------------
set top   vieste_vp
set views $::env(VIEWS_DIR)
set failed 0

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
set pin ""
foreach line [split [slurp $views/$top.lef] \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
        set use SIGNAL
        set layers {}
    } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> value]} {
        set use $value
    } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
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
        }
        set pin ""
    }
}
verdict lef_layers [expr {![llength $misplaced] && [llength $signal_pins] && [llength $supply_pins]}] \
    "[llength $signal_pins] signal pins on M5 and M7, supplies $supply_pins on M9,\
     misplaced: [llength $misplaced] [lrange $misplaced 0 4]"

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
# Arcs of a model as {pin {type first_value}}
proc model_arcs {text} {
    set arcs {}
    foreach chunk [lrange [split [string map [list "\n    pin(\"" \x01] $text] \x01] 1 end] {
        regexp {^([^"]+)"} $chunk -> pin
        dict set arcs $pin {}
        foreach timing [lrange [split [string map [list "timing() \{" \x02] $chunk] \x02] 1 end] {
            if {[regexp {timing_type : (\w+);} $timing -> type]
                    && [regexp {values\("\s*([-0-9.eE+]+)} $timing -> value]} {
                dict set arcs $pin $type $value
            }
        }
    }
    return $arcs
}

foreach corner {slow fast} {
    set path $views/${top}_$corner.lib
    set text [slurp $path]
    set read_ok [expr {![catch {read_liberty $path} message]}]
    verdict liberty_read_$corner $read_ok [expr {$read_ok ? "$path read" : $message}]
    set arcs($corner) [model_arcs $text]
    same_set liberty_pins_$corner $signal_pins [dict keys $arcs($corner)]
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
dict for {pin types} $arcs(slow) {
    dict for {type slow} $types {
        if {$type ni {rising_edge falling_edge max_clock_tree_path min_clock_tree_path}} {
            continue
        }
        if {![dict exists $arcs(fast) $pin $type]} {
            lappend outside "$pin $type absent"
            continue
        }
        set fast [dict get $arcs(fast) $pin $type]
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
# Parasitics and constraints
#------------------------------------------------------------------
set channel [open $views/$top.spef]
set head [read $channel 4096]
close $channel
verdict spef [regexp "\\*DESIGN \"$top\"" $head] "$top.spef names design $top"

foreach mode {func shift} {
    set first [lsearch -inline -regexp [split [slurp $views/$mode.sdc] \n] {^\s*[^#\s]}]
    verdict sdc_$mode [string equal [string trim $first] {set ::clock_tree_built 1}] \
        "first command of $mode.sdc is '$first'"
}

if {$failed} {
    puts "VIEWS FAIL"
    exit 1
}
puts "VIEWS PASS"
