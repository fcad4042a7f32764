// Event counter carry and saturation
`timescale 1ns/1ps

// Bit 31 of a counter needs 2^31 events through the ports, and the counters
// are read-only with no preset. This bench therefore deposits a value a few
// events short of the carry into bit 31 (and of saturation) straight into
// each counter register of the register file, then drives real events and
// reads every counter back through the bridge handshake.
module counter_wrap_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         br_req = 1'b0;
    reg  [9:0]  br_addr = 10'd0;
    reg         br_write = 1'b0;
    reg  [31:0] br_wdata = 32'd0;
    reg  [7:0]  events = 8'd0;
    wire        br_ack;
    wire [31:0] br_rdata;
    wire        cfg_enable;
    wire [8:0]  cfg_first_prb;

    integer     errors = 0;
    integer     checks = 0;

    always #0.5 clk = ~clk;

    ulc_registers dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ahb_rst_n        (1'b1),
        .scan_en          (1'b0),
        .br_req           (br_req),
        .br_addr          (br_addr),
        .br_write         (br_write),
        .br_wdata         (br_wdata),
        .br_ack           (br_ack),
        .br_rdata         (br_rdata),
        .cfg_enable       (cfg_enable),
        .cfg_first_prb    (cfg_first_prb),
        .queue_level      (7'd0),
        .desc_active      (1'b0),
        .slot_held        (5'd0),
        .out_sending      (1'b0),
        .set_loaded       (32'd0),
        .ev_prb_done      (events[0]),
        .ev_set_stall     (events[2]),
        .ev_output_stall  (events[3]),
        .ev_set_conflict  (events[4]),
        .ev_bank_conflict (events[5]),
        .ev_desc_error    (events[6]),
        .ev_prb_skip      (events[7]),
        .ev_sample_length (1'b0),
        .ev_weight_length (1'b0)
    );

    // one four-phase bridge access
    task bridge(input write, input [9:0] addr, input [31:0] wdata, output [31:0] rdata);
        integer n;
        begin
            @(posedge clk);
            br_addr <= addr;
            br_write <= write;
            br_wdata <= wdata;
            br_req <= 1'b1;
            n = 0;
            while (!br_ack && n < 50) begin
                @(posedge clk);
                n = n + 1;
            end
            rdata = br_rdata;
            br_req <= 1'b0;
            while (br_ack && n < 100) begin
                @(posedge clk);
                n = n + 1;
            end
            if (n >= 50) begin
                $display("counter_wrap: FAIL bridge access to word %0d never completes", addr);
                errors = errors + 1;
            end
        end
    endtask

    task check_counter(input integer index, input [31:0] expected, input [8*24-1:0] what);
        reg [31:0] value;
        begin
            bridge(1'b0, 10'd8 + index, 32'd0, value);
            checks = checks + 1;
            if (value !== expected) begin
                $display("counter_wrap: FAIL counter %0d %0s reads %h, expected %h", index, what, value, expected);
                errors = errors + 1;
            end
        end
    endtask

    // Deposit a start value into one counter register, bypassing its increment logic.
    task deposit(input integer index, input [31:0] value);
        begin
            @(negedge clk);
            case (index)
                0: dut.gen_counter[0].count = value;
                1: dut.gen_counter[1].count = value;
                2: dut.gen_counter[2].count = value;
                3: dut.gen_counter[3].count = value;
                4: dut.gen_counter[4].count = value;
                5: dut.gen_counter[5].count = value;
                6: dut.gen_counter[6].count = value;
                default: dut.gen_counter[7].count = value;
            endcase
        end
    endtask

    // pulse the event inputs that feed one counter, one cycle per event
    task pulse(input integer index, input integer count);
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                @(posedge clk);
                events <= (index == 1) ? 8'h04 : (8'h01 << index);
                @(posedge clk);
                events <= 8'h00;
            end
            repeat (4) @(posedge clk);
        end
    endtask

    integer index;
    reg [31:0] unused;

    initial begin
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        repeat (10) @(posedge clk);

        for (index = 0; index < 8; index = index + 1) begin
            // carry into bit 31
            deposit(index, 32'h7ffffffd);
            check_counter(index, 32'h7ffffffd, "after the deposit");
            pulse(index, 5);
            check_counter(index, 32'h80000002, "through the carry");

            // saturation
            deposit(index, 32'hfffffffd);
            pulse(index, 5);
            check_counter(index, 32'hffffffff, "at saturation");
        end
        $display("counter_wrap: every counter carried into bit 31 and saturated");

        // clear from saturation through CTRL
        bridge(1'b1, 10'd0, 32'h2, unused);
        repeat (4) @(posedge clk);
        for (index = 0; index < 8; index = index + 1) begin
            check_counter(index, 32'h00000000, "after a clear");
        end

        if (errors == 0) begin
            $display("counter_wrap: PASS, %0d reads", checks);
        end else begin
            $display("counter_wrap: FAIL, %0d errors in %0d reads", errors, checks);
        end
        $finish;
    end

    // watchdog
    initial begin
        #20000;
        $display("counter_wrap: FAIL watchdog");
        $finish;
    end

endmodule
