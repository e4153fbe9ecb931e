#------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by scan flops
#------------------------------------------------------------------
# SDFHx1 has two pins more than DFFHQNx1, so odb refuses swapMaster. Each
# flop is rebuilt under its own name on the same nets. SE and SI stay open
# until the chains are stitched after global placement, which keeps a net
# of several thousand loads out of timing-driven placement.
set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]

set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R"} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

set plain [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
puts "scan_swap: $swapped flops swapped to SDFHx1, $plain plain flops left"
if {$plain > 0} {
    error "scan_swap: $plain flops have no scan twin"
}
