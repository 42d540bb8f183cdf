{
  "top": "cardigan_seq",
  "files": [
    "build/eco2/rtl/seq_pkg.sv",
    "build/eco2/rtl/seq_sram_64x28.sv",
    "build/eco2/rtl/seq_sram_2p_64x64.sv",
    "build/eco2/rtl/seq_clock_gate.sv",
    "build/eco2/rtl/seq_clock_mux.sv",
    "build/eco2/rtl/seq_sync.sv",
    "build/eco2/rtl/seq_reset_sync.sv",
    "build/eco2/rtl/seq_reg_port.sv",
    "build/eco2/rtl/seq_regs.sv",
    "build/eco2/rtl/seq_coef_unit.sv",
    "build/eco2/rtl/seq_input_stage.sv",
    "build/eco2/rtl/seq_residue_lane.sv",
    "build/eco2/rtl/seq_adapt_lane.sv",
    "build/eco2/rtl/seq_history.sv",
    "build/eco2/rtl/cardigan_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cardigan_seq_tb",
    "files": [
      "tb/seq_model_pkg.sv",
      "tb/cardigan_seq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +eco2=1",
      "+test=control +reg_ns=3.1 +eco2=1",
      "+test=registers +eco2=1",
      "+test=swap +reg_ns=3.1 +eco2=1",
      "+test=clip +reg_ns=3.1 +eco2=1",
      "+test=adapt +reg_ns=3.1 +eco2=1",
      "+test=saturate +reg_ns=3.1 +eco2=1",
      "+test=resets +eco2=1",
      "+test=random +seed=1 +reg_ns=3.1 +eco2=1",
      "+test=random +seed=2 +reg_ns=3.1 +eco2=1",
      "+test=clamp +eco2=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/seq_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
