{
  "top": "firebrat",
  "files": [
    "build/base/src/rtl/common/clock_gate.sv",
    "build/base/src/rtl/common/sram_2clk_128x64.sv",
    "build/base/src/rtl/common/sync_bit.sv",
    "build/base/src/rtl/common/sync_reset.sv",
    "build/base/src/rtl/tile/tile_pkg.sv",
    "build/base/src/rtl/tile/tile_config.sv",
    "build/base/src/rtl/tile/tile_link_in.sv",
    "build/base/src/rtl/tile/tile_link_out.sv",
    "build/base/src/rtl/tile/tile_local_store.sv",
    "build/base/src/rtl/tile/tile_mac_lane.sv",
    "build/base/src/rtl/tile/tile_readout.sv",
    "build/base/src/rtl/tile/tile_sequencer.sv",
    "build/base/src/rtl/tile/firebrat_tile.sv",
    "build/base/src/rtl/top/cfg_bridge.sv",
    "build/base/src/rtl/top/egress_packer.sv",
    "build/base/src/rtl/top/egress_reader.sv",
    "build/base/src/rtl/top/ingress_feeder.sv",
    "build/base/src/rtl/top/ingress_writer.sv",
    "build/base/src/rtl/top/reg_block.sv",
    "build/base/src/rtl/top/firebrat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fab",
      "period_ns": 1.667,
      "target_ns": 1.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "firebrat_tb",
    "files": [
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
  "macros": [
    "fakeregfile_128x64",
    "firebrat_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/firebrat.tcl",
    "sdc": [
      "constraints/firebrat.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ring_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
