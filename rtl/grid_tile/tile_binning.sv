// Candidate port and binning of partition words into the fill buffer.
module tile_binning (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cand_valid,
  input  logic [63:0] cand_data,
  output logic        cand_ready,
  input  logic        fill_sel,
  input  logic        swap,
  output logic        fill_closed,
  output logic [47:0] fill_config,
  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_cell,
  output logic [55:0] write_mode,
  input  logic [7:0]  count_read_cell,
  output logic [3:0]  count_read_value,
  input  logic [7:0]  prior_read_cell,
  output logic [7:0]  prior_read_value,
  output logic        overflow
);

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_clock;
  logic        advance;
  logic        is_candidate;
  logic        is_prior;
  logic        is_marker;
  logic [7:0]  word_cell;
  logic        closed_next;

  logic        bin_valid;
  logic [7:0]  bin_cell;
  logic [55:0] bin_mode;
  logic [3:0]  bin_count;
  logic [3:0]  bin_next_count;
  logic [3:0]  fill_count;
  logic [3:0]  seen_count;

  logic [1:0][255:0][3:0] slot_count;
  logic [1:0][63:0][31:0] prior_free;

  // PORT REGISTER
  // The word register loads only while cand_ready is high, and cand_ready is high only
  // when the word held is sure to advance, so no word is ever overwritten.
  clock_gate u_word_gate (
    .clk    (clk),
    .enable (cand_ready),
    .scan_en(scan_en),
    .gclk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_data <= cand_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (cand_ready) begin
      word_valid <= cand_valid;
    end else if (advance) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= !closed_next;
    end
  end

  // WORD DECODE
  assign is_candidate = (word_data[7:0] != 8'd0);
  assign is_prior = (word_data[7:0] == 8'd0) && word_data[8];
  assign is_marker = (word_data[7:0] == 8'd0) && !word_data[8];
  assign word_cell = word_data[63:56];
  assign advance = word_valid && !fill_closed;

  // CLOSE AND CONFIGURATION
  always_comb begin
    closed_next = fill_closed;
    if (swap) begin
      closed_next = 1'b0;
    end
    if (advance && is_marker) begin
      closed_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_closed <= 1'b0;
    end else begin
      fill_closed <= closed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && is_marker) begin
      fill_config <= word_data[63:16];
    end
  end

  // COUNT READ
  // A candidate for the cell being written in the update stage takes that stage's new count.
  assign fill_count = slot_count[fill_sel][word_cell];
  assign bin_next_count = bin_count[3] ? bin_count : bin_count + 4'd1;
  assign seen_count = (bin_valid && (bin_cell == word_cell)) ? bin_next_count : fill_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= advance && is_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && is_candidate) begin
      bin_cell <= word_cell;
      bin_mode <= word_data[55:0];
      bin_count <= seen_count;
    end
  end

  // UPDATE
  assign write_valid = bin_valid && !bin_count[3];
  assign write_bank = bin_count[2:0];
  assign write_cell = bin_cell;
  assign write_mode = bin_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= bin_valid && bin_count[3];
    end
  end

  // SLOT COUNTS
  // Sixteen cells share a clock gate. At a swap the buffer that becomes the fill side is cleared.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_count_buffer
    logic clear;
    logic write_here;

    assign clear = rst || (swap && (fill_sel != 1'(buffer)));
    assign write_here = write_valid && (fill_sel == 1'(buffer));

    for (genvar group = 0; group < 16; group++) begin : g_group
      logic group_clock;

      clock_gate u_count_gate (
        .clk    (clk),
        .enable (clear || (write_here && (bin_cell[7:4] == 4'(group)))),
        .scan_en(scan_en),
        .gclk   (group_clock)
      );

      logic [15:0][3:0] counts;

      always_ff @(posedge group_clock) begin
        for (int index = 0; index < 16; index++) begin
          if (clear) begin
            counts[index] <= 4'd0;
          end else if (write_here && (bin_cell == 8'(16 * group + index))) begin
            counts[index] <= bin_next_count;
          end
        end
      end

      assign slot_count[buffer][16 * group +: 16] = counts;
    end
  end

  // PRIOR FREE MASSES
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_prior_buffer
    for (genvar group = 0; group < 64; group++) begin : g_group
      logic group_clock;

      clock_gate u_prior_gate (
        .clk    (clk),
        .enable (advance && is_prior && (fill_sel == 1'(buffer)) && (word_data[63:58] == 6'(group))),
        .scan_en(scan_en),
        .gclk   (group_clock)
      );

      logic [31:0] masses;

      always_ff @(posedge group_clock) begin
        masses <= word_data[47:16];
      end

      assign prior_free[buffer][group] = masses;
    end
  end

  // READ BUFFER PORTS
  assign count_read_value = slot_count[!fill_sel][count_read_cell];
  assign prior_read_value = prior_free[!fill_sel][prior_read_cell[7:2]][8 * prior_read_cell[1:0] +: 8];

endmodule
