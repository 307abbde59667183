// ACCESS_DUT names the statistics unit of the bench's design, for example ellsworth_cfa_tb.dut.u_stats
module stats_access_count;

  localparam string FIELDS = "RGBCMYW";

  logic       clk;
  logic [6:0] read_enable;
  logic [6:0] write_enable;
  logic [3:1] sweep_read_q;
  logic [3:1] pass_write_q;

  assign clk = `ACCESS_DUT.clk;

  for (genvar f = 0; f < 7; f++) begin : gen_field
    assign read_enable[f]  = `ACCESS_DUT.gen_field[f].u_ram.u_macro.A_MEN;
    assign write_enable[f] = `ACCESS_DUT.gen_field[f].u_ram.u_macro.B_MEN;
  end

  // an engine request reaches port A one cycle after the unit takes it and port B three cycles after
  always @(posedge clk) begin
    sweep_read_q <= {sweep_read_q[2:1], `ACCESS_DUT.mem_read === 1'b1};
    pass_write_q <= {pass_write_q[2:1], `ACCESS_DUT.mem_clear === 1'b1};
  end

  longint sample_reads [7];
  longint sample_writes [7];
  longint pass_reads [7];
  longint pass_writes [7];

  initial
    for (int f = 0; f < 7; f++) begin
      sample_reads[f] = 0;
      sample_writes[f] = 0;
      pass_reads[f] = 0;
      pass_writes[f] = 0;
    end

  always @(posedge clk) begin
    for (int f = 0; f < 7; f++) begin
      if (read_enable[f] === 1'b1) begin
        if (sweep_read_q[1])
          pass_reads[f]++;
        else
          sample_reads[f]++;
      end
      if (write_enable[f] === 1'b1) begin
        if (pass_write_q[3])
          pass_writes[f]++;
        else
          sample_writes[f]++;
      end
    end
  end

  final begin
    longint totals [4] = '{0, 0, 0, 0};
    $display("ACCESSES field  sample reads  sample writes  pass reads  pass writes  reads    writes");
    for (int f = 0; f < 7; f++) begin
      $display("ACCESSES %s      %12d  %13d  %10d  %11d  %7d  %7d", FIELDS.substr(f, f), sample_reads[f],
               sample_writes[f], pass_reads[f], pass_writes[f], sample_reads[f] + pass_reads[f],
               sample_writes[f] + pass_writes[f]);
      totals[0] += sample_reads[f];
      totals[1] += sample_writes[f];
      totals[2] += pass_reads[f];
      totals[3] += pass_writes[f];
    end
    $display("ACCESSES total  %12d  %13d  %10d  %11d  %7d  %7d", totals[0], totals[1], totals[2], totals[3],
             totals[0] + totals[2], totals[1] + totals[3]);
  end

endmodule
