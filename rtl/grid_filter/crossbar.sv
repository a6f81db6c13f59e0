// Queues from the advection lanes to the four partitions, written one beat at a time.
module crossbar #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             logic_reset,
  input  logic             scan_en,
  input  logic             words_valid,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][1:0]  lane_partition,
  input  logic [3:0][63:0] lane_word,
  input  logic [3:0]       aux_valid,
  input  logic [47:0]      aux_upper,
  input  logic             aux_prior,
  output logic             words_ready,
  output logic [3:0]       out_valid,
  output logic [3:0][63:0] out_word,
  input  logic [3:0]       out_taken
);

  logic [3:0][4:0]       wanted;
  logic [3:0]            fits;
  logic [4:0][63:0]      place_word;
  logic                  push;

  // LOCKSTEP
  // A beat is written only when every one of its words has room, so the
  // words of one beat enter their queues at the same edge.
  always_comb begin
    wanted = '0;
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 4; m++) begin
        wanted[p][m] = lane_valid[m] && (lane_partition[m] == 2'(p));
      end
      wanted[p][4] = aux_valid[p];
    end
  end

  assign words_ready = &fits;
  assign push = words_valid && words_ready;
  assign place_word = {{aux_upper, 7'h00, aux_prior, 8'h00}, lane_word};

  // QUEUES
  // Each partition's words leave in the order in which they were written, beat by beat and
  // lane 0 to 3 before the prior mass or marker, which is the order of the reference model.
  for (genvar p = 0; p < 4; p++) begin : g_output
    crossbar_queue #(
      .BANK_DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .logic_reset(logic_reset),
      .scan_en    (scan_en),
      .push       (push),
      .push_valid (wanted[p]),
      .push_word  (place_word),
      .push_fits  (fits[p]),
      .out_valid  (out_valid[p]),
      .out_word   (out_word[p]),
      .out_taken  (out_taken[p])
    );
  end

endmodule
