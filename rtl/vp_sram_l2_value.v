//------------------------------------------------------------------
// vp_sram_l2_value.v  L2 value array of one bank, 256x64
//------------------------------------------------------------------
module vp_sram_l2_value (
    input  wire        clock,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram_256x64 u_macro (
        .clk     (clock),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
