// Chunk slots and scan state of the flow contexts.
module dfa_context_store
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // store write
  input  logic                    fill_valid,
  input  logic [CONTEXT_BITS-1:0] fill_context,
  input  logic                    fill_first,
  input  logic [15:0]             fill_flow,
  input  logic [15:0]             fill_offset,
  input  logic [3:0]              fill_last,
  input  logic [DATA_BITS-1:0]    fill_data,
  output logic [CONTEXTS-1:0]     free_slot,

  // issue
  output logic [CONTEXTS-1:0]     ready,
  input  logic [CONTEXTS-1:0]     grant,            // taken this cycle
  input  logic [CONTEXTS-1:0]     issue_grant,      // selects the L0 fields
  output logic [STATE_BITS-1:0]   issue_state,
  output logic [7:0]              issue_byte,
  output logic [PASS_BITS-1:0]    issue_pass,
  output logic                    issue_last,       // last valid byte of the chunk

  // record fields
  input  logic [CONTEXT_BITS-1:0] record_context,
  output logic [15:0]             record_flow,
  output logic [15:0]             record_offset,
  output logic [3:0]              record_index,

  // write back
  input  logic                    writeback_valid,
  input  logic [CONTEXT_BITS-1:0] writeback_context,
  input  logic                    writeback_again,
  input  logic [STATE_BITS-1:0]   writeback_state,
  input  logic                    writeback_last,
  output logic [CONTEXTS-1:0]     chunk_done
);

  logic [STATE_BITS-1:0] context_state [CONTEXTS];
  logic [7:0]            context_byte [CONTEXTS];
  logic [PASS_BITS-1:0]  context_pass [CONTEXTS];
  logic [15:0]           context_flow [CONTEXTS];
  logic [15:0]           context_offset [CONTEXTS];
  logic [3:0]            context_index [CONTEXTS];
  logic [CONTEXTS-1:0]   context_last;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context

    logic [1:0]            full;
    logic                  head;                 // slot scanned now
    logic [3:0]            index;                // byte index in the head slot
    logic [PASS_BITS-1:0]  pass;
    logic [STATE_BITS-1:0] state;
    logic                  busy;                 // lookup in the loop

    logic [15:0]           slot_flow [2];
    logic [15:0]           slot_offset [2];
    logic [3:0]            slot_last [2];
    logic                  slot_first [2];

    logic                  fill_here;
    logic                  fill_slot;
    logic                  writeback_here;
    logic                  last_byte;
    logic [7:0]            slot_next_byte [2];
    logic [7:0]            slot_first_byte [2];
    logic [3:0]            next_index;
    logic [7:0]            current_byte;     // byte at index of the head slot

    assign fill_here = fill_valid && (fill_context == CONTEXT_BITS'(c));
    assign fill_slot = full[head] ? !head : head;
    assign writeback_here = writeback_valid && (writeback_context == CONTEXT_BITS'(c));
    assign last_byte = (index == slot_last[head]);
    assign chunk_done[c] = writeback_here && !writeback_again && writeback_last;

    // SLOTS
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic                 slot_clk;
      logic [DATA_BITS-1:0] data;
      logic [15:0]          flow;
      logic [15:0]          offset;
      logic [3:0]           last;
      logic                 first;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((fill_here && (fill_slot == 1'(s))) || reset),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= fill_data;
        flow <= fill_flow;
        offset <= fill_offset;
        last <= fill_last;
        first <= fill_first;
      end

      assign slot_flow[s] = flow;
      assign slot_offset[s] = offset;
      assign slot_last[s] = last;
      assign slot_first[s] = first;
      assign slot_next_byte[s] = data[next_index*8 +: 8];
      assign slot_first_byte[s] = data[7:0];
    end

    // CONTEXT CLOCK
    // The context's scan state and current byte change only at its fill and
    // write-back, about one cycle in twelve on a full loop.
    logic context_enable;
    logic context_clk;

    assign context_enable = fill_here || writeback_here || reset;

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    // CURRENT BYTE
    // The byte is selected a cycle ahead, at fill or write-back, to keep the
    // 16:1 select off the issue path.
    assign next_index = index + 1'b1;

    always_ff @(posedge context_clk) begin
      if (fill_here && (full == 2'b00)) begin
        current_byte <= fill_data[7:0];
      end else if (writeback_here && !writeback_again) begin
        if (!writeback_last) begin
          current_byte <= head ? slot_next_byte[1] : slot_next_byte[0];
        end else if (fill_here) begin
          current_byte <= fill_data[7:0];
        end else begin
          current_byte <= head ? slot_first_byte[0] : slot_first_byte[1];
        end
      end
    end

    // SCAN STATE
    always_ff @(posedge clk) begin
      if (reset) begin
        busy <= 1'b0;
      end else begin
        if (grant[c]) begin
          busy <= 1'b1;
        end
        if (writeback_here) begin
          busy <= 1'b0;
        end
      end
    end

    always_ff @(posedge context_clk) begin
      if (reset) begin
        full <= 2'b00;
        head <= 1'b0;
        index <= '0;
        pass <= '0;
        state <= '0;
      end else begin
        if (writeback_here) begin
          state <= writeback_state;
          if (writeback_again) begin
            pass <= pass + 1'b1;
          end else begin
            pass <= '0;
            if (writeback_last) begin
              index <= '0;
              head <= !head;
            end else begin
              index <= index + 1'b1;
            end
          end
        end
        for (int s = 0; s < 2; s++) begin
          if (fill_here && (fill_slot == 1'(s))) begin
            full[s] <= 1'b1;
          end else if (chunk_done[c] && (head == 1'(s))) begin
            full[s] <= 1'b0;
          end
        end
      end
    end

    context_clock_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !fill_here && !writeback_here && !reset |-> !context_enable);

    assign free_slot[c] = !(full[0] && full[1]);
    // The head slot is full whenever either slot is, so no head select here.
    assign ready[c] = (full != 2'b00) && !busy;

    // A first chunk starts from state 0 at its byte 0. Later passes of that
    // byte read the state that write-back stored.
    assign context_state[c] = (slot_first[head] && (index == '0) && (pass == '0)) ? '0 : state;
    assign context_byte[c] = current_byte;
    assign context_pass[c] = pass;
    assign context_flow[c] = head ? slot_flow[1] : slot_flow[0];
    assign context_offset[c] = head ? slot_offset[1] : slot_offset[0];
    assign context_index[c] = index;
    assign context_last[c] = last_byte;
  end

  // ISSUE SELECT
  always_comb begin
    issue_state = '0;
    issue_byte = '0;
    issue_pass = '0;
    issue_last = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      issue_state = issue_state | ({STATE_BITS{issue_grant[c]}} & context_state[c]);
      issue_byte = issue_byte | ({8{issue_grant[c]}} & context_byte[c]);
      issue_pass = issue_pass | ({PASS_BITS{issue_grant[c]}} & context_pass[c]);
      issue_last = issue_last | (issue_grant[c] & context_last[c]);
    end
  end

  // RECORD FIELDS
  always_comb begin
    record_flow = '0;
    record_offset = '0;
    record_index = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (record_context == CONTEXT_BITS'(c)) begin
        record_flow = context_flow[c];
        record_offset = context_offset[c];
        record_index = context_index[c];
      end
    end
  end

endmodule
