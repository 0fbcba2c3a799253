{
  "top": "smf_top",
  "files": [
    "rtl/smf_pkg.sv",
    "rtl/smf_clock_gate.sv",
    "rtl/smf_sync.sv",
    "rtl/smf_queue.sv",
    "rtl/smf_swizzle_address.sv",
    "rtl/smf_bank_arbiter.sv",
    "rtl/smf_bank_ram.sv",
    "rtl/smf_transpose_buffer.sv",
    "rtl/smf_stage_ram.sv",
    "rtl/smf_staging.sv",
    "rtl/smf_slice.sv",
    "rtl/smf_reset_control.sv",
    "rtl/smf_apb_slave.sv",
    "rtl/smf_registers.sv",
    "rtl/smf_descriptor_port.sv",
    "rtl/smf_barriers.sv",
    "rtl/smf_step_issue.sv",
    "rtl/smf_walker.sv",
    "rtl/smf_fill_port.sv",
    "rtl/smf_fill_mirror.sv",
    "rtl/smf_operand_port.sv",
    "rtl/smf_xbar_source.sv",
    "rtl/smf_xbar_tap.sv",
    "rtl/smf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smf_tb",
    "files": [
      "tb/smf_tb_pkg.sv",
      "tb/smf_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=transpose",
      "+test=collide",
      "+test=barriers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=descriptors",
      "+test=patterns +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/smf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "smf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/smf_top.sdc"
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
