{
  "top": "rps_bank",
  "files": [
    "rtl/rps_sram_256x64.sv",
    "rtl/rps_sram_128x64.sv",
    "rtl/rps_sram_32x46.sv",
    "rtl/rps_clock_gate.sv",
    "rtl/rps_sync.sv",
    "rtl/rps_bank.sv",
    "rtl/rps_bank_ack_buffer.sv",
    "rtl/rps_bank_config.sv",
    "rtl/rps_bank_drain.sv",
    "rtl/rps_bank_lookup.sv",
    "rtl/rps_bank_migration.sv",
    "rtl/rps_bank_slot.sv",
    "rtl/rps_bank_state_buffer.sv",
    "rtl/rps_bank_sweep.sv"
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
    "top": "rps_tb",
    "files": [
      "rtl/rps_ack_router.sv",
      "rtl/rps_config_decoder.sv",
      "rtl/rps_control_pipeline.sv",
      "rtl/rps_data_pipeline.sv",
      "rtl/rps_issue.sv",
      "rtl/rps_load_monitor.sv",
      "rtl/rps_lookup_port.sv",
      "rtl/rps_message_merge.sv",
      "rtl/rps_reorder_buffer.sv",
      "rtl/rps_reset_pipeline.sv",
      "rtl/rps_top.sv",
      "rtl/rps_two_entry_buffer.sv",
      "tb/rps_model.sv",
      "tb/rps_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_bank",
      "+test=latency",
      "+test=migration",
      "+test=config",
      "+test=register_bits",
      "+test=review",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rps_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rps_bank/setup.tcl",
    "sdc": [
      "constraints/rps_bank_1ghz.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}