// Arugula-TSU top
//
// Each engine port checks its requests and sends lock requests, hashed at the spine's end, down the
// spine to all eight banks with a private valid per bank. Completions and configuration accesses
// travel three lane registers to the completion stage at the south end, beside the reorder buffer
// and the configuration registers. Grants come back from the banks to the grant merge at the
// engine's end of the spine, which also carries configuration answers and the ports' rejections.

module tsu_top (
  input  wire             clk,
  input  wire             rst_n,

  // Engines
  input  wire [15:0]      eng_req_valid,
  input  wire [16*96-1:0] eng_req_data,
  output wire [15:0]      eng_lock_credit,
  output wire [15:0]      eng_cpl_credit,
  output wire [15:0]      eng_gnt_valid,
  output wire [16*24-1:0] eng_gnt_data,
  input  wire [15:0]      eng_gnt_credit,

  // Traffic manager
  output wire             tm_valid,
  output wire [63:0]      tm_data,
  input  wire             tm_ready,

  // Dispatcher
  input  wire             dsp_skip_valid,
  input  wire [15:0]      dsp_skip_seq,
  output wire             dsp_skip_ready,
  output wire             dsp_retire_valid,
  output wire [15:0]      dsp_retire_seq,

  // Test
  input  wire             test_mode,
  input  wire             scan_en,
  input  wire [15:0]      scan_in,
  output wire [15:0]      scan_out
);

  // The sizes of both levels are included whole.
  /* verilator lint_off UNUSEDPARAM */
  `include "tsu_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  // The pin register is the first of the RESET_STAGES. A bank gets one more and adds its own, and
  // every region of the top gets the rest, so all of them leave reset on the same edge.
  localparam BANK_FEED_STAGES = RESET_STAGES - BANK_RESET_STAGES - 1;
  localparam REGION_STAGES = RESET_STAGES - 1;

  // Reset pipeline
  wire       pin_reset_n;
  wire       north_reset_n;
  wire       spine_reset_n;
  wire       south_reset_n;
  wire [7:0] bank_reset_n;

  tsu_reset_pipe #(
    .STAGES (1)
  ) u_reset_pin (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (pin_reset_n)
  );

  tsu_reset_pipe #(
    .STAGES (REGION_STAGES)
  ) u_reset_north (
    .clk       (clk),
    .rst_n_in  (pin_reset_n),
    .rst_n_out (north_reset_n)
  );

  tsu_reset_pipe #(
    .STAGES (REGION_STAGES)
  ) u_reset_spine (
    .clk       (clk),
    .rst_n_in  (pin_reset_n),
    .rst_n_out (spine_reset_n)
  );

  tsu_reset_pipe #(
    .STAGES (REGION_STAGES)
  ) u_reset_south (
    .clk       (clk),
    .rst_n_in  (pin_reset_n),
    .rst_n_out (south_reset_n)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank_reset
      tsu_reset_pipe #(
        .STAGES (BANK_FEED_STAGES)
      ) u_stage (
        .clk       (clk),
        .rst_n_in  (pin_reset_n),
        .rst_n_out (bank_reset_n[bank])
      );
    end
  endgenerate

  // Spine and bank signals
  wire [16*33-1:0] lanes;
  wire [16*8-1:0]  engine_bank_valid;
  wire [8*16-1:0]  bank_req_valid;
  wire [8*16-1:0]  bank_req_deq;
  wire [7:0]       gnt_n_valid;
  wire [8*28-1:0]  gnt_n_data;
  wire [7:0]       gnt_n_credit;
  wire [7:0]       gnt_s_valid;
  wire [8*28-1:0]  gnt_s_data;
  wire [7:0]       gnt_s_credit;
  wire [7:0]       bank_init_done;
  wire [7:0]       bank_err_release;
  wire [7:0]       bank_err_invalid;
  wire [7:0]       bank_err_parity;

  // Engine side signals
  wire [15:0]      cpl_lane_valid;
  wire [16*71-1:0] cpl_lane_data;
  wire [15:0]      cpl_done;
  wire [15:0]      engine_cpl_done;
  wire [15:0]      gnt_ready;
  wire [15:0]      gnt_load;
  wire [16*24-1:0] gnt_word;
  wire [15:0]      gnt_from_config;
  wire [15:0]      gnt_from_reject;
  wire [15:0]      reject_valid;
  wire [16*24-1:0] reject_word;
  wire [15:0]      err_malformed;
  wire [15:0]      err_second;

  // Engines
  genvar engine;
  generate
    for (engine = 0; engine < 16; engine = engine + 1) begin : g_engine
      localparam NORTH = (engine < 8);
      wire        end_reset_n = NORTH ? north_reset_n : south_reset_n;
      wire        lane_reset_n = NORTH ? spine_reset_n : south_reset_n;
      wire        lock_valid;
      wire        lock_release;
      wire        cpl_valid;
      wire [1:0]  cpl_type;
      wire [4:0]  thread;
      wire [15:0] seq;
      wire [47:0] payload;
      wire [7:0]  deq_in;
      wire [7:0]  deq;

      tsu_eng_port u_port (
        .clk             (clk),
        .rst_n           (end_reset_n),
        .scan_en         (scan_en),
        .eng_req_valid   (eng_req_valid[engine]),
        .eng_req_data    (eng_req_data[96*engine +: 96]),
        .eng_lock_credit (eng_lock_credit[engine]),
        .eng_cpl_credit  (eng_cpl_credit[engine]),
        .eng_gnt_valid   (eng_gnt_valid[engine]),
        .eng_gnt_data    (eng_gnt_data[24*engine +: 24]),
        .eng_gnt_credit  (eng_gnt_credit[engine]),
        .lock_valid      (lock_valid),
        .lock_release    (lock_release),
        .cpl_valid       (cpl_valid),
        .cpl_type        (cpl_type),
        .lane_thread     (thread),
        .lane_seq        (seq),
        .lane_payload    (payload),
        .bank_deq        (deq),
        .cpl_done        (engine_cpl_done[engine]),
        .gnt_ready       (gnt_ready[engine]),
        .gnt_load        (gnt_load[engine]),
        .gnt_word        (gnt_word[24*engine +: 24]),
        .gnt_from_config (gnt_from_config[engine]),
        .gnt_from_reject (gnt_from_reject[engine]),
        .reject_valid    (reject_valid[engine]),
        .reject_word     (reject_word[24*engine +: 24]),
        .err_malformed   (err_malformed[engine]),
        .err_second      (err_second[engine])
      );

      // Lock lane, at the spine's end
      tsu_key_hash u_key_hash (
        .clk        (clk),
        .rst_n      (end_reset_n),
        .scan_en    (scan_en),
        .in_valid   (lock_valid),
        .in_release (lock_release),
        .in_thread  (thread),
        .in_tag     (seq),
        .in_key     (payload),
        .bank_valid (engine_bank_valid[8*engine +: 8]),
        .lane       (lanes[33*engine +: 33])
      );

      for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
        assign bank_req_valid[16*bank + engine] = engine_bank_valid[8*engine + bank];
        assign deq_in[bank] = bank_req_deq[16*bank + engine];
      end

      // Dequeue pulses, registered at the spine's end after their crossing
      tsu_pulse_reg #(
        .WIDTH (8)
      ) u_deq (
        .clk       (clk),
        .rst_n     (end_reset_n),
        .in_pulse  (deq_in),
        .out_pulse (deq)
      );

      // Completion lane
      // We give the south lanes the north lanes' three registers too. Every engine's completions then
      // reach the staging FIFOs the same number of cycles after their port register, which keeps the
      // order of completions sent in one cycle.
      wire        lane_1_valid;
      wire [70:0] lane_1_data;
      wire        lane_2_valid;
      wire [70:0] lane_2_data;

      tsu_pipe_reg #(
        .WIDTH (71)
      ) u_cpl_lane_1 (
        .clk       (clk),
        .rst_n     (end_reset_n),
        .scan_en   (scan_en),
        .in_valid  (cpl_valid),
        .in_data   ({cpl_type, thread, seq, payload}),
        .out_valid (lane_1_valid),
        .out_data  (lane_1_data)
      );

      tsu_pipe_reg #(
        .WIDTH (71)
      ) u_cpl_lane_2 (
        .clk       (clk),
        .rst_n     (lane_reset_n),
        .scan_en   (scan_en),
        .in_valid  (lane_1_valid),
        .in_data   (lane_1_data),
        .out_valid (lane_2_valid),
        .out_data  (lane_2_data)
      );

      tsu_pipe_reg #(
        .WIDTH (71)
      ) u_cpl_lane_3 (
        .clk       (clk),
        .rst_n     (lane_reset_n),
        .scan_en   (scan_en),
        .in_valid  (lane_2_valid),
        .in_data   (lane_2_data),
        .out_valid (cpl_lane_valid[engine]),
        .out_data  (cpl_lane_data[71*engine +: 71])
      );
    end
  endgenerate

  // Banks
  tsu_bank u_bank_0 (
    .clk          (clk),
    .rst_n        (bank_reset_n[0]),
    .req_valid    (bank_req_valid[15:0]),
    .req_data     (lanes),
    .req_deq      (bank_req_deq[15:0]),
    .gnt_n_valid  (gnt_n_valid[0]),
    .gnt_n_data   (gnt_n_data[27:0]),
    .gnt_n_credit (gnt_n_credit[0]),
    .gnt_s_valid  (gnt_s_valid[0]),
    .gnt_s_data   (gnt_s_data[27:0]),
    .gnt_s_credit (gnt_s_credit[0]),
    .init_done    (bank_init_done[0]),
    .err_release  (bank_err_release[0]),
    .err_invalid  (bank_err_invalid[0]),
    .err_parity   (bank_err_parity[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  tsu_bank u_bank_1 (
    .clk          (clk),
    .rst_n        (bank_reset_n[1]),
    .req_valid    (bank_req_valid[31:16]),
    .req_data     (lanes),
    .req_deq      (bank_req_deq[31:16]),
    .gnt_n_valid  (gnt_n_valid[1]),
    .gnt_n_data   (gnt_n_data[55:28]),
    .gnt_n_credit (gnt_n_credit[1]),
    .gnt_s_valid  (gnt_s_valid[1]),
    .gnt_s_data   (gnt_s_data[55:28]),
    .gnt_s_credit (gnt_s_credit[1]),
    .init_done    (bank_init_done[1]),
    .err_release  (bank_err_release[1]),
    .err_invalid  (bank_err_invalid[1]),
    .err_parity   (bank_err_parity[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  tsu_bank u_bank_2 (
    .clk          (clk),
    .rst_n        (bank_reset_n[2]),
    .req_valid    (bank_req_valid[47:32]),
    .req_data     (lanes),
    .req_deq      (bank_req_deq[47:32]),
    .gnt_n_valid  (gnt_n_valid[2]),
    .gnt_n_data   (gnt_n_data[83:56]),
    .gnt_n_credit (gnt_n_credit[2]),
    .gnt_s_valid  (gnt_s_valid[2]),
    .gnt_s_data   (gnt_s_data[83:56]),
    .gnt_s_credit (gnt_s_credit[2]),
    .init_done    (bank_init_done[2]),
    .err_release  (bank_err_release[2]),
    .err_invalid  (bank_err_invalid[2]),
    .err_parity   (bank_err_parity[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  tsu_bank u_bank_3 (
    .clk          (clk),
    .rst_n        (bank_reset_n[3]),
    .req_valid    (bank_req_valid[63:48]),
    .req_data     (lanes),
    .req_deq      (bank_req_deq[63:48]),
    .gnt_n_valid  (gnt_n_valid[3]),
    .gnt_n_data   (gnt_n_data[111:84]),
    .gnt_n_credit (gnt_n_credit[3]),
    .gnt_s_valid  (gnt_s_valid[3]),
    .gnt_s_data   (gnt_s_data[111:84]),
    .gnt_s_credit (gnt_s_credit[3]),
    .init_done    (bank_init_done[3]),
    .err_release  (bank_err_release[3]),
    .err_invalid  (bank_err_invalid[3]),
    .err_parity   (bank_err_parity[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  tsu_bank u_bank_4 (
    .clk          (clk),
    .rst_n        (bank_reset_n[4]),
    .req_valid    (bank_req_valid[79:64]),
    .req_data     (lanes),
    .req_deq      (bank_req_deq[79:64]),
    .gnt_n_valid  (gnt_n_valid[4]),
    .gnt_n_data   (gnt_n_data[139:112]),
    .gnt_n_credit (gnt_n_credit[4]),
    .gnt_s_valid  (gnt_s_valid[4]),
    .gnt_s_data   (gnt_s_data[139:112]),
    .gnt_s_credit (gnt_s_credit[4]),
    .init_done    (bank_init_done[4]),
    .err_release  (bank_err_release[4]),
    .err_invalid  (bank_err_invalid[4]),
    .err_parity   (bank_err_parity[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  tsu_bank u_bank_5 (
    .clk          (clk),
    .rst_n        (bank_reset_n[5]),
    .req_valid    (bank_req_valid[95:80]),
    .req_data     (lanes),
    .req_deq      (bank_req_deq[95:80]),
    .gnt_n_valid  (gnt_n_valid[5]),
    .gnt_n_data   (gnt_n_data[167:140]),
    .gnt_n_credit (gnt_n_credit[5]),
    .gnt_s_valid  (gnt_s_valid[5]),
    .gnt_s_data   (gnt_s_data[167:140]),
    .gnt_s_credit (gnt_s_credit[5]),
    .init_done    (bank_init_done[5]),
    .err_release  (bank_err_release[5]),
    .err_invalid  (bank_err_invalid[5]),
    .err_parity   (bank_err_parity[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10])
  );

  tsu_bank u_bank_6 (
    .clk          (clk),
    .rst_n        (bank_reset_n[6]),
    .req_valid    (bank_req_valid[111:96]),
    .req_data     (lanes),
    .req_deq      (bank_req_deq[111:96]),
    .gnt_n_valid  (gnt_n_valid[6]),
    .gnt_n_data   (gnt_n_data[195:168]),
    .gnt_n_credit (gnt_n_credit[6]),
    .gnt_s_valid  (gnt_s_valid[6]),
    .gnt_s_data   (gnt_s_data[195:168]),
    .gnt_s_credit (gnt_s_credit[6]),
    .init_done    (bank_init_done[6]),
    .err_release  (bank_err_release[6]),
    .err_invalid  (bank_err_invalid[6]),
    .err_parity   (bank_err_parity[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12])
  );

  tsu_bank u_bank_7 (
    .clk          (clk),
    .rst_n        (bank_reset_n[7]),
    .req_valid    (bank_req_valid[127:112]),
    .req_data     (lanes),
    .req_deq      (bank_req_deq[127:112]),
    .gnt_n_valid  (gnt_n_valid[7]),
    .gnt_n_data   (gnt_n_data[223:196]),
    .gnt_n_credit (gnt_n_credit[7]),
    .gnt_s_valid  (gnt_s_valid[7]),
    .gnt_s_data   (gnt_s_data[223:196]),
    .gnt_s_credit (gnt_s_credit[7]),
    .init_done    (bank_init_done[7]),
    .err_release  (bank_err_release[7]),
    .err_invalid  (bank_err_invalid[7]),
    .err_parity   (bank_err_parity[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14])
  );

  // Grant merges
  wire        answer_valid;
  wire [3:0]  answer_engine;
  wire [23:0] answer_word;
  wire        north_answer_valid;
  wire [26:0] north_answer;

  tsu_grant_merge u_merge_north (
    .clk             (clk),
    .rst_n           (north_reset_n),
    .scan_en         (scan_en),
    .bank_valid      (gnt_n_valid),
    .bank_data       (gnt_n_data),
    .bank_credit     (gnt_n_credit),
    .answer_valid    (north_answer_valid),
    .answer_engine   (north_answer[26:24]),
    .answer_word     (north_answer[23:0]),
    .reject_valid    (reject_valid[7:0]),
    .reject_word     (reject_word[191:0]),
    .gnt_ready       (gnt_ready[7:0]),
    .gnt_load        (gnt_load[7:0]),
    .gnt_word        (gnt_word[191:0]),
    .gnt_from_config (gnt_from_config[7:0]),
    .gnt_from_reject (gnt_from_reject[7:0])
  );

  tsu_grant_merge u_merge_south (
    .clk             (clk),
    .rst_n           (south_reset_n),
    .scan_en         (scan_en),
    .bank_valid      (gnt_s_valid),
    .bank_data       (gnt_s_data),
    .bank_credit     (gnt_s_credit),
    .answer_valid    (answer_valid & answer_engine[3]),
    .answer_engine   (answer_engine[2:0]),
    .answer_word     (answer_word),
    .reject_valid    (reject_valid[15:8]),
    .reject_word     (reject_word[383:192]),
    .gnt_ready       (gnt_ready[15:8]),
    .gnt_load        (gnt_load[15:8]),
    .gnt_word        (gnt_word[383:192]),
    .gnt_from_config (gnt_from_config[15:8]),
    .gnt_from_reject (gnt_from_reject[15:8])
  );

  // Completion stage
  // A write of the sequence base waits four cycles in the completion stage, so that the completions
  // that entered their port registers up to its decision without the wait have crossed the die.
  localparam BASE_WAIT = 4;

  wire [3:0]  rob_write_valid;
  wire [63:0] rob_write_seq;
  wire [191:0] rob_write_desc;
  wire        cfg_valid;
  wire [3:0]  cfg_engine;
  wire [4:0]  cfg_thread;
  wire [15:0] cfg_seq;
  wire        cfg_write;
  wire [7:0]  cfg_address;
  wire [15:0] cfg_data;
  wire        cfg_busy;

  tsu_cpl_stage #(
    .BASE_WAIT (BASE_WAIT)
  ) u_cpl_stage (
    .clk             (clk),
    .rst_n           (south_reset_n),
    .scan_en         (scan_en),
    .lane_valid      (cpl_lane_valid),
    .lane_data       (cpl_lane_data),
    .cpl_done        (cpl_done),
    .rob_write_valid (rob_write_valid),
    .rob_write_seq   (rob_write_seq),
    .rob_write_desc  (rob_write_desc),
    .cfg_valid       (cfg_valid),
    .cfg_engine      (cfg_engine),
    .cfg_thread      (cfg_thread),
    .cfg_seq         (cfg_seq),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .cfg_busy        (cfg_busy)
  );

  // Reorder buffer
  wire        base_write;
  wire [15:0] base_value;
  wire [15:0] rob_head;
  wire        rob_empty;
  wire        rob_err_window;
  wire        rob_err_duplicate;
  wire        rob_err_skip;
  wire        rob_error_seq_valid;
  wire [15:0] rob_error_seq;

  tsu_rob #(
    .BASE_WAIT (BASE_WAIT)
  ) u_rob (
    .clk              (clk),
    .rst_n            (south_reset_n),
    .scan_en          (scan_en),
    .write_valid      (rob_write_valid),
    .write_seq        (rob_write_seq),
    .write_desc       (rob_write_desc),
    .dsp_skip_valid   (dsp_skip_valid),
    .dsp_skip_seq     (dsp_skip_seq),
    .dsp_skip_ready   (dsp_skip_ready),
    .dsp_retire_valid (dsp_retire_valid),
    .dsp_retire_seq   (dsp_retire_seq),
    .tm_valid         (tm_valid),
    .tm_data          (tm_data),
    .tm_ready         (tm_ready),
    .base_write       (base_write),
    .base_value       (base_value),
    .head_seq         (rob_head),
    .empty            (rob_empty),
    .err_window       (rob_err_window),
    .err_duplicate    (rob_err_duplicate),
    .err_skip         (rob_err_skip),
    .error_seq_valid  (rob_error_seq_valid),
    .error_seq        (rob_error_seq)
  );

  // Configuration registers
  wire [1:0] north_port_errors;

  tsu_cfg u_cfg (
    .clk                 (clk),
    .rst_n               (south_reset_n),
    .scan_en             (scan_en),
    .request_valid       (cfg_valid),
    .request_engine      (cfg_engine),
    .request_thread      (cfg_thread),
    .request_seq         (cfg_seq),
    .request_write       (cfg_write),
    .request_address     (cfg_address),
    .request_data        (cfg_data),
    .request_busy        (cfg_busy),
    .rob_head            (rob_head),
    .rob_empty           (rob_empty),
    .base_write          (base_write),
    .base_value          (base_value),
    .rob_err_window      (rob_err_window),
    .rob_err_duplicate   (rob_err_duplicate),
    .rob_err_skip        (rob_err_skip),
    .rob_error_seq_valid (rob_error_seq_valid),
    .rob_error_seq       (rob_error_seq),
    .port_err_malformed  (north_port_errors[0] | (err_malformed[15:8] != 8'd0)),
    .port_err_second     (north_port_errors[1] | (err_second[15:8] != 8'd0)),
    .bank_init_done      (bank_init_done),
    .bank_err_release    (bank_err_release),
    .bank_err_invalid    (bank_err_invalid),
    .bank_err_parity     (bank_err_parity),
    .answer_valid        (answer_valid),
    .answer_engine       (answer_engine),
    .answer_word         (answer_word)
  );

  // Returns across the die
  // Configuration answers, completion credits and the north ports' error pulses cross the die through
  // three registers each, at most about 150 um apart.
  wire [2:0]  north_answer_stage_valid;
  wire [80:0] north_answer_stage;
  wire [23:0] north_cpl_done_stage;
  wire [5:0]  north_error_stage;

  tsu_pipe_reg #(
    .WIDTH (27)
  ) u_answer_north_1 (
    .clk       (clk),
    .rst_n     (south_reset_n),
    .scan_en   (scan_en),
    .in_valid  (answer_valid & ~answer_engine[3]),
    .in_data   ({answer_engine[2:0], answer_word}),
    .out_valid (north_answer_stage_valid[0]),
    .out_data  (north_answer_stage[26:0])
  );

  tsu_pipe_reg #(
    .WIDTH (27)
  ) u_answer_north_2 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .in_valid  (north_answer_stage_valid[0]),
    .in_data   (north_answer_stage[26:0]),
    .out_valid (north_answer_stage_valid[1]),
    .out_data  (north_answer_stage[53:27])
  );

  tsu_pipe_reg #(
    .WIDTH (27)
  ) u_answer_north_3 (
    .clk       (clk),
    .rst_n     (north_reset_n),
    .scan_en   (scan_en),
    .in_valid  (north_answer_stage_valid[1]),
    .in_data   (north_answer_stage[53:27]),
    .out_valid (north_answer_stage_valid[2]),
    .out_data  (north_answer_stage[80:54])
  );

  assign north_answer_valid = north_answer_stage_valid[2];
  assign north_answer = north_answer_stage[80:54];

  tsu_pulse_reg #(
    .WIDTH (8)
  ) u_cpl_done_north_1 (
    .clk       (clk),
    .rst_n     (south_reset_n),
    .in_pulse  (cpl_done[7:0]),
    .out_pulse (north_cpl_done_stage[7:0])
  );

  tsu_pulse_reg #(
    .WIDTH (8)
  ) u_cpl_done_north_2 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .in_pulse  (north_cpl_done_stage[7:0]),
    .out_pulse (north_cpl_done_stage[15:8])
  );

  tsu_pulse_reg #(
    .WIDTH (8)
  ) u_cpl_done_north_3 (
    .clk       (clk),
    .rst_n     (north_reset_n),
    .in_pulse  (north_cpl_done_stage[15:8]),
    .out_pulse (north_cpl_done_stage[23:16])
  );

  assign engine_cpl_done = {cpl_done[15:8], north_cpl_done_stage[23:16]};

  tsu_pulse_reg #(
    .WIDTH (2)
  ) u_error_north_1 (
    .clk       (clk),
    .rst_n     (north_reset_n),
    .in_pulse  ({(err_second[7:0] != 8'd0), (err_malformed[7:0] != 8'd0)}),
    .out_pulse (north_error_stage[1:0])
  );

  tsu_pulse_reg #(
    .WIDTH (2)
  ) u_error_north_2 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .in_pulse  (north_error_stage[1:0]),
    .out_pulse (north_error_stage[3:2])
  );

  tsu_pulse_reg #(
    .WIDTH (2)
  ) u_error_north_3 (
    .clk       (clk),
    .rst_n     (south_reset_n),
    .in_pulse  (north_error_stage[3:2]),
    .out_pulse (north_error_stage[5:4])
  );

  assign north_port_errors = north_error_stage[5:4];

endmodule
