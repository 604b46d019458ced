{
  "top": "orxeq",
  "files": [
    "rtl/apb_event.v",
    "rtl/apb_link.v",
    "rtl/apb_regs.v",
    "rtl/capture.v",
    "rtl/capture_read.v",
    "rtl/capture_write.v",
    "rtl/clock_ctrl.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_switch.v",
    "rtl/fir_booth_encoder.v",
    "rtl/fir_csa.v",
    "rtl/fir_pair_multiplier.v",
    "rtl/fir_tap.v",
    "rtl/fp_fma.v",
    "rtl/fp_from_int.v",
    "rtl/fp_from_sample.v",
    "rtl/fp_lzc.v",
    "rtl/fp_seed.v",
    "rtl/fp_to_fixed.v",
    "rtl/handshake.v",
    "rtl/ingress.v",
    "rtl/kalman.v",
    "rtl/kalman_datapath.v",
    "rtl/kalman_former.v",
    "rtl/kalman_program.v",
    "rtl/kalman_regfile.v",
    "rtl/kalman_regs.v",
    "rtl/kalman_sequencer.v",
    "rtl/kalman_state.v",
    "rtl/kalman_taps.v",
    "rtl/obs_regs.v",
    "rtl/occ.v",
    "rtl/reset_sync.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/sync_bit.v",
    "rtl/tap_manager.v",
    "rtl/wl_fir.v",
    "rtl/orxeq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_obs",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_kal",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_obs_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_kal_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orxeq_tb",
    "files": [
      "tb/orxeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=fir",
      "+test=tap_write",
      "+test=capture",
      "+test=kalman",
      "+test=reset_alone",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_transfer",
      "+test=state_store",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kalman.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eq_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
