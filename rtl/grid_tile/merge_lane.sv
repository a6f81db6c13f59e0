// Merge lane: gated moment matching of interleaved cells into four held modes, then the cell update.
module merge_lane #(
  parameter int INTERLEAVE = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         step_valid,
  input  logic         step_first,
  input  logic         step_last,
  input  logic         cand_valid,
  input  logic [55:0]  cand_mode,
  input  logic [7:0]   cell_index,
  input  logic [7:0]   prior_free,
  input  logic [15:0]  evidence,
  input  logic [7:0]   cfg_gate,
  input  logic [7:0]   cfg_decay,
  input  logic [7:0]   cfg_birth_threshold,
  input  logic [7:0]   cfg_birth_factor,
  input  logic [7:0]   cfg_birth_variance,
  input  logic [7:0]   cfg_prune,
  output logic         rec_valid,
  output logic [7:0]   rec_index,
  output logic [255:0] rec_data
);

  localparam int LOOP_STAGES = 8;
  localparam int UPDATE_STAGES = 4;
  localparam int RECORD_LATENCY = LOOP_STAGES + UPDATE_STAGES;   // cycles from step_last to rec_valid

  // A cell's held modes must be back at stage 1 exactly when its next step arrives.
  if (INTERLEAVE != LOOP_STAGES) begin : g_interleave_check
    $error("merge_lane: INTERLEAVE must equal the loop's stage count");
  end

  // Lowest value among the masked entries, lowest index on a tie, as a one-hot.
  // greater[j][k] (j < k) is value j > value k.
  function automatic logic [3:0] least_of(logic [3:0] mask, logic [3:0][3:0] greater);
    logic [3:0] winner;
    for (int j = 0; j < 4; j++) begin
      winner[j] = mask[j];
      for (int k = 0; k < 4; k++) begin
        if (k > j) begin
          winner[j] = winner[j] & (!mask[k] | !greater[j][k]);
        end else if (k < j) begin
          winner[j] = winner[j] & (!mask[k] | greater[k][j]);
        end
      end
    end
    return winner;
  endfunction

  function automatic logic [1:0] encode(logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  logic [55:0] s8_held [4];
  logic [55:0] returning [4];   // s8_held with the merge written

  // STAGE 1: VELOCITY DIFFERENCES, VARIANCE SUMS, EXISTENCE ORDER
  logic [55:0]        held_in [4];
  logic signed [11:0] cand_vx;
  logic signed [11:0] cand_vy;
  logic [9:0]         cand_variance;
  logic signed [12:0] dvx [4];
  logic signed [12:0] dvy [4];
  logic [9:0]         variance [4];
  logic [3:0]         occupied;
  logic [3:0][3:0]    existence_greater;

  assign cand_vx = cand_mode[19:8];
  assign cand_vy = cand_mode[31:20];
  assign cand_variance = 10'(cand_mode[39:32]) + 10'(cand_mode[47:40]) + 10'd1;

  // The differences, variances and existence order are taken from the returning
  // modes even at the first step, because no slot is occupied then and none of
  // them is used. This keeps step_first off the arithmetic.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      held_in[j] = step_first ? 56'd0 : returning[j];
      dvx[j] = cand_vx - signed'(returning[j][19:8]);
      dvy[j] = cand_vy - signed'(returning[j][31:20]);
      variance[j] = 10'(returning[j][39:32]) + 10'(returning[j][47:40]) + cand_variance;
      occupied[j] = !step_first && (returning[j][7:0] != 8'd0);
    end
    existence_greater = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = j + 1; k < 4; k++) begin
        existence_greater[j][k] = returning[j][7:0] > returning[k][7:0];
      end
    end
  end

  logic               s1_last;
  logic               s1_cand;
  logic [55:0]        s1_cand_mode;
  logic [31:0]        s1_info;
  logic [55:0]        s1_held [4];
  logic signed [12:0] s1_dvx [4];
  logic signed [12:0] s1_dvy [4];
  logic [9:0]         s1_variance [4];
  logic [3:0]         s1_occupied;
  logic [3:0][3:0]    s1_existence_greater;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_last <= 1'b0;
    end else begin
      s1_last <= step_valid && step_last;
    end
  end

  always_ff @(posedge clk) begin
    s1_cand <= step_valid && cand_valid;
    s1_cand_mode <= cand_mode;
    s1_info <= {evidence, prior_free, cell_index};
    s1_held <= held_in;
    s1_dvx <= dvx;
    s1_dvy <= dvy;
    s1_variance <= variance;
    s1_occupied <= occupied;
    s1_existence_greater <= existence_greater;
  end

  // STAGE 2: SQUARED DISTANCES, GATE THRESHOLDS, LIGHTEST AND EMPTY SLOTS
  logic [23:0] square_x [4];
  logic [23:0] square_y [4];
  logic [24:0] distance [4];
  logic [17:0] threshold [4];
  logic [3:0]  empty_onehot;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      square_x[j] = 24'(s1_dvx[j] * s1_dvx[j]);
      square_y[j] = 24'(s1_dvy[j] * s1_dvy[j]);
      distance[j] = 25'(square_x[j]) + 25'(square_y[j]);
      threshold[j] = cfg_gate * s1_variance[j];
    end
  end

  assign empty_onehot = ~s1_occupied & (s1_occupied + 4'd1);

  logic               s2_last;
  logic               s2_cand;
  logic [55:0]        s2_cand_mode;
  logic [31:0]        s2_info;
  logic [55:0]        s2_held [4];
  logic signed [12:0] s2_dvx [4];
  logic signed [12:0] s2_dvy [4];
  logic [24:0]        s2_distance [4];
  logic [17:0]        s2_threshold [4];
  logic [3:0]         s2_occupied;
  logic [1:0]         s2_lightest;
  logic [1:0]         s2_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_last <= 1'b0;
    end else begin
      s2_last <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_cand <= s1_cand;
    s2_cand_mode <= s1_cand_mode;
    s2_info <= s1_info;
    s2_held <= s1_held;
    s2_dvx <= s1_dvx;
    s2_dvy <= s1_dvy;
    s2_distance <= distance;
    s2_threshold <= threshold;
    s2_occupied <= s1_occupied;
    s2_lightest <= encode(least_of(4'b1111, s1_existence_greater));
    s2_empty <= encode(empty_onehot);
  end

  // STAGE 3: GATE TESTS, DISTANCE ORDER
  logic [3:0]      in_gate;
  logic [3:0][3:0] distance_greater;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      in_gate[j] = s2_occupied[j] && (s2_distance[j] <= {3'd0, s2_threshold[j], 4'd0});
    end
    distance_greater = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = j + 1; k < 4; k++) begin
        distance_greater[j][k] = s2_distance[j] > s2_distance[k];
      end
    end
  end

  logic               s3_last;
  logic               s3_cand;
  logic [55:0]        s3_cand_mode;
  logic [31:0]        s3_info;
  logic [55:0]        s3_held [4];
  logic signed [12:0] s3_dvx [4];
  logic signed [12:0] s3_dvy [4];
  logic [3:0]         s3_in_gate;
  logic [3:0][3:0]    s3_distance_greater;
  logic               s3_full;
  logic [1:0]         s3_lightest;
  logic [1:0]         s3_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_last <= 1'b0;
    end else begin
      s3_last <= s2_last;
    end
  end

  always_ff @(posedge clk) begin
    s3_cand <= s2_cand;
    s3_cand_mode <= s2_cand_mode;
    s3_info <= s2_info;
    s3_held <= s2_held;
    s3_dvx <= s2_dvx;
    s3_dvy <= s2_dvy;
    s3_in_gate <= in_gate;
    s3_distance_greater <= distance_greater;
    s3_full <= &s2_occupied;
    s3_lightest <= s2_lightest;
    s3_empty <= s2_empty;
  end

  // STAGE 4: TARGET SLOT
  logic       hit;
  logic [1:0] nearest;
  logic [1:0] target;

  assign hit = |s3_in_gate;
  assign nearest = encode(least_of(s3_in_gate, s3_distance_greater));

  always_comb begin
    if (hit) begin
      target = nearest;
    end else if (s3_full) begin
      target = s3_lightest;
    end else begin
      target = s3_empty;
    end
  end

  logic               s4_last;
  logic               s4_cand;
  logic [55:0]        s4_cand_mode;
  logic [31:0]        s4_info;
  logic [55:0]        s4_held [4];
  logic               s4_hit;
  logic               s4_full;
  logic [1:0]         s4_target;
  logic [55:0]        s4_target_mode;
  logic signed [12:0] s4_dvx;
  logic signed [12:0] s4_dvy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_last <= 1'b0;
    end else begin
      s4_last <= s3_last;
    end
  end

  always_ff @(posedge clk) begin
    s4_cand <= s3_cand;
    s4_cand_mode <= s3_cand_mode;
    s4_info <= s3_info;
    s4_held <= s3_held;
    s4_hit <= hit;
    s4_full <= s3_full;
    s4_target <= target;
    s4_target_mode <= s3_held[target];
    s4_dvx <= s3_dvx[target];
    s4_dvy <= s3_dvy[target];
  end

  // STAGE 5: ACTION, RECIPROCAL, SECOND MOMENTS
  // The replace enable is decided here from registers alone, with the candidate's
  // existence (s4_cand_mode[7:0]) and that of the lightest slot (s4_target_mode[7:0]
  // when the slots are full) at hand, so the B0 rule can be added with spare gates.
  logic                copy_enable;
  logic                replace_enable;
  logic                merge_enable;
  logic [8:0]          weight;
  logic [15:0]         reciprocal;
  logic [23:0]         square_dvx;
  logic [23:0]         square_dvy;
  logic signed [24:0]  cross_dv;
  logic signed [8:0]   delta_sxx;
  logic signed [8:0]   delta_syy;
  logic signed [8:0]   delta_sxy;

  assign copy_enable = s4_cand && !s4_hit && !s4_full;
  assign replace_enable = s4_cand && !s4_hit && s4_full;
  assign merge_enable = s4_cand && s4_hit;

  assign weight = 9'(s4_target_mode[7:0]) + 9'(s4_cand_mode[7:0]);

  merge_reciprocal u_reciprocal (
    .weight    (weight),
    .reciprocal(reciprocal)
  );

  assign square_dvx = 24'(s4_dvx * s4_dvx);
  assign square_dvy = 24'(s4_dvy * s4_dvy);
  assign cross_dv = 25'(s4_dvx * s4_dvy);
  assign delta_sxx = 9'(s4_cand_mode[39:32]) - 9'(s4_target_mode[39:32]);
  assign delta_syy = 9'(s4_cand_mode[47:40]) - 9'(s4_target_mode[47:40]);
  assign delta_sxy = signed'(s4_cand_mode[55:48]) - signed'(s4_target_mode[55:48]);

  logic               s5_last;
  logic               s5_write_candidate;
  logic               s5_merge;
  logic [1:0]         s5_target;
  logic [55:0]        s5_target_mode;
  logic [55:0]        s5_cand_mode;
  logic [31:0]        s5_info;
  logic [55:0]        s5_held [4];
  logic [8:0]         s5_weight;
  logic [15:0]        s5_reciprocal;
  logic signed [12:0] s5_dvx;
  logic signed [12:0] s5_dvy;
  logic [23:0]        s5_square_dvx;
  logic [23:0]        s5_square_dvy;
  logic signed [24:0] s5_cross_dv;
  logic signed [8:0]  s5_delta_sxx;
  logic signed [8:0]  s5_delta_syy;
  logic signed [8:0]  s5_delta_sxy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_last <= 1'b0;
    end else begin
      s5_last <= s4_last;
    end
  end

  always_ff @(posedge clk) begin
    s5_write_candidate <= copy_enable || replace_enable;
    s5_merge <= merge_enable;
    s5_target <= s4_target;
    s5_target_mode <= s4_target_mode;
    s5_cand_mode <= s4_cand_mode;
    s5_info <= s4_info;
    s5_held <= s4_held;
    s5_weight <= weight;
    s5_reciprocal <= reciprocal;
    s5_dvx <= s4_dvx;
    s5_dvy <= s4_dvy;
    s5_square_dvx <= square_dvx;
    s5_square_dvy <= square_dvy;
    s5_cross_dv <= cross_dv;
    s5_delta_sxx <= delta_sxx;
    s5_delta_syy <= delta_syy;
    s5_delta_sxy <= delta_sxy;
  end

  // STAGE 6: CANDIDATE SHARE, COPY OR REPLACE
  // The share a = (C.E * R) >> 8 is below 256 for every merge because W > C.E.
  logic [23:0] share_product;
  logic [55:0] placed [4];

  assign share_product = s5_cand_mode[7:0] * s5_reciprocal;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      placed[j] = s5_held[j];
      if (s5_write_candidate && s5_target == 2'(j)) begin
        placed[j] = s5_cand_mode;
      end
    end
  end

  logic               s6_last;
  logic               s6_merge;
  logic [1:0]         s6_target;
  logic [55:0]        s6_target_mode;
  logic [31:0]        s6_info;
  logic [55:0]        s6_held [4];
  logic [8:0]         s6_weight;
  logic [7:0]         s6_share;
  logic signed [12:0] s6_dvx;
  logic signed [12:0] s6_dvy;
  logic [23:0]        s6_square_dvx;
  logic [23:0]        s6_square_dvy;
  logic signed [24:0] s6_cross_dv;
  logic signed [8:0]  s6_delta_sxx;
  logic signed [8:0]  s6_delta_syy;
  logic signed [8:0]  s6_delta_sxy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_last <= 1'b0;
    end else begin
      s6_last <= s5_last;
    end
  end

  always_ff @(posedge clk) begin
    s6_merge <= s5_merge;
    s6_target <= s5_target;
    s6_target_mode <= s5_target_mode;
    s6_info <= s5_info;
    s6_held <= placed;
    s6_weight <= s5_weight;
    s6_share <= share_product[15:8];
    s6_dvx <= s5_dvx;
    s6_dvy <= s5_dvy;
    s6_square_dvx <= s5_square_dvx;
    s6_square_dvy <= s5_square_dvy;
    s6_cross_dv <= s5_cross_dv;
    s6_delta_sxx <= s5_delta_sxx;
    s6_delta_syy <= s5_delta_syy;
    s6_delta_sxy <= s5_delta_sxy;
  end

  // STAGE 7: MEANS, FIRST-MOMENT COVARIANCE, SPREAD WEIGHT
  // b * H + a * C is formed as 256 * H + a * (C - H), one product per field, and
  // p = (a * b) >> 8 as a - ceil(a * a / 256).
  logic signed [8:0]  share;
  logic [15:0]        share_square;
  logic [8:0]         share_square_ceiling;
  logic [6:0]         spread_weight;
  logic signed [21:0] moved_vx;
  logic signed [21:0] moved_vy;
  logic signed [17:0] moment_sxx;
  logic signed [17:0] moment_syy;
  logic signed [17:0] moment_sxy;
  logic [7:0]         merged_existence;

  assign share = signed'({1'b0, s6_share});
  assign share_square = s6_share * s6_share;
  assign share_square_ceiling = 9'((17'(share_square) + 17'd255) >> 8);
  assign spread_weight = 7'(9'(s6_share) - share_square_ceiling);

  assign moved_vx = share * s6_dvx + 22'(signed'({s6_target_mode[19:8], 8'd0}));
  assign moved_vy = share * s6_dvy + 22'(signed'({s6_target_mode[31:20], 8'd0}));
  assign moment_sxx = share * s6_delta_sxx + 18'(signed'({1'b0, s6_target_mode[39:32], 8'd0}));
  assign moment_syy = share * s6_delta_syy + 18'(signed'({1'b0, s6_target_mode[47:40], 8'd0}));
  assign moment_sxy = share * s6_delta_sxy + 18'(signed'({s6_target_mode[55:48], 8'd0}));
  assign merged_existence = s6_weight[8] ? 8'd255 : s6_weight[7:0];

  logic               s7_last;
  logic               s7_merge;
  logic [1:0]         s7_target;
  logic [31:0]        s7_info;
  logic [55:0]        s7_held [4];
  logic [6:0]         s7_spread_weight;
  logic [23:0]        s7_square_dvx;
  logic [23:0]        s7_square_dvy;
  logic signed [24:0] s7_cross_dv;
  logic [7:0]         s7_existence;
  logic [11:0]        s7_vx;
  logic [11:0]        s7_vy;
  logic [7:0]         s7_base_sxx;
  logic [7:0]         s7_base_syy;
  logic signed [7:0]  s7_base_sxy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_last <= 1'b0;
    end else begin
      s7_last <= s6_last;
    end
  end

  always_ff @(posedge clk) begin
    s7_merge <= s6_merge;
    s7_target <= s6_target;
    s7_info <= s6_info;
    s7_held <= s6_held;
    s7_spread_weight <= spread_weight;
    s7_square_dvx <= s6_square_dvx;
    s7_square_dvy <= s6_square_dvy;
    s7_cross_dv <= s6_cross_dv;
    s7_existence <= merged_existence;
    s7_vx <= moved_vx[19:8];
    s7_vy <= moved_vy[19:8];
    s7_base_sxx <= moment_sxx[15:8];
    s7_base_syy <= moment_syy[15:8];
    s7_base_sxy <= moment_sxy[15:8];
  end

  // STAGE 8: SPREAD TERMS
  // The first-moment term enters the product's sum at bit 16, so each field is one
  // adder tree.
  logic [30:0]        spread_xx;
  logic [30:0]        spread_yy;
  logic signed [32:0] spread_xy;

  assign spread_xx = s7_spread_weight * s7_square_dvx + 31'({s7_base_sxx, 16'd0});
  assign spread_yy = s7_spread_weight * s7_square_dvy + 31'({s7_base_syy, 16'd0});
  assign spread_xy = signed'({1'b0, s7_spread_weight}) * s7_cross_dv + 33'(signed'({s7_base_sxy, 16'd0}));

  logic               s8_last;
  logic [31:0]        s8_info;
  logic [3:0]         s8_write;
  logic [7:0]         s8_existence;
  logic [11:0]        s8_vx;
  logic [11:0]        s8_vy;
  logic [14:0]        s8_sum_sxx;
  logic [14:0]        s8_sum_syy;
  logic signed [16:0] s8_sum_sxy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_last <= 1'b0;
    end else begin
      s8_last <= s7_last;
    end
  end

  always_ff @(posedge clk) begin
    s8_info <= s7_info;
    s8_held <= s7_held;
    for (int j = 0; j < 4; j++) begin
      s8_write[j] <= s7_merge && s7_target == 2'(j);
    end
    s8_existence <= s7_existence;
    s8_vx <= s7_vx;
    s8_vy <= s7_vy;
    s8_sum_sxx <= spread_xx[30:16];
    s8_sum_syy <= spread_yy[30:16];
    s8_sum_sxy <= spread_xy[32:16];
  end

  // MERGE WRITE
  // Saturation and the write of the merged mode follow the last loop register,
  // ahead of stage 1, where the returning modes have time to spare.
  logic [7:0]  merged_sxx;
  logic [7:0]  merged_syy;
  logic [7:0]  merged_sxy;
  logic [55:0] merged_mode;

  assign merged_sxx = (s8_sum_sxx > 15'd255) ? 8'd255 : s8_sum_sxx[7:0];
  assign merged_syy = (s8_sum_syy > 15'd255) ? 8'd255 : s8_sum_syy[7:0];

  always_comb begin
    if (s8_sum_sxy > 17'sd127) begin
      merged_sxy = 8'h7f;
    end else if (s8_sum_sxy < -17'sd128) begin
      merged_sxy = 8'h80;
    end else begin
      merged_sxy = s8_sum_sxy[7:0];
    end
  end

  assign merged_mode = {merged_sxy, merged_syy, merged_sxx, s8_vy, s8_vx, s8_existence};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      returning[j] = s8_held[j];
      if (s8_write[j]) begin
        returning[j] = merged_mode;
      end
    end
  end

  // CELL UPDATE
  cell_update u_update (
    .clk                (clk),
    .rst                (rst),
    .cell_valid         (s8_last),
    .cell_modes         ({returning[3], returning[2], returning[1], returning[0]}),
    .cell_index         (s8_info[7:0]),
    .prior_free         (s8_info[15:8]),
    .evidence           (s8_info[31:16]),
    .cfg_decay          (cfg_decay),
    .cfg_birth_threshold(cfg_birth_threshold),
    .cfg_birth_factor   (cfg_birth_factor),
    .cfg_birth_variance (cfg_birth_variance),
    .cfg_prune          (cfg_prune),
    .rec_valid          (rec_valid),
    .rec_index          (rec_index),
    .rec_data           (rec_data)
  );

endmodule
