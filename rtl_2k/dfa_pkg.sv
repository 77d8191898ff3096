// Shared sizes, field positions and codes of the 2,048-state DFA cluster.
package dfa_pkg;

  // SIZING
  localparam int CONTEXTS      = 12;    // flow contexts per engine, set from the first synthesis
  localparam int CONTEXT_BITS  = 4;     // tag field width, contexts 0 to 15
  localparam int ENGINES       = 8;
  localparam int COLUMNS       = 4;
  localparam int STATE_BITS    = 11;    // 2,048 states
  localparam int PASS_BITS     = 5;     // up to 22 passes for a 255-range row
  localparam int QUEUE_DEPTH   = 10;    // match queue entries, output register included
  localparam int CLUSTER_SCAN_CHAINS = 8;

  // CHUNK AND TAG
  localparam int DATA_BITS     = 128;
  localparam int TAG_BITS      = 48;
  localparam int TAG_WRITE     = 47;    // table write
  localparam int TAG_LAST      = 46;    // last chunk of a flow
  localparam int TAG_FIRST     = 45;    // first chunk of a flow
  localparam int TAG_CLUSTER_HI = 44;
  localparam int TAG_CLUSTER_LO = 43;
  localparam int TAG_ENGINE_HI = 42;
  localparam int TAG_ENGINE_LO = 40;
  localparam int TAG_CONTEXT_HI = 39;
  localparam int TAG_CONTEXT_LO = 36;
  localparam int TAG_FLOW_HI   = 35;
  localparam int TAG_FLOW_LO   = 20;
  localparam int TAG_OFFSET_HI = 19;
  localparam int TAG_OFFSET_LO = 4;
  localparam int TAG_LASTBYTE_HI = 3;
  localparam int TAG_LASTBYTE_LO = 0;

  // table writes reuse the flow field
  localparam int TAG_TABLE_HI  = 35;
  localparam int TAG_TABLE_LO  = 34;
  localparam int TAG_HALF      = 28;    // pointer word half, 1 for bits 255:128
  localparam int TAG_WORD_HI   = 27;
  localparam int TAG_WORD_LO   = 20;

  localparam logic [1:0] TABLE_POINTER = 2'd0;
  localparam logic [1:0] TABLE_EVEN    = 2'd1;
  localparam logic [1:0] TABLE_ODD     = 2'd2;

  // POINTER ENTRY (32 bits, eight to a word)
  localparam int PTR_DEFAULT_LO = 0;    // default state [10:0]
  localparam int PTR_ACCEPT     = 11;   // default accept
  localparam int PTR_LENGTH_LO  = 12;   // ranges in the row [19:12]
  localparam int PTR_OFFSET_LO  = 20;   // first slot in the start word [22:20]
  localparam int PTR_START_LO   = 23;   // start word [31:23], bit 23 is the bank
  localparam int ENTRY_BITS     = 32;
  localparam int POINTER_WORD_BITS   = 256;

  // RANGE SLOT (21 bits, six to a word)
  localparam int SLOT_BITS      = 21;
  localparam int SLOTS_PER_WORD = 6;
  localparam int SLOT_UPPER_LO  = 0;    // upper bound [7:0]
  localparam int SLOT_TARGET_LO = 8;    // target state [18:8]
  localparam int SLOT_ACCEPT    = 19;

  // ENGINE MATCH RECORD (56 bits, no engine or cluster number)
  localparam int ENGINE_RECORD_BITS = 56;
  localparam int REC_KIND_HI    = 55;   // kind [55:54]
  localparam int REC_KIND_LO    = 54;
  localparam int REC_CONTEXT_LO = 50;   // context [53:50]
  localparam int REC_FLOW_LO    = 34;   // flow [49:34]
  localparam int REC_OFFSET_LO  = 14;   // byte offset [33:14]
  localparam int REC_STATE_LO   = 3;    // target state [13:3] of a match record
  localparam int REC_COUNT_LO   = 4;    // drop count [13:4] of an error record
  localparam int REC_CODE_LO    = 0;    // error code [3:0]
  localparam int DROP_COUNT_BITS = 10;

  // CLUSTER MATCH RECORD (64 bits)
  localparam int RECORD_BITS    = 64;
  localparam int MREC_KIND_LO   = 62;   // kind [63:62]
  localparam int MREC_CLUSTER_LO = 57;  // cluster [58:57]
  localparam int MREC_ENGINE_LO = 54;   // engine [56:54]

  localparam logic [1:0] KIND_MATCH = 2'b01;
  localparam logic [1:0] KIND_ERROR = 2'b10;

  localparam logic [3:0] ERROR_CONTEXT_RANGE = 4'd1;
  localparam logic [3:0] ERROR_NO_SLOT       = 4'd2;
  localparam logic [3:0] ERROR_TABLE_CODE    = 4'd3;
  localparam logic [3:0] ERROR_UNPAIRED_HALF = 4'd4;

  // CREDIT LANES
  localparam int LANE_BITS      = 8;    // {valid, engine[2:0], context[3:0]}
  localparam int CREDIT_BITS    = 32;   // four clusters on the chain

endpackage
