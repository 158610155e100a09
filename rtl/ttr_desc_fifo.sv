// Descriptor queue. The head register drives desc_valid and desc_data
// directly and counts as one of the 16 entries, with 15 more entries of
// storage behind it. A descriptor goes straight into an empty head, so
// desc_valid rises the cycle after the descriptor arrives. One that arrives
// while the head is being taken waits one cycle in the storage.
module ttr_desc_fifo (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic in_valid_ahead,
  input  logic [127:0] in_data,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [127:0] desc_data,
  output logic desc_pop
);

  localparam int STORAGE_DEPTH = 15;
  localparam logic [3:0] LAST_ENTRY = 4'(STORAGE_DEPTH - 1);

  logic gated_clk;
  logic head_valid;
  logic [3:0] stored_count;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic storage_empty;

  assign storage_empty = stored_count == 4'd0;

  // section clock gate
  ttr_clock_gate u_clock_gate (
    .clk(clk),
    .rst(rst),
    .enable_next(in_valid_ahead | in_valid | ~storage_empty),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // head and storage moves
  logic head_free;
  logic head_from_storage;
  logic head_from_input;
  logic storage_write;

  assign desc_valid = head_valid & ~rst;
  assign desc_pop = desc_valid & desc_ready;
  assign head_free = ~head_valid | desc_pop;
  assign head_from_storage = head_free & ~storage_empty;
  // A descriptor goes straight to the head only when the head is already
  // empty, never on a pop in the same cycle, so that desc_ready steers only
  // the head and the read side and never the write enables of the storage.
  assign head_from_input = ~head_valid & storage_empty & in_valid;
  assign storage_write = in_valid & ~head_from_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      stored_count <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (head_free) begin
        head_valid <= ~storage_empty | head_from_input;
      end
      stored_count <= stored_count + {3'd0, storage_write} - {3'd0, head_from_storage};
      if (storage_write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
      end
      if (head_from_storage) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
      end
    end
  end

  // data
  logic [STORAGE_DEPTH-1:0][127:0] storage;
  logic [127:0] head_data;
  logic [127:0] storage_head;
  logic [127:0] head_hold;

  // Both next head values are ready before desc_ready arrives, late in the
  // cycle, so it only drives the final 2:1 select in u_head_select. On a pop
  // the head takes the oldest stored entry (or becomes empty); otherwise a
  // full head holds and an empty one fills from storage or the input.
  assign storage_head = storage[read_pointer];

  always_comb begin
    head_hold = head_data;
    if (!head_valid) begin
      head_hold = storage_empty ? in_data : storage_head;
    end
  end

  // next head when desc_ready is high
  logic [127:0] head_popped;
  logic [127:0] head_next;

  assign head_popped = desc_valid ? storage_head : head_hold;

  ttr_head_select u_head_select (
    .select(desc_ready),
    .when_high(head_popped),
    .when_low(head_hold),
    .result(head_next)
  );

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < STORAGE_DEPTH; i++) begin
      if (storage_write && write_pointer == 4'(i)) begin
        storage[i] <= in_data;
      end
    end
    head_data <= head_next;
  end

  assign desc_data = head_data;

  // The front's credit count keeps the queue from overfilling.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(storage_write && stored_count == 4'(STORAGE_DEPTH)));
    end
  end

endmodule
