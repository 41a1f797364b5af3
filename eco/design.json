{
  "top": "ijroc",
  "files": [
    "build/eco/src/rtl/pad_input.v",
    "build/eco/src/rtl/pad_output.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/clock_mux.v",
    "build/eco/src/rtl/synchronizer.v",
    "build/eco/src/rtl/tmr_voter.v",
    "build/eco/src/rtl/sram_512x64.v",
    "build/eco/src/rtl/sram_256x32.v",
    "build/eco/src/rtl/async_fifo.v",
    "build/eco/src/rtl/link_receiver.v",
    "build/eco/src/rtl/region_assembler.v",
    "build/eco/src/rtl/hit_readout.v",
    "build/eco/src/rtl/encoding_selector.v",
    "build/eco/src/rtl/secded_encode_64.v",
    "build/eco/src/rtl/word_packer.v",
    "build/eco/src/rtl/lane.v",
    "build/eco/src/rtl/secded_encode_30.v",
    "build/eco/src/rtl/secded_decode_30.v",
    "build/eco/src/rtl/secded_decode_64.v",
    "build/eco/src/rtl/beat_serializer.v",
    "build/eco/src/rtl/bank_controller.v",
    "build/eco/src/rtl/frame_table.v",
    "build/eco/src/rtl/output_framer.v",
    "build/eco/src/rtl/output_link.v",
    "build/eco/src/rtl/bist_slice.v",
    "build/eco/src/rtl/bist_controller.v",
    "build/eco/src/rtl/spi_slave.v",
    "build/eco/src/rtl/config_registers.v",
    "build/eco/src/rtl/shift_phase_generator.v",
    "build/eco/src/rtl/reset_bypass.v",
    "build/eco/src/rtl/clock_reset.v",
    "build/eco/src/rtl/ijroc_core.v",
    "build/eco/src/rtl/ijroc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "test_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ijroc_tb",
    "files": [
      "build/eco/src/model/ijroc_model_pkg.sv",
      "build/eco/src/tb/ijroc_tb_pkg.sv",
      "build/eco/src/tb/ijroc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=encoding",
      "+test=framing +trailer_storm_first",
      "+test=full_buffer",
      "+test=missing +frame_status_first",
      "+test=ecc +status_sweep_first",
      "+test=spi +test_mode_first",
      "+test=bist",
      "+test=resets +reset_cases_first",
      "+test=link_offsets",
      "+test=resend"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ijroc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ijroc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_region_cycles",
    "claimed": 33.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
