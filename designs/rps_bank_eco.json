{
  "top": "rps_bank",
  "files": [
    "build/eco_sources/rtl/rps_sram_256x64.sv",
    "build/eco_sources/rtl/rps_sram_128x64.sv",
    "build/eco_sources/rtl/rps_sram_32x46.sv",
    "build/eco_sources/rtl/rps_clock_gate.sv",
    "build/eco_sources/rtl/rps_sync.sv",
    "build/eco_sources/rtl/rps_bank.sv",
    "build/eco_sources/rtl/rps_bank_ack_buffer.sv",
    "build/eco_sources/rtl/rps_bank_config.sv",
    "build/eco_sources/rtl/rps_bank_drain.sv",
    "build/eco_sources/rtl/rps_bank_lookup.sv",
    "build/eco_sources/rtl/rps_bank_migration.sv",
    "build/eco_sources/rtl/rps_bank_slot.sv",
    "build/eco_sources/rtl/rps_bank_state_buffer.sv",
    "build/eco_sources/rtl/rps_bank_sweep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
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
      "build/eco_sources/rtl/rps_ack_router.sv",
      "build/eco_sources/rtl/rps_config_decoder.sv",
      "build/eco_sources/rtl/rps_control_pipeline.sv",
      "build/eco_sources/rtl/rps_data_pipeline.sv",
      "build/eco_sources/rtl/rps_issue.sv",
      "build/eco_sources/rtl/rps_load_monitor.sv",
      "build/eco_sources/rtl/rps_lookup_port.sv",
      "build/eco_sources/rtl/rps_message_merge.sv",
      "build/eco_sources/rtl/rps_reorder_buffer.sv",
      "build/eco_sources/rtl/rps_reset_pipeline.sv",
      "build/eco_sources/rtl/rps_top.sv",
      "build/eco_sources/rtl/rps_two_entry_buffer.sv",
      "build/eco_sources/tb/rps_model.sv",
      "build/eco_sources/tb/rps_tb.sv"
    ],
    "inc": [
      "build/eco_sources/tb"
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
      "+test=dropped_count",
      "+test=load_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_sources/tb/rps_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rps_bank/setup.tcl",
    "sdc": [
      "constraints/rps_bank.func.sdc"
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
