--- a/rtl/tsu_cfg.v
+++ b/rtl/tsu_cfg.v
@@ -3,8 +3,10 @@
 // One configuration access a cycle arrives from the completion stage and is answered in the next
 // cycle with kind 2 (write done), 3 (read data) or 1 (error). The sequence base is the reorder
 // buffer's head, and a write to it is taken only while the buffer is empty and no completion is
-// staged or being checked. The error status collects the banks', the ports' and the reorder
-// buffer's error pulses, and a set in the cycle of a write-one-to-clear wins.
+// staged or being checked. The error status and the parity banks register collect error pulses in
+// sticky bits that a write of ones clears, and a set in the cycle of its clear wins. The error
+// sequence keeps the number of the first reorder buffer error since status bits 4 to 6 were last
+// all clear.
 
 module tsu_cfg (
   input  wire        clk,
@@ -75,26 +77,32 @@
   // Access decode
   reg  [7:0]  error_status;
   reg  [15:0] error_seq;
+  reg  [7:0]  parity_banks;
   wire        address_base = (request_address == 8'd0);
   wire        address_status = (request_address == 8'd1);
-  wire        address_known = (request_address < 8'd4);
+  wire        address_parity = (request_address == 8'd4);
+  wire        address_known = (request_address < 8'd5);
   wire        base_free = ~request_busy & rob_empty;
   reg  [15:0] read_value;
   reg  [2:0]  kind;
 
   // A read also sees the error pulses that arrive in its own cycle. The reorder buffer's errors are
   // registered once more than a configuration access, and without this a read right behind a
-  // completion from the same engine would miss that completion's error.
+  // completion from the same engine would miss that completion's error. The error sequence is read
+  // as it will be after the edge, so a held number is not replaced by one that is not captured.
   wire [7:0]  status_set;
   wire [7:0]  status_now = error_status | status_set;
-  wire [15:0] error_seq_now = rob_error_seq_valid ? rob_error_seq : error_seq;
+  wire        seq_capture;
+  wire [15:0] error_seq_now = seq_capture ? rob_error_seq : error_seq;
+  wire [7:0]  parity_now = parity_banks | err_parity;
 
   always @(*) begin
-    case (request_address[1:0])
-      2'd0: read_value = rob_head;
-      2'd1: read_value = {8'd0, status_now};
-      2'd2: read_value = {8'd0, init_done};
-      default: read_value = error_seq_now;
+    case (request_address[2:0])
+      3'd0: read_value = rob_head;
+      3'd1: read_value = {8'd0, status_now};
+      3'd2: read_value = {8'd0, init_done};
+      3'd3: read_value = error_seq_now;
+      default: read_value = {8'd0, parity_now};
     endcase
   end
 
@@ -103,7 +111,7 @@
       kind = KIND_ERROR;
     end else if (!request_write) begin
       kind = KIND_DATA;
-    end else if (address_status | (address_base & base_free)) begin
+    end else if (address_status | address_parity | (address_base & base_free)) begin
       kind = KIND_WRITTEN;
     end else begin
       kind = KIND_ERROR;
@@ -114,23 +122,38 @@
   assign base_value = request_data;
 
   // Error status and error sequence
+  // The error sequence is armed while status bits 4 to 6 are clear once this cycle's clear is taken,
+  // so an error in the cycle of the clear is the first of the next round.
   assign status_set = {port_err_second, rob_err_skip, rob_err_duplicate, rob_err_window,
                            port_err_malformed, (err_parity != 8'd0), (err_invalid != 8'd0),
                            (err_release != 8'd0)};
   wire [7:0] status_clear = {8{request_valid & request_write & address_status}} & request_data[7:0];
+  wire [7:0] status_kept = error_status & ~status_clear;
+  assign seq_capture = rob_error_seq_valid & (status_kept[6:4] == 3'd0);
 
   always @(posedge clk) begin
     if (!rst_n) begin
       error_status <= 8'd0;
       error_seq <= 16'd0;
     end else begin
-      error_status <= (error_status & ~status_clear) | status_set;
-      if (rob_error_seq_valid) begin
+      error_status <= status_kept | status_set;
+      if (seq_capture) begin
         error_seq <= rob_error_seq;
       end
     end
   end
 
+  // Parity banks
+  wire [7:0] parity_clear = {8{request_valid & request_write & address_parity}} & request_data[7:0];
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      parity_banks <= 8'd0;
+    end else begin
+      parity_banks <= (parity_banks & ~parity_clear) | err_parity;
+    end
+  end
+
   // Answer register
   wire answer_clk;
 
--- a/tb/tsu_ref_pkg.sv
+++ b/tb/tsu_ref_pkg.sv
@@ -53,6 +53,7 @@
   localparam int REG_ERROR = 1;
   localparam int REG_BANK_STATUS = 2;
   localparam int REG_ERROR_SEQ = 3;
+  localparam int REG_PARITY_BANKS = 4;
 
   // Words
   typedef struct packed {
@@ -629,14 +630,20 @@
   // write goes through rob.set_base() only when the buffer is empty and the
   // caller has no completion on its way. set_error(bit) and
   // set_sequence_error(bit, seq) record errors, and bank_status holds the
-  // banks' init_done. The model cannot tell in which cycle an error reaches
-  // the status, so the caller reads it only once the erring requests have
-  // settled.
+  // banks' init_done. A sequence error's number is kept in error_seq only
+  // while status bits 4 to 6 are clear, so several errors of one cycle must
+  // be given in the order the reorder buffer ranks them: a skip first, then
+  // the completions by write port. set_parity_error(bank) sets the bank's
+  // bit of register 4 and status bit 2. The model cannot tell in which
+  // cycle an error reaches the status, so the caller reads it only once the
+  // erring requests have settled. Where a clear meets an error in one
+  // cycle, the clear goes first.
   class tsu_cfg_model;
 
     bit [7:0] error_status;
     bit [15:0] error_seq;
     bit [7:0] bank_status;
+    bit [7:0] parity_banks;
 
     function new();
       reset();
@@ -646,15 +653,26 @@
       error_status = '0;
       error_seq = '0;
       bank_status = '0;
+      parity_banks = '0;
     endfunction
 
     function void set_error(int index);
       error_status[index] = 1'b1;
     endfunction
 
+    function bit sequence_armed();
+      return error_status[ERR_SKIP:ERR_CPL_WINDOW] == 3'b000;
+    endfunction
+
     function void set_sequence_error(int index, bit [15:0] seq);
+      if (sequence_armed())
+        error_seq = seq;
       error_status[index] = 1'b1;
-      error_seq = seq;
+    endfunction
+
+    function void set_parity_error(int bank_index);
+      error_status[ERR_PARITY] = 1'b1;
+      parity_banks[bank_index] = 1'b1;
     endfunction
 
     function tsu_grant_t access(bit write, int thread, bit [15:0] seq, bit [47:0] key,
@@ -670,14 +688,15 @@
 
       // Reads
       if (!write) begin
-        if (address > REG_ERROR_SEQ)
+        if (address > REG_PARITY_BANKS)
           return answer;
         answer.kind = KIND_CFG_DATA;
         case (address)
           REG_BASE: answer.tag = rob.head;
           REG_ERROR: answer.tag = {8'h00, error_status};
           REG_BANK_STATUS: answer.tag = {8'h00, bank_status};
-          default: answer.tag = error_seq;
+          REG_ERROR_SEQ: answer.tag = error_seq;
+          default: answer.tag = {8'h00, parity_banks};
         endcase
         return answer;
       end
@@ -690,6 +709,9 @@
       end else if (address == REG_ERROR) begin
         error_status = error_status & ~data[7:0];
         answer.kind = KIND_CFG_ACK;
+      end else if (address == REG_PARITY_BANKS) begin
+        parity_banks = parity_banks & ~data[7:0];
+        answer.kind = KIND_CFG_ACK;
       end
       return answer;
     endfunction
--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -159,6 +159,12 @@
   bit expect_config [CONTEXTS][EXPECT_SLOTS];
   int expected_total;
 
+  // Configuration answers as last seen, and contexts whose read values a directed case checks
+  // itself, since they meet an error in a cycle that the model cannot see
+  bit [2:0] answer_kind [CONTEXTS];
+  bit [15:0] answer_tag [CONTEXTS];
+  bit own_check [CONTEXTS];
+
   // Waiters as sent, for the order of one engine's acquires on one lock
   int waiting_lock [CONTEXTS];
   int waiting_cycle [CONTEXTS];
@@ -197,6 +203,7 @@
   int skip_head;
   int skip_count;
   int first_skip;
+  int last_skip;
   bit [47:0] first_keys [ENGINES];
   int hot_lock;
   int pool_size;
@@ -254,6 +261,7 @@
   int trace_sent [TRACE_CYCLES];
   int trace_returned [TRACE_CYCLES];
   int trace_grants [TRACE_CYCLES];
+  int fault_bank;
 
   // Random numbers of our own, so that every simulator draws the same run
   function automatic bit [31:0] random_word();
@@ -347,6 +355,8 @@
       expect_count[c] = 0;
       waiting_lock[c] = -1;
       waiting_cycle[c] = 0;
+      answer_kind[c] = '0;
+      answer_tag[c] = '0;
     end
     for (int id = 0; id < LOCK_IDS; id++)
       lock_waiters[id] = 0;
@@ -379,6 +389,7 @@
     skip_head = 0;
     skip_count = 0;
     first_skip = -1;
+    last_skip = -1;
     offer_held = 0;
     head_wait = 0;
     reported_head = 0;
@@ -466,6 +477,8 @@
     // Configuration answers
     slot = find_expect(ctx, 0, '0);
     if (slot >= 0) begin
+      answer_kind[ctx] = word.kind;
+      answer_tag[ctx] = word.tag;
       if (word.kind != expect_kind[ctx][slot])
         fail($sformatf("engine %0d thread %0d: configuration answer kind %0d tag %h, expected kind %0d tag %h",
                        engine, word.thread, word.kind, word.tag, expect_kind[ctx][slot],
@@ -950,6 +963,7 @@
       return;
     if (first_skip < 0)
       first_skip = cycle - release_cycle;
+    last_skip = cycle;
     outcome = model.skip(seq);
     if (skip_legal[skip_head]) begin
       if (outcome != ROB_OK)
@@ -994,6 +1008,8 @@
       else
         any_value = 1;
     end
+    if (own_check[ctx] && request.opcode == OP_CFG_READ)
+      any_value = 1;
 
     // Waiters as sent
     if (request.opcode == OP_ACQUIRE && !tsu_hash::malformed(request) && !model.waiting[ctx]) begin
@@ -1354,6 +1370,7 @@
     check_credits_home();
     read_register(0, REG_ERROR);
     read_register(0, REG_ERROR_SEQ);
+    read_register(0, REG_PARITY_BANKS);
     read_register(0, REG_BASE);
     settle(8);
     check_credits_home();
@@ -1850,7 +1867,8 @@
       expect_status(spare, 8'h88);
     end
 
-    // A completion outside the window on each write port, its number kept in register 3
+    // A completion outside the window on each write port. Register 3 keeps the first number until
+    // bit 4 is cleared, which we do after the second.
     for (int port = 0; port < 4; port++) begin
       seq = model.rob.head + 16'(ROB_ENTRIES) + 16'(4 + 4 * random_below(8000));
       seq[1:0] = 2'(port);
@@ -1858,6 +1876,8 @@
       inject(engine, request_word(OP_COMPLETE, random_below(THREADS), seq, random_payload()));
       settle(30);
       read_register(spare, REG_ERROR_SEQ);
+      if (port == 1)
+        write_register(spare, REG_ERROR, 32'h0010);
     end
     expect_status(spare, 8'h10);
     credits_home();
@@ -1870,9 +1890,11 @@
   // Parity faults
   // The memory model inverts one stored bit of a bank memory at its next
   // read of the row. The operation that reads it goes ahead on the data as
-  // read, which the model's grants check, and sets error status bit 2.
+  // read, which the model's grants check, and sets error status bit 2 and
+  // the bank's bit of register 4.
   function automatic void arm_fault(int id, string memory, int row, int bit_index);
-    tsu_fault_pkg::arm($sformatf("u_bank_%0d", id / LOCKS), memory, row, bit_index);
+    fault_bank = id / LOCKS;
+    tsu_fault_pkg::arm($sformatf("u_bank_%0d", fault_bank), memory, row, bit_index);
   endfunction
 
   // Lock l's word is half l[0] of row l[9:3] in lock memory l[2:1]
@@ -1882,11 +1904,15 @@
     arm_fault(id, $sformatf("u_lock_memory_%0d", (lock / 2) % 4), lock / 8, 32 * (lock % 2) + field_bit);
   endfunction
 
-  function automatic void fault_met(string what);
+  function automatic void fault_read(string what);
     if (tsu_fault_pkg::fault_armed)
       fail($sformatf("the fault in %s was not read by its operation", what));
     tsu_fault_pkg::disarm();
-    model.cfg.set_error(ERR_PARITY);
+  endfunction
+
+  function automatic void fault_met(string what);
+    fault_read(what);
+    model.cfg.set_parity_error(fault_bank);
   endfunction
 
   task automatic parity_faults(int spare, int owner, int first, int second);
@@ -1935,6 +1961,9 @@
     acquire_alone(second, key_for(id));
     release_lock(second, key_for(id));
     expect_status(spare, 8'h04);
+    read_register(spare, REG_PARITY_BANKS);
+    write_register(spare, REG_PARITY_BANKS, 32'h00FF);
+    read_register(spare, REG_PARITY_BANKS);
 
     $display("SUMMARY parity faults: %0d injected, each read back from error status bit 2 and cleared",
              tsu_fault_pkg::faults_injected - injected);
@@ -1963,6 +1992,7 @@
     read_register(spare, REG_BASE);
     read_register(spare, REG_ERROR);
     read_register(spare, REG_ERROR_SEQ);
+    read_register(spare, REG_PARITY_BANKS);
     read_register(spare, REG_BANK_STATUS);
     wait_init(spare);
 
@@ -2022,19 +2052,21 @@
     read_register(spare, REG_ERROR_SEQ);
     read_register(spare, REG_BANK_STATUS);
 
-    // Read-only registers and addresses above 3
+    // Read-only registers and addresses above 4
     bad_writes[0] = REG_BANK_STATUS;
     bad_writes[1] = REG_ERROR_SEQ;
-    bad_writes[2] = 4;
-    bad_writes[3] = 4 + random_below(250);
+    bad_writes[2] = 5;
+    bad_writes[3] = 5 + random_below(250);
     bad_writes[4] = 255;
-    bad_reads[0] = 4;
-    bad_reads[1] = 4 + random_below(250);
+    bad_reads[0] = 5;
+    bad_reads[1] = 5 + random_below(250);
     bad_reads[2] = 255;
     foreach (bad_writes[i])
       write_register(spare, bad_writes[i], int'(random_word()));
     foreach (bad_reads[i])
       read_register(spare, bad_reads[i]);
+    write_register(spare, REG_PARITY_BANKS, int'(random_word()));
+    read_register(spare, REG_PARITY_BANKS);
     read_register(spare, REG_BASE);
     read_register(spare, REG_ERROR);
     read_register(spare, REG_BANK_STATUS);
@@ -2682,6 +2714,526 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Error sequence and parity banks registers
+
+  // Engines and threads of the directed cases. Every word whose cycle matters goes out through an
+  // engine of its own, so that no two of them share a lane or a staging FIFO.
+  localparam int ACQUIRE_ENGINE = 1;
+  localparam int ERROR_ENGINE = 2;
+  localparam int LOW_PORT_ENGINE = 3;
+  localparam int FIRST_READ_ENGINE = 4;
+  localparam int SECOND_READ_ENGINE = 5;
+  localparam int WRITE_ENGINE = 7;
+  localparam int HIGH_PORT_ENGINE = 9;
+  localparam int COMPLETE_THREAD = 27;
+  localparam int TIMED_THREAD = 28;
+  localparam int ACQUIRE_THREAD = 29;
+
+  // Words injected from here on enter their port registers in cycle target
+  task automatic before_cycle(int target);
+    if (cycle >= target)
+      fail($sformatf("bench: cycle %0d has already passed", target));
+    while (cycle < target - 1)
+      tick();
+  endtask
+
+  function automatic void check_sent(int engine, int target);
+    if (inject_cycle[engine] != target)
+      fail($sformatf("bench: engine %0d sent its word in cycle %0d, not in cycle %0d", engine,
+                     inject_cycle[engine], target));
+  endfunction
+
+  function automatic void check_skip_sent(int target);
+    if (last_skip != target)
+      fail($sformatf("bench: the skip was taken in cycle %0d, not in cycle %0d", last_skip, target));
+  endfunction
+
+  task automatic wait_answers(int limit);
+    int start;
+    start = cycle;
+    while (model.locks.owed() > 0 || expected_total > 0 || skip_count > 0 || busy_injecting()) begin
+      tick();
+      if (cycle - start > limit) begin
+        fail($sformatf("answers still owed after %0d cycles", limit));
+        finish_run();
+      end
+    end
+    settle(16);
+  endtask
+
+  function automatic int timed_context(int engine);
+    return context_of(engine, TIMED_THREAD);
+  endfunction
+
+  function automatic bit [95:0] read_word(int address);
+    return request_word(OP_CFG_READ, TIMED_THREAD, 16'(random_word()), config_payload(address, 0));
+  endfunction
+
+  function automatic bit [95:0] write_word(int address, int data);
+    return request_word(OP_CFG_WRITE, TIMED_THREAD, 16'(random_word()), config_payload(address, data));
+  endfunction
+
+  function automatic bit [95:0] complete_word(bit [15:0] seq);
+    return request_word(OP_COMPLETE, COMPLETE_THREAD, seq, random_payload());
+  endfunction
+
+  // A number outside the window on write port `port`, other than the one register 3 holds
+  function automatic bit [15:0] outside_seq(int port);
+    bit [15:0] seq;
+    do begin
+      seq = model.rob.head + 16'(ROB_ENTRIES) + 16'(4 + 4 * random_below(14000));
+      seq[1:0] = 2'(port);
+    end while (seq == model.cfg.error_seq);
+    return seq;
+  endfunction
+
+  // A register read by ctx, which the model checks too
+  task automatic check_register(int ctx, int address, bit [15:0] value, string what);
+    read_register(ctx, address);
+    if (answer_kind[ctx] != KIND_CFG_DATA || answer_tag[ctx] != value)
+      fail($sformatf("%s: register %0d reads kind %0d value %h, expected %h", what, address,
+                     answer_kind[ctx], answer_tag[ctx], value));
+  endtask
+
+  // The answer to a timed read, which the model leaves to the case
+  function automatic void check_timed_read(int engine, int address, bit [15:0] value, string what);
+    int ctx;
+    ctx = timed_context(engine);
+    if (answer_kind[ctx] != KIND_CFG_DATA || answer_tag[ctx] != value)
+      fail($sformatf("%s: register %0d reads kind %0d value %h, expected %h", what, address,
+                     answer_kind[ctx], answer_tag[ctx], value));
+  endfunction
+
+  task automatic check_access(int ctx, bit write, int address, int data, bit [2:0] kind);
+    claim(ctx, 16'(random_word()));
+    push_step(ctx, write ? STEP_CFG_WRITE : STEP_CFG_READ, config_payload(address, data));
+    run_steps(ctx);
+    if (answer_kind[ctx] != kind)
+      fail($sformatf("%s of address %0d answered with kind %0d, expected %0d", write ? "write" : "read",
+                     address, answer_kind[ctx], kind));
+  endtask
+
+  // Errors of each sequence kind, each given time to reach the registers
+  task automatic window_error(int engine, bit [15:0] seq);
+    inject(engine, complete_word(seq));
+    settle(20);
+  endtask
+
+  // The number behind the empty head is completed twice, then the head drains both
+  task automatic duplicate_error(int engine, output bit [15:0] seq);
+    seq = model.rob.head + 16'd1;
+    inject(engine, complete_word(seq));
+    settle(20);
+    inject(engine, complete_word(seq));
+    settle(20);
+    inject(engine, complete_word(model.rob.head));
+    settle(30);
+  endtask
+
+  task automatic sequence_error(int kind, output bit [15:0] seq);
+    case (kind)
+      ERR_CPL_WINDOW: begin
+        seq = outside_seq(random_below(4));
+        window_error(ERROR_ENGINE, seq);
+      end
+      ERR_CPL_DUPLICATE: duplicate_error(ERROR_ENGINE, seq);
+      default: begin
+        seq = outside_seq(random_below(4));
+        queue_skip(seq, 0);
+        settle(20);
+      end
+    endcase
+  endtask
+
+  function automatic string error_name(int kind);
+    case (kind)
+      ERR_CPL_WINDOW: return "a completion outside the window";
+      ERR_CPL_DUPLICATE: return "a completion onto a filled entry";
+      default: return "a skip in error";
+    endcase
+  endfunction
+
+  task automatic first_error_held(int spare);
+    bit [15:0] first;
+    bit [15:0] later;
+    int other;
+
+    // The first error of each kind is kept over later ones of every kind
+    for (int kind = ERR_CPL_WINDOW; kind <= ERR_SKIP; kind++) begin
+      write_register(spare, REG_ERROR, 32'h00FF);
+      sequence_error(kind, first);
+      check_register(spare, REG_ERROR_SEQ, first, $sformatf("first error, %s", error_name(kind)));
+      for (int next = ERR_CPL_WINDOW; next <= ERR_SKIP; next++) begin
+        sequence_error(next, later);
+        check_register(spare, REG_ERROR_SEQ, first, $sformatf("%s after %s", error_name(next),
+                                                               error_name(kind)));
+      end
+    end
+
+    // Each of bits 4 to 6 alone still holds it when the other two are cleared
+    for (int kept = ERR_CPL_WINDOW; kept <= ERR_SKIP; kept++) begin
+      write_register(spare, REG_ERROR, 32'h0070 & ~(32'h1 << kept));
+      for (int step = 1; step <= 2; step++) begin
+        other = ERR_CPL_WINDOW + (kept - ERR_CPL_WINDOW + step) % 3;
+        sequence_error(other, later);
+        check_register(spare, REG_ERROR_SEQ, first, $sformatf("%s with status bit %0d alone set",
+                                                               error_name(other), kept));
+      end
+    end
+
+    // Bits 0, 3 and 7 do not hold it
+    write_register(spare, REG_ERROR, 32'h00FF);
+    inject(ERROR_ENGINE, request_word(OP_RELEASE, 3, 16'(random_word()), key_for(random_below(LOCK_IDS))));
+    inject(ERROR_ENGINE, request_word(OP_CFG_READ, 4, 16'(random_word()), config_payload(REG_BASE, 0)));
+    inject(ERROR_ENGINE, request_word(OP_CFG_READ, 4, 16'(random_word()), config_payload(REG_BASE, 0)));
+    inject(ERROR_ENGINE, malformed_word(OP_RELEASE, 5, 16'(random_word()), key_for(random_below(LOCK_IDS))));
+    wait_answers(400);
+    if (model.cfg.error_status != 8'h89)
+      fail($sformatf("bench: the model holds status %h where the case expects 89", model.cfg.error_status));
+    first = outside_seq(random_below(4));
+    window_error(ERROR_ENGINE, first);
+    check_register(spare, REG_ERROR_SEQ, first, "first error with status bits 0, 3 and 7 set");
+    check_register(spare, REG_ERROR, 16'h0099, "status after a release error, a malformed word, a second request and an error");
+  endtask
+
+  // A completion that enters its port register in cycle c reaches the registers' error inputs seven
+  // edges later, and a configuration access six edges after its own port cycle, so an access sent
+  // in cycle c + 1 meets the error. The first case checks this through the error status, whose read
+  // shows the errors of its own cycle: a status read sent in cycle c must miss bit 4, and one sent
+  // in cycle c + 1 must see it.
+  task automatic read_in_error_cycle(int spare);
+    int c;
+    bit [15:0] first;
+    bit [15:0] later;
+    write_register(spare, REG_ERROR, 32'h00FF);
+
+    first = outside_seq(1);
+    c = cycle + 2;
+    before_cycle(c);
+    inject(ERROR_ENGINE, complete_word(first));
+    inject(FIRST_READ_ENGINE, read_word(REG_ERROR));
+    before_cycle(c + 1);
+    inject(SECOND_READ_ENGINE, read_word(REG_ERROR));
+    wait_answers(400);
+    check_sent(ERROR_ENGINE, c);
+    check_sent(FIRST_READ_ENGINE, c);
+    check_sent(SECOND_READ_ENGINE, c + 1);
+    if (answer_tag[timed_context(FIRST_READ_ENGINE)][ERR_CPL_WINDOW] !== 1'b0)
+      fail("alignment: a status read sent with the completion already shows its error");
+    if (answer_tag[timed_context(SECOND_READ_ENGINE)][ERR_CPL_WINDOW] !== 1'b1)
+      fail("alignment: a status read sent a cycle after the completion misses its error");
+    check_register(spare, REG_ERROR_SEQ, first, "first error");
+
+    // A later error: the read in its cycle gets the held number
+    later = outside_seq(2);
+    c = cycle + 2;
+    before_cycle(c);
+    inject(ERROR_ENGINE, complete_word(later));
+    before_cycle(c + 1);
+    inject(SECOND_READ_ENGINE, read_word(REG_ERROR_SEQ));
+    wait_answers(400);
+    check_sent(ERROR_ENGINE, c);
+    check_sent(SECOND_READ_ENGINE, c + 1);
+    check_timed_read(SECOND_READ_ENGINE, REG_ERROR_SEQ, first, "read in the cycle of a later error");
+
+    // The first error after a clear: the read in its cycle gets the new number, one a cycle before
+    // it the old one
+    write_register(spare, REG_ERROR, 32'h0010);
+    later = outside_seq(3);
+    c = cycle + 2;
+    before_cycle(c);
+    inject(ERROR_ENGINE, complete_word(later));
+    inject(FIRST_READ_ENGINE, read_word(REG_ERROR_SEQ));
+    before_cycle(c + 1);
+    inject(SECOND_READ_ENGINE, read_word(REG_ERROR_SEQ));
+    wait_answers(400);
+    check_sent(ERROR_ENGINE, c);
+    check_sent(FIRST_READ_ENGINE, c);
+    check_sent(SECOND_READ_ENGINE, c + 1);
+    check_timed_read(FIRST_READ_ENGINE, REG_ERROR_SEQ, first, "read a cycle before the first error after a clear");
+    check_timed_read(SECOND_READ_ENGINE, REG_ERROR_SEQ, later, "read in the cycle of the first error after a clear");
+    check_register(spare, REG_ERROR_SEQ, later, "first error after a clear");
+  endtask
+
+  // A write sent a cycle after a completion reaches the registers in the cycle of its error, as the
+  // reads above show.
+  task automatic clear_meets_error(int spare);
+    int c;
+    bit [15:0] held;
+    bit [15:0] seq;
+    write_register(spare, REG_ERROR, 32'h00FF);
+    held = outside_seq(0);
+    window_error(ERROR_ENGINE, held);
+
+    // In the error's cycle the clear is taken first: the error starts the next round and its bit
+    // stays set
+    seq = outside_seq(1);
+    c = cycle + 2;
+    before_cycle(c);
+    inject(ERROR_ENGINE, complete_word(seq));
+    before_cycle(c + 1);
+    inject(WRITE_ENGINE, write_word(REG_ERROR, 'h0070));
+    tick();
+
+    // The model took the error when the completion was sent, ahead of the clear, so it is given the
+    // error again now.
+    model.cfg.set_sequence_error(ERR_CPL_WINDOW, seq);
+    wait_answers(400);
+    check_sent(ERROR_ENGINE, c);
+    check_sent(WRITE_ENGINE, c + 1);
+    check_register(spare, REG_ERROR, 16'h0010, "a clear of bits 4 to 6 in the cycle of an error");
+    check_register(spare, REG_ERROR_SEQ, seq, "an error in the cycle of a clear of bits 4 to 6");
+    held = seq;
+
+    // A cycle later the error is held out, and its bit is cleared
+    seq = outside_seq(2);
+    c = cycle + 2;
+    before_cycle(c);
+    inject(ERROR_ENGINE, complete_word(seq));
+    before_cycle(c + 2);
+    inject(WRITE_ENGINE, write_word(REG_ERROR, 'h0070));
+    wait_answers(400);
+    check_sent(ERROR_ENGINE, c);
+    check_sent(WRITE_ENGINE, c + 2);
+    check_register(spare, REG_ERROR, 16'h0000, "a clear of bits 4 to 6 a cycle after an error");
+    check_register(spare, REG_ERROR_SEQ, held, "an error a cycle before a clear of bits 4 to 6");
+  endtask
+
+  // Two completions in error from two engines, and a skip with a completion, in one cycle. The
+  // reorder buffer presents the skip's number, else the lowest write port's, which here is also
+  // the lower engine's.
+  task automatic errors_in_one_cycle(int spare);
+    int c;
+    bit [15:0] low;
+    bit [15:0] high;
+    bit [15:0] skipped;
+    write_register(spare, REG_ERROR, 32'h00FF);
+    low = outside_seq(1);
+    high = outside_seq(2);
+    c = cycle + 2;
+    before_cycle(c);
+    inject(LOW_PORT_ENGINE, complete_word(low));
+    inject(HIGH_PORT_ENGINE, complete_word(high));
+    wait_answers(400);
+    check_sent(LOW_PORT_ENGINE, c);
+    check_sent(HIGH_PORT_ENGINE, c);
+    check_register(spare, REG_ERROR_SEQ, low, $sformatf("two completions in error in one cycle, engine %0d on write port 1 and engine %0d on port 2",
+                                                        LOW_PORT_ENGINE, HIGH_PORT_ENGINE));
+
+    // A later pair is held out
+    c = cycle + 2;
+    before_cycle(c);
+    inject(LOW_PORT_ENGINE, complete_word(outside_seq(1)));
+    inject(HIGH_PORT_ENGINE, complete_word(outside_seq(2)));
+    wait_answers(400);
+    check_sent(LOW_PORT_ENGINE, c);
+    check_sent(HIGH_PORT_ENGINE, c);
+    check_register(spare, REG_ERROR_SEQ, low, "two completions in error in one cycle after the first error");
+
+    // A skip goes ahead of a completion from engine 0
+    write_register(spare, REG_ERROR, 32'h00FF);
+    skipped = outside_seq(3);
+    c = cycle + 2;
+    before_cycle(c);
+    queue_skip(skipped, 0);
+    inject(0, complete_word(outside_seq(0)));
+    wait_answers(400);
+    check_skip_sent(c);
+    check_sent(0, c);
+    check_register(spare, REG_ERROR_SEQ, skipped, "a skip and a completion in error in one cycle");
+    check_register(spare, REG_ERROR, 16'h0050, "a skip and a completion in error in one cycle");
+  endtask
+
+  // An acquire of a free lock of the bank, sent in cycle start, whose lock word is read with a tail
+  // bit inverted
+  task automatic faulty_acquire(int bank, int start, output int id);
+    id = tsu_hash::lock_id(bank, random_below(LOCKS));
+    before_cycle(start);
+    arm_lock_fault(id, 22 + random_below(9));
+    inject(ACQUIRE_ENGINE, request_word(OP_ACQUIRE, ACQUIRE_THREAD, 16'(random_word()), key_for(id)));
+  endtask
+
+  task automatic release_faulty(int id);
+    inject(ACQUIRE_ENGINE, request_word(OP_RELEASE, ACQUIRE_THREAD, 16'(random_word()), key_for(id)));
+    wait_answers(400);
+  endtask
+
+  // An acquire that enters its port register in cycle c pulses its bank's err_parity pin eight edges
+  // later, and the registers take the pulse at the next edge, with a configuration access sent in
+  // cycle c + 3. Each bank's first case checks this through the error status: a read sent in cycle
+  // c + 2 must miss bit 2, and one sent in cycle c + 3 must see it.
+  task automatic parity_reports(int spare);
+    int c;
+    int id;
+    int bank;
+    int other;
+    bit [7:0] banks;
+    banks = '0;
+    for (int b = 0; b < BANKS; b++) begin
+      write_register(spare, REG_ERROR, 32'h00FF);
+      c = cycle + 3;
+      faulty_acquire(b, c, id);
+      before_cycle(c + 2);
+      inject(FIRST_READ_ENGINE, read_word(REG_ERROR));
+      before_cycle(c + 3);
+      inject(SECOND_READ_ENGINE, read_word(REG_ERROR));
+      wait_answers(400);
+      check_sent(ACQUIRE_ENGINE, c);
+      check_sent(FIRST_READ_ENGINE, c + 2);
+      check_sent(SECOND_READ_ENGINE, c + 3);
+      if (answer_tag[timed_context(FIRST_READ_ENGINE)][ERR_PARITY] !== 1'b0)
+        fail($sformatf("alignment: a status read sent two cycles after the acquire already shows bank %0d's parity report", b));
+      if (answer_tag[timed_context(SECOND_READ_ENGINE)][ERR_PARITY] !== 1'b1)
+        fail($sformatf("alignment: a status read sent three cycles after the acquire misses bank %0d's parity report", b));
+      fault_met($sformatf("bank %0d's lock word", b));
+      release_faulty(id);
+      banks[b] = 1'b1;
+      check_register(spare, REG_PARITY_BANKS, {8'h00, banks}, $sformatf("bank %0d's parity report", b));
+
+      // Its bit cleared alone
+      check_access(spare, 1, REG_PARITY_BANKS, 32'h1 << b, KIND_CFG_ACK);
+      banks[b] = 1'b0;
+      check_register(spare, REG_PARITY_BANKS, {8'h00, banks}, $sformatf("a clear of bank %0d's bit", b));
+
+      // Register 4 read a cycle before the report and in its cycle
+      c = cycle + 3;
+      faulty_acquire(b, c, id);
+      before_cycle(c + 2);
+      inject(FIRST_READ_ENGINE, read_word(REG_PARITY_BANKS));
+      before_cycle(c + 3);
+      inject(SECOND_READ_ENGINE, read_word(REG_PARITY_BANKS));
+      wait_answers(400);
+      check_sent(ACQUIRE_ENGINE, c);
+      check_sent(FIRST_READ_ENGINE, c + 2);
+      check_sent(SECOND_READ_ENGINE, c + 3);
+      check_timed_read(FIRST_READ_ENGINE, REG_PARITY_BANKS, {8'h00, banks},
+                       $sformatf("read a cycle before bank %0d's parity report", b));
+      banks[b] = 1'b1;
+      check_timed_read(SECOND_READ_ENGINE, REG_PARITY_BANKS, {8'h00, banks},
+                       $sformatf("read in the cycle of bank %0d's parity report", b));
+      fault_met($sformatf("bank %0d's lock word", b));
+      release_faulty(id);
+    end
+    check_register(spare, REG_PARITY_BANKS, 16'h00FF, "every bank's parity report");
+
+    // A clear of every bit in the cycle of a report: the report's bit stays set
+    bank = random_below(BANKS);
+    c = cycle + 3;
+    faulty_acquire(bank, c, id);
+    before_cycle(c + 3);
+    inject(WRITE_ENGINE, write_word(REG_PARITY_BANKS, 'h00FF));
+    wait_answers(400);
+    check_sent(ACQUIRE_ENGINE, c);
+    check_sent(WRITE_ENGINE, c + 3);
+    fault_met($sformatf("bank %0d's lock word", bank));
+    release_faulty(id);
+    check_register(spare, REG_PARITY_BANKS, 16'h1 << bank,
+                   $sformatf("a clear of every bit in the cycle of bank %0d's parity report", bank));
+
+    // A clear a cycle after the report takes its bit
+    other = (bank + 1 + random_below(BANKS - 1)) % BANKS;
+    c = cycle + 3;
+    faulty_acquire(other, c, id);
+    before_cycle(c + 3);
+
+    // The model takes the report now, ahead of the clear that follows it
+    model.cfg.set_parity_error(other);
+    before_cycle(c + 4);
+    inject(WRITE_ENGINE, write_word(REG_PARITY_BANKS, 32'h1 << other));
+    wait_answers(400);
+    check_sent(ACQUIRE_ENGINE, c);
+    check_sent(WRITE_ENGINE, c + 4);
+    fault_read($sformatf("bank %0d's lock word", other));
+    release_faulty(id);
+    check_register(spare, REG_PARITY_BANKS, 16'h1 << bank,
+                   $sformatf("a clear of bank %0d's bit a cycle after its parity report", other));
+  endtask
+
+  // Each register keeps its bits through the other's clear, and the answers at addresses 2 to 5
+  // and above
+  task automatic high_addresses(int spare);
+    bit [15:0] banks;
+    int addresses[6];
+    banks = model.cfg.parity_banks;
+    write_register(spare, REG_ERROR, 32'h00FF);
+    check_register(spare, REG_PARITY_BANKS, banks, "a clear of the error status");
+    window_error(ERROR_ENGINE, outside_seq(random_below(4)));
+    check_access(spare, 1, REG_PARITY_BANKS, 32'hFFFF, KIND_CFG_ACK);
+    check_register(spare, REG_PARITY_BANKS, 16'h0000, "a clear of every bit");
+    check_register(spare, REG_ERROR, 16'h0010, "a clear of register 4");
+
+    check_access(spare, 0, REG_PARITY_BANKS, 0, KIND_CFG_DATA);
+    check_access(spare, 1, REG_PARITY_BANKS, 0, KIND_CFG_ACK);
+    check_access(spare, 1, REG_BANK_STATUS, 0, KIND_ERROR);
+    check_access(spare, 1, REG_ERROR_SEQ, 0, KIND_ERROR);
+    addresses = '{5, 6, 7, 12, 132, 255};
+    foreach (addresses[i]) begin
+      check_access(spare, 0, addresses[i], 0, KIND_ERROR);
+      check_access(spare, 1, addresses[i], 0, KIND_ERROR);
+    end
+  endtask
+
+  // Registers 3 and 4 hold values when a reset meets traffic
+  task automatic reset_in_traffic(int spare);
+    int id;
+    int ctx;
+    bit [15:0] seq;
+    write_register(spare, REG_ERROR, 32'h00FF);
+    seq = outside_seq(random_below(4));
+    window_error(ERROR_ENGINE, seq);
+    ctx = context_of(ACQUIRE_ENGINE, ACQUIRE_THREAD);
+    id = tsu_hash::lock_id(random_below(BANKS), random_below(LOCKS));
+    arm_lock_fault(id, 22 + random_below(9));
+    acquire_alone(ctx, key_for(id));
+    fault_met("the lock word before the reset");
+    release_lock(ctx, key_for(id));
+    check_register(spare, REG_ERROR_SEQ, seq, "first error before the reset");
+    check_register(spare, REG_PARITY_BANKS, 16'h1 << (id / LOCKS), "parity report before the reset");
+
+    dispatch_next = model.rob.head;
+    traffic = TRAFFIC_MIXED;
+    skip_percent = 5;
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    take_percent = 80;
+    dispatch_on = 1;
+    settle(400 + random_below(800));
+    traffic_defaults();
+    apply_reset(RESET_STAGES + 1 + random_below(4));
+    wait_credits();
+    check_register(spare, REG_ERROR_SEQ, 16'h0000, "after a reset in mid-traffic");
+    check_register(spare, REG_PARITY_BANKS, 16'h0000, "after a reset in mid-traffic");
+    check_register(spare, REG_ERROR, 16'h0000, "after a reset in mid-traffic");
+
+    // The first error after the reset is taken
+    seq = outside_seq(random_below(4));
+    window_error(ERROR_ENGINE, seq);
+    check_register(spare, REG_ERROR_SEQ, seq, "first error after a reset");
+    window_error(ERROR_ENGINE, outside_seq(random_below(4)));
+    check_register(spare, REG_ERROR_SEQ, seq, "second error after a reset");
+  endtask
+
+  task automatic test_error_capture();
+    int spare;
+    power_up(8);
+    spare = context_of(0, 30);
+    for (int e = 0; e < ENGINES; e++)
+      own_check[timed_context(e)] = 1;
+    check_register(spare, REG_ERROR_SEQ, 16'h0000, "after reset");
+    check_register(spare, REG_PARITY_BANKS, 16'h0000, "after reset");
+    wait_init(spare);
+
+    first_error_held(spare);
+    read_in_error_cycle(spare);
+    clear_meets_error(spare);
+    errors_in_one_cycle(spare);
+    parity_reports(spare);
+    high_addresses(spare);
+    reset_in_traffic(spare);
+    drain_and_finish();
+  endtask
+
+  //--------------------------------------------------------------------------
 
   initial begin : main
     rst_n = 1'b0;
@@ -2705,6 +3257,9 @@
     probe_armed = 0;
     credit_round_trip = -1;
     cycle_limit = 200000;
+    fault_bank = 0;
+    foreach (own_check[c])
+      own_check[c] = 0;
     traffic_defaults();
     reset_bench();
 
@@ -2728,6 +3283,7 @@
       "backpressure": test_backpressure();
       "nested": test_nested();
       "answers": test_answers();
+      "error_capture": test_error_capture();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
