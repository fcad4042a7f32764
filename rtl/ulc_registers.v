// Register file

module ulc_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ahb_rst_n,
    input  wire        scan_en,

    input  wire        br_req,
    input  wire [9:0]  br_addr,
    input  wire        br_write,
    input  wire [31:0] br_wdata,
    output reg         br_ack,
    output reg  [31:0] br_rdata,

    output reg         cfg_enable,
    output reg  [8:0]  cfg_first_prb,
    input  wire [6:0]  queue_level,
    input  wire        desc_active,
    input  wire [4:0]  slot_held,
    input  wire        out_sending,
    input  wire [31:0] set_loaded,

    input  wire        ev_prb_done,
    input  wire        ev_set_stall,
    input  wire        ev_output_stall,
    input  wire        ev_set_conflict,
    input  wire        ev_bank_conflict,
    input  wire        ev_desc_error,
    input  wire        ev_prb_skip,
    input  wire        ev_sample_length,
    input  wire        ev_weight_length
);

    localparam [9:0] ADDR_CTRL = 10'h000;
    localparam [9:0] ADDR_FIRST_PRB = 10'h001;
    localparam [9:0] ADDR_STATUS = 10'h002;
    localparam [9:0] ADDR_LOADED = 10'h003;
    localparam [9:0] ADDR_ERROR = 10'h004;

    // Bridge request and AHB reset state
    wire req_seen;
    wire ahb_up;

    // Assume the request high until it is seen low, so a request cut by a core reset is not taken
    ulc_sync #(
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (br_req),
        .q     (req_seen)
    );

    ulc_sync #(
        .RESET_VALUE (1'b0)
    ) u_ahb_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ahb_rst_n),
        .q     (ahb_up)
    );

    // Four-phase handshake
    reg  armed;
    wire access;

    assign access = armed & req_seen & ahb_up & ~br_ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            br_ack <= 1'b0;
        end else begin
            if (!req_seen) begin
                armed <= 1'b1;
            end
            if (access) begin
                br_ack <= 1'b1;
            end else if (!req_seen) begin
                br_ack <= 1'b0;
            end
        end
    end

    // Configuration writes
    wire write_ctrl;
    reg  clear_counters;
    reg  clear_errors;

    assign write_ctrl = access & br_write & (br_addr == ADDR_CTRL);

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_first_prb <= 9'd0;
            clear_counters <= 1'b0;
            clear_errors <= 1'b0;
        end else begin
            if (write_ctrl) begin
                cfg_enable <= br_wdata[0];
            end
            if (access & br_write & (br_addr == ADDR_FIRST_PRB)) begin
                cfg_first_prb <= br_wdata[8:0];
            end
            clear_counters <= write_ctrl & br_wdata[1];
            clear_errors <= write_ctrl & br_wdata[2];
        end
    end

    // Event registers
    reg [7:0] count_event;
    reg [3:0] error_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_event <= 8'd0;
            error_event <= 4'd0;
        end else begin
            count_event[0] <= ev_prb_done;
            count_event[1] <= ev_set_stall | ev_output_stall;
            count_event[2] <= ev_set_stall;
            count_event[3] <= ev_output_stall;
            count_event[4] <= ev_set_conflict;
            count_event[5] <= ev_bank_conflict;
            count_event[6] <= ev_desc_error;
            count_event[7] <= ev_prb_skip;
            error_event[0] <= ev_desc_error;
            error_event[1] <= ev_prb_skip;
            error_event[2] <= ev_sample_length;
            error_event[3] <= ev_weight_length;
        end
    end

    // Sticky error flags, a clear wins over a new error
    reg [3:0] error_flags;

    always @(posedge clk) begin
        if (!rst_n) begin
            error_flags <= 4'd0;
        end else if (clear_errors) begin
            error_flags <= 4'd0;
        end else begin
            error_flags <= error_flags | error_event;
        end
    end

    // Saturating counters at word addresses 8 to 15, a clear wins over an increment
    wire [255:0] counters;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : gen_counter
            wire        count_clk;
            wire        count_load;
            reg  [31:0] count;

            assign count_load = (count_event[n] & ~&count) | clear_counters;

            ulc_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (count_load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                if (!rst_n || clear_counters) begin
                    count <= 32'd0;
                end else begin
                    count <= count + 32'd1;
                end
            end

            assign counters[32*n +: 32] = count;
        end
    endgenerate

    // Read data
    reg [31:0] read_value;

    always @* begin
        read_value = 32'd0;
        if (br_addr[9:3] == 7'd1) begin
            read_value = counters[32*br_addr[2:0] +: 32];
        end else begin
            case (br_addr)
                ADDR_CTRL: begin
                    read_value[0] = cfg_enable;
                end
                ADDR_FIRST_PRB: begin
                    read_value[8:0] = cfg_first_prb;
                end
                ADDR_STATUS: begin
                    read_value[6:0] = queue_level;
                    read_value[12:8] = slot_held;
                    read_value[13] = desc_active;
                    read_value[14] = out_sending;
                end
                ADDR_LOADED: begin
                    read_value = set_loaded;
                end
                ADDR_ERROR: begin
                    read_value[3:0] = error_flags;
                end
                default: begin
                    read_value = 32'd0;
                end
            endcase
        end
    end

    // The read data register is not loaded during a core reset, because the
    // AHB side can still take it with an acknowledge that was already in flight.
    wire read_clk;

    ulc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        br_rdata <= read_value;
    end

endmodule
