{
  "top": "ijroc",
  "files": [
    "rtl/pad_input.v",
    "rtl/pad_output.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/synchronizer.v",
    "rtl/tmr_voter.v",
    "rtl/sram_512x64.v",
    "rtl/sram_256x32.v",
    "rtl/async_fifo.v",
    "rtl/link_receiver.v",
    "rtl/region_assembler.v",
    "rtl/hit_readout.v",
    "rtl/encoding_selector.v",
    "rtl/secded_encode_64.v",
    "rtl/word_packer.v",
    "rtl/lane.v",
    "rtl/secded_encode_30.v",
    "rtl/secded_decode_30.v",
    "rtl/secded_decode_64.v",
    "rtl/beat_serializer.v",
    "rtl/admission_window.v",
    "rtl/bank_controller.v",
    "rtl/frame_table.v",
    "rtl/framer_sequence_copy.v",
    "rtl/output_framer.v",
    "rtl/output_link.v",
    "rtl/bist_slice.v",
    "rtl/bist_state_copy.v",
    "rtl/bist_controller.v",
    "rtl/spi_slave.v",
    "rtl/config_copy.v",
    "rtl/config_registers.v",
    "rtl/shift_phase_generator.v",
    "rtl/reset_bypass.v",
    "rtl/clock_reset.v",
    "rtl/ijroc_core.v",
    "rtl/ijroc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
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
      "model/ijroc_model_pkg.sv",
      "tb/ijroc_tb_pkg.sv",
      "tb/ijroc_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/ijroc_model_pkg.sv",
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
