module ddf_top_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic full
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0][WIDTH-1:0] selected_entry;

  assign head_valid = |(occupied & read_pointer);
  assign full = |(occupied & write_pointer);

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      occupied <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      occupied <= (occupied & ~(read_pointer & {DEPTH{pop}})) | (write_pointer & {DEPTH{push}});
    end
  end

  // storage
  // the free entry at the write pointer loads every cycle, so that its gate enable comes from
  // the pointer and occupancy flops and not from the late push. that entry is never read, because
  // every user of head_data qualifies it by head_valid, and a push never meets a full queue.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    ddf_clock_gate u_gate (
      .clk(clk),
      .enable(write_pointer[entry] & !occupied[entry]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign selected_entry[entry] = read_pointer[entry] ? data : '0;
  end

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | selected_entry[entry];
    end
  end

endmodule
