module cfa_regs (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         pending,
  input  logic         status_valid,
  input  logic [180:0] status_data,
  output logic         commit,
  output logic [300:0] commit_set
);

  localparam logic [9:0] MATRIX_WORD             = 10'h000;
  localparam logic [9:0] PCT_WORD                = 10'h010;
  localparam logic [9:0] RISE_WORD               = 10'h018;
  localparam logic [9:0] FALL_WORD               = 10'h019;
  localparam logic [9:0] ACTIVE_LINES_WORD       = 10'h01A;
  localparam logic [9:0] TABLE_HOLD_WORD         = 10'h01B;
  localparam logic [9:0] CONTROL_WORD            = 10'h01C;
  localparam logic [9:0] STATUS_WORD             = 10'h01D;
  localparam logic [9:0] FRAME_COUNT_WORD        = 10'h020;
  localparam logic [9:0] OVERRUN_COUNT_WORD      = 10'h021;
  localparam logic [9:0] LENGTH_ERROR_COUNT_WORD = 10'h022;
  localparam logic [9:0] DURATION_WORD           = 10'h024;
  localparam logic [9:0] ORDER_WORD              = 10'h02B;
  localparam logic [15:0] FILTER_MAXIMUM         = 16'h8000;

  logic [9:0]   word;
  logic [8:0]   matrix_select;
  logic [6:0]   pct_select;
  logic         rise_select;
  logic         fall_select;
  logic         active_lines_select;
  logic         table_hold_select;
  logic         control_select;
  logic         config_select;
  logic         write_refused;
  logic         phase_open;
  logic         write_enable;
  logic [31:0]  read_value;
  logic         ready_q;
  logic         error_q;
  logic [31:0]  rdata_q;
  logic [143:0] matrix_value;
  logic [111:0] pct_value;
  logic         rise_clk;
  logic         fall_clk;
  logic         active_lines_clk;
  logic [15:0]  rise_q;
  logic [15:0]  fall_q;
  logic [11:0]  active_lines_q;
  logic         table_hold_q;
  logic [15:0]  filter_limited;
  logic         commit_clk;
  logic [300:0] commit_set_q;

  // address decode
  assign word = paddr[11:2];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      matrix_select[i] = word == MATRIX_WORD + 10'(i);
    end
    for (int f = 0; f < 7; f++) begin
      pct_select[f] = word == PCT_WORD + 10'(f);
    end
  end

  assign rise_select         = word == RISE_WORD;
  assign fall_select         = word == FALL_WORD;
  assign active_lines_select = word == ACTIVE_LINES_WORD;
  assign table_hold_select   = word == TABLE_HOLD_WORD;
  assign control_select      = word == CONTROL_WORD;
  assign config_select       = |matrix_select || |pct_select || rise_select || fall_select || active_lines_select ||
                               table_hold_select;
  assign write_refused       = pending || !(config_select || control_select);

  // read data
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 9; i++) begin
      if (matrix_select[i]) begin
        read_value[15:0] = matrix_value[16*i +: 16];
      end
    end
    for (int f = 0; f < 7; f++) begin
      if (pct_select[f]) begin
        read_value[15:0] = pct_value[16*f +: 16];
      end
      if (word == DURATION_WORD + 10'(f)) begin
        read_value[15:0] = status_data[48 + 16*f +: 16];
      end
    end
    case (word)
      RISE_WORD:               read_value[15:0] = rise_q;
      FALL_WORD:               read_value[15:0] = fall_q;
      ACTIVE_LINES_WORD:       read_value[11:0] = active_lines_q;
      TABLE_HOLD_WORD:         read_value[0]    = table_hold_q;
      STATUS_WORD:             read_value[1:0]  = {status_valid, pending};
      FRAME_COUNT_WORD:        read_value[15:0] = status_data[15:0];
      OVERRUN_COUNT_WORD:      read_value[15:0] = status_data[31:16];
      LENGTH_ERROR_COUNT_WORD: read_value[15:0] = status_data[47:32];
      ORDER_WORD:              read_value[20:0] = status_data[180:160];
      default:                 ;
    endcase
  end

  // access phase
  // the outputs are registered at the end of the setup phase because the
  // port budgets leave no room for a path from the bus inputs to prdata or
  // pslverr, and a transfer whose setup phase fell in reset gets a wait state
  assign phase_open = psel && !(penable && ready_q);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ready_q <= phase_open;
      error_q <= phase_open && pwrite && write_refused;
      rdata_q <= (phase_open && !pwrite) ? read_value : '0;
    end
  end

  assign prdata  = rdata_q;
  assign pready  = ready_q;
  assign pslverr = error_q;

  assign write_enable = psel && penable && ready_q && pwrite && !error_q;

  // configuration registers
  for (genvar i = 0; i < 9; i++) begin : gen_matrix
    logic        value_clk;
    logic [15:0] value_q;

    cfa_clock_gate u_gate (
      .clk         (pclk),
      .enable      (write_enable && matrix_select[i]),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= (i % 4 == 0) ? 16'h1000 : 16'h0000;
      end else begin
        value_q <= pwdata[15:0];
      end
    end

    assign matrix_value[16*i +: 16] = value_q;
  end

  for (genvar f = 0; f < 7; f++) begin : gen_pct
    logic        value_clk;
    logic [15:0] value_q;

    cfa_clock_gate u_gate (
      .clk         (pclk),
      .enable      (write_enable && pct_select[f]),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= 16'hFD71;
      end else begin
        value_q <= pwdata[15:0];
      end
    end

    assign pct_value[16*f +: 16] = value_q;
  end

  assign filter_limited = (pwdata[15:0] > FILTER_MAXIMUM) ? FILTER_MAXIMUM : pwdata[15:0];

  cfa_clock_gate u_rise_gate (
    .clk         (pclk),
    .enable      (write_enable && rise_select),
    .test_enable (scan_en),
    .gated_clk   (rise_clk)
  );

  always_ff @(posedge rise_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q <= 16'h4000;
    end else begin
      rise_q <= filter_limited;
    end
  end

  cfa_clock_gate u_fall_gate (
    .clk         (pclk),
    .enable      (write_enable && fall_select),
    .test_enable (scan_en),
    .gated_clk   (fall_clk)
  );

  always_ff @(posedge fall_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_q <= 16'h4000;
    end else begin
      fall_q <= filter_limited;
    end
  end

  cfa_clock_gate u_active_lines_gate (
    .clk         (pclk),
    .enable      (write_enable && active_lines_select),
    .test_enable (scan_en),
    .gated_clk   (active_lines_clk)
  );

  always_ff @(posedge active_lines_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_lines_q <= 12'd2160;
    end else begin
      active_lines_q <= pwdata[11:0];
    end
  end

  // a single bit takes a load enable rather than a clock gate of its own
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      table_hold_q <= 1'b0;
    end else if (write_enable && table_hold_select) begin
      table_hold_q <= pwdata[0];
    end
  end

  // commit set
  // no reset, so an APB reset during a transfer leaves the core a complete
  // set to capture
  assign commit = write_enable && control_select && pwdata[0];

  cfa_clock_gate u_commit_gate (
    .clk         (pclk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_set_q <= {table_hold_q, active_lines_q, fall_q, rise_q, pct_value, matrix_value};
  end

  assign commit_set = commit_set_q;

endmodule
