// APB register block on pclk, with its side of the configuration and status handshake.
module register_block (
  input  logic        pclk,
  input  logic        port_hold,
  input  logic        logic_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        request,
  input  logic [95:0] status_hold,
  output logic        acknowledge,
  output logic [71:0] config_hold
);

  localparam logic [31:0] ENGINE_ID = 32'h4746_0001;

  // CONFIGURATION REGISTERS
  logic [7:0] noise_x;
  logic [7:0] noise_y;
  logic [7:0] survival;
  logic [7:0] gate;
  logic [7:0] decay;
  logic [7:0] birth_threshold;
  logic [7:0] birth_factor;
  logic [7:0] birth_variance;
  logic [7:0] prune;

  // STATUS COPY
  logic [31:0] tiles;
  logic [31:0] vanished;
  logic [31:0] overflow;

  // DECODE
  logic [9:0]  word_address;
  logic        access;
  logic        mapped;
  logic        read_only;
  logic        error;
  logic        write_enable;
  logic [31:0] read_value;

  assign word_address = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && !apb_pready;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_value = '0;
    case (word_address)
      10'h000: begin
        read_only = 1'b1;
        read_value = ENGINE_ID;
      end
      10'h001: read_value = {16'h0000, noise_y, noise_x};
      10'h002: read_value = {24'h000000, survival};
      10'h003: read_value = {24'h000000, gate};
      10'h004: read_value = {24'h000000, decay};
      10'h005: read_value = {8'h00, birth_variance, birth_factor, birth_threshold};
      10'h006: read_value = {24'h000000, prune};
      10'h008: begin
        read_only = 1'b1;
        read_value = tiles;
      end
      10'h009: begin
        read_only = 1'b1;
        read_value = vanished;
      end
      10'h00A: begin
        read_only = 1'b1;
        read_value = overflow;
      end
      default: mapped = 1'b0;
    endcase
  end

  assign error = !mapped || (apb_pwrite && read_only);
  assign write_enable = access && apb_pwrite && !error;

  // RESPONSE
  // The first access cycle decides the response, which is held for the
  // second, so every transfer has one wait state.
  always_ff @(posedge pclk) begin
    if (port_hold) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access && error;
      if (access) begin
        apb_prdata <= (apb_pwrite || error) ? 32'h0000_0000 : read_value;
      end
    end
  end

  // WRITES
  always_ff @(posedge pclk) begin
    if (logic_reset) begin
      noise_x <= 8'h04;
      noise_y <= 8'h04;
      survival <= 8'hF3;
      gate <= 8'h40;
      decay <= 8'hE6;
      birth_threshold <= 8'h20;
      birth_factor <= 8'h80;
      birth_variance <= 8'h10;
      prune <= 8'h08;
    end else if (write_enable) begin
      case (word_address)
        10'h001: begin
          noise_x <= apb_pwdata[7:0];
          noise_y <= apb_pwdata[15:8];
        end
        10'h002: survival <= apb_pwdata[7:0];
        10'h003: gate <= apb_pwdata[7:0];
        10'h004: decay <= apb_pwdata[7:0];
        10'h005: begin
          birth_threshold <= apb_pwdata[7:0];
          birth_factor <= apb_pwdata[15:8];
          birth_variance <= apb_pwdata[23:16];
        end
        10'h006: prune <= apb_pwdata[7:0];
        default: ;
      endcase
    end
  end

  // HANDSHAKE WITH THE CORE
  // The core keeps its status hold stable while the request is high, and
  // reads the configuration hold only while the acknowledge is high.
  logic request_seen;
  logic capture;

  sync_cell u_request_sync (
    .clk(pclk),
    .d  (request),
    .q  (request_seen)
  );

  assign capture = request_seen && !acknowledge && !port_hold;

  always_ff @(posedge pclk) begin
    if (port_hold) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge pclk) begin
    if (capture) begin
      config_hold <= {prune, birth_variance, birth_factor, birth_threshold, decay, gate, survival, noise_y, noise_x};
    end
  end

  always_ff @(posedge pclk) begin
    if (logic_reset) begin
      tiles <= '0;
      vanished <= '0;
      overflow <= '0;
    end else if (capture) begin
      {overflow, vanished, tiles} <= status_hold;
    end
  end

endmodule
