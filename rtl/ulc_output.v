// Output buffer and layer stream

module ulc_output #(
    parameter LANES = 6
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                prb_valid,
    input  wire                prb_half,
    input  wire [1:0]          prb_slot,
    input  wire [3:0]          prb_symbol,
    input  wire [6:0]          prb_index,
    input  wire [2:0]          prb_layers,
    output reg  [1:0]          half_free,

    input  wire                rnd_valid,
    input  wire                rnd_half,
    input  wire [3:0]          rnd_round,
    input  wire                rnd_last,
    input  wire [LANES-1:0]    rnd_lane_en,
    input  wire [LANES*24-1:0] acc_i_all,
    input  wire [LANES*24-1:0] acc_q_all,

    output reg  [63:0]         m_layer_tdata,
    output reg  [14:0]         m_layer_tuser,
    output reg                 m_layer_tlast,
    output reg                 m_layer_tvalid,
    input  wire                m_layer_tready,

    output wire                out_sending
);

    // Symbol 15 with every other field zero marks the beat sent after reset.
    localparam [14:0] RESET_BEAT_USER = 15'h1E00;

    genvar half;
    genvar layer;
    genvar subcarrier;
    genvar beat;
    genvar lane;

    // PRB records, one per half
    wire [31:0] record_bits;

    generate
        for (half = 0; half < 2; half = half + 1) begin : gen_record
            wire       record_clk;
            reg [15:0] record;

            ulc_clock_gate u_gate_record (
                .clk         (clk),
                .enable      ((prb_valid & (prb_half == half)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always @(posedge record_clk) begin
                record <= {prb_slot, prb_symbol, prb_index, prb_layers};
            end

            assign record_bits[16 * half +: 16] = record;
        end
    endgenerate

    // capture the enabled lanes' accumulators at the end of a round
    wire [LANES*24-1:0] capture_i;
    wire [LANES*24-1:0] capture_q;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_capture
            wire       capture_clk;
            reg [23:0] value_i;
            reg [23:0] value_q;

            ulc_clock_gate u_gate_capture (
                .clk         (clk),
                .enable      ((rnd_valid & rnd_lane_en[lane]) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                value_i <= acc_i_all[24 * lane +: 24];
                value_q <= acc_q_all[24 * lane +: 24];
            end

            assign capture_i[24 * lane +: 24] = value_i;
            assign capture_q[24 * lane +: 24] = value_q;
        end
    endgenerate

    // step through the captured lanes, one a cycle
    reg             sequence_active;
    reg [2:0]       sequence_lane;
    reg [5:0]       sequence_slot;
    reg [LANES-1:0] round_enable;
    reg             round_half;
    reg             round_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            sequence_active <= 1'b0;
            sequence_lane   <= 3'd0;
            sequence_slot   <= 6'd0;
            round_enable    <= {LANES{1'b0}};
            round_half      <= 1'b0;
            round_last      <= 1'b0;
        end else if (rnd_valid) begin
            sequence_active <= 1'b1;
            sequence_lane   <= 3'd0;
            sequence_slot   <= rnd_round * LANES;
            round_enable    <= rnd_lane_en;
            round_half      <= rnd_half;
            round_last      <= rnd_last;
        end else if (sequence_active) begin
            sequence_lane <= sequence_lane + 3'd1;
            sequence_slot <= sequence_slot + 6'd1;
            if (sequence_lane == LANES - 1) begin
                sequence_active <= 1'b0;
            end
        end
    end

    // round half-up by four bits and saturate to 16 bits
    wire [23:0] selected_i;
    wire [23:0] selected_q;
    wire [20:0] rounded_i;
    wire [20:0] rounded_q;
    wire [15:0] saturated_i;
    wire [15:0] saturated_q;

    assign selected_i = capture_i[24 * sequence_lane +: 24];
    assign selected_q = capture_q[24 * sequence_lane +: 24];

    // (x + 8) >>> 4 needs 25 bits, so add the rounding bit to the sign-extended quotient
    assign rounded_i = {selected_i[23], selected_i[23:4]} + {20'd0, selected_i[3]};
    assign rounded_q = {selected_q[23], selected_q[23:4]} + {20'd0, selected_q[3]};

    assign saturated_i = (rounded_i[20:15] == 6'b000000 || rounded_i[20:15] == 6'b111111) ? rounded_i[15:0]
                       : (rounded_i[20] ? 16'h8000 : 16'h7fff);
    assign saturated_q = (rounded_q[20:15] == 6'b000000 || rounded_q[20:15] == 6'b111111) ? rounded_q[15:0]
                       : (rounded_q[20] ? 16'h8000 : 16'h7fff);

    // buffer write stage
    wire       write_clk;
    reg        write_valid;
    reg        write_last;
    reg [31:0] write_data;
    reg        write_half;
    reg [1:0]  write_layer;
    reg [3:0]  write_subcarrier;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_last  <= 1'b0;
        end else begin
            write_valid <= sequence_active & round_enable[sequence_lane];
            write_last  <= sequence_active & round_last & (sequence_lane == LANES - 1);
        end
    end

    ulc_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (sequence_active | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data       <= {saturated_i, saturated_q};
        write_half       <= round_half;
        write_layer      <= sequence_slot[1:0];
        write_subcarrier <= sequence_slot[5:2];
    end

    // two-PRB buffer, entry 48 half + 12 layer + subcarrier
    wire [3071:0] buffer_words;

    generate
        for (half = 0; half < 2; half = half + 1) begin : gen_half
            for (layer = 0; layer < 4; layer = layer + 1) begin : gen_layer
                for (subcarrier = 0; subcarrier < 12; subcarrier = subcarrier + 1) begin : gen_entry
                    wire       entry_clk;
                    reg [31:0] word;

                    ulc_clock_gate u_gate_entry (
                        .clk         (clk),
                        .enable      ((write_valid & (write_half == half) & (write_layer == layer)
                                       & (write_subcarrier == subcarrier)) | ~rst_n),
                        .test_enable (scan_en),
                        .gated_clk   (entry_clk)
                    );

                    always @(posedge entry_clk) begin
                        word <= write_data;
                    end

                    assign buffer_words[32 * (48 * half + 12 * layer + subcarrier) +: 32] = word;
                end
            end
        end
    endgenerate

    // full halves, set by the last round's last write
    reg  [1:0] full;
    reg        reset_beat_pending;
    reg        drain_active;
    reg        drain_half;
    reg  [1:0] drain_layer;
    reg  [2:0] drain_beat;
    reg        skid_valid;
    wire       up_valid;
    wire       up_take;
    wire [2:0] drain_layers;
    wire       drain_final_beat;
    wire       drain_final_layer;
    wire       drain_done;

    assign up_valid = reset_beat_pending | drain_active;
    assign up_take = up_valid & ~skid_valid;
    assign drain_layers = drain_half ? record_bits[18:16] : record_bits[2:0];
    assign drain_final_beat = drain_beat == 3'd5;
    assign drain_final_layer = ({1'b0, drain_layer} + 3'd1) == drain_layers;
    assign drain_done = drain_active & up_take & drain_final_beat & drain_final_layer;

    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 2'b00;
        end else begin
            if (write_last) begin
                full[write_half] <= 1'b1;
            end
            if (drain_done) begin
                full[drain_half] <= 1'b0;
            end
        end
    end

    // drain in layer order, one beat of two subcarriers at a time
    always @(posedge clk) begin
        if (!rst_n) begin
            reset_beat_pending <= 1'b1;
            drain_active       <= 1'b0;
            drain_half         <= 1'b0;
            drain_layer        <= 2'd0;
            drain_beat         <= 3'd0;
        end else if (reset_beat_pending) begin
            if (up_take) begin
                reset_beat_pending <= 1'b0;
            end
        end else if (drain_active) begin
            if (up_take) begin
                if (drain_final_beat) begin
                    drain_beat <= 3'd0;
                    if (drain_final_layer) begin
                        drain_active <= 1'b0;
                        drain_layer  <= 2'd0;
                    end else begin
                        drain_layer <= drain_layer + 2'd1;
                    end
                end else begin
                    drain_beat <= drain_beat + 3'd1;
                end
            end
        end else if (full != 2'b00) begin
            // Halves fill at least a round apart and a waiting half starts as
            // soon as the drain is idle, so at most one half is full here.
            drain_active <= 1'b1;
            drain_half   <= full[1];
        end
    end

    // beat offered to the port stage
    wire [15:0] drain_record;
    wire [63:0] up_data;
    wire [14:0] up_user;
    wire        up_last;
    wire        up_end;

    // select the beat's entry pair through a one-hot AND-OR, pair 24 half + 6 layer + beat
    wire [47:0] read_select;
    reg  [63:0] read_data;
    integer     pair;

    generate
        for (half = 0; half < 2; half = half + 1) begin : gen_read_half
            for (layer = 0; layer < 4; layer = layer + 1) begin : gen_read_layer
                for (beat = 0; beat < 6; beat = beat + 1) begin : gen_read_beat
                    assign read_select[24 * half + 6 * layer + beat] = (drain_half == half) & (drain_layer == layer)
                                                                     & (drain_beat == beat);
                end
            end
        end
    endgenerate

    always @(*) begin
        read_data = 64'd0;
        for (pair = 0; pair < 48; pair = pair + 1) begin
            read_data = read_data | ({64{read_select[pair]}} & buffer_words[64 * pair +: 64]);
        end
    end

    assign drain_record = drain_half ? record_bits[31:16] : record_bits[15:0];
    assign up_data = reset_beat_pending ? 64'd0 : read_data;
    assign up_user = reset_beat_pending ? RESET_BEAT_USER : {drain_record[15:3], drain_layer};
    assign up_last = reset_beat_pending | drain_final_beat;
    assign up_end = ~reset_beat_pending & drain_final_beat & drain_final_layer;

    // Port stage and skid register. TREADY only enables loads here, and the
    // drain sees the registered skid state as its ready.
    wire        port_load;
    wire        port_clk;
    wire        skid_clk;
    reg         port_end;
    reg         port_half;
    reg  [63:0] skid_data;
    reg  [14:0] skid_user;
    reg         skid_last;
    reg         skid_end;
    reg         skid_half;

    assign port_load = m_layer_tready | ~m_layer_tvalid;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_layer_tvalid <= 1'b0;
            skid_valid     <= 1'b0;
        end else if (port_load) begin
            m_layer_tvalid <= skid_valid | up_valid;
            skid_valid     <= 1'b0;
        end else if (up_valid) begin
            skid_valid <= 1'b1;
        end
    end

    ulc_clock_gate u_gate_port (
        .clk         (clk),
        .enable      ((port_load & (skid_valid | up_valid)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        m_layer_tdata <= skid_valid ? skid_data : up_data;
        m_layer_tuser <= skid_valid ? skid_user : up_user;
        m_layer_tlast <= skid_valid ? skid_last : up_last;
        port_end      <= skid_valid ? skid_end : up_end;
        port_half     <= skid_valid ? skid_half : drain_half;
    end

    ulc_clock_gate u_gate_skid (
        .clk         (clk),
        .enable      ((~port_load & up_valid & ~skid_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= up_data;
        skid_user <= up_user;
        skid_last <= up_last;
        skid_end  <= up_end;
        skid_half <= drain_half;
    end

    // free a half once its last beat has left the port
    reg release_valid;
    reg release_half;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_half  <= 1'b0;
        end else begin
            release_valid <= m_layer_tvalid & m_layer_tready & port_end;
            release_half  <= port_half;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            half_free <= 2'b11;
        end else begin
            if (release_valid) begin
                half_free[release_half] <= 1'b1;
            end
            if (prb_valid) begin
                half_free[prb_half] <= 1'b0;
            end
        end
    end

    assign out_sending = m_layer_tvalid | full[0] | full[1];

endmodule
