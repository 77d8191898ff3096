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

  // The stream between stations leaves out the reserved bits 61:59, so a
  // station record is {kind, cluster, engine, engine record bits 53:0}.
  localparam int STREAM_BITS  = RECORD_BITS - 3;
  localparam int TURNS        = 2 * COLUMN + 2;
  localparam int POINTER_BITS = $clog2(TURNS);
  localparam int NORTH_TURN   = COLUMN + 1;

  typedef enum logic [1:0] {
    SOURCE_SOUTH,
    SOURCE_NORTH,
    SOURCE_WEST
  } source_t;

  logic [POINTER_BITS-1:0] pointer;        // turn that starts the next search
  logic [POINTER_BITS-1:0] granted_turn;
  logic [POINTER_BITS-1:0] following_turn;
  logic [TURNS-1:0]        turn_valid;
  logic                    found;
  source_t                 granted_source;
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

  // WEIGHTED ROUND ROBIN
  // Turn 0 is the south engine and turn COLUMN+1 the north engine. The west
  // stream takes the other 2*COLUMN turns, which spreads its records out.
  always_comb begin
    for (int turn = 0; turn < TURNS; turn++) begin
      case (turn_source(turn))
        SOURCE_SOUTH: turn_valid[turn] = south_valid;
        SOURCE_NORTH: turn_valid[turn] = north_valid;
        default:      turn_valid[turn] = west_valid;
      endcase
    end
  end

  // The search runs backwards from the pointer, so the last hit is the
  // first valid turn at or after it.
  always_comb begin
    found = 1'b0;
    granted_turn = pointer;
    for (int start = 0; start < TURNS; start++) begin
      if (pointer == POINTER_BITS'(start)) begin
        for (int offset = TURNS - 1; offset >= 0; offset--) begin
          if (turn_valid[(start + offset) % TURNS]) begin
            found = 1'b1;
            granted_turn = POINTER_BITS'((start + offset) % TURNS);
          end
        end
      end
    end
  end

  always_comb begin
    granted_source = SOURCE_WEST;
    for (int turn = 0; turn < TURNS; turn++) begin
      if (granted_turn == POINTER_BITS'(turn))
        granted_source = turn_source(turn);
    end
  end

  assign following_turn = (int'(granted_turn) == TURNS - 1) ? '0 : granted_turn + 1'b1;

  assign push        = rst_n && found && !(head_valid && tail_valid);
  assign south_ready = push && granted_source == SOURCE_SOUTH;
  assign north_ready = push && granted_source == SOURCE_NORTH;
  assign west_ready  = push && granted_source == SOURCE_WEST;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= '0;
    else if (push)
      pointer <= following_turn;
  end

  // RECORD WIDENING
  always_comb begin
    case (granted_source)
      SOURCE_SOUTH: push_data = {south_data[REC_KIND_HI:REC_KIND_LO], cluster_id, 3'(COLUMN), south_data[REC_KIND_LO-1:0]};
      SOURCE_NORTH: push_data = {north_data[REC_KIND_HI:REC_KIND_LO], cluster_id, 3'(COLUMN + COLUMNS), north_data[REC_KIND_LO-1:0]};
      default:      push_data = west_data;
    endcase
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
