#------------------------------------------------------------------
# views_liberty.tcl  Timing model of the final block, one corner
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

# Inputs
set spef $build/6_final.spef
set sdc  $build/views_func.sdc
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

set ::clock_tree_built 1
read_sdc $sdc

# scan_en is left free, as in the flow, so that the model carries its
# setup and hold arcs. The top holds it by case analysis.
unset_case_analysis [get_ports scan_en]

# write_timing_model relates arcs only to clocks defined on ports, so
# with axi_clk in place the AXI4-Lite ports get no arcs. Once it is
# deleted, core_clk runs through the divider's gate to their registers.
# The views SDC gives the AXI budgets no reference pin, because OpenSTA
# crashes later on an input delay with one that the deletion removed.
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
puts -nonewline $channel $model
close $channel
