// Top level of the grid filter engine: streams, crossbar, candidate FIFOs, result assembly and registers.
module grid_filter #(
  parameter int QUEUE_DEPTH = 4,
  parameter int READY_THRESHOLD = 8,
  parameter int RESULT_STAGES = 2
) (
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         src_valid,
  input  logic [255:0] src_data,
  output logic         src_ready,
  output logic         res_valid,
  output logic [255:0] res_data,
  input  logic         res_ready,
  input  logic         evd_valid,
  input  logic [63:0]  evd_data,
  output logic         evd_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic       core_port_hold;
  logic       core_reset;
  logic       apb_port_hold;
  logic       apb_reset;
  logic [3:0] tile_reset_n;
  logic [3:0] tile_live;
  logic [3:0] tile_cand_ready;

  reset_sequencer u_core_reset (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .port_hold  (core_port_hold),
    .logic_reset(core_reset)
  );

  reset_sequencer u_apb_reset (
    .clk        (pclk),
    .reset_n    (rst_apb_n),
    .port_hold  (apb_port_hold),
    .logic_reset(apb_reset)
  );

  partition_reset u_partition_reset (
    .clk            (clk_core),
    .logic_reset    (core_reset),
    .tile_cand_ready(tile_cand_ready),
    .tile_reset_n   (tile_reset_n),
    .tile_live      (tile_live)
  );

  // REGISTER BLOCK AND CONFIGURATION
  logic        config_request;
  logic        config_acknowledge;
  logic [71:0] config_hold;
  logic [71:0] config_copy;  // PRUNE in [71:64] down to NOISE_X in [7:0], a byte each
  logic        config_valid;
  logic [95:0] status;
  logic [95:0] status_hold;
  logic        started;

  register_block u_register_block (
    .pclk        (pclk),
    .port_hold   (apb_port_hold),
    .logic_reset (apb_reset),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (config_request),
    .status_hold (status_hold),
    .acknowledge (config_acknowledge),
    .config_hold (config_hold)
  );

  config_refresh u_config_refresh (
    .clk         (clk_core),
    .logic_reset (core_reset),
    .status      (status),
    .request     (config_request),
    .status_hold (status_hold),
    .acknowledge (config_acknowledge),
    .config_hold (config_hold),
    .config_copy (config_copy),
    .config_valid(config_valid)
  );

  // The streams open once the configuration copy has arrived and every
  // partition is out of reset.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      started <= 1'b0;
    end else begin
      started <= config_valid && (&tile_live);
    end
  end

  // SOURCE AND ADVECTION
  logic             fifo_low;
  logic             beat_valid;
  logic [231:0]     beat_data;
  logic             beat_ready;
  logic             words_valid;
  logic [3:0]       lane_valid;
  logic [3:0][1:0]  lane_partition;
  logic [3:0][63:0] lane_word;
  logic [3:0]       aux_valid;
  logic [47:0]      aux_upper;
  logic             aux_prior;
  logic             words_ready;
  logic [2:0]       vanished_count;

  source_port u_source_port (
    .clk        (clk_core),
    .port_hold  (core_port_hold),
    .logic_reset(core_reset),
    .started    (started),
    .fifo_low   (fifo_low),
    .src_valid  (src_valid),
    .src_data   (src_data),
    .src_ready  (src_ready),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_ready (beat_ready)
  );

  advection u_advection (
    .clk           (clk_core),
    .logic_reset   (core_reset),
    .config_copy   (config_copy),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .words_valid   (words_valid),
    .lane_valid    (lane_valid),
    .lane_partition(lane_partition),
    .lane_word     (lane_word),
    .aux_valid     (aux_valid),
    .aux_upper     (aux_upper),
    .aux_prior     (aux_prior),
    .words_ready   (words_ready),
    .vanished_count(vanished_count)
  );

  // CROSSBAR AND CANDIDATE FIFOS
  logic [3:0]       fifo_write_valid;
  logic [3:0][63:0] fifo_write_word;
  logic [3:0]       fifo_write_taken;
  logic [3:0]       fifo_below;
  logic [3:0]       tile_cand_valid;
  logic [3:0][63:0] tile_cand_data;

  crossbar #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_crossbar (
    .clk           (clk_core),
    .logic_reset   (core_reset),
    .scan_en       (scan_en),
    .words_valid   (words_valid),
    .lane_valid    (lane_valid),
    .lane_partition(lane_partition),
    .lane_word     (lane_word),
    .aux_valid     (aux_valid),
    .aux_upper     (aux_upper),
    .aux_prior     (aux_prior),
    .words_ready   (words_ready),
    .out_valid     (fifo_write_valid),
    .out_word      (fifo_write_word),
    .out_taken     (fifo_write_taken)
  );

  for (genvar k = 0; k < 4; k++) begin : g_fifo
    candidate_fifo #(
      .READY_THRESHOLD(READY_THRESHOLD)
    ) u_fifo (
      .clk            (clk_core),
      .logic_reset    (core_reset),
      .write_valid    (fifo_write_valid[k]),
      .write_word     (fifo_write_word[k]),
      .write_taken    (fifo_write_taken[k]),
      .below_threshold(fifo_below[k]),
      .cand_valid     (tile_cand_valid[k]),
      .cand_data      (tile_cand_data[k]),
      .cand_ready     (tile_cand_ready[k])
    );
  end

  assign fifo_low = |fifo_below;

  // EVIDENCE
  logic [3:0]       tile_evd_valid;
  logic [3:0][63:0] tile_evd_data;
  logic [3:0]       tile_evd_ready;

  evidence_dispatch u_evidence_dispatch (
    .clk           (clk_core),
    .port_hold     (core_port_hold),
    .logic_reset   (core_reset),
    .started       (started),
    .evd_valid     (evd_valid),
    .evd_data      (evd_data),
    .evd_ready     (evd_ready),
    .tile_evd_valid(tile_evd_valid),
    .tile_evd_data (tile_evd_data),
    .tile_evd_ready(tile_evd_ready)
  );

  // RESULTS
  logic [3:0]        tile_res_valid;
  logic [3:0][255:0] tile_res_data;
  logic [3:0]        tile_res_ready;
  logic              tile_done;

  result_assembler #(
    .RESULT_STAGES(RESULT_STAGES)
  ) u_result_assembler (
    .clk           (clk_core),
    .port_hold     (core_port_hold),
    .logic_reset   (core_reset),
    .scan_en       (scan_en),
    .tile_live     (tile_live),
    .tile_res_valid(tile_res_valid),
    .tile_res_data (tile_res_data),
    .tile_res_ready(tile_res_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .tile_done     (tile_done)
  );

  // STATUS
  logic [3:0] tile_overflow;
  logic [3:0] tile_finished;

  status_counters u_status_counters (
    .clk           (clk_core),
    .logic_reset   (core_reset),
    .tile_done     (tile_done),
    .vanished_count(vanished_count),
    .tile_overflow (tile_overflow),
    .status        (status)
  );

  // PARTITIONS
  // Top scan chain 4k + j runs through chains 2j and 2j + 1 of partition k
  // in series. Chain 15 holds the pclk flops alone, so partition 3's chains
  // 6 and 7 follow its chain 5 on top chain 14. The partition outputs of odd
  // chains and the top scan outputs are joined when the chains are stitched
  // after placement.
  logic [3:0][7:0] tile_scan_in;
  logic [3:0][7:0] tile_scan_out;

  for (genvar k = 0; k < 4; k++) begin : g_scan
    for (genvar j = 0; j < 4; j++) begin : g_chain
      if (k == 3 && j == 3) begin : g_behind
        assign tile_scan_in[k][2 * j] = tile_scan_out[k][2 * j - 1];
      end else begin : g_head
        assign tile_scan_in[k][2 * j] = scan_in[4 * k + j];
      end
      assign tile_scan_in[k][2 * j + 1] = tile_scan_out[k][2 * j];
    end
  end

  assign scan_out = '0;

  grid_tile u_tile0 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[0]),
    .cand_valid   (tile_cand_valid[0]),
    .cand_data    (tile_cand_data[0]),
    .cand_ready   (tile_cand_ready[0]),
    .evd_valid    (tile_evd_valid[0]),
    .evd_data     (tile_evd_data[0]),
    .evd_ready    (tile_evd_ready[0]),
    .res_valid    (tile_res_valid[0]),
    .res_data     (tile_res_data[0]),
    .res_ready    (tile_res_ready[0]),
    .sts_overflow (tile_overflow[0]),
    .sts_tile_done(tile_finished[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (tile_scan_in[0]),
    .scan_out     (tile_scan_out[0])
  );

  grid_tile u_tile1 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[1]),
    .cand_valid   (tile_cand_valid[1]),
    .cand_data    (tile_cand_data[1]),
    .cand_ready   (tile_cand_ready[1]),
    .evd_valid    (tile_evd_valid[1]),
    .evd_data     (tile_evd_data[1]),
    .evd_ready    (tile_evd_ready[1]),
    .res_valid    (tile_res_valid[1]),
    .res_data     (tile_res_data[1]),
    .res_ready    (tile_res_ready[1]),
    .sts_overflow (tile_overflow[1]),
    .sts_tile_done(tile_finished[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (tile_scan_in[1]),
    .scan_out     (tile_scan_out[1])
  );

  grid_tile u_tile2 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[2]),
    .cand_valid   (tile_cand_valid[2]),
    .cand_data    (tile_cand_data[2]),
    .cand_ready   (tile_cand_ready[2]),
    .evd_valid    (tile_evd_valid[2]),
    .evd_data     (tile_evd_data[2]),
    .evd_ready    (tile_evd_ready[2]),
    .res_valid    (tile_res_valid[2]),
    .res_data     (tile_res_data[2]),
    .res_ready    (tile_res_ready[2]),
    .sts_overflow (tile_overflow[2]),
    .sts_tile_done(tile_finished[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (tile_scan_in[2]),
    .scan_out     (tile_scan_out[2])
  );

  grid_tile u_tile3 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[3]),
    .cand_valid   (tile_cand_valid[3]),
    .cand_data    (tile_cand_data[3]),
    .cand_ready   (tile_cand_ready[3]),
    .evd_valid    (tile_evd_valid[3]),
    .evd_data     (tile_evd_data[3]),
    .evd_ready    (tile_evd_ready[3]),
    .res_valid    (tile_res_valid[3]),
    .res_data     (tile_res_data[3]),
    .res_ready    (tile_res_ready[3]),
    .sts_overflow (tile_overflow[3]),
    .sts_tile_done(tile_finished[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (tile_scan_in[3]),
    .scan_out     (tile_scan_out[3])
  );

endmodule
