{
  "top": "pdnp",
  "files": [
    "rtl/pdnp_pkg.sv",
    "rtl/pdnp_icg.sv",
    "rtl/pdnp_sync.sv",
    "rtl/pdnp_sram_stats.sv",
    "rtl/pdnp_sram_coef.sv",
    "rtl/pdnp_clkgen.sv",
    "rtl/pdnp_frontend.sv",
    "rtl/pdnp_bm_unit.sv",
    "rtl/pdnp_bm_array.sv",
    "rtl/pdnp_acs.sv",
    "rtl/pdnp_sova.sv",
    "rtl/pdnp_coef_bank.sv",
    "rtl/pdnp_lms.sv",
    "rtl/pdnp_stats.sv",
    "rtl/pdnp_coef_loader.sv",
    "rtl/pdnp_regs.sv",
    "rtl/pdnp_ring.sv",
    "rtl/pdnp_wr_pipe.sv",
    "rtl/pdnp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wr",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sym_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_wr_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdnp_tb",
    "files": [
      "tb/cells/ICGx2_ASAP7_75t_R.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/pdnp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=lowsnr",
      "+test=lowivar",
      "+test=samecond",
      "+test=stats",
      "+test=ring",
      "+test=headswitch",
      "+test=resets",
      "+test=wrpass",
      "+test=levels"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pdnp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pdnp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_bits_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
