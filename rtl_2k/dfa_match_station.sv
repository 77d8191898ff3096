// Match merger station: two engines and the west stream into a two-entry FIFO.
module dfa_match_station
  import dfa_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    cluster_id,
  input  logic                          south_valid,
  output logic                          south_ready,
  input  logic [ENGINE_RECORD_BITS-1:0] south_data,
  input  logic                          north_valid,
  output logic                          north_ready,
  input  logic [ENGINE_RECORD_BITS-1:0] north_data,
  input  logic                          west_valid,
  output logic                          west_ready,
  input  logic [RECORD_BITS-4:0]        west_data,
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [RECORD_BITS-4:0]        out_data
);

  // The stream between stations leaves out bits 61:59, which the top fills
  // with the sequence number, so a station record is {kind, cluster, engine,
  // engine record bits 53:0}.
  localparam int STREAM_BITS  = RECORD_BITS - 3;
  localparam int TURNS        = 2 * COLUMN + 2;
  localparam int POINTER_BITS = $clog2(TURNS);
  localparam int DISTANCE_BITS = $clog2(TURNS + 1);
  localparam int NORTH_TURN   = COLUMN + 1;

  typedef enum logic [1:0] {
    SOURCE_SOUTH,
    SOURCE_NORTH,
    SOURCE_WEST
  } source_t;

  logic [POINTER_BITS-1:0] pointer;        // turn that starts the next search
  logic [DISTANCE_BITS-1:0] south_distance; // turns from the pointer to each source's next turn
  logic [DISTANCE_BITS-1:0] north_distance;
  logic [DISTANCE_BITS-1:0] west_distance;
  logic                    south_blocked;
  logic                    north_blocked;
  logic                    west_blocked;
  logic                    south_granted;
  logic                    north_granted;
  logic                    west_granted;
  logic                    space;
  logic [POINTER_BITS-1:0] following_turn;
  logic                    push;
  logic                    pop;
  logic [STREAM_BITS-1:0]  push_data;
  logic                    head_valid;
  logic                    tail_valid;
  logic [STREAM_BITS-1:0]  tail_data;
  logic                    load_head;
  logic                    load_tail;
  logic                    head_clk;
  logic                    tail_clk;

  function automatic source_t turn_source(int turn);
    if (turn == 0)
      return SOURCE_SOUTH;
    if (turn == NORTH_TURN)
      return SOURCE_NORTH;
    return SOURCE_WEST;
  endfunction

  // Turns from a start turn to the next turn of a source. A source that has no
  // turn (the west stream of station 0) gets the whole cycle.
  function automatic int distance_to(int start, source_t source);
    for (int offset = 0; offset < TURNS; offset++) begin
      if (turn_source((start + offset) % TURNS) == source)
        return offset;
    end
    return TURNS;
  endfunction

  // WEIGHTED ROUND ROBIN
  // Turn 0 is the south engine and turn COLUMN+1 the north engine. The west
  // stream takes the other 2*COLUMN turns, which spreads its records out. The
  // order of the three sources follows from the pointer register alone, so a
  // source's ready needs only the other sources' valids after it.
  always_comb begin
    south_distance = '0;
    north_distance = '0;
    west_distance = '0;
    for (int start = 0; start < TURNS; start++) begin
      if (pointer == POINTER_BITS'(start)) begin
        south_distance = DISTANCE_BITS'(distance_to(start, SOURCE_SOUTH));
        north_distance = DISTANCE_BITS'(distance_to(start, SOURCE_NORTH));
        west_distance = DISTANCE_BITS'(distance_to(start, SOURCE_WEST));
      end
    end
  end

  assign south_blocked = (north_valid && north_distance < south_distance) || (west_valid && west_distance < south_distance);
  assign north_blocked = (south_valid && south_distance < north_distance) || (west_valid && west_distance < north_distance);
  assign west_blocked  = (south_valid && south_distance < west_distance) || (north_valid && north_distance < west_distance);

  assign space         = rst_n && !(head_valid && tail_valid);
  assign south_ready   = space && !south_blocked;
  assign north_ready   = space && !north_blocked;
  assign west_ready    = space && !west_blocked;
  assign south_granted = south_valid && !south_blocked;
  assign north_granted = north_valid && !north_blocked;
  assign west_granted  = west_valid && !west_blocked;
  assign push          = space && (south_granted || north_granted || west_granted);

  // The next search starts at the turn after the one that was served.
  always_comb begin
    following_turn = pointer;
    if (south_granted)
      following_turn = POINTER_BITS'((int'(pointer) + int'(south_distance) + 1) % TURNS);
    else if (north_granted)
      following_turn = POINTER_BITS'((int'(pointer) + int'(north_distance) + 1) % TURNS);
    else if (west_granted)
      following_turn = POINTER_BITS'((int'(pointer) + int'(west_distance) + 1) % TURNS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= '0;
    else if (push)
      pointer <= following_turn;
  end

  // RECORD WIDENING
  always_comb begin
    if (south_granted)
      push_data = {south_data[REC_KIND_HI:REC_KIND_LO], cluster_id, 3'(COLUMN), south_data[REC_KIND_LO-1:0]};
    else if (north_granted)
      push_data = {north_data[REC_KIND_HI:REC_KIND_LO], cluster_id, 3'(COLUMN + COLUMNS), north_data[REC_KIND_LO-1:0]};
    else
      push_data = west_data;
  end

  // TWO-ENTRY FIFO
  // The head drives the output. Ready depends on the fill level alone, so
  // out_ready reaches only the FIFO's registers.
  assign pop       = head_valid && out_ready;
  assign load_head = (push && (!head_valid || (pop && !tail_valid))) || (pop && tail_valid);
  assign load_tail = push && head_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push || tail_valid || (head_valid && !pop);
      tail_valid <= load_tail || (tail_valid && !pop);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (load_tail || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= tail_valid ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

  assign out_valid = head_valid;

endmodule
