// One bin bank: pin registers, macro and read data register.
module tile_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [55:0] write_data,   // from a register shared by all banks
  output logic [55:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic        read_pending;
  logic        read_clock;
  logic [63:0] macro_data;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= request && write;
      read_pending <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      address_q <= address;
    end
  end

  // MACRO
  sram_256x64 u_sram (
    .clk       (clk),
    .enable    (enable_q),
    .write     (write_q),
    .address   (address_q),
    .write_data({8'd0, write_data}),
    .read_data (macro_data)
  );

  // READ DATA REGISTER
  clock_gate u_read_gate (
    .clk    (clk),
    .enable (read_pending),
    .scan_en(scan_en),
    .gclk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data[55:0];
  end

endmodule
