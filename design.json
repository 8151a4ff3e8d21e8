{
  "top": "gse",
  "files": [
    "rtl/gse.sv",
    "rtl/gse_bundle_receiver.sv",
    "rtl/gse_bundle_sender.sv",
    "rtl/gse_checker.sv",
    "rtl/gse_clock_gate.sv",
    "rtl/gse_compare.sv",
    "rtl/gse_core_link.sv",
    "rtl/gse_cube.sv",
    "rtl/gse_cube_bank.sv",
    "rtl/gse_drain.sv",
    "rtl/gse_engine.sv",
    "rtl/gse_ghost_check.sv",
    "rtl/gse_kernel.sv",
    "rtl/gse_lane.sv",
    "rtl/gse_loader.sv",
    "rtl/gse_magnitude.sv",
    "rtl/gse_reset_sync.sv",
    "rtl/gse_results.sv",
    "rtl/gse_ring_node.sv",
    "rtl/gse_search.sv",
    "rtl/gse_search_channel.sv",
    "rtl/gse_sequencer.sv",
    "rtl/gse_sram_128x64.sv",
    "rtl/gse_sram_256x128.sv",
    "rtl/gse_sram_256x64.sv",
    "rtl/gse_status.sv",
    "rtl/gse_stream.sv",
    "rtl/gse_stream_buffer.sv",
    "rtl/gse_subtract.sv",
    "rtl/gse_sync.sv",
    "rtl/gse_targets.sv",
    "rtl/gse_tile_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gse_tb",
    "files": [
      "build/src/tb/gse_tb_stream_check.sv",
      "build/src/tb/gse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/src/tests/cases",
      "+test=case +case=edges +stall=30 +seed=2 +then=tdm_images +cases=build/src/tests/cases",
      "+test=case +case=ties +stall=30 +seed=3 +then=deadline:edges +cases=build/src/tests/cases",
      "+test=case +case=matching +stall=20 +seed=4 +cases=build/src/tests/cases",
      "+test=case +case=malformed +stall=30 +seed=5 +then=tdm_values +cases=build/src/tests/cases",
      "+test=case +case=kernel +stall=30 +seed=6 +then=kernel_status:kernel +cases=build/src/tests/cases",
      "+test=core_reset +stall=25 +seed=7 +then=core_reset:tdm_reset +cases=build/src/tests/cases",
      "+test=ring_reset +case=malformed +seed=8 +then=ring_reset:tdm_reset,missed,missed_edges,missed_compared,missed_reset:edges +budget=500000 +cases=build/src/tests/cases",
      "+test=both_reset +case=ties +stall=25 +seed=9 +then=both_reset:tdm_reset +budget=400000 +cases=build/src/tests/cases",
      "+test=reset_sweep +seed=10 +cases=build/src/tests/cases",
      "+test=random_start +case=matching +seed=11 +then=slot:workload +cases=build/src/tests/cases",
      "+test=case +case=ranking +stall=30 +seed=12 +then=flagged +budget=1200000 +cases=build/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/gse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
