// Candidate FIFO of one partition, with its prefetch register and ready threshold.
module candidate_fifo #(
  parameter int READY_THRESHOLD = 8
) (
  input  logic        clk,
  input  logic        logic_reset,
  input  logic        write_valid,
  input  logic [63:0] write_word,
  output logic        write_taken,
  output logic        below_threshold,
  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        cand_ready
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  count;  // words in the macro that no read has taken
  logic        read_issue;
  logic        read_pending;
  logic [63:0] read_data;
  logic        handover;
  logic        prefetch_free;

  // WRITE SIDE
  assign write_taken = write_valid && (count != 8'd128);

  sram_regfile_128x64 u_memory (
    .clk          (clk),
    .write_enable (write_taken),
    .write_address(write_pointer),
    .write_data   (write_word),
    .read_enable  (read_issue),
    .read_address (read_pointer),
    .read_data    (read_data)
  );

  // READ SIDE
  // The macro's output register holds a word until the prefetch register
  // takes it, and a new read is issued only when that word moves on.
  assign prefetch_free = !cand_valid || cand_ready;
  assign handover = read_pending && prefetch_free;
  assign read_issue = (count != 8'd0) && (!read_pending || handover);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_pending <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      if (write_taken) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_taken && !read_issue) begin
        count <= count + 1'b1;
      end else if (read_issue && !write_taken) begin
        count <= count - 1'b1;
      end
      read_pending <= read_issue || (read_pending && !handover);
      if (prefetch_free) begin
        cand_valid <= read_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      cand_data <= read_data;
    end
  end

  // THRESHOLD
  // The compare has a register stage of its own so that the threshold can
  // be changed by a metal-only edit.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      below_threshold <= 1'b0;
    end else begin
      below_threshold <= (count > 8'(128 - READY_THRESHOLD));
    end
  end

endmodule
