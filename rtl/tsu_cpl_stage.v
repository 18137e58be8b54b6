// Completion and configuration staging
//
// Every engine's completion lane fills a FIFO of C entries, which the engine's completion-class
// credits keep from overflowing. Each cycle the FIFO heads compete for the reorder buffer's four
// write ports, selected by sequence number bits 1 to 0, with the lowest engine first on each port,
// and for the configuration registers, in round-robin order. The winners are registered here as the
// inputs of the reorder buffer's check stage and of the configuration registers.
//
// A write of the sequence base waits BASE_WAIT cycles in the configuration output registers before
// it is offered, and no other access is taken meanwhile. A completion needs three lane registers to
// cross the die, so the registers see it only that late. With the wait, a completion that entered
// its port register up to the cycle in which the write would have been offered without the wait is
// in the last lane register or further on when cfg_busy is registered for the write. The reorder
// buffer counts skips from the same cycle on (BASE_WAIT stages into its skip delay).

module tsu_cpl_stage #(
  parameter BASE_WAIT = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  // Completion lanes
  // A lane holds {type 2, thread 5, seq 16, payload 48}, with type 0 for a completion, 1 for a
  // configuration write and 2 for a configuration read.
  input  wire [15:0]      lane_valid,
  input  wire [16*71-1:0] lane_data,

  // Completion credits
  output reg  [15:0]      cpl_done,

  // Reorder buffer write ports
  output reg  [3:0]       rob_write_valid,
  output wire [4*16-1:0]  rob_write_seq,
  output wire [4*48-1:0]  rob_write_desc,

  // Configuration access
  output reg              cfg_valid,
  output reg  [3:0]       cfg_engine,
  output reg  [4:0]       cfg_thread,
  output reg  [15:0]      cfg_seq,
  output reg              cfg_write,
  output reg  [7:0]       cfg_address,
  output reg  [15:0]      cfg_data,
  output reg              cfg_busy
);

  // The sizes of both levels are included whole.
  /* verilator lint_off UNUSEDPARAM */
  `include "tsu_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam COUNT_BITS = $clog2(CPL_CREDITS + 1);

  wire [16*71-1:0] head;
  wire [15:0]      head_valid;
  wire [15:0]      stored_completion;
  wire [15:0]      pop;
  wire [15:0]      completion_win;

  // Staging FIFOs
  genvar engine;
  generate
    for (engine = 0; engine < 16; engine = engine + 1) begin : g_engine
      reg  [COUNT_BITS-1:0] completions;
      wire                  push_completion = lane_valid[engine] &
                                              (lane_data[71*engine+69 +: 2] == 2'd0);

      tsu_head_fifo #(
        .WIDTH (71),
        .DEPTH (CPL_CREDITS)
      ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (lane_valid[engine]),
        .push_data  (lane_data[71*engine +: 71]),
        .pop        (pop[engine]),
        .head_valid (head_valid[engine]),
        .head_data  (head[71*engine +: 71])
      );

      // Completions held, for the sequence base check
      always @(posedge clk) begin
        if (!rst_n) begin
          completions <= {COUNT_BITS{1'b0}};
        end else if (push_completion & ~completion_win[engine]) begin
          completions <= completions + 1'b1;
        end else if (completion_win[engine] & ~push_completion) begin
          completions <= completions - 1'b1;
        end
      end

      assign stored_completion[engine] = (completions != {COUNT_BITS{1'b0}});
    end
  endgenerate

  // Reorder buffer ports, lowest engine first
  wire [4*16-1:0] port_win;
  wire [3:0]      port_taken;
  reg  [4*64-1:0] port_entry;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      localparam [1:0] PORT = port;
      wire [15:0] candidate;

      for (engine = 0; engine < 16; engine = engine + 1) begin : g_candidate
        assign candidate[engine] = head_valid[engine] & (head[71*engine+69 +: 2] == 2'd0) &
                                   (head[71*engine+48 +: 2] == PORT);
      end

      assign port_win[16*port +: 16] = candidate & (~candidate + 16'd1);
      assign port_taken[port] = (candidate != 16'd0);
    end
  endgenerate

  integer select;
  integer source;

  always @(*) begin
    port_entry = {4*64{1'b0}};
    for (select = 0; select < 4; select = select + 1) begin
      for (source = 0; source < 16; source = source + 1) begin
        port_entry[64*select +: 64] = port_entry[64*select +: 64] |
                                      ({64{port_win[16*select + source]}} & head[71*source +: 64]);
      end
    end
  end

  // Configuration, round robin, held while a write of the sequence base waits
  localparam WAIT_BITS = $clog2(BASE_WAIT + 1);
  localparam [WAIT_BITS-1:0] WAIT_START = BASE_WAIT;

  reg  [WAIT_BITS-1:0] base_wait;
  wire                 base_waiting = (base_wait != {WAIT_BITS{1'b0}});
  wire                 base_ready = (base_wait == {{(WAIT_BITS-1){1'b0}}, 1'b1});
  wire [15:0] cfg_candidate;
  wire [15:0] cfg_win;
  wire        cfg_taken = (cfg_candidate != 16'd0);
  reg  [70:0] cfg_entry;
  reg  [3:0]  cfg_source;

  generate
    for (engine = 0; engine < 16; engine = engine + 1) begin : g_cfg_candidate
      assign cfg_candidate[engine] = head_valid[engine] & (head[71*engine+69 +: 2] != 2'd0) &
                                     ~base_waiting;
    end
  endgenerate

  tsu_rr_arbiter #(
    .WIDTH (16)
  ) u_cfg_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (cfg_candidate),
    .advance (cfg_taken),
    .grant   (cfg_win)
  );

  always @(*) begin
    cfg_entry = {71{1'b0}};
    cfg_source = 4'd0;
    for (source = 0; source < 16; source = source + 1) begin
      cfg_entry = cfg_entry | ({71{cfg_win[source]}} & head[71*source +: 71]);
      cfg_source = cfg_source | ({4{cfg_win[source]}} & source[3:0]);
    end
  end

  assign completion_win = port_win[15:0] | port_win[31:16] | port_win[47:32] | port_win[63:48];

  assign pop = completion_win | cfg_win;

  // A write of the sequence base: type 1, address 0
  wire cfg_base_write = (cfg_entry[70:69] == 2'd1) & (cfg_entry[39:32] == 8'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      base_wait <= {WAIT_BITS{1'b0}};
    end else if (cfg_taken & cfg_base_write) begin
      base_wait <= WAIT_START;
    end else if (base_waiting) begin
      base_wait <= base_wait - 1'b1;
    end
  end

  // A completion is on its way while it is in the last lane register, staged, or in the reorder
  // buffer's check stage.
  wire [15:0] lane_completion;

  generate
    for (engine = 0; engine < 16; engine = engine + 1) begin : g_lane_completion
      assign lane_completion[engine] = lane_valid[engine] & (lane_data[71*engine+69 +: 2] == 2'd0);
    end
  endgenerate

  wire completion_busy = (lane_completion != 16'd0) | (stored_completion != 16'd0) |
                         (rob_write_valid != 4'd0);

  // Output registers
  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_done <= 16'd0;
      rob_write_valid <= 4'd0;
      cfg_valid <= 1'b0;
    end else begin
      cpl_done <= completion_win;
      rob_write_valid <= port_taken;
      cfg_valid <= (cfg_taken & ~cfg_base_write) | base_ready;
    end
  end

  generate
    for (port = 0; port < 4; port = port + 1) begin : g_write
      wire       write_clk;
      reg [63:0] write_entry;

      tsu_icg u_icg (
        .clk         (clk),
        .enable      (port_taken[port]),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always @(posedge write_clk) begin
        write_entry <= port_entry[64*port +: 64];
      end

      assign rob_write_seq[16*port +: 16] = write_entry[63:48];
      assign rob_write_desc[48*port +: 48] = write_entry[47:0];
    end
  endgenerate

  wire cfg_clk;

  tsu_icg u_cfg_icg (
    .clk         (clk),
    .enable      (cfg_taken),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    cfg_engine <= cfg_source;
    cfg_thread <= cfg_entry[68:64];
    cfg_seq <= cfg_entry[63:48];
    cfg_write <= cfg_entry[69];
    cfg_address <= cfg_entry[39:32];
    cfg_data <= cfg_entry[15:0];
  end

  // Registered every cycle, so that a waiting write of the sequence base reads the cycle before its
  // own
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= completion_busy;
    end
  end

endmodule
