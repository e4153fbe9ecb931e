#------------------------------------------------------------------
# pdn.tcl  Tap cells and power grid up to M9
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/macros.odb

#------------------------------------------------------------------
# Tap cells
#------------------------------------------------------------------
# The halo takes the rows next to each macro, which keeps cells off the
# macro pins. The row segments left in the channels between facing macros
# are too short for their end taps and a cell, so they are dropped and the
# channels stay free for the pin wiring.
set halo      1.08
set row_least 5.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $row_least

#------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------
# Grid
#------------------------------------------------------------------
source flow/pdn_grid.tcl
define_block_grid $macros $halo

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
