{
  "top": "lacewing",
  "files": [
    "rtl/lzd_sync.v",
    "rtl/lzd_apb_regs.v",
    "rtl/lzd_clock_gate.v",
    "rtl/lzd_engine_check.v",
    "rtl/lzd_engine_command.v",
    "rtl/lzd_engine_decode.v",
    "rtl/lzd_engine_execute.v",
    "rtl/lzd_engine_fifo.v",
    "rtl/lzd_engine_literal.v",
    "rtl/lzd_engine_plan.v",
    "rtl/lzd_engine_reader.v",
    "rtl/lzd_engine_setup.v",
    "rtl/lzd_engine_writer.v",
    "rtl/lzd_sram_2p128x64.v",
    "rtl/lzd_sram_2p64x64.v",
    "rtl/lzd_engine.v",
    "rtl/lzd_input_header.v",
    "rtl/lzd_input_staging.v",
    "rtl/lzd_input_stream.v",
    "rtl/lzd_input.v",
    "rtl/lzd_placement_queue.v",
    "rtl/lzd_placement_rotate.v",
    "rtl/lzd_placement_realign.v",
    "rtl/lzd_placement_reorder.v",
    "rtl/lzd_placement_request.v",
    "rtl/lzd_placement_write.v",
    "rtl/lzd_placement.v",
    "rtl/lzd_regfile.v",
    "rtl/lzd_reset_sync.v",
    "rtl/lzd_reset_stage.v",
    "rtl/lzd_window_arbiter.v",
    "rtl/lzd_bank_port.v",
    "rtl/lzd_return_select.v",
    "rtl/lzd_sram_sp256x64.v",
    "rtl/lzd_window.v",
    "rtl/lacewing.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "aclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "aresetn",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lacewing_tb",
    "files": [
      "tb/tb_apb_master.sv",
      "tb/tb_axi_read_memory.sv",
      "tb/tb_axi_write_memory.sv",
      "tb/lacewing_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=format_a",
      "+test=format_b +seed=2",
      "+test=mixed +seed=4",
      "+test=stress +seed=5",
      "+test=errors +seed=6",
      "+test=registers",
      "+test=banks +seed=8",
      "+test=delta",
      "+test=reset_aclk +seed=11",
      "+test=reset_pclk +seed=12 +pclk_ns=10.037",
      "+test=reset_both +seed=13 +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lzd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lacewing_func.sdc",
      "constraints/lacewing_shift.sdc"
    ]
  },
  "goal": {
    "figure": "engine_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
