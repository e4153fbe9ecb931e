//------------------------------------------------------------------
// shift_tb.v  Scan shift through every chain of the netlist
//------------------------------------------------------------------
`timescale 1ns/1ps
module shift_tb;

    localparam integer CHAINS      = 8;
    localparam integer MAX_CYCLES  = 4096;
    localparam real    HALF_PERIOD = 5.0;

    reg                  core_clk;
    reg                  core_rst_n;
    reg                  axi_rst_n;
    reg                  scan_en;
    reg  [CHAINS-1:0]    scan_in;
    wire [CHAINS-1:0]    scan_out;

    reg  [MAX_CYCLES-1:0] pattern [0:CHAINS-1];
    integer              length   [0:CHAINS-1];
    integer              parity   [0:CHAINS-1];
    integer              checked  [0:CHAINS-1];
    integer              errors   [0:CHAINS-1];
    integer              chains;
    integer              window;
    integer              seed;
    integer              cycles;
    integer              longest;
    integer              chain;
    integer              cycle;
    integer              failures;
    reg                  expected;
    reg                  observed;

    // Functional inputs stay open, so any leak from them shows as X
    vieste_vp dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .axi_rst_n  (axi_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    //------------------------------------------------------------------
    // Chain data
    //------------------------------------------------------------------
    initial begin
        failures = 0;
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
            $display("SCAN SHIFT FAIL: +chains missing or not %0d", CHAINS);
            $finish;
        end
        if (!$value$plusargs("window=%d", window))
            window = 256;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!read_chain(chain)) begin
                $display("SCAN SHIFT FAIL: no +length%0d or +parity%0d", chain, chain);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
            checked[chain] = 0;
            errors[chain]  = 0;
        end
        cycles = longest + window;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            for (cycle = 0; cycle < cycles; cycle = cycle + 1)
                pattern[chain][cycle] = $random(seed);

        //------------------------------------------------------------------
        // Shift
        //------------------------------------------------------------------
        core_clk   = 1'b0;
        core_rst_n = 1'b1;
        axi_rst_n  = 1'b1;
        scan_en    = 1'b1;
        scan_in    = {CHAINS{1'b0}};
        #(2 * HALF_PERIOD);

        // A bit driven before edge N leaves the last flop of a chain of
        // length L after edge N + L - 1, so it is read before edge N + L.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = pattern[chain][cycle - length[chain]] ^ parity[chain];
                    observed = scan_out[chain];
                    checked[chain] = checked[chain] + 1;
                    if (observed !== expected) begin
                        if (errors[chain] < 4)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, observed, expected);
                        errors[chain] = errors[chain] + 1;
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
            #HALF_PERIOD core_clk = 1'b1;
            #HALF_PERIOD core_clk = 1'b0;
        end

        //------------------------------------------------------------------
        // Verdict
        //------------------------------------------------------------------
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d  length %4d  %-13s  %4d bits checked  %4d wrong", chain, length[chain],
                     parity[chain] ? "inverting" : "non-inverting", checked[chain], errors[chain]);
            if (errors[chain] != 0 || checked[chain] < window)
                failures = failures + 1;
        end
        if (failures == 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %0.1f ns", CHAINS, cycles, 2 * HALF_PERIOD);
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failures, CHAINS);
        $finish;
    end

    function integer read_chain(input integer index);
        reg [8*16-1:0] length_key;
        reg [8*16-1:0] parity_key;
        integer        length_value;
        integer        parity_value;
        begin
            $sformat(length_key, "length%0d=%%d", index);
            $sformat(parity_key, "parity%0d=%%d", index);
            read_chain = $value$plusargs(length_key, length_value) &&
                         $value$plusargs(parity_key, parity_value);
            length[index] = length_value;
            parity[index] = parity_value;
        end
    endfunction

endmodule
