#------------------------------------------------------------------
# check_clocks.tcl  Clock insertion and skew after the tree
#------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database      [setting CLOCK_DB ""]
set sink_report   [setting CLOCK_REPORT clock_sinks.txt]
set spef          [setting CLOCK_SPEF ""]
set max_insertion [setting CLOCK_MAX_INSERTION 350]
set max_skew      [setting CLOCK_MAX_SKEW 80]
set max_axi       [setting AXI_MAX_INSERTION 420]
set macro_pins    [setting CLOCK_MACRO_PINS 24]

foreach file [list $database constraints/func.sdc] {
    if {$file eq "" || ![file exists $file]} {
        puts "FAIL check_clocks: no file '$file'"
        exit 1
    }
}

#------------------------------------------------------------------
# Slow corner
#------------------------------------------------------------------
# Only the slow views are read. With the fast corner loaded too, the
# divided clock's latency mixes the two corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------
# Same wire model as the flow: platform layer values, clock on M5, and
# M8 and M9 given the extraction rules' resistance.
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

#------------------------------------------------------------------
# Arrival at every sink
#------------------------------------------------------------------
proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    if {$latest eq ""} {
        return ""
    }
    sta::time_sta_ui $latest
}

set axi_pins {}
foreach pin [get_pins -of_objects [all_registers -clock axi_clk -edge_triggered] -filter "is_clock == 1"] {
    dict set axi_pins [get_full_name $pin] 1
}
set sink_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]

proc collect_sinks {} {
    global axi_pins sink_pins unclocked
    sta::find_timing_cmd 1
    set sinks     {}
    set unclocked {}
    foreach pin $sink_pins {
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
        set clock [expr {[dict exists $axi_pins $name] ? "axi_clk" : "core_clk"}]
        set arrival [rise_arrival $pin]
        if {$arrival eq ""} {
            lappend unclocked $name
            continue
        }
        lappend sinks [list $name $kind $clock $arrival]
    }
    return $sinks
}

