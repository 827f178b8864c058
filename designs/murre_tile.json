{
  "top": "murre_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/metal_rev_bit.sv",
    "rtl/tile/murre_tile_pkg.sv",
    "rtl/tile/queue2.sv",
    "rtl/tile/irf_ram.sv",
    "rtl/tile/dmem_bank.sv",
    "rtl/tile/dmem_xbar.sv",
    "rtl/tile/xrf.sv",
    "rtl/tile/mul16.sv",
    "rtl/tile/alu_slot.sv",
    "rtl/tile/lsu_slot.sv",
    "rtl/tile/link_port.sv",
    "rtl/tile/stream_port.sv",
    "rtl/tile/tile_prefetch.sv",
    "rtl/tile/tile_regs.sv",
    "rtl/tile/tile_seq.sv",
    "rtl/tile/murre_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "murre_cluster_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_cell.sv",
      "rtl/spine/sample_in_buffer.sv",
      "rtl/spine/sample_out_buffer.sv",
      "rtl/spine/spine_row.sv",
      "rtl/spine/sample_in.sv",
      "rtl/spine/sample_out.sv",
      "rtl/spine/code_fetch.sv",
      "rtl/spine/ring_node.sv",
      "rtl/spine/sync_handshake.sv",
      "rtl/spine/reg_master.sv",
      "rtl/spine/murre_spine.sv",
      "rtl/cluster/murre_cluster.sv",
      "tb/kpc_asm_pkg.sv",
      "tb/kpc_model_pkg.sv",
      "tb/kpc_kernels_pkg.sv",
      "tb/axi_mem.sv",
      "tb/axi_checker.sv",
      "tb/ring_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/murre_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=fill_race",
      "+test=rst_core,rst_overtake,pf_go_word",
      "+test=rst_axi,stray_beat",
      "+test=rst_ring",
      "+test=stream_backpressure",
      "+test=errors",
      "+test=links",
      "+test=tile_sweep",
      "+test=random +seed=1",
      "+test=revision"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/kpc_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst",
      "doc/design_review.rst"
    ]
  }
}
