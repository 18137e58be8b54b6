// tsu_tb with the acquire-to-grant latency of each bank, taken at the top's ports

module tsu_tb_probe;

  import tsu_ref_pkg::*;

  tsu_tb bench ();

  // Acquires waiting for their answer, by context
  typedef struct {
    int cycle;
    int bank;
    bit [15:0] tag;
  } pending_t;

  pending_t pending[CONTEXTS][$];
  int cycle = 0;
  int samples[BANKS];
  int latency_min[BANKS];
  int latency_max[BANKS];
  int engines_seen[BANKS];
  int unmatched = 0;

  initial
    for (int b = 0; b < BANKS; b++) begin
      samples[b] = 0;
      latency_min[b] = 1 << 30;
      latency_max[b] = -1;
      engines_seen[b] = 0;
    end

  // Requests enter the port register at the rising edge, with the inputs
  // that the bench set at the falling edge before it.
  always @(posedge bench.clk) begin
    tsu_request_t request;
    cycle++;
    if (bench.rst_n === 1'b1)
      for (int e = 0; e < ENGINES; e++)
        if (bench.eng_req_valid[e] === 1'b1) begin
          pending_t entry;
          request = bench.eng_req_data[96*e +: 96];
          if (request.opcode != OP_ACQUIRE || tsu_hash::malformed(request))
            continue;
          entry.cycle = cycle;
          entry.bank = tsu_hash::bank(request.key);
          entry.tag = request.seq;
          pending[tsu_hash::context_id(e, int'(request.thread))].push_back(entry);
        end
  end

  // Answers leave the grant port register after the rising edge, so they
  // are read at the falling edge, still counted in that edge's cycle.
  always @(negedge bench.clk) begin
    tsu_grant_t word;
    int context_index;
    int found;
    int latency;
    int bank;
    if (bench.rst_n !== 1'b1) begin
      foreach (pending[c])
        pending[c].delete();
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (bench.eng_gnt_valid[e] !== 1'b1)
          continue;
        word = bench.eng_gnt_data[24*e +: 24];
        if (word.kind != KIND_GRANT && word.kind != KIND_ERROR)
          continue;
        context_index = tsu_hash::context_id(e, int'(word.thread));
        found = -1;
        foreach (pending[context_index][i])
          if (found < 0 && pending[context_index][i].tag == word.tag)
            found = i;
        if (found < 0) begin
          unmatched++;
          continue;
        end
        latency = cycle - pending[context_index][found].cycle;
        bank = pending[context_index][found].bank;
        pending[context_index].delete(found);
        if (word.kind != KIND_GRANT)
          continue;
        samples[bank]++;
        engines_seen[bank] |= 1 << e;
        if (latency < latency_min[bank])
          latency_min[bank] = latency;
        if (latency > latency_max[bank])
          latency_max[bank] = latency;
      end
    end
  end

  final begin
    for (int b = 0; b < BANKS; b++)
      $display("PROBE latency bank %0d grants %0d engines %0d min %0d max %0d", b, samples[b],
               $countones(engines_seen[b]), latency_min[b], latency_max[b]);
    $display("PROBE unmatched answers %0d", unmatched);
  end

endmodule