proc summary {entries} {
    set values [lsort -real [lmap entry $entries {lindex $entry 3}]]
    if {[llength $values] == 0} {
        return {0 0 0 0}
    }
    list [llength $values] [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

# The targets are judged as timed, with the SDC's late derate. The same
# figures without derates follow for comparison with untimed reports.
set sinks [collect_sinks]
set clocked_sinks [llength $sinks]
set missing_clock $unclocked

unset_timing_derate
set nominal_sinks [collect_sinks]
lassign [summary [lsearch -all -inline -index 2 $nominal_sinks core_clk]] -> nominal_min -> nominal_max
lassign [summary [lsearch -all -inline -index 2 $nominal_sinks axi_clk]] -> -> -> nominal_axi

set core_sinks  [lsearch -all -inline -index 2 $sinks core_clk]
set core_flops  [lsearch -all -inline -index 1 $core_sinks flop]
set macro_sinks [lsearch -all -inline -index 1 $sinks macro]
set axi_sinks   [lsearch -all -inline -index 2 $sinks axi_clk]
set all_flops   [lsearch -all -inline -index 1 $sinks flop]

lassign [summary $core_sinks] core_count core_min core_mean core_max
lassign [summary $axi_sinks]  axi_count axi_min axi_mean axi_max
lassign [summary $all_flops]  flop_count flop_min flop_mean flop_max
lassign [summary $sinks]      sink_count sink_min sink_mean sink_max
set core_skew [expr {$core_max - $core_min}]

#------------------------------------------------------------------
# Sink report
#------------------------------------------------------------------
proc percentile {value entries} {
    set earlier 0
    foreach entry $entries {
        if {[lindex $entry 3] < $value} {
            incr earlier
        }
    }
    expr {[llength $entries] ? 100.0 * $earlier / [llength $entries] : 0.0}
}

file mkdir [file dirname $sink_report]
set report [open $sink_report w]
puts $report "Clock sinks of $database"
puts $report "Slow corner, latest rising arrival in ps with the SDC's derates, $parasitics"
puts $report ""
puts $report [format "%-24s %6s %8s %8s %8s" group sinks min mean max]
foreach {label entries} [list "flops, both clocks" $all_flops "flops, core_clk" $core_flops \
                             "flops, axi_clk" $axi_sinks "macro clock pins" $macro_sinks] {
    lassign [summary $entries] count low mean high
    puts $report [format "%-24s %6d %8.1f %8.1f %8.1f" $label $count $low $mean $high]
}
puts $report ""
puts $report "Macro clock pins against the flops of both clocks (mean [format %.1f $flop_mean] ps)"
puts $report [format "%-56s %8s %8s %10s" pin arrival offset percentile]
foreach entry [lsort -real -index 3 $macro_sinks] {
    lassign $entry name kind clock arrival
    puts $report [format "%-56s %8.1f %+8.1f %9.1f%%" $name $arrival \
        [expr {$arrival - $flop_mean}] [percentile $arrival $all_flops]]
}
puts $report ""

# Each macro clock pin against the flops of its own bank
puts $report "Macro clock pins against the flops of their bank"
puts $report [format "%-48s %8s %6s %8s %8s %8s %8s" pin arrival flops min mean max offset]
foreach entry [lsort -index 0 $macro_sinks] {
    lassign $entry name kind clock arrival
    if {![regexp {^(u_l[12]_table\.u_l[12]_bank[0-9]+)\.} $name -> bank]} {
        puts $report [format "%-48s %8.1f  no bank in the name" $name $arrival]
        continue
    }
    set bank_flops [lsearch -all -inline -glob -index 0 $all_flops "$bank.*"]
    lassign [summary $bank_flops] count low mean high
    if {!$count} {
        puts $report [format "%-48s %8.1f  no flops under %s" $name $arrival $bank]
        continue
    }
    puts $report [format "%-48s %8.1f %6d %8.1f %8.1f %8.1f %+8.1f" $name $arrival $count \
        $low $mean $high [expr {$arrival - $mean}]]
}
puts $report ""
puts $report [format "%-6s %-9s %8s %8s  %s" kind clock arrival offset sink]
foreach entry [lsort -real -index 3 $sinks] {
    lassign $entry name kind clock arrival
    puts $report [format "%-6s %-9s %8.1f %+8.1f  %s" $kind $clock $arrival [expr {$arrival - $flop_mean}] $name]
}
close $report

#------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------
set failures 0
proc result {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

result clock_sinks [expr {[llength $missing_clock] == 0 && [llength $macro_sinks] == $macro_pins && $axi_count > 0}] \
    [string trim "$clocked_sinks sinks with an arrival, [llength $macro_sinks] macro clock pins of $macro_pins,\
     $axi_count on axi_clk, [llength $missing_clock] without a clock [lrange $missing_clock 0 3]"]
result core_insertion [expr {$core_count > 0 && $core_max <= $max_insertion}] \
    [format "latest %.1f ps over %d core_clk sinks, at most %s ps" $core_max $core_count $max_insertion]
result core_skew [expr {$core_count > 0 && $core_skew <= $max_skew}] \
    [format "%.1f ps (%.1f to %.1f ps), at most %s ps" $core_skew $core_min $core_max $max_skew]
result axi_insertion [expr {$axi_count > 0 && $axi_max <= $max_axi}] \
    [format "latest %.1f ps over %d axi_clk flops, at most %s ps" $axi_max $axi_count $max_axi]
puts [format "check_clocks: without derates core_clk latest %.1f ps, skew %.1f ps, axi_clk latest %.1f ps" \
    $nominal_max [expr {$nominal_max - $nominal_min}] $nominal_axi]
puts [format "check_clocks: all sinks %.1f to %.1f ps, spread %.1f ps, report %s" \
    $sink_min $sink_max [expr {$sink_max - $sink_min}] $sink_report]
puts "check_clocks: $failures failures in $database"
exit [expr {$failures ? 1 : 0}]
