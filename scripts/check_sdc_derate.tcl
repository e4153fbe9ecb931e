#------------------------------------------------------------------
# check_sdc_derate.tcl  SRAM setup and hold derate of the SDCs
#------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "FAIL check_sdc_derate: $message"
    exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
    stop "FLOW_HOME is not set"
}
set sdc_files [setting DERATE_SDC "constraints/func.sdc constraints/shift.sdc"]
set case_dir  [setting DERATE_DIR build/flow/sdc_derate]
set factor    [setting DERATE_FACTOR 1.10]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set netlist   scripts/check_sdc_derate.v

set checked_pins {
    fakeram_256x64     u_ram_256x64/we_in
    fakeram7_256x32    u_ram_256x32/we_in
    fakeregfile_128x64 u_regfile_128x64/wen_in
}

# Inputs
set inputs [list $netlist $platform/lef/asap7_tech_1x_201209.lef \
                $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib]
foreach macro [dict keys $checked_pins] {
    lappend inputs $platform/lef/$macro.lef $lib_dir/$macro.lib
}
foreach input [concat $inputs $sdc_files] {
    if {![file exists $input] || [file size $input] == 0} {
        stop "$input is missing or empty"
    }
}

#------------------------------------------------------------------
# Tiny case
#------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro [dict keys $checked_pins] {
    read_lef $platform/lef/$macro.lef
}

# The fast corner reads renamed copies of the SRAM views, as the flow does.
file mkdir $case_dir
define_corners slow fast
read_liberty -corner slow $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -corner fast $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
foreach macro [dict keys $checked_pins] {
    set fast_copy $case_dir/${macro}_fast.lib
    exec sed "1s/library($macro)/library(${macro}_fast)/" $lib_dir/$macro.lib > $fast_copy
    read_liberty -corner slow $lib_dir/$macro.lib
    read_liberty -corner fast $fast_copy
    if {[llength [get_lib_cells -quiet ${macro}_fast/$macro]] != 1} {
        stop "no library ${macro}_fast in $fast_copy"
    }
}

read_verilog $netlist
link_design sdc_derate_case
create_clock -name core_clk -period 1250 [get_ports clock]

#------------------------------------------------------------------
# Measurement
#------------------------------------------------------------------
# Setup or hold time at the pin, from the line that report_checks prints
proc check_time {pin corner kind} {
    set path_delay [dict get {setup max hold min} $kind]
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $path_delay -corner $corner -format full_clock_expanded -digits 3
    set report [sta::redirect_string_end]
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time\$" $report -> increment]} {
        stop "no library $kind time in the report to $pin at $corner"
    }
    return [expr {$kind eq "setup" ? -$increment : $increment}]
}

# Derate commands of an SDC, with the variables they read, in file order
proc derate_commands {path} {
    set channel [open $path]
    set lines [split [string map [list "\\\n" " "] [read $channel]] \n]
    close $channel
    set variables {}
    foreach line $lines {
        if {[regexp {^\s*set_timing_derate\s} $line]} {
            foreach {match name} [regexp -all -inline {\$(\w+)} $line] {
                dict set variables $name 1
            }
        }
    }
    set commands {}
    foreach line $lines {
        if {[regexp {^\s*set_timing_derate\s} $line]
            || ([regexp {^\s*set\s+(\w+)\s} $line -> name] && [dict exists $variables $name])} {
            lappend commands [string trim $line]
        }
    }
    return $commands
}

unset_timing_derate
set library_time {}
foreach corner {slow fast} {
    foreach {macro pin} $checked_pins {
        foreach kind {setup hold} {
            set time [check_time $pin $corner $kind]
            if {$time <= 0} {
                stop "library $kind time $time ps at $pin, $corner"
            }
            dict set library_time $corner $pin $kind $time
        }
    }
}

#------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------
set failures 0
set figures 0
foreach sdc $sdc_files {
    set mode [file rootname [file tail $sdc]]
    set commands [derate_commands $sdc]
    if {![llength [lsearch -all -glob $commands set_timing_derate*]]} {
        stop "no set_timing_derate in $sdc"
    }
    unset_timing_derate
    foreach command $commands {
        if {[catch {uplevel #0 $command} message]} {
            stop "$sdc: '$command' failed: $message"
        }
    }

    foreach corner {slow fast} {
        foreach {macro pin} $checked_pins {
            foreach kind {setup hold} {
                set library [dict get $library_time $corner $pin $kind]
                set time [check_time $pin $corner $kind]
                set ok [expr {abs($time - $factor * $library) < 0.002}]
                puts [format "%s %s %s %s %s %s: %.3f ps, expected %s x %.3f ps" \
                          [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $macro [file tail $pin] $kind \
                          $time $factor $library]
                incr figures
                if {!$ok} {
                    incr failures
                }
            }
        }
    }
}
puts "check_sdc_derate: $failures failures in $figures figures of [join $sdc_files]"
exit [expr {$failures ? 1 : 0}]
