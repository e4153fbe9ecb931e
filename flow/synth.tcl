#------------------------------------------------------------------
# synth.tcl  Flat synthesis to ASAP7 cells at SS
#------------------------------------------------------------------
yosys -import

set top       vieste_vp
set build     $::env(BUILD_DIR)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_copy  $build/lib
file mkdir $lib_copy

#------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------
# ABC reads no compressed Liberty, so the SS views are unpacked once into
# the build folder.
set cell_libs {}
foreach vt {L R} {
    foreach group {AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122
                   OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
        set name asap7sc7p5t_[subst $group].lib
        if {![file exists $lib_copy/$name]} {
            exec gzip -dc $lib_dir/$name.gz > $lib_copy/$name
        }
        lappend cell_libs $lib_copy/$name
    }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [glob $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib \
                     $lib_dir/fakeregfile_128x64.lib]

foreach lib [concat $cell_libs [list $seq_lib]] {
    read_liberty -lib $lib
}

#------------------------------------------------------------------
# Design
#------------------------------------------------------------------
set include_args {}
foreach dir $::env(RTL_INC) {
    lappend include_args -I$dir
}
read_verilog -defer -sv {*}$include_args {*}$::env(RTL_FILES)

# The SRAMs stay black boxes even where the sources carry their
# simulation models.
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}

hierarchy -check -top $top

# Explicit clock gates are instances of the kit's ICG and must survive
# flattening and cleanup unchanged.
setattr -set keep 1 t:ICGx1_ASAP7_75t_R

#------------------------------------------------------------------
# Generic synthesis
#------------------------------------------------------------------
synth -top $top -flatten -noabc
opt -purge

# Registers keep the names of their output nets, which keeps the netlist
# close to the RTL for equivalence.
splitnets
yosys rename -wire {t:$_*DFF*}

#------------------------------------------------------------------
# Technology mapping
#------------------------------------------------------------------
# Every register becomes DFFHQNx1, the one plain flop whose scan twin
# (SDFHx1) the scan script swaps in after floorplan.
dfflibmap -liberty $seq_lib \
    -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFHQx4* \
    -dont_use DFFL* -dont_use DFFASRHQN* -dont_use DHL* -dont_use DLL* \
    -dont_use ICG* -dont_use SDF*
opt -purge

set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF*
              -dont_use DFF* -dont_use DHL* -dont_use DLL*}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D 1250 {*}$liberty_args {*}$dont_use

#------------------------------------------------------------------
# Netlist cleanup
#------------------------------------------------------------------
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

#------------------------------------------------------------------
# Reports and netlist
#------------------------------------------------------------------
tee -o $build/reports/synth_stat.txt stat -top $top {*}$liberty_args -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
