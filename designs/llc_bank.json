{
  "top": "llc_bank",
  "files": [
    "rtl/llc_bank.v",
    "rtl/llc_bank_command_queue.v",
    "rtl/llc_bank_control.v",
    "rtl/llc_bank_data_array.v",
    "rtl/llc_bank_fill_buffers.v",
    "rtl/llc_bank_lookup.v",
    "rtl/llc_bank_note_buffer.v",
    "rtl/llc_bank_read_port.v",
    "rtl/llc_bank_retry_queue.v",
    "rtl/llc_bank_victim.v",
    "rtl/llc_bank_write_queue.v",
    "rtl/llc_bank_writeback_buffers.v",
    "rtl/llc_reset_control.v",
    "rtl/llc_clock_gate.v",
    "rtl/llc_data_ram.v",
    "rtl/llc_pointer_ram.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.149,
      "target_ns": 1.149
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llc_slice_tb",
    "files": [
      "rtl/llc_slice.v",
      "rtl/llc_control.v",
      "rtl/llc_ingress.v",
      "rtl/llc_tag_pipeline.v",
      "rtl/llc_replacement.v",
      "rtl/llc_eviction_sequencer.v",
      "rtl/llc_note_queue.v",
      "rtl/llc_column_interface.v",
      "rtl/llc_landing_buffer.v",
      "rtl/llc_stream_merge.v",
      "rtl/llc_return_mux.v",
      "rtl/llc_memory_side.v",
      "rtl/llc_miss_queue.v",
      "rtl/llc_tag_ram.v",
      "rtl/llc_state_ram.v",
      "tb/llc_bench_package.sv",
      "tb/llc_reference_model.sv",
      "tb/llc_memory_model.sv",
      "tb/llc_requester.sv",
      "tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=pressure",
      "+test=config",
      "+test=parity",
      "+test=replacement",
      "+test=reset",
      "+test=shift",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/llc_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_bank.mk",
    "sdc": [
      "constraints/llc_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Decoupled sectored caches"
    ]
  }
}
