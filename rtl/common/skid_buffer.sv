// Two-entry skid buffer with registered ready and valid.
module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;
  logic             spare_next;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  // CONTROL
  always_comb begin
    spare_next = spare_valid;
    if (spare_valid && give) begin
      spare_next = 1'b0;
    end else if (!spare_valid && out_valid && !give && take) begin
      spare_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (spare_valid) begin
        out_valid <= 1'b1;
      end else if (give || !out_valid) begin
        out_valid <= take;
      end
      spare_valid <= spare_next;
      in_ready <= !spare_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (spare_valid) begin
      if (give) begin
        out_data <= spare_data;
      end
    end else if (give || !out_valid) begin
      if (take) begin
        out_data <= in_data;
      end
    end
    if (!spare_valid && out_valid && !give && take) begin
      spare_data <= in_data;
    end
  end

endmodule
