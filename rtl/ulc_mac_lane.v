// Complex multiply-accumulate lane

module ulc_mac_lane #(
    parameter LANES      = 6,
    parameter LANE_INDEX = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         lane_valid,
    input  wire         lane_first,
    input  wire         lane_last,
    input  wire [3:0]   lane_round,
    input  wire         lane_en,
    input  wire [95:0]  samp_data,
    input  wire [127:0] wt_row,
    output wire [23:0]  acc_i,
    output wire [23:0]  acc_q
);

    // sample word of this lane's slot in each round
    function [31:0] sample_table;
        input integer lanes;
        input integer lane_index;
        integer round;
        integer slot;
        integer pick;
        begin
            sample_table = 32'd0;
            for (round = 0; round < 16; round = round + 1) begin
                slot = round * lanes + lane_index;
                pick = slot / 4 - (round * lanes) / 4;
                sample_table[2 * round +: 2] = pick[1:0];
            end
        end
    endfunction

    // weight layer of this lane's slot in each round
    function [31:0] layer_table;
        input integer lanes;
        input integer lane_index;
        integer round;
        integer slot;
        begin
            layer_table = 32'd0;
            for (round = 0; round < 16; round = round + 1) begin
                slot = round * lanes + lane_index;
                layer_table[2 * round +: 2] = slot[1:0];
            end
        end
    endfunction

    function automatic [28:0] csa_sum;
        input [28:0] a;
        input [28:0] b;
        input [28:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function automatic [28:0] csa_carry;
        input [28:0] a;
        input [28:0] b;
        input [28:0] c;
        begin
            csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    localparam [31:0] SAMPLE_PICKS = sample_table(LANES, LANE_INDEX);
    localparam [31:0] LAYER_PICKS  = layer_table(LANES, LANE_INDEX);

    // Sum of -2^17 * 4^k over both products' six rows, modulo 2^29, which
    // restores the sign bits that the rows carry inverted.
    localparam [28:0] SIGN_BIAS = 29'h0AAC0000;

    genvar part;
    genvar digit;
    genvar level;
    genvar position;

    // stage valid bits
    wire operand_load;
    reg  operand_valid;
    reg  partial_valid;
    reg  product_valid;
    reg  term_valid;

    assign operand_load = lane_valid & lane_en;

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
            term_valid    <= 1'b0;
        end else begin
            operand_valid <= operand_load;
            partial_valid <= operand_valid;
            product_valid <= partial_valid;
            term_valid    <= product_valid;
        end
    end

    // stage clock gates
    wire operand_clk;
    wire partial_clk;
    wire product_clk;
    wire term_clk;
    wire accumulator_clk;

    ulc_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (operand_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    ulc_clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (operand_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    ulc_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (partial_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    ulc_clock_gate u_gate_term (
        .clk         (clk),
        .enable      (product_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    ulc_clock_gate u_gate_accumulator (
        .clk         (clk),
        .enable      (term_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    // select this lane's sample and weight
    wire [1:0] sample_pick;
    wire [1:0] layer_pick;
    reg [31:0] sample_word;
    wire [31:0] weight_word;

    assign sample_pick = SAMPLE_PICKS[2 * lane_round +: 2];
    assign layer_pick = LAYER_PICKS[2 * lane_round +: 2];

    always @(*) begin
        case (sample_pick)
            2'd1:    sample_word = samp_data[63:32];
            2'd2:    sample_word = samp_data[95:64];
            default: sample_word = samp_data[31:0];
        endcase
    end

    assign weight_word = wt_row[32 * layer_pick +: 32];

    // operand registers
    reg [15:0] operand_sample_i;
    reg [15:0] operand_sample_q;
    reg [11:0] operand_weight_i;
    reg [11:0] operand_weight_q;
    reg        operand_first;

    always @(posedge operand_clk) begin
        operand_sample_i <= sample_word[31:16];
        operand_sample_q <= sample_word[15:0];
        operand_weight_i <= weight_word[27:16];
        operand_weight_q <= weight_word[11:0];
        operand_first    <= lane_first;
    end

    // recode both weights into radix-4 Booth digits
    wire [12:0] weight_i_bits;
    wire [12:0] weight_q_bits;
    wire [5:0]  digit_i_one;
    wire [5:0]  digit_i_two;
    wire [5:0]  digit_i_neg;
    wire [5:0]  digit_q_one;
    wire [5:0]  digit_q_two;
    wire [5:0]  digit_q_neg;

    assign weight_i_bits = {operand_weight_i, 1'b0};
    assign weight_q_bits = {operand_weight_q, 1'b0};

    generate
        for (digit = 0; digit < 6; digit = digit + 1) begin : gen_booth
            wire [2:0] bits_i;
            wire [2:0] bits_q;

            assign bits_i = weight_i_bits[2 * digit +: 3];
            assign bits_q = weight_q_bits[2 * digit +: 3];

            assign digit_i_one[digit] = bits_i[1] ^ bits_i[0];
            assign digit_i_two[digit] = (bits_i[2] & ~bits_i[1] & ~bits_i[0]) | (~bits_i[2] & bits_i[1] & bits_i[0]);
            assign digit_i_neg[digit] = bits_i[2];

            assign digit_q_one[digit] = bits_q[1] ^ bits_q[0];
            assign digit_q_two[digit] = (bits_q[2] & ~bits_q[1] & ~bits_q[0]) | (~bits_q[2] & bits_q[1] & bits_q[0]);
            assign digit_q_neg[digit] = bits_q[2];
        end
    endgenerate

    // partial products and carry-save trees, real in [28:0], imaginary in [57:29]
    wire [57:0] tree_sum;
    wire [57:0] tree_carry;

    generate
        for (part = 0; part < 2; part = part + 1) begin : gen_product
            wire [5:0]   first_one;
            wire [5:0]   first_two;
            wire [5:0]   first_neg;
            wire [5:0]   second_one;
            wire [5:0]   second_two;
            wire [5:0]   second_neg;
            wire [173:0] first_rows;
            wire [173:0] second_rows;
            wire         second_low;
            wire [28:0]  bias_row;

            // The real part takes sI wI + sQ (-wQ), and negating every Booth
            // digit of wQ negates the product exactly, even for wQ = -2048.
            if (part == 0) begin : gen_real
                assign first_one  = digit_i_one;
                assign first_two  = digit_i_two;
                assign first_neg  = digit_i_neg;
                assign second_one = digit_q_one;
                assign second_two = digit_q_two;
                assign second_neg = ~digit_q_neg;
            end else begin : gen_imag
                assign first_one  = digit_q_one;
                assign first_two  = digit_q_two;
                assign first_neg  = digit_q_neg;
                assign second_one = digit_i_one;
                assign second_two = digit_i_two;
                assign second_neg = digit_i_neg;
            end

            for (digit = 0; digit < 6; digit = digit + 1) begin : gen_row
                wire [17:0] first_magnitude;
                wire [17:0] first_value;
                wire [17:0] second_magnitude;
                wire [17:0] second_value;
                wire [28:0] first_shifted;
                wire [28:0] second_shifted;

                assign first_magnitude = ({18{first_one[digit]}} & {{2{operand_sample_i[15]}}, operand_sample_i})
                                       | ({18{first_two[digit]}} & {operand_sample_i[15], operand_sample_i, 1'b0});
                assign second_magnitude = ({18{second_one[digit]}} & {{2{operand_sample_q[15]}}, operand_sample_q})
                                        | ({18{second_two[digit]}} & {operand_sample_q[15], operand_sample_q, 1'b0});
                assign first_value = first_magnitude ^ {18{first_neg[digit]}};

                // The second product's last row keeps its low bit uninverted
                // and moves its negation carry one place up, because bit 10 of
                // the bias row already holds the first product's carry.
                if (digit == 5) begin : gen_last
                    assign second_value = {second_magnitude[17:1] ^ {17{second_neg[digit]}}, second_magnitude[0]};
                    assign second_low = second_neg[digit] & ~second_magnitude[0];
                end else begin : gen_inner
                    assign second_value = second_magnitude ^ {18{second_neg[digit]}};
                end

                assign first_shifted = {11'd0, ~first_value[17], first_value[16:0]} << (2 * digit);
                assign second_shifted = {11'd0, ~second_value[17], second_value[16:0]} << (2 * digit);

                // place the previous row's negation carry in the free low bits
                if (digit == 0) begin : gen_first_row
                    assign first_rows[28:0] = first_shifted;
                    assign second_rows[28:0] = second_shifted;
                end else begin : gen_next_row
                    assign first_rows[29 * digit +: 29] = first_shifted | ({28'd0, first_neg[digit - 1]} << (2 * digit - 2));
                    assign second_rows[29 * digit +: 29] = second_shifted | ({28'd0, second_neg[digit - 1]} << (2 * digit - 2));
                end
            end

            assign bias_row = SIGN_BIAS | {17'd0, second_low, first_neg[5], 10'd0};

            // reduce 13 rows to 2 in five carry-save levels
            wire [28:0] level1_sum_a;
            wire [28:0] level1_carry_a;
            wire [28:0] level1_sum_b;
            wire [28:0] level1_carry_b;
            wire [28:0] level1_sum_c;
            wire [28:0] level1_carry_c;
            wire [28:0] level1_sum_d;
            wire [28:0] level1_carry_d;
            wire [28:0] level2_sum_a;
            wire [28:0] level2_carry_a;
            wire [28:0] level2_sum_b;
            wire [28:0] level2_carry_b;
            wire [28:0] level2_sum_c;
            wire [28:0] level2_carry_c;
            wire [28:0] level3_sum_a;
            wire [28:0] level3_carry_a;
            wire [28:0] level3_sum_b;
            wire [28:0] level3_carry_b;
            wire [28:0] level4_sum;
            wire [28:0] level4_carry;

            assign level1_sum_a = csa_sum(first_rows[28:0], first_rows[57:29], first_rows[86:58]);
            assign level1_carry_a = csa_carry(first_rows[28:0], first_rows[57:29], first_rows[86:58]);
            assign level1_sum_b = csa_sum(first_rows[115:87], first_rows[144:116], first_rows[173:145]);
            assign level1_carry_b = csa_carry(first_rows[115:87], first_rows[144:116], first_rows[173:145]);
            assign level1_sum_c = csa_sum(second_rows[28:0], second_rows[57:29], second_rows[86:58]);
            assign level1_carry_c = csa_carry(second_rows[28:0], second_rows[57:29], second_rows[86:58]);
            assign level1_sum_d = csa_sum(second_rows[115:87], second_rows[144:116], second_rows[173:145]);
            assign level1_carry_d = csa_carry(second_rows[115:87], second_rows[144:116], second_rows[173:145]);

            assign level2_sum_a = csa_sum(level1_sum_a, level1_carry_a, level1_sum_b);
            assign level2_carry_a = csa_carry(level1_sum_a, level1_carry_a, level1_sum_b);
            assign level2_sum_b = csa_sum(level1_carry_b, level1_sum_c, level1_carry_c);
            assign level2_carry_b = csa_carry(level1_carry_b, level1_sum_c, level1_carry_c);
            assign level2_sum_c = csa_sum(level1_sum_d, level1_carry_d, bias_row);
            assign level2_carry_c = csa_carry(level1_sum_d, level1_carry_d, bias_row);

            assign level3_sum_a = csa_sum(level2_sum_a, level2_carry_a, level2_sum_b);
            assign level3_carry_a = csa_carry(level2_sum_a, level2_carry_a, level2_sum_b);
            assign level3_sum_b = csa_sum(level2_carry_b, level2_sum_c, level2_carry_c);
            assign level3_carry_b = csa_carry(level2_carry_b, level2_sum_c, level2_carry_c);

            assign level4_sum = csa_sum(level3_sum_a, level3_carry_a, level3_sum_b);
            assign level4_carry = csa_carry(level3_sum_a, level3_carry_a, level3_sum_b);

            assign tree_sum[29 * part +: 29] = csa_sum(level4_sum, level4_carry, level3_carry_b);
            assign tree_carry[29 * part +: 29] = csa_carry(level4_sum, level4_carry, level3_carry_b);
        end
    endgenerate

    // carry-save product registers
    reg [57:0] partial_sum;
    reg [57:0] partial_carry;
    reg        partial_first;

    always @(posedge partial_clk) begin
        partial_sum   <= tree_sum;
        partial_carry <= tree_carry;
        partial_first <= operand_first;
    end

    // add the carry-save pairs, keeping bits 28 to 6
    wire [28:0] real_total;
    wire [28:0] imag_total;
    reg  [22:0] product_real;
    reg  [22:0] product_imag;
    reg         product_first;

    assign real_total = partial_sum[28:0] + partial_carry[28:0];
    assign imag_total = partial_sum[57:29] + partial_carry[57:29];

    always @(posedge product_clk) begin
        product_real  <= real_total[28:6];
        product_imag  <= imag_total[28:6];
        product_first <= partial_first;
    end

    // round half-up by seven bits
    reg [21:0] term_real;
    reg [21:0] term_imag;
    reg        term_first;

    always @(posedge term_clk) begin
        term_real  <= product_real[22:1] + {21'd0, product_real[0]};
        term_imag  <= product_imag[22:1] + {21'd0, product_imag[0]};
        term_first <= product_first;
    end

    // saturating accumulators, I in [23:0] and Q in [47:24]
    wire [47:0] accumulator_next;
    reg  [47:0] accumulator;

    generate
        for (part = 0; part < 2; part = part + 1) begin : gen_accumulate
            wire [23:0]  current;
            wire [21:0]  term;
            wire [23:0]  addend;
            wire [143:0] generate_prefix;
            wire [143:0] propagate_prefix;
            wire [23:0]  carry;
            wire [23:0]  sum;
            wire         both_positive;
            wire         both_negative;
            wire         carry_top;
            wire [22:0]  clamped_low;
            wire         clamped_top;

            assign current = accumulator[24 * part +: 24];
            assign term = part == 0 ? term_real : term_imag;
            assign addend = {{2{term[21]}}, term};

            // Kogge-Stone carry tree
            assign generate_prefix[23:0] = current & addend;
            assign propagate_prefix[23:0] = current ^ addend;

            for (level = 1; level < 6; level = level + 1) begin : gen_level
                for (position = 0; position < 24; position = position + 1) begin : gen_position
                    if (position >= (1 << (level - 1))) begin : gen_merge
                        assign generate_prefix[24 * level + position] = generate_prefix[24 * (level - 1) + position]
                                                                      | (propagate_prefix[24 * (level - 1) + position]
                                                                         & generate_prefix[24 * (level - 1) + position - (1 << (level - 1))]);
                        assign propagate_prefix[24 * level + position] = propagate_prefix[24 * (level - 1) + position]
                                                                       & propagate_prefix[24 * (level - 1) + position - (1 << (level - 1))];
                    end else begin : gen_pass
                        assign generate_prefix[24 * level + position] = generate_prefix[24 * (level - 1) + position];
                        assign propagate_prefix[24 * level + position] = propagate_prefix[24 * (level - 1) + position];
                    end
                end
            end

            assign carry = {generate_prefix[142:120], 1'b0};
            assign sum = propagate_prefix[23:0] ^ carry;

            // Overflow needs equal signs, so the carry into bit 23 alone
            // picks between the sum and the clamp, late in the cycle.
            assign both_positive = ~current[23] & ~term[21];
            assign both_negative = current[23] & term[21];
            assign carry_top = carry[23];
            assign clamped_low = carry_top ? (sum[22:0] | {23{both_positive}}) : (sum[22:0] & {23{~both_negative}});
            assign clamped_top = both_negative | (~both_positive & ~carry_top);

            assign accumulator_next[24 * part +: 24] = term_first ? addend : {clamped_top, clamped_low};
        end
    endgenerate

    always @(posedge accumulator_clk) begin
        accumulator <= accumulator_next;
    end

    assign acc_i = accumulator[23:0];
    assign acc_q = accumulator[47:24];

endmodule
