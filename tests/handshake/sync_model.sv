`timescale 1ns/1fs

module cfa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  localparam realtime MAX_DELAY = 7.5;
  localparam realtime WINDOW = 0.1;
  localparam realtime STEP = 0.000001;

  logic [WIDTH-1:0] arrived = '0;
  logic [WIDTH-1:0] replaced = '0;
  realtime          changed_at [WIDTH];
  realtime          last_arrival [WIDTH];
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  int               state;
  int unsigned      unsettled = 0;

  // each instance draws from its own stream, set by +seed and the instance name
  initial begin
    automatic string path = $sformatf("%m");
    automatic int seed = 1;

    void'($value$plusargs("seed=%d", seed));
    state = seed * 7919;
    foreach (path[k]) begin
      state = state * 31 + int'(path[k]);
    end
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = -1.0;
      last_arrival[i] = 0.0;
    end
  end

  function automatic int unsigned draw(int unsigned range);
    return $unsigned($random(state)) % range;
  endfunction

  // transport delay of each bit, in the order of its own changes
  for (genvar i = 0; i < WIDTH; i++) begin : paths
    always @(async_in[i]) begin
      automatic logic    value = async_in[i];
      automatic realtime at = $realtime + MAX_DELAY * real'(draw(750001)) / 750000.0;

      if (at <= last_arrival[i]) begin
        at = last_arrival[i] + STEP;
      end
      last_arrival[i] = at;
      fork
        begin
          #(at - $realtime);
          replaced[i] = arrived[i];
          arrived[i] = value;
          changed_at[i] = $realtime;
        end
      join_none
    end
  end

  // a first flop whose input moved inside the window keeps either value
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($realtime - changed_at[i] < WINDOW) begin
          unsettled++;
          stage1_q[i] <= draw(2) ? arrived[i] : replaced[i];
        end else begin
          stage1_q[i] <= arrived[i];
        end
      end
      stage2_q <= stage1_q;
    end
  end

  assign sync_out = stage2_q;

endmodule
