// Reciprocal table, floor(65536 / weight), for the moment-matching weights.
module merge_reciprocal (
  input  logic [8:0]  weight,
  output logic [15:0] reciprocal
);

  logic [15:0] entries [512];

  // TABLE
  // Weights 0 and 1 never reach a merge (both existences are non-zero), so
  // they read 65535 to keep the table at 16 bits.
  for (genvar w = 0; w < 512; w++) begin : g_entry
    localparam int QUOTIENT = (w < 2) ? 65535 : 65536 / w;
    assign entries[w] = 16'(QUOTIENT);
  end

  assign reciprocal = entries[weight];

endmodule
