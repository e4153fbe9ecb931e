#------------------------------------------------------------------
# setup.tcl  Platform views, corners and session settings
#------------------------------------------------------------------
set top      vieste_vp
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set macros   {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

set_thread_count $::env(THREADS)
file mkdir $build/reports

#------------------------------------------------------------------
# Physical views
#------------------------------------------------------------------
# Read once, at floorplan; later stages find them in the database.
proc read_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macros {
        read_lef $::platform/lef/$macro.lef
    }
}

#------------------------------------------------------------------
# Timing corners
#------------------------------------------------------------------
# The SRAMs have only a typical view, which serves both corners and is
# derated in the SDC. OpenSTA keeps one library of a name, so the fast
# corner reads a renamed copy from the build folder.
file mkdir $build/lib
foreach macro $macros {
    set fast_copy $build/lib/${macro}_fast.lib
    if {![file exists $fast_copy]} {
        exec sed "1s/library($macro)/library(${macro}_fast)/" $lib_dir/$macro.lib > $fast_copy
    }
}

source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}
foreach macro $macros {
    read_liberty -corner slow $lib_dir/$macro.lib
    read_liberty -corner fast $build/lib/${macro}_fast.lib
}

#------------------------------------------------------------------
# Cell choice
#------------------------------------------------------------------
# The x1p and xp cells crowd the pins, DFFHQx4 has no scan twin, and SLVT
# is held back until the clock tree and the repair after it.
proc set_cell_choice {{slvt 0}} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* DHL* DLL* ICG*}
    if {$slvt} {
        unset_dont_use {*_ASAP7_75t_SL}
    } else {
        set_dont_use {*_ASAP7_75t_SL}
    }
}

#------------------------------------------------------------------
# Placement density and padding
#------------------------------------------------------------------
# Every stage that legalizes cells keeps one site free on each side of a
# cell, which spreads the M1 pins for access from M2; the placer aims at
# the density below.
set place_density 0.60
set place_pad     1

proc set_padding {} {
    set_placement_padding -global -left $::place_pad -right $::place_pad
}

#------------------------------------------------------------------
# Routing layers and parasitics estimate
#------------------------------------------------------------------
# Signals stay on M2 to M7 and the clock on M4 to M7; M8 and M9 carry
# power. They have no resistance in the platform, which stops the grid
# analysis (PSM-0021), so they get the extraction rules' values.
#
# The platform's layer values read low against the extracted SPEF: on the
# signal nets over 20 um of run r14, extraction gave 17% more capacitance
# and 48% more resistance than the platform's values on the same routed
# lengths, so repair after global route saw -116.8 ps where extraction
# read -190.3 ps, and left 149 pins over the slew limit. The values below
# are a least-squares fit of each net's extracted capacitance and
# resistance to its routed length per layer (8,260 nets of run r14); the
# resistance fit folds in the vias along the wire, and the via values are
# kept, so the estimate errs on the slow side.
#   layer   kohm/um (platform)   fF/um (platform)
#   M2      0.0544 (0.0462)      0.1845 (0.1845, fit 0.176 kept high)
#   M3      0.0693 (0.0363)      0.2022 (0.1540)
#   M4      0.0294 (0.0203)      0.2320 (0.1894)
#   M5      0.0222 (0.0193)      0.1829 (0.1716)
#   M6      0.0157 (0.0119)      0.2115 (0.1761)
#   M7      0.0132 (0.0125)      0.1724 (0.1470)
proc set_routing_model {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    source $::platform/setRC.tcl
    foreach {layer ohms cap} {
        M2 5.44E-02 1.845E-01
        M3 6.93E-02 2.022E-01
        M4 2.94E-02 2.320E-01
        M5 2.22E-02 1.829E-01
        M6 1.57E-02 2.115E-01
        M7 1.32E-02 1.724E-01
    } {
        set_layer_rc -layer $layer -resistance $ohms -capacitance $cap
    }
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
    set_wire_rc -clock -layer M5
}

#------------------------------------------------------------------
# Flow constraints
#------------------------------------------------------------------
# The flow times the functional SDC with scan_en left free, so that its
# net of several thousand SE pins gets a buffer tree and the shift paths
# get hold repair. The sign-off modes hold it by case analysis.
#
# Shift mode holds the AXI4-Lite inputs against core_clk at the registers'
# mean, where func holds them against axi_clk (constraints/shift.sdc).
# The AXI4-Lite registers came 45 ps after the core_clk mean in run r17,
# and sign-off missed shift hold by 30.7 ps from s_axi_rready, so the
# flow adds the shift mode's hold budget on those inputs.
proc read_flow_constraints {} {
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay \
        [get_ports {s_axi_*} -filter "direction == input"]
}
