// Starts the engine from unknown state and checks that its resets leave no control output unknown.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 6;      // each reset pulse, in cycles of its own clock
  localparam int TRAFFIC_CYCLES = 1500; // clk_core cycles between the resets
  localparam int APB_TIMEOUT = 64;      // pclk cycles an access may wait

  // CLOCKS
  // pclk starts 3.7 ns late, so its edges drift against clk_core.
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.417 clk_core = 1'b1;
    #0.416 clk_core = 1'b0;
  end

  initial begin
    #3.7;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // DESIGN
  logic         rst_core_n = 1'bx;
  logic         rst_apb_n = 1'bx;
  logic         src_valid = 1'b0;
  logic [255:0] src_data = 'x;
  wire          src_ready;
  wire          res_valid;
  wire  [255:0] res_data;
  logic         res_ready = 1'b0;
  logic         evd_valid = 1'b0;
  logic [63:0]  evd_data = 'x;
  wire          evd_ready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  grid_filter dut (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .rst_core_n (rst_core_n),
    .rst_apb_n  (rst_apb_n),
    .src_valid  (src_valid),
    .src_data   (src_data),
    .src_ready  (src_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .evd_valid  (evd_valid),
    .evd_data   (evd_data),
    .evd_ready  (evd_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  // A check starts when its domain first leaves reset and then runs to the end, through the
  // later resets of either domain. A partition is checked from the end of its own reset, which
  // the top stretches and pipelines behind the core reset.
  logic       core_armed = 1'b0;
  logic       apb_armed = 1'b0;
  logic [3:0] tile_armed = '0;
  int         unknown_count = 0;

  function automatic void report_unknown(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("RESET X FAIL %s is %0b at %0t ps", name, value, $time);
      end
    end
  endfunction

  always @(posedge dut.u_tile0.rst_core_n) tile_armed[0] <= core_armed;
  always @(posedge dut.u_tile1.rst_core_n) tile_armed[1] <= core_armed;
  always @(posedge dut.u_tile2.rst_core_n) tile_armed[2] <= core_armed;
  always @(posedge dut.u_tile3.rst_core_n) tile_armed[3] <= core_armed;

  always @(negedge clk_core) begin
    if (core_armed) begin
      report_unknown("src_ready", src_ready);
      report_unknown("evd_ready", evd_ready);
      report_unknown("res_valid", res_valid);
      report_unknown("scan_out[14:0]", scan_out[14:0]);
    end
    if (tile_armed[0]) begin
      report_unknown("u_tile0 cand_ready, evd_ready, res_valid, sts_*, scan_out",
                     {dut.u_tile0.cand_ready, dut.u_tile0.evd_ready, dut.u_tile0.res_valid,
                      dut.u_tile0.sts_overflow, dut.u_tile0.sts_tile_done, dut.u_tile0.scan_out});
    end
    if (tile_armed[1]) begin
      report_unknown("u_tile1 cand_ready, evd_ready, res_valid, sts_*, scan_out",
                     {dut.u_tile1.cand_ready, dut.u_tile1.evd_ready, dut.u_tile1.res_valid,
                      dut.u_tile1.sts_overflow, dut.u_tile1.sts_tile_done, dut.u_tile1.scan_out});
    end
    if (tile_armed[2]) begin
      report_unknown("u_tile2 cand_ready, evd_ready, res_valid, sts_*, scan_out",
                     {dut.u_tile2.cand_ready, dut.u_tile2.evd_ready, dut.u_tile2.res_valid,
                      dut.u_tile2.sts_overflow, dut.u_tile2.sts_tile_done, dut.u_tile2.scan_out});
    end
    if (tile_armed[3]) begin
      report_unknown("u_tile3 cand_ready, evd_ready, res_valid, sts_*, scan_out",
                     {dut.u_tile3.cand_ready, dut.u_tile3.evd_ready, dut.u_tile3.res_valid,
                      dut.u_tile3.sts_overflow, dut.u_tile3.sts_tile_done, dut.u_tile3.scan_out});
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      report_unknown("apb_pready", apb_pready);
      report_unknown("apb_pslverr", apb_pslverr);
      report_unknown("scan_out[15]", scan_out[15]);
    end
  end

  // STREAM TRAFFIC
  // Inputs change at the rising edge, after the design has sampled them. Data is unknown while
  // its valid is low. A core reset drops the beats on offer, as the fabric does.
  logic traffic = 1'b0;
  int   source_beats = 0;
  int   evidence_beats = 0;
  int   result_beats = 0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 || !traffic) begin
      src_valid <= 1'b0;
      src_data <= 'x;
      evd_valid <= 1'b0;
      evd_data <= 'x;
      res_ready <= 1'b0;
    end else begin
      if (src_valid && src_ready) begin
        source_beats++;
      end
      if (evd_valid && evd_ready) begin
        evidence_beats++;
      end
      if (res_valid && res_ready) begin
        result_beats++;
      end
      if (!src_valid || src_ready) begin
        src_valid <= ($urandom_range(9) < 8);
        src_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      if (!evd_valid || evd_ready) begin
        evd_valid <= ($urandom_range(9) < 3);
        evd_data <= {$urandom, $urandom};
      end
      res_ready <= ($urandom_range(9) < 8);
    end
  end

  // APB TRAFFIC
  // Reads and writes over the register map, one unmapped address included. A reset of the
  // register block abandons the access in flight.
  logic [11:0] addresses [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                  12'h020, 12'h024, 12'h028, 12'h01C, 12'h400};
  int apb_accesses = 0;
  int apb_wait = 0;

  always @(posedge pclk) begin
    if (rst_apb_n !== 1'b1 || !traffic) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_paddr <= 'x;
      apb_pwdata <= 'x;
      apb_wait <= 0;
    end else if (!apb_psel) begin
      if ($urandom_range(3) == 0) begin
        apb_psel <= 1'b1;
        apb_pwrite <= $urandom_range(1);
        apb_paddr <= addresses[$urandom_range(11)];
        apb_pwdata <= $urandom;
      end
    end else if (!apb_penable) begin
      apb_penable <= 1'b1;
    end else if (apb_pready || apb_wait == APB_TIMEOUT) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_paddr <= 'x;
      apb_pwdata <= 'x;
      apb_wait <= 0;
      apb_accesses++;
    end else begin
      apb_wait <= apb_wait + 1;
    end
  end

  // RESET SEQUENCE
  // +first=both resets both domains together at power-up. +first=core and +first=apb reset one
  // domain alone while the other is still unknown, and the other one later. Each domain is then
  // reset alone in mid-traffic.
  task automatic pulse_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    @(negedge pclk);
    rst_apb_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge pclk);
    rst_apb_n = 1'b1;
  endtask

  string first = "both";

  initial begin
    void'($value$plusargs("first=%s", first));
    #2;

    case (first)
      "both": begin
        fork
          pulse_core_reset();
          pulse_apb_reset();
        join
        core_armed = 1'b1;
        apb_armed = 1'b1;
        traffic = 1'b1;
      end
      "core": begin
        pulse_core_reset();
        core_armed = 1'b1;
        traffic = 1'b1;
        repeat (TRAFFIC_CYCLES) @(posedge clk_core);
        pulse_apb_reset();
        apb_armed = 1'b1;
      end
      "apb": begin
        pulse_apb_reset();
        apb_armed = 1'b1;
        traffic = 1'b1;
        repeat (TRAFFIC_CYCLES / 12) @(posedge pclk);
        pulse_core_reset();
        core_armed = 1'b1;
      end
      default: $fatal(1, "RESET X FAIL unknown +first=%s", first);
    endcase

    // core reset alone in mid-traffic
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    pulse_core_reset();

    // register block reset alone during an access
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    wait (apb_psel && apb_penable);
    pulse_apb_reset();

    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    $display("reset_x: first=%s, %0d source, %0d evidence and %0d result beats, %0d APB accesses",
             first, source_beats, evidence_beats, result_beats, apb_accesses);
    if (unknown_count != 0) begin
      $error("RESET X FAIL %0d unknown control samples", unknown_count);
    end else if (tile_armed != 4'hF) begin
      $error("RESET X FAIL partitions %b never left reset", ~tile_armed);
    end else if (source_beats == 0 || evidence_beats == 0 || apb_accesses == 0) begin
      $error("RESET X FAIL the traffic never ran");
    end else begin
      $display("RESET X PASS first=%s", first);
    end
    $finish;
  end

endmodule
