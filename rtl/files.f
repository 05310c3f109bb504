rtl/fh_pkg.sv
rtl/common/sync_bit.sv
rtl/common/domain_reset.sv
rtl/common/async_fifo.sv
rtl/ingress/crc32.sv
rtl/ingress/event_transfer.sv
rtl/ingress/frame_reader.sv
rtl/ingress/frame_writer.sv
rtl/ingress/framer.sv
rtl/ingress/ingress_clocking.sv
rtl/ingress/lane_trainer.sv
rtl/ingress/packer.sv
rtl/ingress/ingress_logic.sv
rtl/ingress/ingress_link.sv
rtl/parser/parser.sv
rtl/dist/secded_encoder.sv
rtl/dist/distribution_tree.sv
rtl/queue/secded_decoder.sv
rtl/queue/queue_manager.sv
rtl/shaper/port_shaper.sv
rtl/timebase/timebase.sv
rtl/timebase/rollover_engine.sv
rtl/host/mdio_master.sv
rtl/host/global_counters.sv
rtl/host/host_spi.sv
rtl/host/statistics.sv
rtl/tx/tx_mac.sv
rtl/tx/tx_port.sv
rtl/rx/rx_mac.sv
rtl/rx/rx_frame_fifo.sv
rtl/rx/rx_port.sv
rtl/uplink/uplink_merge.sv
rtl/uplink/uplink_counters.sv
rtl/uplink/uplink_tx.sv
rtl/top/clock_reset.sv
rtl/top/fh_top.sv
