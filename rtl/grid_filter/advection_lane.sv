// Survival, shift and process noise of one velocity mode.
module advection_lane (
  input  logic              [55:0] mode,
  input  logic signed       [6:0]  cell_x,
  input  logic signed       [6:0]  cell_y,
  input  logic              [7:0]  survival,
  input  logic              [7:0]  noise_x,
  input  logic              [7:0]  noise_y,
  output logic                     candidate_valid,
  output logic                     vanished,
  output logic              [1:0]  partition,
  output logic              [63:0] candidate
);

  logic        [7:0]  existence;
  logic signed [11:0] velocity_x;
  logic signed [11:0] velocity_y;
  logic        [7:0]  variance_x;
  logic        [7:0]  variance_y;
  logic        [7:0]  covariance;
  logic        [7:0]  survived;
  logic signed [3:0]  shift_x;
  logic signed [3:0]  shift_y;
  logic signed [7:0]  target_x;
  logic signed [7:0]  target_y;
  logic               within_tile;
  logic        [8:0]  grown_x;
  logic        [8:0]  grown_y;
  logic        [7:0]  noisy_x;
  logic        [7:0]  noisy_y;

  assign existence = mode[7:0];
  assign velocity_x = mode[19:8];
  assign velocity_y = mode[31:20];
  assign variance_x = mode[39:32];
  assign variance_y = mode[47:40];
  assign covariance = mode[55:48];

  // SURVIVAL
  assign survived = 8'((16'(existence) * 16'(survival)) >> 8);
  assign vanished = (existence != 8'd0) && (survived == 8'd0);

  // SHIFT
  // Only velocity bits [11:7] decide (v + 128) >>> 8, the whole cells and
  // the rounding bit.
  function automatic logic signed [3:0] rounded_shift(input logic [4:0] velocity_high);
    logic signed [4:0] cells;
    cells = {velocity_high[4], velocity_high[4:1]} + {4'b0000, velocity_high[0]};
    if (cells > 5'sd4) begin
      rounded_shift = 4'sd4;
    end else if (cells < -5'sd4) begin
      rounded_shift = -4'sd4;
    end else begin
      rounded_shift = cells[3:0];
    end
  endfunction

  assign shift_x = rounded_shift(velocity_x[11:7]);
  assign shift_y = rounded_shift(velocity_y[11:7]);

  // DESTINATION
  assign target_x = 8'(cell_x) + 8'(shift_x);
  assign target_y = 8'(cell_y) + 8'(shift_y);
  assign within_tile = (target_x >= 0) && (target_x <= 8'sd31) && (target_y >= 0) && (target_y <= 8'sd31);

  // PROCESS NOISE
  assign grown_x = variance_x + noise_x;
  assign grown_y = variance_y + noise_y;
  assign noisy_x = grown_x[8] ? 8'hFF : grown_x[7:0];
  assign noisy_y = grown_y[8] ? 8'hFF : grown_y[7:0];

  // CANDIDATE WORD
  assign candidate_valid = (survived != 8'd0) && within_tile;
  assign partition = {target_y[4], target_x[4]};
  assign candidate = {target_y[3:0], target_x[3:0], covariance, noisy_y, noisy_x, velocity_y, velocity_x, survived};

endmodule
