// Arithmetic decoder of one lane: range, offset, the two-stage bin loop and bypass bins.
module bsp_lane_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        codec,            // 1 for H.266
    input  logic        bin_start,        // stage A
    input  logic        terminate,
    input  logic        bin_finish,       // stage B
    input  logic        bypass_go,
    input  logic [2:0]  bypass_bins,      // 1 to 4
    input  logic        raw_go,
    input  logic [4:0]  raw_bits,         // 1 to 16
    input  logic        align_go,
    input  logic        init_go,
    input  logic [2:0]  bit_phase,
    input  logic [15:0] ahead,            // next bit in bit 15
    input  logic [27:0] context_value,
    input  logic [5:0]  context_index,    // H.266 valMps and LPS index
    output logic [4:0]  consume,
    output logic        bin_value,
    output logic        bin_lps,
    output logic [3:0]  bypass_value,
    output logic [15:0] raw_value,
    output logic [31:0] context_update,
    output logic [5:0]  update_index      // H.266 valMps and LPS index of the update
);

    logic [8:0] range_q;
    logic [8:0] offset_q;

    // STAGE A: LPS RANGE
    logic [7:0] lps_h265;
    logic [8:0] lps_product;
    logic [7:0] lps_h266;
    logic [7:0] lps_range;
    logic       mps_value;
    logic [5:0] held_state;
    logic [5:0] lps_next_state;

    bsp_lane_tables u_tables (
        .range_state    (context_value[5:0]),
        .range_quarter  (range_q[7:6]),
        .range_lps      (lps_h265),
        .lps_state      (held_state),
        .lps_next_state (lps_next_state)
    );

    assign lps_product = range_q[8:5] * context_index[4:0];
    assign lps_h266    = 8'(lps_product >> 1) + 8'd4;
    assign mps_value   = codec ? context_index[5] : context_value[6];

    always_comb begin
        if (terminate) begin
            lps_range = 8'd2;
        end else if (codec) begin
            lps_range = lps_h266;
        end else begin
            lps_range = lps_h265;
        end
    end

    // STAGE A: COMPARE
    logic [9:0] offset_less_range;
    logic [8:0] mps_range;
    logic [9:0] lps_offset;
    logic       lps_taken;

    assign offset_less_range = {1'b0, offset_q} - {1'b0, range_q};
    assign mps_range         = range_q - {1'b0, lps_range};
    assign lps_offset        = offset_less_range + {2'b00, lps_range};
    assign lps_taken         = ~lps_offset[9];

    // STAGE A TO B
    logic [7:0]  held_lps;
    logic [8:0]  held_mps_range;
    logic [8:0]  held_offset;
    logic        held_taken;
    logic        held_bin;
    logic        held_terminate;
    logic [27:0] held_context;

    always_ff @(posedge clk) begin
        if (bin_start) begin
            held_lps       <= lps_range;
            held_mps_range <= mps_range;
            held_offset    <= lps_offset[8:0];
            held_taken     <= lps_taken;
            held_bin       <= terminate ? lps_taken : mps_value ^ lps_taken;
            held_terminate <= terminate;
            held_context   <= context_value;
        end
    end

    assign bin_value = held_bin;
    assign bin_lps   = held_taken;

    // STAGE B: RENORMALIZATION
    logic [2:0]  lps_shift;
    logic [2:0]  renorm_shift;
    logic [8:0]  range_chosen;
    logic [8:0]  offset_chosen;
    logic [8:0]  range_renorm;
    logic [16:0] offset_with_bits;
    logic [8:0]  offset_renorm;

    always_comb begin
        casez (held_lps)
            8'b1???????: lps_shift = 3'd1;
            8'b01??????: lps_shift = 3'd2;
            8'b001?????: lps_shift = 3'd3;
            8'b0001????: lps_shift = 3'd4;
            8'b00001???: lps_shift = 3'd5;
            8'b000001??: lps_shift = 3'd6;
            default:     lps_shift = 3'd7;
        endcase
    end

    // A terminate bin of 1 keeps the offset and skips renormalization, so the decoder stops. A decoder
    // that has stopped already (offset at or above range) keeps its range too. Otherwise the range falls
    // by 2 on every terminate, wraps, and later bins no longer find the offset above it.
    logic stopped;

    assign stopped = ~offset_less_range[9];

    always_comb begin
        if (held_terminate & held_taken) begin
            range_chosen  = stopped ? range_q : held_mps_range;
            offset_chosen = offset_q;
            renorm_shift  = 3'd0;
        end else if (held_taken) begin
            range_chosen  = {1'b0, held_lps};
            offset_chosen = held_offset;
            renorm_shift  = lps_shift;
        end else begin
            range_chosen  = held_mps_range;
            offset_chosen = offset_q;
            renorm_shift  = {2'b00, ~held_mps_range[8]};
        end
    end

    assign range_renorm     = range_chosen << renorm_shift;
    assign offset_with_bits = {offset_chosen, ahead[15:8]} << renorm_shift;
    assign offset_renorm    = 9'(offset_with_bits >> 8);

    // STAGE B: H.265 STATE
    logic       held_mps;
    logic [5:0] mps_next_state;
    logic [6:0] update_h265;

    assign held_state     = held_context[5:0];
    assign held_mps       = held_context[6];
    assign mps_next_state = (held_state >= 6'd62) ? held_state : held_state + 6'd1;

    always_comb begin
        if (held_taken) begin
            update_h265 = {held_mps ^ (held_state == 6'd0), lps_next_state};
        end else begin
            update_h265 = {held_mps, mps_next_state};
        end
    end

    // STAGE B: H.266 DUAL-RATE STATES
    logic [9:0]  state_fast;
    logic [13:0] state_slow;
    logic [3:0]  shift_index;
    logic [2:0]  shift_fast;
    logic [3:0]  shift_slow;
    logic [9:0]  fast_next;
    logic [13:0] slow_next;

    assign state_fast  = held_context[9:0];
    assign state_slow  = held_context[23:10];
    assign shift_index = held_context[27:24];
    assign shift_fast  = {1'b0, shift_index[3:2]} + 3'd2;
    assign shift_slow  = {2'b00, shift_index[1:0]} + {1'b0, shift_fast} + 4'd3;

    assign fast_next = state_fast - (state_fast >> shift_fast) + (held_bin ? (10'd1023 >> shift_fast) : 10'd0);
    assign slow_next = state_slow - (state_slow >> shift_slow) + (held_bin ? (14'd16383 >> shift_slow) : 14'd0);

    assign context_update = codec ? {4'd0, shift_index, slow_next, fast_next} : {25'd0, update_h265};

    // The sum for the next LPS index is taken from the terms of both updates at once, so that stage B
    // carries through one adder instead of the update adders followed by the index adder.
    logic [14:0] fast_gain;
    logic [14:0] slow_gain;
    logic [14:0] state_next;
    logic [5:0]  state_top;

    assign fast_gain  = held_bin ? {1'b0, 10'd1023 >> shift_fast, 4'd0} : 15'd0;
    assign slow_gain  = held_bin ? {1'b0, 14'd16383 >> shift_slow} : 15'd0;
    assign state_next = {1'b0, state_slow} - {1'b0, state_slow >> shift_slow} + slow_gain
                        + {1'b0, state_fast, 4'd0} - {1'b0, state_fast >> shift_fast, 4'd0} + fast_gain;
    assign state_top    = 6'(state_next >> 9);
    assign update_index = {state_top[5], state_top[4:0] ^ {5{state_top[5]}}};

    // BYPASS BINS
    // The offset extended by four bits is compared with all fifteen multiples of the range at once.
    // For a cycle of fewer than four bins, the quotient is cut to the bins taken and the remainder shifted back.
    logic [12:0] scaled;
    logic [15:0] fits;
    logic [12:0] remainder [16];
    logic [1:0]  unused_bins;
    logic [15:0] remainder_pick;
    logic [3:0]  quotient;
    logic [12:0] remainder_sum;
    logic [8:0]  bypass_offset;

    assign scaled       = {offset_q, ahead[15:12]};
    assign fits[0]      = 1'b1;
    assign remainder[0] = scaled;

    for (genvar k = 1; k < 16; k++) begin : g_multiple
        logic [13:0] difference;

        assign difference   = {1'b0, scaled} - 14'(k * range_q);
        assign fits[k]      = ~difference[13];
        assign remainder[k] = difference[12:0];
    end

    assign unused_bins = 2'(3'd4 - bypass_bins);

    logic [23:1] fits_wide;

    assign fits_wide = {8'd0, fits[15:1]};

    for (genvar k = 0; k < 16; k++) begin : g_pick
        always_comb begin
            case (unused_bins)
                2'd0: remainder_pick[k] = fits[k] & ~fits_wide[k + 1];
                2'd1: remainder_pick[k] = (k % 2 == 0) & fits[k] & ~fits_wide[k + 2];
                2'd2: remainder_pick[k] = (k % 4 == 0) & fits[k] & ~fits_wide[k + 4];
                2'd3: remainder_pick[k] = (k % 8 == 0) & fits[k] & ~fits_wide[k + 8];
            endcase
        end
    end

    always_comb begin
        remainder_sum = 13'd0;
        quotient      = 4'd0;
        for (int k = 0; k < 16; k++) begin
            remainder_sum = remainder_sum | (remainder[k] & {13{remainder_pick[k]}});
            quotient      = quotient | (4'(k) & {4{remainder_pick[k]}});
        end
    end

    assign bypass_offset = 9'(remainder_sum >> unused_bins);
    assign bypass_value  = quotient >> unused_bins;

    // RAW BITS
    assign raw_value = ahead >> (5'd16 - raw_bits);

    // BITS CONSUMED
    always_comb begin
        consume = 5'd0;
        if (bin_finish) begin
            consume = {2'b00, renorm_shift};
        end
        if (bypass_go) begin
            consume = {2'b00, bypass_bins};
        end
        if (raw_go) begin
            consume = raw_bits;
        end
        if (align_go) begin
            consume = {2'b00, 3'd0 - bit_phase};
        end
        if (init_go) begin
            consume = 5'd9;
        end
    end

    // RANGE AND OFFSET
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            range_q  <= 9'd510;
            offset_q <= 9'd0;
        end else if (init_go) begin
            range_q  <= 9'd510;
            offset_q <= ahead[15:7];
        end else if (bin_finish) begin
            range_q  <= range_renorm;
            offset_q <= offset_renorm;
        end else if (bypass_go) begin
            offset_q <= bypass_offset;
        end
    end

endmodule
