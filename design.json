{
  "top": "replay_engine",
  "files": [
    "rtl/replay_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/capture_front.sv",
    "rtl/lane_fifo.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/log_bank.sv",
    "rtl/ring_control.sv",
    "rtl/lane_reader.sv",
    "rtl/stamp_merge.sv",
    "rtl/seen_array.sv",
    "rtl/compactor.sv",
    "rtl/packet_builder.sv",
    "rtl/context_control.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/replay_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "replay_engine_tb",
    "files": [
      "tb/replay_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=burst",
      "+test=restore_full",
      "+test=first_beat",
      "+test=compaction",
      "+test=overflow",
      "+test=ecc",
      "+test=regport",
      "+test=resets",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/replay_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/replay_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_restore_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
