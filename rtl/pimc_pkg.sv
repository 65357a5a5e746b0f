// Kamet-PIMC shared types
package pimc_pkg;

  // stall regions
  localparam int REGIONS = 5;
  localparam int RG_WEST = 0;
  localparam int RG_WEST_GAP = 1;
  localparam int RG_EAST_GAP = 2;
  localparam int RG_CHANNEL = 3;
  localparam int RG_EAST = 4;

  // phase of the est FIFO write, in slot n + 1
  localparam int EST_PHASE = 10;

  // phase of the coefficient commit, in the slot that makes the update
  localparam int COMMIT_PHASE = 14;

  typedef struct packed {
    logic signed [15:0] q;
    logic signed [15:0] i;
  } cplx16_t;

  typedef struct packed {
    logic signed [7:0] q;
    logic signed [7:0] i;
  } cplx8_t;

  // configuration image, as held in hclk registers
  typedef struct packed {
    logic [63:0] sram_wdata;
    logic [2:0]  sram_macro;
    logic [7:0]  sram_word;
    logic        sram_write;
    logic        sram_go;
    logic [47:0] triple;
    logic [15:0] delta;
    logic [11:0] g0;
    logic [1:0]  win;
    logic [2:0]  hyst;
    logic [3:0]  mu;
    logic        scan;
    logic        adapt;
    logic        mute;
    logic [3:0]  en;
  } cfg_image_t;

  // status returned with each acknowledge
  typedef struct packed {
    logic [63:0] sram_rdata;
    logic [15:0] count;
    logic [31:0] index;
  } status_t;

  // g = (min(32767, max(|c.i|, |c.q|)) >> 3) + G0. |c| >> 3 is the one's complement of c >> 3, plus one
  // when c is negative with its low three bits clear, the one dropped where |c| >> 3 would be 4096. Both
  // parts are added to G0 while the larger one's complement is found (on a tie, the part with the one).
  function automatic logic [12:0] proportionate_gain(input cplx16_t value, input logic [11:0] floor_value);
    logic [11:0] folded_i;
    logic [11:0] folded_q;
    logic        one_i;
    logic        one_q;
    logic [12:0] gain_i;
    logic [12:0] gain_q;
    folded_i = value.i[14:3] ^ {12{value.i[15]}};
    folded_q = value.q[14:3] ^ {12{value.q[15]}};
    one_i = value.i[15] & (value.i[2:0] == 3'd0) & (folded_i != 12'hfff);
    one_q = value.q[15] & (value.q[2:0] == 3'd0) & (folded_q != 12'hfff);
    gain_i = {1'b0, folded_i} + {1'b0, floor_value} + 13'(one_i);
    gain_q = {1'b0, folded_q} + {1'b0, floor_value} + 13'(one_q);
    if (folded_i > folded_q || (folded_i == folded_q && one_i)) begin
      return gain_i;
    end
    return gain_q;
  endfunction

endpackage
