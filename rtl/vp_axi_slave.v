//------------------------------------------------------------------
// vp_axi_slave.v  AXI4-Lite slave and control registers
//------------------------------------------------------------------
module vp_axi_slave #(
    parameter WINDOW_ENTRIES = 16
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_en,
    // Write
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    // Read
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    // Register contents
    input  wire        sweep_active,
    input  wire [31:0] requests,
    input  wire [31:0] l1_hits,
    input  wire [31:0] l2_hits,
    input  wire [31:0] confident,
    input  wire [31:0] lost_banks,
    output reg         control_enable,
    output reg  [2:0]  threshold,
    output reg         reset_out_n
);

    localparam [4:0] ENTRIES = WINDOW_ENTRIES[4:0];

    reg write_accept;
    reg read_accept;

    assign s_axi_awready = write_accept;
    assign s_axi_wready  = write_accept;
    assign s_axi_arready = read_accept;

    //------------------------------------------------------------------
    // Read data
    //------------------------------------------------------------------
    reg [31:0] read_data;

    always @(*) begin
        case (s_axi_araddr[11:2])
            10'h000: read_data = {31'b0, control_enable};
            10'h001: read_data = {29'b0, threshold};
            10'h002: read_data = {19'b0, ENTRIES, 7'b0, sweep_active};
            10'h004: read_data = requests;
            10'h005: read_data = l1_hits;
            10'h006: read_data = l2_hits;
            10'h007: read_data = confident;
            10'h008: read_data = lost_banks;
            default: read_data = 32'b0;
        endcase
    end

    //------------------------------------------------------------------
    // Handshakes and register writes
    //------------------------------------------------------------------
    wire slave_clock;
    wire busy = write_accept | read_accept | s_axi_bvalid | s_axi_rvalid;

    vp_clock_gate u_gate (
        .clock       (clock),
        .enable      ((s_axi_awvalid & s_axi_wvalid) | s_axi_arvalid | busy | reset),
        .test_enable (scan_en),
        .gated_clock (slave_clock)
    );

    always @(posedge slave_clock) begin
        if (reset) begin
            write_accept   <= 1'b0;
            s_axi_bvalid   <= 1'b0;
            read_accept    <= 1'b0;
            s_axi_rvalid   <= 1'b0;
            s_axi_rdata    <= 32'b0;
            control_enable <= 1'b0;
            threshold      <= 3'd3;
        end else begin
            // Write channel
            if (write_accept) begin
                write_accept <= 1'b0;
                s_axi_bvalid <= 1'b1;
            end else if (s_axi_bvalid) begin
                s_axi_bvalid <= ~s_axi_bready;
            end else begin
                write_accept <= s_axi_awvalid & s_axi_wvalid;
            end

            if (write_accept & s_axi_wstrb[0]) begin
                case (s_axi_awaddr[11:2])
                    10'h000: control_enable <= s_axi_wdata[0];
                    10'h001: threshold      <= s_axi_wdata[2:0];
                    default: ;
                endcase
            end

            // Read channel
            if (read_accept) begin
                read_accept  <= 1'b0;
                s_axi_rvalid <= 1'b1;
                s_axi_rdata  <= read_data;
            end else if (s_axi_rvalid) begin
                s_axi_rvalid <= ~s_axi_rready;
            end else begin
                read_accept <= s_axi_arvalid;
            end
        end
    end

    //------------------------------------------------------------------
    // Domain reset for the master
    //------------------------------------------------------------------
    always @(posedge clock) begin
        reset_out_n <= ~reset;
    end

endmodule
