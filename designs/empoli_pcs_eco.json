{
  "top": "empoli_pcs",
  "files": [
    "build/eco/source/rtl/pcs_gf_pkg.sv",
    "build/eco/source/rtl/pcs_tx_transcode.sv",
    "build/eco/source/rtl/pcs_tx_scrambler.sv",
    "build/eco/source/rtl/pcs_tx_marker.sv",
    "build/eco/source/rtl/pcs_rs_encoder.sv",
    "build/eco/source/rtl/pcs_tx_gearbox.sv",
    "build/eco/source/rtl/pcs_rx_cw_lock.sv",
    "build/eco/source/rtl/pcs_rx_gearbox.sv",
    "build/eco/source/rtl/pcs_rs_syndrome.sv",
    "build/eco/source/rtl/pcs_rs_kes.sv",
    "build/eco/source/rtl/pcs_rs_chien_forney.sv",
    "build/eco/source/rtl/pcs_rs_correct.sv",
    "build/eco/source/rtl/pcs_rs_decoder.sv",
    "build/eco/source/rtl/pcs_sram_128x64.sv",
    "build/eco/source/rtl/pcs_rx_marker.sv",
    "build/eco/source/rtl/pcs_rx_descrambler.sv",
    "build/eco/source/rtl/pcs_rx_transcode.sv",
    "build/eco/source/rtl/pcs_rx_block_lock.sv",
    "build/eco/source/rtl/pcs_lane.sv",
    "build/eco/source/rtl/pcs_sync_bit.sv",
    "build/eco/source/rtl/pcs_sync_bus.sv",
    "build/eco/source/rtl/pcs_reset_sync.sv",
    "build/eco/source/rtl/pcs_clock_gate.sv",
    "build/eco/source/rtl/pcs_clock_control.sv",
    "build/eco/source/rtl/pcs_reset_sequencer.sv",
    "build/eco/source/rtl/pcs_event_toggle.sv",
    "build/eco/source/rtl/pcs_ahb_regs.sv",
    "build/eco/source/rtl/pcs_tx_stripe.sv",
    "build/eco/source/rtl/pcs_rx_deskew.sv",
    "build/eco/source/rtl/pcs_rx_destripe.sv",
    "build/eco/source/rtl/empoli_pcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_lane_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "empoli_pcs_tb",
    "files": [
      "tb/empoli_pcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fec",
      "+test=skew_max",
      "+test=x1",
      "+test=dormant",
      "+test=reset_lane",
      "+test=reset_fabric",
      "+test=ahb",
      "+test=relock",
      "+test=backpressure",
      "+test=retrain",
      "+test=locks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/pcs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "pcs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/empoli_pcs/config.mk",
    "sdc": [
      "constraints/empoli_pcs.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_blocks_per_33_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "InfiniBand Architecture Specification, Volume 2, physical layer transmit logic"
    ]
  }
}
