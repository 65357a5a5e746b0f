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

endpackage
