// Descriptor queue and PRB scheduler

module ulc_scheduler #(
    parameter LANES = 6
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             cfg_enable,

    input  wire             desc_valid,
    input  wire [27:0]      desc_data,
    output reg              desc_ready,
    output reg  [6:0]       queue_level,
    output wire             desc_active,
    input  wire [31:0]      set_loaded,
    output reg              retire_valid,
    output reg  [4:0]       retire_set,

    output wire             head_valid,
    output wire [12:0]      head_pos,
    input  wire             head_ready,
    input  wire [2:0]       head_slot,
    input  wire             head_skip,
    output reg              take_valid,
    output reg  [2:0]       take_slot,

    output reg              rd_valid,
    output reg  [2:0]       rd_slot,
    output reg  [4:0]       rd_ant,
    output reg  [3:0]       rd_sc_lo,
    output reg  [2:0]       rd_sc_mask,
    output reg              rd_release,
    output reg              wt_rd_valid,
    output reg  [4:0]       wt_rd_set,
    output reg  [4:0]       wt_rd_ant,

    output reg              lane_valid,
    output reg              lane_first,
    output reg              lane_last,
    output reg  [3:0]       lane_round,
    output reg  [LANES-1:0] lane_en,

    input  wire [1:0]       half_free,
    output reg              prb_valid,
    output reg              prb_half,
    output reg  [1:0]       prb_slot,
    output reg  [3:0]       prb_symbol,
    output reg  [6:0]       prb_index,
    output reg  [2:0]       prb_layers,
    output reg              rnd_valid,
    output reg              rnd_half,
    output reg  [3:0]       rnd_round,
    output reg              rnd_last,
    output reg  [LANES-1:0] rnd_lane_en,

    output reg              ev_prb_done,
    output reg              ev_set_stall,
    output reg              ev_output_stall,
    output reg              ev_prb_skip
);

    localparam ROUNDS = (48 + LANES - 1) / LANES;
    localparam [3:0] PENULTIMATE = ROUNDS[3:0] - 4'd2;
    localparam [6:0] SPAN = LANES - 1;
    localparam [5:0] STRIDE = LANES;

    // Subcarrier mask of a round from its first output slot
    function automatic [2:0] round_mask;
        input [5:0] base;
        reg   [6:0] last_slot;
        reg   [3:0] high;
        reg   [3:0] low;
        begin
            last_slot = {1'b0, base} + SPAN;
            low = base[5:2];
            if (last_slot[6:2] > 5'd11) begin
                high = 4'd11;
            end else begin
                high = last_slot[5:2];
            end
            case (high - low)
                4'd0:    round_mask = 3'b001;
                4'd1:    round_mask = 3'b011;
                default: round_mask = 3'b111;
            endcase
        end
    endfunction

    // Lane enables of a round from its first output slot
    function automatic [LANES-1:0] round_lanes;
        input [5:0] base;
        input [2:0] layers;
        integer     lane;
        reg   [6:0] slot;
        begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                slot = {1'b0, base} + lane[6:0];
                round_lanes[lane] = (slot < 7'd48) & ({1'b0, slot[1:0]} < layers);
            end
        end
    endfunction

    // Ring index of a descriptor's first PRB
    function automatic [12:0] ring_index;
        input [1:0] slot;
        input [3:0] symbol;
        input [6:0] prb;
        reg   [12:0] slot_base;
        reg   [12:0] symbol_base;
        begin
            case (slot)
                2'd0:    slot_base = 13'd0;
                2'd1:    slot_base = 13'd1274;
                2'd2:    slot_base = 13'd2548;
                default: slot_base = 13'd3822;
            endcase
            case (symbol)
                4'd0:    symbol_base = 13'd0;
                4'd1:    symbol_base = 13'd91;
                4'd2:    symbol_base = 13'd182;
                4'd3:    symbol_base = 13'd273;
                4'd4:    symbol_base = 13'd364;
                4'd5:    symbol_base = 13'd455;
                4'd6:    symbol_base = 13'd546;
                4'd7:    symbol_base = 13'd637;
                4'd8:    symbol_base = 13'd728;
                4'd9:    symbol_base = 13'd819;
                4'd10:   symbol_base = 13'd910;
                4'd11:   symbol_base = 13'd1001;
                4'd12:   symbol_base = 13'd1092;
                default: symbol_base = 13'd1183;
            endcase
            ring_index = slot_base + symbol_base + {6'd0, prb};
        end
    endfunction

    // Queue write stage at the register file pins
    wire        push;
    reg         write_valid;
    reg  [5:0]  write_addr;
    reg  [40:0] write_entry;
    wire        write_clk;

    assign push = desc_valid & desc_ready;

    ulc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (push | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_entry <= {ring_index(desc_data[27:26], desc_data[25:22], desc_data[21:15]), desc_data};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_addr <= 6'd0;
        end else begin
            write_valid <= push;
            if (write_valid) begin
                write_addr <= write_addr + 6'd1;
            end
        end
    end

    // Count descriptors from queueing to retirement
    wire [6:0] level_next;

    assign level_next = queue_level + {6'd0, push} - {6'd0, retire_valid};

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_level <= 7'd0;
            desc_ready <= 1'b0;
        end else begin
            queue_level <= level_next;
            desc_ready <= level_next != 7'd64;
        end
    end

    // Prefetch the next descriptor
    // An entry is read no earlier than the cycle after its write, because a
    // read and a write of one entry at the same edge give no defined data.
    reg  [6:0]  stored;
    reg         read_enable;
    reg  [5:0]  read_addr;
    reg         read_arrive;
    reg         next_valid;
    reg  [40:0] next_entry;
    wire [63:0] read_data;
    wire        read_request;
    wire        head_load;
    wire        next_clk;

    assign read_request = (stored != 7'd0)
                        & ~read_enable
                        & ~read_arrive
                        & (~next_valid | head_load);

    ulc_regfile_64x64 u_queue (
        .clk   (clk),
        .wen   (write_valid),
        .waddr (write_addr),
        .wdata ({23'd0, write_entry}),
        .ren   (read_enable),
        .raddr (read_addr),
        .rdata (read_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            stored <= 7'd0;
            read_enable <= 1'b0;
            read_addr <= 6'd0;
            read_arrive <= 1'b0;
        end else begin
            stored <= stored + {6'd0, write_valid} - {6'd0, read_request};
            read_enable <= read_request;
            read_arrive <= read_enable;
            if (read_enable) begin
                read_addr <= read_addr + 6'd1;
            end
        end
    end

    ulc_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (read_arrive | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always @(posedge next_clk) begin
        next_entry <= read_data[40:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
        end else if (read_arrive) begin
            next_valid <= 1'b1;
        end else if (head_load) begin
            next_valid <= 1'b0;
        end
    end

    // Head descriptor
    reg         head_present;
    reg  [4:0]  head_set;
    reg  [2:0]  head_layers;
    reg  [1:0]  head_frame_slot;
    reg  [3:0]  head_symbol;
    reg  [6:0]  head_prb;
    reg  [6:0]  head_left;
    reg         head_last;
    reg  [12:0] head_ring;
    reg  [1:0]  head_wait;
    wire        head_advance;
    wire        head_finish;
    wire        head_change;
    wire        head_clk;
    reg         skip;

    assign head_advance = take_valid | skip;
    assign head_finish = head_advance & head_last;
    assign head_load = next_valid & (~head_present | head_finish);
    assign head_change = head_load | head_advance;
    assign head_valid = head_present;
    assign head_pos = head_ring;

    ulc_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_change | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (!rst_n) begin
            head_set <= 5'd0;
            head_layers <= 3'd0;
            head_frame_slot <= 2'd0;
            head_symbol <= 4'd0;
            head_prb <= 7'd0;
            head_left <= 7'd0;
            head_last <= 1'b0;
            head_ring <= 13'd0;
        end else if (head_load) begin
            head_set <= next_entry[4:0];
            head_layers <= next_entry[7:5];
            head_left <= next_entry[14:8];
            head_last <= next_entry[14:8] == 7'd1;
            head_prb <= next_entry[21:15];
            head_symbol <= next_entry[25:22];
            head_frame_slot <= next_entry[27:26];
            head_ring <= next_entry[40:28];
        end else begin
            head_left <= head_left - 7'd1;
            head_last <= head_left == 7'd2;
            head_prb <= head_prb + 7'd1;
            head_ring <= head_ring + 13'd1;
        end
    end

    // Wait two cycles after every head change for the staging lookup
    always @(posedge clk) begin
        if (!rst_n) begin
            head_present <= 1'b0;
            head_wait <= 2'd0;
        end else begin
            if (head_load) begin
                head_present <= 1'b1;
            end else if (head_finish) begin
                head_present <= 1'b0;
            end
            if (head_change) begin
                head_wait <= 2'd2;
            end else if (head_wait != 2'd0) begin
                head_wait <= head_wait - 2'd1;
            end
        end
    end

    // Issue state
    reg  [3:0]       issue_round;
    reg  [5:0]       issue_base;
    reg              issue_last_round;
    reg              issue_half;
    reg  [2:0]       issue_layers;
    reg  [LANES-1:0] issue_lanes;

    // Issue and skip decisions
    reg  next_half;
    reg  issue_same;
    reg  retire_pending;
    reg  [4:0] retire_pending_set;
    wire head_usable;
    wire issue_free;
    wire set_ok;
    wire half_ok;
    wire head_complete;
    wire take;
    wire retire_fire;
    wire retire_coming;
    wire skip_decide;
    wire skip_issuing;

    assign head_usable = head_present & (head_wait == 2'd0) & ~take_valid & ~skip;
    assign issue_free = ~rd_valid | rd_release;
    assign set_ok = set_loaded[head_set];
    assign half_ok = half_free[next_half];
    assign head_complete = head_usable & head_ready & cfg_enable & issue_free;
    assign take = head_complete & set_ok & half_ok;
    assign retire_fire = retire_pending & rd_release;
    assign retire_coming = retire_pending & rd_valid & ~rd_release & issue_last_round & (rd_ant == 5'd30);

    // Hold a skip for one cycle when its retirement would meet a pending one
    assign skip_decide = head_usable & head_skip & ~head_ready & ~retire_coming;
    assign skip_issuing = issue_same & rd_valid & ~rd_release;

    always @(posedge clk) begin
        if (!rst_n) begin
            skip <= 1'b0;
        end else begin
            skip <= skip_decide;
        end
    end

    // Retire a descriptor after its last weight read
    always @(posedge clk) begin
        if (!rst_n) begin
            retire_valid <= 1'b0;
            retire_set <= 5'd0;
            retire_pending <= 1'b0;
            retire_pending_set <= 5'd0;
            issue_same <= 1'b0;
        end else begin
            retire_valid <= retire_fire | (skip & head_last & ~skip_issuing);
            if (retire_fire) begin
                retire_set <= retire_pending_set;
            end else begin
                retire_set <= head_set;
            end

            if ((take_valid | skip) & head_last & (take_valid | skip_issuing)) begin
                retire_pending <= 1'b1;
                retire_pending_set <= head_set;
            end else if (retire_fire) begin
                retire_pending <= 1'b0;
            end

            if (take_valid) begin
                issue_same <= ~head_last;
            end else if (skip & head_last) begin
                issue_same <= 1'b0;
            end else if (rd_release) begin
                issue_same <= 1'b0;
            end
        end
    end

    assign desc_active = head_present | retire_pending;

    // PRB record
    wire record_clk;

    ulc_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        if (!rst_n) begin
            prb_half <= 1'b0;
            prb_slot <= 2'd0;
            prb_symbol <= 4'd0;
            prb_index <= 7'd0;
            prb_layers <= 3'd0;
            take_slot <= 3'd0;
        end else begin
            prb_half <= next_half;
            prb_slot <= head_frame_slot;
            prb_symbol <= head_symbol;
            prb_index <= head_prb;
            prb_layers <= head_layers;
            take_slot <= head_slot;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            take_valid <= 1'b0;
            prb_valid <= 1'b0;
            next_half <= 1'b0;
        end else begin
            take_valid <= take;
            prb_valid <= take;
            if (take) begin
                next_half <= ~next_half;
            end
        end
    end

    // Issue counters
    wire             round_end;
    wire             round_change;
    wire [5:0]       base_next;
    wire             round_clk;

    assign round_end = rd_valid & ~rd_release & (rd_ant == 5'd31);
    assign round_change = take | round_end;
    assign base_next = issue_base + STRIDE;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_ant <= 5'd0;
            rd_release <= 1'b0;
            wt_rd_valid <= 1'b0;
            wt_rd_ant <= 5'd0;
        end else if (take) begin
            rd_valid <= 1'b1;
            rd_ant <= 5'd0;
            rd_release <= 1'b0;
            wt_rd_valid <= 1'b1;
            wt_rd_ant <= 5'd0;
        end else if (rd_release) begin
            rd_valid <= 1'b0;
            rd_release <= 1'b0;
            wt_rd_valid <= 1'b0;
        end else if (rd_valid) begin
            rd_ant <= rd_ant + 5'd1;
            rd_release <= issue_last_round & (rd_ant == 5'd30);
            wt_rd_ant <= wt_rd_ant + 5'd1;
        end
    end

    ulc_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (round_change | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    always @(posedge round_clk) begin
        if (!rst_n) begin
            issue_round <= 4'd0;
            issue_base <= 6'd0;
            issue_last_round <= 1'b0;
            issue_lanes <= {LANES{1'b0}};
            rd_sc_lo <= 4'd0;
            rd_sc_mask <= 3'd0;
        end else if (take) begin
            issue_round <= 4'd0;
            issue_base <= 6'd0;
            issue_last_round <= 1'b0;
            issue_lanes <= round_lanes(6'd0, head_layers);
            rd_sc_lo <= 4'd0;
            rd_sc_mask <= round_mask(6'd0);
        end else begin
            issue_round <= issue_round + 4'd1;
            issue_base <= base_next;
            issue_last_round <= issue_round == PENULTIMATE;
            issue_lanes <= round_lanes(base_next, issue_layers);
            rd_sc_lo <= base_next[5:2];
            rd_sc_mask <= round_mask(base_next);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_slot <= 3'd0;
            wt_rd_set <= 5'd0;
            issue_layers <= 3'd0;
            issue_half <= 1'b0;
        end else if (take) begin
            rd_slot <= head_slot;
            wt_rd_set <= head_set;
            issue_layers <= head_layers;
            issue_half <= next_half;
        end
    end

    // Lane token, offsets 1 to 4
    reg [2:0]       token_valid;
    reg [2:0]       token_first;
    reg [2:0]       token_last;
    reg [3:0]       token_round [0:2];
    reg [LANES-1:0] token_lanes [0:2];
    reg [3:0]       token_half;
    reg [3:0]       token_final;
    integer         stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            token_valid <= 3'd0;
            token_first <= 3'd0;
            token_last <= 3'd0;
            token_half <= 4'd0;
            token_final <= 4'd0;
            lane_valid <= 1'b0;
            lane_first <= 1'b0;
            lane_last <= 1'b0;
        end else begin
            token_valid <= {token_valid[1:0], rd_valid};
            token_first <= {token_first[1:0], rd_valid & (rd_ant == 5'd0)};
            token_last <= {token_last[1:0], rd_valid & (rd_ant == 5'd31)};
            token_half <= {token_half[2:0], issue_half};
            token_final <= {token_final[2:0], issue_last_round};
            lane_valid <= token_valid[2];
            lane_first <= token_first[2];
            lane_last <= token_last[2];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (stage = 0; stage < 3; stage = stage + 1) begin
                token_round[stage] <= 4'd0;
                token_lanes[stage] <= {LANES{1'b0}};
            end
            lane_round <= 4'd0;
            lane_en <= {LANES{1'b0}};
        end else begin
            token_round[0] <= issue_round;
            token_lanes[0] <= issue_lanes;
            for (stage = 1; stage < 3; stage = stage + 1) begin
                token_round[stage] <= token_round[stage - 1];
                token_lanes[stage] <= token_lanes[stage - 1];
            end
            lane_round <= token_round[2];
            lane_en <= token_lanes[2];
        end
    end

    // Round record, offset 9 after antenna 31
    reg [3:0] round_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            round_delay <= 4'd0;
            rnd_valid <= 1'b0;
        end else begin
            round_delay <= {round_delay[2:0], lane_valid & lane_last};
            rnd_valid <= round_delay[3];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rnd_half <= 1'b0;
            rnd_round <= 4'd0;
            rnd_last <= 1'b0;
            rnd_lane_en <= {LANES{1'b0}};
        end else if (lane_valid & lane_last) begin
            rnd_half <= token_half[3];
            rnd_round <= lane_round;
            rnd_last <= token_final[3];
            rnd_lane_en <= lane_en;
        end
    end

    // Events
    always @(posedge clk) begin
        if (!rst_n) begin
            ev_prb_done <= 1'b0;
            ev_set_stall <= 1'b0;
            ev_output_stall <= 1'b0;
            ev_prb_skip <= 1'b0;
        end else begin
            ev_prb_done <= take;
            ev_set_stall <= head_complete & ~set_ok;
            ev_output_stall <= head_complete & set_ok & ~half_ok;
            ev_prb_skip <= skip_decide;
        end
    end

endmodule
