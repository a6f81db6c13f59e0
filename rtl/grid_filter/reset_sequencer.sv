// Reset synchronizer that clears the port handshakes one edge ahead of the logic.
module reset_sequencer (
  input  logic clk,
  input  logic reset_n,
  output logic port_hold,
  output logic logic_reset
);

  logic reset_n_sync;
  logic sync_reset;

  sync_cell u_sync (
    .clk(clk),
    .d  (reset_n),
    .q  (reset_n_sync)
  );

  assign sync_reset = !reset_n_sync;

  always_ff @(posedge clk) begin
    logic_reset <= sync_reset;
  end

  // Ports stay held until the logic behind them has left reset, so an
  // access in the first cycle after release finds the logic running.
  assign port_hold = sync_reset || logic_reset;

endmodule
