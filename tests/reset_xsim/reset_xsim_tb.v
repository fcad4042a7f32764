// Four-state reset check
`timescale 1ns/1ps

module reset_xsim_tb;

    reg          core_clk = 1'b0;
    reg          core_rst_n;
    reg          hclk = 1'b0;
    reg          hresetn;
    reg          core_clk_on = 1'b0;
    reg          hclk_on = 1'b0;

    wire         s_sample_tready;
    wire         s_desc_tready;
    wire [63:0]  m_layer_tdata;
    wire [14:0]  m_layer_tuser;
    wire         m_layer_tlast;
    wire         m_layer_tvalid;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire [7:0]   scan_out;

    integer      errors = 0;
    integer      cycle;

    // inputs idle, every register and memory starts unknown
    gordes_ulc dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .s_sample_tdata  (128'd0),
        .s_sample_tuser  (16'd0),
        .s_sample_tlast  (1'b0),
        .s_sample_tvalid (1'b0),
        .s_sample_tready (s_sample_tready),
        .s_desc_tdata    (64'd0),
        .s_desc_tdest    (1'b0),
        .s_desc_tlast    (1'b0),
        .s_desc_tvalid   (1'b0),
        .s_desc_tready   (s_desc_tready),
        .m_layer_tdata   (m_layer_tdata),
        .m_layer_tuser   (m_layer_tuser),
        .m_layer_tlast   (m_layer_tlast),
        .m_layer_tvalid  (m_layer_tvalid),
        .m_layer_tready  (1'b1),
        .hsel            (1'b0),
        .haddr           (12'd0),
        .htrans          (2'd0),
        .hwrite          (1'b0),
        .hsize           (3'd2),
        .hwdata          (32'd0),
        .hready          (1'b1),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .scan_en         (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    always #0.5 if (core_clk_on) core_clk = ~core_clk;
    always #1.25 if (hclk_on) hclk = ~hclk;

    task check_known;
        input [255:0] what;
        begin
            if (^{s_sample_tready, s_desc_tready, m_layer_tvalid} === 1'bx) begin
                $display("FAIL %0s: stream handshake unknown: tready %b %b tvalid %b", what, s_sample_tready, s_desc_tready, m_layer_tvalid);
                errors = errors + 1;
            end
            if (^{hreadyout, hresp} === 1'bx) begin
                $display("FAIL %0s: AHB response unknown: hreadyout %b hresp %b", what, hreadyout, hresp);
                errors = errors + 1;
            end
        end
    endtask

    task check_quiet;
        input [255:0] what;
        begin
            if (s_sample_tready !== 1'b0 || s_desc_tready !== 1'b0 || m_layer_tvalid !== 1'b0) begin
                $display("FAIL %0s: handshake not low in reset: tready %b %b tvalid %b", what, s_sample_tready, s_desc_tready, m_layer_tvalid);
                errors = errors + 1;
            end
        end
    endtask

    // AHB response from the first hclk edge of the reset. An if whose condition is unknown takes
    // its else arm here, so a register without reset that picks the arm in the RTL can go unseen.
    // The testbench checks the same edge from random and all-ones starts in gate simulation.
    initial begin
        wait (hclk_on);
        @(posedge hclk);
        #0.1;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            $display("FAIL first hclk edge of reset: hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp);
            errors = errors + 1;
        end
        else begin
            $display("reset_xsim: hreadyout 1 and hresp 0 from the first hclk edge of reset");
        end
    end

    initial begin
        // assert both resets before any clock edge
        core_rst_n = 1'bx;
        hresetn = 1'bx;
        #3;
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        #2;
        $display("reset_xsim: resets asserted, starting clocks");
        core_clk_on = 1'b1;
        hclk_on = 1'b1;

        // first core edge of the reset clears the handshakes
        @(posedge core_clk);
        #0.1;
        check_quiet("first core edge of reset");

        // hold for the minimum length, 16 core and 4 hclk cycles
        repeat (16) @(posedge core_clk);
        #0.1;
        check_quiet("end of core reset");
        check_known("end of reset");
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            $display("FAIL AHB not idle in reset: hreadyout %b hresp %b", hreadyout, hresp);
            errors = errors + 1;
        end
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        $display("reset_xsim: resets released");

        // every control output stays known
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(posedge core_clk);
            #0.1;
            check_known("after reset");
            if (^{m_layer_tlast, m_layer_tuser} === 1'bx && m_layer_tvalid === 1'b1) begin
                $display("FAIL cycle %0d: layer beat with unknown TLAST or TUSER", cycle);
                errors = errors + 1;
            end
        end

        if (errors == 0) begin
            $display("reset_xsim: PASS");
        end
        else begin
            $display("reset_xsim: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
