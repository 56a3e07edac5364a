{
  "top": "pcs_lane",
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
    "build/eco/source/rtl/pcs_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "empoli_pcs_tb",
    "files": [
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
      "build/eco/source/rtl/empoli_pcs.sv",
      "tb/empoli_pcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_lane/config.mk",
    "sdc": [
      "constraints/pcs_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
