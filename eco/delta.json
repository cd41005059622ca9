{
  "top": "lacewing",
  "files": [
    "build/delta/src/rtl/lzd_sync.v",
    "build/delta/src/rtl/lzd_apb_regs.v",
    "build/delta/src/rtl/lzd_clock_gate.v",
    "build/delta/src/rtl/lzd_engine_check.v",
    "build/delta/src/rtl/lzd_engine_command.v",
    "build/delta/src/rtl/lzd_engine_decode.v",
    "build/delta/src/rtl/lzd_engine_execute.v",
    "build/delta/src/rtl/lzd_engine_fifo.v",
    "build/delta/src/rtl/lzd_engine_literal.v",
    "build/delta/src/rtl/lzd_engine_plan.v",
    "build/delta/src/rtl/lzd_engine_reader.v",
    "build/delta/src/rtl/lzd_engine_setup.v",
    "build/delta/src/rtl/lzd_engine_writer.v",
    "build/delta/src/rtl/lzd_sram_2p128x64.v",
    "build/delta/src/rtl/lzd_sram_2p64x64.v",
    "build/delta/src/rtl/lzd_engine.v",
    "build/delta/src/rtl/lzd_input_header.v",
    "build/delta/src/rtl/lzd_input_staging.v",
    "build/delta/src/rtl/lzd_input_stream.v",
    "build/delta/src/rtl/lzd_input.v",
    "build/delta/src/rtl/lzd_placement_queue.v",
    "build/delta/src/rtl/lzd_placement_rotate.v",
    "build/delta/src/rtl/lzd_placement_realign.v",
    "build/delta/src/rtl/lzd_placement_reorder.v",
    "build/delta/src/rtl/lzd_placement_request.v",
    "build/delta/src/rtl/lzd_placement_write.v",
    "build/delta/src/rtl/lzd_placement.v",
    "build/delta/src/rtl/lzd_regfile.v",
    "build/delta/src/rtl/lzd_reset_sync.v",
    "build/delta/src/rtl/lzd_reset_stage.v",
    "build/delta/src/rtl/lzd_window_arbiter.v",
    "build/delta/src/rtl/lzd_bank_port.v",
    "build/delta/src/rtl/lzd_return_select.v",
    "build/delta/src/rtl/lzd_sram_sp256x64.v",
    "build/delta/src/rtl/lzd_window.v",
    "build/delta/src/rtl/lacewing.v"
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
      "build/delta/src/tb/tb_apb_master.sv",
      "build/delta/src/tb/tb_axi_read_memory.sv",
      "build/delta/src/tb/tb_axi_write_memory.sv",
      "build/delta/src/tb/lacewing_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/delta/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=delta_asset_full",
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
