{
  "top": "ldpc_dec",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/box_plus.sv",
    "rtl/shifter.sv",
    "rtl/lane.sv",
    "rtl/msg_mem.sv",
    "rtl/post_mem.sv",
    "rtl/deg1_mem.sv",
    "rtl/dec_ctrl.sv",
    "rtl/dec_core.sv",
    "rtl/fe_mul.sv",
    "rtl/fe_oct.sv",
    "rtl/fe_norm.sv",
    "rtl/fe_scale.sv",
    "rtl/fe_pack.sv",
    "rtl/smp_in.sv",
    "rtl/side_in.sv",
    "rtl/frame_seq.sv",
    "rtl/dec_out.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/ldpc_dec.sv",
    "rtl/fe_add.sv",
    "rtl/fe_csa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +reg_period_ns=1.2",
      "+test=stalls +seed=1 +reg_period_ns=1.2",
      "+test=stalls +seed=2 +faults=13,46 +reg_period_ns=1.2",
      "+test=regs",
      "+test=malformed +reg_period_ns=1.2",
      "+test=during_frame +reg_period_ns=1.2",
      "+test=core_reset +seed=1 +reg_period_ns=1.8",
      "+test=core_reset +seed=2",
      "+test=reg_reset +seed=2",
      "+test=reset_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_dec/config.tcl",
    "sdc": [
      "constraints/ldpc_dec.sdc"
    ]
  },
  "goal": {
    "figure": "circulant_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
