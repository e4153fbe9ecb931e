#------------------------------------------------------------------
# views.tcl  Abstract and netlists of the final block
#------------------------------------------------------------------
set top   vieste_vp
set build $::env(BUILD_DIR)
set views $build/views

read_db $build/6_final.odb
file mkdir $views

#------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------
# Every layer that the block uses, M9 included, is obstructed over the
# whole outline, so the top reaches the block only through its pins.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

#------------------------------------------------------------------
# Netlists
#------------------------------------------------------------------
# Cells without a signal pin (the taps) have no Liberty view, so the
# timing netlist leaves them out. The netlist with supplies keeps them
# for LVS at the top.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only [$master getName]
        }
    }
}
puts "Left out of $top.v: [llength $physical_only] masters without signal pins"

write_verilog -remove_cells $physical_only $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pg.v
