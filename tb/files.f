// ============================================================================
// files.f
// Source list of the cluster testbench, design first
// ============================================================================

rtl/common/sync_cell.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/metal_rev_bit.sv
rtl/models/fakeram7_256x32.sv
rtl/models/fakeregfile_64x64.sv
rtl/tile/murre_tile_pkg.sv
rtl/tile/queue2.sv
rtl/tile/irf_ram.sv
rtl/tile/dmem_bank.sv
rtl/tile/dmem_xbar.sv
rtl/tile/alu_slot.sv
rtl/tile/mul16.sv
rtl/tile/xrf.sv
rtl/tile/lsu_slot.sv
rtl/tile/link_port.sv
rtl/tile/stream_port.sv
rtl/tile/tile_prefetch.sv
rtl/tile/tile_seq.sv
rtl/tile/tile_regs.sv
rtl/tile/murre_tile.sv
rtl/spine/sync_handshake.sv
rtl/spine/ring_node.sv
rtl/spine/reg_master.sv
rtl/spine/code_fetch.sv
rtl/spine/sample_in_buffer.sv
rtl/spine/sample_in.sv
rtl/spine/sample_out_buffer.sv
rtl/spine/sample_out.sv
rtl/spine/spine_row.sv
rtl/spine/murre_spine.sv
rtl/cluster/murre_cluster.sv
tb/cells/icg_model.sv
tb/cells/tie_models.sv
tb/kpc_asm_pkg.sv
tb/kpc_model_pkg.sv
tb/kpc_kernels_pkg.sv
tb/axi_mem.sv
tb/axi_checker.sv
tb/stream_source.sv
tb/stream_sink.sv
tb/ring_master.sv
tb/murre_cluster_tb.sv
