module ellsworth_cfa_xcheck_tb;

  localparam real CORE_PERIOD = 7.501;
  localparam real PCLK_PERIOD = 20.0;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [143:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tuser = 1'bx;
  logic         s_axis_tlast = 1'bx;
  logic [335:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic [111:0] tbl_duration;
  logic [20:0]  tbl_order;
  logic         tbl_valid;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = 'x;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'bx;
  logic [31:0]  pwdata = 'x;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [11:0]  scan_out;

  int  errors = 0;
  bit  core_checked = 1'b0;
  bit  apb_checked = 1'b0;
  bit  table_seen = 1'b0;
  int  core_cycles = 0;
  int  pclk_cycles = 0;

  ellsworth_cfa dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .tbl_duration  (tbl_duration),
    .tbl_order     (tbl_order),
    .tbl_valid     (tbl_valid),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'h0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(3.3);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  function automatic void report(input string message);
    errors++;
    if (errors <= 20)
      $display("XCHECK ERROR at %0t: %s", $time, message);
  endfunction

  // outputs sampled mid-cycle, from the third cycle after each reset
  always @(negedge core_clk) begin
    core_cycles++;
    if (core_checked && core_rst_n === 1'b1) begin
      if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, tbl_valid}))
        report($sformatf("control output unknown: tvalid %b tuser %b tlast %b tbl_valid %b",
                         m_axis_tvalid, m_axis_tuser, m_axis_tlast, tbl_valid));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        report("m_axis_tdata unknown with m_axis_tvalid high");
      if (tbl_valid === 1'b1)
        table_seen = 1'b1;
      if (table_seen && $isunknown({tbl_duration, tbl_order}))
        report("table outputs unknown after tbl_valid");
    end
  end

  always @(negedge pclk) begin
    pclk_cycles++;
    if (apb_checked && presetn === 1'b1) begin
      if ($isunknown({pready, pslverr}))
        report($sformatf("control output unknown: pready %b pslverr %b", pready, pslverr));
      if ($isunknown(prdata))
        report("prdata unknown");
    end
  end

  // stimulus, with data and sideband inputs unknown whenever they do not matter
  task automatic beat(input logic [143:0] data, input bit user, input bit last);
    @(posedge core_clk);
    #1;
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #1;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 'x;
      s_axis_tuser = 1'bx;
      s_axis_tlast = 1'bx;
    end
  endtask

  task automatic frame(input int lines, input int beats);
    for (int l = 0; l < lines; l++) begin
      for (int b = 0; b < beats; b++)
        beat({$urandom, $urandom, $urandom, $urandom, $urandom}, l == 0 && b == 0, b == beats - 1);
      gap(2);
    end
  endtask

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 'x;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do @(negedge pclk); while (pready !== 1'b1);
    read_data = prdata;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    pwdata = 'x;
  endtask

  task automatic commit_and_wait();
    logic [31:0] value;
    apb(1'b1, 12'h070, 32'h1, value);
    repeat (200) begin
      apb(1'b0, 12'h074, 32'h0, value);
      if (value[0] === 1'b0)
        return;
    end
    report("commit never taken");
  endtask

  task automatic read_status();
    logic [31:0] value;
    for (int a = 12'h070; a <= 12'h0B0; a += 4)
      apb(1'b0, 12'(a), 32'h0, value);
  endtask

  task automatic release_resets();
    #(100.0);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    apb_checked = 1'b1;
    repeat (3) @(posedge core_clk);
    core_checked = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    release_resets();
    gap(600);

    apb(1'b1, 12'h000, 32'h0000_1200, value);
    apb(1'b1, 12'h004, 32'h0000_FF00, value);
    apb(1'b1, 12'h040, 32'h0000_F000, value);
    apb(1'b1, 12'h060, 32'h0000_8000, value);
    apb(1'b1, 12'h068, 32'h0000_0004, value);
    apb(1'b1, 12'h0FC, 32'h0000_0001, value);
    commit_and_wait();

    repeat (3) begin
      frame(4, 16);
      gap(1500);
    end
    read_status();

    // each reset alone, in traffic
    fork
      frame(4, 32);
      begin
        gap(60);
        core_checked = 1'b0;
        core_rst_n = 1'b0;
        #(80.0);
        core_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        core_checked = 1'b1;
      end
    join
    gap(700);
    apb(1'b1, 12'h068, 32'h0000_0004, value);
    commit_and_wait();
    fork
      frame(4, 32);
      begin
        #(200.0);
        apb_checked = 1'b0;
        presetn = 1'b0;
        #(80.0);
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
        apb_checked = 1'b1;
        read_status();
      end
    join
    gap(1500);
    frame(4, 16);
    gap(1500);
    read_status();

    if (errors == 0)
      $display("XCHECK PASS after %0d core cycles", core_cycles);
    else
      $error("XCHECK FAIL: %0d unknown outputs", errors);
    $finish;
  end

  initial begin
    #(2.0e6);
    $error("XCHECK FAIL: watchdog expired");
    $finish;
  end

endmodule
