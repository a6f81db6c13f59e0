// Merge schedule: group issue, bank reads and the step registers of each lane.
module tile_schedule #(
  parameter int MERGE_LANES = 2,
  parameter int INTERLEAVE = 8,
  parameter int RESULT_DEPTH = 32
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         read_active,
  input  logic                         swap,
  input  logic                         record_pop,
  output logic [7:0]                   count_read_cell,
  input  logic [3:0]                   count_read_value,
  output logic [7:0]                   prior_read_cell,
  input  logic [7:0]                   prior_read_value,
  output logic [7:0]                   bank_request,
  output logic [7:0][7:0]              bank_cell,
  input  logic [7:0][55:0]             bank_data,
  output logic                         evidence_request,
  output logic [5:0]                   evidence_group,
  input  logic [63:0]                  evidence_data,
  output logic [MERGE_LANES-1:0]       step_valid,
  output logic [MERGE_LANES-1:0]       step_first,
  output logic [MERGE_LANES-1:0]       step_last,
  output logic [MERGE_LANES-1:0]       step_cand,
  output logic [MERGE_LANES-1:0][55:0] step_mode,
  output logic [MERGE_LANES-1:0][7:0]  step_cell,
  output logic [MERGE_LANES-1:0][7:0]  step_prior,
  output logic [MERGE_LANES-1:0][15:0] step_evidence
);

  localparam int SLOT_BITS = (INTERLEAVE > 1) ? $clog2(INTERLEAVE) : 1;
  localparam int CREDIT_BITS = $clog2(RESULT_DEPTH + 1);

  logic [SLOT_BITS-1:0] slot;
  logic                 slot_last;
  logic [2:0]           step;          // lane 0; lane L is L steps behind
  logic [8:0]           next_base;
  logic [8:0]           remaining;
  logic [8:0]           group_size;
  logic [CREDIT_BITS-1:0] credits;
  logic                 period_end;
  logic                 issue;

  logic [MERGE_LANES-1:0]      lane_end;
  logic [MERGE_LANES-1:0]      a_valid;
  logic [MERGE_LANES-1:0][2:0] a_step;
  logic [MERGE_LANES-1:0][7:0] a_cell;

  logic [SLOT_BITS-1:0]        b_slot;
  logic [MERGE_LANES-1:0]      b_valid;
  logic [MERGE_LANES-1:0][2:0] b_step;
  logic [MERGE_LANES-1:0][7:0] b_cell;
  logic [MERGE_LANES-1:0][3:0] b_count;
  logic [MERGE_LANES-1:0]      c_valid;
  logic [MERGE_LANES-1:0][2:0] c_step;
  logic [MERGE_LANES-1:0][7:0] c_cell;
  logic [MERGE_LANES-1:0]      c_cand;
  logic [7:0]                  c_prior;
  logic [MERGE_LANES-1:0]      d_valid;
  logic [MERGE_LANES-1:0][2:0] d_step;
  logic [MERGE_LANES-1:0][7:0] d_cell;
  logic [MERGE_LANES-1:0]      d_cand;
  logic [7:0]                  d_prior;

  // PERIOD COUNTERS
  assign slot_last = (slot == SLOT_BITS'(INTERLEAVE - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      step <= 3'd0;
    end else if (slot_last) begin
      slot <= '0;
      step <= step + 3'd1;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // GROUP ISSUE
  // A group is issued in the last cycle of a lane's period and runs for the whole next period.
  // Its records are counted against the result buffer from issue until they leave the buffer,
  // so a lane never produces a record that has no room.
  assign remaining = 9'd256 - next_base;
  assign group_size = (remaining < 9'(INTERLEAVE)) ? remaining : 9'(INTERLEAVE);
  assign period_end = |lane_end;
  assign issue = period_end && read_active && !next_base[8] && (9'(credits) >= group_size);

  always_ff @(posedge clk) begin
    if (rst || swap) begin
      next_base <= 9'd0;
    end else if (issue) begin
      next_base <= next_base + group_size;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(RESULT_DEPTH);
    end else begin
      credits <= credits - (issue ? CREDIT_BITS'(group_size) : '0) + CREDIT_BITS'(record_pop);
    end
  end

  for (genvar lane = 0; lane < MERGE_LANES; lane++) begin : g_lane
    logic       active;
    logic [7:0] base;
    logic [8:0] cell_sum;

    assign a_step[lane] = step - 3'(lane);
    assign lane_end[lane] = slot_last && (a_step[lane] == 3'd7);

    always_ff @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
      end else if (lane_end[lane]) begin
        active <= issue;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_end[lane] && issue) begin
        base <= next_base[7:0];
      end
    end

    assign cell_sum = {1'b0, base} + 9'(slot);
    assign a_valid[lane] = active && !cell_sum[8];
    assign a_cell[lane] = cell_sum[7:0];
  end

  // BANK AND EVIDENCE REQUESTS
  // The lanes are whole steps apart, so no two of them ask for one bank, and only one is in step 7.
  always_comb begin
    bank_request = '0;
    bank_cell = '0;
    evidence_request = 1'b0;
    evidence_group = '0;
    for (int lane = 0; lane < MERGE_LANES; lane++) begin
      if (a_valid[lane]) begin
        bank_request[a_step[lane]] = 1'b1;
        bank_cell[a_step[lane]] = a_cell[lane];
      end
      if (a_valid[lane] && (a_step[lane] == 3'd7)) begin
        evidence_request = 1'b1;
        evidence_group = a_cell[lane][7:2];
      end
    end
  end

  // ADDRESS STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= '0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_slot <= slot;
    b_step <= a_step;
    b_cell <= a_cell;
  end

  // SLOT COUNT AND PRIOR READ
  // The count is read once, in step 0, and kept per interleave slot for the other seven steps.
  // Both read addresses are chosen a stage early to keep the lane mux out of the array reads.
  always_ff @(posedge clk) begin
    count_read_cell <= '0;
    prior_read_cell <= '0;
    for (int lane = 0; lane < MERGE_LANES; lane++) begin
      if (a_step[lane] == 3'd0) begin
        count_read_cell <= a_cell[lane];
      end
      if (a_step[lane] == 3'd7) begin
        prior_read_cell <= a_cell[lane];
      end
    end
  end

  for (genvar lane = 0; lane < MERGE_LANES; lane++) begin : g_count
    logic [INTERLEAVE-1:0][3:0] kept_count;

    always_ff @(posedge clk) begin
      if (b_valid[lane] && (b_step[lane] == 3'd0)) begin
        kept_count[b_slot] <= count_read_value;
      end
    end

    assign b_count[lane] = (b_step[lane] == 3'd0) ? count_read_value : kept_count[b_slot];
  end

  // MACRO STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= '0;
      c_cand <= '0;
    end else begin
      c_valid <= b_valid;
      for (int lane = 0; lane < MERGE_LANES; lane++) begin
        c_cand[lane] <= b_valid[lane] && ({1'b0, b_step[lane]} < b_count[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    c_step <= b_step;
    c_cell <= b_cell;
    c_prior <= prior_read_value;
  end

  // READ DATA STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= '0;
      d_cand <= '0;
    end else begin
      d_valid <= c_valid;
      d_cand <= c_cand;
    end
  end

  always_ff @(posedge clk) begin
    d_step <= c_step;
    d_cell <= c_cell;
    d_prior <= c_prior;
  end

  // STEP REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
      step_first <= '0;
      step_last <= '0;
      step_cand <= '0;
    end else begin
      for (int lane = 0; lane < MERGE_LANES; lane++) begin
        step_valid[lane] <= d_valid[lane];
        step_first[lane] <= d_valid[lane] && (d_step[lane] == 3'd0);
        step_last[lane] <= d_valid[lane] && (d_step[lane] == 3'd7);
        step_cand[lane] <= d_cand[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < MERGE_LANES; lane++) begin
      if (d_valid[lane]) begin
        step_mode[lane] <= bank_data[d_step[lane]];
        step_cell[lane] <= d_cell[lane];
      end
      if (d_valid[lane] && (d_step[lane] == 3'd7)) begin
        step_prior[lane] <= d_prior;
        step_evidence[lane] <= evidence_data[16 * d_cell[lane][1:0] +: 16];
      end
    end
  end

endmodule
