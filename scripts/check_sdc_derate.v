//------------------------------------------------------------------
// check_sdc_derate.v  One flop into each SRAM of the block
//------------------------------------------------------------------
module sdc_derate_case (
    input wire clock,
    input wire d
);

    wire launch_256x64;
    wire launch_256x32;
    wire launch_128x64;

    DFFHQNx1_ASAP7_75t_R u_flop_256x64 (.CLK(clock), .D(d), .QN(launch_256x64));
    DFFHQNx1_ASAP7_75t_R u_flop_256x32 (.CLK(clock), .D(d), .QN(launch_256x32));
    DFFHQNx1_ASAP7_75t_R u_flop_128x64 (.CLK(clock), .D(d), .QN(launch_128x64));

    fakeram_256x64     u_ram_256x64 (.clk(clock), .we_in(launch_256x64));
    fakeram7_256x32    u_ram_256x32 (.clk(clock), .we_in(launch_256x32));
    fakeregfile_128x64 u_regfile_128x64 (.rclk(clock), .wclk(clock), .wen_in(launch_128x64));

endmodule
