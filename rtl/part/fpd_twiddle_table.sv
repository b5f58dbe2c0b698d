// Coarse and fine cosine and sine tables of the twiddle generator.
module fpd_twiddle_table (
  input  logic [5:0]         coarse_index,
  input  logic [5:0]         fine_index,
  output logic signed [15:0] coarse_re,
  output logic signed [15:0] coarse_im,
  output logic signed [15:0] fine_re,
  output logic signed [15:0] fine_im
);

  // COARSE TABLE
  // Entry a holds 32767 exp(j 2 pi a / 64), each part rounded half away from zero.
  always_comb begin
    case (coarse_index)
      6'd0: begin
        coarse_re = 16'sd32767;
        coarse_im = 16'sd0;
      end
      6'd1: begin
        coarse_re = 16'sd32609;
        coarse_im = 16'sd3212;
      end
      6'd2: begin
        coarse_re = 16'sd32137;
        coarse_im = 16'sd6393;
      end
      6'd3: begin
        coarse_re = 16'sd31356;
        coarse_im = 16'sd9512;
      end
      6'd4: begin
        coarse_re = 16'sd30273;
        coarse_im = 16'sd12539;
      end
      6'd5: begin
        coarse_re = 16'sd28898;
        coarse_im = 16'sd15446;
      end
      6'd6: begin
        coarse_re = 16'sd27245;
        coarse_im = 16'sd18204;
      end
      6'd7: begin
        coarse_re = 16'sd25329;
        coarse_im = 16'sd20787;
      end
      6'd8: begin
        coarse_re = 16'sd23170;
        coarse_im = 16'sd23170;
      end
      6'd9: begin
        coarse_re = 16'sd20787;
        coarse_im = 16'sd25329;
      end
      6'd10: begin
        coarse_re = 16'sd18204;
        coarse_im = 16'sd27245;
      end
      6'd11: begin
        coarse_re = 16'sd15446;
        coarse_im = 16'sd28898;
      end
      6'd12: begin
        coarse_re = 16'sd12539;
        coarse_im = 16'sd30273;
      end
      6'd13: begin
        coarse_re = 16'sd9512;
        coarse_im = 16'sd31356;
      end
      6'd14: begin
        coarse_re = 16'sd6393;
        coarse_im = 16'sd32137;
      end
      6'd15: begin
        coarse_re = 16'sd3212;
        coarse_im = 16'sd32609;
      end
      6'd16: begin
        coarse_re = 16'sd0;
        coarse_im = 16'sd32767;
      end
      6'd17: begin
        coarse_re = -16'sd3212;
        coarse_im = 16'sd32609;
      end
      6'd18: begin
        coarse_re = -16'sd6393;
        coarse_im = 16'sd32137;
      end
      6'd19: begin
        coarse_re = -16'sd9512;
        coarse_im = 16'sd31356;
      end
      6'd20: begin
        coarse_re = -16'sd12539;
        coarse_im = 16'sd30273;
      end
      6'd21: begin
        coarse_re = -16'sd15446;
        coarse_im = 16'sd28898;
      end
      6'd22: begin
        coarse_re = -16'sd18204;
        coarse_im = 16'sd27245;
      end
      6'd23: begin
        coarse_re = -16'sd20787;
        coarse_im = 16'sd25329;
      end
      6'd24: begin
        coarse_re = -16'sd23170;
        coarse_im = 16'sd23170;
      end
      6'd25: begin
        coarse_re = -16'sd25329;
        coarse_im = 16'sd20787;
      end
      6'd26: begin
        coarse_re = -16'sd27245;
        coarse_im = 16'sd18204;
      end
      6'd27: begin
        coarse_re = -16'sd28898;
        coarse_im = 16'sd15446;
      end
      6'd28: begin
        coarse_re = -16'sd30273;
        coarse_im = 16'sd12539;
      end
      6'd29: begin
        coarse_re = -16'sd31356;
        coarse_im = 16'sd9512;
      end
      6'd30: begin
        coarse_re = -16'sd32137;
        coarse_im = 16'sd6393;
      end
      6'd31: begin
        coarse_re = -16'sd32609;
        coarse_im = 16'sd3212;
      end
      6'd32: begin
        coarse_re = -16'sd32767;
        coarse_im = 16'sd0;
      end
      6'd33: begin
        coarse_re = -16'sd32609;
        coarse_im = -16'sd3212;
      end
      6'd34: begin
        coarse_re = -16'sd32137;
        coarse_im = -16'sd6393;
      end
      6'd35: begin
        coarse_re = -16'sd31356;
        coarse_im = -16'sd9512;
      end
      6'd36: begin
        coarse_re = -16'sd30273;
        coarse_im = -16'sd12539;
      end
      6'd37: begin
        coarse_re = -16'sd28898;
        coarse_im = -16'sd15446;
      end
      6'd38: begin
        coarse_re = -16'sd27245;
        coarse_im = -16'sd18204;
      end
      6'd39: begin
        coarse_re = -16'sd25329;
        coarse_im = -16'sd20787;
      end
      6'd40: begin
        coarse_re = -16'sd23170;
        coarse_im = -16'sd23170;
      end
      6'd41: begin
        coarse_re = -16'sd20787;
        coarse_im = -16'sd25329;
      end
      6'd42: begin
        coarse_re = -16'sd18204;
        coarse_im = -16'sd27245;
      end
      6'd43: begin
        coarse_re = -16'sd15446;
        coarse_im = -16'sd28898;
      end
      6'd44: begin
        coarse_re = -16'sd12539;
        coarse_im = -16'sd30273;
      end
      6'd45: begin
        coarse_re = -16'sd9512;
        coarse_im = -16'sd31356;
      end
      6'd46: begin
        coarse_re = -16'sd6393;
        coarse_im = -16'sd32137;
      end
      6'd47: begin
        coarse_re = -16'sd3212;
        coarse_im = -16'sd32609;
      end
      6'd48: begin
        coarse_re = 16'sd0;
        coarse_im = -16'sd32767;
      end
      6'd49: begin
        coarse_re = 16'sd3212;
        coarse_im = -16'sd32609;
      end
      6'd50: begin
        coarse_re = 16'sd6393;
        coarse_im = -16'sd32137;
      end
      6'd51: begin
        coarse_re = 16'sd9512;
        coarse_im = -16'sd31356;
      end
      6'd52: begin
        coarse_re = 16'sd12539;
        coarse_im = -16'sd30273;
      end
      6'd53: begin
        coarse_re = 16'sd15446;
        coarse_im = -16'sd28898;
      end
      6'd54: begin
        coarse_re = 16'sd18204;
        coarse_im = -16'sd27245;
      end
      6'd55: begin
        coarse_re = 16'sd20787;
        coarse_im = -16'sd25329;
      end
      6'd56: begin
        coarse_re = 16'sd23170;
        coarse_im = -16'sd23170;
      end
      6'd57: begin
        coarse_re = 16'sd25329;
        coarse_im = -16'sd20787;
      end
      6'd58: begin
        coarse_re = 16'sd27245;
        coarse_im = -16'sd18204;
      end
      6'd59: begin
        coarse_re = 16'sd28898;
        coarse_im = -16'sd15446;
      end
      6'd60: begin
        coarse_re = 16'sd30273;
        coarse_im = -16'sd12539;
      end
      6'd61: begin
        coarse_re = 16'sd31356;
        coarse_im = -16'sd9512;
      end
      6'd62: begin
        coarse_re = 16'sd32137;
        coarse_im = -16'sd6393;
      end
      6'd63: begin
        coarse_re = 16'sd32609;
        coarse_im = -16'sd3212;
      end
    endcase
  end

  // FINE TABLE
  // Entry b holds 32767 exp(j 2 pi b / 4096), rounded the same way.
  always_comb begin
    case (fine_index)
      6'd0: begin
        fine_re = 16'sd32767;
        fine_im = 16'sd0;
      end
      6'd1: begin
        fine_re = 16'sd32767;
        fine_im = 16'sd50;
      end
      6'd2: begin
        fine_re = 16'sd32767;
        fine_im = 16'sd101;
      end
      6'd3: begin
        fine_re = 16'sd32767;
        fine_im = 16'sd151;
      end
      6'd4: begin
        fine_re = 16'sd32766;
        fine_im = 16'sd201;
      end
      6'd5: begin
        fine_re = 16'sd32766;
        fine_im = 16'sd251;
      end
      6'd6: begin
        fine_re = 16'sd32766;
        fine_im = 16'sd302;
      end
      6'd7: begin
        fine_re = 16'sd32765;
        fine_im = 16'sd352;
      end
      6'd8: begin
        fine_re = 16'sd32765;
        fine_im = 16'sd402;
      end
      6'd9: begin
        fine_re = 16'sd32764;
        fine_im = 16'sd452;
      end
      6'd10: begin
        fine_re = 16'sd32763;
        fine_im = 16'sd503;
      end
      6'd11: begin
        fine_re = 16'sd32762;
        fine_im = 16'sd553;
      end
      6'd12: begin
        fine_re = 16'sd32761;
        fine_im = 16'sd603;
      end
      6'd13: begin
        fine_re = 16'sd32760;
        fine_im = 16'sd653;
      end
      6'd14: begin
        fine_re = 16'sd32759;
        fine_im = 16'sd704;
      end
      6'd15: begin
        fine_re = 16'sd32758;
        fine_im = 16'sd754;
      end
      6'd16: begin
        fine_re = 16'sd32757;
        fine_im = 16'sd804;
      end
      6'd17: begin
        fine_re = 16'sd32756;
        fine_im = 16'sd854;
      end
      6'd18: begin
        fine_re = 16'sd32755;
        fine_im = 16'sd905;
      end
      6'd19: begin
        fine_re = 16'sd32753;
        fine_im = 16'sd955;
      end
      6'd20: begin
        fine_re = 16'sd32752;
        fine_im = 16'sd1005;
      end
      6'd21: begin
        fine_re = 16'sd32750;
        fine_im = 16'sd1055;
      end
      6'd22: begin
        fine_re = 16'sd32748;
        fine_im = 16'sd1106;
      end
      6'd23: begin
        fine_re = 16'sd32747;
        fine_im = 16'sd1156;
      end
      6'd24: begin
        fine_re = 16'sd32745;
        fine_im = 16'sd1206;
      end
      6'd25: begin
        fine_re = 16'sd32743;
        fine_im = 16'sd1256;
      end
      6'd26: begin
        fine_re = 16'sd32741;
        fine_im = 16'sd1307;
      end
      6'd27: begin
        fine_re = 16'sd32739;
        fine_im = 16'sd1357;
      end
      6'd28: begin
        fine_re = 16'sd32737;
        fine_im = 16'sd1407;
      end
      6'd29: begin
        fine_re = 16'sd32735;
        fine_im = 16'sd1457;
      end
      6'd30: begin
        fine_re = 16'sd32732;
        fine_im = 16'sd1507;
      end
      6'd31: begin
        fine_re = 16'sd32730;
        fine_im = 16'sd1558;
      end
      6'd32: begin
        fine_re = 16'sd32728;
        fine_im = 16'sd1608;
      end
      6'd33: begin
        fine_re = 16'sd32725;
        fine_im = 16'sd1658;
      end
      6'd34: begin
        fine_re = 16'sd32722;
        fine_im = 16'sd1708;
      end
      6'd35: begin
        fine_re = 16'sd32720;
        fine_im = 16'sd1758;
      end
      6'd36: begin
        fine_re = 16'sd32717;
        fine_im = 16'sd1809;
      end
      6'd37: begin
        fine_re = 16'sd32714;
        fine_im = 16'sd1859;
      end
      6'd38: begin
        fine_re = 16'sd32711;
        fine_im = 16'sd1909;
      end
      6'd39: begin
        fine_re = 16'sd32708;
        fine_im = 16'sd1959;
      end
      6'd40: begin
        fine_re = 16'sd32705;
        fine_im = 16'sd2009;
      end
      6'd41: begin
        fine_re = 16'sd32702;
        fine_im = 16'sd2059;
      end
      6'd42: begin
        fine_re = 16'sd32699;
        fine_im = 16'sd2110;
      end
      6'd43: begin
        fine_re = 16'sd32696;
        fine_im = 16'sd2160;
      end
      6'd44: begin
        fine_re = 16'sd32692;
        fine_im = 16'sd2210;
      end
      6'd45: begin
        fine_re = 16'sd32689;
        fine_im = 16'sd2260;
      end
      6'd46: begin
        fine_re = 16'sd32685;
        fine_im = 16'sd2310;
      end
      6'd47: begin
        fine_re = 16'sd32682;
        fine_im = 16'sd2360;
      end
      6'd48: begin
        fine_re = 16'sd32678;
        fine_im = 16'sd2410;
      end
      6'd49: begin
        fine_re = 16'sd32674;
        fine_im = 16'sd2461;
      end
      6'd50: begin
        fine_re = 16'sd32671;
        fine_im = 16'sd2511;
      end
      6'd51: begin
        fine_re = 16'sd32667;
        fine_im = 16'sd2561;
      end
      6'd52: begin
        fine_re = 16'sd32663;
        fine_im = 16'sd2611;
      end
      6'd53: begin
        fine_re = 16'sd32659;
        fine_im = 16'sd2661;
      end
      6'd54: begin
        fine_re = 16'sd32655;
        fine_im = 16'sd2711;
      end
      6'd55: begin
        fine_re = 16'sd32650;
        fine_im = 16'sd2761;
      end
      6'd56: begin
        fine_re = 16'sd32646;
        fine_im = 16'sd2811;
      end
      6'd57: begin
        fine_re = 16'sd32642;
        fine_im = 16'sd2861;
      end
      6'd58: begin
        fine_re = 16'sd32637;
        fine_im = 16'sd2911;
      end
      6'd59: begin
        fine_re = 16'sd32633;
        fine_im = 16'sd2962;
      end
      6'd60: begin
        fine_re = 16'sd32628;
        fine_im = 16'sd3012;
      end
      6'd61: begin
        fine_re = 16'sd32624;
        fine_im = 16'sd3062;
      end
      6'd62: begin
        fine_re = 16'sd32619;
        fine_im = 16'sd3112;
      end
      6'd63: begin
        fine_re = 16'sd32614;
        fine_im = 16'sd3162;
      end
    endcase
  end

endmodule
