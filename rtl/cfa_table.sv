module cfa_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         table_ready,
  input  logic [111:0] new_duration,
  input  logic [20:0]  new_order,
  input  logic [111:0] new_gain,
  input  logic [63:0]  new_cap,
  input  logic         frame_open,
  input  logic         lanes_busy,
  input  logic         engine_idle,
  input  logic         cfg_request,
  input  logic         table_hold,
  output logic         table_taken,
  output logic         cfg_take,
  output logic         table_load,
  output logic [111:0] gain,
  output logic [63:0]  cap,
  output logic [111:0] prev_duration,
  output logic [111:0] tbl_duration,
  output logic [20:0]  tbl_order,
  output logic         tbl_valid,
  input  logic         close_normal,
  input  logic         length_error,
  input  logic         overrun,
  output logic         status_capture,
  output logic [180:0] status_data
);

  localparam logic [111:0] RESET_DURATION = {7{16'd9362}};
  localparam logic [20:0]  RESET_ORDER    = 21'o6543210;

  logic         frame_gap;
  logic         table_clk;
  logic [111:0] duration_q;
  logic [20:0]  order_q;
  logic         started_q;
  logic         tbl_valid_q;
  logic         status_capture_q;
  logic         frame_clk;
  logic         overrun_clk;
  logic         length_error_clk;
  logic [15:0]  frame_count_q;
  logic [15:0]  overrun_count_q;
  logic [15:0]  length_error_count_q;

  // swap and commit decisions
  // these are decided in the cycle itself, so the copies load on the edge
  // that ends an empty cycle and no beat can straddle two tables
  assign frame_gap   = !frame_open && !lanes_busy;
  assign table_taken = table_ready && frame_gap;
  assign cfg_take    = cfg_request && engine_idle && !table_ready && frame_gap;

  // under the hold the engine is still released, but the table in force,
  // the lanes' constants and tbl_valid stay as they are
  assign table_load  = table_taken && !table_hold;

  // lane constants
  // the engine holds its results while table_ready is high, and the lanes
  // copy them straight from it in the swap cycle
  assign gain = new_gain;
  assign cap  = new_cap;

  // table in force
  cfa_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      duration_q <= RESET_DURATION;
      order_q    <= RESET_ORDER;
    end else begin
      duration_q <= new_duration;
      order_q    <= new_order;
    end
  end

  assign prev_duration = duration_q;
  assign tbl_duration  = duration_q;
  assign tbl_order     = order_q;

  // presentation pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q        <= 1'b0;
      tbl_valid_q      <= 1'b0;
      status_capture_q <= 1'b0;
    end else begin
      started_q        <= 1'b1;
      tbl_valid_q      <= table_load || !started_q;
      status_capture_q <= close_normal || length_error || !started_q;
    end
  end

  assign tbl_valid      = tbl_valid_q;
  assign status_capture = status_capture_q;

  // frame counts
  cfa_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (close_normal),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= '0;
    end else begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // from release 2.1 on the error counts stop at 0xffff
  logic overrun_counted;
  logic length_error_counted;

  assign overrun_counted      = overrun && !(&overrun_count_q);
  assign length_error_counted = length_error && !(&length_error_count_q);

  cfa_clock_gate u_overrun_gate (
    .clk         (clk),
    .enable      (overrun_counted),
    .test_enable (scan_en),
    .gated_clk   (overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count_q <= '0;
    end else begin
      overrun_count_q <= overrun_count_q + 16'd1;
    end
  end

  cfa_clock_gate u_length_error_gate (
    .clk         (clk),
    .enable      (length_error_counted),
    .test_enable (scan_en),
    .gated_clk   (length_error_clk)
  );

  always_ff @(posedge length_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_error_count_q <= '0;
    end else begin
      length_error_count_q <= length_error_count_q + 16'd1;
    end
  end

  // status snapshot
  assign status_data = {order_q, duration_q, length_error_count_q, overrun_count_q, frame_count_q};

endmodule
