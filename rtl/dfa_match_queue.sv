// Ten-entry match queue, output register included.
module dfa_match_queue
  import dfa_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          write_valid,
  input  logic [ENGINE_RECORD_BITS-1:0] write_data,
  output logic [3:0]                    occupancy,

  output logic                          match_valid,
  input  logic                          match_ready,
  output logic [ENGINE_RECORD_BITS-1:0] match_data
);

  localparam int FIFO_DEPTH = QUEUE_DEPTH - 1;

  logic [3:0] count;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [ENGINE_RECORD_BITS-1:0] entry [FIFO_DEPTH];

  logic [ENGINE_RECORD_BITS-1:0] head_record;
  logic output_free;
  logic fifo_empty;
  logic load_from_fifo;
  logic load_from_write;
  logic push;

  assign output_free = !match_valid || match_ready;
  assign fifo_empty = (count == '0);
  assign load_from_fifo = output_free && !fifo_empty;
  assign load_from_write = output_free && fifo_empty && write_valid;
  assign push = write_valid && !load_from_write;
  assign occupancy = count + {3'b000, match_valid};

  always_comb begin
    head_record = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        head_record = entry[i];
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic                          entry_clk;
    logic [ENGINE_RECORD_BITS-1:0] record;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_pointer == 4'(i))) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= write_data;
    end

    assign entry[i] = record;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load_from_fifo) begin
        read_pointer <= (read_pointer == 4'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {3'b000, push} - {3'b000, load_from_fifo};
    end
  end

  // OUTPUT REGISTER
  // The next record is chosen without match_ready, so the ready input only
  // gates the load.
  logic [ENGINE_RECORD_BITS-1:0] next_record;
  logic                          next_valid;

  assign next_record = fifo_empty ? write_data : head_record;
  assign next_valid = !fifo_empty || write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else if (output_free) begin
      match_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_data <= '0;
    end else if (output_free && next_valid) begin
      match_data <= next_record;
    end
  end

  // CHECKS
  // The reservation leaves room for every record, so the queue never
  // overflows and never drops a write.
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(write_valid && (occupancy == 4'(QUEUE_DEPTH)) && !match_ready));

  no_lost_record: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(push && (count == 4'(FIFO_DEPTH)) && !load_from_fifo));

endmodule
