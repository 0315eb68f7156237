// ============================================================================
// srse_pkg.sv : shared constants and types
// ============================================================================

package srse_pkg;

  // sizes
  localparam int TILES        = 4;
  localparam int ANTENNAS     = 32;
  localparam int TILE_ANT     = 8;
  localparam int USERS        = 12;
  localparam int SYMBOL_BEATS = 26112;
  localparam int COMB_RES     = 816;
  localparam int GRID_WORDS   = 256;
  localparam int DATA_WORDS   = 204;
  localparam int WINDOW_TAPS  = 64;
  localparam int TILE_CHAINS  = 12;
  localparam int TOP_CHAINS   = 64;

  // user table as committed over APB and captured at in_first
  typedef struct packed {
    logic [11:0][3:0] shift;
    logic [11:0]      active;
    logic [1:0]       iterations;
    logic [7:0]       threshold;
    logic [5:0]       precursor;
    logic [9:0]       root;
    logic [1:0]       comb;
  } table_t;

  // per-symbol context handed from the router to the sequencer
  typedef struct packed {
    table_t      tbl;
    logic [7:0]  number;
  } symbol_t;

  // window position of each cyclic shift, round(cs * 1024 / 12)
  function automatic logic [9:0] shift_position(input logic [3:0] shift);
    logic [3:0] folded;
    folded = (shift >= 4'd12) ? shift - 4'd12 : shift;
    case (folded)
      4'd0:    return 10'd0;
      4'd1:    return 10'd85;
      4'd2:    return 10'd171;
      4'd3:    return 10'd256;
      4'd4:    return 10'd341;
      4'd5:    return 10'd427;
      4'd6:    return 10'd512;
      4'd7:    return 10'd597;
      4'd8:    return 10'd683;
      4'd9:    return 10'd768;
      4'd10:   return 10'd853;
      default: return 10'd939;
    endcase
  endfunction

  // CORDIC angle steps, round(atan(2^-i) * 65536 / (2 pi))
  function automatic logic [13:0] cordic_step(input int i);
    case (i)
      0:       return 14'd8192;
      1:       return 14'd4836;
      2:       return 14'd2555;
      3:       return 14'd1297;
      4:       return 14'd651;
      5:       return 14'd326;
      6:       return 14'd163;
      7:       return 14'd81;
      8:       return 14'd41;
      9:       return 14'd20;
      10:      return 14'd10;
      11:      return 14'd5;
      12:      return 14'd3;
      default: return 14'd1;
    endcase
  endfunction

endpackage
