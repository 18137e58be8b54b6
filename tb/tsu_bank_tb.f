--timescale 1ns/1ps
+incdir+rtl
+define+TSU_FAULT_INJECTION
tb/tsu_fault_pkg.sv
rtl/sim/fakeregfile_128x64.v
tb/sim_cells.v
rtl/tsu_icg.v
rtl/tsu_regfile.v
rtl/tsu_reset_pipe.v
rtl/tsu_bank_queue.v
rtl/tsu_bank_arb.v
rtl/tsu_lock_pipe.v
rtl/tsu_grant_fifo.v
rtl/tsu_bank.v
tb/tsu_ref_pkg.sv
tb/tsu_bank_tb.sv
