{
  "top": "tso_slice",
  "files": [
    "rtl/tso_pkg.sv",
    "rtl/tso_slice.sv",
    "rtl/tso_reorder.sv",
    "rtl/tso_slice_ingress.sv",
    "rtl/tso_stripe_allocator.sv",
    "rtl/tso_tracker.sv",
    "rtl/tso_send_slots.sv",
    "rtl/tso_payload_buffer.sv",
    "rtl/tso_buffer_pair.sv",
    "rtl/tso_sram_64x256.sv",
    "rtl/tso_read_engine.sv",
    "rtl/tso_stamp_pipe.sv",
    "rtl/tso_state_access.sv",
    "rtl/tso_connection_state.sv",
    "rtl/tso_rf_128x64.sv",
    "rtl/tso_carry.sv",
    "rtl/tso_checksum.sv",
    "rtl/tso_checksum_compress.sv",
    "rtl/tso_field_stamp.sv",
    "rtl/tso_egress.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tso_tb",
    "files": [
      "rtl/tso_top.sv",
      "rtl/tso_reset_sync.sv",
      "rtl/tso_clock_gate.sv",
      "rtl/tso_engine_input.sv",
      "rtl/tso_late_discard.sv",
      "rtl/tso_round_robin.sv",
      "rtl/tso_crossbar.sv",
      "rtl/tso_slice_admission.sv",
      "rtl/tso_send_table.sv",
      "rtl/tso_sram_2048x39.sv",
      "rtl/tso_completion.sv",
      "rtl/tso_status.sv",
      "rtl/tso_state_bridge.sv",
      "rtl/tso_regfile.sv",
      "rtl/macros/fakeram7_2048x39.sv",
      "tb/tso_model_pkg.sv",
      "tb/tso_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=ordering +seed=3",
      "+test=window +seed=4",
      "+test=gaps,tunnel +seed=5",
      "+test=drops,saturation +seed=6",
      "+test=connections +seed=7",
      "+test=posts,send_reuse,held_copies +seed=8",
      "+test=core_reset,bridge +seed=9",
      "+test=axil_reset +seed=10",
      "+test=registers +seed=11",
      "+test=occupancy +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tso_slice/func.sdc"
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