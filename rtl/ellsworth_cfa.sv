module ellsworth_cfa #(
  parameter int LANES = 3
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [36*LANES-1:0]   s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tuser,
  input  logic                  s_axis_tlast,
  output logic [84*LANES-1:0]   m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tuser,
  output logic                  m_axis_tlast,
  output logic [111:0]          tbl_duration,
  output logic [20:0]           tbl_order,
  output logic                  tbl_valid,
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           paddr,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out
);

  logic                core_rst_sync_n;
  logic                apb_rst_sync_n;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_user;
  logic [LANES-1:0]    lane_last;
  logic [LANES-1:0]    tap_valid;
  logic [63*LANES-1:0] tap_bins;
  logic                lanes_busy;
  logic                frame_open;
  logic                close_normal;
  logic                length_error;
  logic                overrun;
  logic                engine_idle;
  logic                mem_clean;
  logic                sampled_close;
  logic                sampled_error;
  logic [31:0]         sample_count;
  logic                stats_empty;
  logic                mem_read;
  logic                mem_clear;
  logic [8:0]          mem_address;
  logic                sweep_valid;
  logic [223:0]        sweep_data;
  logic                table_ready;
  logic [111:0]        new_duration;
  logic [20:0]         new_order;
  logic [111:0]        new_gain;
  logic [63:0]         new_cap;
  logic                table_taken;
  logic                cfg_take;
  logic                table_load;
  logic                table_hold;
  logic                cfg_request;
  logic [111:0]        gain;
  logic [63:0]         cap;
  logic [111:0]        prev_duration;
  logic                status_capture;
  logic [180:0]        status_data;
  logic [143:0]        matrix;
  logic [111:0]        pct;
  logic [15:0]         rise;
  logic [15:0]         fall;
  logic [11:0]         active_lines;
  logic                commit;
  logic [300:0]        commit_set;
  logic                pending;
  logic                status_valid;
  logic [180:0]        status_data_pclk;

  // resets
  cfa_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  cfa_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_sync_n)
  );

  // pixel lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    cfa_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .in_valid    (s_axis_tvalid),
      .in_user     (s_axis_tuser),
      .in_last     (s_axis_tlast),
      .in_pixel    (s_axis_tdata[36*lane +: 36]),
      .matrix_load (cfg_take),
      .matrix      (matrix),
      .table_load  (table_load),
      .gain        (gain),
      .cap         (cap),
      .tap_valid   (tap_valid[lane]),
      .tap_bins    (tap_bins[63*lane +: 63]),
      .out_valid   (lane_valid[lane]),
      .out_user    (lane_user[lane]),
      .out_last    (lane_last[lane]),
      .out_drives  (m_axis_tdata[84*lane +: 84]),
      .busy        (lane_busy[lane])
    );
  end

  assign m_axis_tvalid = lane_valid[0];
  assign m_axis_tuser  = lane_user[0];
  assign m_axis_tlast  = lane_last[0];
  assign lanes_busy    = |lane_busy;

  // statistics and analysis
  cfa_stats #(
    .LANES (LANES)
  ) u_stats (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (s_axis_tvalid),
    .in_user       (s_axis_tuser),
    .in_last       (s_axis_tlast),
    .active_lines  (active_lines),
    .tap_valid     (tap_valid),
    .tap_bins      (tap_bins),
    .frame_open    (frame_open),
    .close_normal  (close_normal),
    .length_error  (length_error),
    .overrun       (overrun),
    .engine_idle   (engine_idle),
    .mem_clean     (mem_clean),
    .sampled_close (sampled_close),
    .sampled_error (sampled_error),
    .sample_count  (sample_count),
    .stats_empty   (stats_empty),
    .mem_read      (mem_read),
    .mem_clear     (mem_clear),
    .mem_address   (mem_address),
    .sweep_valid   (sweep_valid),
    .sweep_data    (sweep_data)
  );

  cfa_analysis u_analysis (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .pct           (pct),
    .rise          (rise),
    .fall          (fall),
    .prev_duration (prev_duration),
    .table_taken   (table_taken),
    .engine_idle   (engine_idle),
    .mem_clean     (mem_clean),
    .table_ready   (table_ready),
    .new_duration  (new_duration),
    .new_order     (new_order),
    .new_gain      (new_gain),
    .new_cap       (new_cap),
    .sampled_close (sampled_close),
    .sampled_error (sampled_error),
    .sample_count  (sample_count),
    .stats_empty   (stats_empty),
    .sweep_valid   (sweep_valid),
    .sweep_data    (sweep_data),
    .mem_read      (mem_read),
    .mem_clear     (mem_clear),
    .mem_address   (mem_address)
  );

  // table and status
  cfa_table u_table (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .table_ready    (table_ready),
    .new_duration   (new_duration),
    .new_order      (new_order),
    .new_gain       (new_gain),
    .new_cap        (new_cap),
    .frame_open     (frame_open),
    .lanes_busy     (lanes_busy),
    .engine_idle    (engine_idle),
    .cfg_request    (cfg_request),
    .table_hold     (table_hold),
    .table_taken    (table_taken),
    .cfg_take       (cfg_take),
    .table_load     (table_load),
    .gain           (gain),
    .cap            (cap),
    .prev_duration  (prev_duration),
    .tbl_duration   (tbl_duration),
    .tbl_order      (tbl_order),
    .tbl_valid      (tbl_valid),
    .close_normal   (close_normal),
    .length_error   (length_error),
    .overrun        (overrun),
    .status_capture (status_capture),
    .status_data    (status_data)
  );

  // register file and crossing
  cfa_regs u_regs (
    .pclk         (pclk),
    .rst_n        (apb_rst_sync_n),
    .scan_en      (scan_en),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .pending      (pending),
    .status_valid (status_valid),
    .status_data  (status_data_pclk),
    .commit       (commit),
    .commit_set   (commit_set)
  );

  cfa_config_sync u_config_sync (
    .pclk             (pclk),
    .pclk_rst_n       (apb_rst_sync_n),
    .commit           (commit),
    .commit_set       (commit_set),
    .pending          (pending),
    .status_valid     (status_valid),
    .status_data_pclk (status_data_pclk),
    .scan_en          (scan_en),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .cfg_request      (cfg_request),
    .cfg_take         (cfg_take),
    .matrix           (matrix),
    .pct              (pct),
    .rise             (rise),
    .fall             (fall),
    .active_lines     (active_lines),
    .table_hold       (table_hold),
    .status_capture   (status_capture),
    .status_data      (status_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
