{
  "top": "calib_engine",
  "files": [
    "build/revision3/src/rtl/calib_pkg.sv",
    "build/revision3/src/rtl/sync_2ff.sv",
    "build/revision3/src/rtl/reset_sync.sv",
    "build/revision3/src/rtl/clock_gate.sv",
    "build/revision3/src/rtl/sram_2p_256x32.sv",
    "build/revision3/src/rtl/sram_1p_256x64.sv",
    "build/revision3/src/rtl/sram_1p_256x32.sv",
    "build/revision3/src/rtl/code_generator.sv",
    "build/revision3/src/rtl/lane_corrector.sv",
    "build/revision3/src/rtl/lane_despreader.sv",
    "build/revision3/src/rtl/lms_updater.sv",
    "build/revision3/src/rtl/element_group.sv",
    "build/revision3/src/rtl/lockup_latch.sv",
    "build/revision3/src/rtl/beam_integrator.sv",
    "build/revision3/src/rtl/reference_former.sv",
    "build/revision3/src/rtl/sequencer.sv",
    "build/revision3/src/rtl/revision_id.sv",
    "build/revision3/src/rtl/control_registers.sv",
    "build/revision3/src/rtl/register_bridge.sv",
    "build/revision3/src/rtl/ahb_slave.sv",
    "build/revision3/src/rtl/calib_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calib_engine_tb",
    "files": [
      "build/revision3/src/tb/calib_tb_pkg.sv",
      "build/revision3/src/tb/calib_port_checks.sv",
      "build/revision3/src/tb/calib_activity_checks.sv",
      "build/revision3/src/tb/calib_engine_tb.sv"
    ],
    "inc": [
      "build/revision3/src/tb"
    ],
    "data": [
      "tests/cases/model_sweep"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=converge +seed=1",
      "+test=model_case +seed=1",
      "+test=reset_sample +seed=1",
      "+test=reset_fabric +seed=1",
      "+test=breaks +seed=1",
      "+test=midperiod +seed=1",
      "+test=posted_read +seed=1",
      "+test=overflow +seed=1",
      "+test=collide +seed=1",
      "+test=registers +seed=1",
      "+test=lanes +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/calib_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "element_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/calib_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
