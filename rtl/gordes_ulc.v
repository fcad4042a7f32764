// Gordes-ULC top level

// Lane count, 5 unless the build defines ULC_LANES
`ifndef ULC_LANES
`define ULC_LANES 5
`endif

module gordes_ulc #(
    parameter LANES = `ULC_LANES
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire [127:0] s_sample_tdata,
    input  wire [15:0]  s_sample_tuser,
    input  wire         s_sample_tlast,
    input  wire         s_sample_tvalid,
    output wire         s_sample_tready,

    input  wire [63:0]  s_desc_tdata,
    input  wire         s_desc_tdest,
    input  wire         s_desc_tlast,
    input  wire         s_desc_tvalid,
    output wire         s_desc_tready,

    output wire [63:0]  m_layer_tdata,
    output wire [14:0]  m_layer_tuser,
    output wire         m_layer_tlast,
    output wire         m_layer_tvalid,
    input  wire         m_layer_tready,

    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // chains are stitched by the flow
    assign scan_out = 8'd0;

    // reset synchronizers
    wire core_rst_sync_n;
    wire ahb_rst_sync_n;

    ulc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_rst_sync_n)
    );

    ulc_reset_sync u_ahb_reset (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .rst_n_out (ahb_rst_sync_n)
    );

    // configuration and status
    wire        cfg_enable;
    wire [8:0]  cfg_first_prb;
    wire [6:0]  queue_level;
    wire        desc_active;
    wire [4:0]  slot_held;
    wire        out_sending;
    wire [31:0] set_loaded;

    // events for the counters and error flags
    wire ev_prb_done;
    wire ev_set_stall;
    wire ev_output_stall;
    wire ev_set_conflict;
    wire ev_bank_conflict;
    wire ev_desc_error;
    wire ev_prb_skip;
    wire ev_sample_length;
    wire ev_weight_length;

    // descriptor input to scheduler
    wire        desc_valid;
    wire [27:0] desc_data;
    wire        desc_ready;
    wire        retire_valid;
    wire [4:0]  retire_set;

    // weight rows
    wire         row_valid;
    wire [4:0]   row_set;
    wire [4:0]   row_ant;
    wire         row_last;
    wire [127:0] row_data;
    wire         row_ready;
    wire         loaded_valid;
    wire [4:0]   loaded_set;

    // head PRB and staging slots
    wire        head_valid;
    wire [12:0] head_pos;
    wire        head_ready;
    wire [2:0]  head_slot;
    wire        head_skip;
    wire        take_valid;
    wire [2:0]  take_slot;

    // stage 0 issue
    wire        rd_valid;
    wire [2:0]  rd_slot;
    wire [4:0]  rd_ant;
    wire [3:0]  rd_sc_lo;
    wire [2:0]  rd_sc_mask;
    wire        rd_release;
    wire        wt_rd_valid;
    wire [4:0]  wt_rd_set;
    wire [4:0]  wt_rd_ant;

    // stage 3 operands and lane control
    wire [95:0]      samp_data;
    wire [127:0]     wt_row;
    wire             lane_valid;
    wire             lane_first;
    wire             lane_last;
    wire [3:0]       lane_round;
    wire [LANES-1:0] lane_en;

    // PRB and round records for the output
    wire [1:0]       half_free;
    wire             prb_valid;
    wire             prb_half;
    wire [1:0]       prb_slot;
    wire [3:0]       prb_symbol;
    wire [6:0]       prb_index;
    wire [2:0]       prb_layers;
    wire             rnd_valid;
    wire             rnd_half;
    wire [3:0]       rnd_round;
    wire             rnd_last;
    wire [LANES-1:0] rnd_lane_en;
    wire [LANES*24-1:0] acc_i_all;
    wire [LANES*24-1:0] acc_q_all;

    // AHB bridge
    wire        br_req;
    wire [9:0]  br_addr;
    wire        br_write;
    wire [31:0] br_wdata;
    wire        br_ack;
    wire [31:0] br_rdata;

    ulc_sample_stage u_sample_stage (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .cfg_enable       (cfg_enable),
        .s_sample_tdata   (s_sample_tdata),
        .s_sample_tuser   (s_sample_tuser),
        .s_sample_tlast   (s_sample_tlast),
        .s_sample_tvalid  (s_sample_tvalid),
        .s_sample_tready  (s_sample_tready),
        .head_valid       (head_valid),
        .head_pos         (head_pos),
        .head_ready       (head_ready),
        .head_slot        (head_slot),
        .head_skip        (head_skip),
        .take_valid       (take_valid),
        .take_slot        (take_slot),
        .rd_valid         (rd_valid),
        .rd_slot          (rd_slot),
        .rd_ant           (rd_ant),
        .rd_sc_lo         (rd_sc_lo),
        .rd_sc_mask       (rd_sc_mask),
        .rd_release       (rd_release),
        .samp_data        (samp_data),
        .slot_held        (slot_held),
        .ev_sample_length (ev_sample_length)
    );

    ulc_desc_input u_desc_input (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .cfg_enable       (cfg_enable),
        .cfg_first_prb    (cfg_first_prb),
        .s_desc_tdata     (s_desc_tdata),
        .s_desc_tdest     (s_desc_tdest),
        .s_desc_tlast     (s_desc_tlast),
        .s_desc_tvalid    (s_desc_tvalid),
        .s_desc_tready    (s_desc_tready),
        .desc_valid       (desc_valid),
        .desc_data        (desc_data),
        .desc_ready       (desc_ready),
        .retire_valid     (retire_valid),
        .retire_set       (retire_set),
        .row_valid        (row_valid),
        .row_set          (row_set),
        .row_ant          (row_ant),
        .row_last         (row_last),
        .row_data         (row_data),
        .row_ready        (row_ready),
        .loaded_valid     (loaded_valid),
        .loaded_set       (loaded_set),
        .set_loaded       (set_loaded),
        .ev_set_conflict  (ev_set_conflict),
        .ev_desc_error    (ev_desc_error),
        .ev_weight_length (ev_weight_length)
    );

    ulc_scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .cfg_enable      (cfg_enable),
        .desc_valid      (desc_valid),
        .desc_data       (desc_data),
        .desc_ready      (desc_ready),
        .queue_level     (queue_level),
        .desc_active     (desc_active),
        .set_loaded      (set_loaded),
        .retire_valid    (retire_valid),
        .retire_set      (retire_set),
        .head_valid      (head_valid),
        .head_pos        (head_pos),
        .head_ready      (head_ready),
        .head_slot       (head_slot),
        .head_skip       (head_skip),
        .take_valid      (take_valid),
        .take_slot       (take_slot),
        .rd_valid        (rd_valid),
        .rd_slot         (rd_slot),
        .rd_ant          (rd_ant),
        .rd_sc_lo        (rd_sc_lo),
        .rd_sc_mask      (rd_sc_mask),
        .rd_release      (rd_release),
        .wt_rd_valid     (wt_rd_valid),
        .wt_rd_set       (wt_rd_set),
        .wt_rd_ant       (wt_rd_ant),
        .lane_valid      (lane_valid),
        .lane_first      (lane_first),
        .lane_last       (lane_last),
        .lane_round      (lane_round),
        .lane_en         (lane_en),
        .half_free       (half_free),
        .prb_valid       (prb_valid),
        .prb_half        (prb_half),
        .prb_slot        (prb_slot),
        .prb_symbol      (prb_symbol),
        .prb_index       (prb_index),
        .prb_layers      (prb_layers),
        .rnd_valid       (rnd_valid),
        .rnd_half        (rnd_half),
        .rnd_round       (rnd_round),
        .rnd_last        (rnd_last),
        .rnd_lane_en     (rnd_lane_en),
        .ev_prb_done     (ev_prb_done),
        .ev_set_stall    (ev_set_stall),
        .ev_output_stall (ev_output_stall),
        .ev_prb_skip     (ev_prb_skip)
    );

    ulc_weight_banks u_weight_banks (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .row_valid        (row_valid),
        .row_set          (row_set),
        .row_ant          (row_ant),
        .row_last         (row_last),
        .row_data         (row_data),
        .row_ready        (row_ready),
        .loaded_valid     (loaded_valid),
        .loaded_set       (loaded_set),
        .wt_rd_valid      (wt_rd_valid),
        .wt_rd_set        (wt_rd_set),
        .wt_rd_ant        (wt_rd_ant),
        .wt_row           (wt_row),
        .ev_bank_conflict (ev_bank_conflict)
    );

    // MAC lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            ulc_mac_lane #(
                .LANES      (LANES),
                .LANE_INDEX (lane)
            ) u_lane (
                .clk        (core_clk),
                .rst_n      (core_rst_sync_n),
                .scan_en    (scan_en),
                .lane_valid (lane_valid),
                .lane_first (lane_first),
                .lane_last  (lane_last),
                .lane_round (lane_round),
                .lane_en    (lane_en[lane]),
                .samp_data  (samp_data),
                .wt_row     (wt_row),
                .acc_i      (acc_i_all[lane*24 +: 24]),
                .acc_q      (acc_q_all[lane*24 +: 24])
            );
        end
    endgenerate

    ulc_output #(
        .LANES (LANES)
    ) u_output (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .prb_valid      (prb_valid),
        .prb_half       (prb_half),
        .prb_slot       (prb_slot),
        .prb_symbol     (prb_symbol),
        .prb_index      (prb_index),
        .prb_layers     (prb_layers),
        .half_free      (half_free),
        .rnd_valid      (rnd_valid),
        .rnd_half       (rnd_half),
        .rnd_round      (rnd_round),
        .rnd_last       (rnd_last),
        .rnd_lane_en    (rnd_lane_en),
        .acc_i_all      (acc_i_all),
        .acc_q_all      (acc_q_all),
        .m_layer_tdata  (m_layer_tdata),
        .m_layer_tuser  (m_layer_tuser),
        .m_layer_tlast  (m_layer_tlast),
        .m_layer_tvalid (m_layer_tvalid),
        .m_layer_tready (m_layer_tready),
        .out_sending    (out_sending)
    );

    ulc_ahb_slave u_ahb_slave (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .rst_n        (ahb_rst_sync_n),
        .core_rst_n   (core_rst_sync_n),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .br_req       (br_req),
        .br_addr      (br_addr),
        .br_write     (br_write),
        .br_wdata     (br_wdata),
        .br_ack       (br_ack),
        .br_rdata     (br_rdata)
    );

    ulc_registers u_registers (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .ahb_rst_n        (ahb_rst_sync_n),
        .scan_en          (scan_en),
        .br_req           (br_req),
        .br_addr          (br_addr),
        .br_write         (br_write),
        .br_wdata         (br_wdata),
        .br_ack           (br_ack),
        .br_rdata         (br_rdata),
        .cfg_enable       (cfg_enable),
        .cfg_first_prb    (cfg_first_prb),
        .queue_level      (queue_level),
        .desc_active      (desc_active),
        .slot_held        (slot_held),
        .out_sending      (out_sending),
        .set_loaded       (set_loaded),
        .ev_prb_done      (ev_prb_done),
        .ev_set_stall     (ev_set_stall),
        .ev_output_stall  (ev_output_stall),
        .ev_set_conflict  (ev_set_conflict),
        .ev_bank_conflict (ev_bank_conflict),
        .ev_desc_error    (ev_desc_error),
        .ev_prb_skip      (ev_prb_skip),
        .ev_sample_length (ev_sample_length),
        .ev_weight_length (ev_weight_length)
    );

endmodule
