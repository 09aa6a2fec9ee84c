module ddf_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit GATED = 1'b0,
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [COUNT_BITS-1:0] count
);

  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      // push and pop arrive late, so they only select between precomputed counts
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  generate
    if (GATED) begin : gated
      // The entry at the write pointer loads every cycle unless the queue is full, so
      // that the gate enable comes from registers and not from the late push. That
      // entry is never read, because the head is used only while the count is nonzero
      // and a push never meets a full queue.
      for (genvar k = 0; k < DEPTH; k++) begin : entry
        logic entry_clk;

        ddf_clock_gate u_gate (
          .clk(clk),
          .enable((write_pointer == POINTER_BITS'(k)) && (count != COUNT_BITS'(DEPTH))),
          .test_mode(test_mode),
          .gated_clk(entry_clk)
        );

        logic [WIDTH-1:0] value;

        always_ff @(posedge entry_clk) begin
          value <= push_data;
        end

        assign storage[k] = value;
      end
    end else begin : plain
      logic unused_test_mode;

      assign unused_test_mode = test_mode;

      always_ff @(posedge clk) begin
        if (push) begin
          storage[write_pointer] <= push_data;
        end
      end
    end
  endgenerate

  // head through a one-hot read select, so no decoder sits in front of the wide multiplexer
  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | ({WIDTH{read_select[k]}} & storage[k]);
    end
  end

endmodule
