{
  "top": "teds_demod",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/pilot_rom.sv",
    "rtl/axi_regs.sv",
    "rtl/anchor_est.sv",
    "rtl/soft_remap.sv",
    "rtl/grid_store.sv",
    "rtl/mrc_eq.sv",
    "rtl/pass_seq.sv",
    "rtl/teds_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "teds_demod_tb",
    "files": [
      "tb/teds_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +group=0",
      "+test=cases +group=1",
      "+test=cases +group=2",
      "+test=backpressure +seed=1",
      "+test=stop",
      "+test=drops",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_sweep",
      "+test=random_reset +seed=1",
      "+test=random_reset +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/teds_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/teds_demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
