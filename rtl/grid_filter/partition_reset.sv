// Pipelined synchronous reset of the four partitions and their readiness after it.
module partition_reset #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic       clk,
  input  logic       logic_reset,
  input  logic [3:0] tile_cand_ready,
  output logic [3:0] tile_reset_n,
  output logic [3:0] tile_live
);

  logic [$clog2(HOLD_CYCLES)-1:0] hold_count;
  logic                           reset_stage;
  logic [3:0]                     reset_out;

  // STRETCH AND PIPELINE
  // The reset is held for HOLD_CYCLES after the top leaves reset, so a
  // partition that pipelines it further has seen it before it is watched.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      hold_count <= ($clog2(HOLD_CYCLES))'(HOLD_CYCLES - 1);
    end else if (hold_count != 0) begin
      hold_count <= hold_count - 1'b1;
    end
    reset_stage <= logic_reset || (hold_count != 0);
    reset_out <= {4{reset_stage}};
  end

  assign tile_reset_n = ~reset_out;

  // LEFT RESET
  // A partition counts as out of reset once its own candidate ready rises.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset_out[k]) begin
        tile_live[k] <= 1'b0;
      end else if (tile_cand_ready[k]) begin
        tile_live[k] <= 1'b1;
      end
    end
  end

endmodule
