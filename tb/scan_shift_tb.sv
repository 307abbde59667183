module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD = 40.0;
  localparam int MARKER_BITS = 16;
  localparam logic [MARKER_BITS-1:0] MARKER = 16'b1110_1001_0110_0001;
  localparam int TAIL = 64;

  logic         clock = 1'b0;
  logic         resets_n = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic [251:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic [111:0] tbl_duration;
  logic [20:0]  tbl_order;
  logic         tbl_valid;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  int flops;
  int shortest;
  int long_chains;
  int cycles;
  logic [CHAINS-1:0] samples[$];

  // shift mode: both clocks from the tester's one source, resets straight from the ports
  ellsworth_cfa dut (
    .core_clk      (clock),
    .core_rst_n    (resets_n),
    .s_axis_tdata  (108'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .tbl_duration  (tbl_duration),
    .tbl_order     (tbl_order),
    .tbl_valid     (tbl_valid),
    .pclk          (clock),
    .presetn       (resets_n),
    .paddr         (12'h0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'h0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2.0) clock = ~clock;

  // the marker, then 0011 repeated
  function automatic logic pattern(input int cycle);
    if (cycle < MARKER_BITS) return MARKER[MARKER_BITS - 1 - cycle];
    return logic'(((cycle - MARKER_BITS) >> 1) & 1);
  endfunction

  function automatic int marker_delay(input int chain);
    for (int delay = 0; delay + MARKER_BITS <= cycles; delay++) begin
      bit found = 1'b1;
      for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
        if (samples[delay + bit_index][chain] !== pattern(bit_index)) found = 1'b0;
      end
      if (found) return delay;
    end
    return -1;
  endfunction

  initial begin
    int passed;
    int long_seen;
    int checks;

    if (!$value$plusargs("scan_flops=%d", flops) || flops < CHAINS) begin
      $fatal(1, "scan shift: +scan_flops=N, the number of scan flops in the netlist, is required");
    end
    shortest = flops / CHAINS;
    long_chains = flops % CHAINS;
    cycles = shortest + 1 + MARKER_BITS + TAIL;
    passed = 0;
    long_seen = 0;

    // Each bit goes in at a falling edge and is shifted at the next rising edge, so the sample taken at a falling
    // edge shows the bit that went in as many cycles earlier as the chain has flops.
    repeat (2) @(negedge clock);
    resets_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      samples.push_back(scan_out);
      scan_in = {CHAINS{pattern(cycle)}};
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int delay = marker_delay(chain);
      automatic int wrong = -1;
      if (delay < 0) begin
        $error("scan shift: chain %0d never delivered the marker in %0d cycles", chain, cycles);
        continue;
      end
      for (int cycle = delay; cycle < cycles && wrong < 0; cycle++) begin
        if (samples[cycle][chain] !== pattern(cycle - delay)) wrong = cycle - delay;
      end
      if (delay != shortest && !(long_chains && delay == shortest + 1)) begin
        $error("scan shift: chain %0d delivered the marker after %0d cycles, for chains of %0d%s flops", chain,
          delay, shortest, long_chains ? $sformatf(" or %0d", shortest + 1) : "");
      end else if (wrong >= 0) begin
        $error("scan shift: chain %0d delivered bit %0d of the pattern as %b", chain, wrong,
          samples[wrong + delay][chain]);
      end else begin
        $display("scan shift: chain %0d delivered the pattern after %0d cycles", chain, delay);
        passed++;
        if (delay > shortest) long_seen++;
      end
    end

    // once every chain delivers, their lengths must add up to the scan flops of the netlist
    checks = CHAINS;
    if (passed == CHAINS) begin
      checks++;
      if (long_seen == long_chains) passed++;
      else $error("scan shift: %0d chains of %0d flops, where %0d scan flops make %0d", long_seen, shortest + 1,
        flops, long_chains);
    end

    $display("scan_shift: %0d passed, %0d failed", passed, checks - passed);
    $finish;
  end

endmodule
