// ============================================================================
// srse_fft_ctrl.sv : transform schedule and twiddle factors
// ============================================================================

module srse_fft_ctrl #(
  parameter  int LANES   = 1,
  localparam int LOCAL_W = $clog2(8 / LANES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,

  // bank reads, one word a cycle, alternating between the pair's antennas
  output logic                   rd_valid,
  output logic [LOCAL_W-1:0]     rd_local,
  output logic [7:0]             rd_addr,

  // read data capture in the lanes
  output logic                   cap_valid,
  output logic [LOCAL_W-1:0]     cap_local,
  output logic [1:0]             cap_word,
  output logic                   cap_zero,

  // butterfly input selection in the lanes
  output logic                   cmp_side,
  output logic [1:0]             cmp_output,
  output logic                   cmp_last_pass,

  // twiddle factor C + jS of each butterfly unit as C, S - C and C + S
  output logic [3:0][16:0]       tw_cos,
  output logic [3:0][17:0]       tw_diff,
  output logic [3:0][17:0]       tw_sum,

  // bank writes of the lane results
  output logic                   wr_valid,
  output logic [LOCAL_W-1:0]     wr_local,
  output logic [7:0]             wr_addr,

  output logic                   busy,
  output logic                   finishing,
  output logic                   done
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  localparam int LANE_ANT = 8 / LANES;
  localparam int PAIRS    = LANE_ANT / 2;
  localparam int PAIR_W   = (PAIRS > 1) ? $clog2(PAIRS) : 1;

  // Reads, captures, butterflies and writes follow the same counter sequence,
  // each delayed by its pipeline depth, so a result is written to the word it
  // was read from.
  localparam int VIEWS      = 4;
  localparam int VIEW_READ  = 0;
  localparam int VIEW_CAP   = 1;
  localparam int VIEW_CMP   = 2;
  localparam int VIEW_WRITE = 3;
  localparam int DELAY_CAP  = 2;
  localparam int DELAY_CMP  = 8;
  localparam int DELAY_WR   = 17;

  logic [DELAY_WR:0]              start_line;
  logic [VIEWS-1:0]               view_active;
  logic [VIEWS-1:0][PAIR_W-1:0]   view_pair;
  logic [VIEWS-1:0][2:0]          view_pass;
  logic [VIEWS-1:0][5:0]          view_group;
  logic [VIEWS-1:0][2:0]          view_phase;
  logic [VIEWS-1:0]               view_trigger;
  logic [VIEWS-1:0]               view_end;

  assign view_trigger[VIEW_READ]  = start_line[0];
  assign view_trigger[VIEW_CAP]   = start_line[DELAY_CAP];
  assign view_trigger[VIEW_CMP]   = start_line[DELAY_CMP];
  assign view_trigger[VIEW_WRITE] = start_line[DELAY_WR];

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      view_end[v] = view_active[v]
                 && view_pair[v] == PAIR_W'(PAIRS - 1)
                 && view_pass[v] == 3'd4
                 && view_group[v] == 6'd63
                 && view_phase[v] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_line  <= '0;
      view_active <= '0;
      done        <= 1'b0;
    end else begin
      start_line <= {start_line[DELAY_WR-1:0], start};
      for (int v = 0; v < VIEWS; v++) begin
        if (view_trigger[v]) begin
          view_active[v] <= 1'b1;
        end else if (view_end[v]) begin
          view_active[v] <= 1'b0;
        end
      end
      done <= view_end[VIEW_WRITE];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VIEWS; v++) begin
      if (view_trigger[v]) begin
        view_pair[v]  <= '0;
        view_pass[v]  <= '0;
        view_group[v] <= '0;
        view_phase[v] <= '0;
      end else if (view_active[v]) begin
        view_phase[v] <= view_phase[v] + 3'd1;
        if (view_phase[v] == 3'd7) begin
          view_group[v] <= view_group[v] + 6'd1;
          if (view_group[v] == 6'd63) begin
            view_pass[v] <= (view_pass[v] == 3'd4) ? 3'd0 : view_pass[v] + 3'd1;
            if (view_pass[v] == 3'd4) begin
              view_pair[v] <= view_pair[v] + 1'b1;
            end
          end
        end
      end
    end
  end

  assign busy      = view_active != '0 || start_line != '0;
  assign finishing = view_active[VIEW_WRITE] && !view_active[VIEW_READ];

  // ==========================================================================
  // Word addressing
  // ==========================================================================

  // Words m of a group lie one stride apart, the stride being 64, 16, 4, 1
  // and 1 words in passes 0 to 4.
  function automatic logic [7:0] word_address(input logic [2:0] pass,
                                              input logic [5:0] group,
                                              input logic [1:0] word);
    case (pass)
      3'd0:    return {word, group};
      3'd1:    return {group[5:4], word, group[3:0]};
      3'd2:    return {group[5:2], word, group[1:0]};
      default: return {group, word};
    endcase
  endfunction

  function automatic logic [LOCAL_W-1:0] local_antenna(input logic [PAIR_W-1:0] pair,
                                                       input logic            side);
    return LOCAL_W'({pair, side});
  endfunction

  // Words 204 to 255 are zero in pass 0 and are not read.
  logic read_zero;

  assign read_zero = view_pass[VIEW_READ] == 3'd0
                  && view_phase[VIEW_READ][2:1] == 2'd3
                  && view_group[VIEW_READ] >= 6'd12;

  assign rd_valid = view_active[VIEW_READ] && !read_zero;
  assign rd_local = local_antenna(view_pair[VIEW_READ], view_phase[VIEW_READ][0]);
  assign rd_addr  = word_address(view_pass[VIEW_READ], view_group[VIEW_READ], view_phase[VIEW_READ][2:1]);

  assign cap_valid = view_active[VIEW_CAP];
  assign cap_local = local_antenna(view_pair[VIEW_CAP], view_phase[VIEW_CAP][0]);
  assign cap_word  = view_phase[VIEW_CAP][2:1];
  assign cap_zero  = view_pass[VIEW_CAP] == 3'd0
                  && view_phase[VIEW_CAP][2:1] == 2'd3
                  && view_group[VIEW_CAP] >= 6'd12;

  always_ff @(posedge clk) begin
    cmp_side      <= view_phase[VIEW_CMP][0];
    cmp_output    <= view_phase[VIEW_CMP][2:1];
    cmp_last_pass <= view_pass[VIEW_CMP] == 3'd4;
  end

  assign wr_valid = view_active[VIEW_WRITE];
  assign wr_local = local_antenna(view_pair[VIEW_WRITE], view_phase[VIEW_WRITE][0]);
  assign wr_addr  = word_address(view_pass[VIEW_WRITE], view_group[VIEW_WRITE], view_phase[VIEW_WRITE][2:1]);

  // ==========================================================================
  // Twiddle factors
  // ==========================================================================

  // quarter-wave table, round(32767 cos(2 pi e / 1024))
  function automatic logic [14:0] quarter_cos(input logic [8:0] index);
    case (index)
      9'd0  : return 15'd32767;
      9'd1  : return 15'd32766;
      9'd2  : return 15'd32765;
      9'd3  : return 15'd32761;
      9'd4  : return 15'd32757;
      9'd5  : return 15'd32752;
      9'd6  : return 15'd32745;
      9'd7  : return 15'd32737;
      9'd8  : return 15'd32728;
      9'd9  : return 15'd32717;
      9'd10 : return 15'd32705;
      9'd11 : return 15'd32692;
      9'd12 : return 15'd32678;
      9'd13 : return 15'd32663;
      9'd14 : return 15'd32646;
      9'd15 : return 15'd32628;
      9'd16 : return 15'd32609;
      9'd17 : return 15'd32589;
      9'd18 : return 15'd32567;
      9'd19 : return 15'd32545;
      9'd20 : return 15'd32521;
      9'd21 : return 15'd32495;
      9'd22 : return 15'd32469;
      9'd23 : return 15'd32441;
      9'd24 : return 15'd32412;
      9'd25 : return 15'd32382;
      9'd26 : return 15'd32351;
      9'd27 : return 15'd32318;
      9'd28 : return 15'd32285;
      9'd29 : return 15'd32250;
      9'd30 : return 15'd32213;
      9'd31 : return 15'd32176;
      9'd32 : return 15'd32137;
      9'd33 : return 15'd32098;
      9'd34 : return 15'd32057;
      9'd35 : return 15'd32014;
      9'd36 : return 15'd31971;
      9'd37 : return 15'd31926;
      9'd38 : return 15'd31880;
      9'd39 : return 15'd31833;
      9'd40 : return 15'd31785;
      9'd41 : return 15'd31736;
      9'd42 : return 15'd31685;
      9'd43 : return 15'd31633;
      9'd44 : return 15'd31580;
      9'd45 : return 15'd31526;
      9'd46 : return 15'd31470;
      9'd47 : return 15'd31414;
      9'd48 : return 15'd31356;
      9'd49 : return 15'd31297;
      9'd50 : return 15'd31237;
      9'd51 : return 15'd31176;
      9'd52 : return 15'd31113;
      9'd53 : return 15'd31050;
      9'd54 : return 15'd30985;
      9'd55 : return 15'd30919;
      9'd56 : return 15'd30852;
      9'd57 : return 15'd30783;
      9'd58 : return 15'd30714;
      9'd59 : return 15'd30643;
      9'd60 : return 15'd30571;
      9'd61 : return 15'd30498;
      9'd62 : return 15'd30424;
      9'd63 : return 15'd30349;
      9'd64 : return 15'd30273;
      9'd65 : return 15'd30195;
      9'd66 : return 15'd30117;
      9'd67 : return 15'd30037;
      9'd68 : return 15'd29956;
      9'd69 : return 15'd29874;
      9'd70 : return 15'd29791;
      9'd71 : return 15'd29706;
      9'd72 : return 15'd29621;
      9'd73 : return 15'd29534;
      9'd74 : return 15'd29447;
      9'd75 : return 15'd29358;
      9'd76 : return 15'd29268;
      9'd77 : return 15'd29177;
      9'd78 : return 15'd29085;
      9'd79 : return 15'd28992;
      9'd80 : return 15'd28898;
      9'd81 : return 15'd28803;
      9'd82 : return 15'd28706;
      9'd83 : return 15'd28609;
      9'd84 : return 15'd28510;
      9'd85 : return 15'd28411;
      9'd86 : return 15'd28310;
      9'd87 : return 15'd28208;
      9'd88 : return 15'd28105;
      9'd89 : return 15'd28001;
      9'd90 : return 15'd27896;
      9'd91 : return 15'd27790;
      9'd92 : return 15'd27683;
      9'd93 : return 15'd27575;
      9'd94 : return 15'd27466;
      9'd95 : return 15'd27356;
      9'd96 : return 15'd27245;
      9'd97 : return 15'd27133;
      9'd98 : return 15'd27019;
      9'd99 : return 15'd26905;
      9'd100: return 15'd26790;
      9'd101: return 15'd26674;
      9'd102: return 15'd26556;
      9'd103: return 15'd26438;
      9'd104: return 15'd26319;
      9'd105: return 15'd26198;
      9'd106: return 15'd26077;
      9'd107: return 15'd25955;
      9'd108: return 15'd25832;
      9'd109: return 15'd25708;
      9'd110: return 15'd25582;
      9'd111: return 15'd25456;
      9'd112: return 15'd25329;
      9'd113: return 15'd25201;
      9'd114: return 15'd25072;
      9'd115: return 15'd24942;
      9'd116: return 15'd24811;
      9'd117: return 15'd24680;
      9'd118: return 15'd24547;
      9'd119: return 15'd24413;
      9'd120: return 15'd24279;
      9'd121: return 15'd24143;
      9'd122: return 15'd24007;
      9'd123: return 15'd23870;
      9'd124: return 15'd23731;
      9'd125: return 15'd23592;
      9'd126: return 15'd23452;
      9'd127: return 15'd23311;
      9'd128: return 15'd23170;
      9'd129: return 15'd23027;
      9'd130: return 15'd22884;
      9'd131: return 15'd22739;
      9'd132: return 15'd22594;
      9'd133: return 15'd22448;
      9'd134: return 15'd22301;
      9'd135: return 15'd22154;
      9'd136: return 15'd22005;
      9'd137: return 15'd21856;
      9'd138: return 15'd21705;
      9'd139: return 15'd21554;
      9'd140: return 15'd21403;
      9'd141: return 15'd21250;
      9'd142: return 15'd21096;
      9'd143: return 15'd20942;
      9'd144: return 15'd20787;
      9'd145: return 15'd20631;
      9'd146: return 15'd20475;
      9'd147: return 15'd20317;
      9'd148: return 15'd20159;
      9'd149: return 15'd20000;
      9'd150: return 15'd19841;
      9'd151: return 15'd19680;
      9'd152: return 15'd19519;
      9'd153: return 15'd19357;
      9'd154: return 15'd19195;
      9'd155: return 15'd19032;
      9'd156: return 15'd18868;
      9'd157: return 15'd18703;
      9'd158: return 15'd18537;
      9'd159: return 15'd18371;
      9'd160: return 15'd18204;
      9'd161: return 15'd18037;
      9'd162: return 15'd17869;
      9'd163: return 15'd17700;
      9'd164: return 15'd17530;
      9'd165: return 15'd17360;
      9'd166: return 15'd17189;
      9'd167: return 15'd17018;
      9'd168: return 15'd16846;
      9'd169: return 15'd16673;
      9'd170: return 15'd16499;
      9'd171: return 15'd16325;
      9'd172: return 15'd16151;
      9'd173: return 15'd15976;
      9'd174: return 15'd15800;
      9'd175: return 15'd15623;
      9'd176: return 15'd15446;
      9'd177: return 15'd15269;
      9'd178: return 15'd15090;
      9'd179: return 15'd14912;
      9'd180: return 15'd14732;
      9'd181: return 15'd14553;
      9'd182: return 15'd14372;
      9'd183: return 15'd14191;
      9'd184: return 15'd14010;
      9'd185: return 15'd13828;
      9'd186: return 15'd13645;
      9'd187: return 15'd13462;
      9'd188: return 15'd13279;
      9'd189: return 15'd13094;
      9'd190: return 15'd12910;
      9'd191: return 15'd12725;
      9'd192: return 15'd12539;
      9'd193: return 15'd12353;
      9'd194: return 15'd12167;
      9'd195: return 15'd11980;
      9'd196: return 15'd11793;
      9'd197: return 15'd11605;
      9'd198: return 15'd11417;
      9'd199: return 15'd11228;
      9'd200: return 15'd11039;
      9'd201: return 15'd10849;
      9'd202: return 15'd10659;
      9'd203: return 15'd10469;
      9'd204: return 15'd10278;
      9'd205: return 15'd10087;
      9'd206: return 15'd9896;
      9'd207: return 15'd9704;
      9'd208: return 15'd9512;
      9'd209: return 15'd9319;
      9'd210: return 15'd9126;
      9'd211: return 15'd8933;
      9'd212: return 15'd8739;
      9'd213: return 15'd8545;
      9'd214: return 15'd8351;
      9'd215: return 15'd8157;
      9'd216: return 15'd7962;
      9'd217: return 15'd7767;
      9'd218: return 15'd7571;
      9'd219: return 15'd7375;
      9'd220: return 15'd7179;
      9'd221: return 15'd6983;
      9'd222: return 15'd6786;
      9'd223: return 15'd6590;
      9'd224: return 15'd6393;
      9'd225: return 15'd6195;
      9'd226: return 15'd5998;
      9'd227: return 15'd5800;
      9'd228: return 15'd5602;
      9'd229: return 15'd5404;
      9'd230: return 15'd5205;
      9'd231: return 15'd5007;
      9'd232: return 15'd4808;
      9'd233: return 15'd4609;
      9'd234: return 15'd4410;
      9'd235: return 15'd4210;
      9'd236: return 15'd4011;
      9'd237: return 15'd3811;
      9'd238: return 15'd3612;
      9'd239: return 15'd3412;
      9'd240: return 15'd3212;
      9'd241: return 15'd3012;
      9'd242: return 15'd2811;
      9'd243: return 15'd2611;
      9'd244: return 15'd2410;
      9'd245: return 15'd2210;
      9'd246: return 15'd2009;
      9'd247: return 15'd1809;
      9'd248: return 15'd1608;
      9'd249: return 15'd1407;
      9'd250: return 15'd1206;
      9'd251: return 15'd1005;
      9'd252: return 15'd804;
      9'd253: return 15'd603;
      9'd254: return 15'd402;
      9'd255: return 15'd201;
      default: return 15'd0;
    endcase
  endfunction

  logic [2:0]       exp_pass;
  logic [5:0]       exp_group;
  logic [1:0]       exp_output;
  logic [3:0][9:0]  tw_exponent;
  logic [3:0]       tw_bypass;
  logic [3:0][8:0]  index_near;
  logic [3:0][8:0]  index_far;
  logic [3:0][1:0]  index_quadrant;
  logic [3:0]       index_bypass;
  logic [3:0][14:0] tw_near;
  logic [3:0][14:0] tw_far;
  logic [3:0][1:0]  tw_quadrant;
  logic [3:0]       tw_unit;

  // Output k of butterfly n in pass s takes e = n k 4^s. In pass 4 every n
  // is 0, so outputs 1 to 3 are multiplied by W^0 and only output 0 is not.
  always_ff @(posedge clk) begin
    exp_pass   <= view_pass[VIEW_CMP];
    exp_group  <= view_group[VIEW_CMP];
    exp_output <= view_phase[VIEW_CMP][2:1];
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      logic [7:0] base;
      case (exp_pass)
        3'd0:    base = {exp_group, 2'(u)};
        3'd1:    base = {exp_group[3:0], 2'(u), 2'b00};
        3'd2:    base = {exp_group[1:0], 2'(u), 4'b0000};
        default: base = {2'(u), 6'b000000};
      endcase
      case (exp_output)
        2'd1:    tw_exponent[u] <= 10'(base);
        2'd2:    tw_exponent[u] <= {1'b0, base, 1'b0};
        default: tw_exponent[u] <= 10'(base) + {1'b0, base, 1'b0};
      endcase
      if (exp_pass == 3'd4) begin
        tw_exponent[u] <= '0;
        tw_bypass[u]   <= (u == 0);
      end else begin
        tw_bypass[u]   <= (exp_output == 2'd0);
      end
    end
  end

  // table indices and lookup
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      index_near[u]     <= {1'b0, tw_exponent[u][7:0]};
      index_far[u]      <= 9'd256 - {1'b0, tw_exponent[u][7:0]};
      index_quadrant[u] <= tw_exponent[u][9:8];
      index_bypass[u]   <= tw_bypass[u];
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      tw_near[u]     <= quarter_cos(index_near[u]);
      tw_far[u]      <= quarter_cos(index_far[u]);
      tw_quadrant[u] <= index_quadrant[u];
      tw_unit[u]     <= index_bypass[u];
    end
  end

  // W^e = C + jS by quadrant, with S - C and C + S for the three-product
  // rotation in the lanes. A bypassed output takes C = 32768 and S = 0,
  // which the lanes pass through exactly.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      logic signed [17:0] near;
      logic signed [17:0] far;
      near = 18'(tw_near[u]);
      far  = 18'(tw_far[u]);
      if (tw_unit[u]) begin
        tw_cos[u]  <= 17'h08000;
        tw_diff[u] <= -18'sd32768;
        tw_sum[u]  <= 18'sd32768;
      end else begin
        case (tw_quadrant[u])
          2'd0: begin
            tw_cos[u]  <= 17'(near);
            tw_diff[u] <= far - near;
            tw_sum[u]  <= near + far;
          end
          2'd1: begin
            tw_cos[u]  <= 17'(-far);
            tw_diff[u] <= near + far;
            tw_sum[u]  <= near - far;
          end
          2'd2: begin
            tw_cos[u]  <= 17'(-near);
            tw_diff[u] <= near - far;
            tw_sum[u]  <= -near - far;
          end
          default: begin
            tw_cos[u]  <= 17'(far);
            tw_diff[u] <= -near - far;
            tw_sum[u]  <= far - near;
          end
        endcase
      end
    end
  end

endmodule
