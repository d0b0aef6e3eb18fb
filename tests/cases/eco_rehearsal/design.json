{
  "top": "scan_converter",
  "files": [
    "build/eco_rehearsal/rtl/scan_converter_pkg.sv",
    "build/eco_rehearsal/rtl/synchronizer.sv",
    "build/eco_rehearsal/rtl/reset_synchronizer.sv",
    "build/eco_rehearsal/rtl/clock_gate.sv",
    "build/eco_rehearsal/rtl/revision_cell.sv",
    "build/eco_rehearsal/rtl/sram_2p_256x32.sv",
    "build/eco_rehearsal/rtl/sram_1p_256x32.sv",
    "build/eco_rehearsal/rtl/sram_1p_64x64.sv",
    "build/eco_rehearsal/rtl/direction_select.sv",
    "build/eco_rehearsal/rtl/interpolation_lane.sv",
    "build/eco_rehearsal/rtl/line_interpolator.sv",
    "build/eco_rehearsal/rtl/beam_input.sv",
    "build/eco_rehearsal/rtl/bank_pair.sv",
    "build/eco_rehearsal/rtl/beam_buffer.sv",
    "build/eco_rehearsal/rtl/cordic_vectoring.sv",
    "build/eco_rehearsal/rtl/angle_table.sv",
    "build/eco_rehearsal/rtl/geometry_unit.sv",
    "build/eco_rehearsal/rtl/trilinear_interpolator.sv",
    "build/eco_rehearsal/rtl/register_ring.sv",
    "build/eco_rehearsal/rtl/ring_bridge.sv",
    "build/eco_rehearsal/rtl/core_config.sv",
    "build/eco_rehearsal/rtl/scan_converter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scan_converter_tb",
    "files": [
      "tb/scan_converter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload +metal_stepping=2",
      "+test=backpressure +seed=1 +metal_stepping=2",
      "+test=edges +metal_stepping=2",
      "+test=malformed +metal_stepping=2",
      "+test=volumes +metal_stepping=2",
      "+test=core_reset +seed=2 +metal_stepping=2",
      "+test=ring_reset +seed=3 +metal_stepping=2",
      "+test=min_reset +seed=4 +metal_stepping=2",
      "+test=ring_protocol +seed=5 +metal_stepping=2",
      "+test=backpressure +seed=6 +case=edges +metal_stepping=2",
      "+test=random_tiles +seed=7 +metal_stepping=2",
      "+test=header_tlast +seed=8 +metal_stepping=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scan_converter_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_voxel_rate_mvps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
