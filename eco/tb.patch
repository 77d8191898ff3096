--- a/tb/dfa_cluster_tb.sv
+++ b/tb/dfa_cluster_tb.sv
@@ -8,6 +8,7 @@
   localparam int C = CONTEXTS;
   localparam int PAIRS = ENGINES * 16;
   localparam int HISTORY = 16;
+  localparam int SEQUENCE_LO = 59;   // sequence number [61:59] of a cluster record
 
   // CLOCK
   logic clk = 1'b0;
@@ -86,6 +87,8 @@
   bit    checks_enabled = 1'b0;
   int    reset_start_edge = -100;
   int    reset_end_edge = -100;   // first edge that sampled rst_n high
+  int    records_since_reset = 0; // transfers at the match port since rst_n rose
+  int    records_in_reset = 0;    // transfers at edges that sampled rst_n low
 
   dfa_engine_model engines [ENGINES];
   record_queue_t   expected [PAIRS];      // per engine and context
@@ -109,9 +112,13 @@
   int                   table_pending [ENGINES];
   int                   last_send_edge = 0;
 
-  // match_ready: 0 low, 1 high, 2 random with ready_percent
+  // match_ready: 0 low, 1 high, 2 random with ready_percent, 3 high except
+  // for hold_edges edges under each waiting record numbered 7
   int   ready_mode = 0;
   int   ready_percent = 50;
+  int   hold_edges = 6;
+  int   held_edges = 0;
+  int   wrap_holds = 0;
   int   lane_percent = 0;
   bit   lane_slot_full = 1'b0;
   logic [7:0] lane_slot_value;
@@ -175,7 +182,9 @@
       outstanding_passes[p].delete();
       credits[p] = (p % 16 < C) ? 2 : 0;
     end
+    // unreported errors are lost with the drop count
     for (int e = 0; e < ENGINES; e++) begin
+      errors_sent -= error_sent[e].size();
       error_sent[e].delete();
       engines[e].reset();
     end
@@ -242,10 +251,22 @@
   endfunction
 
   // OUTPUT CHECKS
