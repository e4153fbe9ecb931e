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
# Core grid
#------------------------------------------------------------------
# M1 and M2 rails climb to the M8/M9 mesh through sparse M5 straps and
# via stacks. M6 and M7 carry no straps, since the macros leave M6 as the
# only horizontal layer across the clusters.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 2.0

# The default cut arrays break the kit's V6 and V7 spacing inside the
# M5 to M8 stacks and the M8 to M9 via rules, so both get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

#------------------------------------------------------------------
# Macro grid
#------------------------------------------------------------------
# The SRAM supplies are M4 stripes; the core M5 straps cross them and this
# grid drops the vias.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
