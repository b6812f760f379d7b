{
  "top": "moab_pbuf",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/pbuf_sync.sv",
    "rtl/pbuf_reset_sync.sv",
    "rtl/pbuf_clock_gate.sv",
    "rtl/pbuf_sram_256x64.sv",
    "rtl/pbuf_sram_128x64.sv",
    "rtl/pbuf_free_list.sv",
    "rtl/pbuf_bank.sv",
    "rtl/pbuf_refill_arbiter.sv",
    "rtl/pbuf_lane.sv",
    "rtl/pbuf_mbist.sv",
    "rtl/pbuf_partition.sv",
    "rtl/pbuf_lfsr.sv",
    "rtl/pbuf_write_input.sv",
    "rtl/pbuf_read_window.sv",
    "rtl/pbuf_bank_state.sv",
    "rtl/pbuf_spine_stage.sv",
    "rtl/pbuf_return_stage.sv",
    "rtl/pbuf_refill_stage.sv",
    "rtl/pbuf_reg_port.sv",
    "rtl/pbuf_reg_core.sv",
    "rtl/pbuf_test_control.sv",
    "rtl/moab_pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "pbuf_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/pbuf_ref_model.sv",
      "tb/pbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=errors +seed=3",
      "+test=full +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_transfer +seed=7",
      "+test=registers +seed=8",
      "+test=mbist +seed=9",
      "+test=mbist_fault +seed=10 +stuck_bit_256x64=17 +stuck_scope=u_part_1.g_bank[2].u_bank.u_data0",
      "+test=mbist_fault +seed=11 +stuck_bit_128x64=63 +stuck_scope=u_part_6.g_bank[1].u_bank.u_link +fault_restart",
      "+test=mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pbuf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "pbuf_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/moab_pbuf/config.mk",
    "sdc": [
      "constraints/moab_pbuf/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_read_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
