// Sample staging

module ulc_sample_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_enable,

    input  wire [127:0] s_sample_tdata,
    input  wire [15:0]  s_sample_tuser,
    input  wire         s_sample_tlast,
    input  wire         s_sample_tvalid,
    output reg          s_sample_tready,

    input  wire         head_valid,
    input  wire [12:0]  head_pos,
    output reg          head_ready,
    output reg  [2:0]   head_slot,
    output reg          head_skip,
    input  wire         take_valid,
    input  wire [2:0]   take_slot,

    input  wire         rd_valid,
    input  wire [2:0]   rd_slot,
    input  wire [4:0]   rd_ant,
    input  wire [3:0]   rd_sc_lo,
    input  wire [2:0]   rd_sc_mask,
    input  wire         rd_release,
    output reg  [95:0]  samp_data,

    output reg  [4:0]   slot_held,
    output reg          ev_sample_length
);

    localparam [1:0]  SLOT_FREE = 2'd0;
    localparam [1:0]  SLOT_FILLING = 2'd1;
    localparam [1:0]  SLOT_COMPLETE = 2'd2;
    localparam [1:0]  SLOT_ACTIVE = 2'd3;
    localparam [12:0] HALF_RING = 13'd2548;
    localparam        ENTRY_BITS = 145;

    // Position in the half ring behind the head, [low, high) with wrap
    function automatic behind_window;
        input [12:0] pos;
        input [12:0] low;
        input [12:0] high;
        input        wrap;
        begin
            if (wrap) begin
                behind_window = (pos >= low) | (pos < high);
            end else begin
                behind_window = (pos >= low) & (pos < high);
            end
        end
    endfunction

    // First word of a staging slot, 48 x slot
    function automatic [7:0] slot_base;
        input [2:0] slot;
        begin
            slot_base = {slot, 5'd0} + {slot, 4'd0};
        end
    endfunction

    function automatic [2:0] slot_index;
        input [4:0] onehot;
        begin
            slot_index[0] = onehot[1] | onehot[3];
            slot_index[1] = onehot[2] | onehot[3];
            slot_index[2] = onehot[4];
        end
    endfunction

    // Pin registers
    wire         pin_load;
    wire         pin_clk;
    reg          pin_valid;
    reg  [127:0] pin_data;
    reg  [15:0]  pin_user;
    reg          pin_last;

    assign pin_load = s_sample_tvalid & s_sample_tready;

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= pin_load;
        end
    end

    ulc_clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (pin_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
    );

    always @(posedge pin_clk) begin
        pin_data <= s_sample_tdata;
        pin_user <= s_sample_tuser;
        pin_last <= s_sample_tlast;
    end

    // Ring index, slot x 1274 + symbol x 91 + PRB
    wire [12:0] slot_term;
    wire [12:0] symbol_term;
    wire [12:0] pin_pos;

    assign slot_term = {pin_user[15:14], 10'd0} + {pin_user[15:14], 8'd0}
                     - {pin_user[15:14], 2'd0} - {pin_user[15:14], 1'b0};
    assign symbol_term = {pin_user[13:10], 6'd0} + {pin_user[13:10], 4'd0} + {pin_user[13:10], 3'd0}
                       + {pin_user[13:10], 1'b0} + pin_user[13:10];
    assign pin_pos = slot_term + symbol_term + pin_user[9:3];

    // Input FIFO behind the pin registers. Beats always pass through it, with
    // their ring index computed on the way in, so a third entry is needed to
    // keep one beat a cycle behind the registered TREADY.
    wire [ENTRY_BITS-1:0]   pin_entry;
    wire [3*ENTRY_BITS-1:0] fifo_masked;
    wire [ENTRY_BITS-1:0]   fifo_out;
    reg  [1:0]              fifo_count;
    reg  [2:0]              fifo_write_ptr;
    reg  [2:0]              fifo_read_ptr;
    wire                    fifo_pop;

    assign pin_entry = {pin_pos, pin_last, pin_user[2:0], pin_data};

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : gen_fifo
            wire                  entry_clk;
            reg  [ENTRY_BITS-1:0] entry_q;

            ulc_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((pin_valid & fifo_write_ptr[entry]) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= pin_entry;
            end

            assign fifo_masked[entry*ENTRY_BITS +: ENTRY_BITS] = entry_q & {ENTRY_BITS{fifo_read_ptr[entry]}};
        end
    endgenerate

    assign fifo_out = fifo_masked[0 +: ENTRY_BITS]
                    | fifo_masked[ENTRY_BITS +: ENTRY_BITS]
                    | fifo_masked[2*ENTRY_BITS +: ENTRY_BITS];

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_count <= 2'd0;
            fifo_write_ptr <= 3'b001;
            fifo_read_ptr <= 3'b001;
        end else begin
            fifo_count <= fifo_count + pin_valid - fifo_pop;
            if (pin_valid) begin
                fifo_write_ptr <= {fifo_write_ptr[1:0], fifo_write_ptr[2]};
            end
            if (fifo_pop) begin
                fifo_read_ptr <= {fifo_read_ptr[1:0], fifo_read_ptr[2]};
            end
        end
    end

    // Registered TREADY, low unless the FIFO can take every beat still in flight
    wire [2:0] count_next;
    wire [2:0] fill_next;

    assign count_next = fifo_count + pin_valid - fifo_pop;
    assign fill_next = count_next + pin_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            s_sample_tready <= 1'b0;
        end else begin
            s_sample_tready <= cfg_enable & (fill_next <= 3'd2);
        end
    end

    // Head position window
    reg         head_valid_q;
    reg  [12:0] head_q;
    reg  [12:0] window_low;
    reg         window_wrap;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
        end else begin
            head_valid_q <= head_valid;
        end
    end

    always @(posedge clk) begin
        head_q <= head_pos;
        window_wrap <= head_pos < HALF_RING;
        if (head_pos < HALF_RING) begin
            window_low <= head_pos + HALF_RING;
        end else begin
            window_low <= head_pos - HALF_RING;
        end
    end

    // Head leaves its position
    wire head_moved;

    assign head_moved = head_valid_q & (~head_valid | (head_pos != head_q));

    // Beat at the FIFO output
    wire         beat_valid;
    wire [127:0] beat_data;
    wire [2:0]   beat_group;
    wire         beat_last;
    wire [12:0]  beat_pos;

    assign beat_valid = fifo_count != 2'd0;
    assign beat_data = fifo_out[127:0];
    assign beat_group = fifo_out[130:128];
    assign beat_last = fifo_out[131];
    assign beat_pos = fifo_out[144:132];

    // Group and slot state
    reg  [31:0]  group_count;
    reg  [7:0]   group_drop;
    reg  [7:0]   group_write;
    reg  [23:0]  group_slot;
    reg  [7:0]   group_started;
    reg  [103:0] group_last_pos;

    reg  [9:0]   slot_state;
    reg  [64:0]  slot_tag;
    reg  [39:0]  slot_done;
    reg  [4:0]   slot_behind;
    reg  [4:0]   slot_fresh;
    reg  [4:0]   head_match;

    reg          release_q;
    reg  [2:0]   release_slot;

    reg          w_valid;
    reg  [2:0]   w_slot;

    reg  [4:0]   slot_free;
    reg  [4:0]   slot_filling;
    reg  [4:0]   slot_complete;
    reg  [4:0]   slot_active;
    reg  [4:0]   slot_drop;
    reg  [4:0]   slot_take;
    reg  [4:0]   slot_release;
    reg  [4:0]   slot_finish;
    reg  [4:0]   beat_match;
    reg  [4:0]   beat_join;
    integer      x;

    // A slot completes one cycle after its last done bit, while its last beat
    // may still wait in the write stage. That beat waits one cycle at most,
    // because reads take banks only for even antennas, so it reaches the macro
    // at least two cycles before the first read that head_ready can start.
    always @* begin
        for (x = 0; x < 5; x = x + 1) begin
            slot_free[x] = slot_state[2*x +: 2] == SLOT_FREE;
            slot_filling[x] = slot_state[2*x +: 2] == SLOT_FILLING;
            slot_complete[x] = slot_state[2*x +: 2] == SLOT_COMPLETE;
            slot_active[x] = slot_state[2*x +: 2] == SLOT_ACTIVE;
            slot_take[x] = take_valid & (take_slot == x) & slot_complete[x];
            slot_drop[x] = slot_behind[x] & ~slot_fresh[x] & (slot_filling[x] | slot_complete[x]) & ~slot_take[x];
            slot_release[x] = release_q & (release_slot == x) & slot_active[x];
            slot_finish[x] = slot_filling[x] & (&slot_done[8*x +: 8]);
            beat_match[x] = ~slot_free[x] & (slot_tag[13*x +: 13] == beat_pos);
            // Never join a slot in its drop cycle. When head_valid falls in that
            // cycle the beat's own check passes, and the group would go on
            // writing into the slot after it belongs to a new position.
            beat_join[x] = beat_match[x] & slot_filling[x] & ~slot_done[8*x + beat_group] & ~slot_drop[x];
        end
    end

    // Lowest free slot
    wire [4:0] alloc_onehot;

    assign alloc_onehot[0] = slot_free[0];
    assign alloc_onehot[1] = slot_free[1] & ~slot_free[0];
    assign alloc_onehot[2] = slot_free[2] & ~|slot_free[1:0];
    assign alloc_onehot[3] = slot_free[3] & ~|slot_free[2:0];
    assign alloc_onehot[4] = slot_free[4] & ~|slot_free[3:0];

    // Decide the beat
    wire [3:0] beat_count;
    wire       beat_dropping;
    wire       beat_writing;
    wire [2:0] beat_group_slot;
    wire       beat_first;
    wire       beat_behind;
    wire       any_match;
    wire       any_free;
    wire       beat_new;
    wire       beat_stall;
    wire       beat_write;
    wire [2:0] beat_slot;
    wire       beat_end;
    wire       beat_complete;
    wire       beat_error;
    wire       w_go;
    wire       w_push;
    wire [4:0] slot_alloc;
    wire [4:0] slot_freed;

    assign beat_count = group_count[4*beat_group +: 4];
    assign beat_dropping = group_drop[beat_group];
    assign beat_writing = group_write[beat_group];
    assign beat_group_slot = group_slot[3*beat_group +: 3];
    assign beat_first = ~beat_dropping & (beat_count == 4'd0);
    assign beat_behind = head_valid_q & behind_window(beat_pos, window_low, head_q, window_wrap);
    assign any_match = |beat_match;
    assign any_free = |slot_free;
    assign beat_new = beat_first & ~beat_behind & ~any_match;
    assign beat_stall = beat_new & ~any_free;
    assign fifo_pop = beat_valid & ~beat_stall & (~w_valid | w_go);

    assign beat_write = beat_first ? (~beat_behind & (beat_new | (|beat_join)))
                                   : (~beat_dropping & beat_writing);
    assign beat_slot = ~beat_first ? beat_group_slot
                     : any_match ? slot_index(beat_match)
                     : slot_index(alloc_onehot);
    assign beat_end = beat_count == 4'd11;
    assign beat_complete = ~beat_dropping & beat_last & beat_end;
    assign beat_error = ~beat_dropping & (beat_last ^ beat_end);
    assign w_push = fifo_pop & beat_write;
    assign slot_alloc = alloc_onehot & {5{fifo_pop & beat_new}};
    assign slot_freed = slot_drop | slot_release;

    // Update group state. Each group is written at a constant index, because
    // a part-select at the beat's group becomes a negative shift in the
    // flattened netlist, which Verilator evaluates as zero.
    integer g;
    integer p;

    always @(posedge clk) begin
        if (!rst_n) begin
            group_count <= 32'd0;
            group_drop <= 8'hff;
            group_write <= 8'd0;
            group_slot <= 24'd0;
            group_started <= 8'd0;
        end else begin
            for (g = 0; g < 8; g = g + 1) begin
                // Stop writing into a slot that is being freed
                if (slot_freed[group_slot[3*g +: 3]]) begin
                    group_write[g] <= 1'b0;
                end

                if (fifo_pop & (beat_group == g)) begin
                    group_started[g] <= 1'b1;
                    if (beat_dropping) begin
                        if (beat_last) begin
                            group_drop[g] <= 1'b0;
                        end
                    end else begin
                        if (beat_last | beat_end) begin
                            group_count[4*g +: 4] <= 4'd0;
                        end else begin
                            group_count[4*g +: 4] <= beat_count + 4'd1;
                        end
                        if (beat_end & ~beat_last) begin
                            group_drop[g] <= 1'b1;
                        end
                        if (beat_first) begin
                            group_write[g] <= beat_write;
                            group_slot[3*g +: 3] <= beat_slot;
                        end
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (p = 0; p < 8; p = p + 1) begin
            if (fifo_pop & (beat_group == p)) begin
                group_last_pos[13*p +: 13] <= beat_pos;
            end
        end
    end

    // Update slot state
    integer s;
    integer t;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_state <= 10'd0;
            slot_behind <= 5'd0;
            slot_fresh <= 5'd0;
            release_q <= 1'b0;
        end else begin
            for (s = 0; s < 5; s = s + 1) begin
                if (slot_alloc[s]) begin
                    slot_state[2*s +: 2] <= SLOT_FILLING;
                end else if (slot_freed[s]) begin
                    slot_state[2*s +: 2] <= SLOT_FREE;
                end else if (slot_take[s]) begin
                    slot_state[2*s +: 2] <= SLOT_ACTIVE;
                end else if (slot_finish[s]) begin
                    slot_state[2*s +: 2] <= SLOT_COMPLETE;
                end
                // Count the slot that the head leaves as behind it. An issued slot is
                // active by then, so only a skipped one drops, even with no head left.
                slot_behind[s] <= (head_valid_q & behind_window(slot_tag[13*s +: 13], window_low, head_q, window_wrap))
                                | (head_match[s] & head_moved);
            end
            slot_fresh <= slot_alloc;
            release_q <= rd_valid & rd_release;
        end
    end

    always @(posedge clk) begin
        release_slot <= rd_slot;
        for (t = 0; t < 5; t = t + 1) begin
            if (slot_alloc[t]) begin
                slot_tag[13*t +: 13] <= beat_pos;
                slot_done[8*t +: 8] <= 8'd0;
            end else if (fifo_pop & beat_complete & beat_write & (beat_slot == t)) begin
                slot_done[8*t + beat_group] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_sample_length <= 1'b0;
            slot_held <= 5'd0;
        end else begin
            ev_sample_length <= fifo_pop & beat_error;
            slot_held <= ~slot_free;
        end
    end

    // Head PRB lookup and skip rule
    reg  [7:0] head_done;
    reg  [7:0] group_ahead;
    integer    y;
    integer    h;

    always @* begin
        for (y = 0; y < 5; y = y + 1) begin
            head_match[y] = ~slot_free[y] & (slot_tag[13*y +: 13] == head_q);
        end
        for (h = 0; h < 8; h = h + 1) begin
            head_done[h] = 1'b0;
            for (y = 0; y < 5; y = y + 1) begin
                head_done[h] = head_done[h] | (head_match[y] & slot_done[8*y + h]);
            end
            group_ahead[h] = group_started[h]
                           & ~behind_window(group_last_pos[13*h +: 13], window_low, head_q, window_wrap)
                           & (group_last_pos[13*h +: 13] != head_q);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_ready <= 1'b0;
            head_slot <= 3'd0;
            head_skip <= 1'b0;
        end else begin
            head_ready <= head_valid_q & |(head_match & slot_complete);
            head_slot <= slot_index(head_match);
            head_skip <= head_valid_q & |(group_ahead & ~head_done);
        end
    end

    // Write stage, one beat waiting for its two banks
    wire         w_clk;
    reg  [3:0]   w_subcarrier;
    reg  [2:0]   w_group;
    reg  [127:0] w_data;
    wire [1:0]   w_bank_low;
    wire [1:0]   w_bank_high;
    wire [3:0]   w_banks;
    wire [7:0]   w_addr;
    reg  [3:0]   bank_read;
    wire [3:0]   bank_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
        end else if (w_push) begin
            w_valid <= 1'b1;
        end else if (w_go) begin
            w_valid <= 1'b0;
        end
    end

    ulc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (w_push | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (w_clk)
    );

    always @(posedge w_clk) begin
        w_slot <= beat_slot;
        w_subcarrier <= beat_count;
        w_group <= beat_group;
        w_data <= beat_data;
    end

    assign w_bank_low = w_subcarrier[1:0] + {w_group[0], 1'b0};
    assign w_bank_high = w_bank_low + 2'd1;
    assign w_banks = (4'b0001 << w_bank_low) | (4'b0001 << w_bank_high);
    assign w_addr = slot_base(w_slot) + {w_subcarrier, w_group[2:1]};
    assign w_go = w_valid & ~|(w_banks & bank_read);
    assign bank_write = w_banks & {4{w_go}};

    // Read requests of the issue cycle
    wire [3:0] rd_pair;
    wire [3:0] rd_mask;
    wire       rd_reads;
    reg  [1:0] read_offset;
    reg  [3:0] read_subcarrier;
    reg  [31:0] bank_read_addr;
    reg  [5:0] subcarrier_bank;
    integer    b;

    assign rd_pair = rd_ant[4:1];
    assign rd_mask = {1'b0, rd_sc_mask};
    assign rd_reads = rd_valid & ~rd_ant[0];

    always @* begin
        for (b = 0; b < 4; b = b + 1) begin
            read_offset = b - rd_sc_lo[1:0] - rd_pair[1:0];
            read_subcarrier = rd_sc_lo + read_offset;
            bank_read[b] = rd_reads & rd_mask[read_offset];
            bank_read_addr[8*b +: 8] = slot_base(rd_slot) + {read_subcarrier, rd_pair[3:2]};
        end
        for (b = 0; b < 3; b = b + 1) begin
            subcarrier_bank[2*b +: 2] = rd_sc_lo[1:0] + b + rd_pair[1:0];
        end
    end

    // Macro pin registers
    reg  [3:0]   bank_ce;
    reg  [3:0]   bank_we;
    reg  [31:0]  bank_addr;
    integer      a;
    wire [255:0] bank_wdata;
    wire [255:0] bank_rdata;
    wire [255:0] held_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_ce <= 4'd0;
            bank_we <= 4'd0;
        end else begin
            bank_ce <= bank_read | bank_write;
            bank_we <= bank_write;
        end
    end

    always @(posedge clk) begin
        for (a = 0; a < 4; a = a + 1) begin
            if (bank_read[a]) begin
                bank_addr[8*a +: 8] <= bank_read_addr[8*a +: 8];
            end else begin
                bank_addr[8*a +: 8] <= w_addr;
            end
        end
    end

    // Read pipeline to the sample registers
    reg        read_valid_1;
    reg        read_valid_2;
    reg        read_valid_3;
    reg  [3:0] read_bank_2;
    reg  [5:0] read_select_1;
    reg  [5:0] read_select_2;
    reg  [5:0] read_select_3;
    reg        read_odd_1;
    reg        read_odd_2;
    reg        read_odd_3;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            read_valid_3 <= 1'b0;
            read_bank_2 <= 4'd0;
        end else begin
            read_valid_1 <= rd_valid;
            read_valid_2 <= read_valid_1;
            read_valid_3 <= read_valid_2;
            read_bank_2 <= bank_ce & ~bank_we;
        end
    end

    always @(posedge clk) begin
        read_select_1 <= subcarrier_bank;
        read_select_2 <= read_select_1;
        read_select_3 <= read_select_2;
        read_odd_1 <= rd_ant[0];
        read_odd_2 <= read_odd_1;
        read_odd_3 <= read_odd_2;
    end

    // Bank write data and held read data
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
            wire        write_clk;
            wire        read_clk;
            reg  [63:0] write_word;
            reg  [63:0] read_word;

            ulc_clock_gate u_write_word_gate (
                .clk         (clk),
                .enable      (bank_write[bank] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (write_clk)
            );

            always @(posedge write_clk) begin
                if (w_bank_low == bank) begin
                    write_word <= w_data[63:0];
                end else begin
                    write_word <= w_data[127:64];
                end
            end

            ulc_clock_gate u_read_word_gate (
                .clk         (clk),
                .enable      (read_bank_2[bank] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk) begin
                read_word <= bank_rdata[64*bank +: 64];
            end

            assign bank_wdata[64*bank +: 64] = write_word;
            assign held_data[64*bank +: 64] = read_word;
        end
    endgenerate

    ulc_sram_256x64 u_bank_0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (bank_wdata[63:0]),
        .rdata (bank_rdata[63:0])
    );

    ulc_sram_256x64 u_bank_1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (bank_wdata[127:64]),
        .rdata (bank_rdata[127:64])
    );

    ulc_sram_256x64 u_bank_2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (bank_wdata[191:128]),
        .rdata (bank_rdata[191:128])
    );

    ulc_sram_256x64 u_bank_3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (bank_wdata[255:192]),
        .rdata (bank_rdata[255:192])
    );

    // Sample select, lower half for even antennas and upper half for odd
    wire       samp_clk;
    reg [95:0] samp_next;
    reg [63:0] samp_word;
    integer    c;

    always @* begin
        for (c = 0; c < 3; c = c + 1) begin
            samp_word = held_data[64*read_select_3[2*c +: 2] +: 64];
            if (read_odd_3) begin
                samp_next[32*c +: 32] = samp_word[63:32];
            end else begin
                samp_next[32*c +: 32] = samp_word[31:0];
            end
        end
    end

    ulc_clock_gate u_samp_gate (
        .clk         (clk),
        .enable      (read_valid_3 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (samp_clk)
    );

    always @(posedge samp_clk) begin
        samp_data <= samp_next;
    end

endmodule
