{
  "top": "arf_top",
  "files": [
    "rtl/arf_clock_gate.sv",
    "rtl/arf_sram_64x64.sv",
    "rtl/arf_complex_multiplier.sv",
    "rtl/arf_reciprocal.sv",
    "rtl/arf_solver.sv",
    "rtl/arf_steering.sv",
    "rtl/arf_spectrum_buffer.sv",
    "rtl/arf_coefficient_store.sv",
    "rtl/arf_apply_mac.sv",
    "rtl/arf_apply.sv",
    "rtl/arf_lane.sv",
    "rtl/arf_sync.sv",
    "rtl/arf_reset_sync.sv",
    "rtl/arf_sram_512x64.sv",
    "rtl/arf_sram_256x32.sv",
    "rtl/arf_control.sv",
    "rtl/arf_revision_ties.sv",
    "rtl/arf_ring.sv",
    "rtl/arf_sequencer.sv",
    "rtl/arf_distributor.sv",
    "rtl/arf_crossbar.sv",
    "rtl/arf_merge.sv",
    "rtl/arf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "arf_tb",
    "files": [
      "tb/arf_ring_master.sv",
      "tb/arf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2 +gaps=1 +stalls=1",
      "+test=malformed",
      "+test=malformed +seed=4 +gaps=1 +stalls=1",
      "+test=loads +stalls=1 +seed=5",
      "+test=core_reset",
      "+test=core_reset +seed=6 +gaps=1 +stalls=1",
      "+test=ring_reset",
      "+test=ring_reset +seed=7 +gaps=1 +stalls=1",
      "+test=control",
      "+test=workload8",
      "+test=header_pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "arf_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/arf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
