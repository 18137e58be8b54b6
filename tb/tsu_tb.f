--timescale 1ns/1ps
+incdir+rtl
+define+TSU_FAULT_INJECTION
tb/tsu_fault_pkg.sv
rtl/sim/fakeregfile_128x64.v
tb/sim_cells.v
rtl/tsu_bank.v
rtl/tsu_bank_arb.v
rtl/tsu_bank_queue.v
rtl/tsu_cfg.v
rtl/tsu_cpl_stage.v
rtl/tsu_credit_count.v
rtl/tsu_eng_port.v
rtl/tsu_grant_fifo.v
rtl/tsu_grant_merge.v
rtl/tsu_head_fifo.v
rtl/tsu_icg.v
rtl/tsu_key_hash.v
rtl/tsu_lock_pipe.v
rtl/tsu_pipe_reg.v
rtl/tsu_pulse_reg.v
rtl/tsu_regfile.v
rtl/tsu_reset_pipe.v
rtl/tsu_rob.v
rtl/tsu_rr_arbiter.v
rtl/tsu_top.v
tb/tsu_ref_pkg.sv
tb/tsu_tb.sv
