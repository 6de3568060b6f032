// Trigonometric table shared by the rotators
package cpr_trig_pkg;

  // round(127 cos(2 pi k / 256)) for k = 0 to 64
  function automatic logic signed [7:0] quarter_cos(input logic [6:0] index);
    case (index)
      7'd0: quarter_cos = 8'sd127;
      7'd1: quarter_cos = 8'sd127;
      7'd2: quarter_cos = 8'sd127;
      7'd3: quarter_cos = 8'sd127;
      7'd4: quarter_cos = 8'sd126;
      7'd5: quarter_cos = 8'sd126;
      7'd6: quarter_cos = 8'sd126;
      7'd7: quarter_cos = 8'sd125;
      7'd8: quarter_cos = 8'sd125;
      7'd9: quarter_cos = 8'sd124;
      7'd10: quarter_cos = 8'sd123;
      7'd11: quarter_cos = 8'sd122;
      7'd12: quarter_cos = 8'sd122;
      7'd13: quarter_cos = 8'sd121;
      7'd14: quarter_cos = 8'sd120;
      7'd15: quarter_cos = 8'sd118;
      7'd16: quarter_cos = 8'sd117;
      7'd17: quarter_cos = 8'sd116;
      7'd18: quarter_cos = 8'sd115;
      7'd19: quarter_cos = 8'sd113;
      7'd20: quarter_cos = 8'sd112;
      7'd21: quarter_cos = 8'sd111;
      7'd22: quarter_cos = 8'sd109;
      7'd23: quarter_cos = 8'sd107;
      7'd24: quarter_cos = 8'sd106;
      7'd25: quarter_cos = 8'sd104;
      7'd26: quarter_cos = 8'sd102;
      7'd27: quarter_cos = 8'sd100;
      7'd28: quarter_cos = 8'sd98;
      7'd29: quarter_cos = 8'sd96;
      7'd30: quarter_cos = 8'sd94;
      7'd31: quarter_cos = 8'sd92;
      7'd32: quarter_cos = 8'sd90;
      7'd33: quarter_cos = 8'sd88;
      7'd34: quarter_cos = 8'sd85;
      7'd35: quarter_cos = 8'sd83;
      7'd36: quarter_cos = 8'sd81;
      7'd37: quarter_cos = 8'sd78;
      7'd38: quarter_cos = 8'sd76;
      7'd39: quarter_cos = 8'sd73;
      7'd40: quarter_cos = 8'sd71;
      7'd41: quarter_cos = 8'sd68;
      7'd42: quarter_cos = 8'sd65;
      7'd43: quarter_cos = 8'sd63;
      7'd44: quarter_cos = 8'sd60;
      7'd45: quarter_cos = 8'sd57;
      7'd46: quarter_cos = 8'sd54;
      7'd47: quarter_cos = 8'sd51;
      7'd48: quarter_cos = 8'sd49;
      7'd49: quarter_cos = 8'sd46;
      7'd50: quarter_cos = 8'sd43;
      7'd51: quarter_cos = 8'sd40;
      7'd52: quarter_cos = 8'sd37;
      7'd53: quarter_cos = 8'sd34;
      7'd54: quarter_cos = 8'sd31;
      7'd55: quarter_cos = 8'sd28;
      7'd56: quarter_cos = 8'sd25;
      7'd57: quarter_cos = 8'sd22;
      7'd58: quarter_cos = 8'sd19;
      7'd59: quarter_cos = 8'sd16;
      7'd60: quarter_cos = 8'sd12;
      7'd61: quarter_cos = 8'sd9;
      7'd62: quarter_cos = 8'sd6;
      7'd63: quarter_cos = 8'sd3;
      7'd64: quarter_cos = 8'sd0;
      default: quarter_cos = 8'sd0;
    endcase
  endfunction

  function automatic logic signed [7:0] cos127(input logic [7:0] phase);
    logic [6:0] index;
    logic negate;
    case (phase[7:6])
      2'd0: begin index = {1'b0, phase[5:0]}; negate = 1'b0; end
      2'd1: begin index = 7'd64 - {1'b0, phase[5:0]}; negate = 1'b1; end
      2'd2: begin index = {1'b0, phase[5:0]}; negate = 1'b1; end
      default: begin index = 7'd64 - {1'b0, phase[5:0]}; negate = 1'b0; end
    endcase
    cos127 = negate ? -quarter_cos(index) : quarter_cos(index);
  endfunction

  function automatic logic signed [7:0] sin127(input logic [7:0] phase);
    sin127 = cos127(phase - 8'd64);
  endfunction

endpackage
