#------------------------------------------------------------------
# views_liberty.tcl  Timing model of one corner, or its comparison
#------------------------------------------------------------------
set top      vieste_vp
set build    $::env(BUILD_DIR)
set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set macros   {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

if {$corner ni {slow fast}} {
    puts "ERROR: VIEW_CORNER is '$corner', not slow or fast"
    exit 1
}

# With VIEW_MODEL set, the session measures the block at the ports in
# VIEW_PORTS for views_check.tcl instead of writing the model.
set compare [expr {[info exists ::env(VIEW_MODEL)] && $::env(VIEW_MODEL) ne ""}]
if {$compare} {
    set sdc   $::env(VIEW_SDC)
    set ports $::env(VIEW_PORTS)
} else {
    set sdc $build/views/func.sdc
}

# Inputs
set spef $build/6_final.spef
foreach input [list $build/6_final.odb $spef $sdc] {
    if {![file exists $input] || [file size $input] == 0} {
        puts "ERROR: $input is missing or empty"
        exit 1
    }
}

#------------------------------------------------------------------
# Libraries of this corner
#------------------------------------------------------------------
# Only one corner is loaded. With both, the fast model takes the slow
# clock insertion into its clock-to-output arcs and hides hold at the top.
set tag [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The SRAMs have a typical view only. The fast corner reads the renamed
# copy, as the flow does.
foreach macro $macros {
    if {$corner eq "slow"} {
        read_liberty $lib_dir/$macro.lib
        continue
    }
    set fast_copy $build/lib/${macro}_fast.lib
    if {![file exists $fast_copy]} {
        file mkdir $build/lib
        exec sed "1s/library($macro)/library(${macro}_fast)/" $lib_dir/$macro.lib > $fast_copy
    }
    read_liberty $fast_copy
}

#------------------------------------------------------------------
# Design, parasitics and constraints
#------------------------------------------------------------------
read_db $build/6_final.odb
read_spef $spef

# The delivered SDC is read without the commands named, from a copy in
# the build folder.
proc read_sdc_without {path commands copy} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set kept {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        if {[lindex [split [string trim $line]] 0] ni $commands} {
            lappend kept $line
        }
    }
    set channel [open $copy w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $copy
}

# write_timing_model sets its own input delays and would add the input
# drivers to every arc, and a load left on the outputs would be counted
# twice, once in the arrival and again at the top. The comparison keeps
# the loads and budgets, and measures from an ideal input edge like the
# model.
if {$compare} {
    read_sdc_without $sdc {set_driving_cell} $build/views_timing_$corner.sdc
} else {
    read_sdc_without $sdc {set_driving_cell set_load set_input_delay set_output_delay} \
        $build/views_model_$corner.sdc
}

# scan_en is left free, as in the flow, so that the model carries its
# setup and hold arcs. The top holds it by case analysis.
unset_case_analysis [get_ports scan_en]

proc in_ui {time} {
    sta::time_sta_ui $time
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

# Derates of the delivered SDC. Only a global early and late factor and
# cell delay factors on library cells are taken, the forms that the
# model's clock tree and output driver scaling can follow, and check
# factors on library cells. A check factor scales the setup and hold
# times of its cells and enters no delay, so it reaches the model only
# through the setup and hold arcs found by the path search below.
proc sdc_derates {path} {
    set channel [open $path]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set derates {}
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {![string match "set_timing_derate *" $line]} continue
        if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
            dict set derates global $side $factor
        } elseif {[regexp {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{\*/(\w+)\}\]$} \
                      $line -> side factor cell]} {
            dict set derates cell $cell $side $factor
        } elseif {[regexp {^set_timing_derate -cell_check -(early|late) ([0-9.]+) \[get_lib_cells \{\*/(\w+)\}\]$} \
                      $line -> side factor cell]} {
            dict set derates check $cell $side $factor
        } else {
            stop "derate not handled by the model: $line"
        }
    }
    foreach side {early late} {
        if {![dict exists $derates global $side]} {
            stop "$path has no global $side derate"
        }
    }
    return $derates
}

