#------------------------------------------------------------------
# func.sdc  Functional mode of vieste_vp
#------------------------------------------------------------------

#------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------
create_clock -name core_clk -period 1250 [get_ports core_clk]

# The divider's clock gate passes every second core_clk pulse, so axi_clk
# shares the root of core_clk and paths between them are timed both ways.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 40 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk axi_clk}]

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
# Scan shift is off in this mode; the clock gates' SE pins and the scan
# flops' SE pins all hang on scan_en.
set_case_analysis 0 [get_ports scan_en]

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
set axi_outside  [at_mean_arrival axi_clk]

# requests, training and squash
set_input_delay {*}$core_outside -max 500 [get_ports {req*}]
set_input_delay {*}$core_outside -min 0   [get_ports {req*}]
set_input_delay {*}$core_outside -max 560 [get_ports {trn*}]
set_input_delay {*}$core_outside -min 0   [get_ports {trn*}]
set_input_delay {*}$core_outside -max 500 [get_ports {squash*}]
set_input_delay {*}$core_outside -min 0   [get_ports {squash*}]

# responses
set_output_delay {*}$core_outside -max 625 [get_ports {rsp*}]
set_output_delay {*}$core_outside -min 0   [get_ports {rsp*}]

# AXI4-Lite slave
set axi_inputs  [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay  {*}$axi_outside -max 1000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# axi_phase comes from the divider's toggle register on core_clk and is
# read beside the responses, so it takes their budget.
set_output_delay {*}$core_outside -max 625 [get_ports axi_phase]
set_output_delay {*}$core_outside -min 0   [get_ports axi_phase]

# axi_reset_out_n leaves the AXI reset synchronizer on axi_clk and is
# budgeted like the other AXI4-Lite outputs.
set_output_delay {*}$axi_outside -max 1000 [get_ports axi_reset_out_n]
set_output_delay {*}$axi_outside -min 0    [get_ports axi_reset_out_n]

# The scan ports carry no traffic in this mode but stay timed, at the
# request and response budgets, so that no port is left unconstrained.
set_input_delay  {*}$core_outside -max 500 [get_ports {scan_in*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max 625 [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out*}]

#------------------------------------------------------------------
# Asynchronous resets
#------------------------------------------------------------------
# core_rst_n and axi_rst_n may change at any time and each enters a
# two-flop synchronizer. The wire to the first stage is bounded to one
# core_clk period, counted without clock latency.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# An asynchronous pin has no hold relation to the clock; the synchronizer
# absorbs a change that falls inside the sampling window.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
