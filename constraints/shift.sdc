#------------------------------------------------------------------
# shift.sdc  Scan shift mode of vieste_vp
#------------------------------------------------------------------

#------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------
# scan_en opens every clock gate, the divider's included, so the whole
# block shifts on core_clk and axi_clk is not defined in this mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

#------------------------------------------------------------------
# Variation
#------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have only a typical view, so their cell delays carry twice
# the derate and their setup and hold times 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# OpenSTA scales hold checks by the early factor, so it is above 1 here
# to make hold stricter.
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

#------------------------------------------------------------------
# Mode
#------------------------------------------------------------------
# Every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

#------------------------------------------------------------------
# Boundary drivers and loads
#------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

#------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# scan chains
set_input_delay  {*}$core_outside -max 2500 [get_ports {scan_in*}]
set_input_delay  {*}$core_outside -min 0    [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max 2500 [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out*}]

# Functional ports are held by the neighbours during shift. They keep the
# tester's quarter-period budget so that no path is left unconstrained.
set functional_inputs [get_ports {req* trn* squash* s_axi_*} -filter "direction == input"]
set functional_outputs [get_ports {rsp* s_axi_* axi_phase axi_reset_out_n} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 2500 $functional_inputs
set_input_delay  {*}$core_outside -min 0    $functional_inputs
set_output_delay {*}$core_outside -max 2500 $functional_outputs
set_output_delay {*}$core_outside -min 0    $functional_outputs

#------------------------------------------------------------------
# Asynchronous resets
#------------------------------------------------------------------
# core_rst_n and axi_rst_n may change at any time and each enters a
# two-flop synchronizer. The wire to the first stage is bounded to one
# core_clk period of the functional mode, counted without clock latency.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# An asynchronous pin has no hold relation to the clock; the synchronizer
# absorbs a change that falls inside the sampling window.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
