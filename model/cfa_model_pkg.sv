package cfa_model_pkg;

  localparam logic [111:0] RESET_DURATION = {7{16'd9362}};
  localparam logic [20:0]  RESET_ORDER    = 21'o6543210;
  localparam logic [143:0] DEFAULT_MATRIX = {16'h1000, 48'h0, 16'h1000, 48'h0, 16'h1000};
  localparam logic [111:0] DEFAULT_PCT    = {7{16'hFD71}};
  localparam logic [15:0]  DEFAULT_RISE   = 16'h4000;
  localparam logic [15:0]  DEFAULT_FALL   = 16'h4000;
  localparam logic [11:0]  DEFAULT_ACTIVE_LINES = 12'd2160;
  localparam logic         DEFAULT_TABLE_HOLD = 1'b0;

  localparam longint unsigned REFERENCE_DURATION = 9362;

  // division of non-negative integers, rounded half up
  function automatic longint unsigned div_round(input longint unsigned a, input longint unsigned b);
    return (2 * a + b) / (2 * b);
  endfunction

  function automatic logic [15:0] seed(input logic [5:0] index);
    return 16'(div_round(64'd1 << 22, 64'd129 + 2 * longint'(index)));
  endfunction

  // matrix
  function automatic logic [11:0] matrix_row(input logic [35:0] pixel, input logic [143:0] matrix,
                                             input int row);
    longint sum;
    sum = 2048;
    for (int i = 0; i < 3; i++)
      sum += longint'($signed(matrix[16 * (3 * row + i) +: 16])) * longint'(pixel[12 * i +: 12]);
    sum = sum >>> 12;
    if (sum < 0) return 12'd0;
    if (sum > 4095) return 12'd4095;
    return 12'(sum);
  endfunction

  // split into seven demands, field of the secondary
  function automatic void split(input logic [35:0] pixel, input logic [143:0] matrix,
                                output logic [11:0] demand [7], output int secondary);
    logic [11:0] red, green, blue, white, common;

    red   = matrix_row(pixel, matrix, 0);
    green = matrix_row(pixel, matrix, 1);
    blue  = matrix_row(pixel, matrix, 2);
    white = red;
    if (green < white) white = green;
    if (blue < white) white = blue;
    red   -= white;
    green -= white;
    blue  -= white;

    if (blue == 0) begin
      secondary = 5;
      common = (red < green) ? red : green;
      red   -= common;
      green -= common;
    end else if (red == 0) begin
      secondary = 3;
      common = (green < blue) ? green : blue;
      green -= common;
      blue  -= common;
    end else begin
      secondary = 4;
      common = (red < blue) ? red : blue;
      red  -= common;
      blue -= common;
    end

    demand[0] = red;
    demand[1] = green;
    demand[2] = blue;
    demand[3] = 12'd0;
    demand[4] = 12'd0;
    demand[5] = 12'd0;
    demand[secondary] = common;
    demand[6] = white;
  endfunction

  // share of a demand that fits the capacity of its field, U1.15
  function automatic logic [15:0] share(input logic [11:0] demand, input logic [15:0] capacity);
    logic [11:0] x1;
    int          position;
    logic [15:0] mantissa, y0, e, t, y1;
    logic [31:0] q;
    longint unsigned scaled;

    x1 = (demand == 0) ? 12'd1 : demand;
    position = 0;
    for (int i = 0; i < 12; i++)
      if (x1[i]) position = i;
    mantissa = 16'(x1) << (15 - position);
    y0 = seed(mantissa[14:9]);

    e  = 16'((longint'(mantissa) * longint'(y0) + (64'd1 << 14)) >> 15);
    t  = 16'(64'd65536 - longint'(e));
    y1 = 16'((longint'(y0) * longint'(t) + (64'd1 << 14)) >> 15);
    q  = 32'(longint'(capacity) * longint'(y1));

    scaled = (longint'(q) + (64'd1 << (position + 3))) >> (position + 4);
    return (scaled > 32768) ? 16'd32768 : 16'(scaled);
  endfunction

  function automatic logic [62:0] pixel_bins(input logic [35:0] pixel, input logic [143:0] matrix);
    logic [11:0] demand [7];
    int          secondary;
    logic [62:0] sample_bins;

    split(pixel, matrix, demand, secondary);
    for (int f = 0; f < 7; f++)
      sample_bins[9 * f +: 9] = demand[f][11:3];
    return sample_bins;
  endfunction

  function automatic logic [83:0] lane_drives(input logic [35:0] pixel, input logic [143:0] matrix,
                                              input logic [111:0] gain, input logic [63:0] cap);
    logic [11:0] demand [7];
    int          secondary;
    logic [15:0] share_white, share_secondary;
    longint      assigned_white, assigned_secondary, spare_white, spare_secondary;
    longint      field_demand [7];
    longint      drive;
    logic [83:0] drives;

    split(pixel, matrix, demand, secondary);

    // shares of white and of the secondary
    share_white     = share(demand[6], cap[48 +: 16]);
    share_secondary = share(demand[secondary], cap[16 * (secondary - 3) +: 16]);

    // assigned and returned demand
    assigned_white     = (longint'(share_white) * longint'(demand[6]) + 1024) >> 11;
    assigned_secondary = (longint'(share_secondary) * longint'(demand[secondary]) + 1024) >> 11;
    spare_white        = 16 * longint'(demand[6]) - assigned_white;
    spare_secondary    = 16 * longint'(demand[secondary]) - assigned_secondary;

    for (int f = 0; f < 3; f++) begin
      field_demand[f] = 16 * longint'(demand[f]) + spare_white;
      if ((secondary == 5 && f != 2) || (secondary == 3 && f != 0) || (secondary == 4 && f != 1))
        field_demand[f] += spare_secondary;
    end
    field_demand[3] = 0;
    field_demand[4] = 0;
    field_demand[5] = 0;
    field_demand[secondary] = assigned_secondary;
    field_demand[6] = assigned_white;

    // drives
    for (int f = 0; f < 7; f++) begin
      drive = (field_demand[f] * longint'(gain[16 * f +: 16]) + (64'd1 << 15)) >> 16;
      drives[12 * f +: 12] = (drive > 4095) ? 12'd4095 : 12'(drive);
    end
    return drives;
  endfunction

  function automatic void derive_constants(input logic [111:0] duration,
                                           output logic [111:0] gain, output logic [63:0] cap);
    longint unsigned field_duration, field_gain, field_cap;

    for (int f = 0; f < 7; f++) begin
      field_duration = longint'(duration[16 * f +: 16]);
      if (field_duration == 0)
        field_gain = 65535;
      else
        field_gain = div_round(REFERENCE_DURATION * 4096, field_duration);
      if (field_gain > 65535) field_gain = 65535;
      gain[16 * f +: 16] = 16'(field_gain);

      field_cap = div_round(64'd4095 * 65536, field_gain);
      if (field_cap > 65535) field_cap = 65535;
      if (f >= 3) cap[16 * (f - 3) +: 16] = 16'(field_cap);
    end
  endfunction

  function automatic logic [20:0] order_of(input logic [111:0] duration);
    logic [20:0] order;
    int          slot;

    for (int f = 0; f < 7; f++) begin
      slot = 0;
      for (int g = 0; g < 7; g++)
        if (duration[16 * g +: 16] > duration[16 * f +: 16] ||
            (duration[16 * g +: 16] == duration[16 * f +: 16] && g < f))
          slot++;
      order[3 * slot +: 3] = 3'(f);
    end
    return order;
  endfunction

  class cfa_analysis_model;
    int unsigned hist[7][512];
    int unsigned samples;
    logic [12:0] level[7];

    function void clear();
      for (int f = 0; f < 7; f++)
        for (int b = 0; b < 512; b++)
          hist[f][b] = 0;
      samples = 0;
    endfunction

    // the sample count saturates like the bins, as no width is given for it
    function void add_sample(input logic [62:0] sample_bins);
      for (int f = 0; f < 7; f++)
        if (hist[f][sample_bins[9 * f +: 9]] != 32'hFFFF_FFFF)
          hist[f][sample_bins[9 * f +: 9]]++;
      if (samples != 32'hFFFF_FFFF)
        samples++;
    endfunction

    function void analyze(input logic [111:0] pct, input logic [15:0] rise, input logic [15:0] fall,
                          input logic [111:0] prev, output logic [111:0] duration,
                          output logic [20:0] order);
      longint unsigned threshold, running, level_sum, filtered_sum, scaled_sum;
      longint          normalized [7], filtered [7], scaled [7];
      longint          difference, constant;
      int              bin, longest;

      // levels
      level_sum = 0;
      for (int f = 0; f < 7; f++) begin
        threshold = (longint'(pct[16 * f +: 16]) * longint'(samples) + (64'd1 << 15)) >> 16;
        // the running count is kept exact, as no width is given for it
        running = 0;
        bin = -1;
        for (int b = 0; b < 512; b++) begin
          running += longint'(hist[f][b]);
          if (bin < 0 && running >= threshold) bin = b;
        end
        // not reached only with counts that disagree with the sample count; take the top bin
        if (bin < 0) bin = 511;
        level[f] = 13'(8 * (bin + 1));
        level_sum += longint'(level[f]);
      end

      // normalize and filter
      filtered_sum = 0;
      for (int f = 0; f < 7; f++) begin
        normalized[f] = longint'(div_round(longint'(level[f]) * 65536, level_sum));
        if (normalized[f] > 65535) normalized[f] = 65535;
        difference = normalized[f] - longint'(prev[16 * f +: 16]);
        constant = (normalized[f] > longint'(prev[16 * f +: 16])) ? longint'(rise) : longint'(fall);
        // the product takes 34 signed bits, a width that is not given
        filtered[f] = longint'(prev[16 * f +: 16]) + ((constant * difference + (64'sd1 <<< 14)) >>> 15);
        filtered_sum += filtered[f];
      end

      // scale down together
      scaled_sum = 0;
      for (int f = 0; f < 7; f++) begin
        if (filtered_sum > 65535)
          scaled[f] = longint'(div_round(filtered[f] * 65535, filtered_sum));
        else
          scaled[f] = filtered[f];
        scaled_sum += scaled[f];
      end

      // excess from the longest, read on the scaled durations
      if (scaled_sum > 65535) begin
        longest = 0;
        for (int f = 1; f < 7; f++)
          if (scaled[f] > scaled[longest]) longest = f;
        scaled[longest] -= longint'(scaled_sum - 65535);
      end

      for (int f = 0; f < 7; f++)
        duration[16 * f +: 16] = 16'(scaled[f]);
      order = order_of(duration);
    endfunction
  endclass

  // table hold, from release 1.2 on
  class cfa_hold_model;
    logic register_hold = DEFAULT_TABLE_HOLD;
    logic commit_hold = DEFAULT_TABLE_HOLD;
    logic core_hold = DEFAULT_TABLE_HOLD;
    bit   requested = 1'b0;
    int   presented = 0;
    int   discarded = 0;

    // the caller refuses a write while a commit is pending, as for every configuration register
    function void write(input logic [31:0] data);
      register_hold = data[0];
    endfunction

    function logic [31:0] read();
      return {31'h0, register_hold};
    endfunction

    function void commit();
      commit_hold = register_hold;
      requested = 1'b1;
    endfunction

    // the core's copy loads from the commit set at a frame gap
    function void take();
      if (requested)
        core_hold = commit_hold;
      requested = 1'b0;
    endfunction

    function void withdraw();
      requested = 1'b0;
    endfunction

    // The commit set is not reset, so a request still pending on the pclk side is taken again after
    // a core reset. Whether an APB reset withdrew a request before the core took it is for the caller.
    function void core_reset(input bit pending);
      core_hold = DEFAULT_TABLE_HOLD;
      requested = pending;
    endfunction

    function void apb_reset();
      register_hold = DEFAULT_TABLE_HOLD;
    endfunction

    // a completed table at its swap point; under the hold the table in force stays, and with it the
    // filter's previous table
    function bit swap(input logic [111:0] completed_duration, input logic [20:0] completed_order,
                      inout logic [111:0] duration, inout logic [20:0] order);
      if (core_hold) begin
        discarded++;
        return 1'b0;
      end
      duration = completed_duration;
      order = completed_order;
      presented++;
      return 1'b1;
    endfunction
  endclass

endpackage
