// Uncontended acquire to grant on every request lane of one bank, at its ports

module tsu_bank_latency_tb;

  import tsu_ref_pkg::*;

  // The interface gives the grant five edges after the edge that samples
  // the request. The req_deq edge is only reported.
  localparam int GRANT_EDGES = 5;
  localparam int ROUNDS = 4;
  localparam int ANSWER_WAIT = 40;
  localparam int INIT_WAIT = 400;

  real period_ns;
  logic clk = 1'b0;

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  // Bank ports
  logic rst_n = 1'b0;
  logic [15:0] req_valid = '0;
  logic [16*33-1:0] req_data = '0;
  logic gnt_n_credit = 1'b0;
  logic gnt_s_credit = 1'b0;
  wire [15:0] req_deq;
  wire gnt_n_valid;
  wire [27:0] gnt_n_data;
  wire gnt_s_valid;
  wire [27:0] gnt_s_data;
  wire init_done;
  wire err_release;
  wire err_invalid;
  wire err_parity;
  wire [1:0] scan_out;

  tsu_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_deq      (req_deq),
    .gnt_n_valid  (gnt_n_valid),
    .gnt_n_data   (gnt_n_data),
    .gnt_n_credit (gnt_n_credit),
    .gnt_s_valid  (gnt_s_valid),
    .gnt_s_data   (gnt_s_data),
    .gnt_s_credit (gnt_s_credit),
    .init_done    (init_done),
    .err_release  (err_release),
    .err_invalid  (err_invalid),
    .err_parity   (err_parity),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  int edge_count = 0;
  int errors = 0;
  bit checking = 0;

  // Operation in flight
  int sample_edge;
  int lane_engine;
  bit expect_grant;
  tsu_bank_grant_t expected;
  int deq_edge;
  int grant_edge;

  // Figures by engine
  int samples[ENGINES];
  int latency_min[ENGINES];
  int latency_max[ENGINES];
  int deq_min[ENGINES];
  int deq_max[ENGINES];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  always @(posedge clk)
    edge_count++;

  // Outputs are read at the falling edge and counted in the edge before it.
  // Every grant frees its ingress entry at once.
  always @(negedge clk) begin
    gnt_n_credit <= gnt_n_valid === 1'b1;
    gnt_s_credit <= gnt_s_valid === 1'b1;
    if (checking) begin
      if ($isunknown({req_deq, gnt_n_valid, gnt_s_valid, init_done, err_release, err_invalid,
                      err_parity}))
        fail("control output unknown");
      if (err_release || err_invalid || err_parity)
        fail($sformatf("error pulse %b%b%b with no error sent", err_release, err_invalid,
                       err_parity));
      if (req_deq != 0) begin
        if (req_deq != 16'(1 << lane_engine) || deq_edge >= 0)
          fail($sformatf("req_deq %b, one pulse of engine %0d expected", req_deq, lane_engine));
        else
          deq_edge = edge_count;
      end
      if (gnt_n_valid)
        take_grant(1'b1, gnt_n_data);
      if (gnt_s_valid)
        take_grant(1'b0, gnt_s_data);
    end
  end

  function automatic void take_grant(bit north, logic [27:0] data);
    if (!expect_grant || grant_edge >= 0) begin
      fail($sformatf("%s grant %h with none owed", north ? "north" : "south", data));
      return;
    end
    if (north != tsu_hash::is_north(lane_engine))
      fail($sformatf("grant of engine %0d at the %s end", lane_engine, north ? "north" : "south"));
    if (data !== 28'(expected))
      fail($sformatf("grant %h, expected %h", data, 28'(expected)));
    grant_edge = edge_count;
  endfunction

  task automatic send(int engine, bit [1:0] op, int thread, int lock, bit [15:0] tag);
    tsu_lane_t lane;
    @(negedge clk);
    lane.op = op;
    lane.thread = 5'(thread);
    lane.lock = 10'(lock);
    lane.tag = tag;
    for (int i = 0; i < 17; i++)
      req_data[32*i +: 32] = $urandom();
    req_data[33*engine +: 33] = lane;
    req_valid = 16'(1 << engine);
    lane_engine = engine;
    sample_edge = edge_count + 1;
    deq_edge = -1;
    grant_edge = -1;
    expect_grant = op == LANE_ACQUIRE;
    expected.engine = 4'(engine);
    expected.kind = KIND_GRANT;
    expected.thread = 5'(thread);
    expected.tag = tag;
    @(negedge clk);
    req_valid = '0;
  endtask

  // Waits out the answer, or a quiet spell after a release
  task automatic finish_operation();
    repeat (ANSWER_WAIT)
      @(negedge clk);
    if (deq_edge < 0)
      fail($sformatf("no req_deq for engine %0d", lane_engine));
    if (expect_grant && grant_edge < 0)
      fail($sformatf("no grant for engine %0d in %0d cycles", lane_engine, ANSWER_WAIT));
  endtask

  task automatic acquire_and_release(int engine, int thread, int lock);
    int latency;
    int dequeue;
    send(engine, LANE_ACQUIRE, thread, lock, 16'($urandom()));
    finish_operation();
    if (grant_edge >= 0 && deq_edge >= 0) begin
      latency = grant_edge - sample_edge;
      dequeue = deq_edge - sample_edge;
      samples[engine]++;
      if (latency < latency_min[engine])
        latency_min[engine] = latency;
      if (latency > latency_max[engine])
        latency_max[engine] = latency;
      if (dequeue < deq_min[engine])
        deq_min[engine] = dequeue;
      if (dequeue > deq_max[engine])
        deq_max[engine] = dequeue;
      if (latency != GRANT_EDGES)
        fail($sformatf("engine %0d: grant %0d edges after sampling, the interface gives %0d", engine,
                       latency, GRANT_EDGES));
    end
    send(engine, LANE_RELEASE, thread, lock, 16'($urandom()));
    finish_operation();
  endtask

  initial begin
    int seed;
    int waited;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (samples[e]) begin
      samples[e] = 0;
      latency_min[e] = 1 << 30;
      latency_max[e] = -1;
      deq_min[e] = 1 << 30;
      deq_max[e] = -1;
    end

    repeat (BANK_RESET_STAGES + 3)
      @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (init_done !== 1'b1 && waited < INIT_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (init_done !== 1'b1)
      fail($sformatf("init_done still low %0d cycles after reset", INIT_WAIT));
    checking = 1;

    // A fresh thread and lock for every acquire, so none of them waits
    for (int round = 0; round < ROUNDS; round++)
      for (int e = 0; e < ENGINES; e++)
        acquire_and_release(e, (7 * e + 9 * round) % THREADS, (61 * e + 257 * round + 5) % LOCKS);

    for (int e = 0; e < ENGINES; e++)
      $display("PROBE latency engine %0d end %s acquires %0d min %0d max %0d dequeue %0d to %0d", e,
               tsu_hash::is_north(e) ? "north" : "south", samples[e], latency_min[e],
               latency_max[e], deq_min[e], deq_max[e]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
