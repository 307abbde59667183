// results are widened to 64 bits for comparison
/* verilator lint_off WIDTHEXPAND */
module check_model;
  import cfa_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void expect_equal(input string name, input longint actual, input longint expected);
    if (actual == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
    end
  endfunction

  function automatic logic [35:0] rgb(input int red, input int green, input int blue);
    return {12'(blue), 12'(green), 12'(red)};
  endfunction

  function automatic logic [111:0] seven(input int v0, input int v1, input int v2, input int v3,
                                         input int v4, input int v5, input int v6);
    return {16'(v6), 16'(v5), 16'(v4), 16'(v3), 16'(v2), 16'(v1), 16'(v0)};
  endfunction

  function automatic logic [62:0] seven_bins(input int v0, input int v1, input int v2, input int v3,
                                             input int v4, input int v5, input int v6);
    return {9'(v6), 9'(v5), 9'(v4), 9'(v3), 9'(v2), 9'(v1), 9'(v0)};
  endfunction

  function automatic logic [83:0] seven_drives(input int v0, input int v1, input int v2, input int v3,
                                               input int v4, input int v5, input int v6);
    return {12'(v6), 12'(v5), 12'(v4), 12'(v3), 12'(v2), 12'(v1), 12'(v0)};
  endfunction

  function automatic logic [20:0] slots(input int s0, input int s1, input int s2, input int s3,
                                        input int s4, input int s5, input int s6);
    return {3'(s6), 3'(s5), 3'(s4), 3'(s3), 3'(s2), 3'(s1), 3'(s0)};
  endfunction

  function automatic void expect_drives(input string name, input logic [83:0] actual,
                                        input logic [83:0] expected);
    for (int f = 0; f < 7; f++)
      expect_equal($sformatf("%s drive %0d", name, f), actual[12 * f +: 12], expected[12 * f +: 12]);
  endfunction

  function automatic void expect_table(input string name, input logic [111:0] duration,
                                       input logic [20:0] order, input logic [111:0] expected_duration,
                                       input logic [20:0] expected_order);
    for (int f = 0; f < 7; f++)
      expect_equal($sformatf("%s duration %0d", name, f), duration[16 * f +: 16],
                   expected_duration[16 * f +: 16]);
    for (int k = 0; k < 7; k++)
      expect_equal($sformatf("%s slot %0d", name, k), order[3 * k +: 3], expected_order[3 * k +: 3]);
  endfunction

  logic [111:0] gain, duration;
  logic [63:0]  cap;
  logic [20:0]  order;
  logic [143:0] matrix;
  logic [83:0]  drives;
  longint       sum;
  cfa_analysis_model analysis;
  cfa_hold_model hold;
  logic [111:0] completed_duration;
  logic [20:0]  completed_order;

  initial begin
    analysis = new();
    hold = new();

    // seed table
    expect_equal("seed 0", seed(0), 32514);
    expect_equal("seed 63", seed(63), 16448);
    expect_equal("seed 32", seed(32), 21732);

    // lane constants
    derive_constants(RESET_DURATION, gain, cap);
    for (int f = 0; f < 7; f++) expect_equal($sformatf("reset gain %0d", f), gain[16 * f +: 16], 4096);
    for (int i = 0; i < 4; i++) expect_equal($sformatf("reset cap %0d", i), cap[16 * i +: 16], 65520);
    derive_constants(seven(0, 65535, 4681, 9362, 9362, 9362, 4681), gain, cap);
    expect_equal("gain at zero duration", gain[15:0], 65535);
    expect_equal("gain at full duration", gain[31:16], 585);
    expect_equal("gain at half duration", gain[47:32], 8192);
    expect_equal("cap at half duration", cap[63:48], 32760);
    derive_constants(seven(9362, 9362, 9362, 0, 65535, 9362, 9362), gain, cap);
    expect_equal("cap at zero duration", cap[15:0], 4095);
    expect_equal("cap at full duration", cap[31:16], 65535);
    expect_equal("reset order", order_of(RESET_DURATION), RESET_ORDER);

    // shares through the seed index m[14:9]
    expect_equal("share 4095 of 2047.5", share(4095, 32760), 16384);
    expect_equal("share 1000 of 255.94", share(1000, 4095), 8386);
    expect_equal("share 100 of 62.5", share(100, 1000), 20479);
    expect_equal("share 2048 of 2047.5", share(2048, 32760), 32758);
    expect_equal("share of zero demand", share(0, 4095), 32768);
    expect_equal("share 4095 of 4095", share(4095, 65520), 32768);

    // split and drives with the reset table
    derive_constants(RESET_DURATION, gain, cap);
    expect_drives("black", lane_drives(rgb(0, 0, 0), DEFAULT_MATRIX, gain, cap),
                  seven_drives(0, 0, 0, 0, 0, 0, 0));
    expect_drives("grey 2000", lane_drives(rgb(2000, 2000, 2000), DEFAULT_MATRIX, gain, cap),
                  seven_drives(0, 0, 0, 0, 0, 0, 2000));
    expect_drives("red", lane_drives(rgb(4095, 0, 0), DEFAULT_MATRIX, gain, cap),
                  seven_drives(4095, 0, 0, 0, 0, 0, 0));
    expect_drives("yellow", lane_drives(rgb(4095, 4095, 0), DEFAULT_MATRIX, gain, cap),
                  seven_drives(0, 0, 0, 0, 0, 4095, 0));
    expect_drives("orange", lane_drives(rgb(3000, 1000, 0), DEFAULT_MATRIX, gain, cap),
                  seven_drives(2000, 0, 0, 0, 0, 1000, 0));
    expect_drives("cyan", lane_drives(rgb(0, 3000, 2000), DEFAULT_MATRIX, gain, cap),
                  seven_drives(0, 1000, 0, 2000, 0, 0, 0));
    expect_drives("magenta", lane_drives(rgb(1500, 500, 2500), DEFAULT_MATRIX, gain, cap),
                  seven_drives(0, 0, 1000, 0, 1000, 0, 500));
    expect_drives("green over equal red and blue", lane_drives(rgb(700, 900, 700), DEFAULT_MATRIX, gain, cap),
                  seven_drives(0, 200, 0, 0, 0, 0, 700));
    expect_equal("magenta bins", pixel_bins(rgb(1500, 500, 2500), DEFAULT_MATRIX),
                 seven_bins(0, 0, 125, 0, 125, 0, 62));
    expect_equal("yellow bins", pixel_bins(rgb(4095, 4095, 0), DEFAULT_MATRIX),
                 seven_bins(0, 0, 0, 0, 0, 511, 0));

    // every grey is white alone, within rounding
    for (int value = 0; value < 4096; value++) begin
      drives = lane_drives(rgb(value, value, value), DEFAULT_MATRIX, gain, cap);
      if (drives[71:0] != 0 || drives[83:72] > value + 1 || drives[83:72] + 1 < value) begin
        failed++;
        $display("FAIL grey %0d: drives %h", value, drives);
      end else begin
        passed++;
      end
    end

    // matrix rounding and saturation
    matrix = DEFAULT_MATRIX;
    matrix[31:16] = 16'hF800;
    expect_drives("red less half green", lane_drives(rgb(10, 1, 0), matrix, gain, cap),
                  seven_drives(9, 0, 0, 0, 0, 1, 0));
    matrix = DEFAULT_MATRIX;
    matrix[15:0] = 16'h2000;
    expect_drives("red doubled", lane_drives(rgb(3000, 0, 0), matrix, gain, cap),
                  seven_drives(4095, 0, 0, 0, 0, 0, 0));
    matrix[15:0] = 16'h8000;
    expect_drives("red negated", lane_drives(rgb(4095, 0, 0), matrix, gain, cap),
                  seven_drives(0, 0, 0, 0, 0, 0, 0));
    matrix = {9{16'h7FFF}};
    expect_drives("largest coefficients", lane_drives(rgb(4095, 4095, 4095), matrix, gain, cap),
                  seven_drives(0, 0, 0, 0, 0, 0, 4095));

    // white and yellow fields at half duration return their excess to the primaries
    derive_constants(seven(9362, 9362, 9362, 9362, 9362, 4681, 4681), gain, cap);
    expect_drives("grey at half white", lane_drives(rgb(4095, 4095, 4095), DEFAULT_MATRIX, gain, cap),
                  seven_drives(2048, 2048, 2048, 0, 0, 0, 4095));
    expect_drives("yellow at half yellow", lane_drives(rgb(4095, 4095, 0), DEFAULT_MATRIX, gain, cap),
                  seven_drives(2048, 2048, 0, 0, 0, 4095, 0));

    // black frame
    analysis.clear();
    for (int i = 0; i < 1000; i++) analysis.add_sample(pixel_bins(rgb(0, 0, 0), DEFAULT_MATRIX));
    expect_equal("black samples", analysis.samples, 1000);
    expect_equal("black bin 0", analysis.hist[6][0], 1000);
    analysis.analyze(DEFAULT_PCT, DEFAULT_RISE, DEFAULT_FALL, seven(21845, 21845, 21845, 0, 0, 0, 0),
                     duration, order);
    for (int f = 0; f < 7; f++) expect_equal($sformatf("black level %0d", f), analysis.level[f], 8);
    expect_table("black", duration, order, seven(15603, 15604, 15604, 4681, 4681, 4681, 4681),
                 slots(1, 2, 0, 3, 4, 5, 6));
    analysis.analyze(DEFAULT_PCT, 16'h8000, 16'h8000, RESET_DURATION, duration, order);
    expect_table("black from reset", duration, order, RESET_DURATION, RESET_ORDER);

    // six saturated fields and white at bin 0
    analysis.clear();
    analysis.add_sample(seven_bins(511, 511, 511, 511, 511, 511, 0));
    analysis.analyze(DEFAULT_PCT, 16'h8000, 16'h8000, RESET_DURATION, duration, order);
    expect_table("six saturated", duration, order,
                 seven(10919, 10919, 10919, 10919, 10919, 10919, 21), slots(0, 1, 2, 3, 4, 5, 6));
    analysis.analyze(DEFAULT_PCT, DEFAULT_RISE, DEFAULT_FALL, RESET_DURATION, duration, order);
    expect_table("six saturated filtered", duration, order,
                 seven(10138, 10141, 10141, 10141, 10141, 10141, 4692), slots(1, 2, 3, 4, 5, 0, 6));

    // rise 1.0 and fall 1/8 from a third of R, G, B to a quarter of C, M, Y, W
    analysis.clear();
    analysis.add_sample(seven_bins(0, 0, 0, 511, 511, 511, 511));
    analysis.analyze(DEFAULT_PCT, 16'h8000, 16'h1000, seven(21845, 21845, 21845, 0, 0, 0, 0),
                     duration, order);
    expect_table("primaries to secondaries", duration, order,
                 seven(10203, 10203, 10203, 8731, 8731, 8731, 8731), slots(0, 1, 2, 3, 4, 5, 6));

    // excess from the longest field, lowest index on a tie
    analysis.clear();
    analysis.add_sample(seven_bins(349, 349, 327, 301, 292, 167, 345));
    analysis.analyze(DEFAULT_PCT, 16'h8000, 16'h8000, RESET_DURATION, duration, order);
    expect_table("excess", duration, order,
                 seven(10731, 10734, 10059, 9262, 8986, 5152, 10611), slots(1, 0, 6, 2, 3, 4, 5));
    analysis.clear();
    analysis.add_sample(seven_bins(0, 0, 0, 5, 5, 5, 5));
    analysis.analyze(DEFAULT_PCT, 16'h8000, 16'h8000, RESET_DURATION, duration, order);
    expect_table("excess on a tie", duration, order,
                 seven(2427, 2427, 2427, 14562, 14564, 14564, 14564), slots(4, 5, 6, 3, 0, 1, 2));

    // thresholds over 100 samples in bins 0 to 99
    analysis.clear();
    for (int b = 0; b < 100; b++) analysis.add_sample(seven_bins(b, b, b, b, b, b, b));
    analysis.analyze(seven(16'h0000, 16'h8000, 16'hFD71, 16'hFFFF, 16'h8000, 16'h0000, 16'hFD71),
                     DEFAULT_RISE, DEFAULT_FALL, RESET_DURATION, duration, order);
    expect_equal("level at pct 0", analysis.level[0], 8);
    expect_equal("level at pct 0.5", analysis.level[1], 400);
    expect_equal("level at pct 0.99", analysis.level[2], 792);
    expect_equal("level at pct 1.0", analysis.level[3], 800);
    expect_table("thresholds", duration, order,
                 seven(4763, 8777, 12791, 12873, 8777, 4763, 12791), slots(3, 2, 6, 1, 4, 0, 5));

    // saturating counts
    analysis.clear();
    analysis.hist[2][7] = 32'hFFFF_FFFE;
    analysis.add_sample(seven_bins(0, 0, 7, 0, 0, 0, 0));
    analysis.add_sample(seven_bins(0, 0, 7, 0, 0, 0, 0));
    expect_equal("saturated count", analysis.hist[2][7], 32'hFFFF_FFFF);
    expect_equal("count beside it", analysis.hist[1][0], 2);

    // table hold register, its commit and the core's copy
    expect_equal("hold register at reset", hold.read(), 0);
    hold.write(32'hFFFF_FFFE);
    expect_equal("hold register bit 0 only", hold.read(), 0);
    hold.write(32'h0000_0003);
    expect_equal("hold register written", hold.read(), 1);
    hold.take();
    expect_equal("hold taken with no commit", hold.core_hold, 0);
    hold.commit();
    expect_equal("hold committed, not yet taken", hold.core_hold, 0);
    hold.take();
    expect_equal("hold taken at a frame gap", hold.core_hold, 1);

    // a table discarded under the hold, the next filtered against the held reset table
    duration = RESET_DURATION;
    order = RESET_ORDER;
    analysis.clear();
    analysis.add_sample(seven_bins(511, 511, 511, 511, 511, 511, 0));
    analysis.analyze(DEFAULT_PCT, 16'h8000, 16'h8000, duration, completed_duration, completed_order);
    expect_equal("table under the hold", hold.swap(completed_duration, completed_order, duration, order), 0);
    expect_table("held table", duration, order, RESET_DURATION, RESET_ORDER);
    analysis.analyze(DEFAULT_PCT, DEFAULT_RISE, DEFAULT_FALL, duration, completed_duration, completed_order);
    expect_table("filtered against the held table", completed_duration, completed_order,
                 seven(10138, 10141, 10141, 10141, 10141, 10141, 4692), slots(1, 2, 3, 4, 5, 0, 6));
    hold.write(32'h0);
    hold.commit();
    hold.take();
    expect_equal("table after the hold", hold.swap(completed_duration, completed_order, duration, order), 1);
    expect_table("table in force after the hold", duration, order,
                 seven(10138, 10141, 10141, 10141, 10141, 10141, 4692), slots(1, 2, 3, 4, 5, 0, 6));
    expect_equal("tables discarded", hold.discarded, 1);
    expect_equal("tables presented", hold.presented, 1);

    // each reset alone with the hold in force
    hold.write(32'h1);
    hold.commit();
    hold.take();
    hold.core_reset(1'b0);
    expect_equal("hold register after a core reset", hold.read(), 1);
    expect_equal("core's hold after a core reset", hold.core_hold, 0);
    hold.commit();
    hold.take();
    hold.apb_reset();
    expect_equal("hold register after an APB reset", hold.read(), 0);
    expect_equal("core's hold after an APB reset", hold.core_hold, 1);
    hold.write(32'h1);
    hold.commit();
    hold.core_reset(1'b1);
    expect_equal("core's hold with a commit pending at a core reset", hold.core_hold, 0);
    hold.take();
    expect_equal("commit set taken again after a core reset", hold.core_hold, 1);
    hold.write(32'h0);
    hold.commit();
    hold.apb_reset();
    hold.withdraw();
    hold.take();
    expect_equal("commit withdrawn by an APB reset", hold.core_hold, 1);

    // the table never sums above 1.0
    void'($urandom(1));
    for (int trial = 0; trial < 2000; trial++) begin
      logic [111:0] previous;
      logic [15:0]  rise, fall;
      analysis.clear();
      for (int s = 0; s < 1 + $urandom_range(3); s++)
        analysis.add_sample(seven_bins($urandom_range(511), $urandom_range(511), $urandom_range(511),
                                       $urandom_range(511), $urandom_range(511), $urandom_range(511),
                                       $urandom_range(511)));
      rise = 16'($urandom_range(32768));
      fall = 16'($urandom_range(32768));
      analysis.analyze(DEFAULT_PCT, 16'h8000, 16'h8000, RESET_DURATION, previous, order);
      analysis.clear();
      analysis.add_sample(seven_bins($urandom_range(511), $urandom_range(511), $urandom_range(511),
                                     $urandom_range(511), $urandom_range(511), $urandom_range(511),
                                     $urandom_range(511)));
      analysis.analyze(DEFAULT_PCT, rise, fall, previous, duration, order);
      sum = 0;
      for (int f = 0; f < 7; f++) sum += duration[16 * f +: 16];
      if (sum > 65535) begin
        failed++;
        $display("FAIL random table %0d: sum %0d", trial, sum);
      end else begin
        passed++;
      end
    end

    // a failure ends in $fatal to give the run a nonzero exit status
    if (failed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
  end

endmodule
