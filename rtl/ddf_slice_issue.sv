module ddf_slice_issue
  import ddf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32,
  parameter int DECISION_DEPTH = 8,
  parameter int FREED_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic word_lookup,
  input  logic word_release,
  input  logic [31:0] word_sig,
  input  logic [LPA_BITS-1:0] word_lpa,
  input  logic [PPA_BITS-1:0] word_old_ppa,
  input  logic [31:0] word_old_sig,
  input  logic [5:0] word_slot,
  output logic word_taken,

  input  logic outcome_valid,
  input  logic [ENTRY_BITS-1:0] outcome_entry,
  input  logic outcome_equal,
  output logic [ENTRY_BITS-1:0] stage_entry,
  output logic stage_load,
  input  logic [SET_BITS-1:0] stage_set_in,
  input  logic [TAG_BITS-1:0] stage_tag_in,
  input  logic [PPA_BITS-1:0] stage_pointer_in,
  input  logic [LPA_BITS-1:0] stage_lpa_in,

  input  logic [$clog2(FP_DEPTH+1)-1:0] pointer_count,
  input  logic pointer_arriving,
  input  logic [$clog2(DECISION_DEPTH+1)-1:0] decision_count,
  input  logic [$clog2(FREED_DEPTH+1)-1:0] freed_count,
  input  logic freed_waiting,
  input  logic compare_valid,
  input  logic [SET_BITS-1:0] compare_set,
  input  logic forward_valid,
  input  logic [SET_BITS-1:0] forward_set,
  input  logic evict_kept,
  input  logic write_back,
  input  logic victim_valid,
  input  logic [SET_BITS-1:0] victim_set,

  output logic read_enable,
  output logic [SET_BITS-1:0] read_set,
  output logic duplicate_send,
  output logic [PPA_BITS-1:0] duplicate_pointer,
  output logic [LPA_BITS-1:0] duplicate_lpa,
  output logic op_valid,
  output logic [1:0] op_kind,
  output logic op_forward,
  output logic op_next,
  output logic op_victim,
  output logic macro_idle,
  output logic [SET_BITS-1:0] op_set,
  output logic [TAG_BITS-1:0] op_tag,
  output logic [PPA_BITS-1:0] op_pointer,
  output logic [LPA_BITS-1:0] op_lpa,
  output logic [5:0] op_slot
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_GIVEBACK = 2'd2;
  localparam logic [1:0] SOURCE_MACRO = 2'd0;
  localparam logic [1:0] SOURCE_FORWARD = 2'd1;
  localparam logic [1:0] SOURCE_NEXT = 2'd2;
  localparam logic [1:0] SOURCE_VICTIM = 2'd3;
  localparam int WORD_WIDTH = 2 + 32 + LPA_BITS + PPA_BITS + 32 + 6;
  localparam int OUTCOME_WIDTH = 5 + 1 + ENTRY_BITS;
  localparam int DECISION_COUNT_BITS = $clog2(DECISION_DEPTH + 1);
  localparam int FREED_COUNT_BITS = $clog2(FREED_DEPTH + 1);
  localparam int POINTER_COUNT_BITS = $clog2(FP_DEPTH + 1);

  // operation queue
  logic word_valid;
  logic word_push;
  logic word_pop;
  logic [WORD_WIDTH-1:0] queue_head;
  logic [$clog2(OP_CREDITS+1)-1:0] queue_count;
  logic queue_empty;
  logic head_lookup_done;
  logic queue_lookup;
  logic queue_release;
  logic [31:0] queue_sig;
  logic [LPA_BITS-1:0] queue_lpa;
  logic [PPA_BITS-1:0] queue_old_ppa;
  logic [31:0] queue_old_sig;
  logic [5:0] queue_slot;

  assign word_valid = word_lookup | word_release;

  ddf_slice_fifo #(
    .WIDTH(WORD_WIDTH),
    .DEPTH(OP_CREDITS),
    .GATED(1'b1)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(word_push),
    .push_data({word_lookup, word_release, word_sig, word_lpa, word_old_ppa, word_old_sig, word_slot}),
    .pop(word_pop),
    .head(queue_head),
    .count(queue_count)
  );

  assign {queue_lookup, queue_release, queue_sig, queue_lpa, queue_old_ppa, queue_old_sig, queue_slot} = queue_head;

  assign queue_empty = (queue_count == '0);

  // an outcome carries the number of words received before it and issues once that many
  // words have finished, and a word arriving in the same cycle counts as earlier
  logic [4:0] words_received;
  logic [4:0] words_finished;
  logic [4:0] outcome_stamp;
  logic [4:0] stage_behind;
  logic [4:0] head_behind;
  logic word_finished;

  assign outcome_stamp = words_received + {4'd0, word_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_received <= '0;
      words_finished <= '0;
    end else begin
      words_received <= outcome_stamp;
      words_finished <= words_finished + {4'd0, word_finished};
    end
  end

  // verify outcomes in response order
  logic [OUTCOME_WIDTH-1:0] outcome_head;
  logic [$clog2(TRACKER_DEPTH+1)-1:0] outcome_count;

  ddf_slice_fifo #(
    .WIDTH(OUTCOME_WIDTH),
    .DEPTH(TRACKER_DEPTH)
  ) u_outcomes (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(outcome_valid),
    .push_data({outcome_stamp, outcome_equal, outcome_entry}),
    .pop(stage_load),
    .head(outcome_head),
    .count(outcome_count)
  );

  // staging register for the oldest outcome, filled from the tracker
  logic stage_valid;
  logic [4:0] stage_stamp;
  logic stage_equal;
  logic stage_clk;
  logic [SET_BITS-1:0] stage_set;
  logic [TAG_BITS-1:0] stage_tag;
  logic [PPA_BITS-1:0] stage_pointer;
  logic [LPA_BITS-1:0] stage_lpa;
  logic stage_finished;

  assign stage_entry = outcome_head[ENTRY_BITS-1:0];
  assign stage_load = (outcome_count != '0) & (~stage_valid | stage_finished);

  // The gate opens from registers alone, whenever the stage is empty or its outcome
  // is due, and the load itself selects the data. The load depends on the issue
  // decision, which arrives too late for the gate, whose clock is early.
  ddf_clock_gate u_stage_gate (
    .clk(clk),
    .enable((outcome_count != '0) & (~stage_valid | stage_equal | ~stage_behind[4])),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (stage_load) begin
      stage_stamp <= outcome_head[ENTRY_BITS+1 +: 5];
      stage_equal <= outcome_head[ENTRY_BITS];
      stage_set <= stage_set_in;
      stage_tag <= stage_tag_in;
      stage_pointer <= stage_pointer_in;
      stage_lpa <= stage_lpa_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_finished) begin
      stage_valid <= 1'b0;
    end
  end

  // candidate at the head of the operation order
  logic stage_due;
  logic outcome_due;
  logic duplicate_due;
  logic duplicate_waited;
  logic duplicate_room;
  logic from_word;
  logic from_queue;
  logic from_stage;
  logic candidate_valid;
  logic next_lookup;
  logic next_release;
  logic [31:0] next_sig;
  logic [LPA_BITS-1:0] next_lpa;
  logic [PPA_BITS-1:0] next_old_ppa;
  logic [31:0] next_old_sig;
  logic [5:0] next_slot;
  logic release_part;
  logic word_last;
  logic [1:0] candidate_kind;
  logic [SET_BITS-1:0] candidate_set;
  logic [TAG_BITS-1:0] candidate_tag;
  logic [PPA_BITS-1:0] candidate_pointer;
  logic [LPA_BITS-1:0] candidate_lpa;

  // a giveback, staged or not, holds back the words behind it. an equal outcome needs no table
  // operation and no place in the order, so its duplicate decision enters the decision queue beside
  // the compare stage's decision, and holds the words back only once it has waited a cycle for room
  // a giveback is due once the words received before it have finished. words can pass it while a
  // duplicate ahead of it waits, by fewer than the 16 that the sign of the difference tells apart
  assign stage_behind = words_finished - stage_stamp;
  assign head_behind = words_finished - outcome_head[ENTRY_BITS+1 +: 5];
  assign stage_due = stage_valid & ~stage_behind[4];
  assign duplicate_due = stage_valid & stage_equal;
  assign outcome_due = (stage_due & ~stage_equal) | duplicate_waited
                     | (~stage_valid & (outcome_count != '0) & ~head_behind[4]
                        & ~outcome_head[ENTRY_BITS]);
  assign from_stage = stage_due & ~stage_equal;
  assign from_queue = ~outcome_due & ~queue_empty;
  assign from_word = ~outcome_due & queue_empty & word_valid;
  assign candidate_valid = from_word | from_queue | from_stage;

  assign next_lookup = queue_empty ? word_lookup : queue_lookup;
  assign next_release = queue_empty ? word_release : queue_release;
  assign next_sig = queue_empty ? word_sig : queue_sig;
  assign next_lpa = queue_empty ? word_lpa : queue_lpa;
  assign next_old_ppa = queue_empty ? word_old_ppa : queue_old_ppa;
  assign next_old_sig = queue_empty ? word_old_sig : queue_old_sig;
  assign next_slot = queue_empty ? word_slot : queue_slot;

  // a word carries the lookup of one write and the release of the next, so its lookup goes first
  assign release_part = next_release & (~next_lookup | (head_lookup_done & ~queue_empty));
  assign word_last = ~next_release | release_part;

  always_comb begin
    if (from_stage) begin
      candidate_kind = OP_GIVEBACK;
      candidate_set = stage_set;
      candidate_tag = stage_tag;
      candidate_pointer = stage_pointer;
      candidate_lpa = stage_lpa;
    end else begin
      candidate_kind = release_part ? OP_RELEASE : OP_LOOKUP;
      candidate_set = release_part ? next_old_sig[7:0] : next_sig[7:0];
      candidate_tag = release_part ? next_old_sig[31:8] : next_sig[31:8];
      candidate_pointer = next_old_ppa;
      candidate_lpa = next_lpa;
    end
  end

  // resources and the table hazard
  logic candidate_pointer_use;
  logic candidate_decision;
  logic candidate_free;
  logic [1:0] pointer_uses;
  logic [1:0] decisions_in_flight;
  logic [1:0] frees_in_flight;
  logic pointer_ok;
  logic decision_ok;
  logic freed_ok;
  logic forward;
  logic hazard_ok;
  logic issue;

  function automatic logic uses_pointer(input logic [1:0] kind);
    return (kind == OP_LOOKUP) | (kind == OP_GIVEBACK);
  endfunction

  function automatic logic may_free(input logic [1:0] kind);
    return (kind == OP_RELEASE) | (kind == OP_GIVEBACK);
  endfunction

  assign candidate_pointer_use = uses_pointer(candidate_kind);
  assign candidate_decision = (candidate_kind != OP_RELEASE);
  assign candidate_free = may_free(candidate_kind);

  // what the operations in the read and compare stages use, each kept in a flop of its own beside
  // op_valid and op_kind (read stage) and compare_valid and compare_kind (compare stage), so that
  // the checks below do not wait for op_valid's load. op_uses[i] equals op_valid & the use of
  // op_kind, and compare_uses[i] equals compare_valid & the use of compare_kind, in every cycle
  // (formal/README.rst, Issue-stage use flops).
  logic [2:0] op_uses;
  logic [2:0] compare_uses;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_uses <= '0;
      compare_uses <= '0;
    end else begin
      op_uses <= {3{issue}} & {may_free(candidate_kind), candidate_decision, candidate_pointer_use};
      compare_uses <= op_uses;
    end
  end

  assign pointer_uses = {1'b0, op_uses[0]} + {1'b0, compare_uses[0]};
  assign decisions_in_flight = {1'b0, op_uses[1]} + {1'b0, compare_uses[1]};
  assign frees_in_flight = {1'b0, op_uses[2]} + {1'b0, compare_uses[2]} + {1'b0, freed_waiting};

  // a lookup may need a pointer, known only after its compare, so every lookup waits for one
  // a pointer still in the port register counts, because it is queued before the compare
  assign pointer_ok = ~candidate_pointer_use
                    | ((pointer_count + POINTER_COUNT_BITS'(pointer_arriving)) > POINTER_COUNT_BITS'(pointer_uses));
  assign duplicate_room = (decision_count + DECISION_COUNT_BITS'(decisions_in_flight)) < DECISION_COUNT_BITS'(DECISION_DEPTH);
  assign duplicate_send = duplicate_due & duplicate_room;
  assign decision_ok = ~candidate_decision
                     | ((decision_count + DECISION_COUNT_BITS'(decisions_in_flight) + DECISION_COUNT_BITS'(duplicate_send))
                        < DECISION_COUNT_BITS'(DECISION_DEPTH));
  assign duplicate_pointer = stage_pointer;
  assign duplicate_lpa = stage_lpa;
  assign freed_ok = ~candidate_free
                  | ((freed_count + FREED_COUNT_BITS'(frees_in_flight)) < FREED_COUNT_BITS'(FREED_DEPTH));

  // an operation on the set of the newest table operation ahead takes the forwarding register at
  // its compare. behind an operation on another set, the read-data register loads its set from the
  // forwarding register in the next cycle instead. a set held by the victim register, or moving
  // into it in this cycle, is read from there. any other set is held by the macros alone, and its
  // read waits only for a set that leaves the forwarding register while the victim register holds
  // another
  function automatic logic [1:0] source_of(input logic [SET_BITS-1:0] set, input logic read_table_op,
                                           input logic compare_table_op, input logic [SET_BITS-1:0] read_stage_set,
                                           input logic [SET_BITS-1:0] compare_stage_set, input logic forward_ready,
                                           input logic [SET_BITS-1:0] forward_stage_set, input logic evicting,
                                           input logic victim_ready, input logic [SET_BITS-1:0] victim_stage_set);
    logic in_read;
    logic in_compare;
    logic in_forward;
    logic in_victim;
    in_read = read_table_op & (read_stage_set == set);
    in_compare = compare_table_op & (compare_stage_set == set);
    in_forward = forward_ready & (forward_stage_set == set);
    in_victim = victim_ready & (victim_stage_set == set);
    if (in_read | (~read_table_op & (in_compare | (~compare_table_op & in_forward)))) begin
      return SOURCE_FORWARD;
    end else if (in_compare | (~compare_table_op & in_forward)) begin
      return SOURCE_NEXT;
    end else if ((in_forward & evicting) | in_victim) begin
      return SOURCE_VICTIM;
    end else begin
      return SOURCE_MACRO;
    end
  endfunction

  // each possible candidate is checked at once, then the result is selected
  logic [1:0] source_word_release;
  logic [1:0] source_word_lookup;
  logic [1:0] source_queue_release;
  logic [1:0] source_queue_lookup;
  logic [1:0] source_stage;
  logic [1:0] source;

  assign source_word_release = source_of(word_old_sig[7:0], op_valid, compare_valid, op_set, compare_set, forward_valid, forward_set,
                                         evict_kept, victim_valid, victim_set);
  assign source_word_lookup = source_of(word_sig[7:0], op_valid, compare_valid, op_set, compare_set, forward_valid, forward_set,
                                        evict_kept, victim_valid, victim_set);
  assign source_queue_release = source_of(queue_old_sig[7:0], op_valid, compare_valid, op_set, compare_set, forward_valid, forward_set,
                                          evict_kept, victim_valid, victim_set);
  assign source_queue_lookup = source_of(queue_sig[7:0], op_valid, compare_valid, op_set, compare_set, forward_valid, forward_set,
                                         evict_kept, victim_valid, victim_set);
  assign source_stage = source_of(stage_set, op_valid, compare_valid, op_set, compare_set, forward_valid, forward_set,
                                  evict_kept, victim_valid, victim_set);

  always_comb begin
    if (from_stage) begin
      source = source_stage;
    end else if (queue_empty) begin
      source = release_part ? source_word_release : source_word_lookup;
    end else begin
      source = release_part ? source_queue_release : source_queue_lookup;
    end
  end

  assign forward = (source == SOURCE_FORWARD);
  assign hazard_ok = (source != SOURCE_MACRO) | ~write_back;
  assign issue = candidate_valid & pointer_ok & decision_ok & freed_ok & hazard_ok;

  assign read_enable = issue & (source == SOURCE_MACRO);
  assign macro_idle = ~(candidate_valid & (source == SOURCE_MACRO));
  assign read_set = candidate_set;

  // queue bookkeeping
  logic word_part;

  assign word_part = issue & ~from_stage;
  assign word_finished = word_part & word_last;

  // The staged outcome finishes when its giveback issues or its duplicate decision is sent. A
  // giveback uses a pointer, makes a decision and may free a line, and is never sent beside a
  // duplicate (stage_equal tells them apart), so its checks are those of a giveback, taken
  // without the candidate's kind and source, whose selection would add to the path into the
  // staging register's load (setup, slice-route-15).
  logic stage_pointer_ok;
  logic stage_freed_ok;
  logic stage_hazard_ok;

  assign stage_pointer_ok = (pointer_count + POINTER_COUNT_BITS'(pointer_arriving)) > POINTER_COUNT_BITS'(pointer_uses);
  assign stage_freed_ok = (freed_count + FREED_COUNT_BITS'(frees_in_flight)) < FREED_COUNT_BITS'(FREED_DEPTH);
  assign stage_hazard_ok = (source_stage != SOURCE_MACRO) | ~write_back;
  assign stage_finished = duplicate_room & (duplicate_due | (from_stage & stage_pointer_ok & stage_freed_ok & stage_hazard_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate_waited <= 1'b0;
    end else begin
      duplicate_waited <= duplicate_due & ~duplicate_send;
    end
  end
  assign word_push = word_valid & ~(from_word & word_finished);
  assign word_pop = from_queue & word_finished;
  assign word_taken = word_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_lookup_done <= 1'b0;
    end else if (word_pop) begin
      head_lookup_done <= 1'b0;
    end else if (word_part & ~word_last) begin
      head_lookup_done <= 1'b1;
    end
  end

  // read stage operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    op_kind <= candidate_kind;
    op_forward <= forward;
    op_next <= (source == SOURCE_NEXT);
    op_victim <= (source == SOURCE_VICTIM);
    op_set <= candidate_set;
    op_tag <= candidate_tag;
    op_pointer <= candidate_pointer;
    op_lpa <= candidate_lpa;
    op_slot <= next_slot;
  end

endmodule
