//------------------------------------------------------------------
// vp_sram_l1.v  One way of an L1 bank, 128x64 regfile
//------------------------------------------------------------------
module vp_sram_l1 (
    input  wire        clock,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data
);

    fakeregfile_128x64 u_macro (
        .rclk      (clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clock),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
