// Core side of the configuration and status handshake with the register block.
module config_refresh #(
  parameter int GUARD_CYCLES = 64,
  parameter int WAIT_CYCLES = 128
) (
  input  logic        clk,
  input  logic        logic_reset,
  input  logic [95:0] status,
  output logic        request,
  output logic [95:0] status_hold,
  input  logic        acknowledge,
  input  logic [71:0] config_hold,
  output logic [71:0] config_copy,
  output logic        config_valid
);

  logic                             acknowledge_seen;
  logic [$clog2(GUARD_CYCLES)-1:0]  guard;
  logic [$clog2(WAIT_CYCLES)-1:0]   wait_count;

  sync_cell u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  // FOUR-PHASE HANDSHAKE
  // After a core reset the request stays low for GUARD_CYCLES, longer than
  // the register block needs to see it low, so a request cut short by the
  // reset never overlaps the next one. The status hold has no reset for
  // the same reason, and changes only while the request is low.
  // A request left without an acknowledge for WAIT_CYCLES, as through an
  // APB reset, is withdrawn the same way, so the next round carries a fresh
  // status hold and not one taken before the register block's reset.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      request <= 1'b0;
      config_valid <= 1'b0;
      guard <= '1;
    end else begin
      if (guard != 0) begin
        guard <= guard - 1'b1;
      end
      if (!request && !acknowledge_seen && (guard == 0)) begin
        request <= 1'b1;
        wait_count <= '1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        config_valid <= 1'b1;
      end else if (request && (wait_count == 0)) begin
        request <= 1'b0;
        guard <= '1;
      end else if (request) begin
        wait_count <= wait_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset && !request && !acknowledge_seen && (guard == 0)) begin
      status_hold <= status;
    end
  end

  // The hold register in the register block is stable while the
  // acknowledge is high.
  always_ff @(posedge clk) begin
    if (!logic_reset && request && acknowledge_seen) begin
      config_copy <= config_hold;
    end
  end

endmodule
