//------------------------------------------------------------------
// fakeram7_256x32.v  Simulation model of the 256x32 single-port SRAM
//------------------------------------------------------------------
module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] mem [0:255];

    // A write also reads the old word, as the macro does
    always @(posedge clk) begin
        if (ce_in)
            rd_out <= mem[addr_in];
    end

    always @(posedge clk) begin
        if (ce_in & we_in)
            mem[addr_in] <= wd_in;
    end

endmodule
