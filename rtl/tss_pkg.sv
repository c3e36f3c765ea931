package tss_pkg;

  // sizing
  localparam int SB_DEPTH = 20;
  localparam int CORES = 48;
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int GROUPS = 16;
  localparam int DESCRIPTORS = 512;
  localparam int FLOW_WAYS = 4;
  localparam int FLOW_ENTRY_BITS = 60;

  // request opcodes
  localparam logic [1:0] OP_SWITCH = 2'd1;
  localparam logic [1:0] OP_GET_WORK = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  // flow types
  localparam logic [1:0] TYPE_ORDERED = 2'd0;
  localparam logic [1:0] TYPE_ATOMIC = 2'd1;
  localparam logic [1:0] TYPE_UNTAGGED = 2'd2;

  // grant status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_WORK = 2'd1;
  localparam logic [1:0] STATUS_NO_HELD = 2'd2;
  localparam logic [1:0] STATUS_PARITY = 2'd3;

  // bank operations
  localparam logic [1:0] BANK_JOIN = 2'd0;
  localparam logic [1:0] BANK_LEAVE = 2'd1;
  localparam logic [1:0] BANK_PROMOTE = 2'd2;

  // bank answers, by operation
  localparam logic [1:0] JOIN_HOLDER = 2'd0;
  localparam logic [1:0] JOIN_MEMBER = 2'd1;
  localparam logic [1:0] JOIN_WAIT = 2'd2;
  localparam logic [1:0] JOIN_FULL = 2'd3;
  localparam logic [1:0] LEAVE_FREED = 2'd0;
  localparam logic [1:0] LEAVE_PROMOTE = 2'd1;
  localparam logic [1:0] LEAVE_NOT_HOLDER = 2'd2;
  localparam logic [1:0] ANSWER_NO_MATCH = 2'd3;
  localparam logic [1:0] PROMOTE_DONE = 2'd0;

  // ring header
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_NOT_READY = 2'd1;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] RING_PARITY = 2'd3;
  localparam logic [3:0] NODE_CONFIG = 4'd0;
  localparam logic [3:0] NODE_COUNTERS = 4'd1;

  // configuration registers
  localparam logic [7:0] REG_CONTROL = 8'h40;
  localparam logic [7:0] REG_STATUS = 8'h41;
  localparam logic [7:0] REG_FREE_DESCRIPTORS = 8'h42;
  localparam logic [15:0] RESET_GROUP_MASK = 16'h0001;

  // counters
  localparam int COUNTERS = 12;
  localparam int CNT_SWITCH_GRANTS = 0;
  localparam int CNT_GET_WORK_GRANTS = 1;
  localparam int CNT_NO_WORK_GRANTS = 2;
  localparam int CNT_RELEASE_GRANTS = 3;
  localparam int CNT_WORK_ADDS = 4;
  localparam int CNT_BUSY_DROPS = 5;
  localparam int CNT_MALFORMED_DROPS = 6;
  localparam int CNT_ADD_DROPS = 7;
  localparam int CNT_BANK_CONFLICTS = 8;
  localparam int CNT_FULL_SETS = 9;
  localparam int CNT_PARITY_ERRORS = 10;
  localparam int CNT_PROMOTES = 11;

  // parity injection, CONTROL bits
  localparam int INJECT_FLOW = 0;
  localparam int INJECT_PAYLOAD = 1;
  localparam int INJECT_LINK = 2;
  localparam int INJECT_CONTEXT = 3;

  // admission outcomes
  localparam logic [2:0] ADMIT_ENTRY = 3'd0;
  localparam logic [2:0] ADMIT_NO_HELD = 3'd1;
  localparam logic [2:0] ADMIT_SWITCH_DONE = 3'd2;
  localparam logic [2:0] ADMIT_RELEASE_DONE = 3'd3;

  // scoreboard completion outcomes
  localparam logic [2:0] FINISH_GRANT = 3'd0;
  localparam logic [2:0] FINISH_RELEASE = 3'd1;
  localparam logic [2:0] FINISH_PARK_LEAVE = 3'd2;
  localparam logic [2:0] FINISH_PARK_JOIN = 3'd3;
  localparam logic [2:0] FINISH_PARK_FULL = 3'd4;

  // parked request kinds
  localparam logic [1:0] PARK_JOIN = 2'd0;
  localparam logic [1:0] PARK_LEAVE = 2'd1;
  localparam logic [1:0] PARK_FULL = 2'd2;
  localparam logic [1:0] PARK_SELECT = 2'd3;

endpackage
