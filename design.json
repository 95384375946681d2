{
  "top": "santolina",
  "files": [
    "rtl/qec_pkg.sv",
    "rtl/qec_clock_gate.sv",
    "rtl/qec_reset_sync.sv",
    "rtl/qec_clocking.sv",
    "rtl/qec_fir_taps.sv",
    "rtl/qec_fir_compress.sv",
    "rtl/qec_fir_product.sv",
    "rtl/qec_fir_adder.sv",
    "rtl/qec_fir.sv",
    "rtl/qec_capture_buffer.sv",
    "rtl/qec_capture.sv",
    "rtl/qec_twiddle_rom.sv",
    "rtl/qec_product_unit.sv",
    "rtl/qec_stats_memory.sv",
    "rtl/qec_engine.sv",
    "rtl/qec_reciprocal.sv",
    "rtl/qec_matrix_memory.sv",
    "rtl/qec_coef_memory.sv",
    "rtl/qec_solver.sv",
    "rtl/qec_regs.sv",
    "rtl/santolina.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "santolina_tb",
    "files": ["tb/santolina_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=multiblock",
      "+test=bands1",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=rx_toggle",
      "+test=memories",
      "+test=axi_errors",
      "+test=rx_gap",
      "+test=loop_commit",
      "+test=config_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qec_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/santolina.sdc"]},
  "goal": {"figure": "bench_update_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
