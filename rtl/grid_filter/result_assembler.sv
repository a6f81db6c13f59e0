// Result records taken from the partitions in turn and carried to the result port.
module result_assembler #(
  parameter int RESULT_STAGES = 2
) (
  input  logic              clk,
  input  logic              port_hold,
  input  logic              logic_reset,
  input  logic              scan_en,
  input  logic [3:0]        tile_live,
  input  logic [3:0]        tile_res_valid,
  input  logic [3:0][255:0] tile_res_data,
  output logic [3:0]        tile_res_ready,
  output logic              res_valid,
  output logic [255:0]      res_data,
  input  logic              res_ready,
  output logic              tile_done
);

  // INPUT REGISTERS
  logic [3:0]        input_valid;
  logic [3:0][255:0] input_data;
  logic [3:0]        input_take;
  logic [3:0]        input_load;
  logic [3:0]        input_valid_next;
  logic [1:0]        turn;
  logic              first_free;

  assign input_load = tile_res_valid & tile_res_ready;
  assign input_take = first_free ? (input_valid & (4'b0001 << turn)) : 4'b0000;
  assign input_valid_next = input_load | (input_valid & ~input_take);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      input_valid <= '0;
      tile_res_ready <= '0;
      turn <= '0;
    end else begin
      input_valid <= input_valid_next;
      tile_res_ready <= tile_live & ~input_valid_next;
      if (|input_take) begin
        turn <= turn + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_input
    logic         input_clock;
    logic [255:0] held_record;

    clock_gate u_gate (
      .clk    (clk),
      .enable (input_load[k]),
      .scan_en(scan_en),
      .gclk   (input_clock)
    );

    always_ff @(posedge input_clock) begin
      held_record <= tile_res_data[k];
    end

    assign input_data[k] = held_record;
  end

  // PIPELINE TO THE NORTH EDGE
  logic [RESULT_STAGES:0]        stage_valid;
  logic [RESULT_STAGES:0][255:0] stage_data;
  logic [RESULT_STAGES:1]        stage_free;
  logic                          port_ready;

  assign stage_valid[0] = |input_take;
  assign stage_data[0] = input_data[turn];
  assign first_free = stage_free[1];

  for (genvar s = 1; s <= RESULT_STAGES; s++) begin : g_stage
    logic         stage_load;
    logic         stage_clock;
    logic         next_free;
    logic [255:0] stage_record;

    if (s == RESULT_STAGES) begin : g_last
      assign next_free = port_ready;
    end else begin : g_inner
      assign next_free = stage_free[s + 1];
    end

    assign stage_free[s] = !stage_valid[s] || next_free;
    assign stage_load = stage_valid[s - 1] && stage_free[s];

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        stage_valid[s] <= 1'b0;
      end else if (stage_free[s]) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end

    clock_gate u_gate (
      .clk    (clk),
      .enable (stage_load),
      .scan_en(scan_en),
      .gclk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_record <= stage_data[s - 1];
    end

    assign stage_data[s] = stage_record;
  end

  // PORT REGISTER AND SKID
  skid_buffer #(
    .WIDTH(256)
  ) u_port (
    .clk      (clk),
    .rst      (port_hold),
    .in_valid (stage_valid[RESULT_STAGES]),
    .in_data  (stage_data[RESULT_STAGES]),
    .in_ready (port_ready),
    .out_valid(res_valid),
    .out_data (res_data),
    .out_ready(res_ready)
  );

  // SUPER-TILE COUNT
  logic [9:0] result_beat;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      result_beat <= '0;
    end else if (res_valid && res_ready) begin
      result_beat <= result_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= res_valid && res_ready && (result_beat == 10'd1023);
    end
  end

endmodule
