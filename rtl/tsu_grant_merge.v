// Grant merge of one end of the spine
//
// Each bank's grants for this end land in an ingress FIFO of MERGE_DEPTH entries, and the bank holds
// one credit for each entry. Configuration answers land in a FIFO of C entries per engine. Per
// engine, a round-robin arbiter picks among the bank FIFO heads addressed to it, its configuration
// answer and its port's rejection, and loads the engine's grant port register whenever the engine
// has a grant credit. Each freed bank entry returns one credit to its bank in the next cycle.

module tsu_grant_merge (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,

  // Banks
  input  wire [7:0]      bank_valid,
  input  wire [8*28-1:0] bank_data,
  output wire [7:0]      bank_credit,

  // Configuration answers {engine, grant word}
  input  wire            answer_valid,
  input  wire [2:0]      answer_engine,
  input  wire [23:0]     answer_word,

  // Engine ports
  input  wire [7:0]      reject_valid,
  input  wire [8*24-1:0] reject_word,
  input  wire [7:0]      gnt_ready,
  output wire [7:0]      gnt_load,
  output wire [8*24-1:0] gnt_word,
  output wire [7:0]      gnt_from_config,
  output wire [7:0]      gnt_from_reject
);

  // The sizes of both levels are included whole.
  /* verilator lint_off UNUSEDPARAM */
  `include "tsu_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam SOURCES = 10;

  // Choices by engine (banks 0 to 7, answer, rejection)
  wire [8*SOURCES-1:0] choice;
  wire [7:0]           take;
  wire [7:0]           bank_head_valid;
  wire [8*27-1:0]      bank_head;
  wire [7:0]           answer_head_valid;
  wire [8*24-1:0]      answer_head;

  // Bank ingress FIFOs {engine 3, grant word 24}
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      reg  credit;
      wire pop = choice[SOURCES*0 + bank] & take[0] |
                 choice[SOURCES*1 + bank] & take[1] |
                 choice[SOURCES*2 + bank] & take[2] |
                 choice[SOURCES*3 + bank] & take[3] |
                 choice[SOURCES*4 + bank] & take[4] |
                 choice[SOURCES*5 + bank] & take[5] |
                 choice[SOURCES*6 + bank] & take[6] |
                 choice[SOURCES*7 + bank] & take[7];

      // The engine's upper bit names the end, which the bank has already chosen.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [27:0] grant = bank_data[28*bank +: 28];
      /* verilator lint_on UNUSEDSIGNAL */

      tsu_head_fifo #(
        .WIDTH (27),
        .DEPTH (MERGE_DEPTH)
      ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (bank_valid[bank]),
        .push_data  (grant[26:0]),
        .pop        (pop),
        .head_valid (bank_head_valid[bank]),
        .head_data  (bank_head[27*bank +: 27])
      );

      always @(posedge clk) begin
        if (!rst_n) begin
          credit <= 1'b0;
        end else begin
          credit <= pop;
        end
      end

      assign bank_credit[bank] = credit;
    end
  endgenerate

  // Engines
  genvar engine;
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : g_engine
      localparam [2:0] SELF = engine;

      // Configuration answer FIFO
      tsu_head_fifo #(
        .WIDTH (24),
        .DEPTH (CPL_CREDITS)
      ) u_answer_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (answer_valid & (answer_engine == SELF)),
        .push_data  (answer_word),
        .pop        (take[engine] & choice[SOURCES*engine + 8]),
        .head_valid (answer_head_valid[engine]),
        .head_data  (answer_head[24*engine +: 24])
      );

      // Requests and arbiter
      wire [SOURCES-1:0] request;
      wire [SOURCES-1:0] grant;

      genvar source;
      for (source = 0; source < 8; source = source + 1) begin : g_request
        assign request[source] = bank_head_valid[source] & (bank_head[27*source+24 +: 3] == SELF);
      end

      assign request[8] = answer_head_valid[engine];
      assign request[9] = reject_valid[engine];

      tsu_rr_arbiter #(
        .WIDTH (SOURCES)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (take[engine]),
        .grant   (grant)
      );

      assign take[engine] = gnt_ready[engine] & (request != {SOURCES{1'b0}});
      assign choice[SOURCES*engine +: SOURCES] = grant;

      // Grant word
      reg [23:0] word;
      integer index;

      always @(*) begin
        word = {24{1'b0}};
        for (index = 0; index < 8; index = index + 1) begin
          word = word | ({24{grant[index]}} & bank_head[27*index +: 24]);
        end
        word = word | ({24{grant[8]}} & answer_head[24*engine +: 24]);
        word = word | ({24{grant[9]}} & reject_word[24*engine +: 24]);
      end

      assign gnt_load[engine] = take[engine];
      assign gnt_word[24*engine +: 24] = word;
      assign gnt_from_config[engine] = grant[8];
      assign gnt_from_reject[engine] = grant[9];
    end
  endgenerate

endmodule
