module ddf_slice_pair_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [1:0] pushes,
  input  logic [WIDTH-1:0] first_data,
  input  logic [WIDTH-1:0] second_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [COUNT_BITS-1:0] count
);

  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] third_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  assign second_pointer = (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
  assign third_pointer = (second_pointer == LAST) ? '0 : second_pointer + 1'b1;

  // a pop may take the word written in its own cycle, when the queue was empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      case (pushes)
        2'd1: write_pointer <= second_pointer;
        2'd2: write_pointer <= third_pointer;
        default: write_pointer <= write_pointer;
      endcase
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(pushes) - COUNT_BITS'(pop);
    end
  end

  // storage
  // The two entries at the write pointer load every cycle while they are free, so that the
  // gate enables and the data selects come from registers and not from the late pushes.
  for (genvar k = 0; k < DEPTH; k++) begin : entry
    logic first;
    logic second;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    assign first = (write_pointer == POINTER_BITS'(k)) && (count != COUNT_BITS'(DEPTH));
    assign second = (second_pointer == POINTER_BITS'(k)) && (count < COUNT_BITS'(DEPTH - 1));

    ddf_clock_gate u_gate (
      .clk(clk),
      .enable(first | second),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= first ? first_data : second_data;
    end

    assign storage[k] = value;
  end

  // head through a one-hot read select, so no decoder sits in front of the wide multiplexer
  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | ({WIDTH{read_select[k]}} & storage[k]);
    end
  end

endmodule
