#------------------------------------------------------------------
# pdn_grid.tcl  Power grid definition, read by pdn.tcl
#------------------------------------------------------------------
# Every layer from M5 up carries straps of its own, and each via joins
# two neighbouring layers where their straps cross, so no via stack needs
# a pad wider than its layer allows (M6 and M7 take at most 0.544 um).
#
#   layer  dir  width   pitch  role
#   M1,M2  -    0.018   0.54   cell rails
#   M5     |    0.12    5.4    rails up to the mesh; 2.16 over macros
#   M6     -    0.288   10.8   joins M5 to M7; 4.32 over macros
#   M7     |    0.544   10.8   joins M6 to M8; 5.4 over macros
#   M8     -    1.6     5.4    mesh, power only
#   M9     |    1.6     5.4    mesh and block pins, fed by the bumps
#
# The M8 and M9 pitch puts two or three straps of each rail under every
# 16 um bump pad, so that each bump feeds its mesh at four to nine points.
proc define_block_grid {macros halo} {
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 5.4  -offset 1.0
    add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 5.4  -offset 1.0

    # Default cut arrays break the kit's V6 and V7 spacing (45 nm) and the
    # M8 to M9 via rules, so those get a wider pitch.
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # The SRAM supplies are M4 stripes across each macro. An L1 register
    # file draws 8.6 mA from one rail (run r13), and at the core pitch one
    # or two 0.12 um M5 straps crossed it and carried that current up to
    # 5 um to the next via stack. Over the macros M5 and M6 straps stand
    # 2.16 um apart, so that no strap carries more than a fraction of a
    # milliampere. M6 straps 4.32 um apart and M7 straps 5.4 um apart carry
# it on to the mesh, so that every macro, however narrow, meets M7.
    define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE \
        -halo [list $halo $halo $halo $halo]
    add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
    add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
    add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 1.0
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
    add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.078 0.078}
}
