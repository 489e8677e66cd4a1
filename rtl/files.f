rtl/pkg/ar_pkg.sv
rtl/ctrl/control_pkg.sv
rtl/host/host_pkg.sv
rtl/link/link_mac_pkg.sv
rtl/link/link_phy_pkg.sv
rtl/ring/ring_pkg.sv
rtl/bank/bank_arbiter.sv
rtl/bank/bank_reader.sv
rtl/bank/secded72.sv
rtl/bank/stage_bank.sv
rtl/ctrl/control_core.sv
rtl/ctrl/control_counters.sv
rtl/ctrl/control_dispatch.sv
rtl/ctrl/control_edge_table.sv
rtl/ctrl/control_links.sv
rtl/ctrl/control_post.sv
rtl/ctrl/control_record_queue.sv
rtl/ctrl/control_records.sv
rtl/ctrl/control_registers.sv
rtl/ctrl/control_timebase.sv
rtl/ctrl/control_unit.sv
rtl/host/host_dma.sv
rtl/host/host_dma_writer.sv
rtl/host/host_fifo_dc.sv
rtl/host/host_packet.sv
rtl/host/host_packet_rx.sv
rtl/host/host_packet_tx.sv
rtl/host/host_phy.sv
rtl/host/host_port.sv
rtl/lib/fifo_small.sv
rtl/lib/gray_sync.sv
rtl/lib/handshake_sync.sv
rtl/lib/ram_lut_dc.sv
rtl/lib/ram_sdp.sv
rtl/lib/ram_sdp_dc.sv
rtl/lib/ram_sdp_dc_reg.sv
rtl/lib/reset_sync.sv
rtl/lib/skid_buffer.sv
rtl/top/ring_tx_path.sv
rtl/lib/sync_2ff.sv
rtl/link/crc32_d16.sv
rtl/link/crc32_d64.sv
rtl/link/link_mac.sv
rtl/link/link_mac_egress.sv
rtl/link/link_mac_ingress.sv
rtl/link/link_mac_rx.sv
rtl/link/link_mac_tx.sv
rtl/link/link_phy.sv
rtl/link/link_phy_control.sv
rtl/link/link_phy_rx.sv
rtl/link/link_phy_tx.sv
rtl/rd/rd_buffer.sv
rtl/rd/rd_engine.sv
rtl/rd/rd_link.sv
rtl/reduce/reduce_float.sv
rtl/reduce/reduce_lane.sv
rtl/ring/ring_fetch.sv
rtl/ring/ring_geometry.sv
rtl/ring/ring_host.sv
rtl/ring/ring_rx.sv
rtl/ring/ring_slice.sv
rtl/ring/ring_tx.sv
rtl/top/ar_clocks.sv
rtl/top/euporie_ar_top.sv
rtl/top/lane_share.sv
rtl/top/soft_reset.sv
