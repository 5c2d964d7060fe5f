// Chroma lane

module tnr_chroma_lane
  import tnr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Taps from the crossbar, stage 6
  input  tap_chroma_t          tap,

  // Frame settings and motion table
  input  logic [3:0]           chroma_shift,
  input  logic [7:0]           reject_level,
  input  logic [3:0]           count_max,
  input  logic [7:0]           weight_table [64],

  // Camera value read {Cr, Cb}, answered in the same cycle
  output logic                 read_valid,
  output logic [SLOT_BITS-1:0] read_slot,
  input  logic [23:0]          current_value,

  // Result tag at stage 12, a cycle ahead of the result {count, Cr, Cb} at stage 13
  output logic                 early_valid,
  output logic [SLOT_BITS-1:0] early_slot,
  output logic [27:0]          result_value
);

  logic [12:7] stage_valid;
  logic [13:7] stage_load;
  logic [13:7] stage_clk;

  // Stage 7 registers, index 0 for Cb and 1 for Cr, the row sums in carry-save form
  logic [1:0][15:0]     stage7_top_sum;
  logic [1:0][15:0]     stage7_top_carry;
  logic [1:0][15:0]     stage7_bottom_sum;
  logic [1:0][15:0]     stage7_bottom_carry;
  logic [3:0]           stage7_fy;
  logic [3:0]           stage7_count;
  logic                 stage7_invalid;
  logic [SLOT_BITS-1:0] stage7_slot;

  // Stage 8 registers, the bilinear sums in carry-save form
  logic [1:0][19:0]     stage8_sum;
  logic [1:0][19:0]     stage8_carry;
  logic [1:0][11:0]     stage8_current;
  logic [3:0]           stage8_count;
  logic                 stage8_invalid;
  logic [SLOT_BITS-1:0] stage8_slot;

  // Stage 9 registers
  logic [1:0][12:0]     stage9_difference;
  logic [1:0][11:0]     stage9_backward;
  logic [1:0][11:0]     stage9_history;
  logic [1:0][11:0]     stage9_current;
  logic [7:0]           stage9_reciprocal;
  logic [3:0]           stage9_count;
  logic                 stage9_invalid;
  logic [SLOT_BITS-1:0] stage9_slot;

  // Stage 10 registers
  logic [5:0]           stage10_index;
  logic [1:0][12:0]     stage10_difference;
  logic [1:0][11:0]     stage10_history;
  logic [1:0][11:0]     stage10_current;
  logic [7:0]           stage10_reciprocal;
  logic [3:0]           stage10_count;
  logic                 stage10_invalid;
  logic [SLOT_BITS-1:0] stage10_slot;

  // Stage 11 registers
  logic [7:0]           stage11_alpha;
  logic                 stage11_reject;
  logic [1:0][12:0]     stage11_difference;
  logic [1:0][11:0]     stage11_history;
  logic [1:0][11:0]     stage11_current;
  logic [3:0]           stage11_count;
  logic [SLOT_BITS-1:0] stage11_slot;

  // Stage 12 registers
  logic [1:0][20:0]     stage12_sum;
  logic [1:0][20:0]     stage12_carry;
  logic                 stage12_reject;
  logic [1:0][11:0]     stage12_current;
  logic [3:0]           stage12_count;
  logic [SLOT_BITS-1:0] stage12_slot;

  // Stage 13 registers
  logic [27:0]          stage13_value;

  logic [1:0][15:0] top_sum;
  logic [1:0][15:0] top_carry;
  logic [1:0][15:0] bottom_sum;
  logic [1:0][15:0] bottom_carry;
  logic [3:0]       tap_count [4];
  logic [3:0]       history_count;
  logic             history_invalid;
  logic [1:0][19:0] vertical_sum;
  logic [1:0][19:0] vertical_carry;
  logic [1:0][19:0] history_total;
  logic [1:0][20:0] forward_sum;
  logic [1:0][20:0] forward_carry;
  logic [1:0][21:0] forward_total;
  logic [1:0][20:0] backward_sum;
  logic [1:0][20:0] backward_carry;
  logic [1:0][20:0] backward_total;
  logic [1:0][11:0] history;
  logic [1:0][12:0] forward;
  logic [1:0][12:0] backward;
  logic [1:0][11:0] magnitude;
  logic [3:0]       capped_count;
  logic [7:0]       reciprocal;
  logic [1:0][11:0] shifted;
  logic [1:0][5:0]  channel_index;
  logic [5:0]       index;
  logic [7:0]       weight;
  logic [7:0]       alpha;
  logic             reject;
  logic [1:0][20:0] product_sum;
  logic [1:0][20:0] product_carry;
  logic [3:0]       next_count;
  logic [3:0]       stored_count;
  logic [1:0][20:0] blend_sum;
  logic [1:0][11:0] blended;

  // Advance valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:7], tap.valid};
    end
  end

  // Gate each stage on the valid of the stage before it
  assign stage_load = {stage_valid[12:7], tap.valid};

  for (genvar stage = 7; stage <= 13; stage++) begin : gate
    tnr_clock_gate stage_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Stage 7: interpolate Cb and Cr along x in carry-save form and find the history count;
  // each row carries 8 of the rounding constant, which the y weights sum to 128
  for (genvar channel = 0; channel < 2; channel++) begin : horizontal
    tnr_lerp #(.WIDTH(12), .ROUND(8)) top_lerp (
      .first_sum    (tap.value[0][12*channel +: 12]),
      .first_carry  ('0),
      .second_sum   (tap.value[1][12*channel +: 12]),
      .second_carry ('0),
      .fraction     (tap.fx),
      .sum          (top_sum[channel]),
      .carry        (top_carry[channel])
    );

    tnr_lerp #(.WIDTH(12), .ROUND(8)) bottom_lerp (
      .first_sum    (tap.value[2][12*channel +: 12]),
      .first_carry  ('0),
      .second_sum   (tap.value[3][12*channel +: 12]),
      .second_carry ('0),
      .fraction     (tap.fx),
      .sum          (bottom_sum[channel]),
      .carry        (bottom_carry[channel])
    );
  end

  for (genvar tap_index = 0; tap_index < 4; tap_index++) begin : count_field
    assign tap_count[tap_index] = tap.value[tap_index][27:24];
  end

  tnr_tap_count count_unit (
    .tap_count (tap_count),
    .tap_bad   (tap.bad),
    .fx        (tap.fx),
    .fy        (tap.fy),
    .count     (history_count),
    .invalid   (history_invalid)
  );

  always_ff @(posedge stage_clk[7]) begin
    stage7_top_sum      <= top_sum;
    stage7_top_carry    <= top_carry;
    stage7_bottom_sum   <= bottom_sum;
    stage7_bottom_carry <= bottom_carry;
    stage7_fy           <= tap.fy;
    stage7_count        <= history_count;
    stage7_invalid      <= history_invalid;
    stage7_slot         <= tap.slot;
  end

  // Stage 8: interpolate along y in carry-save form, read the camera values
  for (genvar channel = 0; channel < 2; channel++) begin : vertical_pass
    tnr_lerp #(.WIDTH(16), .PAIRED(1'b1)) vertical_lerp (
      .first_sum    (stage7_top_sum[channel]),
      .first_carry  (stage7_top_carry[channel]),
      .second_sum   (stage7_bottom_sum[channel]),
      .second_carry (stage7_bottom_carry[channel]),
      .fraction     (stage7_fy),
      .sum          (vertical_sum[channel]),
      .carry        (vertical_carry[channel])
    );
  end

  assign read_valid = stage_valid[7];
  assign read_slot  = stage7_slot;

  always_ff @(posedge stage_clk[8]) begin
    stage8_sum        <= vertical_sum;
    stage8_carry      <= vertical_carry;
    stage8_current[0] <= current_value[11:0];
    stage8_current[1] <= current_value[23:12];
    stage8_count      <= stage7_count;
    stage8_invalid    <= stage7_invalid;
    stage8_slot       <= stage7_slot;
  end

  // Stage 9: histories, differences both ways, reciprocal of the count. With
  // V = sum + carry (exact, below 2^20) and h = V >> 8, the differences come straight from
  // the carry-save form: cur - h = (256 cur + 255 - V) >> 8 and h - cur = (V - 256 cur) >> 8.
  for (genvar channel = 0; channel < 2; channel++) begin : difference_pass
    assign history_total[channel] = stage8_sum[channel] + stage8_carry[channel];
    assign history[channel]       = history_total[channel][19:8];

    tnr_csa #(.WIDTH(21)) forward_compress (
      .first  (~{1'b0, stage8_sum[channel]}),
      .second (~{1'b0, stage8_carry[channel]}),
      .third  ({1'b0, stage8_current[channel], 8'hFF}),
      .sum    (forward_sum[channel]),
      .carry  (forward_carry[channel])
    );

    tnr_csa #(.WIDTH(21)) backward_compress (
      .first  ({1'b0, stage8_sum[channel]}),
      .second ({1'b0, stage8_carry[channel]}),
      .third  (~{1'b0, stage8_current[channel], 8'h00}),
      .sum    (backward_sum[channel]),
      .carry  (backward_carry[channel])
    );

    // Add the two that the inverted operands need through the free carry bit and a carry-in
    // bit below it, and the one for the backward difference through its free carry bit
    assign forward_total[channel]  = {forward_sum[channel], 1'b1} + {forward_carry[channel][20:1], 1'b1, 1'b1};
    assign backward_total[channel] = backward_sum[channel] + {backward_carry[channel][20:1], 1'b1};

    assign forward[channel]  = forward_total[channel][21:9];
    assign backward[channel] = backward_total[channel][20:8];
  end

  // Cap the history count
  assign capped_count = (stage8_count > count_max) ? count_max : stage8_count;

  tnr_recip recip_unit (
    .count      (capped_count),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge stage_clk[9]) begin
    stage9_difference <= forward;
    stage9_backward   <= {backward[1][11:0], backward[0][11:0]};
    stage9_history    <= history;
    stage9_current    <= stage8_current;
    stage9_reciprocal <= reciprocal;
    stage9_count      <= capped_count;
    stage9_invalid    <= stage8_invalid;
    stage9_slot       <= stage8_slot;
  end

  // Stage 10: shift and clamp each absolute difference to a table index and take the larger
  // index, which equals the index of the larger difference
  for (genvar channel = 0; channel < 2; channel++) begin : index_pass
    assign magnitude[channel]     = stage9_difference[channel][12] ? stage9_backward[channel] :
                                                                     stage9_difference[channel][11:0];
    assign shifted[channel]       = magnitude[channel] >> chroma_shift;
    assign channel_index[channel] = (|shifted[channel][11:6]) ? 6'd63 : shifted[channel][5:0];
  end

  assign index = (channel_index[1] > channel_index[0]) ? channel_index[1] : channel_index[0];

  always_ff @(posedge stage_clk[10]) begin
    stage10_index      <= index;
    stage10_difference <= stage9_difference;
    stage10_history    <= stage9_history;
    stage10_current    <= stage9_current;
    stage10_reciprocal <= stage9_reciprocal;
    stage10_count      <= stage9_count;
    stage10_invalid    <= stage9_invalid;
    stage10_slot       <= stage9_slot;
  end

  // Stage 11: read the table, choose alpha, test for rejection
  assign weight = weight_table[stage10_index];
  assign alpha  = (weight > stage10_reciprocal) ? weight : stage10_reciprocal;
  assign reject = stage10_invalid | (weight >= reject_level);

  always_ff @(posedge stage_clk[11]) begin
    stage11_alpha      <= alpha;
    stage11_reject     <= reject;
    stage11_difference <= stage10_difference;
    stage11_history    <= stage10_history;
    stage11_current    <= stage10_current;
    stage11_count      <= stage10_count;
    stage11_slot       <= stage10_slot;
  end

  // Stage 12: both products in carry-save form with one alpha, next count
  for (genvar channel = 0; channel < 2; channel++) begin : blend_pass
    tnr_blend_sum blend_unit (
      .alpha      (stage11_alpha),
      .difference (stage11_difference[channel]),
      .history    (stage11_history[channel]),
      .sum        (product_sum[channel]),
      .carry      (product_carry[channel])
    );
  end

  always_comb begin
    if (stage11_reject) begin
      next_count = 4'd0;
    end else if (stage11_count == 4'd15) begin
      next_count = 4'd15;
    end else begin
      next_count = stage11_count + 4'd1;
    end
  end

  // Cap the next count in front of its register rather than change its logic, which keeps the
  // routed gates; the history count is already capped, so this equals min(count + 1, ceiling)
  assign stored_count = (next_count > count_max) ? count_max : next_count;

  always_ff @(posedge stage_clk[12]) begin
    stage12_sum     <= product_sum;
    stage12_carry   <= product_carry;
    stage12_reject  <= stage11_reject;
    stage12_current <= stage11_current;
    stage12_count   <= stored_count;
    stage12_slot    <= stage11_slot;
  end

  // Stage 13: final sums; alpha below 256 keeps them within 0..4095, so no clamp is needed
  for (genvar channel = 0; channel < 2; channel++) begin : final_pass
    assign blend_sum[channel] = stage12_sum[channel] + stage12_carry[channel];
    assign blended[channel]   = stage12_reject ? stage12_current[channel] : blend_sum[channel][19:8];
  end

  always_ff @(posedge stage_clk[13]) begin
    stage13_value <= {stage12_count, blended[1], blended[0]};
  end

  assign early_valid  = stage_valid[12];
  assign early_slot   = stage12_slot;
  assign result_value = stage13_value;

endmodule
