{
  "top": "scan_converter",
  "files": [
    "rtl/scan_converter_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_cell.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/direction_select.sv",
    "rtl/interpolation_lane.sv",
    "rtl/line_interpolator.sv",
    "rtl/beam_input.sv",
    "rtl/bank_pair.sv",
    "rtl/beam_buffer.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/angle_table.sv",
    "rtl/geometry_unit.sv",
    "rtl/trilinear_interpolator.sv",
    "rtl/register_ring.sv",
    "rtl/ring_bridge.sv",
    "rtl/core_config.sv",
    "rtl/scan_converter.sv"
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
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=edges",
      "+test=malformed",
      "+test=volumes",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=3",
      "+test=min_reset +seed=4",
      "+test=ring_protocol +seed=5",
      "+test=backpressure +seed=6 +case=edges",
      "+test=random_tiles +seed=7",
      "+test=header_tlast +seed=8"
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
