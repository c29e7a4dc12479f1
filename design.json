{
  "top": "hsb_chip",
  "files": [
    "rtl/hsb_pkg.sv",
    "rtl/hsb_sync.sv",
    "rtl/hsb_cdc_pulse.sv",
    "rtl/hsb_cdc_word.sv",
    "rtl/hsb_async_fifo.sv",
    "rtl/hsb_clock_gate.sv",
    "rtl/hsb_clock_mux.sv",
    "rtl/hsb_reset_mux.sv",
    "rtl/hsb_reset_stage.sv",
    "rtl/hsb_sram_256x48.sv",
    "rtl/hsb_sram_256x32.sv",
    "rtl/hsb_scan_out.sv",
    "rtl/hsb_rx_phy.sv",
    "rtl/hsb_ser_phy.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_slave.sv",
    "rtl/regs.sv",
    "rtl/decoder_char.sv",
    "rtl/decoder_deskew.sv",
    "rtl/decoder_bch.sv",
    "rtl/decoder_island.sv",
    "rtl/decoder_packet.sv",
    "rtl/decoder_video.sv",
    "rtl/decoder.sv",
    "rtl/video_cdc.sv",
    "rtl/pixel_lane_chroma.sv",
    "rtl/pixel_lane_matrix.sv",
    "rtl/pixel_lane_window.sv",
    "rtl/pixel_lane.sv",
    "rtl/line_buffer_bank.sv",
    "rtl/line_buffer_pack.sv",
    "rtl/line_buffer_reader.sv",
    "rtl/line_buffer_slots.sv",
    "rtl/line_buffer_writer.sv",
    "rtl/line_buffer.sv",
    "rtl/audio_buffer.sv",
    "rtl/audio_nco.sv",
    "rtl/audio_stream.sv",
    "rtl/audio_tick.sv",
    "rtl/audio_divider.sv",
    "rtl/audio_tracker.sv",
    "rtl/audio.sv",
    "rtl/packetizer_crc.sv",
    "rtl/packetizer_output.sv",
    "rtl/packetizer.sv",
    "rtl/mbist_checker.sv",
    "rtl/mbist_march.sv",
    "rtl/mbist.sv",
    "rtl/hsb_core.sv",
    "rtl/hsb_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.5104,
      "target_ns": 6.5104
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hsb_tb",
    "files": [
      "tb/hsb_phy_feed_pkg.sv",
      "tb/hsb_sram_fault_pkg.sv",
      "tb/hsb_hdmi_pkg.sv",
      "tb/hsb_model_pkg.sv",
      "tb/hsb_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=video_1080",
      "+test=formats",
      "+test=errors",
      "+test=audio",
      "+test=limits",
      "+test=spi",
      "+test=bist",
      "+test=resets",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "tb/hsb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "hsb_rx_phy",
    "hsb_ser_phy"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
