// Evidence stream port and its dispatch to the partitions in turn.
module evidence_dispatch (
  input  logic             clk,
  input  logic             port_hold,
  input  logic             logic_reset,
  input  logic             started,
  input  logic             evd_valid,
  input  logic [63:0]      evd_data,
  output logic             evd_ready,
  output logic [3:0]       tile_evd_valid,
  output logic [3:0][63:0] tile_evd_data,
  input  logic [3:0]       tile_evd_ready
);

  logic        port_valid;
  logic [63:0] port_data;
  logic        skid_ready;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_ready;
  logic        accept;
  logic        release_beat;
  logic [1:0]  held_count;
  logic [1:0]  held_next;
  logic [1:0]  held_if_taken;
  logic [1:0]  target;
  logic [3:0]  slot_free;

  assign accept = evd_valid && evd_ready;
  assign release_beat = head_valid && head_ready;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      port_valid <= 1'b0;
    end else if (accept) begin
      port_valid <= 1'b1;
    end else if (skid_ready) begin
      port_valid <= 1'b0;
    end
  end

  // The data register loads whenever ready is high, so evd_valid drives no
  // load enable. Ready is high only while the register is free or moving on.
  always_ff @(posedge clk) begin
    if (evd_ready) begin
      port_data <= evd_data;
    end
  end

  skid_buffer #(
    .WIDTH(64)
  ) u_skid (
    .clk      (clk),
    .rst      (logic_reset),
    .in_valid (port_valid),
    .in_data  (port_data),
    .in_ready (skid_ready),
    .out_valid(head_valid),
    .out_data (head_data),
    .out_ready(head_ready)
  );

  // READY
  always_comb begin
    held_next = held_count;
    if (accept && !release_beat) begin
      held_next = held_count + 1'b1;
    end else if (!accept && release_beat) begin
      held_next = held_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      held_count <= '0;
    end else begin
      held_count <= held_next;
    end
  end

  // Ready counts a beat as taken whenever ready is high, so that evd_valid
  // stays off its path. With no beat offered it may fall for one cycle.
  always_comb begin
    held_if_taken = held_count;
    if (evd_ready && !release_beat) begin
      held_if_taken = held_count + 1'b1;
    end else if (!evd_ready && release_beat) begin
      held_if_taken = held_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_hold) begin
      evd_ready <= 1'b0;
    end else begin
      evd_ready <= started && (held_if_taken != 2'd3);
    end
  end

  // DISPATCH
  // Beat e goes to partition e mod 4.
  assign slot_free = ~tile_evd_valid | tile_evd_ready;
  assign head_ready = slot_free[target];

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      target <= '0;
    end else if (release_beat) begin
      target <= target + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (logic_reset) begin
        tile_evd_valid[k] <= 1'b0;
      end else if (slot_free[k]) begin
        tile_evd_valid[k] <= release_beat && (target == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (release_beat && (target == 2'(k))) begin
        tile_evd_data[k] <= head_data;
      end
    end
  end

endmodule