+  // A waiting record keeps its number, and a record transferred at an edge
+  // that samples rst_n low continues the count from before the reset.
+  function automatic void check_sequence(input logic [RECORD_BITS-1:0] record, input bit taken);
+    if (record[SEQUENCE_LO +: 3] !== 3'(records_since_reset))
+      fail($sformatf("%s record %h carries sequence number %0d, expected %0d (record %0d since reset)",
+                     taken ? "taken" : "waiting", record, record[SEQUENCE_LO +: 3], records_since_reset % 8,
+                     records_since_reset));
+    if (taken)
+      records_since_reset++;
+  endfunction
+
   function automatic void take_record(input logic [RECORD_BITS-1:0] record, input int at_edge);
     int engine;
     int context_number;
     int p;
+    logic [RECORD_BITS-1:0] body;
     records_received++;
     if (trace)
       $display("TRACE %0d record %h", at_edge, record);
@@ -255,8 +276,11 @@
       log_record_edge.push_back(at_edge);
       log_record_engine.push_back(engine);
     end
-    if (record[61:59] != 3'b000 || record[MREC_CLUSTER_LO +: 2] != cluster_id) begin
-      fail($sformatf("record %h has a bad cluster or reserved field", record));
+    // the model leaves the sequence number at 0
+    body = record;
+    body[SEQUENCE_LO +: 3] = 3'b000;
+    if (record[MREC_CLUSTER_LO +: 2] != cluster_id) begin
+      fail($sformatf("record %h has a bad cluster field", record));
       return;
     end
 
@@ -268,7 +292,7 @@
         fail($sformatf("unexpected match record %h (engine %0d context %0d)", record, engine, context_number));
         return;
       end
-      if (record !== expected[p][0]) begin
+      if (body !== expected[p][0]) begin
         fail($sformatf("match record %h, expected %h (engine %0d context %0d)",
                        record, expected[p][0], engine, context_number));
       end
@@ -402,6 +426,10 @@
       take_credit(west_credit[8 * cluster_id +: 8], at_edge);
 
     // match port
+    if (match_valid === 1'b1)
+      check_sequence(match_data, match_ready);
+    if (source_in_reset && match_valid === 1'b1 && match_ready)
+      records_in_reset++;
     if (!source_in_reset && match_valid === 1'b1 && match_ready)
       take_record(match_data, at_edge);
   endfunction
@@ -485,11 +513,14 @@
     end else if (!reset_request && !rst_n) begin
       rst_n = 1'b1;
       reset_end_edge = edge_count + 1;
+      records_since_reset = 0;
     end
 
     // match_ready for the next edge
     if (!checks_enabled)
       match_ready = 1'b0;
+    else if (ready_mode == 3)
+      match_ready = wrap_ready();
     else if (ready_mode == 2)
       match_ready = random_percent(ready_percent);
     else
@@ -500,6 +531,19 @@
   end
 
   // TEST HELPERS
+  function automatic bit wrap_ready();
+    if (records_since_reset % 8 != 7) begin
+      held_edges = 0;
+      return 1'b1;
+    end
+    if (match_valid !== 1'b1 || held_edges >= hold_edges)
+      return 1'b1;
+    held_edges++;
+    if (held_edges == hold_edges)
+      wrap_holds++;
+    return 1'b0;
+  endfunction
+
   task automatic cycles(input int count);
     repeat (count) @(posedge clk);
   endtask
@@ -1304,6 +1348,99 @@
     finish_run();
   endtask
 
+  // SEQUENCE NUMBERS
+  // Reset in mid-traffic, then a chunk at the earliest edge. Byte 0 accepts,
+  // so its record is the first after the reset and must carry number 0.
+  task automatic sequence_reset(input int hold);
+    int engine;
+    int context_number;
+    int record_edge;
+    int low_transfers;
+    if (all_quiet())
+      fail("no records in flight at the reset");
+    low_transfers = records_in_reset;
+    // A held record 7 is let go at the first low edge, so the transfers
+    // there continue the count across the reset.
+    @(posedge clk);
+    reset_request = 1'b1;
+    hold_edges = 6;
+    cycles(hold);
+    reset_request = 1'b0;
+    low_transfers = records_in_reset - low_transfers;
+
+    engine = random_range(0, ENGINES - 1);
+    context_number = random_range(0, C - 1);
+    logged_reset();
+    logging = 1'b1;
+    send_chunk(engine, context_number, 1'b1, 15, random_data());
+    if (last_send_edge != reset_end_edge + RESET_FIRST_EDGE - 1)
+      fail($sformatf("first chunk after reset went at edge %0d, reset ended at edge %0d",
+                     last_send_edge, reset_end_edge));
+    wait_quiet(2000, "first chunk after reset");
+    logging = 1'b0;
+
+    record_edge = log_record_edge.size() > 0 ? log_record_edge[0] : -1;
+    $display("sequence reset: low for %0d edges from edge %0d with %0d transfers, first chunk sampled at edge %0d, record 0 at edge %0d",
+             hold, reset_start_edge, low_transfers, last_send_edge, record_edge);
+    if (records_since_reset != 16 || record_edge != last_send_edge + west_to_port(engine))
+      fail($sformatf("%0d records after reset, the first at edge %0d, expected 16 from edge %0d",
+                     records_since_reset, record_edge, last_send_edge + west_to_port(engine)));
+  endtask
+
+  task automatic test_sequence();
+    int holds_before;
+    int errors_before;
+    for (int e = 0; e < ENGINES; e++) begin
+      traffic_magic[e] = -1;
+      load_group(e, accept_all_group(random_range(2, 8)), 1'b0);
+    end
+    wait_tables();
+    lane_percent = 10;
+    hold_edges = 6;
+    ready_mode = 3;
+
+    // error records alone across the first wrap
+    for (int n = 0; n < 12; n++)
+      send(random_data(), bad_tag(random_range(0, ENGINES - 1),
+                                  (C < 16 && random_percent(50)) ? ERROR_CONTEXT_RANGE : ERROR_TABLE_CODE));
+    for (int waited = 0; waited < 200 && records_since_reset < 12; waited++)
+      @(posedge clk);
+    cycles(20);
+    $display("sequence: %0d error records, %0d holds under record 7", error_records, wrap_holds);
+    if (records_since_reset != 12 || error_records != 12 || wrap_holds != 1)
+      fail($sformatf("12 bad transfers gave %0d records, %0d of them errors, and %0d holds under record 7",
+                     records_since_reset, error_records, wrap_holds));
+
+    // match and error records, with every record 7 held
+    holds_before = wrap_holds;
+    errors_before = error_records;
+    traffic_bad_percent = 10;
+    traffic_full_percent = 30;
+    traffic_idle_percent = 10;
+    random_traffic(100);
+    wait_quiet(6000, "sequence traffic");
+    flush_errors();
+    $display("sequence: %0d records since reset, %0d holds under record 7, %0d error records",
+             records_since_reset, wrap_holds - holds_before, error_records - errors_before);
+    if (wrap_holds - holds_before < 20)
+      fail($sformatf("only %0d holds under record 7 in mixed traffic", wrap_holds - holds_before));
+
+    // reset with record 7 waiting behind full queues
+    traffic_bad_percent = 0;
+    hold_edges = 100000;
+    random_traffic(ENGINES * C);
+    cycles(100);
+    if (match_valid !== 1'b1 || records_since_reset % 8 != 7)
+      fail($sformatf("record 7 not waiting before the reset: match_valid %b, %0d records since reset",
+                     match_valid, records_since_reset));
+    sequence_reset(RESET_LOW_EDGES);
+
+    // reset while records stream out
+    random_traffic(60);
+    sequence_reset(7);
+    finish_run();
+  endtask
+
   task automatic test_latency();
     lane_percent = 0;
     for (int e = 0; e < ENGINES; e++) begin
@@ -1637,6 +1774,7 @@
       "backpressure": test_backpressure();
       "errors":       test_errors();
       "reset":        test_reset();
+      "sequence":     test_sequence();
       "latency":      test_latency();
       "accept_all":   test_accept_all();
       "long_rows":    test_long_rows();
