// Gordes-ULC testbench

`timescale 1ns/1ps

module gordes_ulc_tb;

    // positions
    localparam int RING = 5096;

    // register map
    localparam bit [11:0] CTRL = 12'h000;
    localparam bit [11:0] FIRST_PRB = 12'h004;
    localparam bit [11:0] STATUS = 12'h008;
    localparam bit [11:0] LOADED = 12'h00C;
    localparam bit [11:0] ERROR = 12'h010;
    localparam bit [11:0] PRB_COUNT = 12'h020;
    localparam bit [11:0] LANE_STALL_COUNT = 12'h024;
    localparam bit [11:0] SET_STALL_COUNT = 12'h028;
    localparam bit [11:0] OUTPUT_STALL_COUNT = 12'h02C;
    localparam bit [11:0] SET_CONFLICT_COUNT = 12'h030;
    localparam bit [11:0] BANK_CONFLICT_COUNT = 12'h034;
    localparam bit [11:0] DESC_ERROR_COUNT = 12'h038;
    localparam bit [11:0] PRB_SKIP_COUNT = 12'h03C;

    // fronthaul items
    localparam int FH_DESC = 0;
    localparam int FH_WEIGHT = 1;
    localparam int FH_RAW = 2;
    localparam int FH_WAIT = 3;

    // sink modes
    localparam int SINK_READY = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_ALTERNATE = 2;
    localparam int SINK_HOLD = 3;

    localparam bit [14:0] RESET_BEAT_USER = 15'd15 << 9;

    // Lane count, from the define that sets the block's default. A netlist carries
    // no define, so the bench then takes five lanes, whose runs are the longest.
`ifdef ULC_LANES
    localparam int LANES = `ULC_LANES;
`else
    localparam int LANES = 5;
