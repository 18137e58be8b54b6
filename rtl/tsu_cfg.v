// Configuration registers
//
// One configuration access a cycle arrives from the completion stage and is answered in the next
// cycle with kind 2 (write done), 3 (read data) or 1 (error). The sequence base is the reorder
// buffer's head. A write to it arrives after its wait in the completion stage and is taken only
// while the buffer holds no entry, no skip of the cycles counted is in its delay, and in the cycle
// before, no completion was in a last lane register, staged or being checked (request_busy). The error status and the parity banks register collect error pulses in
// sticky bits that a write of ones clears, and a set in the cycle of its clear wins. The error
// sequence keeps the number of the first reorder buffer error since status bits 4 to 6 were last
// all clear.

module tsu_cfg (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Access from the completion stage
  input  wire        request_valid,
  input  wire [3:0]  request_engine,
  input  wire [4:0]  request_thread,
  input  wire [15:0] request_seq,
  input  wire        request_write,
  input  wire [7:0]  request_address,
  input  wire [15:0] request_data,
  input  wire        request_busy,

  // Reorder buffer
  input  wire [15:0] rob_head,
  input  wire        rob_empty,
  output wire        base_write,
  output wire [15:0] base_value,
  input  wire        rob_err_window,
  input  wire        rob_err_duplicate,
  input  wire        rob_err_skip,
  input  wire        rob_error_seq_valid,
  input  wire [15:0] rob_error_seq,

  // Engine ports
  input  wire        port_err_malformed,
  input  wire        port_err_second,

  // Banks
  input  wire [7:0]  bank_init_done,
  input  wire [7:0]  bank_err_release,
  input  wire [7:0]  bank_err_invalid,
  input  wire [7:0]  bank_err_parity,

  // Answer {engine, grant word}
  output reg         answer_valid,
  output reg  [3:0]  answer_engine,
  output reg  [23:0] answer_word
);

  localparam [2:0] KIND_ERROR = 3'd1;
  localparam [2:0] KIND_WRITTEN = 3'd2;
  localparam [2:0] KIND_DATA = 3'd3;

  // Bank inputs, registered after their spine crossing
  reg [7:0] init_done;
  reg [7:0] err_release;
  reg [7:0] err_invalid;
  reg [7:0] err_parity;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 8'd0;
      err_release <= 8'd0;
      err_invalid <= 8'd0;
      err_parity <= 8'd0;
    end else begin
      init_done <= bank_init_done;
      err_release <= bank_err_release;
      err_invalid <= bank_err_invalid;
      err_parity <= bank_err_parity;
    end
  end

  // Access decode
  reg  [7:0]  error_status;
  reg  [15:0] error_seq;
  reg  [7:0]  parity_banks;
  wire        address_base = (request_address == 8'd0);
  wire        address_status = (request_address == 8'd1);
  wire        address_parity = (request_address == 8'd4);
  wire        address_known = (request_address < 8'd5);
  wire        base_free = ~request_busy & rob_empty;
  reg  [15:0] read_value;
  reg  [2:0]  kind;

  // A read also sees the error pulses that arrive in its own cycle. The reorder buffer's errors are
  // registered once more than a configuration access, and without this a read right behind a
  // completion from the same engine would miss that completion's error. The error sequence is read
  // as it will be after the edge, so a held number is not replaced by one that is not captured.
  wire [7:0]  status_set;
  wire [7:0]  status_now = error_status | status_set;
  wire        seq_capture;
  wire [15:0] error_seq_now = seq_capture ? rob_error_seq : error_seq;
  wire [7:0]  parity_now = parity_banks | err_parity;

  always @(*) begin
    case (request_address[2:0])
      3'd0: read_value = rob_head;
      3'd1: read_value = {8'd0, status_now};
      3'd2: read_value = {8'd0, init_done};
      3'd3: read_value = error_seq_now;
      default: read_value = {8'd0, parity_now};
    endcase
  end

  always @(*) begin
    if (!address_known) begin
      kind = KIND_ERROR;
    end else if (!request_write) begin
      kind = KIND_DATA;
    end else if (address_status | address_parity | (address_base & base_free)) begin
      kind = KIND_WRITTEN;
    end else begin
      kind = KIND_ERROR;
    end
  end

  assign base_write = request_valid & request_write & address_base & base_free;
  assign base_value = request_data;

  // Error status and error sequence
  // The error sequence is armed while status bits 4 to 6 are clear once this cycle's clear is taken,
  // so an error in the cycle of the clear is the first of the next round.
  assign status_set = {port_err_second, rob_err_skip, rob_err_duplicate, rob_err_window,
                           port_err_malformed, (err_parity != 8'd0), (err_invalid != 8'd0),
                           (err_release != 8'd0)};
  wire [7:0] status_clear = {8{request_valid & request_write & address_status}} & request_data[7:0];
  wire [7:0] status_kept = error_status & ~status_clear;
  assign seq_capture = rob_error_seq_valid & (status_kept[6:4] == 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      error_status <= 8'd0;
      error_seq <= 16'd0;
    end else begin
      error_status <= status_kept | status_set;
      if (seq_capture) begin
        error_seq <= rob_error_seq;
      end
    end
  end

  // Parity banks
  wire [7:0] parity_clear = {8{request_valid & request_write & address_parity}} & request_data[7:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      parity_banks <= 8'd0;
    end else begin
      parity_banks <= (parity_banks & ~parity_clear) | err_parity;
    end
  end

  // Answer register
  wire answer_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= request_valid;
    end
  end

  tsu_icg u_answer_icg (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always @(posedge answer_clk) begin
    answer_engine <= request_engine;
    answer_word <= {kind, request_thread, (kind == KIND_DATA) ? read_value : request_seq};
  end

endmodule
