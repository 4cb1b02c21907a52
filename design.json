{
  "top": "gaggenau_trk",
  "files": [
    "rtl/trk_sync.sv",
    "rtl/trk_clock_mux.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_clocks.sv",
    "rtl/trk_sram_512x32.sv",
    "rtl/trk_sram_1024x8.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_input.sv",
    "rtl/trk_slot_mapper.sv",
    "rtl/trk_hist_engine.sv",
    "rtl/trk_pilot.sv",
    "rtl/trk_nco.sv",
    "rtl/trk_loop_filter.sv",
    "rtl/trk_packer.sv",
    "rtl/trk_axi_regs.sv",
    "rtl/gaggenau_trk.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 11.111, "target_ns": 11.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": true},
    {"port": "rst_sym_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "gaggenau_trk_tb",
    "files": ["tb/models/*.v", "tb/gaggenau_trk_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=smoke",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sym",
      "+test=bin_hits",
      "+test=drain_overrun",
      "+test=bank_swap",
      "+test=pilot_write",
      "+test=sparse_latency",
      "+test=width_step",
      "+test=workload",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trk_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_mphotons_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
