// Source beat positions, the four advection lanes, prior masses and the end-of-tile marker.
module advection (
  input  logic              clk,
  input  logic              logic_reset,
  input  logic [71:0]       config_copy,
  input  logic              beat_valid,
  input  logic [231:0]      beat_data,
  output logic              beat_ready,
  output logic              words_valid,
  output logic [3:0]        lane_valid,
  output logic [3:0][1:0]   lane_partition,
  output logic [3:0][63:0]  lane_word,
  output logic [3:0]        aux_valid,
  output logic [47:0]       aux_upper,
  output logic              aux_prior,
  input  logic              words_ready,
  output logic [2:0]        vanished_count
);

  // SOURCE POSITION
  logic [1:0]  quadrant;
  logic [4:0]  column;
  logic [4:0]  row;
  logic        first_beat;
  logic        last_beat;
  logic        take_beat;

  assign first_beat = (quadrant == 2'd0) && (column == 5'd0) && (row == 5'd0);
  assign last_beat = (quadrant == 2'd3) && (column == 5'd19) && (row == 5'd19);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      quadrant <= '0;
      column <= '0;
      row <= '0;
    end else if (take_beat) begin
      quadrant <= quadrant + 1'b1;
      if (quadrant == 2'd3) begin
        if (column == 5'd19) begin
          column <= '0;
          row <= (row == 5'd19) ? 5'd0 : row + 1'b1;
        end else begin
          column <= column + 1'b1;
        end
      end
    end
  end

  // CONFIGURATION SNAPSHOT
  logic [71:0] snapshot;

  always_ff @(posedge clk) begin
    if (take_beat && first_beat) begin
      snapshot <= config_copy;
    end
  end

  // SOURCE CELL STAGE
  logic               stage1_valid;
  logic [3:0][55:0]   stage1_modes;
  logic [7:0]         stage1_free_mass;
  logic signed [6:0]  stage1_x;
  logic signed [6:0]  stage1_y;
  logic [1:0]         stage1_quadrant;
  logic               stage1_last;
  logic               stage1_go;
  logic               stage2_free;

  assign stage1_go = stage1_valid && stage2_free;
  assign take_beat = beat_valid && (!stage1_valid || stage1_go);
  assign beat_ready = !stage1_valid || stage1_go;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      stage1_valid <= 1'b0;
    end else if (!stage1_valid || stage1_go) begin
      stage1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      stage1_modes <= beat_data[223:0];
      stage1_free_mass <= beat_data[231:224];
      stage1_x <= (quadrant[0] ? 7'sd16 : -7'sd4) + 7'(column);
      stage1_y <= (quadrant[1] ? 7'sd16 : -7'sd4) + 7'(row);
      stage1_quadrant <= quadrant;
      stage1_last <= last_beat;
    end
  end

  // LANES
  logic [3:0]       lane_candidate_valid;
  logic [3:0]       lane_vanished;
  logic [3:0][1:0]  lane_target;
  logic [3:0][63:0] lane_candidate;

  for (genvar m = 0; m < 4; m++) begin : g_lane
    advection_lane u_lane (
      .mode           (stage1_modes[m]),
      .cell_x         (stage1_x),
      .cell_y         (stage1_y),
      .survival       (snapshot[23:16]),
      .noise_x        (snapshot[7:0]),
      .noise_y        (snapshot[15:8]),
      .candidate_valid(lane_candidate_valid[m]),
      .vanished       (lane_vanished[m]),
      .partition      (lane_target[m]),
      .candidate      (lane_candidate[m])
    );
  end

  // PRIOR MASS AND MARKER WORDS
  // Only bits [63:16] and the kind bit [8] of these words can be non-zero,
  // so only those are carried.
  // Each quadrant window presents its interior cells in cell index order,
  // so the place of a cell within its group of four is x mod 4.
  logic [3:0][2:0][7:0] collected;
  logic                 interior;
  logic                 group_complete;
  logic [47:0]          prior_upper;
  logic [47:0]          marker_upper;

  assign interior = (stage1_x >= 0) && (stage1_x <= 7'sd31) && (stage1_y >= 0) && (stage1_y <= 7'sd31);
  assign group_complete = interior && (stage1_x[1:0] == 2'd3);
  assign prior_upper = {stage1_y[3:0], stage1_x[3:2], 2'b00, 8'h00, stage1_free_mass, collected[stage1_quadrant]};
  assign marker_upper = snapshot[71:24];

  always_ff @(posedge clk) begin
    if (stage1_go && interior && !group_complete) begin
      collected[stage1_quadrant][stage1_x[1:0]] <= stage1_free_mass;
    end
  end

  // PARTITION WORD STAGE
  logic stage2_valid;
  logic words_go;

  assign words_go = stage2_valid && words_ready;
  assign stage2_free = !stage2_valid || words_go;
  assign words_valid = stage2_valid;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      stage2_valid <= 1'b0;
    end else if (stage2_free) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_go) begin
      lane_valid <= lane_candidate_valid;
      lane_partition <= lane_target;
      lane_word <= lane_candidate;
      if (stage1_last) begin
        aux_valid <= 4'b1111;
        aux_upper <= marker_upper;
        aux_prior <= 1'b0;
      end else begin
        aux_valid <= group_complete ? (4'b0001 << stage1_quadrant) : 4'b0000;
        aux_upper <= prior_upper;
        aux_prior <= 1'b1;
      end
    end
  end

  // VANISHED MODES
  logic [2:0] vanished_sum;

  always_comb begin
    vanished_sum = '0;
    for (int m = 0; m < 4; m++) begin
      vanished_sum = vanished_sum + {2'b00, lane_vanished[m]};
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      vanished_count <= '0;
    end else begin
      vanished_count <= stage1_go ? vanished_sum : 3'd0;
    end
  end

  // The assertions wait for the first reset, since until then the flops hold their power-up state.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || logic_reset;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !logic_reset && stage1_valid) begin
      assert (!(stage1_last && group_complete));
    end
  end

endmodule
