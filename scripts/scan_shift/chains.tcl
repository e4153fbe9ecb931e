#------------------------------------------------------------------
# chains.tcl  Scan chain lengths and shift netlist from a database
#------------------------------------------------------------------
if {![info exists ::env(SCAN_DB)] || ![info exists ::env(SCAN_DIR)]} {
    puts "FAIL chains: SCAN_DB and SCAN_DIR must be set"
    exit 1
}
set database $::env(SCAN_DB)
set out_dir  $::env(SCAN_DIR)
if {![file exists $database]} {
    puts "FAIL chains: no database $database"
    exit 1
}
file mkdir $out_dir
read_db $database

set block  [ord::get_db_block]
set chains 8

#------------------------------------------------------------------
# Chain walk
#------------------------------------------------------------------
# From a net, follow buffers, inverters and delay cells to every SI pin
# and to the chain's scan_out pin, counting inversions on the way.
proc passes_through {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_stops {net target} {
    set stops {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $target} {
                lappend stops [list port $target $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend stops [list flop $inst $parity]
            } elseif {[passes_through $inst]} {
                set flip [string match INV* [[$inst getMaster] getName]]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] [expr {$parity ^ $flip}]
                    }
                }
            }
        }
    }
    return $stops
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set failures 0
set covered  0
set arguments [list +chains=$chains]
set order_file [open $out_dir/chain_order.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set target "scan_out\[$chain\]"
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        puts "FAIL chain $chain: scan_in\[$chain\] not connected"
        incr failures
        continue
    }
    set net    [$start getNet]
    set length 0
    set parity 0
    set seen   {}
    set problem ""
    while 1 {
        set stops [scan_stops $net $target]
        if {[llength $stops] == 0} {
            set problem "broken after $length flops at net [$net getName]"
            break
        }
        if {[llength $stops] > 1} {
            set problem "forks after $length flops at net [$net getName]"
            break
        }
        lassign [lindex $stops 0] kind object inversions
        set parity [expr {$parity ^ $inversions}]
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $seen $object]} {
            set problem "loops back to [$object getName]"
            break
        }
        dict set seen $object 1
        puts $order_file "$chain [$object getName]"
        incr length
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set problem "stops at the open QN of [$object getName]"
            break
        }
    }
    if {$problem ne ""} {
        puts "FAIL chain $chain: $problem"
        incr failures
        continue
    }
    incr covered $length
    lappend arguments +length$chain=$length +parity$chain=$parity
    puts [format "chain %d  %5d flops  %s" $chain $length [expr {$parity ? "inverting" : "non-inverting"}]]
}
close $order_file

if {$covered != $scan_flops} {
    puts "FAIL chains: $covered of $scan_flops scan flops lie on a chain"
    incr failures
} else {
    puts "chains: all $scan_flops scan flops lie on a chain"
}
if {$failures} {
    exit 1
}

set handle [open $out_dir/chains.args w]
puts $handle [join $arguments " "]
close $handle

#------------------------------------------------------------------
# Shift netlist
#------------------------------------------------------------------
# The kit ships behavioural models for RVT only, so LVT and SLVT masters
# are written as their RVT twins.
write_verilog $out_dir/netlist.v

# Every scan flop output is delayed by 100 ps behind its cell. The models
# have no delays, so without it each shift would rest on the simulator's
# event order between the clock buffers and the flops.
set source [open $out_dir/netlist.v r]
set netlist [open $out_dir/shift_netlist.v w]
puts $netlist "`timescale 1ns/1ps"
set in_flop 0
set delayed 0
set assigns {}
while {[gets $source line] >= 0} {
    regsub -all {_ASAP7_75t_S?L\M} $line {_ASAP7_75t_R} line
    if {[regexp {^\s*SDFH\w+\s} $line]} {
        set in_flop 1
    }
    if {$in_flop && [regexp {^(.*\.QN\()(.+?)(\)[,)].*)$} $line -> head net tail]} {
        set wire "scan_flop_q$delayed"
        puts $netlist "${head}${wire}${tail}"
        lappend assigns "  assign #0.1 $net = $wire;"
        incr delayed
    } else {
        if {[regexp {^\s*endmodule} $line]} {
            puts $netlist [join $assigns "\n"]
        }
        puts $netlist $line
    }
    if {$in_flop && [regexp {\);\s*$} $line]} {
        set in_flop 0
    }
}
close $source
close $netlist
puts "chains: $delayed flop outputs delayed in $out_dir/shift_netlist.v"
if {$delayed != $scan_flops} {
    puts "FAIL chains: delayed $delayed flop outputs, expected $scan_flops"
    exit 1
}
