{
  "top": "lfx_tile",
  "files": [
    "rtl/lfx_clock_gate.sv",
    "rtl/lfx_classifier.sv",
    "rtl/lfx_reach.sv",
    "rtl/lfx_nfa_state.sv",
    "rtl/lfx_nfa.sv",
    "rtl/lfx_field_select.sv",
    "rtl/lfx_tile_tables.sv",
    "rtl/lfx_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lfx_tb",
    "files": [
      "rtl/lfx_ahb_slave.sv",
      "rtl/lfx_byte_compactor.sv",
      "rtl/lfx_byte_packer.sv",
      "rtl/lfx_cfg_bus.sv",
      "rtl/lfx_compact_step.sv",
      "rtl/lfx_crossbar.sv",
      "rtl/lfx_csr.sv",
      "rtl/lfx_digit_decoder.sv",
      "rtl/lfx_distributor.sv",
      "rtl/lfx_fetch_lane.sv",
      "rtl/lfx_field_planner.sv",
      "rtl/lfx_line_buffer.sv",
      "rtl/lfx_line_ram.sv",
      "rtl/lfx_order_queue.sv",
      "rtl/lfx_packer.sv",
      "rtl/lfx_read_port.sv",
      "rtl/lfx_read_stage.sv",
      "rtl/lfx_pass_select.sv",
      "rtl/lfx_reset_sync.sv",
      "rtl/lfx_reset_tree.sv",
      "rtl/lfx_skid_buffer.sv",
      "rtl/lfx_sync.sv",
      "rtl/lfx_tile_chooser.sv",
      "rtl/lfx_value_converter.sv",
      "rtl/lfx_word_fetcher.sv",
      "rtl/lfx_write_stage.sv",
      "rtl/lfx_top.sv",
      "tb/lfx_tb_ahb.sv",
      "tb/lfx_tb_source.sv",
      "tb/lfx_tb_sink.sv",
      "tb/lfx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=tput128",
      "+test=tputmix",
      "+test=tputalt",
      "+test=tput2049",
      "+test=tput4096",
      "+test=tputlong",
      "+test=starve",
      "+test=workload",
      "+test=fields",
      "+test=short",
      "+test=backpressure",
      "+test=resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/matching.rst",
  "model": "model/lfx_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lfx_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
