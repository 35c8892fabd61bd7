{
  "top": "beamdemod",
  "files": [
    "rtl/bd_pkg.sv",
    "rtl/bd_sync.sv",
    "rtl/bd_reset_sync.sv",
    "rtl/bd_clock_gate.sv",
    "rtl/bd_sram_512x32.sv",
    "rtl/bd_sram_256x32.sv",
    "rtl/bd_async_fifo.sv",
    "rtl/bd_clkctl.sv",
    "rtl/bd_capture.sv",
    "rtl/bd_scheduler.sv",
    "rtl/bd_correlator.sv",
    "rtl/bd_covariance.sv",
    "rtl/bd_solver_recip.sv",
    "rtl/bd_solver_program.sv",
    "rtl/bd_solver_lane.sv",
    "rtl/bd_solver.sv",
    "rtl/bd_combiner.sv",
    "rtl/bd_interp.sv",
    "rtl/bd_derotate.sv",
    "rtl/bd_demap.sv",
    "rtl/bd_llr_out.sv",
    "rtl/bd_regs.sv",
    "rtl/beamdemod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.36,
      "target_ns": 11.36
    },
    {
      "port": "clk_smp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_dec",
      "period_ns": 13.33,
      "target_ns": 13.33
    },
    {
      "port": "clk_ctl",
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
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beamdemod_tb",
    "files": [
      "tb/beamdemod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=lagspread",
      "+test=stoprestart",
      "+test=resets",
      "+test=resetstop",
      "+test=collisions",
      "+test=stalls",
      "+test=wrap",
      "+test=crossing",
      "+test=offsets",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/beamdemod.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/beamdemod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_rate_kgps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
