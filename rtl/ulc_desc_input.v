// Descriptor and weight input

module ulc_desc_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_enable,
    input  wire [8:0]   cfg_first_prb,

    input  wire [63:0]  s_desc_tdata,
    input  wire         s_desc_tdest,
    input  wire         s_desc_tlast,
    input  wire         s_desc_tvalid,
    output reg          s_desc_tready,

    output reg          desc_valid,
    output reg  [27:0]  desc_data,
    input  wire         desc_ready,
    input  wire         retire_valid,
    input  wire [4:0]   retire_set,

    output reg          row_valid,
    output reg  [4:0]   row_set,
    output reg  [4:0]   row_ant,
    output reg          row_last,
    output wire [127:0] row_data,
    input  wire         row_ready,
    input  wire         loaded_valid,
    input  wire [4:0]   loaded_set,
    output reg  [31:0]  set_loaded,

    output reg          ev_set_conflict,
    output reg          ev_desc_error,
    output reg          ev_weight_length
);

    localparam MODE_DROP   = 2'd0;
    localparam MODE_IDLE   = 2'd1;
    localparam MODE_WEIGHT = 2'd2;

    // Pin registers
    reg        pin_valid;
    reg [63:0] pin_data;
    reg        pin_dest;
    reg        pin_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_dest <= 1'b0;
            pin_last <= 1'b0;
        end else begin
            pin_valid <= s_desc_tvalid & s_desc_tready;
            pin_dest <= s_desc_tdest;
            pin_last <= s_desc_tlast;
        end
    end

    always @(posedge clk) begin
        pin_data <= s_desc_tdata;
    end

    // Beat buffer behind the pins, head in entry 0
    reg  [1:0]  beat_count;
    reg  [65:0] beat_0;
    reg  [65:0] beat_1;
    reg  [65:0] beat_2;
    wire [65:0] pin_beat;
    wire        head_valid;
    wire        head_last;
    wire        head_dest;
    wire [63:0] head_data;
    wire        pop;
    wire [1:0]  kept_count;
    wire [1:0]  beat_count_next;
    wire        shift_1;
    wire        shift_2;
    wire        beat_0_load;
    wire        beat_1_load;
    wire        beat_2_load;
    wire        beat_0_clk;
    wire        beat_1_clk;
    wire        beat_2_clk;

    assign pin_beat = {pin_last, pin_dest, pin_data};
    assign head_valid = beat_count != 2'd0;
    assign head_last = beat_0[65];
    assign head_dest = beat_0[64];
    assign head_data = beat_0[63:0];

    assign kept_count = beat_count - {1'b0, pop};
    assign beat_count_next = kept_count + {1'b0, pin_valid};
    assign shift_1 = pop & (beat_count >= 2'd2);
    assign shift_2 = pop & (beat_count == 2'd3);
    assign beat_0_load = shift_1 | (pin_valid & (kept_count == 2'd0));
    assign beat_1_load = shift_2 | (pin_valid & (kept_count == 2'd1));
    assign beat_2_load = pin_valid & (kept_count == 2'd2);

    ulc_clock_gate u_beat_0_gate (
        .clk         (clk),
        .enable      (beat_0_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_0_clk)
    );

    ulc_clock_gate u_beat_1_gate (
        .clk         (clk),
        .enable      (beat_1_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_1_clk)
    );

    ulc_clock_gate u_beat_2_gate (
        .clk         (clk),
        .enable      (beat_2_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_2_clk)
    );

    // Select entry sources from the fill level alone, so that the pop decision
    // drives only the clock gate enables and not the 66-bit multiplexers
    always @(posedge beat_0_clk) begin
        if (!rst_n) begin
            beat_0 <= 66'd0;
        end else if (beat_count >= 2'd2) begin
            beat_0 <= beat_1;
        end else begin
            beat_0 <= pin_beat;
        end
    end

    always @(posedge beat_1_clk) begin
        if (beat_count == 2'd3) begin
            beat_1 <= beat_2;
        end else begin
            beat_1 <= pin_beat;
        end
    end

    always @(posedge beat_2_clk) begin
        beat_2 <= pin_beat;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 2'd0;
        end else begin
            beat_count <= beat_count_next;
        end
    end

    // Raise TREADY only when a beat in flight still fits.
    // Any cycle with TREADY high may bring one more beat, so the last value of
    // TREADY stands in for the pin register of the next cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            s_desc_tready <= 1'b0;
        end else begin
            s_desc_tready <= cfg_enable
                           & ((beat_count_next <= 2'd1)
                              | ((beat_count_next == 2'd2) & ~s_desc_tready));
        end
    end

    // Packet state
    reg  [1:0] mode;
    reg  [5:0] beat_index;
    reg  [4:0] weight_set;
    reg  [31:0] set_loading;
    reg  [6:0] set_count [0:31];
    reg  [31:0] set_busy;

    // Descriptor check stage
    reg         check_valid;
    reg  [1:0]  check_slot;
    reg  [3:0]  check_symbol;
    reg  [9:0]  check_offset;
    reg  [6:0]  check_count;
    reg  [2:0]  check_layers;
    reg  [4:0]  check_set;
    reg         check_fields_ok;
    wire        check_advance;
    wire        check_ok;
    wire [7:0]  check_end;

    // Head beat decode
    wire       in_drop;
    wire       in_desc;
    wire       in_header;
    wire       in_weight;
    wire [4:0] header_set;
    wire       header_hold;
    wire       row_free;
    wire       check_free;
    wire       header_take;
    wire       weight_take;
    wire       weight_odd;
    wire       weight_final;
    wire       length_error;

    assign in_drop = head_valid & (mode == MODE_DROP);
    assign in_desc = head_valid & (mode == MODE_IDLE) & ~head_dest;
    assign in_header = head_valid & (mode == MODE_IDLE) & head_dest;
    assign in_weight = head_valid & (mode == MODE_WEIGHT);

    // Hold a header while any descriptor on its way names the loaded set, and
    // while the set's previous packet is still being written, because its late
    // loaded report would otherwise mark the new packet loaded. A set that is
    // neither loaded nor loading is never read, so its header is taken even
    // while descriptors wait for it, to avoid a deadlock after a failed load.
    assign header_set = head_data[4:0];
    assign header_hold = set_loading[header_set]
                       | (set_loaded[header_set]
                          & (set_busy[header_set]
                             | (check_valid & (check_set == header_set))
                             | (desc_valid & (desc_data[4:0] == header_set))));

    assign row_free = ~row_valid | row_ready;
    assign check_advance = check_valid & (~desc_valid | desc_ready);
    assign check_free = ~check_valid | check_advance;

    assign header_take = in_header & ~header_hold;
    assign weight_take = in_weight & row_free;
    assign weight_odd = beat_index[0];
    assign weight_final = beat_index == 6'd63;
    assign length_error = (header_take & head_last)
                        | (weight_take & head_last & ~weight_final)
                        | (weight_take & ~head_last & weight_final);

    assign pop = in_drop
               | (in_desc & check_free)
               | header_take
               | weight_take;

    always @(posedge clk) begin
        if (!rst_n) begin
            mode <= MODE_DROP;
        end else if (in_drop & head_last) begin
            mode <= MODE_IDLE;
        end else if (header_take & ~head_last) begin
            mode <= MODE_WEIGHT;
        end else if (weight_take & head_last) begin
            mode <= MODE_IDLE;
        end else if (weight_take & weight_final) begin
            mode <= MODE_DROP;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_index <= 6'd0;
            weight_set <= 5'd0;
        end else if (header_take) begin
            beat_index <= 6'd0;
            weight_set <= header_set;
        end else if (weight_take) begin
            beat_index <= beat_index + 6'd1;
        end
    end

    // Row assembly register
    reg  [63:0] row_low;
    reg  [63:0] row_high;
    wire row_low_load;
    wire row_high_load;
    wire row_low_clk;
    wire row_high_clk;

    assign row_low_load = weight_take & ~weight_odd;
    assign row_high_load = weight_take & weight_odd;

    ulc_clock_gate u_row_low_gate (
        .clk         (clk),
        .enable      (row_low_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_low_clk)
    );

    ulc_clock_gate u_row_high_gate (
        .clk         (clk),
        .enable      (row_high_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_high_clk)
    );

    always @(posedge row_low_clk) begin
        row_low <= head_data;
    end

    always @(posedge row_high_clk) begin
        row_high <= head_data;
    end

    assign row_data = {row_high, row_low};

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_set <= 5'd0;
            row_ant <= 5'd0;
            row_last <= 1'b0;
        end else if (row_high_load) begin
            row_valid <= 1'b1;
            row_set <= weight_set;
            row_ant <= beat_index[5:1];
            row_last <= weight_final & head_last;
        end else if (row_ready) begin
            row_valid <= 1'b0;
        end
    end

    // Loaded and loading flags
    integer flag_set;
    integer event_set;
    integer count_set;
    integer busy_set;

    always @(posedge clk) begin
        for (flag_set = 0; flag_set < 32; flag_set = flag_set + 1) begin
            if (!rst_n) begin
                set_loaded[flag_set] <= 1'b0;
                set_loading[flag_set] <= 1'b0;
            end else if (header_take & (header_set == flag_set[4:0])) begin
                set_loaded[flag_set] <= 1'b0;
                set_loading[flag_set] <= ~head_last;
            end else if (weight_take & length_error & (weight_set == flag_set[4:0])) begin
                set_loading[flag_set] <= 1'b0;
            end else if (loaded_valid & (loaded_set == flag_set[4:0])) begin
                set_loaded[flag_set] <= 1'b1;
                set_loading[flag_set] <= 1'b0;
            end
        end
    end

    // Count queued and active descriptors
    reg [31:0] set_queued;
    reg [31:0] set_retired;

    always @(*) begin
        for (event_set = 0; event_set < 32; event_set = event_set + 1) begin
            set_queued[event_set] = desc_valid & desc_ready & (desc_data[4:0] == event_set[4:0]);
            set_retired[event_set] = retire_valid & (retire_set == event_set[4:0]);
        end
    end

    always @(posedge clk) begin
        for (count_set = 0; count_set < 32; count_set = count_set + 1) begin
            if (!rst_n) begin
                set_count[count_set] <= 7'd0;
            end else if (set_queued[count_set] & ~set_retired[count_set]) begin
                set_count[count_set] <= set_count[count_set] + 7'd1;
            end else if (set_retired[count_set] & ~set_queued[count_set]) begin
                set_count[count_set] <= set_count[count_set] - 7'd1;
            end
        end
    end

    always @(*) begin
        for (busy_set = 0; busy_set < 32; busy_set = busy_set + 1) begin
            set_busy[busy_set] = set_count[busy_set] != 7'd0;
        end
    end

    // Descriptor field checks
    wire [8:0] field_start;
    wire [6:0] field_count;
    wire [3:0] field_symbol;
    wire [2:0] field_layers;
    wire [4:0] field_set;
    wire       fields_ok;
    wire       check_load;
    wire       check_clk;

    assign field_start = head_data[8:0];
    assign field_count = head_data[15:9];
    assign field_symbol = head_data[19:16];
    assign field_layers = head_data[22:20];
    assign field_set = head_data[27:23];
    assign fields_ok = head_last
                     & (field_symbol <= 4'd13)
                     & (field_count != 7'd0)
                     & (field_layers != 3'd0)
                     & (field_layers <= 3'd4)
                     & (set_loaded[field_set] | set_loading[field_set]);
    assign check_load = in_desc & check_free;

    ulc_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (check_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    always @(posedge check_clk) begin
        if (!rst_n) begin
            check_fields_ok <= 1'b0;
            check_set <= 5'd0;
        end else begin
            check_fields_ok <= fields_ok;
            check_set <= field_set;
        end
    end

    always @(posedge check_clk) begin
        check_slot <= head_data[29:28];
        check_symbol <= field_symbol;
        check_offset <= {1'b0, field_start} - {1'b0, cfg_first_prb};
        check_count <= field_count;
        check_layers <= field_layers;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else if (check_load) begin
            check_valid <= 1'b1;
        end else if (check_advance) begin
            check_valid <= 1'b0;
        end
    end

    // Range checks against the instance share
    assign check_end = {1'b0, check_offset[6:0]} + {1'b0, check_count};
    assign check_ok = check_fields_ok
                    & ~check_offset[9]
                    & (check_offset[8:0] <= 9'd90)
                    & (check_end <= 8'd91);

    // Descriptor output register
    wire desc_load;
    wire desc_clk;

    assign desc_load = check_advance & check_ok;

    ulc_clock_gate u_desc_gate (
        .clk         (clk),
        .enable      (desc_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
    );

    always @(posedge desc_clk) begin
        if (!rst_n) begin
            desc_data <= 28'd0;
        end else begin
            desc_data <= {check_slot, check_symbol, check_offset[6:0], check_count, check_layers, check_set};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
        end else if (desc_load) begin
            desc_valid <= 1'b1;
        end else if (desc_ready) begin
            desc_valid <= 1'b0;
        end
    end

    // Events
    always @(posedge clk) begin
        if (!rst_n) begin
            ev_set_conflict <= 1'b0;
            ev_desc_error <= 1'b0;
            ev_weight_length <= 1'b0;
        end else begin
            ev_set_conflict <= in_header & header_hold;
            ev_desc_error <= check_advance & ~check_ok;
            ev_weight_length <= length_error;
        end
    end

endmodule
