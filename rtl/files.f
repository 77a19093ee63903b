# Design sources in dependency-free order, read by the Makefile and the testbench
rtl/common/async_fifo.v
rtl/common/pulse_sync.v
rtl/common/register_slice.v
rtl/common/sync_bits.v
rtl/common/vector_sync.v
rtl/io/clock_reset.v
rtl/io/domain_reset.v
rtl/io/io_ring.v
rtl/io/link_rx_phy.v
rtl/io/link_tx_phy.v
rtl/io/reset_sync.v
rtl/io/sram_phy.v
rtl/link/crc8.v
rtl/link/link_counters.v
rtl/link/link_monitor.v
rtl/link/link_receiver.v
rtl/link/link_retry_buffer.v
rtl/link/link_rx_align.v
rtl/link/link_rx_flush.v
rtl/link/link_rx_frame.v
rtl/link/link_session.v
rtl/link/link_transmitter.v
rtl/link/link_unit.v
rtl/core/burst_assembler.v
rtl/core/core_registers.v
rtl/core/enqueue_unit.v
rtl/core/event_store.v
rtl/core/flow_bank.v
rtl/core/flow_engine.v
rtl/core/image_rom.v
rtl/core/inflight_lists.v
rtl/core/link_counter_registers.v
rtl/core/link_memory.v
rtl/core/link_sessions.v
rtl/core/queue_lists.v
rtl/core/queue_shaper.v
rtl/core/sched_core.v
rtl/core/secded_decode.v
rtl/core/secded_encode.v
rtl/core/spill_unit.v
rtl/core/store_reader.v
rtl/mgmt/mgmt_unit.v
rtl/mgmt/qspi_target.v
rtl/mgmt/register_bridge_core.v
rtl/sram/sram_controller.v
rtl/top/mudgee_top.v