#------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------
# The block is timed with its derates and without clock uncertainty, as
# the model is written. Setup is the data delay from the port less the
# time that the capturing register allows after its clock edge (latency
# less library setup), hold the reverse, and clock-to-output the arrival
# at the port after the launching edge. Each is the worst over the path
# groups that the port reaches. The path's own arrival is taken rather
# than the path end's, which adds a period when core_clk launches into
# axi_clk.
if {$compare} {
    set derates [sdc_derates $sdc]
    puts [format "measured derates early %s late %s, %d cells of their own, %d with check factors" \
              [dict get $derates global early] [dict get $derates global late] \
              [expr {[dict exists $derates cell] ? [dict size [dict get $derates cell]] : 0}] \
              [expr {[dict exists $derates check] ? [dict size [dict get $derates check]] : 0}]]

    proc port_figure {port kind edge} {
        set worst ""
        switch $kind {
            setup  {set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1]}
            hold   {set ends [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1]}
            output {set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1]}
        }
        foreach end $ends {
            set arrival [in_ui [[$end path] arrival]]
            if {$kind eq "output"} {
                set figure $arrival
            } else {
                set data [expr {$arrival - [in_ui [[[$end path] start_path] arrival]]}]
                set latency [in_ui [$end target_clk_delay]]
                set margin [in_ui [$end margin]]
                if {$kind eq "setup"} {
                    set figure [expr {$data - $latency + $margin}]
                } else {
                    set figure [expr {$latency - $data + $margin}]
                }
            }
            if {$worst eq "" || $figure > $worst} {
                set worst $figure
            }
        }
        return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    }

    foreach name $ports {
        set port [get_ports $name]
        if {$port eq ""} {
            puts "measured $name missing"
            continue
        }
        if {[get_property $port direction] eq "output"} {
            set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
            puts [format "measured %s output %s %s load %.3f" $name \
                      [port_figure $port output rise] [port_figure $port output fall] $load]
        } else {
            # An input without a budget in the SDC (scan_en) gets one at
            # zero, as write_timing_model gives every input.
            if {[port_figure $port setup rise] eq "none" && [port_figure $port setup fall] eq "none"} {
                set_input_delay 0 -clock [get_clocks core_clk] $port
            }
            foreach kind {setup hold} {
                puts "measured $name $kind [port_figure $port $kind rise] [port_figure $port $kind fall]"
            }
        }
    }

    # Clock insertion over the registers of both clocks, as the model's
    # tree arcs from core_clk cover the axi_clk registers too: in run r18
    # those came 14 ps after the latest core_clk register. Deleting axi_clk
    # here would crash the timer on the port budgets that refer to it, so
    # the axi_clk registers are read at their pins, less the edge time.
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks core_clk]
    set report [sta::redirect_string_end]
    set edge ""
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
        } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
            set insertion($edge) [list $early $late]
        }
    }
    set axi_clock [sta::find_clock axi_clk]
    foreach pin [get_pins -of_objects [all_registers -clock axi_clk -edge_triggered] -filter "is_clock == 1"] {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp { axi_clk ([v^]) } [$path tag] -> mark]} continue
                    set time [sta::time_sta_ui [expr {[$path arrival] - [$axi_clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
                    set key [expr {$mark eq "^" ? "rise" : "fall"}]
                    if {![info exists insertion($key)]} continue
                    lassign $insertion($key) low high
                    set insertion($key) [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
                }
                $paths finish
            }
        }
    }
    foreach edge {rise fall} {
        if {[info exists insertion($edge)]} {
            puts "measured insertion $edge [join $insertion($edge)]"
        }
    }
    puts "measured done"
    exit 0
}

# write_timing_model relates arcs only to clocks defined on ports, so
# with axi_clk in place the AXI4-Lite ports get no arcs. Once it is
# deleted, core_clk runs through the divider's gate to their registers.
# The model's SDC has no port budgets, so none refers to axi_clk.
delete_generated_clock [get_clocks axi_clk]

