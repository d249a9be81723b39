// ============================================================================
// rtm_pkg.sv : shared types, field layouts and constants
// ============================================================================

package rtm_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int RecordWidth   = 128;
  localparam int TagAddrWidth  = 40;
  localparam int LineAddrWidth = 35;
  localparam int NumBanks      = 4;
  localparam int NumWays       = 2;
  localparam int NumSets       = 64;
  localparam int WordsPerLine  = 4;
  localparam int LineWidth     = 256;
  localparam int WordWidth     = 64;
  localparam int TagWidth      = 27;
  localparam int FifoDepth     = 64;
  localparam int NumRegs       = 64;
  localparam int ParkSlots     = 16;
  localparam int EntryIdWidth  = 4;
  localparam int PolicyWidth   = 11;
  localparam int RingWidth     = 288;

  // Parked record count, for one entry or the whole pool
  localparam int ParkCountWidth = $clog2(ParkSlots + 1);

  // Program-order sequence number: {wrap, FIFO entry, slot}
  typedef logic [7:0] seq_t;

  // --------------------------------------------------------------------------
  // Forward policies
  // --------------------------------------------------------------------------
  localparam logic [1:0] FwdIgnore = 2'd0;
  localparam logic [1:0] FwdIfRoom = 2'd1;
  localparam logic [1:0] FwdStall  = 2'd2;
  localparam logic [1:0] FwdHold   = 2'd3;

  // --------------------------------------------------------------------------
  // Propagate operations
  // --------------------------------------------------------------------------
  localparam logic [2:0] PropNone  = 3'd0;
  localparam logic [2:0] PropUnion = 3'd1;
  localparam logic [2:0] PropCopy  = 3'd2;
  localparam logic [2:0] PropLoad  = 3'd3;
  localparam logic [2:0] PropImm   = 3'd4;
  localparam logic [2:0] PropClear = 3'd5;

  // --------------------------------------------------------------------------
  // Memory operations
  // --------------------------------------------------------------------------
  localparam logic [1:0] MemNone     = 2'd0;
  localparam logic [1:0] MemLoad     = 2'd1;
  localparam logic [1:0] MemStore    = 2'd2;
  localparam logic [1:0] MemTagWrite = 2'd3;

  // --------------------------------------------------------------------------
  // Check mask bits and trap causes (cause = bit index + 1)
  // --------------------------------------------------------------------------
  localparam int CheckRs1Taint = 0;
  localparam int CheckRs2Taint = 1;
  localparam int CheckUninit   = 2;
  localparam int CheckColor    = 3;

  localparam logic [3:0] CauseRs1Taint = 4'd1;
  localparam logic [3:0] CauseRs2Taint = 4'd2;
  localparam logic [3:0] CauseUninit   = 4'd3;
  localparam logic [3:0] CauseColor    = 4'd4;

  // --------------------------------------------------------------------------
  // Record tag operations
  // --------------------------------------------------------------------------
  localparam logic [3:0] OpNone       = 4'd0;
  localparam logic [3:0] OpTaint      = 4'd1;
  localparam logic [3:0] OpDeclassify = 4'd2;
  localparam logic [3:0] OpColor      = 4'd3;

  // --------------------------------------------------------------------------
  // Tag byte fields
  // --------------------------------------------------------------------------
  localparam int TagTaintBit = 0;
  localparam int TagInitBit  = 1;
  localparam logic [7:0] UnusedSourceTag = 8'h02;

  // --------------------------------------------------------------------------
  // Policy table entry
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0] check;
    logic [1:0] mem;
    logic [2:0] prop;
    logic [1:0] fwd;
  } policy_t;

  // --------------------------------------------------------------------------
  // Commit record; bits [127:103] are reserved at the port and carry the
  // admission result and the sampled policy inside the block
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        held;
    logic        valid;
    logic [11:0] spare;
    policy_t     policy;
    logic [7:0]  tag_imm;
    logic [3:0]  tag_op;
    logic        rd_use;
    logic        rs2_use;
    logic        rs1_use;
    logic [5:0]  rd;
    logic [5:0]  rs2;
    logic [5:0]  rs1;
    logic [5:0]  cls;
    logic [31:0] addr;
    logic [31:0] pc;
  } record_t;

  // --------------------------------------------------------------------------
  // Decoded record, carried from decode to execute
  // --------------------------------------------------------------------------
  typedef struct packed {
    seq_t        seq;
    logic        held;
    logic [31:0] pc;
    logic [5:0]  rs1;
    logic [5:0]  rs2;
    logic [5:0]  rd;
    logic        rs1_use;
    logic        rs2_use;
    logic        rd_use;
    logic [3:0]  tag_op;
    logic [7:0]  tag_imm;
    logic [2:0]  prop;
    logic [1:0]  mem;
    logic [3:0]  check;
    logic [39:0] tag_addr;
  } uop_t;

  // Tag byte address fields
  function automatic logic [1:0] addr_bank(input logic [39:0] a);
    return a[6:5];
  endfunction

  function automatic logic [5:0] addr_set(input logic [39:0] a);
    return a[12:7];
  endfunction

  function automatic logic [1:0] addr_word(input logic [39:0] a);
    return a[4:3];
  endfunction

  function automatic logic [2:0] addr_byte(input logic [39:0] a);
    return a[2:0];
  endfunction

  function automatic logic [26:0] addr_tag(input logic [39:0] a);
    return a[39:13];
  endfunction

  function automatic logic [34:0] addr_line(input logic [39:0] a);
    return a[39:5];
  endfunction

  // --------------------------------------------------------------------------
  // Record parked in the miss queue's pool, as captured at execute
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] pc;
    logic [5:0]  rs1;
    logic [5:0]  rs2;
    logic [5:0]  rd;
    logic        rs1_use;
    logic        rs2_use;
    logic        rd_use;
    logic [3:0]  tag_op;
    logic [7:0]  tag_imm;
    logic [2:0]  prop;
    logic [1:0]  mem;
    logic [3:0]  check;
    logic [4:0]  offset;
    logic        rs1_pending;
    logic        rs2_pending;
    logic [7:0]  rs1_tag;
    logic [7:0]  rs2_tag;
    logic        from_line;
    logic [7:0]  mem_tag;
  } parked_t;

endpackage
