// Denoiser register map

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] FRAME_SIZE = 12'h00C;
  localparam logic [11:0] MOTION = 12'h010;
  localparam logic [11:0] PITCH = 12'h014;
  localparam logic [11:0] RD_LUMA_BASE_LO = 12'h018;
  localparam logic [11:0] RD_LUMA_BASE_HI = 12'h01C;
  localparam logic [11:0] RD_CHROMA_BASE_LO = 12'h020;
  localparam logic [11:0] RD_CHROMA_BASE_HI = 12'h024;
  localparam logic [11:0] WR_LUMA_BASE_LO = 12'h028;
  localparam logic [11:0] WR_LUMA_BASE_HI = 12'h02C;
  localparam logic [11:0] WR_CHROMA_BASE_LO = 12'h030;
  localparam logic [11:0] WR_CHROMA_BASE_HI = 12'h034;
  localparam logic [11:0] FRAME_COUNT = 12'h038;
  localparam logic [11:0] STALL_CYCLES = 12'h03C;
  localparam logic [11:0] WAIT_CYCLES = 12'h040;
  localparam logic [11:0] COUNT_MAX = 12'h044;
  localparam logic [11:0] LUMA_TABLE = 12'h400;
  localparam logic [11:0] CHROMA_TABLE = 12'h500;

  // CTRL and STATUS bits
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] HIST_EN = 32'h2;
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] RD_ERR = 32'h04;
  localparam logic [31:0] WR_ERR = 32'h08;
  localparam logic [31:0] BUF_ERR = 32'h10;

  // COUNT_MAX field and reset value
  localparam logic [31:0] COUNT_MAX_MASK = 32'h0000_000F;
  localparam logic [31:0] COUNT_MAX_RESET = 32'd15;
