#------------------------------------------------------------------
# views_faults.tcl  Views with faults the views check must find
#------------------------------------------------------------------
set top      vieste_vp
set views    [file normalize $::env(VIEWS_DIR)]
set case_dir [file normalize $::env(CASE_DIR)]
source flow/pin_order.tcl

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# A case folder links to every good view but the one it alters
proc case_views {name altered} {
    set folder $::case_dir/$name/views
    file delete -force $::case_dir/$name
    file mkdir $folder
    foreach path [glob $::views/*] {
        if {[file tail $path] ne $altered} {
            file link -symbolic $folder/[file tail $path] $path
        }
    }
    return $folder
}

#------------------------------------------------------------------
# Two north pins swapped
#------------------------------------------------------------------
# Slots 1 and 3 share a layer, so only the order gives them away
set first  [lindex [north_pins] 1]
set second [lindex [north_pins] 3]
set lines [split [slurp $views/$top.lef] \n]
set pin ""
set number 0
foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin in [list $first $second] && [regexp {^\s*RECT } $line]} {
        set rect($pin) $number
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
        set pin ""
    }
    incr number
}
if {![info exists rect($first)] || ![info exists rect($second)]} {
    error "no rectangle for $first or $second in $views/$top.lef"
}
set swapped [lreplace $lines $rect($first) $rect($first) [lindex $lines $rect($second)]]
set swapped [lreplace $swapped $rect($second) $rect($second) [lindex $lines $rect($first)]]
set folder [case_views swap_pins $top.lef]
spill $folder/$top.lef [join $swapped \n]
puts "views_faults: $first and $second swapped in $folder/$top.lef"

#------------------------------------------------------------------
# Wider outline and a south pin off its edge
#------------------------------------------------------------------
set raised [lindex [south_pins] 3]
set moved {}
set pin ""
foreach line $lines {
    if {[regexp {^(\s*SIZE\s+)(\S+)(\s+BY.*)$} $line -> head width tail]} {
        set line $head[format %.3f [expr {$width + 0.432}]]$tail
    } elseif {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin eq $raised && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line \
                  -> head x0 y0 x1 y1 tail]} {
        set line "$head$x0 [expr {$y0 + 1.0}] $x1 [expr {$y1 + 1.0}]$tail"
    }
    lappend moved $line
}
set folder [case_views resized_lef $top.lef]
spill $folder/$top.lef [join $moved \n]
puts "views_faults: die 0.432 um wider and $raised 1 um off the south edge in $folder/$top.lef"

#------------------------------------------------------------------
# One setup arc 20 ps late
#------------------------------------------------------------------
set port  [lindex [request_pins 0] 0]
set shift 20.0
set text  [slurp $views/${top}_slow.lib]
set start [string first "\n    pin(\"$port\")" $text]
set end   [string first "\n    pin(\"" $text [expr {$start + 1}]]
set group [string first "timing_type : setup_rising;" $text $start]
if {$start < 0 || $group < 0 || ($end >= 0 && $group > $end)} {
    error "no setup_rising arc on $port in $views/${top}_slow.lib"
}
foreach table {rise_constraint fall_constraint} {
    set open  [expr {[string first "values(\"" $text [string first "$table\(" $text $group]] + 8}]
    set close [expr {[string first "\")" $text $open] - 1}]
    set values [split [string range $text $open $close] ,]
    set shifted [lmap value $values {format %.5f [expr {[string trim $value] + $shift}]}]
    set text [string replace $text $open $close [join $shifted ,]]
}
set folder [case_views shifted_arc ${top}_slow.lib]
spill $folder/${top}_slow.lib $text
puts "views_faults: setup of $port moved by $shift ps in $folder/${top}_slow.lib"

#------------------------------------------------------------------
# Models without the derates
#------------------------------------------------------------------
# The model session writes both corners as write_timing_model leaves them
set folder [case_views underated_models ${top}_slow.lib]
file delete $folder/${top}_fast.lib
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
foreach corner {slow fast} {
    set ::env(VIEW_CORNER) $corner
    set ::env(VIEW_UNDERATED) $folder/${top}_$corner.lib
    exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit flow/views_liberty.tcl \
        > $case_dir/underated_models/views_$corner.log 2>@1
}
unset ::env(VIEW_UNDERATED)
puts "views_faults: models written without the derates in $folder"

#------------------------------------------------------------------
# Constraints that source the sign-off helper
#------------------------------------------------------------------
# func.sdc as it stands, shift.sdc with the helper found through the
# environment
set folder [case_views sourced_sdc func.sdc]
file delete $folder/shift.sdc
spill $folder/func.sdc "set ::clock_tree_built 1\n\n[slurp constraints/func.sdc]"
set shift_text [slurp constraints/shift.sdc]
regsub {source /opt/signoff/sdc.tcl} $shift_text {source $::env(SIGNOFF_SDC)} shift_text
spill $folder/shift.sdc "set ::clock_tree_built 1\n\n$shift_text"
puts "views_faults: constraints/func.sdc and shift.sdc copied with their source lines to $folder"
