module cfa_config_sync (
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         commit,
  input  logic [300:0] commit_set,
  output logic         pending,
  output logic         status_valid,
  output logic [180:0] status_data_pclk,
  input  logic         scan_en,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         cfg_request,
  input  logic         cfg_take,
  output logic [143:0] matrix,
  output logic [111:0] pct,
  output logic [15:0]  rise,
  output logic [15:0]  fall,
  output logic [11:0]  active_lines,
  output logic         table_hold,
  input  logic         status_capture,
  input  logic [180:0] status_data
);

  localparam logic [143:0] IDENTITY_MATRIX = {16'h1000, 16'h0000, 16'h0000,
                                              16'h0000, 16'h1000, 16'h0000,
                                              16'h0000, 16'h0000, 16'h1000};

  logic         request_q;
  logic         returning_q;
  logic         taken_pclk;
  logic         withdrawn_pclk;
  logic         acknowledge_pclk;
  logic         complete_pclk;
  logic         core_reset_pclk;
  logic         request_core;
  logic         request_seen_q;
  logic         taken_q;
  logic         withdrawn_q;
  logic         acknowledge_core;
  logic         stage_matrix;
  logic         matrix_clk;
  logic [143:0] matrix_q;
  logic         config_clk;
  logic [111:0] pct_q;
  logic [15:0]  rise_q;
  logic [15:0]  fall_q;
  logic [11:0]  active_lines_q;
  logic         table_hold_q;
  logic         status_acknowledge_core;
  logic         status_request_q;
  logic         status_wanted_q;
  logic         status_busy;
  logic         status_start;
  logic         hold_clk;
  logic [180:0] hold_q;
  logic         status_request_pclk;
  logic         status_acknowledge_q;
  logic         status_take;
  logic         status_clk;
  logic         status_valid_q;
  logic [180:0] status_q;

  // commit request, pclk side
  // The core answers with two bits: taken alone is its acknowledge, taken and withdrawn end the transfer,
  // and neither is a core reset. They change one at a time, except that a core reset after a completed
  // transfer clears both at once, and the synchronizer can then show either bit alone for a cycle. So the
  // acknowledge counts only while the request is up, and pending is the request or the return phase. A
  // false acknowledge there drops the request for one cycle, and the core reset seen next raises it again
  // before the core leaves reset. A reset seen after the request was dropped raises it again, so that the
  // core takes the commit set once more.
  cfa_sync #(.WIDTH(2)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .async_in ({taken_q, withdrawn_q}),
    .sync_out ({taken_pclk, withdrawn_pclk})
  );

  assign acknowledge_pclk = taken_pclk && !withdrawn_pclk;
  assign complete_pclk    = taken_pclk && withdrawn_pclk;
  assign core_reset_pclk  = !taken_pclk && !withdrawn_pclk;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      request_q   <= 1'b0;
      returning_q <= 1'b0;
    end else begin
      request_q   <= commit || (request_q && !acknowledge_pclk) || (returning_q && core_reset_pclk);
      returning_q <= (request_q && acknowledge_pclk) || (returning_q && !complete_pclk && !core_reset_pclk);
    end
  end

  assign pending = request_q || (returning_q && !complete_pclk);

  // commit request, core side
  cfa_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request_q),
    .sync_out (request_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen_q <= 1'b0;
      taken_q        <= 1'b0;
      withdrawn_q    <= 1'b0;
    end else begin
      request_seen_q <= request_core;
      taken_q        <= taken_q || cfg_take;
      withdrawn_q    <= taken_q && (withdrawn_q ? !cfg_take : !request_core);
    end
  end

  assign acknowledge_core = taken_q && !withdrawn_q;

  // the lanes copy the matrix in the cfg_take cycle, so it is staged on the
  // first cycle of the request and cfg_request waits one cycle for it
  assign stage_matrix = request_core && !request_seen_q;
  assign cfg_request  = request_core && request_seen_q && !acknowledge_core;

  cfa_clock_gate u_matrix_gate (
    .clk         (core_clk),
    .enable      (stage_matrix),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      matrix_q <= IDENTITY_MATRIX;
    end else begin
      matrix_q <= commit_set[143:0];
    end
  end

  assign matrix = matrix_q;

  // core configuration
  cfa_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (cfg_take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pct_q          <= {7{16'hFD71}};
      rise_q         <= 16'h4000;
      fall_q         <= 16'h4000;
      active_lines_q <= 12'd2160;
      table_hold_q   <= 1'b0;
    end else begin
      pct_q          <= commit_set[255:144];
      rise_q         <= commit_set[271:256];
      fall_q         <= commit_set[287:272];
      active_lines_q <= commit_set[299:288];
      table_hold_q   <= commit_set[300];
    end
  end

  assign pct          = pct_q;
  assign rise         = rise_q;
  assign fall         = fall_q;
  assign active_lines = active_lines_q;
  assign table_hold   = table_hold_q;

  // status request, core side
  cfa_sync u_status_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (status_acknowledge_q),
    .sync_out (status_acknowledge_core)
  );

  assign status_busy  = status_request_q || status_acknowledge_core;
  assign status_start = (status_capture || status_wanted_q) && !status_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request_q <= 1'b0;
      status_wanted_q  <= 1'b0;
    end else begin
      status_request_q <= status_start || (status_request_q && !status_acknowledge_core);
      status_wanted_q  <= status_busy && (status_wanted_q || status_capture);
    end
  end

  // status holding register
  // no reset, so a core reset in mid-transfer cannot change what the pclk
  // side is capturing
  cfa_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= status_data;
  end

  // status request, pclk side
  cfa_sync u_status_request_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .async_in (status_request_q),
    .sync_out (status_request_pclk)
  );

  assign status_take = status_request_pclk && !status_acknowledge_q;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      status_acknowledge_q <= 1'b0;
      status_valid_q       <= 1'b0;
    end else begin
      status_acknowledge_q <= status_request_pclk;
      status_valid_q       <= status_valid_q || status_take;
    end
  end

  cfa_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (status_take),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= hold_q;
    end
  end

  assign status_valid     = status_valid_q;
  assign status_data_pclk = status_q;

endmodule
