// Lock bank
//
// Requests from the spine are registered at the pins and wait in one queue per engine. The arbiter
// issues one queue head a cycle into the lock pipeline, which answers with a grant or an error three
// cycles later, and each grant leaves through the FIFO of its engine's end against that end's credits.
// Issue waits while the lock table is cleared after reset and while a grant FIFO could overflow.

module tsu_bank (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [15:0]      req_valid,
  input  wire [16*33-1:0] req_data,
  output reg  [15:0]      req_deq,
  output wire             gnt_n_valid,
  output wire [27:0]      gnt_n_data,
  input  wire             gnt_n_credit,
  output wire             gnt_s_valid,
  output wire [27:0]      gnt_s_data,
  input  wire             gnt_s_credit,
  output wire             init_done,
  output wire             err_release,
  output wire             err_invalid,
  output wire             err_parity,
  input  wire             scan_en,
  // The chains are stitched after placement, and test mode needs nothing more in the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire             test_mode,
  input  wire [1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]       scan_out
);

  // The sizing header is included whole.
  /* verilator lint_off UNUSEDPARAM */
  `include "tsu_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  // Reset
  wire reset_n;

  tsu_reset_pipe #(
    .STAGES (BANK_RESET_STAGES)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // Input registers and queues
  reg  [15:0]      valid_in;
  wire [15:0]      head_valid;
  wire [16*33-1:0] head_data;
  wire [15:0]      dequeue;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_in <= 16'd0;
    end else begin
      valid_in <= req_valid;
    end
  end

  genvar engine;
  generate
    for (engine = 0; engine < 16; engine = engine + 1) begin : g_engine
      wire       lane_clk;
      reg [32:0] lane;

      tsu_icg u_lane_icg (
        .clk         (clk),
        .enable      (req_valid[engine]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        lane <= req_data[33*engine +: 33];
      end

      tsu_bank_queue u_queue (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .write_valid (valid_in[engine]),
        .write_data  (lane),
        .read        (dequeue[engine]),
        .head_valid  (head_valid[engine]),
        .head_data   (head_data[33*engine +: 33])
      );
    end
  endgenerate

  // Issue
  wire        room_north;
  wire        room_south;
  wire        issue_valid;
  wire [3:0]  issue_engine;
  wire [32:0] issue_request;

  tsu_bank_arb u_arb (
    .clk           (clk),
    .rst_n         (reset_n),
    .enable        (init_done & room_north & room_south),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .dequeue       (dequeue),
    .issue_valid   (issue_valid),
    .issue_engine  (issue_engine),
    .issue_request (issue_request)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      req_deq <= 16'd0;
    end else begin
      req_deq <= dequeue;
    end
  end

  // Lock pipeline
  wire [1:0]  reserved_north;
  wire [1:0]  reserved_south;
  wire        grant_north;
  wire        grant_south;
  wire [25:0] grant_data;

  tsu_lock_pipe u_lock_pipe (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_engine   (issue_engine),
    .issue_request  (issue_request),
    .reserved_north (reserved_north),
    .reserved_south (reserved_south),
    .grant_north    (grant_north),
    .grant_south    (grant_south),
    .grant_data     (grant_data),
    .init_done      (init_done),
    .err_release    (err_release),
    .err_invalid    (err_invalid),
    .err_parity     (err_parity)
  );

  // Grant FIFOs
  tsu_grant_fifo u_grant_north (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .write_valid (grant_north),
    .write_data  (grant_data),
    .reserved    (reserved_north),
    .room        (room_north),
    .credit      (gnt_n_credit),
    .gnt_valid   (gnt_n_valid),
    .gnt_data    (gnt_n_data)
  );

  tsu_grant_fifo u_grant_south (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .write_valid (grant_south),
    .write_data  (grant_data),
    .reserved    (reserved_south),
    .room        (room_south),
    .credit      (gnt_s_credit),
    .gnt_valid   (gnt_s_valid),
    .gnt_data    (gnt_s_data)
  );

  assign scan_out = 2'b00;

endmodule
