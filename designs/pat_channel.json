{
  "top": "pat_channel",
  "files": [
    "rtl/common/pat_clock_gate.sv",
    "rtl/common/pat_reset_sync.sv",
    "rtl/common/pat_sram_256x32.sv",
    "rtl/common/pat_sram_256x48.sv",
    "rtl/common/pat_sram_256x64.sv",
    "rtl/common/pat_sync.sv",
    "rtl/channel/pat_carrier_nco.sv",
    "rtl/channel/pat_channel.sv",
    "rtl/channel/pat_channel_regs.sv",
    "rtl/channel/pat_code_delay.sv",
    "rtl/channel/pat_cordic.sv",
    "rtl/channel/pat_correlator.sv",
    "rtl/channel/pat_dump_peak.sv",
    "rtl/channel/pat_epoch_ctrl.sv",
    "rtl/channel/pat_kalman.sv",
    "rtl/channel/pat_mac_engine.sv",
    "rtl/channel/pat_mbist_collar.sv",
    "rtl/channel/pat_mem_arbiter.sv",
    "rtl/channel/pat_obs_stream.sv",
    "rtl/channel/pat_steering.sv",
    "rtl/channel/pat_unwrap.sv",
    "rtl/channel/pat_wipeoff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vortex_pat_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/model/*.sv",
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_apb +seed=3",
      "+test=underrun +seed=4",
      "+test=backpressure +seed=5",
      "+test=mbist +seed=6",
      "+test=dataflip +seed=7",
      "+test=strobe_missing +seed=8",
      "+test=weak_epoch +seed=9",
      "+test=offset_change +seed=10",
      "+test=bridge_reset +seed=11",
      "+test=registers +seed=12"
    ],
    "seconds": 15
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/pat_channel_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pat_channel.mk",
    "sdc": [
      "flow/constraints/pat_channel.sdc"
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
