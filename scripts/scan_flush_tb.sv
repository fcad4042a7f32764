// Scan chain flush

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam integer CHAINS = 8;
    localparam integer MAX_BITS = 8192;

    reg        clock = 1'b0;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    // Both clocks run the shift at 100 MHz, with scan_en held high and neither reset asserted
    gordes_ulc dut (
        .core_clk   (clock),
        .core_rst_n (1'b1),
        .hclk       (clock),
        .hresetn    (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    integer length [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    reg     pattern [0:CHAINS-1][0:MAX_BITS-1];
    integer mismatches [0:CHAINS-1];
    integer first_miss [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer failures;
    integer expected;
    reg [31:0] state;
    reg [255:0] name;

    initial begin
        // Read each chain's length and recorded inversion
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) begin
                $display("scan_flush: FAIL no length for chain %0d", chain);
                $finish;
            end
            $sformat(name, "inverted%0d=%%d", chain);
            if (!$value$plusargs(name, inverted[chain])) begin
                $display("scan_flush: FAIL no inversion for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        cycles = 2 * longest + 16;
        if (cycles > MAX_BITS) begin
            $display("scan_flush: FAIL chains longer than the bench holds");
            $finish;
        end

        // Make a pseudo-random pattern for each chain, from a xorshift seeded by the chain number
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][cycle] = state[0];
            end
            mismatches[chain] = 0;
            first_miss[chain] = -1;
            checked[chain] = 0;
        end

        // Shift: drive each bit before the rising edge, and compare scan_out after it with the bit that
        // entered length - 1 edges earlier, inverted where the chain is recorded as inverting
        $display("scan_flush: shifting %0d cycles through %0d chains", cycles, CHAINS);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #5 clock = 1'b1;
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] - 1) begin
                    expected = pattern[chain][cycle - length[chain] + 1] ^ inverted[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected[0]) begin
                        if (mismatches[chain] == 0) begin
                            first_miss[chain] = cycle - length[chain] + 1;
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end
            #4 clock = 1'b0;
        end

        // Report each chain
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0 && checked[chain] > length[chain]) begin
                $display("scan_flush: PASS chain %0d, %0d flip-flops, inverted %0d, %0d bits checked",
                    chain, length[chain], inverted[chain], checked[chain]);
            end else begin
                failures = failures + 1;
                $display("scan_flush: FAIL chain %0d, %0d flip-flops, inverted %0d, %0d of %0d bits wrong, first at pattern bit %0d",
                    chain, length[chain], inverted[chain], mismatches[chain], checked[chain], first_miss[chain]);
            end
        end
        if (failures == 0) begin
            $display("scan_flush: PASS all %0d chains", CHAINS);
        end else begin
            $display("scan_flush: FAIL %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
