{
  "top": "mxe_tile",
  "files": [
    "rtl/mxe_pkg.sv",
    "rtl/mxe_clock_gate.sv",
    "rtl/mxe_carry_save_adder.sv",
    "rtl/mxe_booth_encoder.sv",
    "rtl/mxe_booth_multiplier.sv",
    "rtl/mxe_addend.sv",
    "rtl/mxe_accumulator.sv",
    "rtl/mxe_accumulator_row.sv",
    "rtl/mxe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "beaulor_mxe_tb",
    "files": [
      "rtl/mxe_sync.sv",
      "rtl/mxe_reset_sync.sv",
      "rtl/mxe_command_queue.sv",
      "rtl/mxe_issue.sv",
      "rtl/mxe_stage_row.sv",
      "rtl/mxe_store_merge.sv",
      "rtl/mxe_store_collect.sv",
      "rtl/mxe_core_regs.sv",
      "rtl/mxe_ahb_regs.sv",
      "rtl/beaulor_mxe.sv",
      "tb/beaulor_mxe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_row[0].g_tile[0].u_tile",
    "plusargs": [
      "+test=mac",
      "+test=slices",
      "+test=hazards",
      "+test=workload",
      "+test=drops",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=random",
      "+test=random +seed=2",
      "+test=replay"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxe_tile/config.mk",
    "sdc": [
      "constraints/mxe_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
