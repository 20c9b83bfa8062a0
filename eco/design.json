{
  "top": "tallapoosa_sre",
  "files": [
    "build/eco1/src/rtl/sre_reset_sync.sv",
    "build/eco1/src/rtl/sre_clock_gate.sv",
    "build/eco1/src/rtl/sre_sram_1024x64.sv",
    "build/eco1/src/rtl/sre_input.sv",
    "build/eco1/src/rtl/sre_mbist_compare.sv",
    "build/eco1/src/rtl/sre_line_strip.sv",
    "build/eco1/src/rtl/sre_line_store.sv",
    "build/eco1/src/rtl/sre_align.sv",
    "build/eco1/src/rtl/sre_coeff_bank.sv",
    "build/eco1/src/rtl/sre_mac_lane.sv",
    "build/eco1/src/rtl/sre_control.sv",
    "build/eco1/src/rtl/sre_output.sv",
    "build/eco1/src/rtl/sre_mbist.sv",
    "build/eco1/src/rtl/sre_axi_regs.sv",
    "build/eco1/src/rtl/tallapoosa_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "axi_clk",
      "period_ns": 19.42,
      "target_ns": 19.42
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tallapoosa_sre_tb",
    "files": [
      "build/eco1/src/tb/sre_tb_pkg.sv",
      "build/eco1/src/tb/tallapoosa_sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=geometry +seed=2",
      "+test=commit +seed=3",
      "+test=fullscale +seed=4",
      "+test=framing +seed=5",
      "+test=axi +seed=7",
      "+test=reset +seed=8",
      "+test=reset +seed=9 +variant=1",
      "+test=golden",
      "+test=bypass +seed=10",
      "+test=reset_sweep +seed=11 +verilator+rand+reset+2",
      "+test=mbist +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sre_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
