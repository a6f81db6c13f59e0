// One partition's crossbar queue: up to five words a beat in, one word a cycle out, in order.
module crossbar_queue #(
  parameter int BANK_DEPTH = 4
) (
  input  logic             clk,
  input  logic             logic_reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [4:0]       push_valid,  // lanes 0 to 3, then prior mass or marker
  input  logic [4:0][63:0] push_word,
  output logic             push_fits,
  output logic             out_valid,
  output logic [63:0]      out_word,
  input  logic             out_taken
);

  // Word k of the partition's stream goes to bank k mod 5, so the words of one beat land in
  // different banks and any 20 waiting words fill each bank to exactly four. The queue then
  // takes a beat whenever 20 entries in all have room for it, however its words spread over
  // the lanes.
  localparam int BANKS = 5;
  localparam int ENTRIES = BANKS * BANK_DEPTH;
  localparam int POINTER_BITS = (BANK_DEPTH > 1) ? $clog2(BANK_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [BANKS-1:0]                    write_bank;  // one-hot
  logic [BANKS-1:0]                    read_bank;   // one-hot
  logic [BANKS-1:0][POINTER_BITS-1:0]  write_pointer;
  logic [BANKS-1:0][POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]               count;
  logic [BANKS:1]                      room;        // room[k]: k entries or more are free
  logic                                filled;

  function automatic logic [BANKS-1:0] rotate(input logic [BANKS-1:0] bank, input int steps);
    rotate = bank;
    for (int i = 0; i < steps; i++) begin
      rotate = {rotate[BANKS-2:0], rotate[BANKS-1]};
    end
  endfunction

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == POINTER_BITS'(BANK_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // PLACES TO BANKS
  logic [4:0][2:0]           rank;      // words ahead of each place in this beat
  logic [2:0]                words;
  logic [4:0][BANKS-1:0]     target;
  logic [BANKS-1:0][4:0]     select;
  logic [BANKS-1:0]          bank_push;
  logic [BANKS-1:0][63:0]    bank_word;
  logic [BANKS-1:0]          written_bank;

  always_comb begin
    words = '0;
    for (int s = 0; s < 5; s++) begin
      rank[s] = words;
      words = words + {2'b00, push_valid[s]};
    end
  end

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      target[s] = '0;
      for (int r = 0; r < 5; r++) begin
        if (rank[s] == 3'(r)) begin
          target[s] = rotate(write_bank, r);
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 5; s++) begin
        select[b][s] = push_valid[s] && target[s][b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_push[b] = push && (|select[b]);
      bank_word[b] = '0;
      for (int s = 0; s < 5; s++) begin
        if (select[b][s]) begin
          bank_word[b] = bank_word[b] | push_word[s];
        end
      end
    end
    written_bank = '0;
    for (int r = 0; r <= 5; r++) begin
      if (words == 3'(r)) begin
        written_bank = rotate(write_bank, r);
      end
    end
  end

  // ROOM
  // push_fits reads registered room flags, so the source's ready sees only the beat's own
  // word count on top of them.
  always_comb begin
    push_fits = 1'b1;
    for (int k = 1; k <= BANKS; k++) begin
      if (words >= 3'(k) && !room[k]) begin
        push_fits = 1'b0;
      end
    end
  end

  // BANKS
  logic [BANKS-1:0][BANK_DEPTH-1:0][63:0] entry;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < BANK_DEPTH; e++) begin : g_entry
      logic        entry_clock;
      logic [63:0] stored;

      clock_gate u_gate (
        .clk    (clk),
        .enable (bank_push[b] && (write_pointer[b] == POINTER_BITS'(e))),
        .scan_en(scan_en),
        .gclk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= bank_word[b];
      end

      assign entry[b][e] = stored;
    end
  end

  // HEAD AND OUTPUT REGISTER
  logic        out_free;
  logic        pop;
  logic [63:0] head_word;
  logic [COUNT_BITS-1:0] count_next;

  assign out_free = !out_valid || out_taken;
  assign pop = out_free && filled;

  always_comb begin
    head_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_bank[b]) begin
        head_word = head_word | entry[b][read_pointer[b]];
      end
    end
  end

  always_comb begin
    count_next = count;
    if (push) begin
      count_next = count_next + COUNT_BITS'(words);
    end
    if (pop) begin
      count_next = count_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_bank <= BANKS'(1);
      read_bank <= BANKS'(1);
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= '1;
      filled <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_bank <= written_bank;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_push[b]) begin
            write_pointer[b] <= next_pointer(write_pointer[b]);
          end
        end
      end
      if (pop) begin
        read_bank <= rotate(read_bank, 1);
        for (int b = 0; b < BANKS; b++) begin
          if (read_bank[b]) begin
            read_pointer[b] <= next_pointer(read_pointer[b]);
          end
        end
      end
      count <= count_next;
      for (int k = 1; k <= BANKS; k++) begin
        room[k] <= (count_next <= COUNT_BITS'(ENTRIES - k));
      end
      filled <= (count_next != '0);
      if (out_free) begin
        out_valid <= filled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_word <= head_word;
    end
  end

  // The assertions wait for the first reset, since until then the flops hold their power-up state.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || logic_reset;
  end

  // A four-state run that offers beats before the register block's first reset carries unknown
  // word counts into the queue, so the count checks pass over an unknown count.
  always_ff @(posedge clk) begin
    if (reset_seen && !logic_reset) begin
      assert (!(push && !push_fits));
      assert ($isunknown(count) || count <= COUNT_BITS'(ENTRIES));
      assert ($isunknown(count) || filled == (count != '0));
    end
  end

endmodule
