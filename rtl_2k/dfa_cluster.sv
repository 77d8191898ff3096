// Top of the DFA cluster: chunk spine, eight engines, match merger and credit return.
module dfa_cluster
  import dfa_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     cluster_id,
  input  logic                           west_valid,
  input  logic [DATA_BITS-1:0]           west_data,
  input  logic [TAG_BITS-1:0]            west_tag,
  output logic [CREDIT_BITS-1:0]         west_credit,
  output logic                           east_valid,
  output logic [DATA_BITS-1:0]           east_data,
  output logic [TAG_BITS-1:0]            east_tag,
  input  logic [CREDIT_BITS-1:0]         east_credit,
  output logic                           match_valid,
  input  logic                           match_ready,
  output logic [RECORD_BITS-1:0]         match_data,
  input  logic                           scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  localparam int CHUNK_BITS  = DATA_BITS + TAG_BITS;
  localparam int STREAM_BITS = RECORD_BITS - 3;      // record without the sequence number
  localparam int LANES       = CREDIT_BITS / LANE_BITS;

  // RESET PIPELINE
  logic               rst_ingress_n;
  logic [COLUMNS-1:0] column_rst_n;                   // tap, stations and engines of a column

  // CHUNK SPINE
  logic                  spine_valid;
  logic [DATA_BITS-1:0]  spine_data;
  logic [TAG_BITS-1:0]   spine_tag;
  logic [ENGINES-1:0]    deliver;
  logic                  pass1_valid;
  logic [CHUNK_BITS-1:0] pass1_bus;
  logic                  pass2_valid;
  logic [CHUNK_BITS-1:0] pass2_bus;
  logic [CHUNK_BITS-1:0] egress_bus;

  // ENGINE PORTS
  logic [ENGINES-1:0]                         chunk_valid;
  logic [COLUMNS-1:0]                         chunk_write;
  logic [COLUMNS-1:0]                         chunk_first;
  logic [COLUMNS-1:0][CONTEXT_BITS-1:0]       chunk_context;
  logic [COLUMNS-1:0][15:0]                   chunk_flow;
  logic [COLUMNS-1:0][15:0]                   chunk_offset;
  logic [COLUMNS-1:0][3:0]                    chunk_last;
  logic [COLUMNS-1:0][DATA_BITS-1:0]          chunk_data;
  logic [ENGINES-1:0]                         engine_match_valid;
  logic [ENGINES-1:0]                         engine_match_ready;
  logic [ENGINES-1:0][ENGINE_RECORD_BITS-1:0] engine_match_data;
  logic [ENGINES-1:0]                         engine_credit_valid;
  logic [ENGINES-1:0]                         engine_credit_ready;
  logic [ENGINES-1:0][CONTEXT_BITS-1:0]       engine_credit_context;

  // MATCH AND CREDIT CHAINS
  logic [COLUMNS:0]                  stream_valid;            // stream j enters station j
  logic [COLUMNS:0]                  stream_ready;
  logic [COLUMNS:0][STREAM_BITS-1:0] stream_data;
  logic                              unused_stream_ready;     // station 0 has no west source
  logic [COLUMNS:0][LANE_BITS-1:0]   credit_lane;             // lane j leaves collector j
  logic [CREDIT_BITS-1:0]            forward_east;
  logic [CREDIT_BITS-1:0]            forward_middle;
  logic [CREDIT_BITS-1:0]            west_lanes;              // own lane joined to the forwarded ones
  logic [2:0]                        match_sequence;          // records taken on the match port, modulo 8

  // INGRESS
  dfa_reset_stage u_reset_ingress (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_ingress_n)
  );

  dfa_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_ingress_n),
    .cluster_id  (cluster_id),
    .west_valid  (west_valid),
    .west_data   (west_data),
    .west_tag    (west_tag),
    .spine_valid (spine_valid),
    .spine_data  (spine_data),
    .spine_tag   (spine_tag),
    .deliver     (deliver)
  );

  // COLUMN STATIONS
  // A column's reset register is the second reset stage, so its engines take
  // their first chunk at the edge where the first chunk from the west port
  // reaches them. It also resets P1, P2 and the egress register.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    dfa_reset_stage u_reset (
      .clk       (clk),
      .rst_n_in  (rst_ingress_n),
      .rst_n_out (column_rst_n[column])
    );

    dfa_column_tap u_tap (
      .clk               (clk),
      .rst_n             (column_rst_n[column]),
      .scan_en           (scan_en),
      .spine_data        (spine_data),
      .spine_tag         (spine_tag),
      .deliver_south     (deliver[column]),
      .deliver_north     (deliver[column+COLUMNS]),
      .chunk_valid_south (chunk_valid[column]),
      .chunk_valid_north (chunk_valid[column+COLUMNS]),
      .chunk_write       (chunk_write[column]),
      .chunk_first       (chunk_first[column]),
      .chunk_context     (chunk_context[column]),
      .chunk_flow        (chunk_flow[column]),
      .chunk_offset      (chunk_offset[column]),
      .chunk_last        (chunk_last[column]),
      .chunk_data        (chunk_data[column])
    );

    dfa_match_station #(
      .COLUMN (column)
    ) u_match (
      .clk         (clk),
      .rst_n       (column_rst_n[column]),
      .scan_en     (scan_en),
      .cluster_id  (cluster_id),
      .south_valid (engine_match_valid[column]),
      .south_ready (engine_match_ready[column]),
      .south_data  (engine_match_data[column]),
      .north_valid (engine_match_valid[column+COLUMNS]),
      .north_ready (engine_match_ready[column+COLUMNS]),
      .north_data  (engine_match_data[column+COLUMNS]),
      .west_valid  (stream_valid[column]),
      .west_ready  (stream_ready[column]),
      .west_data   (stream_data[column]),
      .out_valid   (stream_valid[column+1]),
      .out_ready   (stream_ready[column+1]),
      .out_data    (stream_data[column+1])
    );

    dfa_credit_collector #(
      .COLUMN (column)
    ) u_credit (
      .clk           (clk),
      .rst_n         (column_rst_n[column]),
      .south_valid   (engine_credit_valid[column]),
      .south_ready   (engine_credit_ready[column]),
      .south_context (engine_credit_context[column]),
      .north_valid   (engine_credit_valid[column+COLUMNS]),
      .north_ready   (engine_credit_ready[column+COLUMNS]),
      .north_context (engine_credit_context[column+COLUMNS]),
      .east_lane     (credit_lane[column+1]),
      .lane          (credit_lane[column])
    );
  end

  // PASS-THROUGH
  dfa_pass_station u_pass1 (
    .clk       (clk),
    .rst_n     (column_rst_n[COLUMNS-1]),
    .scan_en   (scan_en),
    .in_valid  (spine_valid),
    .in_bus    ({spine_tag, spine_data}),
    .out_valid (pass1_valid),
    .out_bus   (pass1_bus)
  );

  dfa_pass_station u_pass2 (
    .clk       (clk),
    .rst_n     (column_rst_n[COLUMNS-1]),
    .scan_en   (scan_en),
    .in_valid  (pass1_valid),
    .in_bus    (pass1_bus),
    .out_valid (pass2_valid),
    .out_bus   (pass2_bus)
  );

  dfa_pass_station u_egress (
    .clk       (clk),
    .rst_n     (column_rst_n[COLUMNS-1]),
    .scan_en   (scan_en),
    .in_valid  (pass2_valid),
    .in_bus    (pass2_bus),
    .out_valid (east_valid),
    .out_bus   (egress_bus)
  );

  assign east_tag  = egress_bus[CHUNK_BITS-1:DATA_BITS];
  assign east_data = egress_bus[DATA_BITS-1:0];

  // MATCH CHAIN ENDS
  assign stream_valid[0]       = 1'b0;
  assign stream_data[0]        = '0;
  assign unused_stream_ready   = stream_ready[0];
  assign match_valid           = stream_valid[COLUMNS];
  assign stream_ready[COLUMNS] = match_ready;
  assign match_data            = {stream_data[COLUMNS][STREAM_BITS-1:STREAM_BITS-2], match_sequence, stream_data[COLUMNS][STREAM_BITS-3:0]};

  // MATCH SEQUENCE NUMBER
  // The count shares M3's reset stage, so it clears at the same edge as M3's
  // FIFO and the first record that M3 offers after reset carries 0.
  always_ff @(posedge clk) begin
    if (!column_rst_n[COLUMNS-1])
      match_sequence <= '0;
    else if (match_valid && match_ready)
      match_sequence <= match_sequence + 1'b1;
  end

  // CREDIT RETURN
  assign credit_lane[COLUMNS] = '0;

  // The east register takes the lanes from the first rising edge out of
  // reset, so it runs on the ingress reset and not on a column's.
  dfa_credit_forward u_credit_forward_east (
    .clk       (clk),
    .rst_n     (rst_ingress_n),
    .lanes_in  (east_credit),
    .lanes_out (forward_east)
  );

  dfa_credit_forward u_credit_forward_middle (
    .clk       (clk),
    .rst_n     (column_rst_n[1]),
    .lanes_in  (forward_east),
    .lanes_out (forward_middle)
  );

  // The own lane joins ahead of the last register, so west_credit comes
  // straight from registers.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (cluster_id == 2'(lane))
        west_lanes[LANE_BITS*lane +: LANE_BITS] = credit_lane[0];
      else
        west_lanes[LANE_BITS*lane +: LANE_BITS] = forward_middle[LANE_BITS*lane +: LANE_BITS];
    end
  end

  dfa_credit_forward u_credit_forward_west (
    .clk       (clk),
    .rst_n     (column_rst_n[0]),
    .lanes_in  (west_lanes),
    .lanes_out (west_credit)
  );

  // ENGINES
  dfa_engine u_engine0 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .chunk_valid    (chunk_valid[0]),
    .chunk_write    (chunk_write[0]),
    .chunk_first    (chunk_first[0]),
    .chunk_context  (chunk_context[0]),
    .chunk_flow     (chunk_flow[0]),
    .chunk_offset   (chunk_offset[0]),
    .chunk_last     (chunk_last[0]),
    .chunk_data     (chunk_data[0]),
    .match_valid    (engine_match_valid[0]),
    .match_ready    (engine_match_ready[0]),
    .match_data     (engine_match_data[0]),
    .credit_valid   (engine_credit_valid[0]),
    .credit_ready   (engine_credit_ready[0]),
    .credit_context (engine_credit_context[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );

  dfa_engine u_engine1 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .chunk_valid    (chunk_valid[1]),
    .chunk_write    (chunk_write[1]),
    .chunk_first    (chunk_first[1]),
    .chunk_context  (chunk_context[1]),
    .chunk_flow     (chunk_flow[1]),
    .chunk_offset   (chunk_offset[1]),
    .chunk_last     (chunk_last[1]),
    .chunk_data     (chunk_data[1]),
    .match_valid    (engine_match_valid[1]),
    .match_ready    (engine_match_ready[1]),
    .match_data     (engine_match_data[1]),
    .credit_valid   (engine_credit_valid[1]),
    .credit_ready   (engine_credit_ready[1]),
    .credit_context (engine_credit_context[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1])
  );

  dfa_engine u_engine2 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .chunk_valid    (chunk_valid[2]),
    .chunk_write    (chunk_write[2]),
    .chunk_first    (chunk_first[2]),
    .chunk_context  (chunk_context[2]),
    .chunk_flow     (chunk_flow[2]),
    .chunk_offset   (chunk_offset[2]),
    .chunk_last     (chunk_last[2]),
    .chunk_data     (chunk_data[2]),
    .match_valid    (engine_match_valid[2]),
    .match_ready    (engine_match_ready[2]),
    .match_data     (engine_match_data[2]),
    .credit_valid   (engine_credit_valid[2]),
    .credit_ready   (engine_credit_ready[2]),
    .credit_context (engine_credit_context[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2])
  );

  dfa_engine u_engine3 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .chunk_valid    (chunk_valid[3]),
    .chunk_write    (chunk_write[3]),
    .chunk_first    (chunk_first[3]),
    .chunk_context  (chunk_context[3]),
    .chunk_flow     (chunk_flow[3]),
    .chunk_offset   (chunk_offset[3]),
    .chunk_last     (chunk_last[3]),
    .chunk_data     (chunk_data[3]),
    .match_valid    (engine_match_valid[3]),
    .match_ready    (engine_match_ready[3]),
    .match_data     (engine_match_data[3]),
    .credit_valid   (engine_credit_valid[3]),
    .credit_ready   (engine_credit_ready[3]),
    .credit_context (engine_credit_context[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3])
  );

  dfa_engine u_engine4 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .chunk_valid    (chunk_valid[4]),
    .chunk_write    (chunk_write[0]),
    .chunk_first    (chunk_first[0]),
    .chunk_context  (chunk_context[0]),
    .chunk_flow     (chunk_flow[0]),
    .chunk_offset   (chunk_offset[0]),
    .chunk_last     (chunk_last[0]),
    .chunk_data     (chunk_data[0]),
    .match_valid    (engine_match_valid[4]),
    .match_ready    (engine_match_ready[4]),
    .match_data     (engine_match_data[4]),
    .credit_valid   (engine_credit_valid[4]),
    .credit_ready   (engine_credit_ready[4]),
    .credit_context (engine_credit_context[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4])
  );

  dfa_engine u_engine5 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .chunk_valid    (chunk_valid[5]),
    .chunk_write    (chunk_write[1]),
    .chunk_first    (chunk_first[1]),
    .chunk_context  (chunk_context[1]),
    .chunk_flow     (chunk_flow[1]),
    .chunk_offset   (chunk_offset[1]),
    .chunk_last     (chunk_last[1]),
    .chunk_data     (chunk_data[1]),
    .match_valid    (engine_match_valid[5]),
    .match_ready    (engine_match_ready[5]),
    .match_data     (engine_match_data[5]),
    .credit_valid   (engine_credit_valid[5]),
    .credit_ready   (engine_credit_ready[5]),
    .credit_context (engine_credit_context[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (scan_out[5])
  );

  dfa_engine u_engine6 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .chunk_valid    (chunk_valid[6]),
    .chunk_write    (chunk_write[2]),
    .chunk_first    (chunk_first[2]),
    .chunk_context  (chunk_context[2]),
    .chunk_flow     (chunk_flow[2]),
    .chunk_offset   (chunk_offset[2]),
    .chunk_last     (chunk_last[2]),
    .chunk_data     (chunk_data[2]),
    .match_valid    (engine_match_valid[6]),
    .match_ready    (engine_match_ready[6]),
    .match_data     (engine_match_data[6]),
    .credit_valid   (engine_credit_valid[6]),
    .credit_ready   (engine_credit_ready[6]),
    .credit_context (engine_credit_context[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .scan_out       (scan_out[6])
  );

  dfa_engine u_engine7 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .chunk_valid    (chunk_valid[7]),
    .chunk_write    (chunk_write[3]),
    .chunk_first    (chunk_first[3]),
    .chunk_context  (chunk_context[3]),
    .chunk_flow     (chunk_flow[3]),
    .chunk_offset   (chunk_offset[3]),
    .chunk_last     (chunk_last[3]),
    .chunk_data     (chunk_data[3]),
    .match_valid    (engine_match_valid[7]),
    .match_ready    (engine_match_ready[7]),
    .match_data     (engine_match_data[7]),
    .credit_valid   (engine_credit_valid[7]),
    .credit_ready   (engine_credit_ready[7]),
    .credit_context (engine_credit_context[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .scan_out       (scan_out[7])
  );

endmodule
