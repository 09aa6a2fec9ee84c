module ddf_top_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  // 1: head_valid and head_data come straight from flops, loaded a cycle ahead
  parameter bit HEAD_REGISTER = 0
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
  logic [DEPTH-1:0] read_pointer_next;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;

  assign full = |(occupied & write_pointer);
  assign read_pointer_next = pop ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;
  assign occupied_next = (occupied & ~(read_pointer & {DEPTH{pop}})) | (write_pointer & {DEPTH{push}});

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
      read_pointer <= read_pointer_next;
      occupied <= occupied_next;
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

    assign entry_data[entry] = data;
  end

  if (HEAD_REGISTER) begin : gen_head_register
    // head register
    // the word at the next cycle's read pointer, loaded a cycle ahead, so that a reader's logic
    // starts at flops and not behind the read pointer's multiplexer. After a pop that word is the
    // following entry if it is occupied, else the entry at the write pointer, which loads the
    // push data in the same cycle. Without a pop the head keeps its word while its entry is
    // occupied, and takes the push data while the queue is empty. pop selects last.
    logic [DEPTH-1:0] following_pointer;
    logic [WIDTH-1:0] following;
    logic following_occupied;
    logic head_occupied;
    logic valid_q;
    logic [WIDTH-1:0] data_q;

    assign following_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    assign following_occupied = |(occupied & following_pointer);
    assign head_occupied = |(occupied & read_pointer);

    always_comb begin
      following = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        following = following | (following_pointer[entry] ? entry_data[entry] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= |(occupied_next & read_pointer_next);
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        data_q <= following_occupied ? following : push_data;
      end else if (!head_occupied) begin
        data_q <= push_data;
      end
    end

    assign head_valid = valid_q;
    assign head_data = data_q;
  end else begin : gen_head_select
    assign head_valid = |(occupied & read_pointer);

    always_comb begin
      head_data = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        head_data = head_data | (read_pointer[entry] ? entry_data[entry] : '0);
      end
    end
  end

endmodule
