// Idle cluster for power: tables loaded, a few chunks scanned, then a long stretch with no chunk.
`timescale 1ns/1ps
module power_idle_tb #(
  parameter int DRAIN_LIMIT = 2000        // cycles for every credit and record to come back
);
  import dfa_pkg::*;

  localparam logic [1:0] CLUSTER = 2'd0;
  localparam int CHUNK_CONTEXTS = 2;       // chunks per engine, one per context
  localparam int MATCH_BYTES = 3;          // accepting bytes per chunk
  localparam logic [7:0] MATCH_BYTE = 8'h61;
  localparam int SETTLE_EDGES = 32;        // from the last credit or match to the window
  localparam int WINDOW_EDGES = 2000;

  // CLOCK
  logic clk = 1'b0;
  real  period_ns = 1.111;
  real  high_ns;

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
  logic                           west_valid = 1'b0;
  logic [DATA_BITS-1:0]           west_data = '0;
  logic [TAG_BITS-1:0]            west_tag = '0;
  logic [CREDIT_BITS-1:0]         west_credit;
  logic                           east_valid;
  logic [DATA_BITS-1:0]           east_data;
  logic [TAG_BITS-1:0]            east_tag;
  logic                           match_valid;
  logic [RECORD_BITS-1:0]         match_data;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  dfa_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cluster_id  (CLUSTER),
    .west_valid  (west_valid),
    .west_data   (west_data),
    .west_tag    (west_tag),
    .west_credit (west_credit),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .east_tag    (east_tag),
    .east_credit ('0),
    .match_valid (match_valid),
    .match_ready (1'b1),
    .match_data  (match_data),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // TABLES
  // A single state. Bytes up to 0x60 stay in state 0, 0x61 accepts into state 0, and
  // bytes above it take the default, state 0 without accept.
  function automatic logic [DATA_BITS-1:0] pointer_word();
    logic [DATA_BITS-1:0] word = '0;
    word[PTR_LENGTH_LO +: 8] = 8'd2;
    return word;
  endfunction

  function automatic logic [SLOT_BITS-1:0] range_slot(logic [7:0] upper, bit accept);
    logic [SLOT_BITS-1:0] slot = '0;
    slot[SLOT_UPPER_LO +: 8] = upper;
    slot[SLOT_ACCEPT] = accept;
    return slot;
  endfunction

  function automatic logic [TAG_BITS-1:0] table_tag(int engine, logic [1:0] table_number);
    logic [TAG_BITS-1:0] tag = '0;
    tag[TAG_WRITE] = 1'b1;
    tag[TAG_CLUSTER_HI:TAG_CLUSTER_LO] = CLUSTER;
    tag[TAG_ENGINE_HI:TAG_ENGINE_LO] = 3'(engine);
    tag[TAG_TABLE_HI:TAG_TABLE_LO] = table_number;
    return tag;
  endfunction

  // CHUNKS
  function automatic logic [TAG_BITS-1:0] chunk_tag(int engine, int context_number);
    logic [TAG_BITS-1:0] tag = '0;
    tag[TAG_FIRST] = 1'b1;
    tag[TAG_CLUSTER_HI:TAG_CLUSTER_LO] = CLUSTER;
    tag[TAG_ENGINE_HI:TAG_ENGINE_LO] = 3'(engine);
    tag[TAG_CONTEXT_HI:TAG_CONTEXT_LO] = 4'(context_number);
    tag[TAG_FLOW_HI:TAG_FLOW_LO] = 16'(16 * engine + context_number + 1);
    tag[TAG_LASTBYTE_HI:TAG_LASTBYTE_LO] = 4'd15;
    return tag;
  endfunction

  function automatic logic [DATA_BITS-1:0] chunk_data(int engine, int context_number);
    logic [DATA_BITS-1:0] data;
    for (int i = 0; i < DATA_BITS / 8; i++)
      data[8 * i +: 8] = 8'h20 + 8'((7 * i + 3 * engine + context_number) % 64);
    for (int i = 0; i < MATCH_BYTES; i++)
      data[8 * (5 * i + engine % 3) +: 8] = MATCH_BYTE;
    return data;
  endfunction

  task automatic send(logic [DATA_BITS-1:0] data, logic [TAG_BITS-1:0] tag);
    @(negedge clk);
    west_valid = 1'b1;
    west_data = data;
    west_tag = tag;
    @(negedge clk);
    west_valid = 1'b0;
    west_data = '0;
    west_tag = '0;
  endtask

  // PORT COUNTS
  int unsigned edge_count = 0;
  int credits = 0;
  int records = 0;
  int last_return = 0;
  bit in_window = 1'b0;
  int window_events = 0;
  int failures = 0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && west_credit[LANE_BITS * CLUSTER + LANE_BITS - 1] === 1'b1) begin
      credits++;
      last_return = edge_count;
    end
    if (rst_n && match_valid === 1'b1) begin
      records++;
      last_return = edge_count;
    end
    if (in_window && (west_valid !== 1'b0 || match_valid !== 1'b0 || east_valid !== 1'b0
        || west_credit[LANE_BITS * CLUSTER + LANE_BITS - 1] !== 1'b0))
      window_events++;
  end

  // RUN
  initial begin
    string vcd;
    real window_begin;
    int expected_credits = ENGINES * CHUNK_CONTEXTS;
    int expected_records = ENGINES * CHUNK_CONTEXTS * MATCH_BYTES;

    if (!$value$plusargs("vcd=%s", vcd))
      vcd = "power_idle.vcd";
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int engine = 0; engine < ENGINES; engine++) begin
      send(pointer_word(), table_tag(engine, TABLE_POINTER));
`ifdef POINTER_HALVES
      // The 2K engine stages the low half and writes the word with its high half.
      send('0, table_tag(engine, TABLE_POINTER) | (TAG_BITS'(1) << TAG_HALF));
