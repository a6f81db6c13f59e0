// Shifts a random pattern through every scan chain of a netlist and checks each chain's length.
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef GRID_FILTER
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MARGIN = 256;        // pattern bits checked behind the longest chain
  localparam real PERIOD = 10.0;      // shift clock of both clock ports

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = !clock;

  // DESIGN
  // Functional inputs are held at zero and the resets are released, since scan_en selects the
  // scan input of every flop.
`ifdef GRID_FILTER
  grid_filter dut (
    .clk_core   (clock),
    .pclk       (clock),
    .rst_core_n (1'b1),
    .rst_apb_n  (1'b1),
    .src_valid  (1'b0),
    .src_data   ('0),
    .src_ready  (),
    .res_valid  (),
    .res_data   (),
    .res_ready  (1'b0),
    .evd_valid  (1'b0),
    .evd_data   ('0),
    .evd_ready  (),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  ('0),
    .apb_pwdata ('0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  grid_tile dut (
    .clk_core     (clock),
    .rst_core_n   (1'b1),
    .cand_valid   (1'b0),
    .cand_data    ('0),
    .cand_ready   (),
    .evd_valid    (1'b0),
    .evd_data     ('0),
    .evd_ready    (),
    .res_valid    (),
    .res_data     (),
    .res_ready    (1'b0),
    .sts_overflow (),
    .sts_tile_done(),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "SCAN FAIL no expected length for chain %0d", chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
  end

  // SHIFT
  // Every chain starts unknown, so the first known bit at a scan output gives the chain's length.
  // Each link is taken from QN, so a chain of odd length returns the pattern inverted.
  logic [CHAINS-1:0] pattern [$];
  int measured [CHAINS];
  int mismatches [CHAINS];
  int failures;
  logic [31:0] lfsr = 32'hACE1_2468;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      mismatches[chain] = 0;
    end

    // first bit before the first rising edge
    #1;
    for (int edge_count = 1; edge_count <= longest + MARGIN; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      pattern.push_back(scan_in);

      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && !$isunknown(scan_out[chain])) begin
          measured[chain] = edge_count;
        end
        if (measured[chain] > 0) begin
          if (scan_out[chain] !== (pattern[edge_count - measured[chain]][chain] ^ measured[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
      @(negedge clock);
    end

    // RESULTS
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != expected[chain] || mismatches[chain] != 0) begin
        failures++;
        $display("SCAN FAIL chain %0d length %0d expected %0d, %0d pattern bits wrong",
                 chain, measured[chain], expected[chain], mismatches[chain]);
      end else begin
        $display("scan chain %0d length %0d, %0d pattern bits returned", chain, measured[chain],
                 longest + MARGIN + 1 - measured[chain]);
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
