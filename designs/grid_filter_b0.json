{
  "top": "grid_filter",
  "files": [
    "build/b0/rtl/common/clock_gate.sv",
    "build/b0/rtl/common/skid_buffer.sv",
    "build/b0/rtl/common/sram_128x64.sv",
    "build/b0/rtl/common/sram_256x64.sv",
    "build/b0/rtl/common/sram_regfile_128x64.sv",
    "build/b0/rtl/common/sync_cell.sv",
    "build/b0/rtl/grid_tile/cell_update.sv",
    "build/b0/rtl/grid_tile/grid_tile.sv",
    "build/b0/rtl/grid_tile/merge_lane.sv",
    "build/b0/rtl/grid_tile/merge_reciprocal.sv",
    "build/b0/rtl/grid_tile/tile_bank.sv",
    "build/b0/rtl/grid_tile/tile_bin_buffer.sv",
    "build/b0/rtl/grid_tile/tile_binning.sv",
    "build/b0/rtl/grid_tile/tile_evidence.sv",
    "build/b0/rtl/grid_tile/tile_result.sv",
    "build/b0/rtl/grid_tile/tile_schedule.sv",
    "build/b0/rtl/grid_filter/advection.sv",
    "build/b0/rtl/grid_filter/advection_lane.sv",
    "build/b0/rtl/grid_filter/candidate_fifo.sv",
    "build/b0/rtl/grid_filter/config_refresh.sv",
    "build/b0/rtl/grid_filter/crossbar.sv",
    "build/b0/rtl/grid_filter/crossbar_queue.sv",
    "build/b0/rtl/grid_filter/evidence_dispatch.sv",
    "build/b0/rtl/grid_filter/grid_filter.sv",
    "build/b0/rtl/grid_filter/partition_reset.sv",
    "build/b0/rtl/grid_filter/register_block.sv",
    "build/b0/rtl/grid_filter/reset_sequencer.sv",
    "build/b0/rtl/grid_filter/result_assembler.sv",
    "build/b0/rtl/grid_filter/source_port.sv",
    "build/b0/rtl/grid_filter/status_counters.sv"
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
      "+test=workload +revision=b0",
      "+test=stalls +seed=2 +revision=b0",
      "+test=reset_core +seed=4 +revision=b0",
      "+test=reset_apb +revision=b0",
      "+test=overflow +revision=b0",
      "+test=survival +revision=b0",
      "+test=threshold +revision=b0",
      "+test=config +revision=b0",
      "+test=converge_one +revision=b0",
      "+test=skewed +revision=b0",
      "+test=empty +revision=b0",
      "+test=sametwo +seed=3 +revision=b0"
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
