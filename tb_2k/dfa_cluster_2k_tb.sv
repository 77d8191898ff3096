`timescale 1ns/1ps

module dfa_cluster_2k_tb;

  import dfa_model_2k::*;

  localparam int C = CONTEXTS;
  localparam int PAIRS = ENGINES * 16;
  localparam int HISTORY = 16;
  localparam int SEQUENCE_LO = MREC_SEQUENCE_LO;

  // CLOCK
  logic clk = 1'b0;
  real  period_ns = 1.111;
  real  high_ns;

  // The design's own assertions wait for the first reset, since a random
  // power-up state means nothing until reset has reached every engine.
  initial begin
    $assertoff;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // DUT
  logic                           rst_n = 1'b0;
  logic [1:0]                     cluster_id = 2'd0;
  logic                           west_valid = 1'b0;
  logic [DATA_BITS-1:0]           west_data = '0;
  logic [TAG_BITS-1:0]            west_tag = '0;
  logic [CREDIT_BITS-1:0]         west_credit;
  logic                           east_valid;
  logic [DATA_BITS-1:0]           east_data;
  logic [TAG_BITS-1:0]            east_tag;
  logic [CREDIT_BITS-1:0]         east_credit = '0;
  logic                           match_valid;
  logic                           match_ready = 1'b0;
  logic [RECORD_BITS-1:0]         match_data;
  logic                           scan_en = 1'b0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in = '0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  dfa_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cluster_id  (cluster_id),
    .west_valid  (west_valid),
    .west_data   (west_data),
    .west_tag    (west_tag),
    .west_credit (west_credit),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .east_tag    (east_tag),
    .east_credit (east_credit),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  typedef logic [RECORD_BITS-1:0] record_queue_t [$];
  typedef logic [ENGINE_RECORD_BITS-1:0] error_queue_t [$];
  typedef logic [TAG_BITS-1:0] tag_queue_t [$];
  typedef logic [3:0] code_queue_t [$];
  typedef chunk_t chunk_queue_t [$];
  typedef int int_queue_t [$];

  string test_name;
  string test_names [14] = '{"workload", "random", "tables", "backpressure", "errors", "reset", "sequence",
                             "latency", "accept_all", "long_rows", "credit_order", "high_states",
                             "pointer_halves", "write_while_scan"};
  int    running_test = -1;         // index into test_names while a test runs
  int    seed = 1;
  int    failures = 0;
  int    watchdog_edges = 60000;
  bit    trace = 1'b0;

  int unsigned edge_count = 0;    // rising edges so far
  int    low_edges = 0;           // consecutive edges that sampled rst_n low
  int    high_edges = 0;
  bit    reset_request = 1'b1;
  bit    checks_enabled = 1'b0;
  int    reset_start_edge = -100;
  int    reset_end_edge = -100;   // first edge that sampled rst_n high
  int    records_since_reset = 0; // transfers at the match port since rst_n rose
  int    records_in_reset = 0;    // transfers at edges that sampled rst_n low

  dfa_engine_model engines [ENGINES];
  record_queue_t   expected [PAIRS];      // per engine and context
  error_queue_t    error_sent [ENGINES];
  tag_queue_t      error_tags [ENGINES];  // tag and code of each dropped transfer, beside error_sent
  code_queue_t     error_codes [ENGINES];
  bit              timed [ENGINES];       // chunks wait for resolve_timed
  chunk_queue_t    deferred [ENGINES];
  int              credits [PAIRS];
  int_queue_t      outstanding_length [PAIRS];
  int_queue_t      outstanding_edge [PAIRS];
  int_queue_t      outstanding_passes [PAIRS];
  int              stream_flow [PAIRS];
  int              stream_offset [PAIRS];
  bit              need_first [PAIRS];    // state may lie outside a new rule group
  bit              loaded [ENGINES];      // a rule group was written
  int              next_flow = 1;
  int              error_serial = 0;

  // west slot, filled by the test at a rising edge and driven at the next falling edge
  bit                   west_slot_full = 1'b0;
  logic [DATA_BITS-1:0] west_slot_data;
  logic [TAG_BITS-1:0]  west_slot_tag;
  logic [DATA_BITS-1:0] table_queue_data [$];
  logic [TAG_BITS-1:0]  table_queue_tag [$];
  bit                   table_queue_blocks [$];  // the write holds back the engine's chunks
  int                   table_pending [ENGINES];
  int                   table_writes_sent = 0;
  int                   busy_writes = 0;          // writes that hold back no chunk, to a scanning engine
  int                   idle_writes = 0;          // the same, to an idle engine
  int                   scanning_writes = 0;      // writes that hold back chunks, while another engine holds some
  int                   last_send_edge = 0;

  // match_ready: 0 low, 1 high, 2 random with ready_percent, 3 high except
  // for hold_edges edges under each waiting record numbered 7
  int   ready_mode = 0;
  int   ready_percent = 50;
  int   hold_edges = 6;
  int   held_edges = 0;
  int   wrap_holds = 0;
  int   lane_percent = 0;
  bit   lane_slot_full = 1'b0;
  logic [7:0] lane_slot_value;
  int   lane_slot_index;

  logic                 east_expect_valid [HISTORY];
  pass_model            east_model;
  logic [CREDIT_BITS-1:0] lane_history [HISTORY];

  // own lane credits per column, for the order between its two engines
  int         last_credit_engine [COLUMNS];   // -1 when none since reset
  int         order_column = -1;
  int_queue_t order_log;

  // statistics and logs
  int   records_received = 0;
  int   matches_received = 0;
  int   error_records = 0;
  int   drop_count_total = 0;
  int   errors_sent = 0;
  int   errors_by_code [5] = '{0, 0, 0, 0, 0};
  int   half_records_checked = 0;     // code 4 records held to the interface's format
  int   watched_engine = -1;          // engine whose bubbles are logged
  int_queue_t bubble_edges;           // sample edges of its writes that take a bubble
  int   unbubbled_writes = 0;         // its writes dropped with code 3 or 4
  int   chunks_sent = 0;
  int   credits_received = 0;
  int   bytes_credited = 0;
  int   passes_credited = 0;
  bit   logging = 1'b0;
  int_queue_t log_credit_edge;
  int_queue_t log_credit_bytes;
  int_queue_t log_credit_passes;
  int_queue_t log_credit_context;
  int_queue_t log_credit_pair;
  int_queue_t log_record_edge;
  int_queue_t log_record_engine;
  int_queue_t log_record_kind;
  int_queue_t log_east_edge;
  int   records_per_engine [ENGINES];
  int   high_matches [ENGINES];           // match records with a target above 1,023
  int   matches_1024 [ENGINES];
  int   matches_2047 [ENGINES];

  // REPORTING
  function automatic void fail(input string message);
    failures++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (failures >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic int pair(input int engine, input int context_number);
    return engine * 16 + context_number;
  endfunction

  // RESET BOOKKEEPING
  // The source and the aggregator are reset with the cluster, so every
  // expectation from before the reset is dropped.
  function automatic void reset_begin(input int first_low_edge);
    reset_start_edge = first_low_edge;
    for (int p = 0; p < PAIRS; p++) begin
      expected[p].delete();
      outstanding_length[p].delete();
      outstanding_edge[p].delete();
      outstanding_passes[p].delete();
      credits[p] = (p % 16 < C) ? 2 : 0;
    end
    // unreported errors are lost with the drop count
    for (int e = 0; e < ENGINES; e++) begin
      errors_sent -= error_sent[e].size();
      error_sent[e].delete();
      error_tags[e].delete();
      error_codes[e].delete();
      deferred[e].delete();
      timed[e] = 1'b0;
      engines[e].reset();
    end
    foreach (last_credit_engine[j])
      last_credit_engine[j] = -1;
  endfunction

  // TRANSFER ACCOUNTING
  function automatic void log_drop(input int engine, input logic [TAG_BITS-1:0] tag, input logic [3:0] code);
    error_sent[engine].push_back(error_record(tag, code));
    error_tags[engine].push_back(tag);
    error_codes[engine].push_back(code);
    errors_sent++;
    errors_by_code[code]++;
  endfunction

  // Called for each transfer at the edge that samples it.
  function automatic void account_transfer(input logic [DATA_BITS-1:0] data,
                                            input logic [TAG_BITS-1:0] tag, input int at_edge);
    int engine;
    int context_number;
    int p;
    int last_byte;
    int pass_total;
    logic [ENGINE_RECORD_BITS-1:0] records [$];

    if (tag[TAG_CLUSTER_HI:TAG_CLUSTER_LO] != cluster_id)
      return;
    engine = tag[TAG_ENGINE_HI:TAG_ENGINE_LO];
    if (tag[TAG_WRITE]) begin
      logic [3:0] code;
      table_writes_sent++;
      code = engines[engine].write(tag, data, at_edge);
      if (engine == watched_engine) begin
        if (code == 4'd0)
          bubble_edges.push_back(at_edge);
        else
          unbubbled_writes++;
      end
      if (code != 4'd0) begin
        log_drop(engine, tag, code);
      end else if (engines[engine].conflict_context >= 0) begin
        fail($sformatf("bench wrote table %0d word %0d of engine %0d while context %0d still scans with it",
                       tag[TAG_TABLE_HI:TAG_TABLE_LO], tag[TAG_WORD_HI:TAG_WORD_LO], engine,
                       engines[engine].conflict_context));
      end
      return;
    end

    context_number = tag[TAG_CONTEXT_HI:TAG_CONTEXT_LO];
    if (context_number >= C) begin
      log_drop(engine, tag, ERROR_CONTEXT_RANGE);
      return;
    end
    p = pair(engine, context_number);
    if (credits[p] == 0) begin
      // Only sent when both slots are sure to be full: the older chunk
      // needs eight cycles per byte after its store write.
      if (outstanding_edge[p].size() != 2
          || at_edge + WEST_TO_STORE >= outstanding_edge[p][0] + WEST_TO_MATCH_REG
                                        + LOOP_STAGES * outstanding_length[p][0] - LOOP_STAGES)
        fail($sformatf("bench sent engine %0d context %0d a chunk without a credit", engine, context_number));
      log_drop(engine, tag, ERROR_NO_SLOT);
      return;
    end

    if (!loaded[engine]) begin
      fail($sformatf("chunk for engine %0d before its rule group", engine));
      return;
    end
    credits[p]--;
    chunks_sent++;
    last_byte = tag[TAG_LASTBYTE_HI:TAG_LASTBYTE_LO];
    pass_total = 0;

    // a timed chunk waits for the writes around it
    if (timed[engine]) begin
      chunk_t chunk;
      if (deferred[engine].size() > 0 && deferred[engine][0].context_number != context_number)
        fail($sformatf("engine %0d: a timed chunk for context %0d beside context %0d", engine, context_number,
                       deferred[engine][0].context_number));
      chunk.context_number = context_number;
      chunk.first = tag[TAG_FIRST];
      chunk.flow = tag[TAG_FLOW_HI:TAG_FLOW_LO];
      chunk.offset = tag[TAG_OFFSET_HI:TAG_OFFSET_LO];
      chunk.last_byte = last_byte;
      chunk.data = data;
      chunk.sampled = at_edge;
      deferred[engine].push_back(chunk);
      outstanding_length[p].push_back(last_byte + 1);
      outstanding_edge[p].push_back(at_edge);
      outstanding_passes[p].push_back(0);
      return;
    end

    if (!engines[engine].scan(context_number, tag[TAG_FIRST], tag[TAG_FLOW_HI:TAG_FLOW_LO],
                              tag[TAG_OFFSET_HI:TAG_OFFSET_LO], last_byte, data, records, pass_total)) begin
      fail($sformatf("engine %0d context %0d: byte %0d in state %0d looks up a table word that was never written whole",
                     engine, context_number, engines[engine].undefined_byte, engines[engine].undefined_state));
    end
    foreach (records[i])
      expected[p].push_back(cluster_record(cluster_id, engine, records[i]));
    outstanding_length[p].push_back(last_byte + 1);
    outstanding_edge[p].push_back(at_edge);
    outstanding_passes[p].push_back(pass_total);
  endfunction

  // OUTPUT CHECKS
  // A waiting record keeps its number, and a record transferred at an edge
  // that samples rst_n low continues the count from before the reset.
  function automatic void check_sequence(input logic [RECORD_BITS-1:0] record, input bit taken);
    if (record[SEQUENCE_LO +: 3] !== 3'(records_since_reset))
      fail($sformatf("%s record %h carries sequence number %0d, expected %0d (record %0d since reset)",
                     taken ? "taken" : "waiting", record, record[SEQUENCE_LO +: 3], records_since_reset % 8,
                     records_since_reset));
    if (taken)
      records_since_reset++;
  endfunction

  // ERROR RECORD FORMAT
  // The cluster's error record, bit for bit from the interface's tables and
  // apart from the model's packer, so that a misreading shared by the model
  // and the design still shows. The sequence number is left at 0.
  function automatic logic [RECORD_BITS-1:0] interface_error(input logic [TAG_BITS-1:0] tag,
                                                             input logic [3:0] code, input int engine,
                                                             input int count);
    logic [RECORD_BITS-1:0] record;
    record = '0;
    record[63:62] = 2'b10;
    record[58:57] = cluster_id;
    record[56:54] = 3'(engine);
    record[53:50] = tag[39:36];
    record[49:34] = tag[35:20];
    record[33:14] = 20'(tag[19:4] * 16 + tag[3:0]);
    record[13:4] = 10'(count);
    record[3:0] = code;
    return record;
  endfunction

  // Field by field, for the message of a record that matches nothing.
  function automatic void error_fields(input logic [RECORD_BITS-1:0] record, input logic [TAG_BITS-1:0] tag,
                                       input logic [3:0] code, input int engine, input int count);
    logic [RECORD_BITS-1:0] wanted;
    wanted = interface_error(tag, code, engine, count);
    $display("error record fields against the oldest dropped transfer of engine %0d (tag %h):", engine, tag);
    $display("  kind %b/%b, cluster %0d/%0d, engine %0d/%0d, context %0d/%0d", record[63:62], wanted[63:62],
             record[58:57], wanted[58:57], record[56:54], wanted[56:54], record[53:50], wanted[53:50]);
    $display("  flow %h/%h (table %0d/%0d, half %b/%b, word %0d/%0d)", record[49:34], wanted[49:34],
             record[49:48], wanted[49:48], record[42], wanted[42], record[41:34], wanted[41:34]);
    $display("  offset %0d/%0d, last byte %0d/%0d, drop count %0d/%0d, code %0d/%0d", record[33:18],
             wanted[33:18], record[17:14], wanted[17:14], record[13:4], wanted[13:4], record[3:0], wanted[3:0]);
  endfunction

  function automatic void take_record(input logic [RECORD_BITS-1:0] record, input int at_edge);
    int engine;
    int context_number;
    int p;
    logic [RECORD_BITS-1:0] body;
    records_received++;
    if (trace)
      $display("TRACE %0d record %h", at_edge, record);
    engine = record[MREC_ENGINE_LO +: 3];
    context_number = record[REC_CONTEXT_LO +: 4];
    if (logging) begin
      log_record_edge.push_back(at_edge);
      log_record_engine.push_back(engine);
      log_record_kind.push_back(record[63:62]);
    end
    // the model leaves the sequence number at 0
    body = record;
    body[SEQUENCE_LO +: 3] = 3'b000;
    if (record[MREC_CLUSTER_LO +: 2] != cluster_id) begin
      fail($sformatf("record %h has a bad cluster field", record));
      return;
    end

    if (record[63:62] == KIND_MATCH) begin
      matches_received++;
      records_per_engine[engine]++;
      p = pair(engine, context_number);
      if (expected[p].size() == 0) begin
        fail($sformatf("unexpected match record %h (engine %0d context %0d)", record, engine, context_number));
        return;
      end
      if (body !== expected[p][0]) begin
        fail($sformatf("match record %h, expected %h (engine %0d context %0d, target %0d, expected %0d)",
                       record, expected[p][0], engine, context_number, record[REC_STATE_LO +: STATE_BITS],
                       expected[p][0][REC_STATE_LO +: STATE_BITS]));
      end else begin
        int target;
        target = record[REC_STATE_LO +: STATE_BITS];
        high_matches[engine] += (target >= 1024);
        matches_1024[engine] += (target == 1024);
        matches_2047[engine] += (target == 2047);
      end
      void'(expected[p].pop_front());
      return;
    end

    if (record[63:62] == KIND_ERROR) begin
      int index;
      int count;
      logic [RECORD_BITS-1:0] wanted;
      index = -1;
      count = record[13:4];
      error_records++;
      drop_count_total += count;
      for (int i = 0; i < error_tags[engine].size(); i++) begin
        wanted = interface_error(error_tags[engine][i], error_codes[engine][i], engine, count);
        if (body === wanted) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        if (error_tags[engine].size() > 0)
          error_fields(record, error_tags[engine][0], error_codes[engine][0], engine, count);
        fail($sformatf("error record %h from engine %0d matches no dropped transfer", record, engine));
        return;
      end
      if (error_sent[engine][index][53:14] !== body[53:14] || error_sent[engine][index][3:0] !== body[3:0])
        fail($sformatf("the model's error record %h differs from the interface's %h", error_sent[engine][index],
                       body));
      if (count != index)
        fail($sformatf("error record %h carries drop count %0d, %0d errors were not queued before it",
                       record, count, index));
      if (record[3:0] == 4'd4)
        half_records_checked++;
      repeat (index + 1) begin
        void'(error_sent[engine].pop_front());
        void'(error_tags[engine].pop_front());
        void'(error_codes[engine].pop_front());
      end
      return;
    end

    fail($sformatf("record %h has kind %b", record, record[63:62]));
  endfunction

  function automatic void take_credit(input logic [7:0] lane, input int at_edge);
    int engine;
    int context_number;
    int p;
    int earliest;
    engine = lane[6:4];
    context_number = lane[3:0];
    p = pair(engine, context_number);
    if (context_number >= C || outstanding_length[p].size() == 0) begin
      fail($sformatf("credit for engine %0d context %0d that the source did not spend", engine, context_number));
      return;
    end
    earliest = outstanding_edge[p][0] + WEST_TO_MATCH_REG + LOOP_STAGES * (outstanding_length[p][0] - 1);
    if (at_edge <= earliest)
      fail($sformatf("credit for engine %0d context %0d at edge %0d, before its last byte was written back (edge %0d)",
                     engine, context_number, at_edge, earliest));
    credits_received++;
    if (trace)
      $display("TRACE %0d credit %h", at_edge, lane);
    bytes_credited += outstanding_length[p][0];
    passes_credited += outstanding_passes[p][0];
    if (logging) begin
      log_credit_edge.push_back(at_edge);
      log_credit_bytes.push_back(outstanding_length[p][0]);
      log_credit_passes.push_back(outstanding_passes[p][0]);
      log_credit_context.push_back(context_number);
      log_credit_pair.push_back(p);
    end
    void'(outstanding_length[p].pop_front());
    void'(outstanding_edge[p].pop_front());
    void'(outstanding_passes[p].pop_front());
    if (outstanding_length[p].size() == 0)
      engines[engine].release_words(context_number);
    credits[p]++;
    last_credit_engine[column_of(engine)] = engine;
    if (column_of(engine) == order_column)
      order_log.push_back(engine);
  endfunction

  // Outputs seen now are sampled by the neighbours at edge_count + 1.
  function automatic void observe_outputs();
    int at_edge;
    int slot;
    bit source_in_reset;
    bit east_known;
    logic [DATA_BITS-1:0] east_data_expected;
    logic [TAG_BITS-1:0]  east_tag_expected;
    at_edge = edge_count + 1;
    source_in_reset = !rst_n;
    east_known = east_model.east(at_edge, east_data_expected, east_tag_expected);

    if (!checks_enabled)
      return;

    if ($isunknown(match_valid) || $isunknown(east_valid) || $isunknown(west_credit[8 * cluster_id + 7]))
      fail("a valid output is unknown");

    // valids while in reset
    if (low_edges >= RESET_LOW_EDGES) begin
      if (match_valid !== 1'b0 || east_valid !== 1'b0 || west_credit[8 * cluster_id + 7] !== 1'b0)
        fail($sformatf("valid high after %0d reset edges: match %b east %b credit %b",
                       low_edges, match_valid, east_valid, west_credit[8 * cluster_id + 7]));
    end

    // pass-through, four edges
    slot = (at_edge - WEST_TO_EAST) % HISTORY;
    if (!(at_edge > reset_start_edge && at_edge < reset_start_edge + RESET_LOW_EDGES)) begin
      if (east_valid !== east_expect_valid[slot])
        fail($sformatf("east_valid %b, expected %b", east_valid, east_expect_valid[slot]));
      if (east_valid === 1'b1 && logging)
        log_east_edge.push_back(at_edge);
    end

    // east data and tag, valid or not
    if (east_known && (east_data !== east_data_expected || east_tag !== east_tag_expected))
      fail($sformatf("east chunk %h/%h with east_valid %b, expected %h/%h", east_tag, east_data,
                     east_valid, east_tag_expected, east_data_expected));

    // credit lanes of other clusters, three edges
    slot = (at_edge - CREDIT_STAGES) % HISTORY;
    if (!(at_edge > reset_start_edge && at_edge <= reset_end_edge)) begin
      for (int k = 0; k < 4; k++) begin
        logic [7:0] seen;
        logic [7:0] sent;
        if (k == cluster_id)
          continue;
        seen = west_credit[8 * k +: 8];
        sent = lane_history[slot][8 * k +: 8];
        if (seen[7] !== sent[7] || (sent[7] && seen !== sent))
          fail($sformatf("west_credit lane %0d is %h, expected %h", k, seen, sent));
      end
    end

    // own credit lane
    if (!source_in_reset && west_credit[8 * cluster_id + 7] === 1'b1)
      take_credit(west_credit[8 * cluster_id +: 8], at_edge);

    // match port
    if (match_valid === 1'b1)
      check_sequence(match_data, match_ready);
    if (source_in_reset && match_valid === 1'b1 && match_ready)
      records_in_reset++;
    if (!source_in_reset && match_valid === 1'b1 && match_ready)
      take_record(match_data, at_edge);
  endfunction

  function automatic bit port_open();
    return rst_n && high_edges >= RESET_FIRST_EDGE - 1;
  endfunction

  function automatic void drive_inputs();
    int  at_edge;
    int  slot;
    bit  open;
    at_edge = edge_count + 1;
    slot = at_edge % HISTORY;
    open = port_open();

    // west port
    west_valid = 1'b0;
    west_data = random_data();
    west_tag[47:32] = 16'(next_random());
    west_tag[31:0] = next_random();
    if (open && west_slot_full) begin
      west_valid = 1'b1;
      west_data = west_slot_data;
      west_tag = west_slot_tag;
      west_slot_full = 1'b0;
    end else if (open && table_queue_tag.size() > 0) begin
      west_valid = 1'b1;
      west_data = table_queue_data.pop_front();
      west_tag = table_queue_tag.pop_front();
      if (table_queue_blocks.pop_front()) begin
        table_pending[west_tag[TAG_ENGINE_HI:TAG_ENGINE_LO]]--;
        if (others_scanning(west_tag[TAG_ENGINE_HI:TAG_ENGINE_LO]))
          scanning_writes++;
      end else if (engine_idle(west_tag[TAG_ENGINE_HI:TAG_ENGINE_LO]))
        idle_writes++;
      else
        busy_writes++;
    end
    east_expect_valid[slot] = west_valid;
    east_model.west(at_edge, rst_n === 1'b0, west_valid, west_data, west_tag);
    if (west_valid) begin
      if (trace)
        $display("TRACE %0d west %h %h", at_edge, west_tag, west_data);
      last_send_edge = at_edge;
      account_transfer(west_data, west_tag, at_edge);
    end

    // credit lanes from the east; the own lane is noise
    east_credit = {next_random()};
    for (int k = 0; k < 4; k++) begin
      if (k != cluster_id)
        east_credit[8 * k + 7] = open && lane_percent > 0 && random_percent(lane_percent);
    end
    if (open && lane_slot_full) begin
      east_credit[8 * lane_slot_index +: 8] = lane_slot_value;
      lane_slot_full = 1'b0;
    end
    lane_history[slot] = open ? east_credit : '0;
    if (open)
      lane_history[slot][8 * cluster_id +: 8] = '0;
  endfunction

  always @(negedge clk) begin
    edge_count++;
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (low_edges == RESET_LOW_EDGES && !checks_enabled) begin
      checks_enabled = 1'b1;
      $asserton;
    end
    if (edge_count > watchdog_edges) begin
      fail("watchdog expired");
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end

    // reset for the next edge
    if (reset_request && rst_n) begin
      rst_n = 1'b0;
      reset_begin(edge_count + 1);
    end else if (!reset_request && !rst_n) begin
      rst_n = 1'b1;
      reset_end_edge = edge_count + 1;
      records_since_reset = 0;
    end

    // match_ready for the next edge
    if (!checks_enabled)
      match_ready = 1'b0;
    else if (ready_mode == 3)
      match_ready = wrap_ready();
    else if (ready_mode == 2)
      match_ready = random_percent(ready_percent);
    else
      match_ready = (ready_mode == 1);

    observe_outputs();
    drive_inputs();
  end

  // TEST HELPERS
  function automatic bit wrap_ready();
    if (records_since_reset % 8 != 7) begin
      held_edges = 0;
      return 1'b1;
    end
    if (match_valid !== 1'b1 || held_edges >= hold_edges)
      return 1'b1;
    held_edges++;
    if (held_edges == hold_edges)
      wrap_holds++;
    return 1'b0;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(input logic [DATA_BITS-1:0] data, input logic [TAG_BITS-1:0] tag);
    while (west_slot_full)
      @(posedge clk);
    west_slot_data = data;
    west_slot_tag = tag;
    west_slot_full = 1'b1;
    @(posedge clk);
    while (west_slot_full)
      @(posedge clk);
  endtask

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [DATA_BITS-1:0] data;
    for (int i = 0; i < 4; i++)
      data[32 * i +: 32] = next_random();
    return data;
  endfunction

  // Next chunk of the context's stream; a first chunk starts a new flow.
  function automatic logic [TAG_BITS-1:0] stream_tag(input int engine, input int context_number,
                                                     input bit first, input int last_byte);
    int p;
    p = pair(engine, context_number);
    first |= need_first[p];
    need_first[p] = 1'b0;
    if (first) begin
      stream_flow[p] = next_flow;
      next_flow = (next_flow + 1) % 65536;
      stream_offset[p] = 0;
    end
    stream_offset[p]++;
    return chunk_tag(cluster_id, engine, context_number, first, random_percent(10), stream_flow[p],
                     stream_offset[p] - 1, last_byte);
  endfunction

  task automatic send_chunk(input int engine, input int context_number, input bit first,
                            input int last_byte, input logic [DATA_BITS-1:0] data);
    send(data, stream_tag(engine, context_number, first, last_byte));
  endtask

  // Dropped transfers carry a serial number in their flow field.
  function automatic logic [TAG_BITS-1:0] bad_tag(input int engine, input int code);
    logic [TAG_BITS-1:0] tag;
    error_serial = (error_serial + 1) % 16384;
    if (code == ERROR_TABLE_CODE) begin
      tag = table_tag(cluster_id, engine, TABLE_RESERVED, 0, 1'b0, 1'b1);
      tag[33:20] = 14'(error_serial);
    end else if (code == ERROR_HALF) begin
      tag = table_tag(cluster_id, engine, TABLE_POINTER, random_range(0, 255), 1'b1, 1'b1);
      tag[TAG_OFFSET_HI:TAG_OFFSET_LO] = 16'(error_serial);
    end else begin
      tag = chunk_tag(cluster_id, engine, 0, 1'b0, 1'b0, error_serial, 0, 0);
      tag[TAG_CONTEXT_HI:TAG_CONTEXT_LO] = 4'(random_range(C, 15));
      tag[TAG_FIRST] = random_percent(50);
      tag[TAG_OFFSET_HI:TAG_OFFSET_LO] = 16'(random_range(0, 65535));
      tag[TAG_LASTBYTE_HI:TAG_LASTBYTE_LO] = 4'(random_range(0, 15));
    end
    return tag;
  endfunction

  // Chunks, table writes and bad transfers for other clusters.
  function automatic logic [TAG_BITS-1:0] foreign_tag();
    logic [TAG_BITS-1:0] tag;
    tag[47:32] = 16'(next_random());
    tag[31:0] = next_random();
    tag[TAG_CLUSTER_HI:TAG_CLUSTER_LO] = cluster_id + 2'(random_range(1, 3));
    return tag;
  endfunction

  function automatic void queue_write(input int engine, input logic [1:0] table_number, input int address,
                                     input bit high_half, input logic [DATA_BITS-1:0] data,
                                     input bit noise, input bit blocking);
    table_queue_data.push_back(data);
    table_queue_tag.push_back(table_tag(cluster_id, engine, table_number, address, high_half, noise));
    table_queue_blocks.push_back(blocking);
    if (blocking)
      table_pending[engine]++;
  endfunction

  // The packed images against the rows before any write; a fault here is
  // the bench's own.
  function automatic void check_group(input int engine, input dfa_group group);
    string first_fault;
    int    faults;
    faults = group.check_images(256, first_fault);
    if (faults > 0)
      fail($sformatf("engine %0d: the packer's tables differ from the rows at %0d bytes, first %s",
                     engine, faults, first_fault));
  endfunction

  // A pointer word goes as its low half and then its high half; with noise,
  // the address's range words go between the halves half of the time.
  task automatic load_group(input int engine, input dfa_group group, input bit noise);
    if (group.states == 0)
      fail($sformatf("empty rule group for engine %0d", engine));
    check_group(engine, group);
    loaded[engine] = 1'b1;
    for (int c = 0; c < 16; c++)
      need_first[pair(engine, c)] = 1'b1;
    for (int a = 0; a < 256; a++) begin
      bit split;
      split = noise && random_percent(50);
      if (group.pointer_used[a])
        queue_write(engine, TABLE_POINTER, a, 1'b0, group.pointer_image[a][127:0], noise, 1'b1);
      if (group.pointer_used[a] && !split)
        queue_write(engine, TABLE_POINTER, a, 1'b1, group.pointer_image[a][255:128], noise, 1'b1);
      if (group.even_used[a])
        queue_write(engine, TABLE_EVEN, a, 1'b0, group.even_image[a], noise, 1'b1);
      if (group.odd_used[a])
        queue_write(engine, TABLE_ODD, a, 1'b0, group.odd_image[a], noise, 1'b1);
      if (group.pointer_used[a] && split)
        queue_write(engine, TABLE_POINTER, a, 1'b1, group.pointer_image[a][255:128], noise, 1'b1);
    end
  endtask

  task automatic wait_tables();
    while (table_queue_tag.size() > 0 || west_slot_full)
      @(posedge clk);
  endtask

  function automatic bit engine_idle(input int engine);
    for (int c = 0; c < C; c++) begin
      if (outstanding_length[pair(engine, c)].size() != 0 || expected[pair(engine, c)].size() != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit others_scanning(input int engine);
    for (int e = 0; e < ENGINES; e++) begin
      if (e != engine && !engine_idle(e))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit all_quiet();
    for (int e = 0; e < ENGINES; e++) begin
      if (!engine_idle(e))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!all_quiet() || west_slot_full || table_queue_tag.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        int missing;
        int owed;
        missing = 0;
        owed = 0;
        for (int p = 0; p < PAIRS; p++) begin
          missing += expected[p].size();
          owed += outstanding_length[p].size();
        end
        fail($sformatf("%s: %0d records and %0d credits still missing after %0d cycles",
                       what, missing, owed, limit));
        return;
      end
    end
  endtask

  // A bad chunk into each idle engine that still owes error records, so the
  // drop count comes out.
  task automatic flush_errors();
    int saved_mode;
    saved_mode = ready_mode;
    ready_mode = 1;
    wait_quiet(4000, "drain before error flush");
    for (int e = 0; e < ENGINES; e++) begin
      if (error_sent[e].size() > 0)
        send(random_data(), bad_tag(e, ERROR_CONTEXT_RANGE));
    end
    for (int waited = 0; waited < 200; waited++) begin
      bit empty;
      empty = 1'b1;
      for (int e = 0; e < ENGINES; e++)
        empty &= (error_sent[e].size() == 0);
      if (empty)
        break;
      @(posedge clk);
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (error_sent[e].size() > 0)
        fail($sformatf("engine %0d: %0d dropped transfers never reported", e, error_sent[e].size()));
    end
    ready_mode = saved_mode;
  endtask

  task automatic finish_run();
    ready_mode = 1;
    lane_percent = 0;
    wait_quiet(6000, "final drain");
    flush_errors();
    cycles(40);
    for (int p = 0; p < PAIRS; p++) begin
      if (p % 16 < C && credits[p] != 2)
        fail($sformatf("engine %0d context %0d holds %0d credits at the end", p / 16, p % 16, credits[p]));
    end
    if (match_valid !== 1'b0)
      fail("match_valid high on an idle cluster");
    if (error_records + drop_count_total != errors_sent)
      fail($sformatf("error records %0d plus drop counts %0d differ from the %0d errors sent",
                     error_records, drop_count_total, errors_sent));
    $display("test %s ends at edge %0d, %0d errors so far", test_names[running_test], edge_count, failures);
  endtask

  task automatic close_run();
    $display("FIGURE cycles %0d", edge_count);
    $display("SUMMARY chunks %0d, credits %0d, matches %0d, table writes %0d, errors sent %0d (codes 1 to 4: %0d %0d %0d %0d), error records %0d, drop counts %0d",
             chunks_sent, credits_received, matches_received, table_writes_sent, errors_sent, errors_by_code[1],
             errors_by_code[2], errors_by_code[3], errors_by_code[4], error_records, drop_count_total);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", failures);
    end
    $finish;
  endtask

  // RULE GROUPS
  // States are scattered over the whole state space, so that rows, targets
  // and defaults reach states above 1,023 in every test.
  function automatic dfa_group make_random_group(input int min_states, input int max_states,
                                            input int max_length, input int accept_percent,
                                            input int long_percent);
    dfa_group group;
    int       states;
    bit       scatter;
    int       base;
    scatter = 1'b1;
    do begin
      // The count goes through a variable because a function call as the
      // constructor's argument arrived as 0 in Verilator.
      states = random_range(min_states, max_states);
      group = new(states, scatter);
      group.random_group(0, max_length, accept_percent, long_percent, -1);
      base = random_range(0, 511);
    end while (!group.place(base));
    group.pack();
    return group;
  endfunction

  // Every state of the space with a row of at most two ranges, packed
  // without gaps so that the rows fit the 3,072 slots.
  function automatic dfa_group make_full_group(input int accept_percent);
    dfa_group group;
    int       states;
    bit       scatter;
    int       base;
    states = STATES;
    scatter = 1'b0;
    group = new(states, scatter);
    group.random_group(0, 2, accept_percent, 0, -2);
    base = random_range(0, 511);
    if (!group.place(base))
      fail("a group of 2,048 states does not fit the range banks");
    group.pack();
    return group;
  endfunction

  // Short rows; only the range [magic, magic] accepts.
  function automatic dfa_group magic_group(input int states, input int magic);
    dfa_group group;
    bit       scatter;
    scatter = 1'b1;
    group = new(states, scatter);
    foreach (group.number[i]) begin
      range_t row [$];
      bit     uppers [256];
      foreach (uppers[b])
        uppers[b] = 1'b0;
      uppers[magic] = 1'b1;
      if (magic > 0)
        uppers[magic - 1] = 1'b1;
      repeat (random_range(0, 5))
        uppers[random_range(0, 254)] = 1'b1;
      for (int b = 0; b < 256; b++) begin
        if (uppers[b]) begin
          range_t item;
          item.upper = 8'(b);
          item.target = STATE_BITS'(group.random_member());
          item.accept = (b == magic);
          row.push_back(item);
        end
      end
      group.set_row(group.number[i], group.random_member(), 1'b0, row, -1);
    end
    void'(group.place(random_range(0, 511)));
    group.pack();
    return group;
  endfunction

  // Every transition accepts.
  function automatic dfa_group accept_all_group(input int states);
    dfa_group group;
    bit       scatter;
    scatter = 1'b1;
    group = new(states, scatter);
    group.random_group(0, 7, 100, 0, -1);
    foreach (group.number[i])
      group.default_accept[group.number[i]] = 1'b1;
    void'(group.place(random_range(0, 511)));
    group.pack();
    return group;
  endfunction

  // Chunk with exactly one magic byte.
  function automatic logic [DATA_BITS-1:0] magic_data(input int magic, input int last_byte);
    logic [DATA_BITS-1:0] data;
    data = random_data();
    for (int i = 0; i < 16; i++) begin
      if (data[8 * i +: 8] == 8'(magic))
        data[8 * i +: 8] = 8'(magic + 1);
    end
    data[8 * random_range(0, last_byte) +: 8] = 8'(magic);
    return data;
  endfunction

  // TRAFFIC
  // One chunk a cycle to a random engine and context that holds a credit,
  // mixed with dropped and foreign transfers at the traffic_* percentages.
  int traffic_engine_mask = 8'hFF;
  int traffic_first_percent = 20;
  int traffic_full_percent = 50;
  int traffic_bad_percent = 0;
  int traffic_foreign_percent = 0;
  int traffic_idle_percent = 10;
  int traffic_magic [ENGINES];
  int traffic_top_byte [ENGINES];    // highest byte value sent to the engine

  function automatic logic [DATA_BITS-1:0] traffic_data(input int engine, input int last_byte);
    logic [DATA_BITS-1:0] data;
    if (traffic_magic[engine] >= 0)
      return magic_data(traffic_magic[engine], last_byte);
    data = random_data();
    if (traffic_top_byte[engine] < 255) begin
      for (int i = 0; i < 16; i++)
        data[8 * i +: 8] = 8'(data[8 * i +: 8] % (traffic_top_byte[engine] + 1));
    end
    return data;
  endfunction

  task automatic random_traffic(input int count);
    for (int n = 0; n < count; n++) begin
      int choices [$];
      int p;
      int last_byte;
      bit first;
      if (random_percent(traffic_idle_percent)) begin
        @(posedge clk);
        continue;
      end
      if (random_percent(traffic_foreign_percent)) begin
        send(random_data(), foreign_tag());
        continue;
      end
      if (random_percent(traffic_bad_percent)) begin
        send_bad(random_range(0, ENGINES - 1));
        continue;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (!traffic_engine_mask[e] || table_pending[e] > 0)
          continue;
        for (int c = 0; c < C; c++) begin
          if (credits[pair(e, c)] > 0)
            choices.push_back(pair(e, c));
        end
      end
      if (choices.size() == 0) begin
        @(posedge clk);
        continue;
      end
      p = choices[random_range(0, choices.size() - 1)];
      last_byte = random_percent(traffic_full_percent) ? 15 : random_range(0, 15);
      first = random_percent(traffic_first_percent);
      send_chunk(p / 16, p % 16, first, last_byte, traffic_data(p / 16, last_byte));
    end
  endtask

  // Code 2 needs two full slots: two long chunks into an idle context and
  // the third right behind them.
  task automatic send_bad(input int engine);
    int code;
    code = random_range(1, 4);
    // Table writes go bad only while no pointer write of the engine is open,
    // so that no rule group loses a word.
    if (code >= ERROR_TABLE_CODE && (table_queue_tag.size() > 0 || engines[engine].staged))
      code = ERROR_CONTEXT_RANGE;
    if (code == ERROR_NO_SLOT) begin
      for (int c = 0; c < C; c++) begin
        int p;
        p = pair(engine, c);
        if (credits[p] == 2 && table_pending[engine] == 0) begin
          logic [TAG_BITS-1:0] tag;
          send_chunk(engine, c, 1'b1, 15, traffic_data(engine, 15));
          send_chunk(engine, c, 1'b0, 15, traffic_data(engine, 15));
          tag = chunk_tag(cluster_id, engine, c, 1'b0, 1'b0, 16'hC000 | error_serial, 0, 0);
          tag[TAG_FIRST] = random_percent(50);
          tag[TAG_OFFSET_HI:TAG_OFFSET_LO] = 16'(random_range(0, 65535));
          tag[TAG_LASTBYTE_HI:TAG_LASTBYTE_LO] = 4'(random_range(0, 15));
          send(random_data(), tag);
          error_serial = (error_serial + 1) % 16384;
          return;
        end
      end
      code = ERROR_CONTEXT_RANGE;
    end
    send(random_data(), bad_tag(engine, code));
  endtask

  // THROUGHPUT
  // Bytes of the chunks credited between two credits, so that the window
  // starts and ends on the same phase of the traffic.
  function automatic real window_rate(input int first, input int count, output int bytes,
                                      output int span, output int passes);
    bytes = 0;
    passes = 0;
    for (int i = first + 1; i <= first + count; i++) begin
      bytes += log_credit_bytes[i];
      passes += log_credit_passes[i];
    end
    span = log_credit_edge[first + count] - log_credit_edge[first];
    return real'(bytes) / real'(span);
  endfunction

  function automatic real gbps(input real bytes_per_cycle);
    return bytes_per_cycle * 8.0 / period_ns;
  endfunction

  // TESTS
  task automatic test_workload();
    int window;
    int index;
    int bytes;
    int span;
    int passes;
    real rate;
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = 8'hA5;
      load_group(e, magic_group(16, 8'hA5), 1'b1);
    end
    wait_tables();
    ready_mode = 1;
    lane_percent = 20;
    logging = 1'b1;
    index = 0;
    for (int n = 0; n < 3600; n++) begin
      int p;
      int tries;
      bit first;
      tries = 0;
      do begin
        p = pair(index % ENGINES, (index / ENGINES) % C);
        index++;
        tries++;
      end while (credits[p] == 0 && tries < ENGINES * C);
      if (credits[p] == 0) begin
        @(posedge clk);
        continue;
      end
      first = stream_offset[p] == 0 || random_percent(2);
      send_chunk(p / 16, p % 16, first, 15, magic_data(8'hA5, 15));
    end
    logging = 1'b0;

    // a whole number of rounds of every context
    window = ENGINES * C * ((1024 + ENGINES * C - 1) / (ENGINES * C));
    index = 0;
    while (index < log_credit_edge.size() && log_credit_edge[index] < log_credit_edge[0] + 800)
      index++;
    if (index + window + 1 > log_credit_edge.size()) begin
      fail($sformatf("only %0d credits logged", log_credit_edge.size()));
    end else begin
      rate = window_rate(index, window, bytes, span, passes);
      $display("workload: %0d bytes in %0d cycles from edge %0d, %.4f bytes per cycle",
               bytes, span, log_credit_edge[index], rate);
      $display("FIGURE throughput_gbps %.3f", gbps(rate));
      if (span > bytes / ENGINES + 2)
        fail($sformatf("cluster scans %.4f bytes per cycle, below one per engine", rate));
      check_shares(index, window);
    end
    finish_run();
  endtask

  // Round robin over ready contexts gives every context of every engine the
  // same number of chunks in a window of whole rounds, give or take one.
  function automatic void check_shares(input int first, input int count);
    int chunks[ENGINES * 16];
    int least;
    int most;
    for (int i = first + 1; i <= first + count; i++)
      chunks[log_credit_pair[i]]++;
    least = count;
    most = 0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < C; c++) begin
        least = chunks[e * 16 + c] < least ? chunks[e * 16 + c] : least;
        most = chunks[e * 16 + c] > most ? chunks[e * 16 + c] : most;
      end
    end
    $display("workload: %0d to %0d chunks per context in the window", least, most);
    if (most - least > 2)
      fail($sformatf("contexts do not share the loop evenly: %0d to %0d chunks per context", least, most));
  endfunction

  task automatic test_random();
    int full_engine;
    full_engine = random_range(0, ENGINES - 1);
    for (int e = 0; e < ENGINES; e++) begin
      int       accept_percent;
      dfa_group group;
      traffic_magic[e] = -1;
      accept_percent = random_range(5, 30);
      if (e == full_engine)
        group = make_full_group(accept_percent);
      else
        group = make_random_group(2, 60, 14, accept_percent, 5);
      load_group(e, group, random_percent(50));
    end
    wait_tables();
    lane_percent = 30;
    traffic_foreign_percent = 5;
    traffic_bad_percent = 2;
    for (int phase = 0; phase < 8; phase++) begin
      ready_mode = random_range(0, 2);
      ready_percent = random_range(10, 90);
      traffic_first_percent = random_range(0, 60);
      traffic_full_percent = random_range(0, 100);
      traffic_idle_percent = random_range(0, 40);
      traffic_engine_mask = random_percent(30) ? random_range(1, 255) : 255;
      if (ready_mode == 0)
        random_traffic(random_range(50, 300));
      else
        random_traffic(random_range(300, 900));

      // new rule group on one engine once its contexts are idle
      if (phase % 3 == 2) begin
        int engine;
        engine = random_range(0, ENGINES - 1);
        traffic_engine_mask = 255 & ~(1 << engine);
        ready_mode = 1;
        while (!engine_idle(engine))
          random_traffic(1);
        if (random_percent(30))
          load_group(engine, make_full_group(random_range(5, 30)), 1'b1);
        else
          load_group(engine, make_random_group(2, 60, 14, random_range(5, 30), 5), 1'b1);
      end
    end
    finish_run();
  endtask

  // Rows of the listed lengths behind a dispatcher row: byte k in any
  // dispatcher state moves to test state k, and the byte after it is the
  // byte under test. Every other state shares the dispatcher row. With
  // high set, targets and defaults favour states 1,024 and 2,047 and the
  // rest of the upper half.
  int table_lengths [12] = '{0, 0, 7, 7, 8, 8, 12, 12, 13, 13, 255, 255};
  int test_states [ENGINES][$];

  // State 0 and the test states are never targets.
  function automatic logic [STATES-1:0] test_mask(input int states [$]);
    logic [STATES-1:0] mask;
    mask = '0;
    mask[0] = 1'b1;
    foreach (states[k])
      mask[states[k]] = 1'b1;
    return mask;
  endfunction

  function automatic int pick_target(input logic [STATES-1:0] excluded, input bit high);
    int target;
    do begin
      int draw;
      draw = random_range(0, 99);
      if (!high)
        target = random_range(1, STATES - 1);
      else if (draw < 20)
        target = 1024;
      else if (draw < 40)
        target = 2047;
      else if (draw < 85)
        target = random_range(1024, STATES - 1);
      else
        target = random_range(1, 1023);
    end while (excluded[target]);
    return target;
  endfunction

  function automatic dfa_group dispatch_group(input int base, input int states [$], input int lengths [$],
                                              input bit high);
    dfa_group          group;
    range_t            dispatch [$];
    int                count;
    bit                scatter;
    logic [STATES-1:0] excluded;
    excluded = test_mask(states);
    count = 1;
    scatter = 1'b0;
    group = new(count, scatter);
    foreach (states[k]) begin
      range_t item;
      item.upper = 8'(k);
      item.target = STATE_BITS'(states[k]);
      item.accept = high && random_percent(50);
      dispatch.push_back(item);
    end
    group.set_row(0, 0, 1'b0, dispatch, random_range(0, 5));
    foreach (states[k])
      void'(group.add_state(states[k]));

    foreach (states[k]) begin
      range_t row [$];
      int     length;
      bit     taken [256];
      int     missing;
      int     default_target;
      bit     default_accept;
      length = lengths[k];
      foreach (taken[b])
        taken[b] = 1'b0;
      // the long row with offset 0 leaves only the default above 254
      missing = (length == 255 && k % 2 == 0) ? 255 : random_range(0, 255);
      count = 0;
      while (count < length) begin
        int b;
        b = (length == 255) ? count + (count >= missing ? 1 : 0) : random_range(0, 254);
        if (!taken[b]) begin
          taken[b] = 1'b1;
          count++;
        end
      end
      for (int b = 0; b < 256; b++) begin
        if (taken[b]) begin
          range_t item;
          item.upper = 8'(b);
          item.target = STATE_BITS'(pick_target(excluded, high));
          item.accept = random_percent(80);
          row.push_back(item);
        end
      end
      // both ends of the state space as accepted range targets and defaults
      if (high && row.size() >= 2 && k == 0) begin
        row[0].target = 1024;
        row[0].accept = 1'b1;
        row[1].target = 2047;
        row[1].accept = 1'b1;
      end
      default_target = pick_target(excluded, high);
      default_accept = random_percent(80);
      if (high && k < 2) begin
        default_target = (k == 0) ? 1024 : 2047;
        default_accept = 1'b1;
      end
      group.set_row(states[k], default_target, default_accept, row, (k % 2) ? 5 : 0);
    end
    if (!group.place(base))
      fail("dispatch group does not fit the range banks");
    for (int s = 1; s < STATES; s++) begin
      if (!group.present[s])
        group.share_row(s, 0, random_range(0, 12) == 0 ? 0 : pick_target(excluded, high), 1'b0);
    end
    group.pack();
    return group;
  endfunction

  function automatic dfa_group table_group(input int engine, input int base);
    int lengths [$];
    test_states[engine].delete();
    for (int k = 0; k < 12; k++) begin
      test_states[engine].push_back(k + 1);
      lengths.push_back(table_lengths[k]);
    end
    return dispatch_group(base, test_states[engine], lengths, 1'b0);
  endfunction

  // Bytes that probe test row k: both ends of every range, the default, and
  // each pass boundary.
  function automatic void table_probes(input int engine, input dfa_group group, input int k,
                                       ref int probes [$]);
    int s;
    int length;
    int offset;
    bit probe_range [256];
    s = test_states[engine][k];
    length = group.row_length[s];
    offset = group.row_offset[s];
    probes.push_back(0);
    probes.push_back(255);
    probes.push_back(random_range(0, 255));
    foreach (probe_range[r])
      probe_range[r] = (length <= 13);
    if (length > 0) begin
      probe_range[0] = 1'b1;
      probe_range[1] = 1'b1;
      probe_range[length / 2] = 1'b1;
      probe_range[length - 1] = 1'b1;
      if (length > 1)
        probe_range[length - 2] = 1'b1;
    end
    for (int p = 0; 12 * p - offset + 11 < length; p++) begin
      probe_range[12 * p - offset + 11] = 1'b1;
      if (12 * p - offset + 12 < length)
        probe_range[12 * p - offset + 12] = 1'b1;
    end
    for (int r = 0; r < length; r++) begin
      if (probe_range[r]) begin
        probes.push_back(group.ranges[group.row_first[s] + r].upper);
        probes.push_back(r == 0 ? 0 : group.ranges[group.row_first[s] + r - 1].upper + 1);
      end
    end
    if (length > 0 && group.ranges[group.row_first[s] + length - 1].upper < 255)
      probes.push_back(group.ranges[group.row_first[s] + length - 1].upper + 1);
  endfunction

  // Pairs of bytes, eight to a first chunk, from state 0; the state after a
  // test row's byte shares the dispatcher row.
  task automatic send_probes(ref int probes [ENGINES][$]);
    for (int round = 0; round < 8000; round++) begin
      int choices [$];
      int e;
      int c;
      logic [DATA_BITS-1:0] data;
      int last_byte;
      for (int engine = 0; engine < ENGINES; engine++)
        for (int context_number = 0; context_number < C; context_number++)
          if (probes[engine].size() > 0 && credits[pair(engine, context_number)] > 0)
            choices.push_back(pair(engine, context_number));
      if (choices.size() == 0) begin
        bit done;
        done = 1'b1;
        for (int engine = 0; engine < ENGINES; engine++)
          done &= probes[engine].size() == 0;
        if (done)
          break;
        @(posedge clk);
        continue;
      end
      e = choices[random_range(0, choices.size() - 1)];
      c = e % 16;
      e = e / 16;
      data = random_data();
      last_byte = -1;
      for (int i = 0; i < 16 && probes[e].size() > 0; i++) begin
        data[8 * i +: 8] = 8'(probes[e].pop_front());
        last_byte = i;
      end
      send_chunk(e, c, 1'b1, last_byte, data);
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (probes[e].size() > 0)
        fail($sformatf("engine %0d: %0d probe bytes never sent", e, probes[e].size()));
    end
  endtask

  task automatic test_tables();
    dfa_group groups [ENGINES];
    int probes [ENGINES][$];
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      groups[e] = table_group(e, (e < 4) ? random_range(495, 511) : random_range(0, 511));
      // one word is written twice in a row; the second write must stand
      queue_write(e, TABLE_POINTER, 0, 1'b0, random_data(), 1'b1, 1'b1);
      queue_write(e, TABLE_POINTER, 0, 1'b1, random_data(), 1'b1, 1'b1);
      load_group(e, groups[e], 1'b1);
    end
    wait_tables();
    lane_percent = 10;
    ready_mode = 2;
    ready_percent = 70;

    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < 12; k++) begin
        int row_probes [$];
        table_probes(e, groups[e], k, row_probes);
        foreach (row_probes[i]) begin
          probes[e].push_back(k);
          probes[e].push_back(row_probes[i]);
        end
      end
    send_probes(probes);
    finish_run();
  endtask

  // HIGH STATES
  // Test rows at every entry of two pointer words of the upper half, at
  // 1,023, 1,025 and 2,046; states 1,024 and 2,047 are targets and defaults.
  int high_lengths [19] = '{30, 1, 0, 7, 8, 12, 13, 100, 3, 5, 9, 24, 60, 2, 6, 15, 11, 4, 40};
  int high_words [ENGINES][2];

  function automatic dfa_group high_group(input int engine);
    int words [2];
    int lengths [$];
    words[0] = random_range(129, 254);
    do
      words[1] = random_range(129, 254);
    while (words[1] == words[0]);
    high_words[engine] = words;
    test_states[engine].delete();
    for (int w = 0; w < 2; w++)
      for (int k = 0; k < ENTRIES_PER_WORD; k++)
        test_states[engine].push_back(8 * words[w] + k);
    test_states[engine].push_back(1023);
    test_states[engine].push_back(1025);
    test_states[engine].push_back(2046);
    foreach (high_lengths[k])
      lengths.push_back(high_lengths[(k + engine) % 19]);
    return dispatch_group(random_range(0, 511), test_states[engine], lengths, 1'b1);
  endfunction

  task automatic test_high_states();
    dfa_group groups [ENGINES];
    int probes [ENGINES][$];
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      groups[e] = high_group(e);
      load_group(e, groups[e], 1'b1);
    end
    wait_tables();
    lane_percent = 10;
    ready_mode = 2;
    ready_percent = 70;

    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < test_states[e].size(); k++) begin
        int row_probes [$];
        table_probes(e, groups[e], k, row_probes);
        foreach (row_probes[i]) begin
          probes[e].push_back(k);
          probes[e].push_back(row_probes[i]);
        end
      end
    send_probes(probes);

    // flows over many chunks, so that high states wait in the contexts
    for (int e = 0; e < ENGINES; e++)
      traffic_top_byte[e] = 31;
    traffic_first_percent = 5;
    traffic_full_percent = 50;
    traffic_idle_percent = 5;
    ready_mode = 1;
    random_traffic(1500);
    wait_quiet(4000, "high states traffic");

    for (int e = 0; e < ENGINES; e++) begin
      $display("high states engine %0d: words %0d and %0d, %0d lookups in states above 1,023, %0d range and %0d default transitions into them, %0d records with such targets, %0d to 1,024, %0d to 2,047",
               e, high_words[e][0], high_words[e][1], engines[e].high_sources, engines[e].high_range_targets,
               engines[e].high_defaults, high_matches[e], matches_1024[e], matches_2047[e]);
      if (engines[e].high_sources == 0 || engines[e].high_range_targets == 0 || engines[e].high_defaults == 0
          || matches_1024[e] == 0 || matches_2047[e] == 0)
        fail($sformatf("engine %0d did not reach the upper states as planned", e));
    end
    finish_run();
  endtask

  // POINTER HALVES
  // Every probe byte 255 of an entry of the word takes the row's default,
  // and byte 0 its first range, so a new word shows in every entry.
  function automatic void word_probes(input int engine, input int address, ref int probes [ENGINES][$]);
    for (int k = 0; k < test_states[engine].size(); k++) begin
      if (test_states[engine][k] >> 3 == address) begin
        probes[engine].push_back(k);
        probes[engine].push_back(255);
        probes[engine].push_back(k);
        probes[engine].push_back(0);
        probes[engine].push_back(k);
        probes[engine].push_back(random_range(1, 254));
      end
    end
  endfunction

  task automatic probe_words(input int engine, input int first_address, input int second_address);
    int probes [ENGINES][$];
    word_probes(engine, first_address, probes);
    if (second_address >= 0)
      word_probes(engine, second_address, probes);
    send_probes(probes);
    wait_quiet(2000, "pointer word probes");
  endtask

  // A word whose every entry differs from the engine's current one in its
  // accepted default; the rows are borrowed from the engine's test rows.
  function automatic logic [POINTER_BITS-1:0] fresh_word(input int engine, input dfa_group group,
                                                        input int address);
    logic [POINTER_BITS-1:0] word;
    logic [POINTER_BITS-1:0] current;
    current = engines[engine].pointer_table[address];
    for (int k = 0; k < ENTRIES_PER_WORD; k++) begin
      int          donor;
      int          target;
      logic [31:0] old_entry;
      old_entry = current[32 * k +: 32];
      donor = test_states[engine][random_range(0, test_states[engine].size() - 1)];
      do
        target = pick_target(test_mask(test_states[engine]), 1'b1);
      while (old_entry[PTR_ACCEPT] === 1'b1 && target == old_entry[PTR_DEFAULT_LO +: STATE_BITS]);
      word[32 * k +: 32] = pointer_entry(target, 1'b1, group.row_length[donor], group.row_offset[donor],
                                         group.row_word[donor]);
    end
    return word;
  endfunction

  task automatic send_half(input int engine, input int address, input bit high_half,
                           input logic [POINTER_BITS-1:0] word);
    send(high_half ? word[255:128] : word[127:0],
         table_tag(cluster_id, engine, TABLE_POINTER, address, high_half, 1'b1));
  endtask

  // A transfer sampled at the west port at edge at_edge exactly.
  task automatic send_at(input logic [DATA_BITS-1:0] data, input logic [TAG_BITS-1:0] tag, input int at_edge);
    while (edge_count + 2 < at_edge)
      @(posedge clk);
    send(data, tag);
    if (last_send_edge != at_edge)
      fail($sformatf("transfer sampled at edge %0d, planned for edge %0d", last_send_edge, at_edge));
  endtask

  task automatic check_first_edges(input int after_end, input string what);
    if (last_send_edge != reset_end_edge + RESET_FIRST_EDGE - 1 + after_end)
      fail($sformatf("%s sampled at edge %0d, reset ended at edge %0d", what, last_send_edge, reset_end_edge));
  endtask

  task automatic reset_pulse();
    @(posedge clk);
    reset_request = 1'b1;
    cycles(RESET_LOW_EDGES);
    reset_request = 1'b0;
  endtask

  // A third chunk behind two in the context's slots.
  function automatic logic [TAG_BITS-1:0] full_slot_tag(input int engine, input int context_number);
    logic [TAG_BITS-1:0] tag;
    tag = chunk_tag(cluster_id, engine, context_number, 1'b0, 1'b0, 16'hC000 | error_serial, 0, 0);
    tag[TAG_FIRST] = random_percent(50);
    tag[TAG_OFFSET_HI:TAG_OFFSET_LO] = 16'(random_range(0, 65535));
    tag[TAG_LASTBYTE_HI:TAG_LASTBYTE_LO] = 4'(random_range(0, 15));
    error_serial = (error_serial + 1) % 16384;
    return tag;
  endfunction

  // Eight pairs of a dispatch byte to a test state of the word and a probe
  // byte. The first dispatch byte lies in pass 0 of the dispatcher row.
  function automatic logic [DATA_BITS-1:0] word_chunk(input int engine, input int address);
    int                   entries [$];
    logic [DATA_BITS-1:0] data;
    for (int k = 0; k < test_states[engine].size(); k++)
      if (test_states[engine][k] >> 3 == address && k <= 6)
        entries.push_back(k);
    for (int i = 0; i < 8; i++) begin
      data[16 * i +: 8] = 8'(entries[random_range(0, entries.size() - 1)]);
      data[16 * i + 8 +: 8] = 8'(random_range(0, 255));
    end
    return data;
  endfunction

  // TIMED CHUNKS
  // Chunks of one context of an otherwise idle engine, whose records wait
  // for the table writes around them and then come from the model's timed
  // scan.
  task automatic start_timed(input int engine);
    if (!engine_idle(engine) || deferred[engine].size() != 0)
      fail($sformatf("engine %0d is not idle at the start of a timed case", engine));
    timed[engine] = 1'b1;
  endtask

  // The interface puts the engine's input register at t+2 and byte 0's
  // issue at t+4, so the bubble of a write sampled at t is taken as t+3 or
  // t+4. A timed case must come out the same for both.
  function automatic void resolve_timed(input int engine);
    logic [ENGINE_RECORD_BITS-1:0] records [2][$];
    int     final_state [2];
    int     passes [2];
    chunk_t chunks [$];
    int     p;
    chunks = deferred[engine];
    deferred[engine].delete();
    timed[engine] = 1'b0;
    if (chunks.size() == 0)
      return;
    for (int k = 0; k < 2; k++) begin
      if (!engines[engine].scan_alone(chunks, 3 + k, records[k], final_state[k], passes[k]))
        fail($sformatf("engine %0d: timed byte %0d in state %0d looks up a table word that was never written whole",
                       engine, engines[engine].undefined_byte, engines[engine].undefined_state));
    end
    if (records[0].size() != records[1].size() || final_state[0] != final_state[1])
      fail($sformatf("engine %0d: the timed case depends on the bubble's edge", engine));
    else
      foreach (records[0][i])
        if (records[0][i] !== records[1][i])
          fail($sformatf("engine %0d: the timed case depends on the bubble's edge", engine));
    p = pair(engine, chunks[0].context_number);
    foreach (records[0][i])
      expected[p].push_back(cluster_record(cluster_id, engine, records[0][i]));
    engines[engine].state[chunks[0].context_number] = STATE_BITS'(final_state[0]);
  endfunction

  // The first range of an entry's row takes a new accepted target, in
  // whichever bank holds the row's start word.
  task automatic send_first_range(input int engine, input dfa_group group, input int address, input int k,
                                  output int parity);
    logic [31:0]  entry;
    logic [127:0] word;
    int           start;
    int           offset;
    range_t       item;
    entry = engines[engine].pointer_table[address][32 * k +: 32];
    start = entry[PTR_START_LO +: 9];
    offset = entry[PTR_OFFSET_LO +: 3];
    parity = start % 2;
    if (entry[PTR_LENGTH_LO +: 8] == 0) begin
      parity = -1;
      return;
    end
    word = parity ? engines[engine].odd_bank[start / 2] : engines[engine].even_bank[start / 2];
    item = word[SLOT_BITS * offset +: STATE_BITS + 9];
    do
      item.target = STATE_BITS'(pick_target(test_mask(test_states[engine]), 1'b1));
    while (item.target == word[SLOT_BITS * offset + SLOT_TARGET_LO +: STATE_BITS]);
    item.accept = 1'b1;
    word[SLOT_BITS * offset +: STATE_BITS + 9] = item;
    send(word, table_tag(cluster_id, engine, parity ? TABLE_ODD : TABLE_EVEN, start / 2, 1'b0, 1'b1));
  endtask

  task automatic expect_errors(input int engine, input int count, input string what);
    errors_since(engine, count, error_records, what);
  endtask

  // Error records counted from records_before on.
  task automatic errors_since(input int engine, input int count, input int records_before, input string what);
    for (int waited = 0; waited < 400 && error_sent[engine].size() > 0; waited++)
      @(posedge clk);
    if (error_sent[engine].size() != 0 || error_records - records_before != count)
      fail($sformatf("engine %0d, %s: %0d error records, %0d expected, %0d not reported",
                     engine, what, error_records - records_before, count, error_sent[engine].size()));
  endtask

  task automatic pointer_halves(input int engine, input dfa_group groups [ENGINES]);
    dfa_group                group;
    int                      first;
    int                      second;
    int                      other;
    int                      parity;
    int                      parities;
    logic [POINTER_BITS-1:0] word;
    logic [POINTER_BITS-1:0] spare;
    logic [POINTER_BITS-1:0] old_word;
    int                      context_number;
    int                      chunk_edge;
    int                      dropped;
    int                      records_before;
    group = groups[engine];
    first = high_words[engine][0];
    second = high_words[engine][1];
    other = (engine + 1 + random_range(0, ENGINES - 2)) % ENGINES;

    // lookups between the halves read the old word
    word = fresh_word(engine, group, first);
    old_word = engines[engine].pointer_table[first];
    send_half(engine, first, 1'b0, word);
    probe_words(engine, first, second);
    if (engines[engine].pointer_table[first] !== old_word)
      fail("a low half alone changed the model's pointer word");
    send_half(engine, first, 1'b1, word);
    if (engines[engine].pointer_table[first] !== word)
      fail("the model did not write the pair");
    probe_words(engine, first, -1);

    // another engine's writes between the halves
    word = fresh_word(engine, group, first);
    spare = fresh_word(other, groups[other], high_words[other][0]);
    send_half(engine, first, 1'b0, word);
    send_half(other, high_words[other][0], 1'b0, spare);
    send_half(other, high_words[other][0], 1'b1, spare);
    spare = fresh_word(other, groups[other], high_words[other][1]);
    send_half(other, high_words[other][1], 1'b0, spare);
    send_half(engine, first, 1'b1, word);
    probe_words(engine, first, -1);
    send_half(other, high_words[other][1], 1'b1, spare);
    probe_words(other, high_words[other][0], high_words[other][1]);

    // range bank writes between the halves, one to each bank where the rows allow
    word = fresh_word(engine, group, second);
    send_half(engine, second, 1'b0, word);
    parities = 0;
    for (int k = 0; k < ENTRIES_PER_WORD && parities != 3; k++) begin
      send_first_range(engine, group, first, k, parity);
      if (parity >= 0)
        parities |= 1 << parity;
    end
    send_half(engine, second, 1'b1, word);
    probe_words(engine, first, second);
    $display("pointer halves engine %0d: range bank writes between halves to banks %b", engine, 2'(parities));
    if (parities == 0)
      fail($sformatf("engine %0d: no row of word %0d to write a range bank between the halves", engine, first));

    // a table 3 write, chunks of the engine and dropped chunks between the
    // halves; the high half comes while the first chunk scans
    word = fresh_word(engine, group, first);
    context_number = random_range(0, C - 1);
    dropped = 2;
    records_before = error_records;
    start_timed(engine);
    send_half(engine, first, 1'b0, word);
    send(random_data(), bad_tag(engine, ERROR_TABLE_CODE));
    send_chunk(engine, context_number, 1'b1, 15, word_chunk(engine, first));
    chunk_edge = last_send_edge;
    send_chunk(engine, context_number, 1'b0, 15, word_chunk(engine, first));
    send(random_data(), full_slot_tag(engine, context_number));
    if (C < 16) begin
      send(random_data(), bad_tag(engine, ERROR_CONTEXT_RANGE));
      dropped++;
    end
    send_at(word[255:128], table_tag(cluster_id, engine, TABLE_POINTER, first, 1'b1, 1'b1), chunk_edge + 10);
    resolve_timed(engine);
    if (engines[engine].pointer_table[first] !== word)
      fail("the model did not write the pair around a table 3 write and data chunks");
    errors_since(engine, dropped, records_before, "table 3 write and dropped chunks between the halves");
    wait_quiet(4000, "chunks between the halves");
    probe_words(engine, first, -1);

    // a reset between the halves loses the low half
    word = fresh_word(engine, group, first);
    old_word = engines[engine].pointer_table[first];
    send_half(engine, first, 1'b0, word);
    cycles(20);
    @(posedge clk);
    reset_request = 1'b1;
    cycles(RESET_LOW_EDGES);
    reset_request = 1'b0;
    send_half(engine, first, 1'b1, word);
    check_first_edges(0, "high half after a reset");
    expect_errors(engine, 1, "high half after reset");
    probe_words(engine, first, -1);
    if (engines[engine].pointer_table[first] !== old_word)
      fail("the model wrote a pair across a reset");
    send_half(engine, first, 1'b0, word);
    send_half(engine, first, 1'b1, word);
    probe_words(engine, first, -1);

    // a low half at the last edge before a reset, its high half at the first after
    word = fresh_word(engine, group, first);
    old_word = engines[engine].pointer_table[first];
    send_half(engine, first, 1'b0, word);
    reset_request = 1'b1;
    cycles(RESET_LOW_EDGES);
    reset_request = 1'b0;
    send_half(engine, first, 1'b1, word);
    check_first_edges(0, "high half after a reset");
    expect_errors(engine, 1, "high half after a reset right behind its low half");
    if (engines[engine].pointer_table[first] !== old_word)
      fail("the model wrote a pair across a reset");

    // a whole pair in the first accepting cycles after a reset
    reset_pulse();
    send_half(engine, first, 1'b0, word);
    check_first_edges(0, "low half after a reset");
    send_half(engine, first, 1'b1, word);
    check_first_edges(1, "high half after a reset");
    if (engines[engine].pointer_table[first] !== word)
      fail("the model did not write the pair after a reset");
    probe_words(engine, first, -1);

    // a high half for another address drops the staged half
    word = fresh_word(engine, group, first);
    spare = fresh_word(engine, group, second);
    send_half(engine, first, 1'b0, word);
    send_half(engine, second, 1'b1, spare);
    send_half(engine, first, 1'b1, word);
    expect_errors(engine, 2, "high halves for another address and with nothing staged");
    probe_words(engine, first, second);

    // two low halves, then a high half
    word = fresh_word(engine, group, first);
    spare = fresh_word(engine, group, first);
    send_half(engine, first, 1'b0, spare);
    send_half(engine, first, 1'b0, word);
    spare = fresh_word(engine, group, first);
    send_half(engine, first, 1'b1, spare);
    if (engines[engine].pointer_table[first] !== {spare[255:128], word[127:0]})
      fail("the model did not write the second low half");
    probe_words(engine, first, -1);
    word = fresh_word(engine, group, first);
    spare = fresh_word(engine, group, second);
    send_half(engine, second, 1'b0, spare);
    send_half(engine, first, 1'b0, word);
    send_half(engine, first, 1'b1, word);
    probe_words(engine, first, second);
    word = fresh_word(engine, group, first);
    spare = fresh_word(engine, group, second);
    send_half(engine, first, 1'b0, word);
    send_half(engine, second, 1'b0, spare);
    send_half(engine, first, 1'b1, word);
    send_half(engine, second, 1'b1, spare);
    expect_errors(engine, 2, "high half for the first of two low halves, then for the second");
    probe_words(engine, first, second);

    // a second high half after a complete pair
    word = fresh_word(engine, group, second);
    send_half(engine, second, 1'b0, word);
    send_half(engine, second, 1'b1, word);
    send_half(engine, second, 1'b1, fresh_word(engine, group, second));
    expect_errors(engine, 1, "high half after a complete pair");
    probe_words(engine, first, second);

    // a reload that clears bits of the old word
    old_word = engines[engine].pointer_table[first];
    word = cleared_word(old_word);
    send_half(engine, first, 1'b0, word);
    send_half(engine, first, 1'b1, word);
    probe_words(engine, first, -1);
  endtask

  // Every entry without ranges and with the complement of the old default,
  // accepted, so that a write ORed into the old word shows at every entry.
  function automatic logic [POINTER_BITS-1:0] cleared_word(input logic [POINTER_BITS-1:0] old_word);
    logic [POINTER_BITS-1:0] word;
    logic [31:0]             lost;
    lost = '0;
    for (int k = 0; k < ENTRIES_PER_WORD; k++) begin
      logic [31:0] old_entry;
      old_entry = old_word[32 * k +: 32];
      word[32 * k +: 32] = pointer_entry(~old_entry[PTR_DEFAULT_LO +: STATE_BITS], 1'b1, 0, 0, 0);
      lost |= old_entry & ~word[32 * k +: 32];
    end
    if (lost[PTR_DEFAULT_LO +: STATE_BITS] == '0 || lost[PTR_LENGTH_LO +: 8] == '0)
      fail("the reload clears no default or length bit");
    return word;
  endfunction


  // STRADDLING PASSES
  // Byte 0 takes state 0 to entry 5 of pointer word address, byte 2 to
  // entry 2. Both entries hold a row of 24 ranges that takes byte 200 to
  // old_target in pass 1. The new word points both at a row that takes byte
  // 200 to early_target in pass 0 and to late_target in pass 1. A high half
  // whose bubble falls between the two passes of a byte therefore gives
  // late_target, which neither word gives alone. The targets share the
  // dispatcher row, so bytes 1 and 3 (200) follow bytes 0 and 2.
  int straddle_offsets [4] = '{2, 12, 34, 46};
  int straddle_targets [4][2];

  task automatic straddle_trials(input int engine);
    dfa_group                group;
    range_t                  row [$];
    range_t                  item;
    int                      address;
    int                      high_state;
    int                      low_state;
    int                      new_row_state;
    int                      targets [3];      // old, early, late
    int                      count;
    bit                      scatter;
    logic [POINTER_BITS-1:0] old_word;
    logic [POINTER_BITS-1:0] new_word;
    address = random_range(129, 254);
    high_state = 8 * address + 5;
    low_state = 8 * address + 2;
    do
      new_row_state = random_range(1024, STATES - 1);
    while (new_row_state >> 3 == address);
    targets[0] = random_range(1, 1023);
    do
      targets[1] = random_range(1, 1023);
    while (targets[1] == targets[0]);
    do
      targets[2] = random_range(1, 1023);
    while (targets[2] == targets[0] || targets[2] == targets[1]);
    straddle_targets = '{'{targets[1], targets[1]}, '{targets[2], targets[1]}, '{targets[0], targets[2]},
                         '{targets[0], targets[0]}};

    // rows
    count = 1;
    scatter = 1'b0;
    group = new(count, scatter);
    item.accept = 1'b0;
    item.target = '0;
    item.upper = 8'd0;
    item.target = STATE_BITS'(high_state);
    row.push_back(item);
    item.upper = 8'd1;
    item.target = STATE_BITS'(low_state);
    row.push_back(item);
    group.set_row(0, 0, 1'b0, row, random_range(0, 5));
    row.delete();
    for (int r = 0; r < 24; r++) begin
      item.upper = 8'(r < 12 ? 10 + r : 228 + r);
      item.target = STATE_BITS'(r == 12 ? targets[0] : 0);
      item.accept = (r == 12);
      row.push_back(item);
    end
    group.set_row(high_state, 0, 1'b0, row, 0);
    row.delete();
    for (int r = 0; r < 24; r++) begin
      item.upper = 8'(r < 12 ? 200 + r : 208 + r);
      item.target = STATE_BITS'(r == 0 ? targets[1] : (r == 12 ? targets[2] : 0));
      item.accept = (r == 0 || r == 12);
      row.push_back(item);
    end
    group.set_row(new_row_state, 0, 1'b0, row, 0);
    if (!group.place(random_range(0, 511)))
      fail("straddle group does not fit the range banks");
    group.share_row(low_state, high_state, 0, 1'b0);
    foreach (targets[k])
      group.share_row(targets[k], 0, 0, 1'b0);
    group.pack();
    wait_quiet(2000, "before straddle trials");
    load_group(engine, group, 1'b0);
    wait_tables();
    old_word = group.pointer_image[address];
    new_word = old_word;
    new_word[32 * 5 +: 32] = pointer_entry(0, 1'b0, 24, 0, group.row_word[new_row_state]);
    new_word[32 * 2 +: 32] = new_word[32 * 5 +: 32];

    foreach (straddle_offsets[trial]) begin
      int                   context_number;
      int                   chunk_edge;
      int                   p;
      logic [DATA_BITS-1:0] data;
      wait_quiet(2000, "straddle trial");
      send_half(engine, address, 1'b0, old_word);
      send_half(engine, address, 1'b1, old_word);
      cycles(20);

      // records wait at the port until the model has seen the high half
      ready_mode = 0;
      context_number = random_range(0, C - 1);
      start_timed(engine);
      send_half(engine, address, 1'b0, new_word);
      cycles(2);
      data = random_data();
      data[31:0] = {8'd200, 8'd1, 8'd200, 8'd0};
      send_chunk(engine, context_number, 1'b1, 3, data);
      chunk_edge = last_send_edge;
      send_at(new_word[255:128], table_tag(cluster_id, engine, TABLE_POINTER, address, 1'b1, 1'b1),
              chunk_edge + straddle_offsets[trial]);
      resolve_timed(engine);

      // the model against the rows worked by hand
      p = pair(engine, context_number);
      if (expected[p].size() != 2
          || expected[p][0][REC_STATE_LO +: STATE_BITS] != straddle_targets[trial][0]
          || expected[p][1][REC_STATE_LO +: STATE_BITS] != straddle_targets[trial][1])
        fail($sformatf("engine %0d: the model gives %0d records for a high half %0d edges after the chunk, expected targets %p",
                       engine, expected[p].size(), straddle_offsets[trial], straddle_targets[trial]));
      $display("straddle engine %0d: high half %0d edges after the chunk, targets %0d and %0d (old %0d, early %0d, late %0d)",
               engine, straddle_offsets[trial], straddle_targets[trial][0], straddle_targets[trial][1],
               targets[0], targets[1], targets[2]);
      ready_mode = 1;
    end
    wait_quiet(2000, "straddle trials");
  endtask

  // BUBBLES
  // Twelve contexts keep every issue slot of one engine busy with bytes that
  // all accept in one pass, so every write that takes a bubble leaves one
  // edge without a match record at the port, and nothing else leaves one.
  // The writes go to words that no lookup reads. The edge of each gap is
  // held to the write's sample edge plus a delay that must be the same for
  // every write, and 3 or 4 (the engine's input register is at t+2 and
  // byte 0 of a chunk sampled with the write issues at t+4).
  localparam int LOW_A = 0, HIGH_A = 1, LOW_B = 2, HIGH_B = 3, RESERVED = 4, BAD_CHUNK = 5, EVEN = 6, ODD = 7,
                 GAP = 8;
  int bubble_plan [] = '{GAP, GAP, LOW_A, GAP, RESERVED, GAP, HIGH_A, GAP, HIGH_A, GAP, BAD_CHUNK, GAP,
                         LOW_B, HIGH_A, GAP, HIGH_B, GAP, EVEN, ODD, GAP, LOW_A, LOW_A, HIGH_A, GAP,
                         LOW_A, RESERVED, HIGH_A, GAP, LOW_B, BAD_CHUNK, HIGH_B, GAP, LOW_A, HIGH_A, GAP,
                         GAP, GAP};

  task automatic feed_engine(input int engine, input int count);
    for (int n = 0; n < count; n++) begin
      int choices [$];
      for (int c = 0; c < C; c++)
        if (credits[pair(engine, c)] > 0)
          choices.push_back(c);
      if (choices.size() == 0)
        @(posedge clk);
      else
        send_chunk(engine, choices[random_range(0, choices.size() - 1)], random_percent(5), 15, random_data());
    end
  endtask

  task automatic bubble_timing(input int engine);
    dfa_group group;
    int       word_a;
    int       word_b;
    int       even_word;
    int       odd_word;
    int       first_write;
    int       last_write;
    int       column;
    int       delay;
    bit       seen [int];
    int       holes [$];
    int       gaps [$];
    string    hole_list;
    if (C < LOOP_STAGES)
      fail($sformatf("%0d contexts can't fill the issue slots of an engine", C));
    group = accept_all_group(random_range(2, 8));
    wait_quiet(2000, "before bubbles");
    load_group(engine, group, 1'b0);
    wait_tables();
    do
      word_a = random_range(0, 255);
    while (group.pointer_used[word_a]);
    do
      word_b = random_range(0, 255);
    while (group.pointer_used[word_b] || word_b == word_a);
    do
      even_word = random_range(0, 255);
    while (group.even_used[even_word]);
    do
      odd_word = random_range(0, 255);
    while (group.odd_used[odd_word]);

    ready_mode = 1;
    logged_reset();
    logging = 1'b1;
    watched_engine = engine;
    bubble_edges.delete();
    unbubbled_writes = 0;
    first_write = -1;
    foreach (bubble_plan[i]) begin
      case (bubble_plan[i])
        GAP:       feed_engine(engine, 24);
        LOW_A:     send(random_data(), table_tag(cluster_id, engine, TABLE_POINTER, word_a, 1'b0, 1'b1));
        HIGH_A:    send(random_data(), table_tag(cluster_id, engine, TABLE_POINTER, word_a, 1'b1, 1'b1));
        LOW_B:     send(random_data(), table_tag(cluster_id, engine, TABLE_POINTER, word_b, 1'b0, 1'b1));
        HIGH_B:    send(random_data(), table_tag(cluster_id, engine, TABLE_POINTER, word_b, 1'b1, 1'b1));
        RESERVED:  send(random_data(), bad_tag(engine, ERROR_TABLE_CODE));
        BAD_CHUNK: send(random_data(), bad_tag(engine, C < 16 ? ERROR_CONTEXT_RANGE : ERROR_TABLE_CODE));
        EVEN:      send(random_data(), table_tag(cluster_id, engine, TABLE_EVEN, even_word, 1'b0, 1'b1));
        ODD:       send(random_data(), table_tag(cluster_id, engine, TABLE_ODD, odd_word, 1'b0, 1'b1));
        default: ;
      endcase
      if (bubble_plan[i] != GAP) begin
        if (first_write < 0)
          first_write = last_send_edge;
        last_write = last_send_edge;
      end
    end
    logging = 1'b0;
    watched_engine = -1;
    wait_quiet(4000, "bubbles");

    // gaps in the engine's match records against the writes
    column = column_of(engine);
    foreach (log_record_edge[i])
      if (log_record_engine[i] == engine && log_record_kind[i] == KIND_MATCH)
        seen[log_record_edge[i]] = 1'b1;
    for (int x = first_write - 8 + 12 - column; x <= last_write + 16 + 12 - column; x++)
      if (!seen.exists(x))
        holes.push_back(x);
    foreach (bubble_edges[i])
      gaps.push_back(bubble_edges[i] + 12 - column);
    delay = (holes.size() > 0 && gaps.size() > 0) ? holes[0] - gaps[0] : -1;
    foreach (holes[i])
      hole_list = {hole_list, $sformatf(" %0d", holes[i])};
    $display("bubbles engine %0d: %0d writes with a bubble, %0d dropped without one, record gaps at edges%s, bubble %0d edges after the sample",
             engine, bubble_edges.size(), unbubbled_writes, hole_list, delay);
    if (holes.size() != gaps.size())
      fail($sformatf("engine %0d: %0d gaps in the match records for %0d writes with a bubble (sampled at %p)",
                     engine, holes.size(), gaps.size(), bubble_edges));
    else if (delay < 3 || delay > 4)
      fail($sformatf("engine %0d: the first gap comes %0d edges after its write's bubble could issue at t+3",
                     engine, delay - 3));
    else
      foreach (holes[i])
        if (holes[i] - gaps[i] != delay)
          fail($sformatf("engine %0d: gap at edge %0d for the write sampled at edge %0d, %0d edges off the first gap's delay",
                         engine, holes[i], bubble_edges[i], holes[i] - gaps[i] - delay));
  endtask

  task automatic test_pointer_halves();
    dfa_group groups [ENGINES];
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      groups[e] = high_group(e);
      load_group(e, groups[e], 1'b1);
    end
    wait_tables();
    lane_percent = 10;
    ready_mode = 1;
    for (int e = 0; e < ENGINES; e++)
      pointer_halves(e, groups);

    // one engine of a south and one of a north column
    straddle_trials(random_range(0, COLUMNS - 1));
    straddle_trials(COLUMNS + random_range(0, COLUMNS - 1));
    bubble_timing(random_range(0, COLUMNS - 1));
    bubble_timing(COLUMNS + random_range(0, COLUMNS - 1));
    finish_run();
    $display("pointer halves: %0d code 4 records held to the interface's format", half_records_checked);
    if (half_records_checked < 7 * ENGINES)
      fail($sformatf("only %0d code 4 records reached the format check", half_records_checked));
  endtask

  // WRITE WHILE SCAN
  // Byte 255 in state 0 leads to an extension state whose pointer word and
  // range words the base tables leave unwritten. Flows send no byte 255
  // until the extension is written, so they use none of its words.
  int              extension_state [ENGINES];
  bit              extension_even [ENGINES][256];
  bit              extension_odd [ENGINES][256];
  dfa_group        extension_groups [ENGINES];

  function automatic dfa_group extension_group(input int engine);
    dfa_group group;
    int       states;
    bit       scatter;
    bit       word_free [256];
    bit       even_free [256];
    bit       odd_free [256];
    int       address;
    int       length;
    int       offset;
    int       start;
    int       passes;
    bit       found;
    range_t   row [$];
    do begin
      states = random_range(4, 40);
      scatter = 1'b1;
      group = new(states, scatter);
      foreach (group.number[i])
        group.random_row(group.number[i], random_range(i == 0 ? 1 : 0, 14), random_range(10, 40), -1, 254);
      // state 0 takes its default at byte 255 alone
      group.ranges[group.row_first[0] + group.row_length[0] - 1].upper = 8'd254;
    end while (!group.place(random_range(0, 511)));
    group.pack();
    foreach (word_free[a]) begin
      word_free[a] = !group.pointer_used[a];
      even_free[a] = !group.even_used[a];
      odd_free[a] = !group.odd_used[a];
    end

    // the extension row in a free pointer word and free range words
    do
      address = random_range(0, 255);
    while (!word_free[address]);
    extension_state[engine] = 8 * address + random_range(0, 7);
    length = random_range(3, 20);
    offset = random_range(0, 5);
    passes = (offset + length + 11) / 12;
    found = 1'b0;
    for (int tries = 0; tries < 2000 && !found; tries++) begin
      start = random_range(0, WORDS - 1);
      found = 1'b1;
      for (int w = start; w < start + 2 * passes; w++)
        found &= (w % 2 == 0) ? even_free[(w % WORDS) / 2] : odd_free[(w % WORDS) / 2];
    end
    if (!found)
      fail($sformatf("engine %0d: no free range words for the extension row", engine));
    group.random_row(extension_state[engine], length, 60, -1, 254);
    group.row_offset[extension_state[engine]] = offset;
    group.row_word[extension_state[engine]] = start;
    group.wanted_offset[extension_state[engine]] = -3;
    group.default_state[0] = STATE_BITS'(extension_state[engine]);
    group.default_accept[0] = 1'b1;
    group.pack();

    for (int a = 0; a < 256; a++) begin
      extension_even[engine][a] = group.even_used[a] && even_free[a];
      extension_odd[engine][a] = group.odd_used[a] && odd_free[a];
    end
    extension_groups[engine] = group;
    return group;
  endfunction

  // The base tables: every word of the group but the extension's.
  task automatic load_base(input int engine, input dfa_group group);
    int address;
    address = extension_state[engine] >> 3;
    check_group(engine, group);
    loaded[engine] = 1'b1;
    traffic_top_byte[engine] = 254;
    for (int c = 0; c < 16; c++)
      need_first[pair(engine, c)] = 1'b1;
    for (int a = 0; a < 256; a++) begin
      if (group.pointer_used[a] && a != address) begin
        queue_write(engine, TABLE_POINTER, a, 1'b0, group.pointer_image[a][127:0], 1'b1, 1'b1);
        queue_write(engine, TABLE_POINTER, a, 1'b1, group.pointer_image[a][255:128], 1'b1, 1'b1);
      end
      if (group.even_used[a] && !extension_even[engine][a])
        queue_write(engine, TABLE_EVEN, a, 1'b0, group.even_image[a], 1'b1, 1'b1);
      if (group.odd_used[a] && !extension_odd[engine][a])
        queue_write(engine, TABLE_ODD, a, 1'b0, group.odd_image[a], 1'b1, 1'b1);
    end
  endtask

  // The extension's words go while the engine scans, so they hold back no chunk.
  function automatic int queue_extension(input int engine);
    dfa_group group;
    int       address;
    int       writes;
    group = extension_groups[engine];
    address = extension_state[engine] >> 3;
    writes = 2;
    queue_write(engine, TABLE_POINTER, address, 1'b0, group.pointer_image[address][127:0], 1'b1, 1'b0);
    for (int a = 0; a < 256; a++) begin
      if (extension_even[engine][a]) begin
        queue_write(engine, TABLE_EVEN, a, 1'b0, group.even_image[a], 1'b1, 1'b0);
        writes++;
      end
      if (extension_odd[engine][a]) begin
        queue_write(engine, TABLE_ODD, a, 1'b0, group.odd_image[a], 1'b1, 1'b0);
        writes++;
      end
    end
    queue_write(engine, TABLE_POINTER, address, 1'b1, group.pointer_image[address][255:128], 1'b1, 1'b0);
    return writes;
  endfunction

  // Chunks that enter the extension state at byte 0.
  task automatic extension_flows(input int engine, input int count);
    for (int n = 0; n < count; n++) begin
      int choices [$];
      logic [DATA_BITS-1:0] data;
      for (int c = 0; c < C; c++)
        if (credits[pair(engine, c)] > 0)
          choices.push_back(c);
      if (choices.size() == 0) begin
        @(posedge clk);
        n--;
        continue;
      end
      data = traffic_data(engine, 15);
      data[7:0] = 8'hFF;
      send_chunk(engine, choices[random_range(0, choices.size() - 1)], 1'b1, 15, data);
    end
  endtask

  task automatic test_write_while_scan();
    int chunks_before;
    int scanning_before;
    int others;
    int writes;
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      load_base(e, extension_group(e));
    end
    wait_tables();
    lane_percent = 20;
    ready_mode = 2;
    ready_percent = 80;
    traffic_idle_percent = 30;
    traffic_first_percent = 20;
    random_traffic(300);

    // a new rule group on an idle engine while the others scan
    for (int round = 0; round < 3; round++) begin
      int engine;
      engine = random_range(0, ENGINES - 1);
      traffic_engine_mask = 255 & ~(1 << engine);
      while (!engine_idle(engine))
        random_traffic(1);
      load_base(engine, extension_group(engine));
      writes = table_queue_tag.size();
      chunks_before = chunks_sent;
      scanning_before = scanning_writes;
      while (table_queue_tag.size() > 0)
        random_traffic(1);
      others = chunks_sent - chunks_before;
      $display("write while scan: %0d table writes to engine %0d with %0d chunks to the other engines between them",
               writes, engine, others);
      if (scanning_writes - scanning_before != writes)
        fail($sformatf("the other engines held no chunk at %0d of the %0d table writes to engine %0d",
                       writes - (scanning_writes - scanning_before), writes, engine));
      traffic_engine_mask = 255;
      random_traffic(200);
    end

    // unused words of every engine while it scans
    for (int e = 0; e < ENGINES; e++) begin
      int busy_before;
      int idle_before;
      traffic_engine_mask = (1 << e) | (1 << ((e + 1) % ENGINES));
      random_traffic(60);
      busy_before = busy_writes;
      idle_before = idle_writes;
      writes = queue_extension(e);
      while (table_queue_tag.size() > 0)
        random_traffic(1);
      $display("write while scan: %0d writes to the unused words of engine %0d (extension state %0d), %0d of them while it held chunks",
               writes, e, extension_state[e], busy_writes - busy_before);
      if (idle_writes != idle_before || busy_writes - busy_before != writes)
        fail($sformatf("engine %0d held no chunk at %0d of the %0d writes to its unused words", e,
                       writes - (busy_writes - busy_before), writes));
    end
    traffic_engine_mask = 255;

    // the extensions in use
    for (int e = 0; e < ENGINES; e++)
      traffic_top_byte[e] = 255;
    for (int e = 0; e < ENGINES; e++)
      extension_flows(e, 6);
    random_traffic(300);
    finish_run();
  endtask

  task automatic test_backpressure();
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      load_group(e, make_random_group(4, 30, 10, 50, 3), 1'b0);
    end
    wait_tables();
    lane_percent = 20;
    traffic_idle_percent = 5;
    for (int phase = 0; phase < 6; phase++) begin
      ready_mode = 0;
      random_traffic(400);
      cycles(600);
      ready_mode = 2;
      ready_percent = random_range(5, 60);
      random_traffic(500);
      ready_mode = 1;
      random_traffic(200);
    end
    finish_run();
  endtask

  // DR1: with match_ready low the engine fills its queue; four records
  // are let out, so the queue holds six while the next four lookups issue
  // on four successive cycles. A bad chunk is aimed at the cycle of the
  // fourth issue, where it must be counted, and swept around it.
  task automatic last_entry_trial(input int engine, input int contexts, input int delay);
    int records_before;
    ready_mode = 0;
    for (int c = 0; c < contexts; c++)
      send_chunk(engine, c, 1'b1, 15, random_data());
    cycles(120);
    if (match_valid !== 1'b1)
      fail("match port not stalled with records waiting");

    // release exactly four records, then stall again
    @(posedge clk);
    ready_mode = 1;
    fork
      begin
        cycles(4);
        ready_mode = 0;
      end
      begin
        if (delay > 0)
          cycles(delay);
        send(random_data(), bad_tag(engine, ERROR_CONTEXT_RANGE));
      end
    join
    cycles(60);
    ready_mode = 1;
    wait_quiet(2000, "last entry trial");
    records_before = drop_count_total;
    flush_errors();
    $display("last entry trial engine %0d, %0d contexts, bad chunk %0d cycles after release: error %s",
             engine, contexts, delay, drop_count_total > records_before ? "counted" : "queued");
  endtask

  task automatic test_errors();
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      load_group(e, make_random_group(4, 30, 8, 60, 2), 1'b1);
    end
    wait_tables();
    lane_percent = 10;

    // bad transfers while back-pressure keeps queues near full
    traffic_bad_percent = 8;
    traffic_foreign_percent = 3;
    traffic_idle_percent = 5;
    for (int phase = 0; phase < 4; phase++) begin
      ready_mode = 2;
      ready_percent = random_range(5, 30);
      random_traffic(700);
      ready_mode = 0;
      random_traffic(150);
    end
    traffic_bad_percent = 0;
    traffic_foreign_percent = 0;
    flush_errors();

    // error record against the last free entry
    load_group(3, accept_all_group(4), 1'b0);
    load_group(4, accept_all_group(4), 1'b0);
    wait_tables();
    for (int delay = 0; delay < 14; delay++)
      last_entry_trial(3, 4, delay);
    for (int delay = 0; delay < 16; delay += 2)
      last_entry_trial(4, 4, delay);
    for (int delay = 0; delay < 12; delay += 3)
      last_entry_trial(7, C, delay);
    for (int delay = 0; delay < 14; delay += 2)
      last_entry_trial(3, 3, delay);
    finish_run();
  endtask

  task automatic fill_for_reset();
    ready_mode = 0;
    lane_percent = 30;
    traffic_full_percent = 100;
    traffic_idle_percent = 0;
    random_traffic(ENGINES * C * 2 + 20);
    cycles(150);
  endtask

  task automatic test_reset();
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      load_group(e, make_random_group(4, 40, 10, 40, 3), 1'b0);
    end
    wait_tables();

    for (int trial = 0; trial < 3; trial++) begin
      int hold;
      int engine;
      int context_number;
      hold = (trial == 0) ? RESET_LOW_EDGES : (trial == 1 ? 13 : 5);
      fill_for_reset();

      // reset with everything full; a stale record would show once ready rises
      @(posedge clk);
      reset_request = 1'b1;
      lane_percent = 0;
      ready_mode = (trial == 1) ? 1 : 0;
      cycles(hold);
      reset_request = 1'b0;

      // first chunk at the second high edge, from state 0 without a first bit
      engine = random_range(0, ENGINES - 1);
      context_number = random_range(0, C - 1);
      lane_slot_index = (cluster_id + 1) % 4;
      lane_slot_value = 8'h80 | 8'(next_random());
      lane_slot_full = 1'b1;
      send(random_data(), chunk_tag(cluster_id, engine, context_number, 1'b0, 1'b0,
                                    next_flow, 0, 15));
      if (last_send_edge != reset_end_edge + RESET_FIRST_EDGE - 1)
        fail($sformatf("first chunk after reset went at edge %0d, reset ended at edge %0d",
                       last_send_edge, reset_end_edge));
      $display("reset %0d: low for %0d edges from edge %0d, first chunk sampled at edge %0d",
               trial, hold, reset_start_edge, last_send_edge);

      // two credits for every context again
      ready_mode = 1;
      traffic_full_percent = 50;
      traffic_idle_percent = 5;
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < C; c++)
          while (credits[pair(e, c)] > 0)
          begin
            bit first;
            first = random_percent(30);
            send_chunk(e, c, first, random_range(0, 15), random_data());
          end
      lane_percent = 20;
      ready_mode = 2;
      random_traffic(300);
      ready_mode = 1;
      wait_quiet(3000, "after reset");
    end
    finish_run();
  endtask

  // SEQUENCE NUMBERS
  // Reset in mid-traffic, then a chunk at the earliest edge. Byte 0 accepts,
  // so its record is the first after the reset and must carry number 0.
  task automatic sequence_reset(input int hold);
    int engine;
    int context_number;
    int record_edge;
    int low_transfers;
    if (all_quiet())
      fail("no records in flight at the reset");
    low_transfers = records_in_reset;
    // A held record 7 is let go at the first low edge, so the transfers
    // there continue the count across the reset.
    @(posedge clk);
    reset_request = 1'b1;
    hold_edges = 6;
    cycles(hold);
    reset_request = 1'b0;
    low_transfers = records_in_reset - low_transfers;

    engine = random_range(0, ENGINES - 1);
    context_number = random_range(0, C - 1);
    logged_reset();
    logging = 1'b1;
    send_chunk(engine, context_number, 1'b1, 15, random_data());
    if (last_send_edge != reset_end_edge + RESET_FIRST_EDGE - 1)
      fail($sformatf("first chunk after reset went at edge %0d, reset ended at edge %0d",
                     last_send_edge, reset_end_edge));
    wait_quiet(2000, "first chunk after reset");
    logging = 1'b0;

    record_edge = log_record_edge.size() > 0 ? log_record_edge[0] : -1;
    $display("sequence reset: low for %0d edges from edge %0d with %0d transfers, first chunk sampled at edge %0d, record 0 at edge %0d",
             hold, reset_start_edge, low_transfers, last_send_edge, record_edge);
    if (records_since_reset != 16 || record_edge != last_send_edge + west_to_port(engine))
      fail($sformatf("%0d records after reset, the first at edge %0d, expected 16 from edge %0d",
                     records_since_reset, record_edge, last_send_edge + west_to_port(engine)));
  endtask

  task automatic test_sequence();
    int holds_before;
    int errors_before;
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      load_group(e, accept_all_group(random_range(2, 8)), 1'b0);
    end
    wait_tables();
    lane_percent = 10;
    hold_edges = 6;
    ready_mode = 3;
    errors_before = error_records;

    // error records alone across the first wrap
    for (int n = 0; n < 12; n++)
      send(random_data(), bad_tag(random_range(0, ENGINES - 1),
                                  (C < 16 && random_percent(50)) ? ERROR_CONTEXT_RANGE : ERROR_TABLE_CODE));
    for (int waited = 0; waited < 200 && records_since_reset < 12; waited++)
      @(posedge clk);
    cycles(20);
    $display("sequence: %0d error records, %0d holds under record 7", error_records - errors_before, wrap_holds);
    if (records_since_reset != 12 || error_records - errors_before != 12 || wrap_holds != 1)
      fail($sformatf("12 bad transfers gave %0d records, %0d of them errors, and %0d holds under record 7",
                     records_since_reset, error_records - errors_before, wrap_holds));

    // match and error records, with every record 7 held
    holds_before = wrap_holds;
    errors_before = error_records;
    traffic_bad_percent = 10;
    traffic_full_percent = 30;
    traffic_idle_percent = 10;
    random_traffic(100);
    wait_quiet(6000, "sequence traffic");
    flush_errors();
    $display("sequence: %0d records since reset, %0d holds under record 7, %0d error records",
             records_since_reset, wrap_holds - holds_before, error_records - errors_before);
    if (wrap_holds - holds_before < 20)
      fail($sformatf("only %0d holds under record 7 in mixed traffic", wrap_holds - holds_before));

    // reset with record 7 waiting behind full queues
    traffic_bad_percent = 0;
    hold_edges = 100000;
    random_traffic(ENGINES * C);
    cycles(100);
    if (match_valid !== 1'b1 || records_since_reset % 8 != 7)
      fail($sformatf("record 7 not waiting before the reset: match_valid %b, %0d records since reset",
                     match_valid, records_since_reset));
    sequence_reset(RESET_LOW_EDGES);

    // reset while records stream out
    random_traffic(60);
    sequence_reset(7);
    finish_run();
  endtask

  task automatic test_latency();
    int longest_east;
    int longest_record;
    lane_percent = 0;
    for (int e = 0; e < ENGINES; e++) begin
      dfa_group group;
      range_t   row [$];
      range_t   item;
      int       count;
      int       high;
      bit       scatter;
      count = 1;
      scatter = 1'b0;
      high = random_range(1024, STATES - 1);
      group = new(count, scatter);
      item.upper = 8'h10;
      item.target = STATE_BITS'(high);
      item.accept = 1'b1;
      row.push_back(item);
      group.set_row(0, 0, 1'b0, row, random_range(0, 5));
      group.set_row(high, 0, 1'b0, row, random_range(0, 5));
      void'(group.place(random_range(0, 511)));
      group.pack();
      load_group(e, group, 1'b0);
    end
    wait_tables();
    ready_mode = 1;
    cycles(20);

    longest_east = 0;
    longest_record = 0;
    for (int e = 0; e < ENGINES; e++) begin
      int sent_edge;
      int record_edge;
      int east_edge;
      logged_reset();
      logging = 1'b1;
      send_chunk(e, random_range(0, C - 1), 1'b1, 0, {120'h0, 8'h01});
      sent_edge = last_send_edge;
      cycles(40);
      logging = 1'b0;
      if (log_record_edge.size() != 1 || log_east_edge.size() != 1) begin
        fail($sformatf("engine %0d: %0d records and %0d east chunks seen", e,
                       log_record_edge.size(), log_east_edge.size()));
        continue;
      end
      record_edge = log_record_edge[0];
      east_edge = log_east_edge[0];
      $display("LATENCY engine %0d column %0d: west to east %0d, west to record %0d, match register to port %0d",
               e, column_of(e), east_edge - sent_edge, record_edge - sent_edge,
               record_edge - sent_edge - WEST_TO_MATCH_REG);
      longest_east = (east_edge - sent_edge > longest_east) ? east_edge - sent_edge : longest_east;
      longest_record = (record_edge - sent_edge > longest_record) ? record_edge - sent_edge : longest_record;
      if (east_edge - sent_edge != WEST_TO_EAST)
        fail("west to east latency");
      if (record_edge - sent_edge != west_to_port(e))
        fail($sformatf("west to record latency %0d, expected %0d", record_edge - sent_edge, west_to_port(e)));
      if (record_edge - sent_edge - WEST_TO_MATCH_REG > MATCH_REG_TO_PORT)
        fail("match register to port latency above 5");
    end
    // The store write is not seen at the ports; with m = t+11 the record
    // timing holds it at t+3.
    $display("FIGURE latency_west_to_east %0d", longest_east);
    $display("FIGURE latency_west_to_match_port %0d", longest_record);
    $display("FIGURE latency_match_register_to_port %0d", longest_record - WEST_TO_MATCH_REG);
    finish_run();
  endtask

  // Two-byte chunks into contexts of the south engine and one-byte chunks
  // into the north engine eight cycles later finish in the same cycles, so
  // both engines of the column offer credits together until they run out.
  task automatic credit_burst(input int column);
    int contexts;
    int first;
    int other;
    contexts = (C < LOOP_STAGES) ? C : LOOP_STAGES;
    wait_quiet(2000, "before credit burst");
    first = credit_first(column, last_credit_engine[column]);
    other = (first == column) ? column + COLUMNS : column;
    order_log.delete();
    order_column = column;
    for (int c = 0; c < contexts; c++)
      send_chunk(column, c, 1'b1, 1, random_data());
    cycles(LOOP_STAGES - contexts);
    for (int c = 0; c < contexts; c++)
      send_chunk(column + COLUMNS, c, 1'b1, 0, random_data());
    wait_quiet(2000, "credit burst");
    order_column = -1;
    $display("credit burst column %0d: engines %p", column, order_log);
    if (order_log.size() != 2 * contexts) begin
      fail($sformatf("column %0d returned %0d credits in a burst of %0d", column, order_log.size(),
                     2 * contexts));
      return;
    end
    foreach (order_log[i]) begin
      if (order_log[i] != ((i % 2 == 0) ? first : other)) begin
        fail($sformatf("column %0d credit %0d of the burst from engine %0d, expected %0d", column, i,
                       order_log[i], (i % 2 == 0) ? first : other));
        return;
      end
    end
  endtask

  task automatic test_credit_order();
    for (int e = 0; e < ENGINES; e++) begin
      dfa_group group;
      range_t   row [$];
      int       count;
      bit       scatter;
      count = 1;
      scatter = 1'b0;
      group = new(count, scatter);
      group.set_row(0, 0, 1'b0, row, random_range(0, 5));
      void'(group.place(random_range(0, 511)));
      group.pack();
      load_group(e, group, 1'b1);
    end
    wait_tables();
    ready_mode = 1;
    lane_percent = 20;

    // south first after reset, then after a south credit the north engine
    for (int column = 0; column < COLUMNS; column++) begin
      credit_burst(column);
      send_chunk(column, 0, 1'b1, 0, random_data());
      credit_burst(column);
    end

    // every column's last credit came from its south engine; reset restores its turn
    wait_quiet(2000, "before reset");
    @(posedge clk);
    reset_request = 1'b1;
    cycles(RESET_LOW_EDGES);
    reset_request = 1'b0;
    for (int column = 0; column < COLUMNS; column++)
      credit_burst(column);
    finish_run();
  endtask

  function automatic void logged_reset();
    log_credit_edge.delete();
    log_credit_bytes.delete();
    log_credit_passes.delete();
    log_credit_context.delete();
    log_record_edge.delete();
    log_record_engine.delete();
    log_record_kind.delete();
    log_east_edge.delete();
    foreach (records_per_engine[e])
      records_per_engine[e] = 0;
  endfunction

  // Records per cycle at the match port, over a window of records.
  task automatic accept_all_phase(input int engine_mask, input int count, output real rate);
    int index;
    int span;
    logged_reset();
    logging = 1'b1;
    for (int n = 0; n < count; n++) begin
      int choices [$];
      int p;
      bit first;
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < C; c++)
          if (engine_mask[e] && credits[pair(e, c)] > 0)
            choices.push_back(pair(e, c));
      if (choices.size() == 0) begin
        @(posedge clk);
        continue;
      end
      p = choices[random_range(0, choices.size() - 1)];
      first = random_percent(5);
      send_chunk(p / 16, p % 16, first, 15, random_data());
    end
    logging = 1'b0;
    index = 0;
    while (index < log_record_edge.size() && log_record_edge[index] < log_record_edge[0] + 300)
      index++;
    if (index + 801 > log_record_edge.size()) begin
      fail($sformatf("only %0d records logged", log_record_edge.size()));
      rate = 0.0;
    end else begin
      int share [ENGINES];
      span = log_record_edge[index + 800] - log_record_edge[index];
      rate = 800.0 / real'(span);
      foreach (share[e])
        share[e] = 0;
      for (int i = index + 1; i <= index + 800; i++)
        share[log_record_engine[i]]++;
      $display("accept_all engines %b: 800 records in %0d cycles, shares %p", 8'(engine_mask), span, share);
      if (engine_mask == 255) begin
        foreach (share[e])
          if (share[e] < 90 || share[e] > 110)
            fail($sformatf("engine %0d got %0d of 800 records under contention", e, share[e]));
      end
    end
    ready_mode = 1;
    wait_quiet(6000, "accept_all drain");
  endtask

  task automatic test_accept_all();
    real engine_rate;
    real cluster_rate;
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      load_group(e, accept_all_group(random_range(2, 8)), 1'b0);
    end
    wait_tables();
    ready_mode = 1;
    lane_percent = 10;
    accept_all_phase(8'h01 << random_range(0, 7), 1600, engine_rate);
    $display("FIGURE accept_all_engine_gbps %.3f", gbps(engine_rate));
    if (engine_rate < 0.99)
      fail($sformatf("one engine accepting every byte scans %.3f bytes per cycle", engine_rate));
    accept_all_phase(8'hFF, 1600, cluster_rate);
    $display("FIGURE accept_all_cluster_gbps %.3f", gbps(cluster_rate));
    if (cluster_rate < 0.99)
      fail($sformatf("match port carries %.3f records per cycle under contention", cluster_rate));
    finish_run();
  endtask

  // DR6: state 0 has a long row; some contexts send bytes near its top,
  // which take about ten passes, the others bytes in its first ranges. The
  // short-row contexts must keep their share of the issue slots.
  task automatic test_long_rows();
    int long_contexts;
    int index;
    int short_credits [$];
    int window;
    int span;
    int short_bytes;
    int all_bytes;
    int passes;
    real short_rate;
    long_contexts = 2;
    for (int e = 0; e < ENGINES; e++) begin
      dfa_group group;
      range_t   row [$];
      int       count;
      int       high;
      bit       scatter;
      count = 1;
      scatter = 1'b0;
      high = random_range(1024, STATES - 1);
      group = new(count, scatter);
      for (int r = 0; r < 120; r++) begin
        range_t item;
        item.upper = 8'(2 * r + 1);
        item.target = STATE_BITS'((r % 2) ? high : 0);
        item.accept = (r == 3 || r == 118);
        row.push_back(item);
      end
      group.set_row(0, 0, 1'b0, row, random_range(0, 5));
      group.set_row(high, 0, 1'b0, row, random_range(0, 5));
      void'(group.place(random_range(0, 511)));
      group.pack();
      load_group(e, group, 1'b0);
    end
    wait_tables();
    ready_mode = 1;
    logged_reset();
    logging = 1'b1;
    index = 0;
    for (int n = 0; n < 4200; n++) begin
      int p;
      int tries;
      bit long_row;
      logic [DATA_BITS-1:0] data;
      tries = 0;
      do begin
        p = pair(index % ENGINES, (index / ENGINES) % C);
        index++;
        tries++;
      end while (credits[p] == 0 && tries < ENGINES * C);
      if (credits[p] == 0) begin
        @(posedge clk);
        continue;
      end
      long_row = p % 16 < long_contexts;
      for (int i = 0; i < 16; i++) begin
        int b;
        b = long_row ? random_range(200, 235) : random_range(0, 11);
        data[8 * i +: 8] = 8'((!long_row && b >= 6) ? b + 2 : b);
      end
      data[8 * random_range(0, long_row ? 3 : 15) +: 8] = long_row ? 8'd237 : 8'd7;
      send_chunk(p / 16, p % 16, 1'b1, long_row ? 3 : 15, data);
    end
    logging = 1'b0;

    // window over the credits of short-row contexts, a whole number of rounds
    foreach (log_credit_context[i])
      if (log_credit_context[i] >= long_contexts && log_credit_edge[i] >= log_credit_edge[0] + 1200)
        short_credits.push_back(i);
    window = (C - long_contexts) * ENGINES * 8;
    if (short_credits.size() <= window) begin
      fail($sformatf("only %0d short-row credits logged", short_credits.size()));
    end else begin
      span = log_credit_edge[short_credits[window]] - log_credit_edge[short_credits[0]];
      short_bytes = 0;
      all_bytes = 0;
      passes = 0;
      for (int i = short_credits[0] + 1; i <= short_credits[window]; i++) begin
        all_bytes += log_credit_bytes[i];
        passes += log_credit_passes[i];
        if (log_credit_context[i] >= long_contexts)
          short_bytes += log_credit_bytes[i];
      end
      short_rate = real'(short_bytes) / real'(span) / ENGINES;
      $display("long_rows: %0d of %0d contexts on rows of 120 ranges; in %0d cycles %0d bytes, %0d of them on short rows (%.4f per engine cycle), %0d passes",
               long_contexts, C, span, all_bytes, short_bytes, short_rate, passes);
      $display("FIGURE long_rows_gbps %.3f", gbps(real'(all_bytes) / real'(span)));
      if (short_rate < 0.99 * real'(C - long_contexts) / real'(C > LOOP_STAGES ? C : LOOP_STAGES))
        fail("short-row contexts lose issue slots while others make extra passes");
    end
    finish_run();
  endtask

  // MAIN
  // A run takes one test or a comma-separated list of them, with a reset
  // between two tests.
  function automatic void test_defaults();
    ready_mode = 0;
    ready_percent = 50;
    hold_edges = 6;
    held_edges = 0;
    wrap_holds = 0;
    lane_percent = 0;
    logging = 1'b0;
    order_column = -1;
    traffic_engine_mask = 8'hFF;
    traffic_first_percent = 20;
    traffic_full_percent = 50;
    traffic_bad_percent = 0;
    traffic_foreign_percent = 0;
    traffic_idle_percent = 10;
    for (int e = 0; e < ENGINES; e++) begin
      traffic_magic[e] = -1;
      traffic_top_byte[e] = 255;
      high_matches[e] = 0;
      matches_1024[e] = 0;
      matches_2047[e] = 0;
      engines[e].high_range_targets = 0;
      engines[e].high_defaults = 0;
      engines[e].high_sources = 0;
    end
  endfunction

  initial begin
    string list;
    int    tests [$];
    int    start;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    trace = $test$plusargs("trace");
    east_model = new();
    for (int e = 0; e < ENGINES; e++) begin
      engines[e] = new();
      table_pending[e] = 0;
      records_per_engine[e] = 0;
      loaded[e] = 1'b0;
    end
    test_defaults();
    for (int p = 0; p < PAIRS; p++) begin
      credits[p] = (p % 16 < C) ? 2 : 0;
      stream_flow[p] = 0;
      stream_offset[p] = 0;
      need_first[p] = 1'b0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      east_expect_valid[i] = 1'b0;
      lane_history[i] = '0;
    end
    foreach (last_credit_engine[j])
      last_credit_engine[j] = -1;
    cluster_id = 2'(random_range(0, 3));
    test_name = list;
    $display("test %s, seed %0d, CONTEXTS %0d, cluster %0d, period %.3f ns", test_name, seed, C, cluster_id,
             period_ns);
    if (dfa_pkg::STATE_BITS != STATE_BITS)
      fail($sformatf("the design's package has %0d state bits, the derivative %0d", dfa_pkg::STATE_BITS,
                     STATE_BITS));

    // test list
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        string name;
        int    found;
        name = list.substr(start, i - 1);
        found = -1;
        foreach (test_names[k])
          if (test_names[k] == name)
            found = k;
        if (found < 0)
          fail($sformatf("unknown test %s", name));
        else
          tests.push_back(found);
        start = i + 1;
      end
    end
    if (tests.size() == 0)
      close_run();

    foreach (tests[i]) begin
      reset_request = 1'b1;
      repeat (8) @(posedge clk);
      reset_request = 1'b0;
      repeat (3) @(posedge clk);
      test_defaults();
      running_test = tests[i];
      wait (running_test < 0);
    end
    close_run();
  end

  // Each test starts from a block of its own, which keeps the compiled
  // bench in pieces that the C++ compiler takes in minutes.
  initial forever begin wait (running_test == 0); test_workload(); running_test = -1; end
  initial forever begin wait (running_test == 1); test_random(); running_test = -1; end
  initial forever begin wait (running_test == 2); test_tables(); running_test = -1; end
  initial forever begin wait (running_test == 3); test_backpressure(); running_test = -1; end
  initial forever begin wait (running_test == 4); test_errors(); running_test = -1; end
  initial forever begin wait (running_test == 5); test_reset(); running_test = -1; end
  initial forever begin wait (running_test == 6); test_sequence(); running_test = -1; end
  initial forever begin wait (running_test == 7); test_latency(); running_test = -1; end
  initial forever begin wait (running_test == 8); test_accept_all(); running_test = -1; end
  initial forever begin wait (running_test == 9); test_long_rows(); running_test = -1; end
  initial forever begin wait (running_test == 10); test_credit_order(); running_test = -1; end
  initial forever begin wait (running_test == 11); test_high_states(); running_test = -1; end
  initial forever begin wait (running_test == 12); test_pointer_halves(); running_test = -1; end
  initial forever begin wait (running_test == 13); test_write_while_scan(); running_test = -1; end

endmodule
