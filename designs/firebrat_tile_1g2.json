{
  "top": "firebrat_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/tile/tile_pkg.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/tile_link_in.sv",
    "rtl/tile/tile_link_out.sv",
    "rtl/tile/tile_local_store.sv",
    "rtl/tile/tile_mac_lane.sv",
    "rtl/tile/tile_readout.sv",
    "rtl/tile/tile_sequencer.sv",
    "rtl/tile/firebrat_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "firebrat_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "rtl/common/sram_2clk_128x64.sv",
      "rtl/common/sync_reset.sv",
      "rtl/top/cfg_bridge.sv",
      "rtl/top/egress_packer.sv",
      "rtl/top/egress_reader.sv",
      "rtl/top/ingress_feeder.sv",
      "rtl/top/ingress_writer.sv",
      "rtl/top/reg_block.sv",
      "rtl/top/firebrat.sv",
      "tb/firebrat_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=forward",
      "+test=consume",
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=both_stalls",
      "+test=edges",
      "+test=arith",
      "+test=ownership",
      "+test=commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/firebrat_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/firebrat_tile.tcl",
    "sdc": [
      "constraints/firebrat_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