`endif
      send({range_slot(MATCH_BYTE, 1'b1), range_slot(MATCH_BYTE - 8'd1, 1'b0)}, table_tag(engine, TABLE_EVEN));
      send('0, table_tag(engine, TABLE_ODD));
    end
    repeat (16) @(posedge clk);

    for (int context_number = 0; context_number < CHUNK_CONTEXTS; context_number++)
      for (int engine = 0; engine < ENGINES; engine++)
        send(chunk_data(engine, context_number), chunk_tag(engine, context_number));

    // DRAIN
    for (int waited = 0; waited < DRAIN_LIMIT; waited++) begin
      if (credits == expected_credits && records == expected_records)
        break;
      @(posedge clk);
    end
    if (credits != expected_credits || records != expected_records) begin
      $display("POWER IDLE FAIL %0d of %0d credits and %0d of %0d match records after %0d cycles", credits,
               expected_credits, records, expected_records, DRAIN_LIMIT);
      failures++;
    end
    $display("POWER IDLE %0d credits and %0d match records, the last at edge %0d", credits, records, last_return);

    // WINDOW
    // The dump starts a few edges ahead, and the window runs between falling edges so that
    // it holds exactly WINDOW_EDGES rising and falling clock edges.
    repeat (SETTLE_EDGES - 8) @(posedge clk);
    $dumpfile(vcd);
    $dumpvars(1, dut);
    $dumpvars(1, dut.u_engine0);
    $dumpvars(1, dut.u_engine1);
    $dumpvars(1, dut.u_engine2);
    $dumpvars(1, dut.u_engine3);
    $dumpvars(1, dut.u_engine4);
    $dumpvars(1, dut.u_engine5);
    $dumpvars(1, dut.u_engine6);
    $dumpvars(1, dut.u_engine7);
    repeat (8) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    window_begin = $realtime;
    in_window = 1'b1;
    repeat (WINDOW_EDGES) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    in_window = 1'b0;
    $display("POWER WINDOW %.4f %.4f ns, period %.4f ns, %0d cycles from edge %0d", window_begin, $realtime,
             period_ns, WINDOW_EDGES, edge_count - WINDOW_EDGES);
    if (window_events != 0) begin
      $display("POWER IDLE FAIL %0d edges in the window saw a chunk, credit or match", window_events);
      failures++;
    end
    $dumpflush;
    @(posedge clk);
    if (failures == 0)
      $display("POWER IDLE PASS");
    else
      $error("POWER IDLE FAIL");
    $finish;
  end
endmodule
