module cfa_seed_rom (
  input  logic [5:0]  index,
  output logic [14:0] seed
);

  // reciprocal at the middle of each 1/64 step of the mantissa, U1.15
  always_comb begin
    case (index)
      6'd0: seed = 15'd32514;
      6'd1: seed = 15'd32018;
      6'd2: seed = 15'd31536;
      6'd3: seed = 15'd31069;
      6'd4: seed = 15'd30615;
      6'd5: seed = 15'd30175;
      6'd6: seed = 15'd29747;
      6'd7: seed = 15'd29331;
      6'd8: seed = 15'd28926;
      6'd9: seed = 15'd28533;
      6'd10: seed = 15'd28150;
      6'd11: seed = 15'd27777;
      6'd12: seed = 15'd27414;
      6'd13: seed = 15'd27060;
      6'd14: seed = 15'd26715;
      6'd15: seed = 15'd26379;
      6'd16: seed = 15'd26052;
      6'd17: seed = 15'd25732;
      6'd18: seed = 15'd25420;
      6'd19: seed = 15'd25116;
      6'd20: seed = 15'd24818;
      6'd21: seed = 15'd24528;
      6'd22: seed = 15'd24245;
      6'd23: seed = 15'd23967;
      6'd24: seed = 15'd23697;
      6'd25: seed = 15'd23432;
      6'd26: seed = 15'd23173;
      6'd27: seed = 15'd22920;
      6'd28: seed = 15'd22672;
      6'd29: seed = 15'd22429;
      6'd30: seed = 15'd22192;
      6'd31: seed = 15'd21960;
      6'd32: seed = 15'd21732;
      6'd33: seed = 15'd21509;
      6'd34: seed = 15'd21291;
      6'd35: seed = 15'd21077;
      6'd36: seed = 15'd20867;
      6'd37: seed = 15'd20662;
      6'd38: seed = 15'd20460;
      6'd39: seed = 15'd20262;
      6'd40: seed = 15'd20068;
      6'd41: seed = 15'd19878;
      6'd42: seed = 15'd19692;
      6'd43: seed = 15'd19508;
      6'd44: seed = 15'd19329;
      6'd45: seed = 15'd19152;
      6'd46: seed = 15'd18979;
      6'd47: seed = 15'd18809;
      6'd48: seed = 15'd18641;
      6'd49: seed = 15'd18477;
      6'd50: seed = 15'd18316;
      6'd51: seed = 15'd18157;
      6'd52: seed = 15'd18001;
      6'd53: seed = 15'd17848;
      6'd54: seed = 15'd17697;
      6'd55: seed = 15'd17549;
      6'd56: seed = 15'd17404;
      6'd57: seed = 15'd17261;
      6'd58: seed = 15'd17120;
      6'd59: seed = 15'd16981;
      6'd60: seed = 15'd16845;
      6'd61: seed = 15'd16710;
      6'd62: seed = 15'd16578;
      6'd63: seed = 15'd16448;
    endcase
  end

endmodule
