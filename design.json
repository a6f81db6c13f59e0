{
  "top": "grid_filter",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_regfile_128x64.sv",
    "rtl/common/sync_cell.sv",
    "rtl/grid_tile/cell_update.sv",
    "rtl/grid_tile/grid_tile.sv",
    "rtl/grid_tile/merge_lane.sv",
    "rtl/grid_tile/merge_reciprocal.sv",
    "rtl/grid_tile/tile_bank.sv",
    "rtl/grid_tile/tile_bin_buffer.sv",
    "rtl/grid_tile/tile_binning.sv",
    "rtl/grid_tile/tile_evidence.sv",
    "rtl/grid_tile/tile_result.sv",
    "rtl/grid_tile/tile_schedule.sv",
    "rtl/grid_filter/advection.sv",
    "rtl/grid_filter/advection_lane.sv",
    "rtl/grid_filter/candidate_fifo.sv",
    "rtl/grid_filter/config_refresh.sv",
    "rtl/grid_filter/crossbar.sv",
    "rtl/grid_filter/crossbar_queue.sv",
    "rtl/grid_filter/evidence_dispatch.sv",
    "rtl/grid_filter/grid_filter.sv",
    "rtl/grid_filter/partition_reset.sv",
    "rtl/grid_filter/register_block.sv",
    "rtl/grid_filter/reset_sequencer.sv",
    "rtl/grid_filter/result_assembler.sv",
    "rtl/grid_filter/source_port.sv",
    "rtl/grid_filter/status_counters.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "grid_filter_tb",
    "files": [
      "tb/grid_filter_port_check.sv",
      "tb/grid_filter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=reset_core +seed=4",
      "+test=reset_apb",
      "+test=overflow",
      "+test=survival",
      "+test=threshold",
      "+test=config",
      "+test=converge_one",
      "+test=skewed",
      "+test=empty",
      "+test=sametwo +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/grid_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "grid_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grid_filter.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_supertile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
