module cfa_stats #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_user,
  input  logic                 in_last,
  input  logic [11:0]          active_lines,
  input  logic [LANES-1:0]     tap_valid,
  input  logic [LANES*63-1:0]  tap_bins,
  output logic                 frame_open,
  output logic                 close_normal,
  output logic                 length_error,
  output logic                 overrun,
  input  logic                 engine_idle,
  input  logic                 mem_clean,
  output logic                 sampled_close,
  output logic                 sampled_error,
  output logic [31:0]          sample_count,
  output logic                 stats_empty,
  input  logic                 mem_read,
  input  logic                 mem_clear,
  input  logic [8:0]           mem_address,
  output logic                 sweep_valid,
  output logic [223:0]         sweep_data
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  logic                 valid_s0;
  logic                 user_s0;
  logic                 last_s0;
  logic                 count_clk;
  logic [11:0]          line_q;
  logic [LANE_BITS-1:0] line_lane_q;
  logic [LANE_BITS-1:0] next_lane_q;
  logic                 frame_sampled_q;
  logic                 frame_open_q;

  logic [11:0]          line_now;
  logic [LANE_BITS-1:0] line_lane_now;
  logic [LANE_BITS-1:0] lane_now;
  logic                 frame_start;
  logic                 open_now;
  logic                 start_allowed;
  logic                 start_sampled;
  logic                 sampled_now;
  logic                 sample_s0;
  logic                 last_line;
  logic                 close_now;
  logic                 error_now;
  logic                 overrun_now;

  logic                 count_sample_clk;
  logic [31:0]          sample_count_q;

  logic [4:1]           sample_q;
  logic [LANE_BITS-1:0] lane_q [4:1];
  logic                 transport1_clk;
  logic                 transport2_clk;
  logic                 transport1_valid_q;
  logic                 transport2_valid_q;
  logic [62:0]          transport1_bins_q;
  logic [62:0]          transport2_bins_q;
  logic [62:0]          tap_selected;

  logic                 request;
  logic [6:0]           field_busy;
  logic [6:0]           field_busy_next;
  logic                 stats_empty_q;

  function automatic logic [LANE_BITS-1:0] next_lane(input logic [LANE_BITS-1:0] lane);
    return (32'(lane) == LANES - 1) ? '0 : lane + 1'b1;
  endfunction

  // input register, level with the lanes' S0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s0 <= 1'b0;
      user_s0  <= 1'b0;
      last_s0  <= 1'b0;
    end else begin
      valid_s0 <= in_valid;
      user_s0  <= in_user;
      last_s0  <= in_last;
    end
  end

  // beat and line counts
  // Only the beat count modulo LANES is kept. The line count keeps a phase of
  // its own because it wraps at 4096, which is not a multiple of three lanes.
  assign line_now      = user_s0 ? 12'd0 : line_q;
  assign line_lane_now = user_s0 ? '0 : line_lane_q;
  assign lane_now      = user_s0 ? '0 : next_lane_q;

  // frame state
  // engine_idle and mem_clean fall two cycles after the beat that ends a
  // sampled frame, so the registered pulses block a start of frame in between.
  assign frame_start   = valid_s0 & user_s0;
  assign open_now      = frame_start | frame_open_q;
  assign start_allowed = engine_idle & mem_clean & ~sampled_close & ~sampled_error;
  assign start_sampled = frame_start & ~frame_open_q & start_allowed;
  assign sampled_now   = user_s0 ? start_sampled : frame_sampled_q;
  assign sample_s0     = valid_s0 & open_now & sampled_now;
  assign last_line     = (active_lines != 12'd0) && (line_now == active_lines - 12'd1);
  assign close_now     = valid_s0 & last_s0 & open_now & last_line;
  assign error_now     = frame_start & frame_open_q;
  assign overrun_now   = frame_start & ~frame_open_q & ~start_allowed;

  cfa_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (valid_s0),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q          <= 12'd0;
      line_lane_q     <= '0;
      next_lane_q     <= '0;
      frame_sampled_q <= 1'b0;
      frame_open_q    <= 1'b0;
    end else begin
      if (last_s0) begin
        line_q      <= line_now + 12'd1;
        line_lane_q <= (line_now == 12'd4095) ? '0 : next_lane(line_lane_now);
        next_lane_q <= (line_now == 12'd4095) ? '0 : next_lane(line_lane_now);
      end else begin
        line_q      <= line_now;
        line_lane_q <= line_lane_now;
        next_lane_q <= next_lane(lane_now);
      end
      frame_sampled_q <= sampled_now & ~close_now;
      frame_open_q    <= open_now & ~close_now;
    end
  end

  assign frame_open = frame_open_q;

  // frame pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_normal  <= 1'b0;
      length_error  <= 1'b0;
      overrun       <= 1'b0;
      sampled_close <= 1'b0;
      sampled_error <= 1'b0;
    end else begin
      close_normal  <= close_now;
      length_error  <= error_now;
      overrun       <= overrun_now;
      sampled_close <= close_now & sampled_now;
      sampled_error <= error_now & frame_sampled_q;
    end
  end

  // sample count, saturating like the bins
  cfa_clock_gate u_sample_count_gate (
    .clk         (clk),
    .enable      (sample_s0),
    .test_enable (scan_en),
    .gated_clk   (count_sample_clk)
  );

  always_ff @(posedge count_sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count_q <= 32'd0;
    end else if (user_s0) begin
      sample_count_q <= 32'd1;
    end else if (sample_count_q != 32'hFFFF_FFFF) begin
      sample_count_q <= sample_count_q + 32'd1;
    end
  end

  assign sample_count = sample_count_q;

  // sample delay line, S1 to S4
  // Every lane must be valid at S4 for a beat that the delay line samples. The check is made here,
  // out of reset only, because a simulator that starts the reset synchronizer low gives the delay
  // line no reset edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= {sample_q[3:1], sample_s0};
      if (sample_q[4]) begin
        sampled_lane_valid : assert (tap_valid[lane_q[4]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_q[1] <= lane_now;
    lane_q[2] <= lane_q[1];
    lane_q[3] <= lane_q[2];
    lane_q[4] <= lane_q[3];
  end

  // lane tap at S4
  always_comb begin
    tap_selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_q[4] == LANE_BITS'(lane)) begin
        tap_selected = tap_bins[63 * lane +: 63];
      end
    end
  end

  // transport to the memory band
  cfa_clock_gate u_transport1_gate (
    .clk         (clk),
    .enable      (sample_q[4]),
    .test_enable (scan_en),
    .gated_clk   (transport1_clk)
  );

  always_ff @(posedge transport1_clk) begin
    transport1_bins_q <= tap_selected;
  end

  cfa_clock_gate u_transport2_gate (
    .clk         (clk),
    .enable      (transport1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (transport2_clk)
  );

  always_ff @(posedge transport2_clk) begin
    transport2_bins_q <= transport1_bins_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport1_valid_q <= 1'b0;
      transport2_valid_q <= 1'b0;
    end else begin
      transport1_valid_q <= sample_q[4];
      transport2_valid_q <= transport1_valid_q;
    end
  end

  // read-modify-write pipelines
  assign request = mem_read | mem_clear;

  for (genvar f = 0; f < 7; f++) begin : gen_field
    logic        read_clk;
    logic        access_clk;
    logic        write_clk;
    logic        near_clk;
    logic        far_clk;
    logic        bin0_clk;
    logic        read_sample_q;
    logic        read_engine_q;
    logic        read_clear_q;
    logic        read_made_q;
    logic        read_zero_q;
    logic        read_near_q;
    logic        read_far_q;
    logic [8:0]  read_bin_q;
    logic        access_sample_q;
    logic        access_engine_q;
    logic        access_clear_q;
    logic        access_read_q;
    logic        access_zero_q;
    logic        access_near_q;
    logic        access_far_q;
    logic [8:0]  access_bin_q;
    logic        write_sample_q;
    logic        write_engine_q;
    logic        write_clear_q;
    logic        write_made_q;
    logic        write_read_q;
    logic        write_zero_q;
    logic [8:0]  write_bin_q;
    logic        hit_near_q;
    logic        hit_far_q;
    logic [8:0]  bin_next;
    logic        zero_next;
    logic        near_next;
    logic        far_next;
    logic        read_next;
    logic        write_next;
    logic        near_load;
    logic [31:0] read_data;
    logic [31:0] count_base;
    logic [31:0] count_next;
    logic [31:0] write_data;
    logic        near_valid_q;
    logic [31:0] near_count_q;
    logic [31:0] far_count_q;
    logic [31:0] bin0_count_q;

    // access decisions, registered ahead of the ports they drive
    // Samples and engine requests never share the stages, so the hits need no request term.
    assign bin_next   = request ? mem_address : transport2_bins_q[9 * f +: 9];
    assign zero_next  = (bin_next == 9'd0);
    assign near_next  = read_sample_q & (read_bin_q == bin_next) & ~zero_next;
    assign far_next   = access_sample_q & (access_bin_q == bin_next) & ~zero_next & ~near_next;
    assign read_next  = (transport2_valid_q | mem_read) & ~zero_next & ~near_next & ~far_next;
    assign write_next = access_sample_q & ~access_zero_q & ~(read_sample_q & read_near_q);

    // stage valids
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_sample_q   <= 1'b0;
        read_engine_q   <= 1'b0;
        read_clear_q    <= 1'b0;
        read_made_q     <= 1'b0;
        access_sample_q <= 1'b0;
        access_engine_q <= 1'b0;
        access_clear_q  <= 1'b0;
        access_read_q   <= 1'b0;
        write_sample_q  <= 1'b0;
        write_engine_q  <= 1'b0;
        write_clear_q   <= 1'b0;
        write_made_q    <= 1'b0;
        near_valid_q    <= 1'b0;
      end else begin
        read_sample_q   <= transport2_valid_q;
        read_engine_q   <= mem_read;
        read_clear_q    <= mem_clear;
        read_made_q     <= read_next;
        access_sample_q <= read_sample_q;
        access_engine_q <= read_engine_q;
        access_clear_q  <= read_clear_q;
        access_read_q   <= read_made_q;
        write_sample_q  <= access_sample_q;
        write_engine_q  <= access_engine_q;
        write_clear_q   <= access_clear_q;
        write_made_q    <= write_next;
        near_valid_q    <= near_load;
      end
    end

    // bin into port A
    cfa_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (transport2_valid_q | request),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_bin_q  <= bin_next;
      read_zero_q <= zero_next;
      read_near_q <= near_next;
      read_far_q  <= far_next;
    end

    // memory access
    cfa_clock_gate u_access_gate (
      .clk         (clk),
      .enable      (read_sample_q | read_engine_q | read_clear_q),
      .test_enable (scan_en),
      .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
      access_bin_q  <= read_bin_q;
      access_zero_q <= read_zero_q;
      access_near_q <= read_near_q;
      access_far_q  <= read_far_q;
    end

    // write stage, with one select per count source
    cfa_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (access_sample_q | access_clear_q),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_bin_q  <= access_bin_q;
      write_read_q <= access_read_q;
      write_zero_q <= access_zero_q;
      hit_near_q   <= access_near_q;
      hit_far_q    <= access_far_q;
    end

    cfa_hist_ram u_ram (
      .clk            (clk),
      .scan_en        (scan_en),
      .read_enable    (read_made_q),
      .read_address   (read_bin_q),
      .capture_enable (access_read_q),
      .read_data      (read_data),
      .write_enable   (write_made_q | write_clear_q),
      .write_address  (write_bin_q),
      .write_data     (write_data)
    );

    // increment
    // The selects are one-hot. The sweep reads through them too, which gives it bin 0 from the bin-0 count.
    assign count_base = ({32{write_read_q}} & read_data) |
                        ({32{hit_near_q}}   & near_count_q) |
                        ({32{hit_far_q}}    & far_count_q) |
                        ({32{write_zero_q}} & bin0_count_q);
    assign count_next = (count_base == 32'hFFFF_FFFF) ? count_base : count_base + 32'd1;
    assign write_data = write_sample_q ? count_next : 32'd0;

    // bin-0 count
    // It loads the written count, which is zero where a sweep or clear pass writes bin 0.
    cfa_clock_gate u_bin0_gate (
      .clk         (clk),
      .enable      ((write_sample_q | write_clear_q) & write_zero_q),
      .test_enable (scan_en),
      .gated_clk   (bin0_clk)
    );

    always_ff @(posedge bin0_clk or negedge rst_n) begin
      if (!rst_n) begin
        bin0_count_q <= 32'd0;
      end else begin
        bin0_count_q <= write_data;
      end
    end

    // counts in flight, kept for samples outside bin 0 only
    assign near_load = write_sample_q & ~write_zero_q;

    cfa_clock_gate u_near_gate (
      .clk         (clk),
      .enable      (near_load),
      .test_enable (scan_en),
      .gated_clk   (near_clk)
    );

    always_ff @(posedge near_clk) begin
      near_count_q <= count_next;
    end

    cfa_clock_gate u_far_gate (
      .clk         (clk),
      .enable      (near_valid_q),
      .test_enable (scan_en),
      .gated_clk   (far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_count_q <= near_count_q;
    end

    assign field_busy[f]      = read_sample_q | read_engine_q | read_clear_q |
                                access_sample_q | access_engine_q | access_clear_q |
                                write_sample_q | write_engine_q | write_clear_q;
    assign field_busy_next[f] = transport2_valid_q | request |
                                read_sample_q | read_engine_q | read_clear_q |
                                access_sample_q | access_engine_q | access_clear_q;
    assign sweep_data[32 * f +: 32] = count_base;

    if (f == 0) begin : gen_sweep_valid
      assign sweep_valid = write_engine_q;
    end
  end

  // drained flag
  // registered from the inputs of the stages, the s0 sample and the engine's request included, so it
  // equals the empty state of s1 to the memory writes in every cycle and the engine reads a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_empty_q <= 1'b1;
    end else begin
      stats_empty_q <= ~sample_s0 & ~(|sample_q) & ~transport1_valid_q & ~(|field_busy_next);
    end
  end

  assign stats_empty = stats_empty_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      empty_matches_stages : assert (stats_empty_q ==
                                     (~(|sample_q) & ~transport1_valid_q & ~transport2_valid_q & ~(|field_busy)));
    end
  end

endmodule
