{
  "top": "foix_elx",
  "files": [
    "rtl/vote3.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/ecc_encoder.sv",
    "rtl/ecc_decoder.sv",
    "rtl/cfg_fifo_in.sv",
    "rtl/cfg_fifo_out.sv",
    "rtl/cfg.sv",
    "rtl/frame_ctrl_copy.sv",
    "rtl/frame_ctrl.sv",
    "rtl/gearbox.sv",
    "rtl/staging.sv",
    "rtl/xbar.sv",
    "rtl/table_set.sv",
    "rtl/table_ecc.sv",
    "rtl/downlink_pipe.sv",
    "rtl/foix_elx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_sc", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_sc_n", "active": "low", "sync": false}],
  "bench": {"top": "foix_elx_tb",
            "files": ["tb/foix_elx_tb_pkg.sv", "tb/foix_elx_model.sv", "tb/foix_elx_stimulus.sv", "tb/foix_elx_tb.sv"],
            "inc": [], "data": [], "seconds": 40,
            "plusargs": [
              "+test=workload",
              "+test=mappings +seed=2",
              "+test=ecc +seed=3",
              "+test=commits +seed=4",
              "+test=packets +seed=5",
              "+test=reset_core +seed=6",
              "+test=reset_sc +seed=7",
              "+test=reset_mix +seed=8",
              "+test=downlink +seed=9",
              "+test=random +seed=10",
              "+test=random +seed=11",
              "+test=sweep +seed=12"
            ]},
  "spec": "doc/interface.rst",
  "model": "tb/foix_elx_model.sv",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "payload_bits_per_cycle", "claimed": 32},
  "lineage": {"kind": "own", "documents": []}
}
