{
  "top": "element_group",
  "files": [
    "rtl/calib_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lockup_latch.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/code_generator.sv",
    "rtl/lane_corrector.sv",
    "rtl/lane_despreader.sv",
    "rtl/lms_updater.sv",
    "rtl/element_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "calib_engine_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/sram_1p_256x32.sv",
      "rtl/beam_integrator.sv",
      "rtl/reference_former.sv",
      "rtl/sequencer.sv",
      "rtl/revision_id.sv",
      "rtl/control_registers.sv",
      "rtl/register_bridge.sv",
      "rtl/ahb_slave.sv",
      "rtl/calib_engine.sv",
      "tb/calib_tb_pkg.sv",
      "tb/calib_port_checks.sv",
      "tb/calib_activity_checks.sv",
      "tb/calib_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_sweep"
    ],
    "instance": "dut.g_group[0].u_group",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/element_group.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
