// Khella-DU shared sizes and field layouts
package kdu_pkg;

  localparam int THREADS = 4;
  localparam int TID_W = 2;
  localparam int LANES = 4;
  localparam int UOP_W = 64;

  // Micro-op queue
  localparam int QUEUE_DEPTH = 64;
  localparam int QPTR_W = 6;

  // ROB: 64 rows of 4 slots, slot s of row r in bank s
  localparam int ROB_ROWS = 64;
  localparam int ROW_W = 6;
  localparam int SLOTS = 4;
  localparam int ROB_TAG_W = 8;

  localparam int IQ_ENTRIES = 64;
  localparam int CMP_PORTS = 8;
  localparam int EXC_W = 4;
  localparam int ARCH_REGS = 32;

  // Destination classes
  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_INT = 2'd1;
  localparam logic [1:0] CLASS_FP = 2'd2;

  // Exception codes on cmp_exc and ret_exc
  localparam logic [3:0] EXC_NONE = 4'd0;
  localparam logic [3:0] EXC_MISPREDICT = 4'd1;

  // Micro-op fields read by the block; all other bits pass through
  localparam int UOP_CLASS_HI = 63;
  localparam int UOP_CLASS_LO = 62;
  localparam int UOP_ARCH_HI = 61;
  localparam int UOP_ARCH_LO = 57;
  localparam int UOP_PC_HI = 15;
  localparam int UOP_PC_LO = 0;
  localparam int PC_W = 16;

  // ROB bank word: tags are stored in 9-bit fields for any PREGS up to 320
  localparam int WORD_TAG_W = 9;
  localparam int WORD_OLD_LO = 0;
  localparam int WORD_NEW_LO = 9;
  localparam int WORD_ARCH_LO = 18;
  localparam int WORD_CLASS_LO = 23;
  localparam int WORD_PC_LO = 25;

endpackage
