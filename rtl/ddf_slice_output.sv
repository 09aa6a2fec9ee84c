module ddf_slice_output
  import ddf_pkg::*;
#(
  parameter int DECISION_DEPTH = 8,
  parameter int FREED_DEPTH = 8,
  localparam int DECISION_COUNT_BITS = $clog2(DECISION_DEPTH + 1),
  localparam int FREED_COUNT_BITS = $clog2(FREED_DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic decide_possible,
  input  logic decide_valid,
  input  logic [1:0] decide_kind,
  input  logic [2:0] decide_flags,
  input  logic [LPA_BITS-1:0] decide_lpa,
  input  logic [PPA_BITS-1:0] decide_ppa,
  input  logic duplicate_valid,
  input  logic [LPA_BITS-1:0] duplicate_lpa,
  input  logic [PPA_BITS-1:0] duplicate_ppa,
  input  logic freed_valid,
  input  logic [PPA_BITS-1:0] freed_pointer,
  output logic [DECISION_COUNT_BITS-1:0] decision_count,
  output logic [FREED_COUNT_BITS-1:0] freed_count,

  input  logic decision_credit,
  input  logic decision_accept,
  output logic [7:0] made_count,
  output logic [7:0] accepted_count,

  output logic dq_valid,
  output logic [LPA_BITS-1:0] dq_lpa,
  output logic [PPA_BITS-1:0] dq_ppa,
  output logic [1:0] dq_kind,
  output logic dq_free_valid,
  output logic [PPA_BITS-1:0] dq_free_ppa,
  output logic [2:0] dq_flags
);

  localparam int DECISION_WIDTH = 2 + 3 + LPA_BITS + PPA_BITS;

  // freed pointers normally ride on decisions, and a free-only decision is sent only when the
  // freed queue is half full or its oldest pointer has waited FREE_WAIT cycles, because at one
  // write a cycle the decision port has no slot to spare
  localparam int FREE_WAIT = 63;

  logic [DECISION_WIDTH-1:0] decision_head;
  logic [DECISION_WIDTH-1:0] first_word;
  logic [DECISION_WIDTH-1:0] compare_word;
  logic [PPA_BITS-1:0] freed_head;
  logic [7:0] freed_stamp;
  logic [7:0] now;
  logic [1:0] decision_pushes;
  logic decision_pop;
  logic freed_push;
  logic freed_pop;

  // a duplicate and a decision of the compare stage can arrive in one cycle, so the queue takes
  // two words a cycle. the duplicate goes first, and the compare stage's word behind it.
  assign compare_word = {decide_kind, decide_flags, decide_lpa, decide_ppa};
  assign first_word = duplicate_valid ? {KIND_DUPLICATE, 3'd0, duplicate_lpa, duplicate_ppa} : compare_word;

  ddf_slice_pair_fifo #(
    .WIDTH(DECISION_WIDTH),
    .DEPTH(DECISION_DEPTH)
  ) u_decisions (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pushes(decision_pushes),
    .first_data(first_word),
    .second_data(compare_word),
    .pop(decision_pop),
    .head(decision_head),
    .count(decision_count)
  );

  // each freed pointer is queued with the cycle of its arrival, so that the age of the oldest is
  // its own and not the time since the queue last moved. The entries are clock gated, so that
  // the late push, which follows the compare stage's count, selects no entry's data (setup,
  // slice-route-15); the head is read only while the count is nonzero, and the issue stage's
  // freed-line check keeps a push from meeting a full queue.
  ddf_slice_fifo #(
    .WIDTH(8 + PPA_BITS),
    .DEPTH(FREED_DEPTH),
    .GATED(1'b1)
  ) u_freed (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(freed_push),
    .push_data({now, freed_pointer}),
    .pop(freed_pop),
    .head({freed_stamp, freed_head}),
    .count(freed_count)
  );

  // selection, each queue bypassed when empty
  logic decision_queued;
  logic freed_queued;
  logic have_decision;
  logic have_free;
  logic [7:0] free_wait;
  logic free_only_allowed;
  logic [3:0] credits;
  logic send;
  logic send_decision;
  logic attach;

  assign decision_queued = (decision_count != '0);
  assign freed_queued = (freed_count != '0);
  assign have_decision = decision_queued | decide_valid | duplicate_valid;
  assign have_free = freed_queued | freed_valid;
  assign free_wait = now - freed_stamp;
  assign free_only_allowed = ~decide_possible & ~duplicate_valid
                           & ((freed_count >= FREED_COUNT_BITS'(FREED_DEPTH / 2))
                              | (freed_queued & (free_wait >= 8'(FREE_WAIT))));

  // a credit is used in the cycle it arrives, so that DQ_CREDITS cover the credit loop at one
  // decision a cycle
  assign send = ((credits != 4'd0) | decision_credit) & (have_decision | (have_free & free_only_allowed));
  assign send_decision = send & have_decision;
  assign attach = send & have_free;

  // every arriving decision is written, and a send pops the head, which is the word written in
  // the same cycle when the queue was empty
  assign decision_pushes = 2'(decide_valid) + 2'(duplicate_valid);
  assign decision_pop = send_decision;
  assign freed_push = freed_valid & ~(attach & ~freed_queued);
  assign freed_pop = attach & freed_queued;

  // decisions of writes made and accepted, which order the verify requests. free-only decisions
  // take no accept pulse, so they are not counted
  // a match is never a decision itself, so the count before its cycle covers every decision ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      now <= '0;
      made_count <= '0;
      accepted_count <= '0;
    end else begin
      credits <= credits + 4'(decision_credit) - 4'(send);
      now <= now + 8'd1;
      made_count <= made_count + 8'(decision_pushes);
      accepted_count <= accepted_count + 8'(decision_accept);
    end
  end

  // decision port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_valid <= 1'b0;
      dq_free_valid <= 1'b0;
    end else begin
      dq_valid <= send;
      dq_free_valid <= attach;
    end
  end

  // the fields are chosen by registered selects only and read as zero where no decision can
  // be, so a free-only decision waits while the compare stage holds an operation that can decide
  always_ff @(posedge clk) begin
    if (decision_queued) begin
      {dq_kind, dq_flags, dq_lpa, dq_ppa} <= decision_head;
    end else if (decide_possible | duplicate_valid) begin
      {dq_kind, dq_flags, dq_lpa, dq_ppa} <= first_word;
    end else begin
      {dq_kind, dq_flags, dq_lpa, dq_ppa} <= {KIND_FREE_ONLY, 3'd0, {LPA_BITS{1'b0}}, {PPA_BITS{1'b0}}};
    end
    if (freed_queued) begin
      dq_free_ppa <= freed_head;
    end else begin
      dq_free_ppa <= {PPA_BITS{freed_valid}} & freed_pointer;
    end
  end

endmodule
