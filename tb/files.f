rtl/l2p_pkg.sv
rtl/l2p_sync.sv
rtl/l2p_clock_gate.sv
rtl/l2p_sram_256x128.sv
rtl/l2p_queue.sv
rtl/l2p_async_fifo.sv
rtl/l2p_reset_ctrl.sv
rtl/l2p_fabric_side.sv
rtl/l2p_steer.sv
rtl/l2p_cfg_regs.sv
rtl/l2p_resp_merge.sv
rtl/l2p_hub.sv
rtl/l2p_outbox.sv
rtl/l2p_spine.sv
rtl/l2p_bank_fifo.sv
rtl/l2p_line_unpack.sv
rtl/l2p_reencode.sv
rtl/l2p_pending_buffer.sv
rtl/l2p_spare_pool.sv
rtl/l2p_bank.sv
rtl/l2p_allocator.sv
rtl/l2p_block_store.sv
rtl/l2p_spill_queue.sv
rtl/l2p_overflow.sv
rtl/l2p_engine.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/l2p_tb_pkg.sv
tb/l2p_tb.sv
