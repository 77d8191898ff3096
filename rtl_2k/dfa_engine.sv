// DFA engine partition of 2,048 states: context store, lookup loop, match queue and credits.
module dfa_engine
  import dfa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          chunk_valid,
  input  logic                          chunk_write,
  input  logic                          chunk_first,
  input  logic [CONTEXT_BITS-1:0]       chunk_context,
  input  logic [15:0]                   chunk_flow,
  input  logic [15:0]                   chunk_offset,
  input  logic [3:0]                    chunk_last,
  input  logic [DATA_BITS-1:0]          chunk_data,

  output logic                          match_valid,
  input  logic                          match_ready,
  output logic [ENGINE_RECORD_BITS-1:0] match_data,

  output logic                          credit_valid,
  input  logic                          credit_ready,
  output logic [CONTEXT_BITS-1:0]       credit_context,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          scan_out
);

  // RESET
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  assign scan_out = 1'b0;

  // INPUT REGISTER
  logic                    in_valid;
  logic                    in_write;
  logic                    in_first;
  logic [CONTEXT_BITS-1:0] in_context;
  logic [15:0]             in_flow;
  logic [15:0]             in_offset;
  logic [3:0]              in_last;
  logic [DATA_BITS-1:0]    in_data;
  logic                    in_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chunk_valid;
    end
  end

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (chunk_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_write <= chunk_write;
    in_first <= chunk_first;
    in_context <= chunk_context;
    in_flow <= chunk_flow;
    in_offset <= chunk_offset;
    in_last <= chunk_last;
    in_data <= chunk_data;
  end

  // TRANSFER DECODE
  logic [CONTEXTS-1:0] free_slot;
  logic                context_known;
  logic                context_free;
  logic [1:0]          in_table;
  logic                in_high;
  logic [7:0]          in_word;
  logic                pointer_write_in;
  logic                unpaired_high;
  logic                table_write;
  logic                fill;
  logic                error_valid;
  logic [3:0]          error_code;

  assign in_table = in_flow[TAG_TABLE_HI-TAG_FLOW_LO:TAG_TABLE_LO-TAG_FLOW_LO];
  assign context_known = (in_context < CONTEXT_BITS'(CONTEXTS));

  always_comb begin
    context_free = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (in_context == CONTEXT_BITS'(c)) begin
        context_free = free_slot[c];
      end
    end
  end

  assign in_high = in_flow[TAG_HALF-TAG_FLOW_LO];
  assign in_word = in_flow[TAG_WORD_HI-TAG_FLOW_LO:TAG_WORD_LO-TAG_FLOW_LO];
  assign pointer_write_in = in_valid && in_write && (in_table == TABLE_POINTER);

  // POINTER HALF PAIRING
  // A high half is written only with the low half of the same word that the table
  // write stage holds. This register follows that stage's staging register one
  // stage earlier, so a pair in successive cycles is seen here.
  logic       low_staged;
  logic [7:0] low_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      low_staged <= 1'b0;
    end else if (pointer_write_in) begin
      low_staged <= !in_high;
    end
  end

  // The input register's gated clock stops when the next transfer is for another
  // engine, so the word is taken on the free clock.
  always_ff @(posedge clk) begin
    if (pointer_write_in && !in_high) begin
      low_word <= in_word;
    end
  end

  assign unpaired_high = pointer_write_in && in_high && !(low_staged && (low_word == in_word));
  assign table_write = in_valid && in_write && (in_table != 2'd3) && !unpaired_high;
  assign fill = in_valid && !in_write && context_known && context_free;

  always_comb begin
    error_valid = 1'b0;
    error_code = '0;
    if (in_valid && in_write && (in_table == 2'd3)) begin
      error_valid = 1'b1;
      error_code = ERROR_TABLE_CODE;
    end else if (unpaired_high) begin
      error_valid = 1'b1;
      error_code = ERROR_UNPAIRED_HALF;
    end else if (in_valid && !in_write && !context_known) begin
      error_valid = 1'b1;
      error_code = ERROR_CONTEXT_RANGE;
    end else if (in_valid && !in_write && !context_free) begin
      error_valid = 1'b1;
      error_code = ERROR_NO_SLOT;
    end
  end

  // CONTEXT STORE
  logic [3:0]              occupancy;
  logic [3:0]              loop_lookups;
  logic [3:0]              free_entries;
  logic                    issue_allowed;
  logic                    issue;
  logic                    error_queued;
  logic [CONTEXTS-1:0]     context_ready;
  logic [CONTEXTS-1:0]     grant;
  logic [CONTEXT_BITS-1:0] grant_index;
  logic                    grant_valid;
  logic [STATE_BITS-1:0]   issue_state;
  logic [7:0]              issue_byte;
  logic [PASS_BITS-1:0]    issue_pass;
  logic                    issue_last;
  logic [CONTEXT_BITS-1:0] record_context;
  logic [15:0]             record_flow;
  logic [15:0]             record_offset;
  logic [3:0]              record_index;
  logic                    writeback_valid;
  logic [CONTEXT_BITS-1:0] writeback_context;
  logic                    writeback_again;
  logic [STATE_BITS-1:0]   writeback_state;
  logic                    writeback_last;
  logic                    writeback_record;
  logic [15:0]             writeback_flow;
  logic [15:0]             writeback_offset;
  logic [3:0]              writeback_index;
  logic [CONTEXTS-1:0]     chunk_done;

  dfa_context_store u_store (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .fill_valid        (fill),
    .fill_context      (in_context),
    .fill_first        (in_first),
    .fill_flow         (in_flow),
    .fill_offset       (in_offset),
    .fill_last         (in_last),
    .fill_data         (in_data),
    .free_slot         (free_slot),
    .ready             (context_ready),
    .grant             (grant & {CONTEXTS{issue_allowed}}),
    .issue_grant       (grant),
    .issue_state       (issue_state),
    .issue_byte        (issue_byte),
    .issue_pass        (issue_pass),
    .issue_last        (issue_last),
    .record_context    (record_context),
    .record_flow       (record_flow),
    .record_offset     (record_offset),
    .record_index      (record_index),
    .writeback_valid   (writeback_valid),
    .writeback_context (writeback_context),
    .writeback_again   (writeback_again),
    .writeback_state   (writeback_state),
    .writeback_last    (writeback_last),
    .chunk_done        (chunk_done)
  );

  // RESERVATION
  // A lookup issues only while the free entries exceed the lookups in the
  // loop (L0 to L6), so every lookup finds an entry at write-back.
  assign free_entries = 4'(QUEUE_DEPTH) - occupancy;
  assign issue_allowed = (free_entries > loop_lookups) && !table_write;
  assign issue = issue_allowed && grant_valid;
  assign error_queued = error_valid && !writeback_record && (free_entries > (loop_lookups + {3'b000, issue}));

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_lookups <= '0;
    end else begin
      loop_lookups <= loop_lookups + {3'b000, issue} - {3'b000, writeback_valid};
    end
  end

  // SCHEDULER
  dfa_scheduler u_scheduler (
    .clk         (clk),
    .reset       (reset),
    .request     (context_ready),
    .advance     (issue_allowed),
    .grant       (grant),
    .grant_index (grant_index),
    .grant_valid (grant_valid)
  );

  // LOOKUP LOOP
  logic                    pointer_read;
  logic [7:0]              lookup_pointer_address;
  logic [POINTER_WORD_BITS-1:0] pointer_read_data;
  logic                 even_read;
  logic                 odd_read;
  logic [7:0]           lookup_even_address;
  logic [7:0]           lookup_odd_address;
  logic [DATA_BITS-1:0] even_read_data;
  logic [DATA_BITS-1:0] odd_read_data;

  dfa_lookup_loop u_loop (
    .clk               (clk),
    .reset             (reset),
    .issue_valid       (issue),
    .issue_context     (grant_index),
    .issue_state       (issue_state),
    .issue_byte        (issue_byte),
    .issue_pass        (issue_pass),
    .issue_last        (issue_last),
    .pointer_read      (pointer_read),
    .pointer_address   (lookup_pointer_address),
    .pointer_data      (pointer_read_data),
    .even_read         (even_read),
    .odd_read          (odd_read),
    .even_address      (lookup_even_address),
    .odd_address       (lookup_odd_address),
    .even_data         (even_read_data),
    .odd_data          (odd_read_data),
    .record_context    (record_context),
    .record_flow       (record_flow),
    .record_offset     (record_offset),
    .record_index      (record_index),
    .writeback_valid   (writeback_valid),
    .writeback_context (writeback_context),
    .writeback_again   (writeback_again),
    .writeback_state   (writeback_state),
    .writeback_last    (writeback_last),
    .writeback_record  (writeback_record),
    .writeback_flow    (writeback_flow),
    .writeback_offset  (writeback_offset),
    .writeback_index   (writeback_index)
  );

  // TABLE WRITES
  logic                    pointer_write;
  logic [7:0]              write_pointer_address;
  logic [POINTER_WORD_BITS-1:0] pointer_write_data;
  logic                 even_write;
  logic                 odd_write;
  logic [7:0]           write_range_address;
  logic [DATA_BITS-1:0] range_write_data;

  dfa_table_write u_table_write (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write_valid     (table_write),
    .write_table     (in_table),
    .write_high      (in_high),
    .write_address   (in_word),
    .write_data      (in_data),
    .pointer_write   (pointer_write),
    .pointer_address (write_pointer_address),
    .pointer_data    (pointer_write_data),
    .even_write      (even_write),
    .odd_write       (odd_write),
    .range_address   (write_range_address),
    .range_data      (range_write_data)
  );

  // SRAMS
  // The macro's clock pin takes its energy at every edge, whatever its enable, so
  // each macro is clocked only in the cycles that read or write it.
  logic pointer_enable;
  logic even_enable;
  logic odd_enable;
  logic pointer_clk;
  logic even_clk;
  logic odd_clk;

  assign pointer_enable = pointer_read || pointer_write;
  assign even_enable = even_read || even_write;
  assign odd_enable = odd_read || odd_write;

  clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  clock_gate u_gate_even (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (odd_enable),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  sram_256x256 u_ptr (
    .clk        (pointer_clk),
    .enable     (pointer_enable),
    .write      (pointer_write),
    .address    (pointer_write ? write_pointer_address : lookup_pointer_address),
    .write_data (pointer_write_data),
    .read_data  (pointer_read_data)
  );

  sram_256x128 u_range_even (
    .clk        (even_clk),
    .enable     (even_enable),
    .write      (even_write),
    .address    (even_write ? write_range_address : lookup_even_address),
    .write_data (range_write_data),
    .read_data  (even_read_data)
  );

  sram_256x128 u_range_odd (
    .clk        (odd_clk),
    .enable     (odd_enable),
    .write      (odd_write),
    .address    (odd_write ? write_range_address : lookup_odd_address),
    .write_data (range_write_data),
    .read_data  (odd_read_data)
  );

  // ERROR COUNT
  logic [DROP_COUNT_BITS-1:0] drop_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
    end else if (error_queued) begin
      drop_count <= '0;
    end else if (error_valid && (drop_count != '1)) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // MATCH QUEUE
  logic [ENGINE_RECORD_BITS-1:0] match_record;
  logic [ENGINE_RECORD_BITS-1:0] error_record;

  assign match_record = {KIND_MATCH, writeback_context, writeback_flow, writeback_offset, writeback_index, writeback_state, 3'd0};
  assign error_record = {KIND_ERROR, in_context, in_flow, in_offset, in_last, drop_count, error_code};

  dfa_match_queue u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (writeback_record || error_queued),
    .write_data  (writeback_record ? match_record : error_record),
    .occupancy   (occupancy),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data)
  );

  // CREDITS
  dfa_credit_port u_credit (
    .clk            (clk),
    .reset          (reset),
    .chunk_done     (chunk_done),
    .credit_valid   (credit_valid),
    .credit_ready   (credit_ready),
    .credit_context (credit_context)
  );

  // CHECKS
  one_write_per_cycle: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(error_queued && writeback_record));

  reservation_holds: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ({1'b0, occupancy} + {1'b0, loop_lookups}) <= 5'(QUEUE_DEPTH));

  // A bank's clock stays closed in every cycle that neither reads nor writes it.
  pointer_clock_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !pointer_read && !pointer_write |-> !pointer_enable);

  even_clock_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !even_read && !even_write |-> !even_enable);

  odd_clock_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !odd_read && !odd_write |-> !odd_enable);

endmodule
