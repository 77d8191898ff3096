// Eight-stage state loop of 2,048 states: pointer read, range read, compare and select.
module dfa_lookup_loop
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // L0 issue
  input  logic                    issue_valid,
  input  logic [CONTEXT_BITS-1:0] issue_context,
  input  logic [STATE_BITS-1:0]   issue_state,
  input  logic [7:0]              issue_byte,
  input  logic [PASS_BITS-1:0]    issue_pass,
  input  logic                    issue_last,

  // SRAM reads
  output logic                    pointer_read,
  output logic [7:0]              pointer_address,
  input  logic [POINTER_WORD_BITS-1:0] pointer_data,
  output logic                    even_read,
  output logic                    odd_read,
  output logic [7:0]              even_address,
  output logic [7:0]              odd_address,
  input  logic [DATA_BITS-1:0]    even_data,
  input  logic [DATA_BITS-1:0]    odd_data,

  // record fields of the context in L5
  output logic [CONTEXT_BITS-1:0] record_context,
  input  logic [15:0]             record_flow,
  input  logic [15:0]             record_offset,
  input  logic [3:0]              record_index,

  // L7 write back
  output logic                    writeback_valid,
  output logic [CONTEXT_BITS-1:0] writeback_context,
  output logic                    writeback_again,    // another pass with the same byte
  output logic [STATE_BITS-1:0]   writeback_state,
  output logic                    writeback_last,
  output logic                    writeback_record,
  output logic [15:0]             writeback_flow,
  output logic [15:0]             writeback_offset,
  output logic [3:0]              writeback_index
);

  // L0 ISSUE
  logic                    l0_valid;
  logic [CONTEXT_BITS-1:0] l0_context;
  logic [STATE_BITS-1:0]   l0_state;
  logic [7:0]              l0_byte;
  logic [PASS_BITS-1:0]    l0_pass;
  logic                    l0_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    l0_context <= issue_context;
    l0_state <= issue_state;
    l0_byte <= issue_byte;
    l0_pass <= issue_pass;
    l0_last <= issue_last;
  end

  assign pointer_read = l0_valid;
  assign pointer_address = l0_state[STATE_BITS-1:3];

  // L1 POINTER READ
  logic                    l1_valid;
  logic [CONTEXT_BITS-1:0] l1_context;
  logic                    l1_last;
  logic [STATE_BITS-1:0]   l1_state;
  logic [7:0]              l1_byte;
  logic [PASS_BITS-1:0]    l1_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= l0_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_context <= l0_context;
    l1_last <= l0_last;
    l1_state <= l0_state;
    l1_byte <= l0_byte;
    l1_pass <= l0_pass;
  end

  // L2 ENTRY
  logic                    l2_valid;
  logic [CONTEXT_BITS-1:0] l2_context;
  logic                    l2_last;
  logic [STATE_BITS-1:0]   l2_state;
  logic [7:0]              l2_byte;
  logic [PASS_BITS-1:0]    l2_pass;
  logic [ENTRY_BITS-1:0]   entry;
  logic [STATE_BITS-1:0]   l2_default_state;
  logic                    l2_default_accept;
  logic [7:0]              l2_length;
  logic [2:0]              l2_offset;
  logic [8:0]              l2_start;
  logic                    l2_first_needed;
  logic                    l2_second_needed;
  logic [8:0]              entry_extent;
  logic [8:0]              pass_slots;

  assign entry = pointer_data[l1_state[2:0]*ENTRY_BITS +: ENTRY_BITS];

  // BANK READS
  // A word is read only when the pass's window, which ends at slot L+o-12p, can reach
  // its slots: the first word holds slots 0 to 5, the second 6 to 11. The test is made
  // on the entry in L1, because the window itself settles too late for the banks'
  // clock gates. A word read for nothing is masked by the window in L5.
  assign entry_extent = 9'(entry[PTR_LENGTH_LO +: 8]) + 9'(entry[PTR_OFFSET_LO +: 3]);
  assign pass_slots = 9'(l1_pass) * 9'd12;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_context <= l1_context;
    l2_last <= l1_last;
    l2_state <= l1_state;
    l2_byte <= l1_byte;
    l2_pass <= l1_pass;
    l2_default_state <= entry[PTR_DEFAULT_LO +: STATE_BITS];
    l2_default_accept <= entry[PTR_ACCEPT];
    l2_length <= entry[PTR_LENGTH_LO +: 8];
    l2_offset <= entry[PTR_OFFSET_LO +: 3];
    l2_start <= entry[PTR_START_LO +: 9];
    l2_first_needed <= entry_extent > pass_slots;
    l2_second_needed <= entry_extent > pass_slots + 9'd6;
  end

  // L3 RANGE READ
  logic [8:0]  pass_word;                 // word w+2p, modulo 512
  logic [10:0] window_end;                // L+o-12p, signed
  logic [11:0] window;
  logic        more_ranges;

  assign pass_word = l2_start + {3'b000, l2_pass, 1'b0};
  assign odd_address = pass_word[8:1];
  assign even_read = l2_valid && (l2_start[0] ? l2_second_needed : l2_first_needed);
  assign odd_read = l2_valid && (l2_start[0] ? l2_first_needed : l2_second_needed);

  // An odd first word puts the second word in the next even row.
  assign even_address = pass_word[8:1] + {7'd0, pass_word[0]};

  assign window_end = {3'b000, l2_length} + {8'd0, l2_offset} - (11'(l2_pass) * 11'd12);
  assign more_ranges = $signed(window_end) > 11'sd12;

  // Pass 0 skips the slots ahead of the row's first range in its start word.
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      window[j] = ($signed(window_end) > $signed(11'(j))) && ((l2_pass != '0) || (j >= int'(l2_offset)));
    end
  end

  logic                    l3_valid;
  logic [CONTEXT_BITS-1:0] l3_context;
  logic                    l3_last;
  logic [STATE_BITS-1:0]   l3_state;
  logic [7:0]              l3_byte;
  logic                    l3_odd_first;
  logic [11:0]             l3_window;
  logic                    l3_more;
  logic [STATE_BITS-1:0]   l3_default_state;
  logic                    l3_default_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l3_context <= l2_context;
    l3_last <= l2_last;
    l3_state <= l2_state;
    l3_byte <= l2_byte;
    l3_odd_first <= l2_start[0];
    l3_window <= window;
    l3_more <= more_ranges;
    l3_default_state <= l2_default_state;
    l3_default_accept <= l2_default_accept;
  end

  // L4 ROW ORDER
  logic [DATA_BITS-1:0]    first_word;
  logic [DATA_BITS-1:0]    second_word;
  logic                    l4_valid;
  logic [CONTEXT_BITS-1:0] l4_context;
  logic                    l4_last;
  logic [STATE_BITS-1:0]   l4_state;
  logic [7:0]              l4_byte;
  logic [11:0]             l4_window;
  logic                    l4_more;
  logic [STATE_BITS-1:0]   l4_default_state;
  logic                    l4_default_accept;
  logic [11:0][7:0]        l4_upper;
  logic [11:0][STATE_BITS-1:0] l4_target;
  logic [11:0]             l4_accept;

  assign first_word = l3_odd_first ? odd_data : even_data;
  assign second_word = l3_odd_first ? even_data : odd_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge clk) begin
    l4_context <= l3_context;
    l4_last <= l3_last;
    l4_state <= l3_state;
    l4_byte <= l3_byte;
    l4_window <= l3_window;
    l4_more <= l3_more;
    l4_default_state <= l3_default_state;
    l4_default_accept <= l3_default_accept;
    for (int i = 0; i < SLOTS_PER_WORD; i++) begin
      l4_upper[i] <= first_word[i*SLOT_BITS + SLOT_UPPER_LO +: 8];
      l4_target[i] <= first_word[i*SLOT_BITS + SLOT_TARGET_LO +: STATE_BITS];
      l4_accept[i] <= first_word[i*SLOT_BITS + SLOT_ACCEPT];
      l4_upper[i+SLOTS_PER_WORD] <= second_word[i*SLOT_BITS + SLOT_UPPER_LO +: 8];
      l4_target[i+SLOTS_PER_WORD] <= second_word[i*SLOT_BITS + SLOT_TARGET_LO +: STATE_BITS];
      l4_accept[i+SLOTS_PER_WORD] <= second_word[i*SLOT_BITS + SLOT_ACCEPT];
    end
  end

  // L5 COMPARE
  logic [11:0]             hit;
  logic                    l5_valid;
  logic [CONTEXT_BITS-1:0] l5_context;
  logic                    l5_last;
  logic [STATE_BITS-1:0]   l5_state;
  logic [11:0]             l5_hit;
  logic                    l5_more;
  logic [STATE_BITS-1:0]   l5_default_state;
  logic                    l5_default_accept;
  logic [11:0][STATE_BITS-1:0] l5_target;
  logic [11:0]             l5_accept;

  dfa_range_compare u_compare (
    .byte_value (l4_byte),
    .upper      (l4_upper),
    .window     (l4_window),
    .hit        (hit)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      l5_valid <= 1'b0;
    end else begin
      l5_valid <= l4_valid;
    end
  end

  always_ff @(posedge clk) begin
    l5_context <= l4_context;
    l5_last <= l4_last;
    l5_state <= l4_state;
    l5_hit <= hit;
    l5_more <= l4_more;
    l5_default_state <= l4_default_state;
    l5_default_accept <= l4_default_accept;
    l5_target <= l4_target;
    l5_accept <= l4_accept;
  end

  // L6 SELECT
  logic                    any_hit;
  logic [STATE_BITS-1:0]   chosen_target;
  logic                    chosen_accept;
  logic                    again;
  logic [STATE_BITS-1:0]   next_state;
  logic                    next_accept;

  dfa_priority_select u_select (
    .hit           (l5_hit),
    .target        (l5_target),
    .accept        (l5_accept),
    .any_hit       (any_hit),
    .chosen_target (chosen_target),
    .chosen_accept (chosen_accept)
  );

  assign again = !any_hit && l5_more;
  assign record_context = l5_context;

  always_comb begin
    if (any_hit) begin
      next_state = chosen_target;
      next_accept = chosen_accept;
    end else if (l5_more) begin
      next_state = l5_state;
      next_accept = 1'b0;
    end else begin
      next_state = l5_default_state;
      next_accept = l5_default_accept;
    end
  end

  logic                    l6_valid;
  logic [CONTEXT_BITS-1:0] l6_context;
  logic                    l6_last;
  logic                    l6_again;
  logic [STATE_BITS-1:0]   l6_state;
  logic                    l6_accept;
  logic [15:0]             l6_flow;
  logic [15:0]             l6_offset;
  logic [3:0]              l6_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      l6_valid <= 1'b0;
    end else begin
      l6_valid <= l5_valid;
    end
  end

  always_ff @(posedge clk) begin
    l6_context <= l5_context;
    l6_last <= l5_last;
    l6_again <= again;
    l6_state <= next_state;
    l6_accept <= next_accept;
    l6_flow <= record_flow;
    l6_offset <= record_offset;
    l6_index <= record_index;
  end

  // L7 WRITE BACK
  assign writeback_valid = l6_valid;
  assign writeback_context = l6_context;
  assign writeback_again = l6_again;
  assign writeback_state = l6_state;
  assign writeback_last = l6_last;
  assign writeback_record = l6_valid && l6_accept;
  assign writeback_flow = l6_flow;
  assign writeback_offset = l6_offset;
  assign writeback_index = l6_index;

  // CHECKS
  // The needs taken in L1 are the window's bounds, and every word with a slot in the
  // window is read. A lookup in a table never written has no bounds to check.
  first_word_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    l2_valid && !$isunknown(window_end) |-> (l2_first_needed == ($signed(window_end) > 11'sd0)));

  second_word_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    l2_valid && !$isunknown(window_end) |-> (l2_second_needed == ($signed(window_end) > 11'sd6)));

  first_word_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    l2_valid && (|window[5:0]) |-> l2_first_needed);

  second_word_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    l2_valid && (|window[11:6]) |-> l2_second_needed);

endmodule
