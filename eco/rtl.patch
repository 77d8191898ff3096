--- a/rtl/dfa_cluster.sv
+++ b/rtl/dfa_cluster.sv
@@ -22,7 +22,7 @@
 );
 
   localparam int CHUNK_BITS  = DATA_BITS + TAG_BITS;
-  localparam int STREAM_BITS = RECORD_BITS - 3;      // record without bits 61:59
+  localparam int STREAM_BITS = RECORD_BITS - 3;      // record without the sequence number
   localparam int LANES       = CREDIT_BITS / LANE_BITS;
 
   // RESET PIPELINE
@@ -65,6 +65,7 @@
   logic [CREDIT_BITS-1:0]            forward_east;
   logic [CREDIT_BITS-1:0]            forward_middle;
   logic [CREDIT_BITS-1:0]            west_lanes;              // own lane joined to the forwarded ones
+  logic [2:0]                        match_sequence;          // records taken on the match port, modulo 8
 
   // INGRESS
   dfa_reset_stage u_reset_ingress (
@@ -193,7 +194,17 @@
   assign unused_stream_ready   = stream_ready[0];
   assign match_valid           = stream_valid[COLUMNS];
   assign stream_ready[COLUMNS] = match_ready;
-  assign match_data            = {stream_data[COLUMNS][STREAM_BITS-1:STREAM_BITS-2], 3'b000, stream_data[COLUMNS][STREAM_BITS-3:0]};
+  assign match_data            = {stream_data[COLUMNS][STREAM_BITS-1:STREAM_BITS-2], match_sequence, stream_data[COLUMNS][STREAM_BITS-3:0]};
+
+  // MATCH SEQUENCE NUMBER
+  // The count shares M3's reset stage, so it clears at the same edge as M3's
+  // FIFO and the first record that M3 offers after reset carries 0.
+  always_ff @(posedge clk) begin
+    if (!column_rst_n[COLUMNS-1])
+      match_sequence <= '0;
+    else if (match_valid && match_ready)
+      match_sequence <= match_sequence + 1'b1;
+  end
 
   // CREDIT RETURN
   assign credit_lane[COLUMNS] = '0;
--- a/rtl/dfa_match_station.sv
+++ b/rtl/dfa_match_station.sv
@@ -22,8 +22,9 @@
   output logic [RECORD_BITS-4:0]        out_data
 );
 
-  // The stream between stations leaves out the reserved bits 61:59, so a
-  // station record is {kind, cluster, engine, engine record bits 53:0}.
+  // The stream between stations leaves out bits 61:59, which the top fills
+  // with the sequence number, so a station record is {kind, cluster, engine,
+  // engine record bits 53:0}.
   localparam int STREAM_BITS  = RECORD_BITS - 3;
   localparam int TURNS        = 2 * COLUMN + 2;
   localparam int POINTER_BITS = $clog2(TURNS);
