// Shared constants and helpers of the top-level testbench
`timescale 1ns/1ps

package fsa_tb_pkg;

  // Real part geometry
  localparam int PAGE_BYTES = 4352;
  localparam int MAIN_BYTES = 4096;
  localparam int SECTOR_BYTES = 512;
  localparam int PAGES_PER_BLOCK = 128;
  localparam int BLOCKS_PER_PLANE = 2048;

  // Timing mode 5 limits (ns)
  localparam real T_WC = 20.0;
  localparam real T_WP = 10.0;
  localparam real T_WH = 7.0;
  localparam real T_RC = 20.0;
  localparam real T_RP = 10.0;
  localparam real T_REH = 7.0;
  localparam real T_REA = 16.0;
  localparam real T_RHOH = 15.0;
  localparam real T_RHZ = 100.0;
  localparam real T_DS = 7.0;
  localparam real T_DH = 5.0;
  localparam real T_CLS = 10.0;
  localparam real T_CLH = 5.0;
  localparam real T_ALS = 10.0;
  localparam real T_ALH = 5.0;
  localparam real T_CS = 15.0;
  localparam real T_CH = 5.0;
  localparam real T_WB = 100.0;
  localparam real T_WHR = 80.0;
  localparam real T_RR = 20.0;
  localparam real T_ADL = 70.0;
  localparam real T_RHW = 100.0;

  // Array times of the die model (ns)
  localparam real T_R = 25_000.0;
  localparam real T_PROG = 600_000.0;
  localparam real T_BERS = 3_000_000.0;
  localparam real T_DBSY = 500.0;
  localparam real T_RST_IDLE = 5_000.0;
  localparam real T_RST_PROG = 10_000.0;
  localparam real T_RST_BERS = 500_000.0;

  // Emulated target strobe limits (core cycles)
  localparam int TGT_WE_LOW = 2;
  localparam int TGT_WE_HIGH = 2;
  localparam int TGT_RE_LOW = 8;
  localparam int TGT_RE_HIGH = 3;
  localparam int TGT_CE_TO_RE = 2;
  localparam int TGT_WHR_STATUS = 4;
  localparam int TGT_WHR_DATA = 16;
  localparam int TGT_CONFIRM_TO_LOOK = 8;
  localparam int TGT_RE_TO_DRIVE = 4;
  localparam int TGT_OUT_VALID = 4;
  localparam int TGT_OUT_HOLD = 2;
  localparam int TGT_OUT_RELEASE = 4;
  localparam int TGT_BUSY_START = 5;
  localparam int TGT_BUSY_SPREAD = 4;
  localparam int TGT_SHORT_BUSY = 16;
  localparam int TGT_RESET_BUSY = 64;
  localparam logic [7:0] TGT_FILL = 8'ha5;

  // Scheduler window entries
  localparam int SCHEDULER_WINDOW = 17;

  // Emulated timer reset values (core cycles)
  localparam int T_READ_RESET = 2875;
  localparam int T_PROG_RESET = 69000;
  localparam int T_BERS_RESET = 345000;

  // SPI registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_RESET = 7'h01;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [6:0] REG_T_READ = 7'h04;
  localparam logic [6:0] REG_T_PROG = 7'h05;
  localparam logic [6:0] REG_T_BERS = 7'h06;
  localparam logic [6:0] REG_BIST_MASK = 7'h08;
  localparam logic [6:0] REG_BIST_CONTROL = 7'h09;
  localparam logic [6:0] REG_BIST_STATUS = 7'h0a;
  localparam logic [6:0] REG_READ_FAIL_COUNT = 7'h10;
  localparam logic [6:0] REG_PROGRAM_FAIL_COUNT = 7'h11;
  localparam logic [6:0] REG_BUFFER_WAIT_COUNT = 7'h12;
  localparam logic [6:0] REG_ISSUE_COUNT = 7'h13;
  localparam logic [6:0] REG_LOOPBACK_CYCLES = 7'h14;
  localparam logic [31:0] CHIP_ID = 32'h4653_4101;
  localparam logic [7:0] SPI_MARKER = 8'ha5;

  // SPI frame timing
  localparam real SPI_SCK_NS = 50.0;
  localparam real SPI_MISO_OUTPUT_NS = 25.0;
  localparam int SPI_FIRST_DATA_EDGE = 17;
  localparam int SPI_FRAME_EDGES = 48;

  // Die operation kinds, as the die model records them
  localparam int DIE_READ = 1;
  localparam int DIE_PROGRAM = 2;
  localparam int DIE_ERASE = 3;

  // NAND status bits
  localparam int STATUS_FAIL = 0;
  localparam int STATUS_ARDY = 5;
  localparam int STATUS_RDY = 6;
  localparam int STATUS_WP_N = 7;

  // Error reporting
  int unsigned error_count;

  function automatic void flag(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // Page contents
  // The bytes of a written page follow a seed, so the reference model keeps
  // one word per page and the emulator needs no page-sized buffers.
  function automatic logic [7:0] pattern_byte(int unsigned seed, int column);
    logic [31:0] mixed;
    mixed = seed ^ (32'(column) * 32'h9e37_79b1);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b_3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7:0];
  endfunction

  function automatic int unsigned page_seed(int lun, int plane, int block, int page, int version);
    logic [31:0] mixed;
    mixed = {3'(version), 1'(lun), 2'(plane), 11'(block), 7'(page), 8'h5b};
    mixed = mixed * 32'h85eb_ca6b;
    mixed = mixed ^ (mixed >> 13);
    return mixed | 32'h1;
  endfunction

endpackage
