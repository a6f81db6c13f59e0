// Cell update: evidence folded into the merged modes and masses, then birth, pruning and the record.
module cell_update (
  input  logic         clk,
  input  logic         rst,
  input  logic         cell_valid,
  input  logic [223:0] cell_modes,
  input  logic [7:0]   cell_index,
  input  logic [7:0]   prior_free,
  input  logic [15:0]  evidence,            // [7:0] zo, [15:8] zf
  input  logic [7:0]   cfg_decay,
  input  logic [7:0]   cfg_birth_threshold,
  input  logic [7:0]   cfg_birth_factor,
  input  logic [7:0]   cfg_birth_variance,
  input  logic [7:0]   cfg_prune,
  output logic         rec_valid,
  output logic [7:0]   rec_index,
  output logic [255:0] rec_data
);

  // STAGE 1: EVIDENCE CLIP, PREDICTED OCCUPANCY, EXISTENCE
  logic [7:0] zo;
  logic [7:0] zf;
  logic [8:0] evidence_sum;
  logic [7:0] zf_clipped;
  logic [8:0] keep_scale;
  logic [9:0] existence_sum;
  logic [7:0] occupied_predicted;
  logic [15:0] prior_product;
  logic [16:0] existence_product [4];
  logic [55:0] scaled_modes [4];

  assign zo = evidence[7:0];
  assign zf = evidence[15:8];
  assign evidence_sum = 9'(zo) + 9'(zf);
  assign zf_clipped = evidence_sum[8] ? ~zo : zf;
  assign keep_scale = 9'd256 - 9'(zf_clipped);
  assign existence_sum = 10'(cell_modes[7:0]) + 10'(cell_modes[63:56]) + 10'(cell_modes[119:112]) + 10'(cell_modes[175:168]);
  assign occupied_predicted = (existence_sum > 10'd255) ? 8'd255 : existence_sum[7:0];
  assign prior_product = prior_free * cfg_decay;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      existence_product[m] = cell_modes[56*m +: 8] * keep_scale;
      scaled_modes[m] = {cell_modes[56*m+8 +: 48], existence_product[m][15:8]};
    end
  end

  logic        u1_valid;
  logic [55:0] u1_modes [4];
  logic [7:0]  u1_zo;
  logic [7:0]  u1_zf;
  logic [7:0]  u1_occupied;
  logic [7:0]  u1_decayed;
  logic [7:0]  u1_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    u1_modes <= scaled_modes;
    u1_zo <= zo;
    u1_zf <= zf_clipped;
    u1_occupied <= occupied_predicted;
    u1_decayed <= prior_product[15:8];
    u1_index <= cell_index;
  end

  // STAGE 2: FREE MASS SHARE, BIRTH TEST
  logic [7:0] free_room;
  logic [7:0] free_predicted;
  logic [8:0] unknown_predicted;
  logic [9:0] scaled_sum;
  logic [7:0] scaled_total;
  logic [9:0] birth_limit;
  logic       birth_wanted;
  logic [3:0] empty_slots;
  logic [3:0] birth_slot;

  assign free_room = ~u1_occupied;
  assign free_predicted = (u1_decayed < free_room) ? u1_decayed : free_room;
  assign unknown_predicted = 9'd256 - 9'(u1_occupied) - 9'(free_predicted);
  assign scaled_sum = 10'(u1_modes[0][7:0]) + 10'(u1_modes[1][7:0]) + 10'(u1_modes[2][7:0]) + 10'(u1_modes[3][7:0]);
  assign scaled_total = (scaled_sum > 10'd255) ? 8'd255 : scaled_sum[7:0];
  assign birth_limit = 10'(scaled_total) + 10'(cfg_birth_threshold);
  assign birth_wanted = 10'(u1_zo) > birth_limit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      empty_slots[m] = (u1_modes[m][7:0] == 8'd0);
    end
  end

  assign birth_slot = empty_slots & ~(empty_slots - 4'd1);

  logic        u2_valid;
  logic [55:0] u2_modes [4];
  logic [7:0]  u2_zo;
  logic [7:0]  u2_zf;
  logic [7:0]  u2_occupied;
  logic [7:0]  u2_free;
  logic [8:0]  u2_unknown;
  logic [3:0]  u2_birth_slot;
  logic [7:0]  u2_unexplained;
  logic [7:0]  u2_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
    end
  end

  always_ff @(posedge clk) begin
    u2_modes <= u1_modes;
    u2_zo <= u1_zo;
    u2_zf <= u1_zf;
    u2_occupied <= u1_occupied;
    u2_free <= free_predicted;
    u2_unknown <= unknown_predicted;
    u2_birth_slot <= birth_wanted ? birth_slot : 4'd0;
    u2_unexplained <= u1_zo - scaled_total;
    u2_index <= u1_index;
  end

  // STAGE 3: MASSES, BIRTH EXISTENCE
  // Neither mass can exceed 65535 because op + fp + up = 256 and zo + zf <= 255,
  // so the clamp of the cell update needs no logic and the sums are cut to 16 bits.
  logic [16:0] occupied_mass;
  logic [16:0] free_mass;
  logic [15:0] birth_product;

  assign occupied_mass = u2_occupied * (9'd256 - 9'(u2_zf)) + u2_unknown * u2_zo;
  assign free_mass = u2_free * (9'd256 - 9'(u2_zo)) + u2_unknown * u2_zf;
  assign birth_product = u2_unexplained * cfg_birth_factor;

  logic        u3_valid;
  logic [55:0] u3_modes [4];
  logic [15:0] u3_occupied_mass;
  logic [15:0] u3_free_mass;
  logic [3:0]  u3_birth_slot;
  logic [7:0]  u3_birth_existence;
  logic [7:0]  u3_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      u3_valid <= 1'b0;
    end else begin
      u3_valid <= u2_valid;
    end
  end

  always_ff @(posedge clk) begin
    u3_modes <= u2_modes;
    u3_occupied_mass <= occupied_mass[15:0];
    u3_free_mass <= free_mass[15:0];
    u3_birth_slot <= u2_birth_slot;
    u3_birth_existence <= birth_product[15:8];
    u3_index <= u2_index;
  end

  // STAGE 4: BIRTH, PRUNING, RECORD
  logic [55:0] born_modes [4];
  logic [55:0] final_modes [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      born_modes[m] = u3_modes[m];
      if (u3_birth_slot[m] && u3_birth_existence != 8'd0) begin
        born_modes[m] = {8'd0, cfg_birth_variance, cfg_birth_variance, 24'd0, u3_birth_existence};
      end
      final_modes[m] = born_modes[m];
      if (born_modes[m][7:0] == 8'd0 || born_modes[m][7:0] < cfg_prune) begin
        final_modes[m] = 56'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= u3_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_index <= u3_index;
    rec_data <= {u3_free_mass, u3_occupied_mass, final_modes[3], final_modes[2], final_modes[1], final_modes[0]};
  end

endmodule
