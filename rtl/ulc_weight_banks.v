// Weight banks and crossbar root

module ulc_weight_banks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         row_valid,
    input  wire [4:0]   row_set,
    input  wire [4:0]   row_ant,
    input  wire         row_last,
    input  wire [127:0] row_data,
    output wire         row_ready,
    output reg          loaded_valid,
    output reg  [4:0]   loaded_set,

    input  wire         wt_rd_valid,
    input  wire [4:0]   wt_rd_set,
    input  wire [4:0]   wt_rd_ant,
    output reg  [127:0] wt_row,
    output reg          ev_bank_conflict
);

    wire [3:0]   write_pending;
    wire [3:0]   bank_conflict;
    wire [3:0]   row_taken;
    wire [3:0]   write_going;
    wire [511:0] bank_data;
    wire [3:0]   pin_ce;
    wire [3:0]   pin_we;
    wire [31:0]  pin_addr;
    wire [511:0] pin_wdata;
    wire [511:0] pin_rdata;

    assign row_ready = ~write_pending[row_ant[1:0]];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
            reg          pending;
            reg  [7:0]   write_addr;
            reg  [127:0] write_row;
            reg          macro_ce;
            reg          macro_we;
            reg  [7:0]   macro_addr;
            reg          read_out;
            reg  [127:0] read_data;
            wire [127:0] macro_data;
            wire         row_take;
            wire         bank_read;
            wire         write_go;
            wire         row_clk;
            wire         read_clk;

            assign row_take = row_valid & ~pending & (row_ant[1:0] == bank);
            assign bank_read = wt_rd_valid & (wt_rd_ant[1:0] == bank);
            assign write_go = pending & ~bank_read;

            // Write row register
            ulc_clock_gate u_row_gate (
                .clk         (clk),
                .enable      (row_take | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                write_row <= row_data;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    pending <= 1'b0;
                    write_addr <= 8'd0;
                end else if (row_take) begin
                    pending <= 1'b1;
                    write_addr <= {row_set, row_ant[4:2]};
                end else if (write_go) begin
                    pending <= 1'b0;
                end
            end

            // Macro pin registers, offset 1
            // The write row stays at the data pins through the write cycle,
            // because a new row is taken only once pending has fallen.
            always @(posedge clk) begin
                if (!rst_n) begin
                    macro_ce <= 1'b0;
                    macro_we <= 1'b0;
                    macro_addr <= 8'd0;
                end else begin
                    macro_ce <= bank_read | write_go;
                    macro_we <= write_go;
                    if (bank_read) begin
                        macro_addr <= {wt_rd_set, wt_rd_ant[4:2]};
                    end else if (write_go) begin
                        macro_addr <= write_addr;
                    end
                end
            end

            assign pin_ce[bank] = macro_ce;
            assign pin_we[bank] = macro_we;
            assign pin_addr[8*bank +: 8] = macro_addr;
            assign pin_wdata[128*bank +: 128] = write_row;
            assign macro_data = pin_rdata[128*bank +: 128];

            // Read data register, offset 3
            always @(posedge clk) begin
                if (!rst_n) begin
                    read_out <= 1'b0;
                end else begin
                    read_out <= macro_ce & ~macro_we;
                end
            end

            ulc_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (read_out | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk) begin
                read_data <= macro_data;
            end

            assign write_pending[bank] = pending;
            assign bank_conflict[bank] = pending & bank_read;
            assign row_taken[bank] = row_take;
            assign write_going[bank] = write_go;
            assign bank_data[128*bank +: 128] = read_data;
        end
    endgenerate

    // Weight macros
    ulc_sram_256x128 u_bank_0 (
        .clk   (clk),
        .ce    (pin_ce[0]),
        .we    (pin_we[0]),
        .addr  (pin_addr[7:0]),
        .wdata (pin_wdata[127:0]),
        .rdata (pin_rdata[127:0])
    );

    ulc_sram_256x128 u_bank_1 (
        .clk   (clk),
        .ce    (pin_ce[1]),
        .we    (pin_we[1]),
        .addr  (pin_addr[15:8]),
        .wdata (pin_wdata[255:128]),
        .rdata (pin_rdata[255:128])
    );

    ulc_sram_256x128 u_bank_2 (
        .clk   (clk),
        .ce    (pin_ce[2]),
        .we    (pin_we[2]),
        .addr  (pin_addr[23:16]),
        .wdata (pin_wdata[383:256]),
        .rdata (pin_rdata[383:256])
    );

    ulc_sram_256x128 u_bank_3 (
        .clk   (clk),
        .ce    (pin_ce[3]),
        .we    (pin_we[3]),
        .addr  (pin_addr[31:24]),
        .wdata (pin_wdata[511:384]),
        .rdata (pin_rdata[511:384])
    );

    // Bank select, offsets 1 to 3
    reg [1:0] select_1;
    reg [1:0] select_2;
    reg [1:0] select_3;
    reg [2:0] select_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_1 <= 2'd0;
            select_2 <= 2'd0;
            select_3 <= 2'd0;
            select_valid <= 3'd0;
        end else begin
            select_1 <= wt_rd_ant[1:0];
            select_2 <= select_1;
            select_3 <= select_2;
            select_valid <= {select_valid[1:0], wt_rd_valid};
        end
    end

    // Crossbar root, offset 4
    wire row_out_clk;

    ulc_clock_gate u_row_out_gate (
        .clk         (clk),
        .enable      (select_valid[2] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_out_clk)
    );

    always @(posedge row_out_clk) begin
        wt_row <= bank_data[128*select_3 +: 128];
    end

    // Follow the last row of a packet, which is antenna 31 in bank 3
    reg       last_held;
    reg [4:0] last_set;
    reg       last_writing;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_held <= 1'b0;
            last_set <= 5'd0;
            last_writing <= 1'b0;
        end else begin
            if (row_taken[3]) begin
                last_held <= row_last;
                last_set <= row_set;
            end
            last_writing <= write_going[3] & last_held;
        end
    end

    // Report the set once its last row is in the macro
    always @(posedge clk) begin
        if (!rst_n) begin
            loaded_valid <= 1'b0;
            loaded_set <= 5'd0;
            ev_bank_conflict <= 1'b0;
        end else begin
            loaded_valid <= last_writing;
            loaded_set <= last_set;
            ev_bank_conflict <= |bank_conflict;
        end
    end

endmodule
