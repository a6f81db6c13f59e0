// Two bin buffers of eight banks, one filled by binning while the lanes read the other.
module tile_bin_buffer (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            fill_sel,
  input  logic            write_valid,
  input  logic [2:0]      write_bank,
  input  logic [7:0]      write_cell,
  input  logic [55:0]     write_mode,
  input  logic [7:0]      read_request,
  input  logic [7:0][7:0] read_cell,
  output logic [7:0][55:0] read_data
);

  logic [1:0][7:0]       request;
  logic [1:0]            write;
  logic [1:0][7:0][7:0]  address;
  logic [55:0]           write_data_q;
  logic [1:0][7:0][55:0] bank_data;

  // PIN SELECTION
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      write[buffer] = (fill_sel == 1'(buffer));
      for (int bank = 0; bank < 8; bank++) begin
        if (write[buffer]) begin
          request[buffer][bank] = write_valid && (write_bank == 3'(bank));
          address[buffer][bank] = write_cell;
        end else begin
          request[buffer][bank] = read_request[bank];
          address[buffer][bank] = read_cell[bank];
        end
      end
    end
  end

  // The write data register has no enable, to keep a feedback mux off its sixteen macro loads.
  always_ff @(posedge clk) begin
    write_data_q <= write_mode;
  end

  // BANKS
  tile_bank u_bank_b0_k0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[0][0]),
    .write     (write[0]),
    .address   (address[0][0]),
    .write_data(write_data_q),
    .read_data (bank_data[0][0])
  );

  tile_bank u_bank_b0_k1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[0][1]),
    .write     (write[0]),
    .address   (address[0][1]),
    .write_data(write_data_q),
    .read_data (bank_data[0][1])
  );

  tile_bank u_bank_b0_k2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[0][2]),
    .write     (write[0]),
    .address   (address[0][2]),
    .write_data(write_data_q),
    .read_data (bank_data[0][2])
  );

  tile_bank u_bank_b0_k3 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[0][3]),
    .write     (write[0]),
    .address   (address[0][3]),
    .write_data(write_data_q),
    .read_data (bank_data[0][3])
  );

  tile_bank u_bank_b0_k4 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[0][4]),
    .write     (write[0]),
    .address   (address[0][4]),
    .write_data(write_data_q),
    .read_data (bank_data[0][4])
  );

  tile_bank u_bank_b0_k5 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[0][5]),
    .write     (write[0]),
    .address   (address[0][5]),
    .write_data(write_data_q),
    .read_data (bank_data[0][5])
  );

  tile_bank u_bank_b0_k6 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[0][6]),
    .write     (write[0]),
    .address   (address[0][6]),
    .write_data(write_data_q),
    .read_data (bank_data[0][6])
  );

  tile_bank u_bank_b0_k7 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[0][7]),
    .write     (write[0]),
    .address   (address[0][7]),
    .write_data(write_data_q),
    .read_data (bank_data[0][7])
  );

  tile_bank u_bank_b1_k0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[1][0]),
    .write     (write[1]),
    .address   (address[1][0]),
    .write_data(write_data_q),
    .read_data (bank_data[1][0])
  );

  tile_bank u_bank_b1_k1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[1][1]),
    .write     (write[1]),
    .address   (address[1][1]),
    .write_data(write_data_q),
    .read_data (bank_data[1][1])
  );

  tile_bank u_bank_b1_k2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[1][2]),
    .write     (write[1]),
    .address   (address[1][2]),
    .write_data(write_data_q),
    .read_data (bank_data[1][2])
  );

  tile_bank u_bank_b1_k3 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[1][3]),
    .write     (write[1]),
    .address   (address[1][3]),
    .write_data(write_data_q),
    .read_data (bank_data[1][3])
  );

  tile_bank u_bank_b1_k4 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[1][4]),
    .write     (write[1]),
    .address   (address[1][4]),
    .write_data(write_data_q),
    .read_data (bank_data[1][4])
  );

  tile_bank u_bank_b1_k5 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[1][5]),
    .write     (write[1]),
    .address   (address[1][5]),
    .write_data(write_data_q),
    .read_data (bank_data[1][5])
  );

  tile_bank u_bank_b1_k6 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[1][6]),
    .write     (write[1]),
    .address   (address[1][6]),
    .write_data(write_data_q),
    .read_data (bank_data[1][6])
  );

  tile_bank u_bank_b1_k7 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (request[1][7]),
    .write     (write[1]),
    .address   (address[1][7]),
    .write_data(write_data_q),
    .read_data (bank_data[1][7])
  );

  // READ BUFFER DATA
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_data[bank] = fill_sel ? bank_data[0][bank] : bank_data[1][bank];
    end
  end

endmodule
