package tnr_pkg;

  // mesh geometry
  localparam int MESH_X = 25;
  localparam int MESH_Y = 17;
  localparam int VERTICES = MESH_X * MESH_Y;
  localparam int CELLS_X = 24;
  localparam int CELLS_Y = 16;
  localparam int CELLS = CELLS_X * CELLS_Y;

  // stream and memory widths
  localparam int SAMPLE_W = 10;
  localparam int WORD_SAMPLES = 6;
  localparam int TILE_WORD_W = 60;
  localparam int BANKS = 16;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 128;

  // walker and lane part numbering
  localparam int PART_W = 12;
  localparam int PASS_DEPTH = 256;
  localparam int MAX_LEAD_SAMPLES = 1024;
  localparam int MAX_OUTSTANDING = 32;
  localparam int MAP_LATENCY = 9;

  // cell reciprocals: 2^32 over the cell size, cells at bit 28 of x times it
  localparam int RCP_CW_W = 24;
  localparam int RCP_CH_W = 28;
  localparam int RCP_FRAC = 28;
  localparam int UX_W = RCP_CW_W + 14;
  localparam int VY_W = RCP_CH_W + 14;

  // ring register word addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h001;
  localparam logic [11:0] REG_CELL_RCP_X = 12'h002;
  localparam logic [11:0] REG_CELL_SIZE = 12'h003;
  localparam logic [11:0] REG_BASE_Y = 12'h004;
  localparam logic [11:0] REG_BASE_CB = 12'h005;
  localparam logic [11:0] REG_BASE_CR = 12'h006;
  localparam logic [11:0] REG_STRIDE = 12'h007;
  localparam logic [11:0] REG_SOLVER = 12'h008;
  localparam logic [11:0] REG_CELL_RCP_Y = 12'h009;
  localparam logic [11:0] REG_BLEND0 = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ID = 12'h021;

  // ring opcodes in header bits [31:30]
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ_RESP = 2'b10;
  localparam logic [1:0] OP_WRITE_ACK = 2'b11;

  // frame-static configuration, one shadow copy per list slot
  typedef struct packed {
    logic         enable;
    logic [12:0]  width;
    logic [12:0]  height;
    logic [RCP_CW_W-1:0] rcp_cw;
    logic [RCP_CH_W-1:0] rcp_ch;
    logic [15:0]  cell_w;
    logic [15:0]  cell_h;
    logic [31:0]  base_y;
    logic [31:0]  base_cb;
    logic [31:0]  base_cr;
    logic [15:0]  stride_y;
    logic [15:0]  stride_c;
    logic [4:0]   sweeps;
    logic [15:0]  rigidity;
    logic [255:0] blend;
  } cfg_t;

  // status gathered in the core domain
  typedef struct packed {
    logic        busy;
    logic        axi_error;
    logic        feature_overflow;
    logic [7:0]  dropped;
    logic [11:0] frame_count;
  } status_t;

endpackage
