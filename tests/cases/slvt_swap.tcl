#------------------------------------------------------------------
# slvt_swap.tcl  Copy with 40% of the logic cells in SLVT
#------------------------------------------------------------------
read_db $::env(CELLS_DB)
set block    [ord::get_db_block]
set database [ord::get_db]
file mkdir $::env(CASE_DIR)

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [regexp {_ASAP7_75t_[RL]$} [$master getName]]
        && ![string match TAPCELL* [$master getName]]} {
        lappend logic $inst
    }
}

set target [expr {int(0.40 * [llength $logic])}]
set swapped 0
foreach inst $logic {
    if {$swapped >= $target} break
    regsub {_[RL]$} [[$inst getMaster] getName] {_SL} twin
    set master [$database findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "slvt_swap: $swapped cells moved to SLVT"
write_db $::env(CASE_DIR)/slvt_heavy.odb
