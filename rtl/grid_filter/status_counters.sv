// Status counters of the core, wrapping at 2^32.
module status_counters (
  input  logic        clk,
  input  logic        logic_reset,
  input  logic        tile_done,
  input  logic [2:0]  vanished_count,
  input  logic [3:0]  tile_overflow,
  output logic [95:0] status
);

  logic [31:0] tiles;
  logic [31:0] vanished;
  logic [31:0] overflow;
  logic [3:0]  overflow_pulse;
  logic [2:0]  overflow_count;

  always_comb begin
    overflow_count = '0;
    for (int k = 0; k < 4; k++) begin
      overflow_count = overflow_count + 3'(overflow_pulse[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      overflow_pulse <= '0;
      tiles <= '0;
      vanished <= '0;
      overflow <= '0;
    end else begin
      overflow_pulse <= tile_overflow;
      tiles <= tiles + 32'(tile_done);
      vanished <= vanished + 32'(vanished_count);
      overflow <= overflow + 32'(overflow_count);
    end
  end

  assign status = {overflow, vanished, tiles};

endmodule