`endif
    localparam int ROUNDS = (48 + LANES - 1) / LANES;
    localparam int PRB_CYCLES = 32 * ROUNDS;

    // clocks and resets
    real core_period;
    real hclk_period;
    real core_reset_ns;
    real ahb_reset_ns;
    logic core_clk;
    logic hclk;
    logic core_rst_n;
    logic hresetn;

    // sample stream
    logic [127:0] s_sample_tdata;
    logic [15:0]  s_sample_tuser;
    logic         s_sample_tlast;
    logic         s_sample_tvalid;
    wire          s_sample_tready;

    // descriptor stream
    logic [63:0]  s_desc_tdata;
    logic         s_desc_tdest;
    logic         s_desc_tlast;
    logic         s_desc_tvalid;
    wire          s_desc_tready;

    // layer stream
    wire  [63:0]  m_layer_tdata;
    wire  [14:0]  m_layer_tuser;
    wire          m_layer_tlast;
    wire          m_layer_tvalid;
    logic         m_layer_tready;

    // AHB master, forced idle while hresetn is low. The bus has one slave, so hready
    // is the slave's own hreadyout at every edge, in reset as well.
    logic        m_hsel;
    logic [11:0] haddr;
    logic [1:0]  m_htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    wire         hsel = m_hsel & hresetn;
    wire [1:0]   htrans = hresetn ? m_htrans : 2'b00;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire         hready = hreadyout;

    // scan
    logic       scan_en;
    logic [7:0] scan_in;
    wire  [7:0] scan_out;

    // Inputs reach the pins shortly after the clock edge, as the input
    // delays say, so that registers behind clock gates never race the bench.
    wire [127:0] s_sample_tdata_pin;
    wire [15:0] s_sample_tuser_pin;
    wire s_sample_tlast_pin;
    wire s_sample_tvalid_pin;
    wire [63:0] s_desc_tdata_pin;
    wire s_desc_tdest_pin;
    wire s_desc_tlast_pin;
    wire s_desc_tvalid_pin;
    wire m_layer_tready_pin;
    wire hsel_pin;
    wire [11:0] haddr_pin;
    wire [1:0] htrans_pin;
    wire hwrite_pin;
    wire [2:0] hsize_pin;
    wire [31:0] hwdata_pin;
    wire hready_pin;
    wire scan_en_pin;
    wire [7:0] scan_in_pin;

    assign #(0.05) s_sample_tdata_pin = s_sample_tdata;
    assign #(0.05) s_sample_tuser_pin = s_sample_tuser;
    assign #(0.05) s_sample_tlast_pin = s_sample_tlast;
    assign #(0.05) s_sample_tvalid_pin = s_sample_tvalid;
    assign #(0.05) s_desc_tdata_pin = s_desc_tdata;
    assign #(0.05) s_desc_tdest_pin = s_desc_tdest;
    assign #(0.05) s_desc_tlast_pin = s_desc_tlast;
    assign #(0.05) s_desc_tvalid_pin = s_desc_tvalid;
    assign #(0.05) m_layer_tready_pin = m_layer_tready;
    assign #(0.05) hsel_pin = hsel;
    assign #(0.05) haddr_pin = haddr;
    assign #(0.05) htrans_pin = htrans;
    assign #(0.05) hwrite_pin = hwrite;
    assign #(0.05) hsize_pin = hsize;
    assign #(0.05) hwdata_pin = hwdata;
    assign #(0.05) hready_pin = hready;
    assign #(0.05) scan_en_pin = scan_en;
    assign #(0.05) scan_in_pin = scan_in;

    gordes_ulc dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .s_sample_tdata  (s_sample_tdata_pin),
        .s_sample_tuser  (s_sample_tuser_pin),
        .s_sample_tlast  (s_sample_tlast_pin),
        .s_sample_tvalid (s_sample_tvalid_pin),
        .s_sample_tready (s_sample_tready),
        .s_desc_tdata    (s_desc_tdata_pin),
        .s_desc_tdest    (s_desc_tdest_pin),
        .s_desc_tlast    (s_desc_tlast_pin),
        .s_desc_tvalid   (s_desc_tvalid_pin),
        .s_desc_tready   (s_desc_tready),
        .m_layer_tdata   (m_layer_tdata),
        .m_layer_tuser   (m_layer_tuser),
        .m_layer_tlast   (m_layer_tlast),
        .m_layer_tvalid  (m_layer_tvalid),
        .m_layer_tready  (m_layer_tready_pin),
        .hsel            (hsel_pin),
        .haddr           (haddr_pin),
        .htrans          (htrans_pin),
        .hwrite          (hwrite_pin),
        .hsize           (hsize_pin),
        .hwdata          (hwdata_pin),
        .hready          (hready_pin),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .scan_en         (scan_en_pin),
        .scan_in         (scan_in_pin),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------
    // run control and reporting

    string test_name;
    int seed;
    int errors;
    bit bench_live;
    bit finished;
    longint cycle;
    real watchdog_ns;
    int watchdog_fixed;
    int watchdog_prbs;

    function automatic real now_ns();
        return $realtime;
    endfunction

    task automatic finish_bench();
        if (finished) begin
            return;
        end
        finished = 1;
        if (errors == 0) begin
            $display("PROGRESS %0.1f ns: run %s done", now_ns(), test_name);
            $display("BENCH PASS");
        end else begin
            $display("PROGRESS %0.1f ns: run %s done with %0d errors", now_ns(), test_name, errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0.1f ns: %s", now_ns(), message);
        if (errors >= 12) begin
            finish_bench();
        end
    endtask

    task automatic progress(input string message);
        $display("PROGRESS %0.1f ns: %s", now_ns(), message);
    endtask

    // ------------------------------------------------------------------
    // random numbers and test data

    bit [31:0] rng_test;
    bit [31:0] rng_fft;
    bit [31:0] rng_sink;
    bit [31:0] rng_fh;
    bit [31:0] data_seed;
    bit realistic;
    bit vec_mode;

    // seed every random stream
    task automatic seed_streams(input int value);
        rng_test = 32'h9e3779b9 ^ value;
        rng_fft = 32'h85ebca6b ^ (value * 7);
        rng_sink = 32'hc2b2ae35 ^ (value * 13);
        rng_fh = 32'h27d4eb2f ^ (value * 31);
        data_seed = mix(value + 32'h51ed270b);
    endtask

    // loop bounds held in variables, so that the simulator keeps these loops rolled
    int antenna_count;
    int layer_beats;
    int beat_antennas;
    int group_count;
    int set_count;
    int hold_rounds;
    int ahb_reset_rounds;
    int sweep_steps;
    int reset_rounds;
    int queue_probe;

    // time-out of a wait in core cycles, a fixed part and a quarter over the PRBs' time at the lane count
    function automatic int prb_limit(input int fixed, input int prbs);
        return fixed + prbs * PRB_CYCLES * 5 / 4;
    endfunction

    function automatic bit [31:0] next_random(inout bit [31:0] state);
        /*verilator no_inline_task*/
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int pick(inout bit [31:0] state, input int low, input int high);
        /*verilator no_inline_task*/
        bit [31:0] r;
        r = next_random(state);
        return low + int'(r % (high - low + 1));
    endfunction

    function automatic bit [31:0] mix(input bit [31:0] x);
        /*verilator no_inline_task*/
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic bit [31:0] hash(input bit [31:0] a, input bit [31:0] b, input bit [31:0] c, input bit [31:0] d);
        return mix(mix(mix(mix(a ^ data_seed) ^ b) ^ c) ^ d);
    endfunction

    // signed value from -limit to limit
    function automatic int spread(input bit [31:0] h, input int limit);
        /*verilator no_inline_task*/
        return int'(h % (2 * limit + 1)) - limit;
    endfunction

    function automatic int ring(input int slot, input int symbol, input int prb);
        /*verilator no_inline_task*/
        return slot * 1274 + symbol * 91 + prb;
    endfunction

    function automatic string pos_name(input int pos);
        return $sformatf("slot %0d symbol %0d PRB %0d", pos / 1274, (pos / 91) % 14, pos % 91);
    endfunction

    // model vectors
    bit [31:0]  vec_params [0:15];
    bit [67:0]  vec_desc [0:1023];
    bit [147:0] vec_sample [0:2047];
    bit [79:0]  vec_expect [0:1023];
    bit [23:0]  vec_weight [0:4095];
    int vec_pos [0:31];
    int vec_prbs;
    int vec_index;

    function automatic bit [31:0] vec_sample_word(input int pos, input int antenna, input int subcarrier);
        int line;
        for (int i = 0; i < vec_prbs; i++) begin
            if (vec_pos[i] == pos) begin
                line = (i * 8 + antenna / 4) * 12 + subcarrier;
                return vec_sample[line][(antenna % 4) * 32 +: 32];
            end
        end
        return 32'd0;
    endfunction

    // sample of one antenna and subcarrier, {I, Q}
    function automatic bit [31:0] sample_word(input int pos, input int tag, input int antenna, input int subcarrier);
        bit [31:0] h;
        int kind;
        int i;
        int q;
        if (vec_mode) begin
            return vec_sample_word(pos, antenna, subcarrier);
        end
        h = hash(pos, tag, antenna, subcarrier);
        kind = realistic ? 0 : int'(hash(pos, tag, 32'h5a5a, 0) % 16);
        case (kind)
            9, 10, 11: begin
                return h;
            end
            12: begin
                return {16'h7fff, 16'h7fff};
            end
            13: begin
                return {16'h8000, 16'h8000};
            end
            14: begin
                i = spread(h, 300);
                q = spread(mix(h), 300);
            end
            15: begin
                if (antenna < 16) begin
                    return {16'h7fff, 16'h8000};
                end
                if (antenna < 24) begin
                    return {16'h8000, 16'h7fff};
                end
                i = spread(h, 300);
                q = spread(mix(h), 300);
            end
            default: begin
                i = spread(h, 4096);
                q = spread(mix(h), 4096);
            end
        endcase
        return {i[15:0], q[15:0]};
    endfunction

    // weight of one antenna and layer, {I, Q}
    function automatic bit [23:0] weight_word(input int set, input int gen, input int antenna, input int layer);
        bit [31:0] h;
        int kind;
        int i;
        int q;
        if (vec_mode) begin
            return vec_weight[set * 128 + antenna * 4 + layer];
        end
        h = hash(32'h1000 + set, gen, antenna, layer);
        kind = realistic ? 0 : int'(hash(32'h2000 + set, gen, 0, 0) % 8);
        case (kind)
            5: begin
                return {12'h7ff, 12'h7ff};
            end
            6: begin
                return {12'h800, 12'h800};
            end
            7: begin
                i = spread(h, 100);
                q = spread(mix(h), 100);
                return {i[11:0], q[11:0]};
            end
            default: begin
                return {h[27:16], h[11:0]};
            end
        endcase
    endfunction

    function automatic longint clamp(input longint x, input int bits);
        /*verilator no_inline_task*/
        longint high;
        longint low;
        high = (64'sd1 <<< (bits - 1)) - 64'sd1;
        low = -(64'sd1 <<< (bits - 1));
        if (x > high) begin
            return high;
        end
        if (x < low) begin
            return low;
        end
        return x;
    endfunction

    // expected output of one subcarrier and layer, {I, Q}
    function automatic bit [31:0] expect_word(input int pos, input int tag, input int set, input int gen,
                                              input int layer, input int subcarrier);
        bit [31:0] s;
        bit [23:0] w;
        longint s_i;
        longint s_q;
        longint w_i;
        longint w_q;
        longint t_i;
        longint t_q;
        longint acc_i;
        longint acc_q;
        longint y_i;
        longint y_q;
        acc_i = 0;
        acc_q = 0;
        for (int a = 0; a < antenna_count; a++) begin
            s = sample_word(pos, tag, a, subcarrier);
            w = weight_word(set, gen, a, layer);
            s_i = $signed(s[31:16]);
            s_q = $signed(s[15:0]);
            w_i = $signed(w[23:12]);
            w_q = $signed(w[11:0]);
            t_i = (s_i * w_i - s_q * w_q + 64) >>> 7;
            t_q = (s_i * w_q + s_q * w_i + 64) >>> 7;
            if (a == 0) begin
                acc_i = t_i;
                acc_q = t_q;
            end else begin
                acc_i = clamp(acc_i + t_i, 24);
                acc_q = clamp(acc_q + t_q, 24);
            end
        end
        y_i = clamp((acc_i + 8) >>> 4, 16);
        y_q = clamp((acc_q + 8) >>> 4, 16);
        return {y_i[15:0], y_q[15:0]};
    endfunction

    // ------------------------------------------------------------------
    // scoreboard

    typedef struct packed {
        bit [15:0] pos;
        bit [7:0]  set;
        bit [31:0] gen;
        bit [2:0]  layers;
        bit        must;
        bit [15:0] epoch;
    } expect_t;

    expect_t exp_q[$];
    expect_t sb_cur;
    bit sb_active;
    int sb_layer;
    int epoch;
    int prbs_out;
    int prbs_epoch;
    int layers_out;
    bit sb_prb_closed;
    bit figure_on;
    int figure_skip;
    int figure_prbs;
    longint last_prb_cycle;
    int prb_cycles_max;
    bit section_timing;
    longint section_cycles [$];
    bit [7:0] delivered [0:RING-1];
    int pos_tag [0:RING-1];
    int pos_state [0:RING-1];
    bit [63:0] pk_data [0:7];
    bit [14:0] pk_user;
    int pk_count;
    bit pk_in_reset;

    function automatic int must_pending();
        int n;
        n = 0;
        foreach (exp_q[i]) begin
            if (exp_q[i].must && exp_q[i].epoch == epoch) begin
                n = n + 1;
            end
        end
        return n;
    endfunction

    // drop what a core reset has lost, once its reset beat is out
    task automatic sb_reset_beat();
        expect_t kept [$];
        foreach (exp_q[i]) begin
            if (exp_q[i].epoch == epoch) begin
                kept.push_back(exp_q[i]);
            end
        end
        exp_q = kept;
        sb_active = 0;
        prbs_epoch = 0;
        last_prb_cycle = 0;
    endtask

    task automatic sb_prb_done();
        prbs_out = prbs_out + 1;
        prbs_epoch = prbs_epoch + 1;
        sb_prb_closed = 1;
        if (figure_on) begin
            figure_prbs = figure_prbs + 1;
            if (figure_prbs > figure_skip && last_prb_cycle != 0) begin
                if (int'(cycle - last_prb_cycle) > prb_cycles_max) begin
                    prb_cycles_max = int'(cycle - last_prb_cycle);
                end
            end
        end
        last_prb_cycle = cycle;
    endtask

    // one layer of one PRB, six beats in pk_data; a packet ended at a reset edge belongs to the state before it
    task automatic sb_packet(input bit check_delivered);
        int pos;
        int match_epoch;
        int layer;
        int found;
        bit [31:0] expected;
        bit [31:0] seen;
        int b;
        int k;
        layer = pk_user[1:0];
        match_epoch = check_delivered ? epoch : epoch - 1;
        pos = ring(pk_user[14:13], pk_user[12:9], pk_user[8:2]);
        if (pk_user[8:2] > 90 || pk_user[12:9] > 13) begin
            fail($sformatf("output TUSER %h holds no valid position", pk_user));
            return;
        end
        if (sb_active && sb_cur.pos != pos) begin
            fail($sformatf("%s ended after layer %0d of %0d, next output is %s layer %0d",
                           pos_name(sb_cur.pos), sb_layer - 1, sb_cur.layers, pos_name(pos), layer));
            sb_active = 0;
        end
        if (!sb_active) begin
            found = -1;
            foreach (exp_q[i]) begin
                if (found < 0 && exp_q[i].pos == pos && exp_q[i].epoch == match_epoch) begin
                    found = i;
                end
            end
            if (found < 0) begin
                fail($sformatf("unexpected output %s layer %0d", pos_name(pos), layer));
                return;
            end
            for (int i = 0; i < found; i++) begin
                if (exp_q[0].must && exp_q[0].epoch == match_epoch) begin
                    fail($sformatf("no output for %s, next output is %s", pos_name(exp_q[0].pos), pos_name(pos)));
                end
                void'(exp_q.pop_front());
            end
            sb_cur = exp_q.pop_front();
            sb_active = 1;
            sb_layer = 0;
            if (section_timing) begin
                section_cycles.push_back(cycle);
            end
            if (check_delivered && delivered[pos] != 8'hff) begin
                fail($sformatf("output for %s whose samples were not all delivered (groups %b)", pos_name(pos),
                               delivered[pos]));
            end
            delivered[pos] = 8'h00;
        end
        if (layer != sb_layer) begin
            fail($sformatf("%s: layer %0d sent where layer %0d was due", pos_name(pos), layer, sb_layer));
        end
        for (int n = 0; n < 2 * layer_beats; n++) begin
            b = n / 2;
            k = n % 2;
            expected = expect_word(pos, pos_tag[pos], sb_cur.set, sb_cur.gen, layer, 2 * b + k);
            seen = pk_data[b][32 * k +: 32];
            if (seen !== expected) begin
                fail($sformatf("%s layer %0d subcarrier %0d: expected I %0d Q %0d, seen I %0d Q %0d (set %0d)",
                               pos_name(pos), layer, 2 * b + k,
                               $signed(expected[31:16]), $signed(expected[15:0]),
                               $signed(seen[31:16]), $signed(seen[15:0]), sb_cur.set));
            end
        end
        layers_out = layers_out + 1;
        sb_layer = layer + 1;
        if (sb_layer >= sb_cur.layers) begin
            sb_active = 0;
            sb_prb_done();
        end
    endtask

    task automatic sb_final();
        if (sb_active) begin
            fail($sformatf("%s stopped after layer %0d", pos_name(sb_cur.pos), sb_layer - 1));
        end
        foreach (exp_q[i]) begin
            if (exp_q[i].must && exp_q[i].epoch == epoch) begin
                fail($sformatf("no output for %s", pos_name(exp_q[i].pos)));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // compressor sink

    int sink_mode;
    int sink_percent;
    int sink_hold;
    int sink_state;
    int sink_count;
    bit sink_expect_reset;
    int reset_beats;
    int beats_out;

    task automatic sink_take();
        bit in_reset;
        in_reset = !core_rst_n;
        if (!in_reset && sink_expect_reset) begin
            if (!(m_layer_tlast && m_layer_tuser == RESET_BEAT_USER)) begin
                fail($sformatf("first beat after a core reset has TUSER %h TLAST %b, not the reset beat",
                               m_layer_tuser, m_layer_tlast));
            end
            sink_expect_reset = 0;
        end
        if (m_layer_tuser[12:9] == 4'd15) begin
            if (!m_layer_tlast || m_layer_tuser != RESET_BEAT_USER) begin
                fail($sformatf("malformed reset beat, TUSER %h TLAST %b", m_layer_tuser, m_layer_tlast));
            end
            reset_beats = reset_beats + 1;
            sb_reset_beat();
            pk_count = 0;
            pk_in_reset = 0;
            if (sink_mode == SINK_HOLD) begin
                sink_state = 0;
            end
            return;
        end
        beats_out = beats_out + 1;
        if (vec_mode) begin
            if (vec_index >= vec_params[3]) begin
                fail("more output beats than the model's vectors hold");
            end else if ({m_layer_tlast, m_layer_tuser, m_layer_tdata} !== vec_expect[vec_index][79:0]) begin
                fail($sformatf("output beat %0d: model %h, seen %h", vec_index, vec_expect[vec_index][79:0],
                               {m_layer_tlast, m_layer_tuser, m_layer_tdata}));
            end
            vec_index = vec_index + 1;
        end
        if (pk_count > 0 && m_layer_tuser != pk_user) begin
            fail($sformatf("TUSER changed within a layer packet, %h then %h", pk_user, m_layer_tuser));
        end
        if (pk_count >= 6) begin
            fail($sformatf("layer packet with TUSER %h longer than six beats", m_layer_tuser));
            pk_count = 0;
        end
        pk_data[pk_count] = m_layer_tdata;
        pk_user = m_layer_tuser;
        pk_count = pk_count + 1;
        if (in_reset) begin
            pk_in_reset = 1;
        end
        if (m_layer_tlast) begin
            if (pk_count != 6) begin
                fail($sformatf("layer packet with TUSER %h has %0d beats", pk_user, pk_count));
            end else begin
                sb_packet(!pk_in_reset);
            end
            pk_count = 0;
            pk_in_reset = 0;
        end
    endtask

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (bench_live && !finished) begin
            sb_prb_closed = 0;
            if (m_layer_tvalid && m_layer_tready) begin
                sink_take();
            end
            case (sink_mode)
                SINK_RANDOM: begin
                    m_layer_tready <= (pick(rng_sink, 0, 99) < sink_percent);
                end
                SINK_ALTERNATE: begin
                    m_layer_tready <= !m_layer_tready;
                end
                SINK_HOLD: begin
                    // ready stays low for sink_hold cycles once a PRB's first beat is offered
                    if (sink_state == 0) begin
                        if (m_layer_tvalid && !m_layer_tready) begin
                            sink_count = sink_hold - 1;
                            sink_state = (sink_count <= 0) ? 2 : 1;
                        end
                    end else if (sink_state == 1) begin
                        sink_count = sink_count - 1;
                        if (sink_count <= 0) begin
                            sink_state = 2;
                        end
                    end else if (sb_prb_closed) begin
                        sink_state = 0;
                    end
                    m_layer_tready <= (sink_state == 2);
                end
                default: begin
                    m_layer_tready <= 1'b1;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // FFT bank sample source

    typedef struct packed {
        bit [15:0] pos;
        bit [7:0]  omit;
        bit [7:0]  early;
        bit [7:0]  late;
        bit [31:0] tag;
    } fft_entry_t;

    fft_entry_t fft_list[$];
    int grp_next [0:7];
    int grp_beat [0:7];
    int grp_len [0:7];
    int grp_entry [0:7];
    bit grp_drop [0:7];
    bit grp_cut [0:7];
    int grp_stop [0:7];
    int grp_pause [0:7];
    int fft_top;
    int fft_tag_next;
    bit fft_run;
    bit fft_needs_prime;
    int fft_gap_percent;
    int fft_lead_percent;
    bit fft_pending;
    int fft_group;
    bit exp_sample_length;
    int sample_beats_in;
    longint grp_start_cycle [0:7];
    int complete_pos;
    longint complete_cycle;

    // sample order, random or alternating by phases of fft_phase_cycles
    localparam int ORDER_RANDOM = 0;
    localparam int ORDER_ALTERNATE = 1;
    int fft_order;
    int fft_spread;
    int fft_phase_cycles;
    longint fft_order_start;

    function automatic int fft_min_next();
        int m;
        m = grp_next[0];
        for (int g = 1; g < 8; g++) begin
            if (grp_next[g] < m) begin
                m = grp_next[g];
            end
        end
        return m;
    endfunction

    // A group starts list entry i once no group's next entry lies before i - fft_spread. With a spread
    // of 2 the group furthest ahead starts a PRB two ahead of the one that the group furthest behind
    // sends next.
    function automatic bit fft_can_start(input int g);
        int i;
        i = grp_next[g];
        return fft_run && i < fft_list.size() && i < grp_stop[g]
               && fft_min_next() >= i - fft_spread;
    endfunction

    task automatic fft_skip_omitted();
        for (int g = 0; g < group_count; g++) begin
            if (grp_beat[g] < 0) begin
                while (grp_next[g] < fft_list.size() && grp_next[g] < grp_stop[g] && fft_list[grp_next[g]].omit[g]) begin
                    grp_next[g] = grp_next[g] + 1;
                end
            end
        end
    endtask

    // a group waits before subcarrier 6 of the list entry that grp_pause names
    function automatic bit fft_paused(input int g);
        return grp_beat[g] == 6 && grp_entry[g] == grp_pause[g];
    endfunction

    // beats that a group has sent or started of the list, 12 a PRB
    function automatic int fft_progress(input int g);
        if (grp_beat[g] >= 0) begin
            return 12 * grp_entry[g] + grp_beat[g];
        end
        return 12 * grp_next[g];
    endfunction

    // In alternating order the group furthest ahead sends first in even phases and the
    // group furthest behind in odd ones, the lowest group number winning a tie.
    function automatic int fft_alternate(input int candidates [0:7], input int n);
        bit ahead;
        int best;
        ahead = ((cycle - fft_order_start) / fft_phase_cycles) % 2 == 0;
        best = candidates[0];
        for (int i = 1; i < n; i++) begin
            if (ahead ? fft_progress(candidates[i]) > fft_progress(best)
                      : fft_progress(candidates[i]) < fft_progress(best)) begin
                best = candidates[i];
            end
        end
        return best;
    endfunction

    function automatic int fft_choose();
        int candidates [0:7];
        int n;
        n = 0;
        for (int g = 0; g < group_count; g++) begin
            if ((grp_beat[g] >= 0 && !fft_paused(g)) || (grp_beat[g] < 0 && fft_can_start(g))) begin
                candidates[n] = g;
                n = n + 1;
            end
        end
        if (n == 0) begin
            return -1;
        end
        if (fft_order == ORDER_ALTERNATE) begin
            return fft_alternate(candidates, n);
        end
        if (fft_gap_percent > 0 && pick(rng_fft, 0, 99) < fft_gap_percent) begin
            return -1;
        end
        if (pick(rng_fft, 0, 99) < fft_lead_percent) begin
            return candidates[0];
        end
        return candidates[pick(rng_fft, 0, n - 1)];
    endfunction

    task automatic fft_start(input int g);
        int i;
        fft_entry_t e;
        i = grp_next[g];
        e = fft_list[i];
        while (fft_top <= i) begin
            pos_tag[fft_list[fft_top].pos] = fft_list[fft_top].tag;
            delivered[fft_list[fft_top].pos] = 8'h00;
            fft_top = fft_top + 1;
        end
        grp_entry[g] = i;
        grp_next[g] = i + 1;
        grp_beat[g] = 0;
        grp_cut[g] = 0;
        grp_len[g] = e.early[g] ? 8 : (e.late[g] ? 14 : 12);
    endtask

    task automatic fft_drive(input int g);
        fft_entry_t e;
        int b;
        int sc;
        bit [127:0] data;
        bit [1:0] slot;
        bit [3:0] symbol;
        bit [6:0] prb;
        bit [2:0] group;
        e = fft_list[grp_entry[g]];
        b = grp_beat[g];
        sc = (b < 12) ? b : b - 12;
        for (int i = 0; i < beat_antennas; i++) begin
            data[32 * i +: 32] = sample_word(e.pos, e.tag, 4 * g + i, sc);
        end
        s_sample_tvalid <= 1'b1;
        s_sample_tdata <= data;
        slot = e.pos / 1274;
        symbol = (e.pos / 91) % 14;
        prb = e.pos % 91;
        group = g;
        s_sample_tuser <= {slot, symbol, prb, group};
        s_sample_tlast <= (b == grp_len[g] - 1);
    endtask

    task automatic fft_accept(input int g);
        fft_entry_t e;
        bit last;
        e = fft_list[grp_entry[g]];
        last = (grp_beat[g] == grp_len[g] - 1);
        sample_beats_in = sample_beats_in + 1;
        if (grp_beat[g] == 0) begin
            grp_start_cycle[g] = cycle;
        end
        if (!core_rst_n) begin
            grp_cut[g] = 1;
        end else if (grp_drop[g]) begin
            grp_cut[g] = 1;
            if (last) begin
                grp_drop[g] = 0;
            end
        end
        if (last) begin
            if (!grp_cut[g]) begin
                if (e.early[g] || e.late[g]) begin
                    exp_sample_length = 1;
                end else begin
                    delivered[e.pos] = delivered[e.pos] | (8'd1 << g);
                    if (delivered[e.pos] == 8'hff) begin
                        complete_pos = e.pos;
                        complete_cycle = cycle;
                    end
                end
            end
            grp_beat[g] = -1;
        end else begin
            grp_beat[g] = grp_beat[g] + 1;
        end
    endtask

    always @(posedge core_clk) begin : fft_source
        int g;
        if (bench_live && !finished) begin
            if (fft_pending && s_sample_tvalid && s_sample_tready) begin
                fft_accept(fft_group);
                fft_pending = 0;
            end
            if (!fft_pending) begin
                fft_skip_omitted();
                g = fft_choose();
                if (g >= 0) begin
                    if (grp_beat[g] < 0) begin
                        fft_start(g);
                    end
                    fft_drive(g);
                    fft_pending = 1;
                    fft_group = g;
                end else begin
                    s_sample_tvalid <= 1'b0;
                end
            end
        end
    end

    function automatic bit fft_idle();
        for (int g = 0; g < group_count; g++) begin
            if (grp_beat[g] >= 0) begin
                return 0;
            end
            if (grp_next[g] < fft_list.size() && grp_next[g] < grp_stop[g]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // every group paused in its packet or unable to start one
    function automatic bit fft_parked();
        if (fft_pending) begin
            return 0;
        end
        for (int g = 0; g < group_count; g++) begin
            if (grp_beat[g] >= 0 ? !fft_paused(g) : fft_can_start(g)) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // position of the latest packet that some group has started, -1 before any
    function automatic int fft_front();
        int m;
        m = 0;
        for (int g = 0; g < group_count; g++) begin
            if (grp_next[g] > m) begin
                m = grp_next[g];
            end
        end
        return (m == 0) ? -1 : int'(fft_list[m - 1].pos);
    endfunction

    // ------------------------------------------------------------------
    // fronthaul source

    typedef struct packed {
        bit [3:0]  kind;
        bit [63:0] data;
        bit        dest;
        bit        last;
        bit [7:0]  length;
        bit [7:0]  must_from;
        bit [7:0]  forbid_to;
        bit [15:0] epoch;
    } fh_item_t;

    fh_item_t fh_q[$];
    bit fh_busy;
    bit fh_drop;
    int fh_kind;
    int fh_beat_index;
    int set_gen [0:31];
    bit set_ok [0:31];
    int first_prb;
    int exp_desc_errors;
    bit exp_descriptor;
    bit exp_weight_length;
    int desc_kept;
    int n_desc_before;

    function automatic bit desc_ok(input bit [63:0] word);
        int offset;
        int count;
        offset = int'(word[8:0]) - first_prb;
        count = word[15:9];
        return offset >= 0 && offset <= 90 && count >= 1 && offset + count <= 91 && word[19:16] <= 13
               && word[22:20] >= 1 && word[22:20] <= 4 && set_ok[word[27:23]];
    endfunction

    // items queued before the last core reset may still pass, but are never required
    task automatic fh_descriptor(input bit [63:0] word, input bit last, input int must_from, input int forbid_to,
                                 input int item_epoch);
        int offset;
        int pos;
        expect_t e;
        desc_kept = desc_kept + 1;
        if (!last || !desc_ok(word)) begin
            exp_desc_errors = exp_desc_errors + 1;
            exp_descriptor = 1;
            return;
        end
        offset = int'(word[8:0]) - first_prb;
        for (int k = 0; k < word[15:9]; k++) begin
            pos = ring(word[29:28], word[19:16], offset + k);
            if (offset + k >= forbid_to && pos_state[pos] == 1) begin
                e.pos = pos;
                e.set = word[27:23];
                e.gen = set_gen[word[27:23]];
                e.layers = word[22:20];
                e.must = (offset + k >= must_from) && item_epoch == epoch;
                e.epoch = epoch;
                exp_q.push_back(e);
            end
        end
    endtask

    task automatic fh_beat(input bit dest, input bit last, input bit [63:0] data, output bit kept);
        s_desc_tvalid <= 1'b1;
        s_desc_tdest <= dest;
        s_desc_tlast <= last;
        s_desc_tdata <= data;
        do begin
            @(posedge core_clk);
        end while (!s_desc_tready);
        s_desc_tvalid <= 1'b0;
        if (!core_rst_n) begin
            kept = 0;
        end else if (fh_drop) begin
            kept = 0;
            if (last) begin
                fh_drop = 0;
            end
        end else begin
            kept = 1;
        end
    endtask

    task automatic fh_weight(input int set, input int length);
        bit kept;
        bit whole;
        int gen;
        int my_epoch;
        int antenna;
        int layer;
        bit [63:0] data;
        bit [23:0] w;
        fh_beat_index = 1;
        fh_beat(1'b1, length == 1, {59'd0, set[4:0]}, kept);
        whole = kept;
        my_epoch = epoch;
        if (kept) begin
            set_gen[set] = set_gen[set] + 1;
            set_ok[set] = 1;
        end
        gen = set_gen[set];
        for (int b = 2; b <= length; b++) begin
            fh_beat_index = b;
            data = {next_random(rng_fh), next_random(rng_fh)};
            if (b <= 65) begin
                antenna = (b - 2) / 2;
                for (int k = 0; k < 2; k++) begin
                    layer = 2 * ((b - 2) % 2) + k;
                    w = weight_word(set, gen, antenna, layer);
                    data[32 * k + 16 +: 12] = w[23:12];
                    data[32 * k +: 12] = w[11:0];
                end
            end
            fh_beat(1'b1, b == length, data, kept);
            if (!kept || epoch != my_epoch) begin
                whole = 0;
            end
        end
        if (whole && length != 65) begin
            set_ok[set] = 0;
            exp_weight_length = 1;
        end
    endtask

    initial begin : fronthaul
        fh_item_t item;
        bit kept;
        wait (bench_live);
        @(posedge core_clk);
        forever begin
            if (fh_q.size() == 0) begin
                fh_busy = 0;
                fh_kind = -1;
                @(posedge core_clk);
            end else begin
                fh_busy = 1;
                item = fh_q.pop_front();
                fh_kind = item.kind;
                case (item.kind)
                    FH_WAIT: begin
                        repeat (int'(item.data)) @(posedge core_clk);
                    end
                    FH_DESC: begin
                        fh_beat(1'b0, 1'b1, item.data, kept);
                        if (kept) begin
                            fh_descriptor(item.data, 1'b1, item.must_from, item.forbid_to, item.epoch);
                        end
                    end
                    FH_RAW: begin
                        fh_beat(item.dest, item.last, item.data, kept);
                        if (kept && !item.dest) begin
                            fh_descriptor(item.data, item.last, item.must_from, item.forbid_to, item.epoch);
                        end
                    end
                    FH_WEIGHT: begin
                        fh_weight(int'(item.data[4:0]), item.length);
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------
    // resets and their windows

    int core_resets;
    bit core_window;
    int core_release_edges;
    int ahb_window;
    int ahb_reset_edges;
    bit ahb_powerup;
    int ahb_powerup_misses;
    int reset_checks;

    task automatic core_reset_assert();
        core_rst_n = 1'b0;
        epoch = epoch + 1;
        core_resets = core_resets + 1;
        fh_drop = 1;
        for (int g = 0; g < group_count; g++) begin
            grp_drop[g] = 1;
            if (grp_beat[g] >= 0) begin
                grp_cut[g] = 1;
            end
        end
        for (int s = 0; s < set_count; s++) begin
            set_ok[s] = 0;
        end
        for (int p = 0; p < RING; p++) begin
            delivered[p] = 8'h00;
        end
        first_prb = 0;
        exp_desc_errors = 0;
        exp_descriptor = 0;
        exp_weight_length = 0;
        exp_sample_length = 0;
        sink_expect_reset = 1;
    endtask

    // stream handshakes stay low from the first edge of a core reset until one cycle after it ends
    always @(posedge core_clk) begin
        if (bench_live && !finished) begin
            if (!core_rst_n) begin
                if (core_window && (s_sample_tready || s_desc_tready || m_layer_tvalid)) begin
                    fail($sformatf("during core reset: s_sample_tready %b s_desc_tready %b m_layer_tvalid %b",
                                   s_sample_tready, s_desc_tready, m_layer_tvalid));
                end
                core_window = 1;
                core_release_edges = 0;
                reset_checks = reset_checks + 1;
            end else if (core_window) begin
                core_release_edges = core_release_edges + 1;
                if (s_sample_tready || s_desc_tready || m_layer_tvalid) begin
                    fail($sformatf("edge %0d after core reset: s_sample_tready %b s_desc_tready %b m_layer_tvalid %b",
                                   core_release_edges, s_sample_tready, s_desc_tready, m_layer_tvalid));
                end
                if (core_release_edges >= 3) begin
                    core_window = 0;
                end
            end
        end
    end

    // Check hreadyout and hresp just after every hclk edge that finds hresetn low, the
    // first one included. This also runs before bench_live, so that the power-up reset is
    // checked from its first edge.
    always @(posedge hclk) begin
        if (!hresetn && !finished) begin
            ahb_window = ahb_window + 1;
            #(0.1);
            ahb_reset_edges = ahb_reset_edges + 1;
            if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                if (ahb_powerup) begin
                    ahb_powerup_misses = ahb_powerup_misses + 1;
                    fail($sformatf("hclk edge %0d of the power-up AHB reset: hreadyout %b hresp %b, expected 1 and 0",
                                   ahb_window, hreadyout, hresp));
                end else begin
                    fail($sformatf("hclk edge %0d of an AHB reset: hreadyout %b hresp %b, expected 1 and 0", ahb_window,
                                   hreadyout, hresp));
                end
            end
        end else begin
            ahb_window = 0;
        end
    end

    // layer stream: TVALID held until TREADY, beat stable while held
    bit [79:0] held_beat;
    bit held;
    int axi_checks;

    always @(posedge core_clk) begin
        if (bench_live && !finished) begin
            if (held && core_rst_n) begin
                axi_checks = axi_checks + 1;
                if (!m_layer_tvalid) begin
                    fail("m_layer_tvalid fell before the beat was taken");
                end else if ({m_layer_tlast, m_layer_tuser, m_layer_tdata} != held_beat) begin
                    fail($sformatf("layer beat changed while held: %h then %h", held_beat,
                                   {m_layer_tlast, m_layer_tuser, m_layer_tdata}));
                end
            end
            held = m_layer_tvalid && !m_layer_tready && core_rst_n;
            held_beat = {m_layer_tlast, m_layer_tuser, m_layer_tdata};
        end
    end

    // ------------------------------------------------------------------
    // AHB-Lite master

    localparam int CUT_DROPPED = 0;
    localparam int CUT_DONE = 1;
    localparam int CUT_EITHER = 2;

    int ahb_timeout_cycles;

    // hclk edge that ends a transfer's first data cycle, and the first core_clk edge after it
    real ahb_request_ns;
    real ahb_sample_ns;
    real ahb_reset_fall_ns;
    real last_core_edge_ns;

    real last_hclk_edge_ns;

    always @(posedge hclk) begin
        last_hclk_edge_ns = now_ns();
    end

    // hresetn release timing
    localparam real AHB_INPUT_NS = 1.25;
    int ahb_releases;
    real ahb_release_latest_ns;

    // Check that hresetn rises after an hclk edge by at most the AHB input budget and never at the
    // edge itself. The setting at time 0, before the bench drops both resets, is not a release.
    always @(posedge hresetn) begin
        int release_ps;
        if (now_ns() > 0.0) begin
            ahb_releases = ahb_releases + 1;
            release_ps = $rtoi((now_ns() - last_hclk_edge_ns) * 1000.0 + 0.5);
            if (last_hclk_edge_ns < 0.0) begin
                fail("hresetn rose before the first hclk edge");
            end else if (release_ps <= 0 || release_ps > $rtoi(AHB_INPUT_NS * 1000.0 + 0.5)) begin
                fail($sformatf("hresetn rose %0.3f ns after the last hclk edge, expected after it by at most %0.2f ns",
                               release_ps / 1000.0, AHB_INPUT_NS));
            end
            if (release_ps / 1000.0 > ahb_release_latest_ns) begin
                ahb_release_latest_ns = release_ps / 1000.0;
            end
        end
    end

    always @(posedge core_clk) begin
        last_core_edge_ns = now_ns();
        if (ahb_request_ns >= 0.0 && ahb_sample_ns < 0.0 && now_ns() > ahb_request_ns) begin
            ahb_sample_ns = now_ns();
        end
    end

    task automatic ahb_idle();
        m_hsel <= 1'b0;
        m_htrans <= 2'b00;
    endtask

    // one transfer; sync waits for an hclk edge before the address phase
    task automatic ahb_execute(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                               input bit sync, output bit [31:0] rdata, output bit error, output bit aborted);
        int waits;
        bit first_error;
        rdata = 0;
        error = 0;
        aborted = 0;
        ahb_request_ns = -1.0;
        ahb_sample_ns = -1.0;
        if (sync) begin
            @(posedge hclk);
        end
        m_hsel <= 1'b1;
        haddr <= addr;
        m_htrans <= 2'b10;
        hwrite <= write;
        hsize <= size;
        waits = 0;
        do begin
            @(posedge hclk);
            if (!hresetn) begin
                aborted = 1;
                ahb_idle();
                return;
            end
            waits = waits + 1;
            if (waits > ahb_timeout_cycles) begin
                fail($sformatf("AHB address phase at %h never accepted", addr));
                aborted = 1;
                ahb_idle();
                return;
            end
        end while (!hreadyout);
        ahb_idle();
        hwdata <= wdata;
        first_error = 0;
        waits = 0;
        do begin
            @(posedge hclk);
            if (!hresetn) begin
                aborted = 1;
                return;
            end
            if (waits == 0) begin
                ahb_request_ns = now_ns();
            end
            if (first_error && !hreadyout) begin
                fail($sformatf("AHB ERROR response at %h lasts more than two cycles", addr));
            end
            if (!hreadyout && hresp) begin
                first_error = 1;
            end
            waits = waits + 1;
            if (waits > ahb_timeout_cycles) begin
                if (write) begin
                    fail($sformatf("AHB write of %h never completes", addr));
                end else begin
                    fail($sformatf("AHB read of %h never completes", addr));
                end
                aborted = 1;
                return;
            end
        end while (!hreadyout);
        error = hresp;
        rdata = hrdata;
        if (error && !first_error) begin
            fail($sformatf("AHB ERROR response at %h without its first cycle", addr));
        end
        if (!error && first_error) begin
            fail($sformatf("AHB ERROR first cycle at %h followed by OKAY", addr));
        end
    endtask

    // requests to the master process, which keeps one copy of the bus code
    bit        ahb_req;
    bit        ahb_req_write;
    bit [11:0] ahb_req_addr;
    bit [31:0] ahb_req_wdata;
    bit [2:0]  ahb_req_size;
    bit        ahb_req_sync;
    bit [31:0] ahb_rsp_data;
    bit        ahb_rsp_error;
    bit        ahb_rsp_aborted;

    initial begin : ahb_master
        ahb_req = 0;
        forever begin
            wait (ahb_req);
            ahb_execute(ahb_req_write, ahb_req_addr, ahb_req_wdata, ahb_req_size, ahb_req_sync, ahb_rsp_data,
                        ahb_rsp_error, ahb_rsp_aborted);
            ahb_req = 0;
        end
    end

    task automatic ahb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                                input bit sync, output bit [31:0] rdata, output bit error, output bit aborted);
        ahb_req_write = write;
        ahb_req_addr = addr;
        ahb_req_wdata = wdata;
        ahb_req_size = size;
        ahb_req_sync = sync;
        ahb_req = 1;
        wait (!ahb_req);
        rdata = ahb_rsp_data;
        error = ahb_rsp_error;
        aborted = ahb_rsp_aborted;
    endtask

    // ------------------------------------------------------------------
    // test steps and runs

    // variables of the test steps
    bit [11:0] reset_addr [0:12];
    bit [31:0] reset_mask [0:12];
    int reset_regs;
    bit        seq_write [0:15];
    bit [11:0] seq_addr [0:15];
    bit [31:0] seq_wdata [0:15];
    bit [31:0] seq_rdata [0:15];
    bit        seq_error [0:15];
    real       cut_phase;

    // Tasks that the runs call many times are methods of a class, so that the simulator builds each once.
    class Steps;
        static task reg_write(input bit [11:0] addr, input bit [31:0] data);
            bit [31:0] r;
            bit e;
            bit a;
            ahb_transfer(1, addr, data, 3'b010, 1, r, e, a);
            if (e || a) begin
                fail($sformatf("write of %h to %h: ERROR %b aborted %b", data, addr, e, a));
            end
        endtask

        static task reg_read(input bit [11:0] addr, output bit [31:0] data);
            bit e;
            bit a;
            ahb_transfer(0, addr, 0, 3'b010, 1, data, e, a);
            if (e || a) begin
                fail($sformatf("read of %h: ERROR %b aborted %b", addr, e, a));
            end
        endtask

        static task reg_check(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask,
                                 input string name);
            bit [31:0] value;
            reg_read(addr, value);
            if ((value & mask) != (expected & mask)) begin
                fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
            end
        endtask

        static function bit [31:0] error_word();
            return {28'd0, exp_weight_length, exp_sample_length, 1'b0, exp_descriptor};
        endfunction

        // descriptor with the start given within the instance
        static task add_desc(input int slot, input int symbol, input int start, input int count, input int layers,
                                input int set, input int must_from = 0, input int forbid_to = 0);
            fh_item_t item;
            item = '0;
            item.kind = FH_DESC;
            item.epoch = epoch;
            item.data = desc_word(slot, symbol, first_prb + start, count, layers, set);
            item.must_from = must_from;
            item.forbid_to = forbid_to;
            fh_q.push_back(item);
        endtask

        // descriptor word as given, start numbered across the carrier
        static task add_word(input bit [63:0] word);
            fh_item_t item;
            item = '0;
            item.kind = FH_DESC;
            item.epoch = epoch;
            item.data = word;
            fh_q.push_back(item);
        endtask

        static task fh_push_weight(input int set, input int length);
            fh_item_t item;
            item = '0;
            item.kind = FH_WEIGHT;
            item.epoch = epoch;
            item.data = set;
            item.length = length;
            fh_q.push_back(item);
        endtask

        static task fh_push_wait(input int cycles);
            fh_item_t item;
            item = '0;
            item.kind = FH_WAIT;
            item.epoch = epoch;
            item.data = cycles;
            fh_q.push_back(item);
        endtask

        static task fh_push_raw(input bit dest, input bit last, input bit [63:0] data);
            fh_item_t item;
            item = '0;
            item.kind = FH_RAW;
            item.epoch = epoch;
            item.dest = dest;
            item.last = last;
            item.data = data;
            fh_q.push_back(item);
        endtask

        static function bit [63:0] desc_word(input int slot, input int symbol, input int start, input int count,
                                                input int layers, input int set);
            bit [63:0] word;
            word = {next_random(rng_fh), next_random(rng_fh)};
            word[8:0] = start;
            word[15:9] = count;
            word[19:16] = symbol;
            word[22:20] = layers;
            word[27:23] = set;
            word[29:28] = slot;
            return word;
        endfunction

        static task fft_add(input int slot, input int symbol, input int low, input int high);
            fft_entry_t e;
            if (fft_needs_prime) begin
                fft_needs_prime = 0;
                fft_prime((ring(slot, symbol, low) + RING - 1) % RING);
            end
            for (int p = low; p <= high; p++) begin
                e = '0;
                e.pos = ring(slot, symbol, p);
                e.tag = fft_tag_next;
                fft_tag_next = fft_tag_next + 1;
                fft_list.push_back(e);
                pos_state[e.pos] = 1;
            end
        endtask

        // mark the last entry of one position: groups that omit it, end it early or late
        static task fft_spoil(input int slot, input int symbol, input int prb, input bit [7:0] omit,
                                 input bit [7:0] early, input bit [7:0] late);
            int pos;
            fft_entry_t e;
            pos = ring(slot, symbol, prb);
            for (int i = fft_list.size() - 1; i >= 0; i--) begin
                if (fft_list[i].pos == pos) begin
                    e = fft_list[i];
                    e.omit = omit;
                    e.early = early;
                    e.late = late;
                    fft_list[i] = e;
                    pos_state[pos] = 2;
                    return;
                end
            end
            fail("fft_spoil names a position that is not in the list");
        endtask

        // one PRB that every group sends first after a core reset, and that the block drops
        static task fft_prime(input int pos);
            fft_entry_t e;
            e = '0;
            e.pos = pos;
            e.tag = fft_tag_next;
            fft_tag_next = fft_tag_next + 1;
            fft_list.push_back(e);
            pos_state[pos] = 2;
        endtask

        static task core_reset_pulse();
            core_reset_assert();
            #(core_reset_ns);
            core_rst_n = 1'b1;
        endtask

        static task ahb_reset_fall();
            ahb_reset_fall_ns = now_ns();
            hresetn = 1'b0;
        endtask

        // Release hresetn now if this instant is within the AHB input budget after an hclk edge, and
        // otherwise 0.1 ns after the next edge. A reset that falls anywhere in a cycle then ends at its
        // minimum length or up to one hclk cycle later.
        static task ahb_reset_release();
            real phase;
            phase = now_ns() - last_hclk_edge_ns;
            if (last_hclk_edge_ns < 0.0 || phase < 0.05 || phase > AHB_INPUT_NS) begin
                @(posedge hclk);
                #(0.1);
            end
            hresetn = 1'b1;
        endtask

        static task ahb_reset_pulse();
            ahb_reset_fall();
            #(ahb_reset_ns);
            ahb_reset_release();
        endtask

        // A write cut by an AHB reset is performed when hresetn fell at or after the first core_clk edge
        // that follows its bridge request, and dropped when it fell before. The request is raised at the
        // end of the first data cycle when the write starts with the bridge idle. The simulation has no
        // delays, so only a fall within 0.02 ns of that edge is taken as either.
        static task cut_write_outcome(output int outcome);
            if (ahb_request_ns < 0.0 || ahb_reset_fall_ns < ahb_request_ns) begin
                outcome = CUT_DROPPED;
            end else if (ahb_sample_ns < 0.0) begin
                fail("no core_clk edge after the bridge request of a write cut by an AHB reset");
                outcome = CUT_EITHER;
            end else if (ahb_reset_fall_ns > ahb_sample_ns - 0.02 && ahb_reset_fall_ns < ahb_sample_ns + 0.02) begin
                outcome = CUT_EITHER;
            end else begin
                outcome = (ahb_reset_fall_ns < ahb_sample_ns) ? CUT_DROPPED : CUT_DONE;
            end
        endtask

        static function bit cut_value_ok(input int outcome, input bit [8:0] seen, input bit [8:0] prior,
                                         input bit [8:0] written);
            case (outcome)
                CUT_DROPPED: return seen == prior;
                CUT_DONE: return seen == written;
                default: return seen == prior || seen == written;
            endcase
        endfunction

        // ------------------------------------------------------------------
        // test steps

        static task wait_core(input int cycles);
            repeat (cycles) @(posedge core_clk);
        endtask

        static task start_core(input int first);
            reg_write(FIRST_PRB, first);
            first_prb = first;
            reg_write(CTRL, 32'h1);
        endtask

        static task wait_fh_idle(input int limit, input string what);
            int n;
            n = 0;
            while (fh_busy || fh_q.size() != 0) begin
                @(posedge core_clk);
                n = n + 1;
                if (n > limit) begin
                    fail($sformatf("%s: descriptor stream still busy after %0d cycles (item kind %0d, beat %0d)", what, limit,
                                   fh_kind, fh_beat_index));
                    return;
                end
            end
        endtask

        // after a core reset the block drops the next packet, so send one that it would reject anyway
        static task prime_fronthaul();
            wait_fh_idle(30000, "stream before a weight load");
            if (fh_drop) begin
                add_word(desc_word(0, 0, 0, 1, 0, 0));
            end
        endtask

        static task load_sets(input bit [31:0] mask);
            bit [31:0] value;
            int n;
            prime_fronthaul();
            for (int s = 0; s < set_count; s++) begin
                if (mask[s]) begin
                    fh_push_weight(s, 65);
                end
            end
            wait_fh_idle(20000, "weight load");
            n = 0;
            do begin
                reg_read(LOADED, value);
                n = n + 1;
            end while ((value & mask) != mask && n < 20);
            if ((value & mask) != mask) begin
                fail($sformatf("LOADED %h after loading sets %h", value, mask));
            end
        endtask

        static task wait_outputs(input int limit, input string what);
            int n;
            n = 0;
            while (must_pending() != 0 || sb_active || fh_busy || fh_q.size() != 0) begin
                @(posedge core_clk);
                n = n + 1;
                if (n > limit) begin
                    fail($sformatf("%s: %0d required PRBs still missing after %0d cycles (FFT front %0d, queue %0d)",
                                   what, must_pending(), limit, fft_front(), exp_q.size()));
                    return;
                end
            end
            progress($sformatf("%s: %0d PRBs out so far, after %0d of at most %0d cycles", what, prbs_out, n, limit));
        endtask

        static task wait_fft_idle(input int limit, input string what);
            int n;
            n = 0;
            while (!fft_idle()) begin
                @(posedge core_clk);
                n = n + 1;
                if (n > limit) begin
                    fail($sformatf("%s: sample stream still busy after %0d cycles", what, limit));
                    return;
                end
            end
        endtask

        // reset at a random point within a core clock cycle, away from both clocks' edges
        static task reset_offset();
            @(posedge core_clk);
            #(core_period * (0.1 + 0.05 * pick(rng_test, 0, 7)));
        endtask

        static task check_error_flags(input bit [31:0] expected, input bit [31:0] mask, input string what);
            reg_check(ERROR, expected, mask, {what, ": ERROR"});
            reg_check(DESC_ERROR_COUNT, exp_desc_errors, 32'hffffffff, {what, ": DESC_ERROR_COUNT"});
        endtask

        // AHB accesses get ERROR until the slave sees the core out of reset
        static task wait_bridge(input string what);
            bit [31:0] d;
            bit e;
            bit a;
            int n;
            n = 0;
            do begin
                ahb_transfer(0, STATUS, 0, 3'b010, 1, d, e, a);
                n = n + 1;
            end while ((e || a) && n < 20);
            if (e || a) begin
                fail($sformatf("%s: AHB accesses still get ERROR", what));
            end
        endtask

        // registers right after a core reset, before any write

        static task check_reset_state(input string what);
            bit [31:0] value;
            wait_bridge(what);
            for (int i = 0; i < reset_regs; i++) begin
                reg_read(reset_addr[i], value);
                if ((value & reset_mask[i]) != 0) begin
                    fail($sformatf("%s: register %h reads %h after reset, expected 0 (mask %h)", what, reset_addr[i], value,
                                   reset_mask[i]));
                end
            end
        endtask

        // after a core reset: enable, resend sets and cover the PRBs ahead of the sample stream
        static task recover(input int slot, input int symbol, input int last, input bit [31:0] sets, input int layers,
                               input string what);
            int q0;
            int start;
            int set;
            int front;
            start_core(0);
            load_sets(sets);
            set = 0;
            while (!sets[set]) begin
                set = set + 1;
            end
            front = fft_front();
            if (front >= 0 && front / 91 == ring(slot, symbol, 0) / 91) begin
                q0 = front % 91 + 4;
            end else begin
                q0 = 4;
            end
            start = q0 - 3;
            if (q0 > last) begin
                fail($sformatf("%s: sample stream already at PRB %0d, nothing left to check", what, q0 - 4));
                return;
            end
            progress($sformatf("%s: resuming at PRB %0d, required from PRB %0d", what, start, q0));
            add_desc(slot, symbol, start, last - start + 1, layers, set, q0, 0);
            wait_outputs(prb_limit(4000, last - start + 1), what);
        endtask

        // ------------------------------------------------------------------
        // run: sustained workload

        static task test_workload();
            int pattern [0:7];
            int prb;
            int count;
            int k;
            bit [31:0] v;
            bit [31:0] lane_stall;
            pattern = '{1, 2, 4, 1, 3, 8, 1, 2};
            realistic = 1;
            start_core(0);
            load_sets(32'h0000ffff);
            progress("sets 0 to 15 loaded");

            // symbol 13 of slot 0 and the start of slot 1
            fft_add(0, 13, 0, 90);
            fft_add(1, 0, 0, 19);

            // four-layer sections of slot 0, a set switch at most PRBs
            prb = 0;
            k = 0;
            while (prb < 91) begin
                count = pattern[k % 8];
                if (prb + count > 91) begin
                    count = 91 - prb;
                end
                add_desc(0, 13, prb, count, 4, k % 16);
                prb = prb + count;
                k = k + 1;
            end

            // next slot's sets while the lanes run
            for (int s = 16; s < 32; s++) begin
                fh_push_wait(1100);
                fh_push_weight(s, 65);
            end

            // slot 1 sections
            prb = 0;
            while (prb < 20) begin
                count = 1 + k % 2;
                add_desc(1, 0, prb, count, 4, 16 + k % 16);
                prb = prb + count;
                k = k + 1;
            end

            figure_on = 1;
            figure_skip = 4;
            fft_run = 1;
            wait_outputs(prb_limit(2000, 111), "workload");
            wait_core(100);

            reg_read(LANE_STALL_COUNT, lane_stall);
            reg_check(PRB_COUNT, 111, 32'hffffffff, "PRB_COUNT");
            reg_check(PRB_SKIP_COUNT, 0, 32'hffffffff, "PRB_SKIP_COUNT");
            reg_check(LOADED, 32'hffffffff, 32'hffffffff, "LOADED");
            check_error_flags(0, 32'hf, "workload");
            reg_read(SET_STALL_COUNT, v);
            progress($sformatf("SET_STALL_COUNT %0d", v));
            reg_read(OUTPUT_STALL_COUNT, v);
            progress($sformatf("OUTPUT_STALL_COUNT %0d", v));
            reg_read(BANK_CONFLICT_COUNT, v);
            progress($sformatf("BANK_CONFLICT_COUNT %0d", v));
            reg_read(SET_CONFLICT_COUNT, v);
            progress($sformatf("SET_CONFLICT_COUNT %0d", v));
            progress($sformatf("%0d PRBs, %0d layer packets, %0d beats checked", prbs_out, layers_out, beats_out));
            $display("FIGURE prb_cycles %0d", prb_cycles_max);
            $display("FIGURE lane_stall_cycles %0d", lane_stall);

            // check the rate that the lane count promises
            if (prb_cycles_max == 0 || prb_cycles_max > PRB_CYCLES) begin
                fail($sformatf("%0d cycles a PRB in the workload, %0d lanes promise %0d", prb_cycles_max, LANES,
                               PRB_CYCLES));
            end
            if (lane_stall != 0) begin
                fail($sformatf("LANE_STALL_COUNT %0d in the workload, expected 0", lane_stall));
            end
        endtask

        // ------------------------------------------------------------------
        // run: one-PRB sections at full rate with the alternating sample order

        static task test_sample_order();
            int prbs;
            int skip;
            int late;
            int longest;
            real rate;
            bit [31:0] v;
            prbs = 182;
            skip = 10;
            realistic = 1;
            start_core(0);
            load_sets(32'h0000000f);
            progress("sets 0 to 3 loaded");

            // fill the five staging slots before any descriptor
            fft_add(0, 0, 0, 90);
            fft_add(0, 1, 0, 90);
            fft_order = ORDER_ALTERNATE;
            fft_spread = 2;
            fft_order_start = cycle;
            fft_run = 1;
            for (int i = 0; i < 50; i++) begin
                reg_read(STATUS, v);
                if (v[12:8] == 5'h1f) begin
                    break;
                end
            end
            if (v[12:8] != 5'h1f) begin
                fail($sformatf("STATUS %h, five staging slots never held", v));
            end
            progress($sformatf("five PRBs staged, groups %0d to %0d beats in", fft_progress(0), fft_progress(7)));

            // one-PRB sections of four layers, sets 0 to 3 in turn
            progress($sformatf("%0d one-PRB sections, the group furthest ahead and then the one furthest behind first for %0d cycles each",
                               prbs, fft_phase_cycles));
            section_cycles.delete();
            section_timing = 1;
            for (int k = 0; k < prbs; k++) begin
                add_desc(0, k / 91, k % 91, 1, 4, k % 4);
            end
            wait_outputs(prb_limit(3000, prbs), "alternating order");
            section_timing = 0;
            wait_core(50);

            // check the rate that the lane count promises, after the first ten PRBs
            if (section_cycles.size() != prbs) begin
                fail($sformatf("alternating order: %0d PRBs out, %0d sent", section_cycles.size(), prbs));
            end else begin
                rate = real'(section_cycles[prbs - 1] - section_cycles[skip]) / real'(prbs - 1 - skip);
                late = 0;
                longest = 0;
                for (int i = skip + 1; i < prbs; i++) begin
                    if (section_cycles[i] - section_cycles[i - 1] > PRB_CYCLES) begin
                        late = late + 1;
                    end
                    if (section_cycles[i] - section_cycles[i - 1] > longest) begin
                        longest = int'(section_cycles[i] - section_cycles[i - 1]);
                    end
                end
                progress($sformatf("alternating order: %0.2f cycles a PRB after the first %0d, %0d lanes promise %0d", rate,
                                   skip, LANES, PRB_CYCLES));
                progress($sformatf("alternating order: %0d PRBs later than %0d cycles after the previous one, at most %0d",
                                   late, PRB_CYCLES, longest));
                if (rate > PRB_CYCLES) begin
                    fail($sformatf("alternating order: %0.2f cycles a PRB, more than the %0d that %0d lanes promise", rate,
                                   PRB_CYCLES, LANES));
                end
            end
            reg_check(PRB_COUNT, prbs, 32'hffffffff, "PRB_COUNT after the alternating order");
            reg_check(PRB_SKIP_COUNT, 0, 32'hffffffff, "PRB_SKIP_COUNT after the alternating order");
            reg_check(LANE_STALL_COUNT, 0, 32'hffffffff, "LANE_STALL_COUNT after the alternating order");
            check_error_flags(0, 32'hf, "alternating order");
        endtask

        // ------------------------------------------------------------------
        // run: mixed layer counts and backpressure

        static task mixed_pass(input int slot);
            int set;
            int prb;
            int count;
            int k;
            int total;
            int holds [0:3];
            bit [31:0] lane;
            bit [31:0] set_stall;
            bit [31:0] output_stall;
            bit [31:0] v;
            holds = '{15, 24, 26, 40};
            start_core(0);
            load_sets(32'h000000ff);

            // random sections, a set rewritten while descriptors name it
            progress("random layer counts, random backpressure");
            sink_mode = SINK_RANDOM;
            sink_percent = 60;
            fft_gap_percent = 10;
            fft_lead_percent = 50;
            fft_add(slot, 3, 0, 47);
            prb = 0;
            k = 0;
            while (prb < 48) begin
                count = pick(rng_test, 1, 6);
                if (prb + count > 48) begin
                    count = 48 - prb;
                end
                set = pick(rng_test, 0, 7);
                add_desc(slot, 3, prb, count, pick(rng_test, 1, 4), set);
                prb = prb + count;
                k = k + 1;

                // rewrite the set that the descriptor just queued names
                if (k == 3 || k == 6) begin
                    fh_push_weight(set, 65);
                end
            end
            fft_run = 1;
            wait_outputs(prb_limit(4000, 48), "random sections");
            total = 48;

            // alternating ready with four layers
            progress("four layers, m_layer_tready alternating");
            sink_mode = SINK_ALTERNATE;
            fft_gap_percent = 0;
            fft_add(slot, 4, 0, 7);
            add_desc(slot, 4, 0, 8, 4, 1);
            wait_outputs(prb_limit(2000, 8), "alternating ready");
            total = total + 8;

            // ready held low at the start of every drain
            for (int h = 0; h < hold_rounds; h++) begin
                progress($sformatf("four layers, m_layer_tready low for %0d cycles at the start of each drain", holds[h]));
                sink_mode = SINK_HOLD;
                sink_hold = holds[h];
                sink_state = 0;
                fft_add(slot, 5 + h, 0, 5);
                add_desc(slot, 5 + h, 0, 6, 4, 2 + h);
                wait_outputs(prb_limit(2000, 6), $sformatf("hold %0d", holds[h]));
                total = total + 6;
            end

            // a hold longer than a PRB makes the lanes wait for an output half
            progress("four layers, m_layer_tready low for 700 cycles at the start of each drain");
            sink_hold = 700;
            fft_add(slot, 9, 0, 3);
            add_desc(slot, 9, 0, 4, 4, 6);
            wait_outputs(prb_limit(4000, 4), "hold 700");
            total = total + 4;
            sink_mode = SINK_READY;

            // a set loaded just before the descriptor that names it
            progress("descriptor right behind its weight packet");
            fft_add(slot, 10, 0, 1);
            wait_fft_idle(5000, "staged PRBs");
            fh_push_weight(9, 65);
            add_desc(slot, 10, 0, 2, 3, 9);
            wait_outputs(prb_limit(2000, 2), "fresh set");
            total = total + 2;
            wait_core(50);

            reg_check(PRB_COUNT, total, 32'hffffffff, "PRB_COUNT");
            reg_read(LANE_STALL_COUNT, lane);
            reg_read(SET_STALL_COUNT, set_stall);
            reg_read(OUTPUT_STALL_COUNT, output_stall);
            progress($sformatf("LANE_STALL_COUNT %0d SET_STALL_COUNT %0d OUTPUT_STALL_COUNT %0d", lane, set_stall,
                               output_stall));
            if (output_stall == 0) begin
                fail("OUTPUT_STALL_COUNT is 0 after a 700-cycle hold");
            end
            if (lane < output_stall || lane < set_stall || lane > output_stall + set_stall) begin
                fail("LANE_STALL_COUNT does not match the set and output stall counts");
            end
            reg_read(SET_CONFLICT_COUNT, v);
            progress($sformatf("SET_CONFLICT_COUNT %0d", v));
            if (v == 0) begin
                fail("SET_CONFLICT_COUNT is 0 after rewriting sets that queued descriptors name");
            end
            reg_check(PRB_SKIP_COUNT, 0, 32'hffffffff, "PRB_SKIP_COUNT");
            check_error_flags(0, 32'hf, "mixed");
        endtask

        // the sequence with the run's seed in slot 0, then with the next seed in slot 1
        static task test_mixed();
            progress($sformatf("slot 0, seed %0d", seed));
            mixed_pass(0);
            seed_streams(seed + 1);
            reg_write(CTRL, 32'h3);
            progress($sformatf("slot 1, seed %0d, counters cleared", seed + 1));
            mixed_pass(1);
        endtask

        // ------------------------------------------------------------------
        // run: slots, uncovered PRBs, gaps and the wrap

        static task test_slots();
            int total;
            start_core(0);
            load_sets(32'h0000000f);
            sink_mode = SINK_RANDOM;
            sink_percent = 80;
            fft_lead_percent = 40;

            // symbol 0 partly covered, symbols 1 to 9 without descriptors
            fft_add(0, 0, 0, 40);
            fft_add(0, 1, 0, 9);
            fft_add(0, 10, 0, 4);
            // symbol 13 partly covered, then the next slot
            fft_add(0, 13, 78, 90);
            fft_add(1, 0, 0, 5);
            // a slot without descriptors, then the same PRBs of the next slot
            fft_add(2, 0, 0, 5);
            fft_add(3, 0, 0, 5);
            // the wrap from slot 3 to slot 0
            fft_add(3, 13, 86, 90);
            fft_add(0, 0, 0, 4);

            add_desc(0, 0, 0, 5, 2, 0);
            add_desc(0, 0, 10, 5, 4, 1);
            add_desc(0, 0, 30, 5, 1, 2);
            add_desc(0, 10, 0, 5, 3, 3);
            add_desc(0, 13, 80, 6, 4, 0);
            add_desc(1, 0, 0, 6, 4, 1);
            add_desc(3, 0, 0, 6, 4, 2);
            add_desc(3, 13, 86, 5, 2, 3);
            add_desc(0, 0, 0, 5, 4, 0);
            total = 5 + 5 + 5 + 5 + 6 + 6 + 6 + 5 + 5;

            fft_run = 1;
            progress("symbol 0 partly covered, gap to symbol 10, partial symbol 13, empty slot, wrap");
            wait_outputs(prb_limit(8000, 48), "slots");
            wait_fft_idle(prb_limit(2000, 5), "slots");
            wait_core(200);
            reg_check(PRB_COUNT, total, 32'hffffffff, "PRB_COUNT");
            reg_check(PRB_SKIP_COUNT, 0, 32'hffffffff, "PRB_SKIP_COUNT");
            check_error_flags(0, 32'hf, "slots");
        endtask

        // ------------------------------------------------------------------
        // run: invalid descriptors and packets of the wrong length

        static task test_errors();
            int total;
            start_core(91);
            load_sets(32'h0000000f);
            sink_mode = SINK_RANDOM;
            sink_percent = 70;
            fft_lead_percent = 30;

            // samples, two PRBs with a packet of the wrong length
            fft_add(0, 0, 0, 11);
            fft_add(0, 0, 85, 90);
            fft_spoil(0, 0, 5, 8'h00, 8'h04, 8'h00);
            fft_spoil(0, 0, 9, 8'h00, 8'h00, 8'h20);

            progress("invalid descriptors between valid ones");
            add_desc(0, 0, 0, 4, 2, 0);
            add_word(desc_word(0, 0, 91 + 85, 10, 4, 0));
            add_word(desc_word(0, 0, 91 + 100, 1, 4, 0));
            add_word(desc_word(0, 0, 91 + 4, 0, 4, 0));
            add_word(desc_word(0, 0, 91 + 4, 1, 0, 0));
            add_word(desc_word(0, 0, 91 + 4, 1, 5, 0));
            add_word(desc_word(0, 14, 91 + 4, 1, 4, 0));
            add_word(desc_word(0, 0, 91 + 4, 1, 4, 9));
            add_word(desc_word(0, 0, 50, 1, 4, 0));
            add_word(desc_word(0, 0, 91, 92, 4, 0));
            fh_push_raw(1'b0, 1'b0, desc_word(0, 0, 91 + 4, 1, 4, 0));
            add_desc(0, 0, 4, 4, 3, 1);

            progress("weight packets of the wrong length");
            fh_push_weight(5, 40);
            fh_push_weight(6, 65);
            fh_push_weight(7, 70);
            add_desc(0, 0, 8, 1, 4, 5);
            add_desc(0, 0, 8, 1, 4, 7);
            add_desc(0, 0, 8, 4, 4, 6);
            add_desc(0, 0, 85, 6, 1, 2);
            wait_fh_idle(20000, "errors");
            reg_check(LOADED, 32'h0000004f, 32'hffffffff, "LOADED after packets of the wrong length");
            total = 4 + 4 + 4 + 6 - 2;

            progress("sample packets of the wrong length");
            fft_run = 1;
            wait_outputs(prb_limit(3000, 18), "errors");
            wait_fft_idle(prb_limit(2000, 5), "errors");
            wait_core(200);
            reg_check(PRB_COUNT, total, 32'hffffffff, "PRB_COUNT");
            reg_check(PRB_SKIP_COUNT, 2, 32'hffffffff, "PRB_SKIP_COUNT");
            if (exp_desc_errors != 12) begin
                fail($sformatf("bench counts %0d dropped descriptors, 12 planned", exp_desc_errors));
            end
            check_error_flags(32'hf, 32'hf, "errors");

            progress("clear error flags, then counters");
            reg_write(CTRL, 32'h5);
            reg_check(ERROR, 0, 32'hf, "ERROR after clear");
            reg_check(DESC_ERROR_COUNT, 12, 32'hffffffff, "DESC_ERROR_COUNT after clearing flags");
            reg_write(CTRL, 32'h3);
            reg_check(DESC_ERROR_COUNT, 0, 32'hffffffff, "DESC_ERROR_COUNT after clear");
            reg_check(PRB_SKIP_COUNT, 0, 32'hffffffff, "PRB_SKIP_COUNT after clear");
            reg_check(PRB_COUNT, 0, 32'hffffffff, "PRB_COUNT after clear");
            reg_check(CTRL, 1, 32'h7, "CTRL after clears");
            exp_desc_errors = 0;
            exp_descriptor = 0;
            exp_weight_length = 0;
            exp_sample_length = 0;
        endtask

        // ------------------------------------------------------------------
        // run: a core reset between sample packets, then the skip rule

        static task test_skip();
            bit [31:0] v;
            start_core(0);
            load_sets(32'h00000006);
            sink_mode = SINK_RANDOM;
            sink_percent = 80;
            fft_lead_percent = 50;
            fft_add(0, 2, 0, 40);
            fft_spoil(0, 2, 20, 8'h10, 8'h00, 8'h00);
            add_desc(0, 2, 0, 41, 2, 1);

            // groups stop between packets at PRBs 12, 13 and 14
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = 1 + 12 + g % 3;
            end
            fft_run = 1;
            wait_fft_idle(prb_limit(2000, 14), "staggered stop");
            progress("groups between packets at PRBs 12 to 14, core reset");
            reset_offset();
            core_reset_pulse();
            wait_core(10);
            check_reset_state("after reset between packets");

            // the first descriptor after the reset goes with the dropped packet
            start_core(0);
            add_desc(0, 2, 0, 1, 4, 1);
            load_sets(32'h00000006);
            add_desc(0, 2, 11, 19, 2, 1, 0, 15);
            wait_fh_idle(1000, "resend");
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = 1 + 30;
            end
            wait_outputs(prb_limit(4000, 19), "after staggered resume");
            wait_fft_idle(prb_limit(2000, 5), "PRBs up to 29");
            wait_core(300);
            progress("PRBs 11 to 14 and 20 skipped");
            reg_check(PRB_SKIP_COUNT, 5, 32'hffffffff, "PRB_SKIP_COUNT after staggered resume");
            reg_check(PRB_COUNT, 14, 32'hffffffff, "PRB_COUNT after staggered resume");
            reg_check(ERROR, 32'h2, 32'hf, "ERROR after staggered resume");
            reg_check(DESC_ERROR_COUNT, 0, 32'hffffffff, "DESC_ERROR_COUNT after staggered resume");

            // every group between packets at PRB 30
            progress("groups between packets at PRB 30, core reset");
            reset_offset();
            core_reset_pulse();
            wait_core(10);
            check_reset_state("after reset at PRB 30");
            start_core(0);
            fh_push_raw(1'b0, 1'b1, desc_word(0, 2, 0, 1, 4, 1));
            load_sets(32'h00000002);
            add_desc(0, 2, 30, 11, 4, 1, 0, 31);
            wait_fh_idle(1000, "resend");
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = 1 << 30;
            end
            wait_outputs(prb_limit(4000, 11), "after aligned resume");
            wait_fft_idle(prb_limit(2000, 5), "PRBs up to 40");
            wait_core(300);
            progress("PRB 30 skipped");
            reg_check(PRB_SKIP_COUNT, 1, 32'hffffffff, "PRB_SKIP_COUNT after aligned resume");
            reg_check(PRB_COUNT, 10, 32'hffffffff, "PRB_COUNT after aligned resume");
            reg_check(ERROR, 32'h2, 32'hf, "ERROR after aligned resume");
            reg_check(DESC_ERROR_COUNT, 0, 32'hffffffff, "DESC_ERROR_COUNT after aligned resume");
            reg_read(STATUS, v);
            if (v[12:8] != 0) begin
                fail($sformatf("staging slots %b still held after the skipped PRBs", v[12:8]));
            end

            reset_groups_apart(3, 5, 0);
            reset_groups_apart(4, 6, 1);
            reset_dropped_only(5, 7);
            skip_as_last(8, 40);
            skip_while_issued(8, 50);
            skip_at_round_end(9, 0, 6);
        endtask

        // check the staging slots held when no descriptor is queued
        static task check_slots_held(input int expected, input string what);
            bit [31:0] value;
            reg_read(STATUS, value);
            if ($countones(value[12:8]) != expected || value[6:0] != 0 || value[13]) begin
                fail($sformatf("%s: STATUS %h, %0d staging slots held and queue level %0d, expected %0d slots and an empty queue",
                               what, value, $countones(value[12:8]), value[6:0], expected));
            end
        endtask

        // Core reset, then a descriptor of one PRB v that group 7 leaves out, and nothing else queued.
        // Groups 0 to 6 deliver v before any group starts v + 1, because a packet for v that began only
        // after the skip would lie behind no head and be kept. Then a descriptor of PRBs v + 2 and v + 3,
        // both left out by group 7, and skipped together when it starts v + 4. Set 3 is named by both
        // descriptors and set 0 by none, so neither may hold a weight packet once they have left.
        static task skip_as_last(input int symbol, input int v);
            int first;
            bit [31:0] conflicts;
            string what;
            what = $sformatf("symbol %0d, PRB %0d skipped as the last PRB of the only descriptor", symbol, v);
            progress($sformatf("%s, core reset", what));
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = fft_list.size();
            end
            reset_offset();
            core_reset_pulse();
            wait_core(10);
            wait_bridge(what);
            start_core(0);
            load_sets(32'h00000009);
            add_desc(0, symbol, v, 1, 4, 3);
            wait_fh_idle(1000, what);

            // PRBs v to v + 5, behind a PRB that every group sends first and the block drops
            fft_needs_prime = 1;
            fft_add(0, symbol, v, v + 5);
            first = fft_list.size() - 6;
            fft_spoil(0, symbol, v, 8'h80, 8'h00, 8'h00);
            fft_spoil(0, symbol, v + 2, 8'h80, 8'h00, 8'h00);
            fft_spoil(0, symbol, v + 3, 8'h80, 8'h00, 8'h00);

            // groups 0 to 6 send v, group 7 sends nothing
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = first + 1;
            end
            wait_fft_idle(2000, what);
            wait_core(50);
            reg_check(PRB_SKIP_COUNT, 0, 32'hffffffff, {what, ": PRB_SKIP_COUNT before group 7 moves on"});

            // every group sends v + 1, so v is skipped and v + 1 stays held
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = first + 2;
            end
            wait_fft_idle(2000, what);
            wait_core(100);
            progress($sformatf("%s: PRB %0d skipped, PRB %0d held without a descriptor", what, v, v + 1));
            reg_check(PRB_SKIP_COUNT, 1, 32'hffffffff, {what, ": PRB_SKIP_COUNT"});
            reg_check(PRB_COUNT, 0, 32'hffffffff, {what, ": PRB_COUNT"});
            reg_check(ERROR, 32'h2, 32'hf, {what, ": ERROR"});
            check_slots_held(1, what);

            // two PRBs skipped as one descriptor's last two, with v + 1 dropped behind its head
            what = $sformatf("symbol %0d, PRBs %0d and %0d skipped as the last PRBs of the only descriptor", symbol, v + 2,
                             v + 3);
            progress(what);
            add_desc(0, symbol, v + 2, 2, 4, 3);
            wait_fh_idle(1000, what);
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = first + 4;
            end
            wait_fft_idle(2000, what);
            wait_core(50);
            reg_check(PRB_SKIP_COUNT, 1, 32'hffffffff, {what, ": PRB_SKIP_COUNT before group 7 moves on"});
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = first + 6;
            end
            wait_fft_idle(2000, what);
            wait_core(100);
            reg_check(PRB_SKIP_COUNT, 3, 32'hffffffff, {what, ": PRB_SKIP_COUNT"});
            reg_check(PRB_COUNT, 0, 32'hffffffff, {what, ": PRB_COUNT"});
            check_slots_held(2, what);
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = 1 << 30;
            end

            // rewrite sets 3 and 0, each header taken at once
            what = $sformatf("symbol %0d, sets 3 and 0 rewritten after the skipped descriptors left", symbol);
            progress(what);
            reg_read(SET_CONFLICT_COUNT, conflicts);
            fh_push_weight(3, 65);
            fh_push_weight(0, 65);
            wait_fh_idle(1000, what);
            reg_check(SET_CONFLICT_COUNT, conflicts, 32'hffffffff, {what, ": SET_CONFLICT_COUNT"});

            // send the held PRBs v + 4 and v + 5 with the new weights
            add_desc(0, symbol, v + 4, 1, 4, 3);
            add_desc(0, symbol, v + 5, 1, 4, 0);
            wait_outputs(prb_limit(1000, 2), what);
        endtask

        // A descriptor of PRBs p and p + 1 on set 3, with p + 1 left out by group 7. Group 7 completes p
        // last and starts p + 2 straight after, so p + 1 is skipped as the last PRB while p still reads set 3.
        static task skip_while_issued(input int symbol, input int p);
            int first;
            int reads;
            int beats;
            bit [31:0] skips;
            bit [31:0] value;
            bit [31:0] conflicts;
            string what;
            what = $sformatf("symbol %0d, PRB %0d skipped as the last PRB while PRB %0d is issued", symbol, p + 1, p);
            progress(what);
            reg_read(PRB_SKIP_COUNT, skips);
            first = fft_list.size();
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = first;
            end
            fft_add(0, symbol, p, p + 2);
            fft_spoil(0, symbol, p + 1, 8'h80, 8'h00, 8'h00);
            add_desc(0, symbol, p, 2, 4, 3);
            wait_fh_idle(1000, what);

            // groups 0 to 6 send p and p + 1
            for (int g = 0; g < 7; g++) begin
                grp_stop[g] = first + 2;
            end
            wait_fft_idle(2000, what);
            wait_core(50);
            reg_check(PRB_SKIP_COUNT, skips, 32'hffffffff, {what, ": PRB_SKIP_COUNT before group 7 moves on"});

            // group 7 completes p and starts p + 2, and the skip must be counted before p sends a beat
            beats = beats_out;
            grp_stop[7] = first + 3;
            reads = 0;
            do begin
                reg_read(PRB_SKIP_COUNT, value);
                reads = reads + 1;
            end while (value == skips && reads < 40);
            if (value != skips + 1) begin
                fail($sformatf("%s: PRB_SKIP_COUNT reads %h, expected %h", what, value, skips + 1));
            end else if (beats_out != beats) begin
                fail($sformatf("%s: skip counted after %0d beats of PRB %0d", what, beats_out - beats, p));
            end else begin
                progress($sformatf("%s: skip counted before the first beat of PRB %0d", what, p));
            end

            // Rewrite set 3 while p is computed. The descriptor came first, so p must use the old weights.
            fh_push_weight(3, 65);
            wait_fh_idle(prb_limit(1000, 1), what);
            wait_outputs(prb_limit(1000, 1), what);
            wait_core(50);
            check_slots_held(1, what);

            // rewrite set 3 again, header taken at once
            reg_read(SET_CONFLICT_COUNT, conflicts);
            fh_push_weight(3, 65);
            wait_fh_idle(1000, what);
            reg_check(SET_CONFLICT_COUNT, conflicts, 32'hffffffff, {what, ": SET_CONFLICT_COUNT after set 3 rewritten"});

            // send p + 2 with the newest weights
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = 1 << 30;
            end
            add_desc(0, symbol, p + 2, 1, 4, 3);
            wait_outputs(prb_limit(1000, 1), what);
        endtask

        // One-PRB descriptors of u on set 0 and of u + 1 on set 3, where group 7 leaves out u + 1 and starts
        // u + 2 a set number of cycles after the beat that completed u. The offsets run from span cycles
        // below PRB_CYCLES to span above it, so that at one of them the skip of u + 1 meets the end of the
        // rounds of u and both descriptors leave in consecutive cycles. Each step starts with no rounds
        // running, which keeps the latency of both beats the same.
        static task skip_at_round_end(input int symbol, input int u0, input int span);
            int first;
            int u;
            int offset;
            int steps;
            int n;
            longint due;
            bit [31:0] skips;
            bit [31:0] prbs;
            bit [31:0] conflicts;
            string what;
            steps = 2 * span + 1;
            progress($sformatf("symbol %0d, PRB u + 1 skipped %0d to %0d cycles after PRB u completed", symbol,
                               PRB_CYCLES - span, PRB_CYCLES + span));
            reg_read(PRB_SKIP_COUNT, skips);
            reg_read(PRB_COUNT, prbs);
            first = fft_list.size();
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = first;
            end
            fft_add(0, symbol, u0, u0 + 2 * steps);
            for (int k = 0; k < steps; k++) begin
                fft_spoil(0, symbol, u0 + 2 * k + 1, 8'h80, 8'h00, 8'h00);
            end

            for (int k = 0; k < steps; k++) begin
                u = u0 + 2 * k;
                offset = PRB_CYCLES - span + k;
                what = $sformatf("symbol %0d, PRB %0d skipped %0d cycles after PRB %0d completed", symbol, u + 1, offset, u);
                add_desc(0, symbol, u, 1, 4, 0);
                add_desc(0, symbol, u + 1, 1, 4, 3);
                wait_fh_idle(1000, what);

                // groups 0 to 6 send u and u + 1, group 7 sends u in the first step only
                for (int g = 0; g < group_count; g++) begin
                    grp_stop[g] = first + 2 * k + 2;
                end
                n = 0;
                while (complete_pos != ring(0, symbol, u) && n < 3000) begin
                    @(posedge core_clk);
                    n = n + 1;
                end
                if (complete_pos != ring(0, symbol, u)) begin
                    fail($sformatf("%s: PRB %0d never completed", what, u));
                    return;
                end

                // Start u + 2 in group 7 at the offset. It is released a cycle early, because the source
                // drives its first beat at the next edge.
                due = complete_cycle + offset - 1;
                while (cycle < due) begin
                    @(posedge core_clk);
                end
                grp_stop[7] = first + 2 * k + 3;
                wait_fft_idle(2000, what);
                if (grp_start_cycle[7] - complete_cycle != offset) begin
                    fail($sformatf("%s: group 7 started PRB %0d %0d cycles after PRB %0d completed", what, u + 2,
                                   grp_start_cycle[7] - complete_cycle, u));
                end
                wait_outputs(prb_limit(1000, 1), what);
                wait_core(20);
                check_slots_held(1, what);
            end
            reg_check(PRB_SKIP_COUNT, skips + steps, 32'hffffffff, "PRB_SKIP_COUNT after the skips at the round end");
            reg_check(PRB_COUNT, prbs + steps, 32'hffffffff, "PRB_COUNT after the skips at the round end");

            // rewrite sets 0 and 3, each header taken at once
            what = $sformatf("symbol %0d, sets 0 and 3 rewritten after the skips at the round end", symbol);
            progress(what);
            reg_read(SET_CONFLICT_COUNT, conflicts);
            fh_push_weight(0, 65);
            fh_push_weight(3, 65);
            wait_fh_idle(1000, what);
            reg_check(SET_CONFLICT_COUNT, conflicts, 32'hffffffff, {what, ": SET_CONFLICT_COUNT"});

            // send the last u with the new weights of set 3
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = 1 << 30;
            end
            add_desc(0, symbol, u0 + 2 * steps, 1, 4, 3);
            wait_outputs(prb_limit(1000, 1), what);
        endtask

        // send PRBs 0 to p - 1 of a symbol, then leave the groups where the list entries say
        static task place_groups(input int symbol, input int p, input string what);
            int n;
            add_desc(0, symbol, 0, p, 4, 1);
            wait_outputs(prb_limit(4000, 9), what);
            n = 0;
            while (!fft_parked() && n < 20000) begin
                @(posedge core_clk);
                n = n + 1;
            end
            if (!fft_parked()) begin
                fail($sformatf("%s: groups never reached their places", what));
            end
            reset_offset();
            core_reset_pulse();
            wait_core(10);
            wait_bridge(what);
        endtask

        // Core reset with group 7 at subcarrier 6 of PRB p and groups 0 to 6 past PRB p + lead.
        // Group 7 loses the rest of p and the others lose p + lead + 1, so p to p + lead + 1 are skipped.
        static task reset_groups_apart(input int symbol, input int p, input int lead);
            int base;
            string what;
            what = $sformatf("symbol %0d, group 7 in PRB %0d, groups 0 to 6 past PRB %0d", symbol, p, p + lead);
            progress($sformatf("%s, core reset", what));
            base = fft_list.size();
            fft_add(0, symbol, 0, p + 8);
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = base + p + lead + 1;
            end
            grp_stop[7] = base + p + 1;
            grp_pause[7] = base + p;
            place_groups(symbol, p, what);

            // every group carries on at once, and the descriptor follows the set
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = 1 << 30;
                grp_pause[g] = -1;
            end
            start_core(0);
            load_sets(32'h00000002);
            add_desc(0, symbol, p, 9, 4, 1, p + lead + 2, p + lead + 2);
            wait_outputs(prb_limit(4000, 9), what);
            wait_fft_idle(prb_limit(2000, 5), what);
            wait_core(300);
            reg_check(PRB_SKIP_COUNT, lead + 2, 32'hffffffff, {what, ": PRB_SKIP_COUNT"});
            reg_check(PRB_COUNT, 7 - lead, 32'hffffffff, {what, ": PRB_COUNT"});
            reg_check(ERROR, 32'h2, 32'hf, {what, ": ERROR"});
        endtask

        // Core reset with groups 0 to 6 at subcarrier 6 of PRB p and group 7 at subcarrier 6 of p + 1.
        // The rest of those packets is dropped and the stream then stops, so only the dropped beats
        // of group 7 show that p can never complete.
        static task reset_dropped_only(input int symbol, input int p);
            int base;
            string what;
            what = $sformatf("symbol %0d, groups in PRBs %0d and %0d", symbol, p, p + 1);
            progress($sformatf("%s, core reset", what));
            base = fft_list.size();
            fft_add(0, symbol, 0, p + 8);
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = base + p + 1;
                grp_pause[g] = base + p;
            end
            grp_stop[7] = base + p + 2;
            grp_pause[7] = base + p + 1;
            place_groups(symbol, p, what);

            // finish the cut packets, which are dropped, and send nothing more
            for (int g = 0; g < group_count; g++) begin
                grp_pause[g] = -1;
            end
            start_core(0);
            wait_fft_idle(2000, what);
            load_sets(32'h00000002);
            add_desc(0, symbol, p, 9, 4, 1, p + 2, p + 2);
            wait_fh_idle(1000, what);
            wait_core(200);
            progress($sformatf("%s: stream stopped, head PRB must be skipped on dropped beats alone", what));
            reg_check(PRB_SKIP_COUNT, 1, 32'hffffffff, {what, ": PRB_SKIP_COUNT with the stream stopped"});
            reg_check(PRB_COUNT, 0, 32'hffffffff, {what, ": PRB_COUNT with the stream stopped"});

            // then group 7 starts p + 2, which skips p + 1
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = 1 << 30;
            end
            wait_outputs(prb_limit(4000, 9), what);
            wait_fft_idle(prb_limit(2000, 5), what);
            wait_core(300);
            reg_check(PRB_SKIP_COUNT, 2, 32'hffffffff, {what, ": PRB_SKIP_COUNT"});
            reg_check(PRB_COUNT, 7, 32'hffffffff, {what, ": PRB_COUNT"});
            reg_check(ERROR, 32'h2, 32'hf, {what, ": ERROR"});
        endtask

        // ------------------------------------------------------------------
        // run: core reset alone in mid-traffic

        static task core_reset_with_access(input string what);
            bit [31:0] d;
            bit e;
            bit a;
            reset_offset();
            fork
                core_reset_pulse();
            join_none
            #(4 * hclk_period);
            ahb_transfer(0, STATUS, 0, 3'b010, 1, d, e, a);
            if (!e || a) begin
                fail($sformatf("%s: AHB read during core reset got ERROR %b aborted %b", what, e, a));
            end
            wait (core_rst_n);
            wait_core(10);
            check_reset_state(what);
        endtask

        static function int fft_front_prb(input int slot, input int symbol);
            int front;
            front = fft_front();
            if (front < 0 || front / 91 != ring(slot, symbol, 0) / 91) begin
                return -1;
            end
            return front % 91;
        endfunction

        // The core takes a request at the third core_clk edge after the request edge, and its acknowledge lasts
        // from there to the first core_clk edge of the reset. The access gets OKAY when an hclk edge falls within
        // the acknowledge, and ERROR otherwise.
        static function bit core_cut_okay(input real request_ns, input real taken_ns, input real reset_ns);
            real ack_end_ns;
            real ack_sample_ns;
            if (reset_ns < taken_ns) begin
                return 0;
            end
            ack_end_ns = taken_ns + $ceil((reset_ns - taken_ns) / core_period) * core_period;
            ack_sample_ns = request_ns + $ceil((taken_ns - request_ns) / hclk_period) * hclk_period;
            return ack_sample_ns < ack_end_ns;
        endfunction

        // Read or write of FIRST_PRB from an idle bridge, with core_rst_n falling halfway through the first data
        // cycle (place 0), between the request edge and the next core_clk edge (1), half a core cycle before (2) or
        // after (3) the core takes the request, or half an hclk cycle after the first hclk edge that follows (4).
        // Place 5 starts the access at the edge that ends a write, while the bridge is still closing that write's
        // handshake, and cuts it halfway through its address phase. With new_phase the start edge has another
        // phase to core_clk than the last cut's, so that place 3 meets both outcomes.
        static task core_cut(input bit write, input int place, input bit new_phase, input bit [31:0] prior,
                             input bit [31:0] value, input bit [31:0] after);
            bit [31:0] d;
            bit e;
            bit a;
            bit done;
            bit okay;
            real phase;
            real apart;
            real start_ns;
            real request_ns;
            real taken_ns;
            real reset_ns;
            real end_ns;
            real first_edge_ns;
            int edges;
            int n;
            string what;
            string expected;
            string seen;
            if (write) begin
                what = $sformatf("write of FIRST_PRB cut by a core reset at place %0d", place);
            end else begin
                what = $sformatf("read of FIRST_PRB cut by a core reset at place %0d", place);
            end
            if (place != 5) begin
                reg_write(FIRST_PRB, prior);
                repeat (3) @(posedge hclk);
            end

            // pick the start edge
            n = 0;
            do begin
                @(posedge hclk);
                phase = now_ns() - last_core_edge_ns;
                apart = (phase > cut_phase) ? phase - cut_phase : cut_phase - phase;
                if (core_period - apart < apart) begin
                    apart = core_period - apart;
                end
                n = n + 1;
            end while (new_phase && apart < 0.25 * core_period && n < 8);
            cut_phase = phase;
            if (place == 5) begin
                ahb_transfer(1, FIRST_PRB, prior, 3'b010, 0, d, e, a);
                if (e || a) begin
                    fail($sformatf("%s: write before the cut got ERROR %b aborted %b", what, e, a));
                end
            end

            // place the reset
            start_ns = now_ns();
            request_ns = start_ns + 2.0 * hclk_period;
            taken_ns = last_core_edge_ns + ($floor((request_ns - last_core_edge_ns) / core_period) + 3.0) * core_period;
            case (place)
                0: reset_ns = start_ns + 1.5 * hclk_period;
                1: reset_ns = (request_ns + taken_ns - 2.0 * core_period) / 2.0;
                2: reset_ns = taken_ns - 0.5 * core_period;
                3: reset_ns = taken_ns + 0.5 * core_period;
                5: reset_ns = start_ns + 0.5 * hclk_period;
                default: reset_ns = request_ns + ($ceil((taken_ns - request_ns) / hclk_period) + 0.5) * hclk_period;
            endcase
            okay = core_cut_okay(request_ns, taken_ns, reset_ns);
            expected = okay ? "OKAY" : "ERROR";

            // run the access and cut it
            done = 0;
            fork
                begin
                    ahb_transfer(write, FIRST_PRB, value, 3'b010, 0, d, e, a);
                    end_ns = now_ns();
                    done = 1;
                end
            join_none
            #(reset_ns - now_ns());
            progress($sformatf("%s, %0.2f ns after the request edge and %0.2f ns from the edge where the core takes it, %s expected",
                               what, reset_ns - request_ns, reset_ns - taken_ns, expected));
            fork
                core_reset_pulse();
            join_none
            wait (done);

            // check the response
            first_edge_ns = start_ns + $ceil((reset_ns - start_ns) / hclk_period) * hclk_period;
            edges = int'((end_ns - first_edge_ns) / hclk_period) + 1;
            seen = e ? "ERROR" : "OKAY";
            progress($sformatf("%s: %s, hreadyout high at hclk edge %0d after the reset", what, seen, edges));
            if (a) begin
                fail($sformatf("%s: aborted", what));
            end else if (e == okay) begin
                fail($sformatf("%s: %s response, expected %s", what, seen, expected));
            end else if (okay && !write && d[8:0] != prior[8:0]) begin
                fail($sformatf("%s: read returned %h, expected %h from before the reset", what, d[8:0], prior[8:0]));
            end
            if (edges > 5) begin
                fail($sformatf("%s: hreadyout high at hclk edge %0d after core_rst_n fell, expected by edge 5", what,
                               edges));
            end
            if (ahb_request_ns < request_ns - 0.01 || ahb_request_ns > request_ns + 0.01) begin
                fail($sformatf("%s: first data cycle ended at %0.2f ns, expected %0.2f ns", what, ahb_request_ns,
                               request_ns));
            end

            // registers at reset value, then a write and read-back
            wait (core_rst_n);
            wait_bridge(what);
            reg_check(FIRST_PRB, 0, 32'h1ff, {what, ": FIRST_PRB after the reset"});
            reg_check(CTRL, 0, 32'h7, {what, ": CTRL after the reset"});
            reg_write(FIRST_PRB, after);
            reg_check(FIRST_PRB, after, 32'h1ff, {what, ": FIRST_PRB written after the reset"});
        endtask

        static task test_core_reset();
            int n;
            int places [0:6];
            start_core(0);
            load_sets(32'h0000000f);
            sink_mode = SINK_RANDOM;
            sink_percent = 70;
            fft_lead_percent = 40;

            // reset in the middle of a weight packet
            fft_add(0, 0, 0, 40);
            add_desc(0, 0, 0, 10, 4, 0);
            add_desc(0, 0, 10, 10, 3, 1);
            fh_push_wait(1500);
            fh_push_weight(4, 65);
            add_desc(0, 0, 20, 10, 4, 2);
            add_desc(0, 0, 30, 11, 4, 4);
            fft_run = 1;
            n = 0;
            while (!(fh_kind == FH_WEIGHT && fh_beat_index >= 30) && n < 20000) begin
                @(posedge core_clk);
                n = n + 1;
            end
            if (n >= 20000) begin
                fail("weight packet never reached beat 30");
            end
            progress("core reset at beat 30 of a weight packet");
            core_reset_with_access("reset in a weight packet");
            recover(0, 0, 40, 32'h00000007, 4, "after reset in a weight packet");
            reg_check(LOADED, 32'h00000007, 32'hffffffff, "LOADED after reset in a weight packet");
            check_error_flags(error_word(), 32'hd, "after reset in a weight packet");
            reg_check(PRB_COUNT, prbs_epoch, 32'hffffffff, "PRB_COUNT after reset in a weight packet");

            // reset in the middle of a group's PRB
            fft_add(0, 1, 0, 40);
            add_desc(0, 1, 0, 41, 2, 1);
            n = 0;
            while (!(fft_pending && fft_group == 3 && grp_beat[3] == 5 && fft_front_prb(0, 1) > 8) && n < prb_limit(4000, 12)) begin
                @(posedge core_clk);
                n = n + 1;
            end
            if (n >= prb_limit(4000, 12)) begin
                fail("group 3 never reached subcarrier 5 past PRB 8");
            end
            progress("core reset at subcarrier 5 of group 3");
            core_reset_with_access("reset in a sample packet");
            recover(0, 1, 40, 32'h00000003, 2, "after reset in a sample packet");
            check_error_flags(error_word(), 32'hd, "after reset in a sample packet");
            reg_check(PRB_COUNT, prbs_epoch, 32'hffffffff, "PRB_COUNT after reset in a sample packet");

            // reset in the middle of a layer packet
            fft_add(0, 2, 0, 40);
            add_desc(0, 2, 0, 41, 4, 0);
            sink_percent = 50;
            n = 0;
            while (!(pk_count == 2 && fft_front_prb(0, 2) > 6) && n < prb_limit(4000, 10)) begin
                @(posedge core_clk);
                n = n + 1;
            end
            if (n >= prb_limit(4000, 10)) begin
                fail("no layer packet reached beat 2 past PRB 6");
            end
            progress("core reset after beat 2 of a layer packet");
            core_reset_with_access("reset in a layer packet");
            recover(0, 2, 40, 32'h00000001, 4, "after reset in a layer packet");
            check_error_flags(error_word(), 32'hd, "after reset in a layer packet");
            reg_check(PRB_COUNT, prbs_epoch, 32'hffffffff, "PRB_COUNT after reset in a layer packet");

            // core reset with a bridge access pending
            wait_fft_idle(prb_limit(2000, 5), "before the bridge cuts");
            places = '{0, 1, 2, 3, 3, 4, 5};
            for (int k = 0; k < 2; k++) begin
                for (int i = 0; i < 7; i++) begin
                    core_cut(k == 0, places[i], i == 4, 32'h040 + 16 * i + k, 32'h1c0 - 8 * i - k, 32'h100 + 3 * i + k);
                end
            end
            if (reset_beats != core_resets) begin
                fail($sformatf("%0d reset beats after %0d core resets", reset_beats, core_resets));
            end
        endtask

        // ------------------------------------------------------------------
        // run: AHB reset alone

        // hresetn released 0.25 to 1.25 ns after an hclk edge, with the next access's address phase in that
        // same cycle
        static task ahb_release_with_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                               output bit [31:0] rdata, output bit error);
            bit a;
            @(posedge hclk);
            #(AHB_INPUT_NS * 0.2 * pick(rng_test, 1, 5));
            hresetn = 1'b1;
            ahb_transfer(write, addr, wdata, 3'b010, 0, rdata, error, a);
            if (a) begin
                fail("access in the first cycle after hresetn rose was not accepted");
            end
        endtask

        // Unmapped read in the first cycle after hresetn rises. The slave leaves reset on the
        // second hclk edge after hresetn rises and answers at once, so the two ERROR cycles
        // follow two cycles of wait.
        static task ahb_release_unmapped();
            int edges;
            int first_error;
            hresetn = 1'b0;
            #(ahb_reset_ns);
            @(posedge hclk);
            #(AHB_INPUT_NS * 0.2 * pick(rng_test, 1, 5));
            hresetn = 1'b1;
            m_hsel <= 1'b1;
            haddr <= 12'h018;
            m_htrans <= 2'b10;
            hwrite <= 1'b0;
            hsize <= 3'b010;
            @(posedge hclk);
            if (!hreadyout) begin
                fail("hreadyout low in the first cycle after hresetn rose");
            end
            ahb_idle();
            edges = 0;
            first_error = 0;
            do begin
                @(posedge hclk);
                edges = edges + 1;
                if (first_error == 0 && !hreadyout && hresp) begin
                    first_error = edges;
                end
            end while (!hreadyout && edges < 20);
            if (first_error != 3 || edges != 4 || !hresp) begin
                fail($sformatf("unmapped read in the first cycle after hresetn: ERROR from data cycle %0d, done in cycle %0d (hresp %b), expected 3 and 4",
                               first_error, edges, hresp));
            end
        endtask

        // A write in the first cycle after hresetn rises, cut by a second AHB reset in its first data
        // cycle, while the slave still holds that data phase. hreadyout must be high from the first hclk
        // edge of the second reset, and the write is dropped because no request was raised.
        static task ahb_reset_in_held_phase(input bit [31:0] value, input bit [31:0] prior);
            bit [31:0] d;
            bit e;
            bit [31:0] fork_data;
            bit fork_error;
            bit fork_aborted;
            int outcome;
            ahb_reset_fall();
            #(ahb_reset_ns);
            @(posedge hclk);
            #(AHB_INPUT_NS * 0.2 * pick(rng_test, 1, 5));
            hresetn = 1'b1;
            fork
                ahb_transfer(1, FIRST_PRB, value, 3'b010, 0, fork_data, fork_error, fork_aborted);
            join_none
            @(posedge hclk);
            #(hclk_period * (0.2 + 0.1 * pick(rng_test, 0, 5)));
            progress($sformatf("hresetn %0.2f ns into the held data phase of a write in the first cycle after an AHB reset",
                               now_ns() - last_hclk_edge_ns));
            ahb_reset_fall();
            #(ahb_reset_ns);
            cut_write_outcome(outcome);
            if (outcome != CUT_DROPPED) begin
                fail($sformatf("write cut in its held data phase has outcome %0d, expected dropped", outcome));
            end
            ahb_release_with_access(0, FIRST_PRB, 0, d, e);
            if (e || d[8:0] != prior[8:0]) begin
                fail($sformatf("FIRST_PRB reads %h ERROR %b after a write of %h cut in its held data phase, expected %h",
                               d[8:0], e, value[8:0], prior[8:0]));
            end
        endtask

        // A write of FIRST_PRB from an idle bridge, cut by hresetn halfway between its request edge and the
        // next core_clk edge (place 0), or half a core cycle (place 1) or one and a half (place 2) after it.
        static task cut_write(input bit [31:0] value, input int place, input bit [31:0] prior);
            bit [31:0] d;
            bit e;
            bit [31:0] fork_data;
            bit fork_error;
            bit fork_aborted;
            real sample_ns;
            int outcome;
            repeat (4) @(posedge hclk);
            ahb_request_ns = -1.0;
            fork
                ahb_transfer(1, FIRST_PRB, value, 3'b010, 1, fork_data, fork_error, fork_aborted);
            join_none
            wait (ahb_request_ns >= 0.0);
            sample_ns = last_core_edge_ns + core_period;
            if (place == 0) begin
                #((sample_ns - now_ns()) / 2.0);
            end else begin
                #(sample_ns - now_ns() + core_period * (place - 0.5));
            end
            if (place == 0) begin
                progress($sformatf("hresetn %0.2f ns after the request edge of a FIRST_PRB write, %0.2f ns before the next core_clk edge",
                                   now_ns() - ahb_request_ns, sample_ns - now_ns()));
            end else begin
                progress($sformatf("hresetn %0.2f ns after the request edge of a FIRST_PRB write, %0.2f ns after the next core_clk edge",
                                   now_ns() - ahb_request_ns, now_ns() - sample_ns));
            end
            ahb_reset_fall();
            #(ahb_reset_ns);
            cut_write_outcome(outcome);
            if (outcome != (place == 0 ? CUT_DROPPED : CUT_DONE)) begin
                fail($sformatf("cut write placed at %0d, outcome %0d", place, outcome));
            end
            ahb_release_with_access(0, FIRST_PRB, 0, d, e);
            if (e || !cut_value_ok(outcome, d[8:0], prior[8:0], value[8:0])) begin
                fail($sformatf("FIRST_PRB reads %h ERROR %b after a write of %h cut by hresetn, expected %h", d[8:0], e,
                               value[8:0], outcome == CUT_DONE ? value[8:0] : prior[8:0]));
            end
        endtask

        // A read taken at the first hclk edge after hresetn rises (E1) is held while the slave's reset
        // runs, then cut by hresetn 0.1 ns after E1. hready is the slave's own hreadyout, so it is low at
        // the first edge of the second reset (E2), and hreadyout must still be high after that edge.
        static task ahb_reset_in_held_read();
            bit taken;
            bit ready_at_edge;
            progress("held read cut by hresetn: both resets low");
            core_reset_assert();
            ahb_reset_fall();
            #(core_reset_ns + hclk_period);
            core_rst_n = 1'b1;
            repeat (4) @(posedge hclk);

            // release hresetn just after E0 and start the read in that cycle
            @(posedge hclk);
            #(0.1);
            hresetn = 1'b1;
            m_hsel <= 1'b1;
            haddr <= STATUS;
            m_htrans <= 2'b10;
            hwrite <= 1'b0;
            hsize <= 3'b010;

            // take the address phase at E1, then cut its data phase
            @(posedge hclk);
            taken = hready_pin;
            ahb_idle();
            #(0.1);
            if (!taken || hreadyout) begin
                fail($sformatf("held read cut by hresetn: hready %b at E1, hreadyout %b after it, expected 1 and 0",
                               taken, hreadyout));
            end
            ahb_reset_fall();

            // check the first edge of the second reset
            @(posedge hclk);
            ready_at_edge = hready_pin;
            #(0.1);
            if (ready_at_edge) begin
                fail("held read cut by hresetn: hready 1 at E2, expected 0 from hreadyout");
            end
            if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                fail($sformatf("held read cut by hresetn: hreadyout %b hresp %b after E2, expected 1 and 0", hreadyout,
                               hresp));
            end else begin
                progress($sformatf("held read cut by hresetn 0.10 ns after E1: hready %b at E2, hreadyout 1 hresp 0 after E2",
                                   ready_at_edge));
            end

            // end the second reset at its minimum length, then read back
            #(ahb_reset_fall_ns + ahb_reset_ns - now_ns());
            ahb_reset_release();
            wait_bridge("after the held read cut by hresetn");
            reg_check(CTRL, 0, 32'h7, "CTRL after the held read cut by hresetn");
        endtask

        static task test_ahb_reset();
            bit [31:0] d;
            bit e;
            bit [31:0] fork_data;
            bit fork_error;
            bit fork_aborted;
            bit [31:0] prior;
            bit [31:0] value;
            int outcome;
            ahb_reset_in_held_read();

            start_core(0);
            load_sets(32'h0000000f);
            sink_mode = SINK_RANDOM;
            sink_percent = 80;
            fft_add(0, 5, 0, 40);
            add_desc(0, 5, 0, 10, 4, 0);
            add_desc(0, 5, 10, 10, 2, 1);
            add_desc(0, 5, 20, 10, 3, 2);
            add_desc(0, 5, 30, 11, 4, 3);
            wait_fh_idle(2000, "descriptors");
            fft_run = 1;

            prior = 0;
            for (int i = 0; i < ahb_reset_rounds; i++) begin
                wait_core(pick(rng_test, 300, 1200));
                value = (i * 73 + 5) & 32'h1ff;
                progress($sformatf("hresetn during a write of FIRST_PRB, access %0d", i));
                fork
                    ahb_transfer(1, FIRST_PRB, value, 3'b010, 1, fork_data, fork_error, fork_aborted);
                join_none
                @(posedge hclk);
                #(hclk_period * (0.3 + pick(rng_test, 0, 5)));
                ahb_reset_fall();
                #(ahb_reset_ns);
                cut_write_outcome(outcome);
                ahb_release_with_access(0, FIRST_PRB, 0, d, e);
                if (e) begin
                    fail("read of FIRST_PRB in the first cycle after hresetn got ERROR");
                end else if (!cut_value_ok(outcome, d[8:0], prior[8:0], value[8:0])) begin
                    fail($sformatf("FIRST_PRB reads %h after an AHB reset %0.2f ns after the write's request edge, expected %h (old %h, new %h, outcome %0d)",
                                   d[8:0], ahb_reset_fall_ns - ahb_request_ns, outcome == CUT_DONE ? value[8:0] : prior[8:0],
                                   prior[8:0], value[8:0], outcome));
                end
                prior = d[8:0];

                // a write as the first access, then read back
                ahb_reset_fall();
                #(ahb_reset_ns);
                value = (i * 151 + 17) & 32'h1ff;
                ahb_release_with_access(1, FIRST_PRB, value, d, e);
                if (e) begin
                    fail("write of FIRST_PRB in the first cycle after hresetn got ERROR");
                end
                reg_check(FIRST_PRB, value, 32'h1ff, "FIRST_PRB written in the first cycle after hresetn");
                reg_check(CTRL, 1, 32'h7, "CTRL after an AHB reset");
                prior = value;

                ahb_release_unmapped();
                ahb_reset_in_held_phase((i * 29 + 200) & 32'h1ff, prior);
            end

            // writes cut between the bridge request and the core's first look at it, and after that
            reg_write(FIRST_PRB, 32'h0a5);
            cut_write(32'h15a, 0, 32'h0a5);
            cut_write(32'h0c3, 0, 32'h0a5);
            cut_write(32'h13c, 1, 32'h0a5);
            cut_write(32'h099, 2, 32'h13c);

            wait_outputs(prb_limit(4000, 41), "traffic across AHB resets");
            wait_core(100);
            reg_check(PRB_COUNT, 41, 32'hffffffff, "PRB_COUNT");
            reg_check(ERROR, 0, 32'hf, "ERROR");
            if (reset_beats != core_resets) begin
                fail("a reset beat was sent without a core reset");
            end
        endtask

        // ------------------------------------------------------------------
        // run: both resets, random start states and a sweep across a bridge transfer

        static task random_traffic(input int symbol);
            int prb;
            int count;
            fft_add(0, symbol, 0, 30);
            prb = 0;
            while (prb < 31) begin
                count = pick(rng_test, 1, 8);
                if (prb + count > 31) begin
                    count = 31 - prb;
                end
                add_desc(0, symbol, prb, count, pick(rng_test, 1, 4), pick(rng_test, 0, 3));
                prb = prb + count;
                if (pick(rng_test, 0, 3) == 0) begin
                    fh_push_weight(pick(rng_test, 0, 3), 65);
                end
            end
        endtask

        static task bridge_sweep(input int kind);
            bit [31:0] d;
            bit e;
            bit a;
            bit [31:0] value;
            bit [31:0] prior;
            bit done;
            int n;
            int outcome;
            prior = 0;
            reg_write(FIRST_PRB, 0);
            for (int step = 0; step < sweep_steps; step++) begin
                value = (step * 37 + 11) & 32'h1ff;

                // start from an idle bridge, so that the request is raised at the end of the first data cycle
                repeat (4) @(posedge hclk);
                done = 0;
                fork
                    begin
                        ahb_transfer(1, FIRST_PRB, value, 3'b010, 0, d, e, a);
                        done = 1;
                    end
                join_none
                #(step * 1.0 + 0.3);
                if (kind != 1) begin
                    fork
                        core_reset_pulse();
                    join_none
                end
                if (kind != 0) begin
                    fork
                        ahb_reset_pulse();
                    join_none
                end
                #(0.1);
                n = 0;
                while (!done && n < 400) begin
                    @(posedge hclk);
                    n = n + 1;
                end
                if (!done) begin
                    fail($sformatf("reset %0d ns into a bridge write: the access never ends", step));
                end
                wait (core_rst_n && hresetn);

                // First access after the last reset ends. After an AHB reset alone its address phase starts
                // at once, in the hclk cycle in which hresetn rose. A core reset ends at any phase, so after
                // one the access waits for an hclk edge.
                if (kind == 0) begin
                    #(0.2);
                    ahb_transfer(0, FIRST_PRB, 0, 3'b010, 1, d, e, a);
                    if (!e && d[8:0] != 0) begin
                        fail($sformatf("FIRST_PRB reads %h in the first cycle after a core reset", d[8:0]));
                    end
                end else begin
                    cut_write_outcome(outcome);
                    ahb_transfer(0, FIRST_PRB, 0, 3'b010, kind == 2, d, e, a);
                    if (kind == 1 && (e || !cut_value_ok(outcome, d[8:0], prior[8:0], value[8:0]))) begin
                        fail($sformatf("FIRST_PRB reads %h ERROR %b after an AHB reset %0d ns into a write, expected %h (old %h, new %h, outcome %0d)",
                                       d[8:0], e, step, outcome == CUT_DONE ? value[8:0] : prior[8:0], prior[8:0],
                                       value[8:0], outcome));
                    end
                    if (kind == 2 && !e && d[8:0] != 0) begin
                        fail($sformatf("FIRST_PRB reads %h after both resets", d[8:0]));
                    end
                end

                // the bridge works again
                n = 0;
                do begin
                    ahb_transfer(0, FIRST_PRB, 0, 3'b010, 1, d, e, a);
                    n = n + 1;
                end while (e && n < 20);
                if (e) begin
                    fail("AHB accesses still get ERROR long after the resets");
                end
                if (kind != 1 && d[8:0] != 0) begin
                    fail($sformatf("FIRST_PRB reads %h after a core reset", d[8:0]));
                end
                value = (step * 91 + 3) & 32'h1ff;
                reg_write(FIRST_PRB, value);
                reg_check(FIRST_PRB, value, 32'h1ff, "FIRST_PRB after the sweep step");
                prior = value;
            end
        endtask

        static task test_resets();
            int wait_cycles;
            sink_mode = SINK_RANDOM;
            sink_percent = 60;
            fft_lead_percent = 40;
            fft_gap_percent = 5;
            for (int i = 0; i < reset_rounds; i++) begin
                start_core(0);
                load_sets(32'h0000000f);
                random_traffic(4 * i);
                fft_run = 1;
                wait_cycles = pick(rng_test, 300, 2500);
                progress($sformatf("random traffic on symbol %0d, both resets after %0d cycles", 4 * i, wait_cycles));
                wait_core(wait_cycles);
                reset_offset();
                fork
                    core_reset_pulse();
                    begin
                        #(0.1 * pick(rng_test, 0, 20));
                        ahb_reset_pulse();
                    end
                join
                fh_q.delete();
                wait_core(10);
                check_reset_state("after both resets");
                recover(0, 4 * i, 30, 32'h0000000f, 4, "after both resets");
                wait_fft_idle(prb_limit(2000, 5), "after both resets");
                wait_core(100);
                check_error_flags(error_word(), 32'hd, "after both resets");
                reg_check(PRB_COUNT, prbs_epoch, 32'hffffffff, "PRB_COUNT after both resets");
            end
            fft_run = 0;

            progress("core reset at each point of a bridge write");
            bridge_sweep(0);
            progress("AHB reset at each point of a bridge write");
            bridge_sweep(1);
            progress("both resets at each point of a bridge write");
            bridge_sweep(2);

            progress("data path after the sweep");
            reset_offset();
            core_reset_pulse();
            wait_core(10);
            wait_bridge("after the sweep");
            start_core(0);
            load_sets(32'h00000001);
            fft_prime(ring(0, 12, 0) - 1);
            fft_add(0, 12, 0, 3);
            add_desc(0, 12, 0, 4, 4, 0);
            wait_fh_idle(1000, "final descriptor");
            fft_run = 1;
            wait_outputs(prb_limit(2000, 4), "after the sweep");
            if (reset_beats != core_resets) begin
                fail($sformatf("%0d reset beats after %0d core resets", reset_beats, core_resets));
            end
        endtask

        // ------------------------------------------------------------------
        // run: registers

        static task ahb_idle_check(input bit [1:0] trans);
            @(posedge hclk);
            m_hsel <= 1'b1;
            haddr <= STATUS;
            m_htrans <= trans;
            hwrite <= 1'b0;
            @(posedge hclk);
            if (!hreadyout) begin
                fail("hreadyout low before an IDLE or BUSY transfer");
            end
            ahb_idle();
            @(posedge hclk);
            if (!hreadyout || hresp) begin
                fail($sformatf("HTRANS %b: hreadyout %b hresp %b, expected a zero-wait OKAY", trans, hreadyout, hresp));
            end
        endtask

        // back-to-back transfers, each address phase in the previous data phase
        static task ahb_sequence(input int n);
            bit first_error;
            int waits;
            @(posedge hclk);
            m_hsel <= 1'b1;
            haddr <= seq_addr[0];
            m_htrans <= 2'b10;
            hwrite <= seq_write[0];
            hsize <= 3'b010;
            do begin
                @(posedge hclk);
            end while (!hreadyout);
            for (int i = 0; i < n; i++) begin
                hwdata <= seq_wdata[i];
                if (i + 1 < n) begin
                    haddr <= seq_addr[i + 1];
                    hwrite <= seq_write[i + 1];
                    m_htrans <= 2'b10;
                    m_hsel <= 1'b1;
                end else begin
                    ahb_idle();
                end
                first_error = 0;
                waits = 0;
                do begin
                    @(posedge hclk);
                    if (!hreadyout && hresp) begin
                        first_error = 1;
                    end
                    waits = waits + 1;
                end while (!hreadyout && waits < ahb_timeout_cycles);
                seq_rdata[i] = hrdata;
                seq_error[i] = hresp;
                if (hresp != first_error) begin
                    fail($sformatf("transfer %0d of a sequence: ERROR without its two cycles", i));
                end
            end
        endtask

        static task test_registers();
            bit [31:0] v;
            bit [31:0] d;
            bit e;
            bit a;
            bit [11:0] unmapped [0:7];
            bit [11:0] read_only [0:10];
            unmapped = '{12'h014, 12'h018, 12'h01c, 12'h040, 12'h044, 12'h100, 12'h800, 12'hffc};
            read_only = '{STATUS, LOADED, ERROR, PRB_COUNT, LANE_STALL_COUNT, SET_STALL_COUNT, OUTPUT_STALL_COUNT,
                          SET_CONFLICT_COUNT, BANK_CONFLICT_COUNT, DESC_ERROR_COUNT, PRB_SKIP_COUNT};

            progress("reset values");
            wait_core(50);
            check_reset_state("after power-up reset");

            progress("read-write registers");
            reg_write(FIRST_PRB, 32'h1ff);
            reg_check(FIRST_PRB, 32'h1ff, 32'h1ff, "FIRST_PRB");
            reg_write(FIRST_PRB, 32'hfffffe0b);
            reg_check(FIRST_PRB, 32'h00b, 32'h1ff, "FIRST_PRB upper bits");
            reg_write(CTRL, 32'h7);
            reg_check(CTRL, 32'h1, 32'h7, "CTRL with clear bits written");
            reg_write(CTRL, 32'h0);
            reg_check(CTRL, 32'h0, 32'h7, "CTRL cleared");
            reg_write(FIRST_PRB, 32'h0);

            progress("read-only registers ignore writes");
            foreach (read_only[i]) begin
                ahb_transfer(1, read_only[i], 32'hffffffff, 3'b010, 1, d, e, a);
                if (e || a) begin
                    fail($sformatf("write to read-only %h got ERROR", read_only[i]));
                end
            end
            check_reset_state("after writes to read-only registers");

            progress("unmapped addresses");
            foreach (unmapped[i]) begin
                ahb_transfer(0, unmapped[i], 0, 3'b010, 1, d, e, a);
                if (!e) begin
                    fail($sformatf("read of unmapped %h got OKAY", unmapped[i]));
                end
                ahb_transfer(1, unmapped[i], 32'h1, 3'b010, 1, d, e, a);
                if (!e) begin
                    fail($sformatf("write to unmapped %h got OKAY", unmapped[i]));
                end
            end
            reg_check(CTRL, 32'h0, 32'h7, "CTRL after unmapped writes");

            progress("byte and halfword accesses");
            ahb_transfer(1, FIRST_PRB, 32'h155, 3'b000, 1, d, e, a);
            ahb_transfer(0, FIRST_PRB + 2, 0, 3'b001, 1, d, e, a);
            if (e || d[8:0] != 9'h155) begin
                fail($sformatf("halfword read after byte write: %h ERROR %b", d, e));
            end

            progress("IDLE and BUSY transfers");
            ahb_idle_check(2'b00);
            ahb_idle_check(2'b01);

            progress("back-to-back transfers");
            seq_write = '{1, 0, 1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0};
            seq_addr = '{FIRST_PRB, FIRST_PRB, FIRST_PRB, FIRST_PRB, 12'h014, FIRST_PRB, CTRL, CTRL, STATUS, 0, 0, 0, 0, 0,
                         0, 0};
            seq_wdata = '{32'h011, 0, 32'h022, 0, 0, 0, 32'h1, 0, 0, 0, 0, 0, 0, 0, 0, 0};
            ahb_sequence(9);
            if (seq_error[0] || seq_error[1] || seq_rdata[1][8:0] != 9'h011) begin
                fail($sformatf("back-to-back write then read: %h", seq_rdata[1]));
            end
            if (seq_error[2] || seq_error[3] || seq_rdata[3][8:0] != 9'h022) begin
                fail($sformatf("second write then read: %h", seq_rdata[3]));
            end
            if (!seq_error[4]) begin
                fail("unmapped read within a sequence got OKAY");
            end
            if (seq_error[5] || seq_rdata[5][8:0] != 9'h022) begin
                fail($sformatf("read after an ERROR response: %h", seq_rdata[5]));
            end
            if (seq_error[6] || seq_error[7] || seq_rdata[7][2:0] != 3'b001) begin
                fail($sformatf("CTRL write then read: %h", seq_rdata[7]));
            end
            if (seq_error[8]) begin
                fail("STATUS read at the end of a sequence got ERROR");
            end

            progress("LOADED, descriptor errors and counter clear");
            start_core(0);
            load_sets(32'h00000221);
            reg_check(LOADED, 32'h00000221, 32'hffffffff, "LOADED");
            add_word(desc_word(0, 0, 0, 0, 1, 0));
            add_word(desc_word(0, 0, 0, 1, 1, 3));
            add_word(desc_word(0, 15, 0, 1, 1, 0));
            wait_fh_idle(1000, "invalid descriptors");
            wait_core(20);
            check_error_flags(32'h1, 32'hf, "three invalid descriptors");

            progress("staging slots held without a descriptor");
            fft_add(0, 0, 0, 1);
            fft_run = 1;
            wait_fft_idle(2000, "two PRBs");
            wait_core(20);
            reg_read(STATUS, v);
            if ($countones(v[12:8]) != 2 || v[6:0] != 0) begin
                fail($sformatf("STATUS %h with two complete PRBs and no descriptor", v));
            end

            progress("layer stream sending while held");
            sink_mode = SINK_HOLD;
            sink_hold = 1500;
            sink_state = 0;
            add_desc(0, 0, 0, 2, 2, 5);
            wait_core(800);
            reg_read(STATUS, v);
            if (!v[14]) begin
                fail($sformatf("STATUS %h while the layer stream is held", v));
            end
            wait_outputs(prb_limit(3000, 2), "two PRBs");
            sink_mode = SINK_READY;
            wait_core(20);
            reg_read(STATUS, v);
            if (v[14:8] != 0 || v[6:0] != 0) begin
                fail($sformatf("STATUS %h when idle", v));
            end
            reg_check(PRB_COUNT, 2, 32'hffffffff, "PRB_COUNT");
            reg_read(OUTPUT_STALL_COUNT, v);
            progress($sformatf("OUTPUT_STALL_COUNT %0d after a 1500-cycle hold", v));

            reg_write(CTRL, 32'h3);
            reg_check(PRB_COUNT, 0, 32'hffffffff, "PRB_COUNT after clear");
            reg_check(DESC_ERROR_COUNT, 0, 32'hffffffff, "DESC_ERROR_COUNT after clear");
            reg_check(OUTPUT_STALL_COUNT, 0, 32'hffffffff, "OUTPUT_STALL_COUNT after clear");
            reg_check(LANE_STALL_COUNT, 0, 32'hffffffff, "LANE_STALL_COUNT after clear");
            reg_check(ERROR, 32'h1, 32'hf, "ERROR after counter clear");
            reg_check(CTRL, 32'h1, 32'h7, "CTRL after counter clear");
            reg_write(CTRL, 32'h5);
            reg_check(ERROR, 32'h0, 32'hf, "ERROR after flag clear");
            exp_desc_errors = 0;
            exp_descriptor = 0;

            progress("descriptor queue full");
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = fft_list.size();
            end
            fft_add(0, 1, 0, queue_probe - 1);
            n_desc_before = desc_kept;
            for (int i = 0; i < queue_probe; i++) begin
                add_desc(0, 1, i, 1, 1, 0);
            end
            wait_core(600);
            progress($sformatf("%0d descriptors taken without samples", desc_kept - n_desc_before));
            if (desc_kept - n_desc_before < 64 || desc_kept - n_desc_before >= queue_probe) begin
                fail($sformatf("%0d descriptors taken without samples, the queue holds 64", desc_kept - n_desc_before));
            end
            reg_read(STATUS, v);
            if (v[6:0] != 64) begin
                fail($sformatf("STATUS queue level %0d with a full queue", v[6:0]));
            end

            progress("queue drains, every queued descriptor served");
            for (int g = 0; g < group_count; g++) begin
                grp_stop[g] = 1 << 30;
            end
            wait_outputs(prb_limit(3000, queue_probe), "full queue");
            reg_check(PRB_COUNT, queue_probe, 32'hffffffff, "PRB_COUNT after the full queue");
            reg_read(STATUS, v);
            if (v[6:0] != 0) begin
                fail($sformatf("STATUS queue level %0d after the queue drained", v[6:0]));
            end

            // a loaded set that no descriptor names is rewritten at once
            progress("every set rewritten twice while no descriptor names it");
            reg_read(SET_CONFLICT_COUNT, v);
            load_sets(32'hffffffff);
            load_sets(32'hffffffff);
            reg_check(SET_CONFLICT_COUNT, v, 32'hffffffff, "SET_CONFLICT_COUNT after rewriting unused sets");

            progress("descriptors held without samples");
            for (int i = 0; i < 10; i++) begin
                add_desc(0, 2, i, 1, 1, 0);
            end
            wait_fh_idle(1000, "ten descriptors");
            wait_core(20);
            reg_read(STATUS, v);
            if (v[6:0] != 10) begin
                fail($sformatf("STATUS queue level %0d with ten descriptors queued", v[6:0]));
            end

            progress("core reset clears the queue");
            reset_offset();
            core_reset_pulse();
            wait_core(10);
            check_reset_state("after reset with a full queue");
            fh_q.delete();
        endtask

        // ------------------------------------------------------------------
        // run: model vectors

        static task test_vectors();
            int n;
            int set;
            int beat;
            fh_item_t item;
            fft_entry_t entry;
            bit [15:0] user;
            for (int i = 0; i < 16; i++) begin
                vec_params[i] = 0;
            end
            for (int i = 0; i < 1024; i++) begin
                vec_desc[i] = 0;
                vec_expect[i] = 0;
            end
            $readmemh("tests/cases/vectors_params.hex", vec_params);
            $readmemh("tests/cases/vectors_desc.hex", vec_desc);
            $readmemh("tests/cases/vectors_sample.hex", vec_sample);
            $readmemh("tests/cases/vectors_expect.hex", vec_expect);
            if (vec_params[1] == 0 || vec_params[3] == 0) begin
                fail("model vectors missing from tests/cases");
                return;
            end
            vec_mode = 1;
            vec_index = 0;
            vec_prbs = vec_params[2];
            progress($sformatf("vectors: %0d fronthaul beats, %0d PRBs, %0d output beats", vec_params[1], vec_prbs,
                               vec_params[3]));

            // weights for the scoreboard, descriptors for the stream
            n = 0;
            while (n < vec_params[1]) begin
                if (vec_desc[n][65]) begin
                    set = vec_desc[n][4:0];
                    for (beat = 0; beat < 64; beat++) begin
                        for (int k = 0; k < 2; k++) begin
                            vec_weight[set * 128 + (beat / 2) * 4 + 2 * (beat % 2) + k] =
                                {vec_desc[n + 1 + beat][32 * k + 16 +: 12], vec_desc[n + 1 + beat][32 * k +: 12]};
                        end
                    end
                    n = n + 65;
                end else begin
                    n = n + 1;
                end
            end

            // sample positions, behind a PRB that the block drops after reset
            user = vec_sample[0][143:128];
            fft_needs_prime = 0;
            fft_prime((ring(user[15:14], user[13:10], user[9:3]) + RING - 1) % RING);
            for (int i = 0; i < vec_prbs; i++) begin
                user = vec_sample[i * 96][143:128];
                vec_pos[i] = ring(user[15:14], user[13:10], user[9:3]);
                entry = '0;
                entry.pos = vec_pos[i];
                fft_list.push_back(entry);
                pos_state[vec_pos[i]] = 1;
            end

            start_core(vec_params[0]);
            prime_fronthaul();
            n = 0;
            while (n < vec_params[1]) begin
                if (vec_desc[n][65]) begin
                    fh_push_weight(vec_desc[n][4:0], 65);
                    n = n + 65;
                end else begin
                    add_word(vec_desc[n][63:0]);
                    n = n + 1;
                end
            end
            wait_fh_idle(5000, "vector fronthaul stream");
            reg_check(LOADED, vec_params[5], 32'hffffffff, "LOADED");
            sink_mode = SINK_RANDOM;
            sink_percent = 75;
            fft_run = 1;
            wait_outputs(prb_limit(3000, 13), "vectors");
            wait_fft_idle(5000, "vectors");
            wait_core(100);
            if (vec_index != vec_params[3]) begin
                fail($sformatf("%0d output beats, the model has %0d", vec_index, vec_params[3]));
            end
            reg_check(PRB_COUNT, vec_params[4], 32'hffffffff, "PRB_COUNT");
            reg_check(ERROR, vec_params[6], 32'hf, "ERROR");
            reg_check(DESC_ERROR_COUNT, vec_params[7], 32'hffffffff, "DESC_ERROR_COUNT");
            reg_check(PRB_SKIP_COUNT, vec_params[8], 32'hffffffff, "PRB_SKIP_COUNT");

            layer_sections();
        endtask

        // Sections of one to four layers at full rate. At five lanes the last round takes slots 45 to 47,
        // which are layers 1 to 3 of subcarrier 11, so a one-layer PRB enables no lane in that round and
        // its output half must still be marked full.
        static task layer_sections();
            int layers [0:8];
            int counts [0:8];
            int first_slot;
            int enabled;
            int prb;
            int gap;
            int longest;
            layers = '{1, 2, 3, 4, 1, 4, 1, 3, 2};
            counts = '{3, 2, 2, 2, 1, 1, 2, 1, 1};
            vec_mode = 0;
            sink_mode = SINK_READY;
            load_sets(32'h0000000f);
            reg_write(CTRL, 32'h3);

            // report the lanes that each layer count enables in the last round
            first_slot = (ROUNDS - 1) * LANES;
            for (int l = 1; l <= 4; l++) begin
                enabled = 0;
                for (int n = first_slot; n < 48 && n < first_slot + LANES; n++) begin
                    if (n % 4 < l) begin
                        enabled = enabled + 1;
                    end
                end
                progress($sformatf("%0d layers: last round %0d takes slots %0d to %0d, %0d of %0d lanes enabled", l,
                                   ROUNDS - 1, first_slot, 47, enabled, LANES));
            end

            // send the samples at full rate and queue the sections
            progress("sections of 1, 2, 3, 4, 1, 4, 1, 3 and 2 layers, TREADY always high");
            section_cycles.delete();
            section_timing = 1;
            fft_add(2, 6, 0, 14);
            prb = 0;
            for (int i = 0; i < 9; i++) begin
                add_desc(2, 6, prb, counts[i], layers[i], i % 4);
                prb = prb + counts[i];
            end
            wait_outputs(prb_limit(3000, prb), "layer sections");
            section_timing = 0;
            wait_fft_idle(5000, "layer sections");
            wait_core(50);

            // check that consecutive PRBs leave no further apart than the lane count's rate
            longest = 0;
            for (int i = 1; i < section_cycles.size(); i++) begin
                gap = int'(section_cycles[i] - section_cycles[i - 1]);
                if (gap > longest) begin
                    longest = gap;
                end
            end
            progress($sformatf("layer sections: %0d PRBs, first layers at most %0d cycles apart, %0d lanes promise %0d",
                               section_cycles.size(), longest, LANES, PRB_CYCLES));
            if (section_cycles.size() != prb) begin
                fail($sformatf("layer sections: %0d PRBs out, %0d sent", section_cycles.size(), prb));
            end
            if (longest > PRB_CYCLES) begin
                fail($sformatf("layer sections: first layers of consecutive PRBs %0d cycles apart, more than %0d",
                               longest, PRB_CYCLES));
            end
            reg_check(PRB_COUNT, prb, 32'hffffffff, "PRB_COUNT after the layer sections");
            reg_check(LANE_STALL_COUNT, 0, 32'hffffffff, "LANE_STALL_COUNT after the layer sections");
            reg_check(PRB_SKIP_COUNT, 0, 32'hffffffff, "PRB_SKIP_COUNT after the layer sections");
        endtask

    endclass

    // ------------------------------------------------------------------
    // clocks

    initial begin
        core_period = 1.0;
        if ($value$plusargs("period_ns=%f", core_period)) begin
        end
        hclk_period = 2.5;
        core_clk = 1'b0;
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        hclk = 1'b0;
        #(0.37);
        forever begin
            #(hclk_period / 2.0);
            hclk = ~hclk;
        end
    end

    // ------------------------------------------------------------------
    // watchdog

    initial begin
        #(1.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
    end

    // ------------------------------------------------------------------
    // main

    initial begin
        // bench state
        antenna_count = 32;
        group_count = 8;
        set_count = 32;
        hold_rounds = 4;
        ahb_reset_rounds = 6;
        sweep_steps = 24;
        reset_rounds = 3;
        queue_probe = 70;
        reset_addr = '{CTRL, FIRST_PRB, STATUS, LOADED, ERROR, PRB_COUNT, LANE_STALL_COUNT, SET_STALL_COUNT,
                       OUTPUT_STALL_COUNT, SET_CONFLICT_COUNT, BANK_CONFLICT_COUNT, DESC_ERROR_COUNT, PRB_SKIP_COUNT};
        reset_mask = '{32'h7, 32'h1ff, 32'h3f7f, 32'hffffffff, 32'hf, 32'hffffffff, 32'hffffffff, 32'hffffffff,
                       32'hffffffff, 32'hffffffff, 32'hffffffff, 32'hffffffff, 32'hffffffff};
        reset_regs = 13;
        layer_beats = 6;
        beat_antennas = 4;
        errors = 0;
        finished = 0;
        bench_live = 0;
        cycle = 0;
        epoch = 0;
        realistic = 0;
        vec_mode = 0;
        vec_prbs = 0;
        vec_index = 0;
        exp_q.delete();
        sb_active = 0;
        sb_layer = 0;
        prbs_out = 0;
        prbs_epoch = 0;
        layers_out = 0;
        figure_on = 0;
        section_timing = 0;
        figure_skip = 0;
        figure_prbs = 0;
        last_prb_cycle = 0;
        prb_cycles_max = 0;
        pk_count = 0;
        pk_in_reset = 0;
        sink_mode = SINK_READY;
        sink_percent = 100;
        sink_hold = 0;
        sink_state = 0;
        sink_count = 0;
        sink_expect_reset = 1;
        reset_beats = 0;
        beats_out = 0;
        fft_top = 0;
        fft_tag_next = 1;
        fft_run = 0;
        fft_gap_percent = 0;
        fft_lead_percent = 0;
        fft_order = ORDER_RANDOM;
        fft_spread = 1;
        fft_phase_cycles = 900;
        fft_order_start = 0;
        fft_pending = 0;
        fft_group = 0;
        exp_sample_length = 0;
        sample_beats_in = 0;
        fh_busy = 0;
        fh_drop = 1;
        fh_kind = -1;
        fh_beat_index = 0;
        first_prb = 0;
        exp_desc_errors = 0;
        exp_descriptor = 0;
        exp_weight_length = 0;
        desc_kept = 0;
        n_desc_before = 0;
        core_resets = 1;
        core_window = 0;
        core_release_edges = 0;
        ahb_window = 0;
        ahb_reset_edges = 0;
        ahb_powerup = 1;
        ahb_powerup_misses = 0;
        reset_checks = 0;
        held = 0;
        held_beat = 0;
        axi_checks = 0;
        ahb_timeout_cycles = 400;
        ahb_request_ns = -1.0;
        ahb_sample_ns = -1.0;
        ahb_reset_fall_ns = -1.0;
        last_core_edge_ns = 0.0;
        last_hclk_edge_ns = -1.0;
        ahb_releases = 0;
        ahb_release_latest_ns = 0.0;
        cut_phase = -1.0;
        for (int g = 0; g < group_count; g++) begin
            grp_next[g] = 0;
            grp_beat[g] = -1;
            grp_len[g] = 12;
            grp_entry[g] = 0;
            grp_drop[g] = 1;
            grp_cut[g] = 0;
            grp_stop[g] = 1 << 30;
            grp_pause[g] = -1;
        end
        for (int s = 0; s < set_count; s++) begin
            set_gen[s] = 0;
            set_ok[s] = 0;
        end
        for (int p = 0; p < RING; p++) begin
            delivered[p] = 8'h00;
            pos_tag[p] = 0;
            pos_state[p] = 0;
        end
        for (int i = 0; i < 4096; i++) begin
            vec_weight[i] = 0;
        end
        for (int i = 0; i < 2048; i++) begin
            vec_sample[i] = 0;
        end

        // ports
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        s_sample_tvalid = 1'b0;
        s_sample_tdata = 0;
        s_sample_tuser = 0;
        s_sample_tlast = 1'b0;
        s_desc_tvalid = 1'b0;
        s_desc_tdata = 0;
        s_desc_tdest = 1'b0;
        s_desc_tlast = 1'b0;
        m_layer_tready = 1'b0;
        m_hsel = 1'b0;
        haddr = 0;
        m_htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'b010;
        hwdata = 0;
        scan_en = 1'b0;
        scan_in = 8'd0;

        // Drop both resets 0.1 ns in, before the first clock edge. The fall asserts every
        // asynchronous reset whatever state the registers start in.
        #(0.1);
        core_rst_n = 1'b0;
        hresetn = 1'b0;

        // plusargs
        test_name = "workload";
        if ($value$plusargs("test=%s", test_name)) begin
        end
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        seed_streams(seed);
        progress($sformatf("run %s, seed %0d, core period %0.3f ns, hclk period %0.3f ns, %0d lanes, %0d cycles a PRB",
                           test_name, seed, core_period, hclk_period, LANES, PRB_CYCLES));
        if (core_period <= 0.0) begin
            core_period = 1.0;
        end
        core_reset_ns = (16.0 * core_period > 4.0 * hclk_period) ? 16.0 * core_period : 4.0 * hclk_period;

        // Size the watchdog from the run's fixed cycles and the PRBs it takes at the lane count's rate,
        // with half of that again as margin.
        case (test_name)
            "workload": begin
                watchdog_fixed = 2000;
                watchdog_prbs = 112;
            end
            "mixed": begin
                watchdog_fixed = 14000;
                watchdog_prbs = 166;
            end
            "slots": begin
                watchdog_fixed = 6000;
                watchdog_prbs = 44;
            end
            "errors": begin
                watchdog_fixed = 2000;
                watchdog_prbs = 16;
            end
            "skip": begin
                watchdog_fixed = 15000;
                watchdog_prbs = 89;
            end
            "core_reset": begin
                watchdog_fixed = 8000;
                watchdog_prbs = 100;
            end
            "ahb_reset": begin
                watchdog_fixed = 1000;
                watchdog_prbs = 41;
            end
            "resets": begin
                watchdog_fixed = 15000;
                watchdog_prbs = 73;
            end
            "registers": begin
                watchdog_fixed = 11000;
                watchdog_prbs = 72;
            end
            "vectors": begin
                watchdog_fixed = 2000;
                watchdog_prbs = 28;
            end
            "sample_order": begin
                watchdog_fixed = 5000;
                watchdog_prbs = 190;
            end
            default: begin
                watchdog_fixed = 1000;
                watchdog_prbs = 0;
            end
        endcase
        watchdog_ns = 1.5 * (watchdog_fixed + watchdog_prbs * PRB_CYCLES) * core_period;
        progress($sformatf("watchdog at %0.0f ns", watchdog_ns));
        ahb_reset_ns = (4.0 * hclk_period > 4.0 * core_period) ? 4.0 * hclk_period : 4.0 * core_period;

        // power-up reset at minimum length
        #(4.9);
        bench_live = 1;
        #(ahb_reset_ns);
        Steps::ahb_reset_release();
        ahb_powerup = 0;
        progress($sformatf("power-up AHB reset with hready fed back: %0d hclk edges checked, %0d without hreadyout 1 and hresp 0",
                           ahb_reset_edges, ahb_powerup_misses));
        #(core_reset_ns - ahb_reset_ns + 0.25);
        core_rst_n = 1'b1;
        Steps::wait_core(8);

        // every group's first packet after the power-up reset is dropped
        fft_needs_prime = 1;

        if (test_name == "workload") begin
            Steps::test_workload();
        end else if (test_name == "mixed") begin
            Steps::test_mixed();
        end else if (test_name == "slots") begin
            Steps::test_slots();
        end else if (test_name == "errors") begin
            Steps::test_errors();
        end else if (test_name == "skip") begin
            Steps::test_skip();
        end else if (test_name == "core_reset") begin
            Steps::test_core_reset();
        end else if (test_name == "ahb_reset") begin
            Steps::test_ahb_reset();
        end else if (test_name == "resets") begin
            Steps::test_resets();
        end else if (test_name == "registers") begin
            Steps::test_registers();
        end else if (test_name == "vectors") begin
            Steps::test_vectors();
        end else if (test_name == "sample_order") begin
            Steps::test_sample_order();
        end else begin
            fail($sformatf("unknown run %s", test_name));
        end

        sb_final();
        progress($sformatf("%0d hresetn releases checked, the latest %0.3f ns after an hclk edge", ahb_releases,
                           ahb_release_latest_ns));
        progress($sformatf("%0d PRBs and %0d layer packets checked, %0d sample beats in, %0d reset-window edges checked, %0d AHB reset edges checked, %0d held beats checked",
                           prbs_out, layers_out, sample_beats_in, reset_checks, ahb_reset_edges, axi_checks));
        finish_bench();
    end

endmodule