#------------------------------------------------------------------
# Model
#------------------------------------------------------------------
# With VIEW_UNDERATED set, the model is written to that path without the
# derates, as the views check's bad case needs it.
set derated [expr {![info exists ::env(VIEW_UNDERATED)] || $::env(VIEW_UNDERATED) eq ""}]
set out [expr {$derated ? "$build/views/${top}_$corner.lib" : $::env(VIEW_UNDERATED)}]
file mkdir $build/views

# write_timing_model drops the derates while it works. Its output stays
# in the build folder, so that a failure below leaves no underated view.
set raw $build/views_raw_$corner.lib
file delete $out
write_timing_model -library_name ${top}_$corner -cell_name $top $raw

# The block's supply ports come out as plain input pins. They are turned
# into pg_pins, so that the top sees the same signal pins as in the RTL.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER"} {
        dict set supplies [$bterm getName] primary_power
    } elseif {$type eq "GROUND"} {
        dict set supplies [$bterm getName] primary_ground
    }
}

set channel [open $raw]
set model [read $channel]
close $channel

if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage]} {
    puts "ERROR: $raw has no nom_voltage"
    exit 1
}
set voltage_maps ""
dict for {name type} $supplies {
    set level [expr {$type eq "primary_power" ? $voltage : 0}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    set plain [format {\n    pin\("%s"\) \{[^{}]*\}} $name]
    set power [format "\n    pg_pin(\"%s\") {\n      voltage_name : \"%s\";\n      pg_type : %s;\n    }" \
        $name $name $type]
    if {[regsub $plain $model $power model] != 1} {
        puts "ERROR: no pin $name in $raw"
        exit 1
    }
}
if {![regsub {\n  nom_voltage[^\n]*\n} $model "&$voltage_maps" model]} {
    puts "ERROR: no place for the voltage maps in $raw"
    exit 1
}

#------------------------------------------------------------------
# Derates
#------------------------------------------------------------------
# write_timing_model drops the SDC's derates, so each arc is found again
# by a path search per port, with the derates and without them. Without
# them the search must give write_timing_model's own arc, and the
# difference between the two is added to it.

# Worst setup and hold from each edge at an input and latest arrival of
# each edge at an output, keyed {port kind edge}, from dicts of ports.
# The library cell at the end of each worst input path goes to end_cells.
proc port_timing {inputs outputs} {
    set timing {}
    set ::end_cells {}
    dict for {name port} $inputs {
        foreach edge {rise fall} {
            foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1] {
                set path [$end path]
                set data [expr {[in_ui [$path arrival]] - [in_ui [[$path start_path] arrival]]}]
                set latency [in_ui [$end target_clk_delay]]
                set margin [in_ui [$end margin]]
                if {[$end min_max] eq "max"} {
                    set key [list $name setup $edge]
                    set value [expr {$data - $latency + $margin}]
                } else {
                    set key [list $name hold $edge]
                    set value [expr {$latency - $data + $margin}]
                }
                if {![dict exists $timing $key] || $value > [dict get $timing $key]} {
                    dict set timing $key $value
                    dict set ::end_cells $key [[[[$path pin] instance] cell] name]
                }
            }
        }
    }
    dict for {name port} $outputs {
        foreach edge {rise fall} {
            foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
                set key [list $name output $edge]
                set value [in_ui [[$end path] arrival]]
                if {![dict exists $timing $key] || $value > [dict get $timing $key]} {
                    dict set timing $key $value
                }
            }
        }
    }
    return $timing
}

# Master of an output's driver
proc port_driver {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    stop "no driver on output $name"
}

