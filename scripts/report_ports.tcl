#------------------------------------------------------------------
# report_ports.tcl  Worst setup slack of the port paths, by interface
#------------------------------------------------------------------
# Reads the final database and its SPEF at SS in the functional mode,
# with propagated clocks, and prints the worst setup slack of the paths
# from each group of input ports and to each group of output ports. It
# gives the port table of the integration notes. A missing file, a group
# that matches no port, or a group with no timed path stops it with an
# error; it never prints a blank figure.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq "" || ![file exists $::env($name)]} {
        puts "ERROR report_ports: $name names no file"
        exit 1
    }
    return $::env($name)
}
set database [setting PORTS_DB]
set spef     [setting PORTS_SPEF]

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
read_spef $spef

# Interface, direction, port name patterns
set groups {
    {"Request inputs"     in  {req*}}
    {"Training inputs"    in  {trn*}}
    {"Squash inputs"      in  {squash*}}
    {"Response outputs"   out {rsp*}}
    {"axi_phase"          out {axi_phase}}
    {"AXI4-Lite inputs"   in  {s_axi_*}}
    {"AXI4-Lite outputs"  out {s_axi_* axi_reset_out_n}}
    {"Scan inputs"        in  {scan_in* scan_en}}
    {"Scan outputs"       out {scan_out*}}
}
puts [format "%-20s %6s %12s  %s" Interface Ports "Setup (ps)" "Worst path"]
foreach group $groups {
    lassign $group name direction patterns
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq "${direction}put"} {
                lappend ports $port
            }
        }
    }
    if {![llength $ports]} {
        puts "ERROR report_ports: no $direction port for $name ($patterns)"
        exit 1
    }
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} {
        puts "ERROR report_ports: no timed path for $name"
        exit 1
    }
    set path  [lindex $paths 0]
    set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "%-20s %6d %12.1f  %s to %s" $name [llength $ports] $slack $start $end]
}
