{
  "top": "gaggenau_trk",
  "files": [
    "build/h4/src/rtl/trk_sync.sv",
    "build/h4/src/rtl/trk_clock_mux.sv",
    "build/h4/src/rtl/trk_clock_gate.sv",
    "build/h4/src/rtl/trk_clocks.sv",
    "build/h4/src/rtl/trk_sram_512x32.sv",
    "build/h4/src/rtl/trk_sram_1024x8.sv",
    "build/h4/src/rtl/trk_sram_256x32.sv",
    "build/h4/src/rtl/trk_input.sv",
    "build/h4/src/rtl/trk_slot_mapper.sv",
    "build/h4/src/rtl/trk_hist_engine.sv",
    "build/h4/src/rtl/trk_pilot.sv",
    "build/h4/src/rtl/trk_nco.sv",
    "build/h4/src/rtl/trk_loop_filter.sv",
    "build/h4/src/rtl/trk_packer.sv",
    "build/h4/src/rtl/trk_axi_regs.sv",
    "build/h4/src/rtl/gaggenau_trk.sv"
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
    "files": ["build/h4/src/tb/models/*.v", "build/h4/src/tb/gaggenau_trk_tb.sv"],
    "inc": [],
    "data": ["build/h4/src/tests/cases"],
    "plusargs": [
      {"name": "test=drop_count", "plusargs": "+test=drop_count +seed=112 +case_dir=build/h4/src/tests/cases +period_ns=11.111"}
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