if {$derated} {
    set derates [sdc_derates $sdc]
    set early [dict get $derates global early]
    set late  [dict get $derates global late]

    # Ports with arcs in the written model
    set arc_types {}
    foreach chunk [lrange [split [string map [list "\n    pin(\"" \x01] $model] \x01] 1 end] {
        regexp {^([^"]+)"} $chunk -> pin
        set types {}
        foreach {match type} [regexp -all -inline {timing_type : (\w+);} $chunk] {
            lappend types $type
        }
        dict set arc_types $pin $types
    }
    set arc_inputs {}
    set arc_outputs {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $arc_types $name]} continue
        set types [dict get $arc_types $name]
        if {"setup_rising" in $types || "hold_rising" in $types} {
            dict set arc_inputs $name $port
        }
        if {"rising_edge" in $types} {
            dict set arc_outputs $name $port
        }
    }

    # Ideal inputs and free outputs, as write_timing_model times them
    set_input_delay 0 -clock [get_clocks core_clk] [dict values $arc_inputs]
    set_output_delay 0 -clock [get_clocks core_clk] [dict values $arc_outputs]

    set started [clock seconds]
    set with [port_timing $arc_inputs $arc_outputs]
    set with_ends $end_cells
    unset_timing_derate
    set without [port_timing $arc_inputs $arc_outputs]
    puts "Timed [dict size $arc_inputs] inputs and [dict size $arc_outputs] outputs\
          with and without derates in [expr {[clock seconds] - $started}] s"

    # The SRAM check factors enter an input arc only where its worst path
    # ends at an SRAM pin. The inputs of this block are registered before
    # the SRAMs, so the count is expected to be zero.
    set checked_arcs {}
    dict for {key cell} $with_ends {
        if {[dict exists $derates check $cell]} {
            lappend checked_arcs [join $key]
        }
    }
    puts "[llength $checked_arcs] setup and hold arcs end at a cell with a check factor\
          [lrange $checked_arcs 0 4]"

    # A scalar constraint takes the derated figure. A clock-to-output
    # table keeps its own load slope, the driver's delay at each load,
    # which is derated like the driver, and moves with the arrival.
    set rewritten {}
    set shifts {}
    set pin ""
    set type ""
    set table ""
    foreach line [split $model \n] {
        if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
        } elseif {$table in {cell_rise cell_fall rise_constraint fall_constraint}
                  && [regexp {^(\s*values\(")([^"]*)("\);?)$} $line -> head values tail]} {
            set edge [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
            set old [split [string map {" " ""} $values] ,]
            switch $type {
                setup_rising - hold_rising {
                    set kind [string map {_rising ""} $type]
                    set scale 1.0
                }
                rising_edge {
                    set kind output
                    set scale $late
                    set driver [port_driver $pin]
                    if {[dict exists $derates cell $driver late]} {
                        set scale [dict get $derates cell $driver late]
                    }
                }
                min_clock_tree_path - max_clock_tree_path {
                    set kind insertion
                    set scale [expr {$type eq "min_clock_tree_path" ? $early : $late}]
                }
                default {
                    stop "arc $type on $pin not handled"
                }
            }
            set new {}
            if {$kind eq "insertion"} {
                # Every cell and net of the clock tree takes the global
                # derate, so the insertion scales as a whole.
                foreach value $old {
                    lappend new [format %.5f [expr {$value * $scale}]]
                }
            } else {
                set key [list $pin $kind $edge]
                if {![dict exists $with $key] || ![dict exists $without $key]} {
                    stop "no path for the $type $table arc of $pin"
                }
                set derated_value [dict get $with $key]
                set underated_value [dict get $without $key]
                if {$kind ne "output" && abs([lindex $old 0] - $underated_value) > 0.01} {
                    stop [format "%s %s %s: the search gives %.4f ps, write_timing_model %.4f ps" \
                              $pin $kind $edge $underated_value [lindex $old 0]]
                }
                foreach value $old {
                    lappend new [format %.5f [expr {$derated_value + $scale * ($value - $underated_value)}]]
                }
            }
            dict lappend shifts $kind [expr {[lindex $new 0] - [lindex $old 0]}]
            set line $head[join $new ,]$tail
        }
        lappend rewritten $line
    }
    set model [join $rewritten \n]

    foreach kind {setup hold output insertion} {
        if {![dict exists $shifts $kind]} {
            stop "no $kind arcs in the model"
        }
        set values [lsort -real [dict get $shifts $kind]]
        puts [format "Derated %4d %-9s values by %+.2f to %+.2f ps" \
                  [llength $values] $kind [lindex $values 0] [lindex $values end]]
    }
}

set channel [open $out w]
puts $channel "/* Generated by flow/views_liberty.tcl (make views) from the final database; not edited by hand */"
puts -nonewline $channel $model
close $channel
