#------------------------------------------------------------------
# scan_faults.tcl  Copies with an open SI and a stuck SE
#------------------------------------------------------------------
read_db $::env(SCAN_DB)
set block    [ord::get_db_block]
set case_dir $::env(CASE_DIR)
file mkdir $case_dir

proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    error "no SI pin behind [$net getName]"
}

proc chain_flop {chain position} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 1} {$step <= $position} {incr step} {
        set flop [next_flop $net]
        set net [[$flop findITerm QN] getNet]
    }
    return $flop
}

#------------------------------------------------------------------
# Open SI in chain 5
#------------------------------------------------------------------
set open_flop [chain_flop 5 400]
set si_pin    [$open_flop findITerm SI]
set si_net    [$si_pin getNet]
$si_pin disconnect
puts "scan_faults: SI of [$open_flop getName] left open"
write_db $case_dir/open_si.odb
$si_pin connect $si_net

#------------------------------------------------------------------
# Stuck SE in chain 2
#------------------------------------------------------------------
# The chain still traces through SI, so only the shift shows the fault.
set stuck_flop [chain_flop 2 400]
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
set low  [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
[$stuck_flop findITerm SE] disconnect
[$stuck_flop findITerm SE] connect $low
puts "scan_faults: SE of [$stuck_flop getName] tied low"
write_db $case_dir/stuck_se.odb
