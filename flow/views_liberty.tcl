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

#------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------
# write_timing_model leaves out the block's derates and clock
# uncertainty, so the figures below do too. Setup is the data delay
# from the port less the time that the capturing register allows after
# its clock edge (latency less library setup), hold the reverse, and
# clock-to-output the arrival at the port after the launching edge.
# Each is the worst over the path groups that the port reaches. The
# path's own arrival is taken rather than the path end's, which adds a
# period when core_clk launches into axi_clk.
if {$compare} {
    unset_timing_derate
    proc in_ui {time} {
        sta::time_sta_ui $time
    }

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
set out $build/views/${top}_$corner.lib
file mkdir $build/views
write_timing_model -library_name ${top}_$corner -cell_name $top $out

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

set channel [open $out]
set model [read $channel]
close $channel

if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage]} {
    puts "ERROR: $out has no nom_voltage"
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
        puts "ERROR: no pin $name in $out"
        exit 1
    }
}
if {![regsub {\n  nom_voltage[^\n]*\n} $model "&$voltage_maps" model]} {
    puts "ERROR: no place for the voltage maps in $out"
    exit 1
}

set channel [open $out w]
puts $channel "/* Generated by flow/views_liberty.tcl (make views) from the final database; not edited by hand */"
puts -nonewline $channel $model
close $channel
