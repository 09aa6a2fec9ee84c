module ddf_slice
  import ddf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 22
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic op_lookup,
  input  logic op_release,
  input  logic [LINE_BITS-1:0] op_line,
  input  logic [31:0] op_sig,
  input  logic [LPA_BITS-1:0] op_lpa,
  input  logic [PPA_BITS-1:0] op_old_ppa,
  input  logic [31:0] op_old_sig,
  output logic op_credit,

  input  logic vs_valid,
  input  logic [LINE_BITS-1:0] vs_line,
  input  logic [ENTRY_BITS-1:0] vs_entry,
  input  logic vs_gen,
  input  logic [5:0] vs_status,

  output logic vq_valid,
  output logic [PPA_BITS-1:0] vq_ppa,
  output logic [ENTRY_BITS-1:0] vq_entry,
  output logic vq_gen,
  input  logic vq_credit,

  output logic dq_valid,
  output logic [LPA_BITS-1:0] dq_lpa,
  output logic [PPA_BITS-1:0] dq_ppa,
  output logic [1:0] dq_kind,
  output logic dq_free_valid,
  output logic [PPA_BITS-1:0] dq_free_ppa,
  output logic [2:0] dq_flags,
  input  logic dq_credit,
  input  logic dq_accept,

  input  logic fp_valid,
  input  logic [PPA_BITS-1:0] fp_ppa,
  output logic fp_credit,

  output logic ev_overflow,
  output logic ev_verify_fail,
  output logic ev_parity,
  output logic ev_stale,
  input  logic inj_parity,
  output logic init_done
);

  localparam int DECISION_DEPTH = 8;
  localparam int FREED_DEPTH = 16;

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // the flow stitches the scan chains
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, vs_status[5:1]};
  assign scan_out = '0;

  // input port registers
  logic lookup_q;
  logic release_q;
  logic response_q;
  logic free_valid_q;
  logic request_credit_q;
  logic decision_credit_q;
  logic decision_accept_q;
  logic inject_q;
  logic lookup_clk;
  logic release_clk;
  logic response_clk;
  logic [LINE_BITS-1:0] line_q;
  logic [31:0] sig_q;
  logic [LPA_BITS-1:0] lpa_q;
  logic [PPA_BITS-1:0] old_ppa_q;
  logic [31:0] old_sig_q;
  logic [LINE_BITS-1:0] response_line_q;
  logic [ENTRY_BITS-1:0] response_entry_q;
  logic response_gen_q;
  logic response_poison_q;
  logic [PPA_BITS-1:0] free_pointer_q;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
      release_q <= 1'b0;
      response_q <= 1'b0;
      free_valid_q <= 1'b0;
      request_credit_q <= 1'b0;
      decision_credit_q <= 1'b0;
      decision_accept_q <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      lookup_q <= op_lookup;
      release_q <= op_release;
      response_q <= vs_valid;
      free_valid_q <= fp_valid;
      request_credit_q <= vq_credit;
      decision_credit_q <= dq_credit;
      decision_accept_q <= dq_accept;
      inject_q <= inj_parity;
    end
  end

  ddf_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(op_lookup),
    .test_mode(test_mode),
    .gated_clk(lookup_clk)
  );

  ddf_clock_gate u_release_gate (
    .clk(clk),
    .enable(op_release),
    .test_mode(test_mode),
    .gated_clk(release_clk)
  );

  ddf_clock_gate u_response_gate (
    .clk(clk),
    .enable(vs_valid),
    .test_mode(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge lookup_clk) begin
    line_q <= op_line;
    sig_q <= op_sig;
    lpa_q <= op_lpa;
  end

  always_ff @(posedge release_clk) begin
    old_ppa_q <= op_old_ppa;
    old_sig_q <= op_old_sig;
  end

  always_ff @(posedge response_clk) begin
    response_line_q <= vs_line;
  end

  always_ff @(posedge clk) begin
    response_entry_q <= vs_entry;
    response_gen_q <= vs_gen;
    response_poison_q <= vs_status[0];
    free_pointer_q <= fp_ppa;
  end

  // write buffer slots
  logic [63:0] slot_free;
  logic [63:0] slot_taken;
  logic [5:0] slot_next;
  logic [5:0] slot_first;
  logic slot_found;
  logic table_slot_return;
  logic [5:0] table_slot;
  logic verify_slot_return;
  logic [5:0] verify_slot;

  assign slot_taken = {64{lookup_q}} & (64'(1) << slot_next);

  // returned slots are seen a cycle late, which is safe because at most TRACKER_DEPTH
  // matches and the words in flight hold a slot, well under 64
  ddf_slice_find_first #(
    .WIDTH(64)
  ) u_slot (
    .request(slot_free & ~slot_taken),
    .found(slot_found),
    .index(slot_first)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_next <= '0;
    end else begin
      slot_free <= (slot_free & ~slot_taken)
                 | ({64{table_slot_return}} & (64'(1) << table_slot))
                 | ({64{verify_slot_return}} & (64'(1) << verify_slot));
      if (slot_found) begin
        slot_next <= slot_first;
      end
    end
  end

  // free pointer queue
  logic [PPA_BITS:0] pointer_head;
  logic [$clog2(FP_DEPTH+1)-1:0] pointer_count;
  logic pointer_pop;

  ddf_slice_fifo #(
    .WIDTH(PPA_BITS + 1),
    .DEPTH(FP_DEPTH)
  ) u_pointers (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(free_valid_q),
    .push_data({^free_pointer_q, free_pointer_q}),
    .pop(pointer_pop),
    .head(pointer_head),
    .count(pointer_count)
  );

  // operation issue
  logic freed_valid_q;
  logic [PPA_BITS-1:0] freed_pointer_q;
  logic word_taken;
  logic outcome_valid;
  logic [ENTRY_BITS-1:0] outcome_entry;
  logic outcome_equal;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic stage_load;
  logic [SET_BITS-1:0] stage_set;
  logic [TAG_BITS-1:0] stage_tag;
  logic [PPA_BITS-1:0] stage_pointer;
  logic [LPA_BITS-1:0] stage_lpa;
  logic [$clog2(DECISION_DEPTH+1)-1:0] decision_count;
  logic [$clog2(FREED_DEPTH+1)-1:0] freed_count;
  logic forward_valid;
  logic [SET_BITS-1:0] forward_set;
  logic evict_kept;
  logic write_back;
  logic victim_valid;
  logic [SET_BITS-1:0] victim_set;
  logic op_victim;
  logic macro_idle;
  logic compare_valid;
  logic [1:0] compare_kind;
  logic [SET_BITS-1:0] compare_set;
  logic read_enable;
  logic [SET_BITS-1:0] read_set;
  logic op_valid;
  logic [1:0] op_kind;
  logic op_forward;
  logic op_next;
  logic [SET_BITS-1:0] op_set;
  logic [TAG_BITS-1:0] op_tag;
  logic [PPA_BITS-1:0] op_pointer;
  logic [LPA_BITS-1:0] op_lpa_r;
  logic [5:0] op_slot;

  logic decide_possible;
  logic freed_possible;
  logic duplicate_send;
  logic [PPA_BITS-1:0] duplicate_pointer;
  logic [LPA_BITS-1:0] duplicate_lpa;
  logic decide_valid;
  logic [1:0] decide_kind;
  logic [2:0] decide_flags;
  logic [PPA_BITS-1:0] decide_ppa;
  logic [LPA_BITS-1:0] decide_lpa;
  logic freed_valid;
  logic [PPA_BITS-1:0] freed_pointer;
  logic match_valid;
  logic [TAG_BITS-1:0] match_tag;
  logic [SET_BITS-1:0] match_set;
  logic overflow_event;
  logic parity_event;
  logic table_init_done;
  logic tracker_available;

  ddf_slice_issue #(
    .TRACKER_DEPTH(TRACKER_DEPTH),
    .DECISION_DEPTH(DECISION_DEPTH),
    .FREED_DEPTH(FREED_DEPTH)
  ) u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .word_lookup(lookup_q),
    .word_release(release_q),
    .word_sig(sig_q),
    .word_lpa(lpa_q),
    .word_old_ppa(old_ppa_q),
    .word_old_sig(old_sig_q),
    .word_slot(slot_next),
    .word_taken(word_taken),
    .outcome_valid(outcome_valid),
    .outcome_entry(outcome_entry),
    .outcome_equal(outcome_equal),
    .stage_entry(stage_entry),
    .stage_load(stage_load),
    .stage_set_in(stage_set),
    .stage_tag_in(stage_tag),
    .stage_pointer_in(stage_pointer),
    .stage_lpa_in(stage_lpa),
    .pointer_count(pointer_count),
    .pointer_arriving(free_valid_q),
    .decision_count(decision_count),
    .freed_count(freed_count),
    .freed_waiting(freed_valid_q),
    .compare_valid(compare_valid),
    .compare_set(compare_set),
    .forward_valid(forward_valid),
    .forward_set(forward_set),
    .evict_kept(evict_kept),
    .write_back(write_back),
    .victim_valid(victim_valid),
    .victim_set(victim_set),
    .duplicate_send(duplicate_send),
    .duplicate_pointer(duplicate_pointer),
    .duplicate_lpa(duplicate_lpa),
    .read_enable(read_enable),
    .read_set(read_set),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_forward(op_forward),
    .op_next(op_next),
    .op_victim(op_victim),
    .macro_idle(macro_idle),
    .op_set(op_set),
    .op_tag(op_tag),
    .op_pointer(op_pointer),
    .op_lpa(op_lpa_r),
    .op_slot(op_slot)
  );

  // table pipeline
  ddf_slice_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .init_done(table_init_done),
    .read_enable(read_enable),
    .read_set(read_set),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_forward(op_forward),
    .op_next(op_next),
    .op_victim(op_victim),
    .macro_idle(macro_idle),
    .op_set(op_set),
    .op_tag(op_tag),
    .op_pointer(op_pointer),
    .op_lpa(op_lpa_r),
    .op_slot(op_slot),
    .free_head(pointer_head[PPA_BITS-1:0]),
    .free_head_parity(pointer_head[PPA_BITS]),
    .tracker_available(tracker_available),
    .inject_parity(inject_q),
    .pointer_pop(pointer_pop),
    .forward_valid(forward_valid),
    .forward_set(forward_set),
    .evict_kept(evict_kept),
    .write_back(write_back),
    .victim_valid(victim_valid),
    .victim_set(victim_set),
    .compare_valid(compare_valid),
    .compare_kind(compare_kind),
    .compare_set(compare_set),
    .decide_possible(decide_possible),
    .freed_possible(freed_possible),
    .decide_valid(decide_valid),
    .decide_kind(decide_kind),
    .decide_flags(decide_flags),
    .decide_ppa(decide_ppa),
    .decide_lpa(decide_lpa),
    .freed_valid(freed_valid),
    .freed_pointer(freed_pointer),
    .match_valid(match_valid),
    .match_tag(match_tag),
    .match_set(match_set),
    .slot_return_valid(table_slot_return),
    .slot_return(table_slot),
    .overflow_event(overflow_event),
    .parity_event(parity_event)
  );

  // tracker and verify requests
  logic response_accept;
  logic response_stale;
  logic [5:0] response_slot;
  logic [7:0] made_count;
  logic [7:0] accepted_count;

  ddf_slice_tracker #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .allocate(match_valid),
    .allocate_pointer(decide_ppa),
    .allocate_tag(match_tag),
    .allocate_set(match_set),
    .allocate_lpa(decide_lpa),
    .allocate_slot(table_slot),
    .allocate_sequence(made_count),
    .available(tracker_available),
    .response_valid(response_q),
    .response_entry(response_entry_q),
    .response_generation(response_gen_q),
    .response_accept(response_accept),
    .response_stale(response_stale),
    .response_slot(response_slot),
    .stage_entry(stage_entry),
    .stage_release(stage_load),
    .stage_set(stage_set),
    .stage_tag(stage_tag),
    .stage_pointer(stage_pointer),
    .stage_lpa(stage_lpa),
    .accepted_count(accepted_count),
    .request_credit(request_credit_q),
    .vq_valid(vq_valid),
    .vq_ppa(vq_ppa),
    .vq_entry(vq_entry),
    .vq_gen(vq_gen)
  );

  // write buffer and verify compare
  logic fail_event;

  ddf_slice_verify u_verify (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .lookup_write(lookup_q),
    .lookup_slot(slot_next),
    .lookup_line(line_q),
    .response_valid(response_q),
    .response_read(response_accept),
    .response_slot(response_slot),
    .response_entry(response_entry_q),
    .response_poison(response_poison_q),
    .response_line(response_line_q),
    .outcome_valid(outcome_valid),
    .outcome_entry(outcome_entry),
    .outcome_equal(outcome_equal),
    .slot_return_valid(verify_slot_return),
    .slot_return(verify_slot),
    .fail_event(fail_event)
  );

  // freed pointers take one more register stage because they are known late in the
  // compare stage and need no low latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid_q <= 1'b0;
    end else begin
      freed_valid_q <= freed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (freed_possible) begin
      freed_pointer_q <= freed_pointer;
    end
  end

  // decisions and freed pointers
  ddf_slice_output #(
    .DECISION_DEPTH(DECISION_DEPTH),
    .FREED_DEPTH(FREED_DEPTH)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .decide_possible(decide_possible),
    .decide_valid(decide_valid),
    .decide_kind(decide_kind),
    .decide_flags(decide_flags),
    .decide_lpa(decide_lpa),
    .decide_ppa(decide_ppa),
    .duplicate_valid(duplicate_send),
    .duplicate_lpa(duplicate_lpa),
    .duplicate_ppa(duplicate_pointer),
    .freed_valid(freed_valid_q),
    .freed_pointer(freed_pointer_q),
    .decision_count(decision_count),
    .freed_count(freed_count),
    .decision_credit(decision_credit_q),
    .decision_accept(decision_accept_q),
    .made_count(made_count),
    .accepted_count(accepted_count),
    .dq_valid(dq_valid),
    .dq_lpa(dq_lpa),
    .dq_ppa(dq_ppa),
    .dq_kind(dq_kind),
    .dq_free_valid(dq_free_valid),
    .dq_free_ppa(dq_free_ppa),
    .dq_flags(dq_flags)
  );

  // credits, initialisation and events
  // a credit leaves in the cycle after its word or pointer, because the op_ and fp_ credit
  // loops must carry one word and one pointer a cycle, and only the initial grant waits
  logic [3:0] op_credit_pending;
  logic [3:0] fp_credit_pending;
  logic op_credit_next;
  logic fp_credit_next;
  logic grant;

  assign grant = table_init_done & ~init_done;
  assign op_credit_next = word_taken | (op_credit_pending != '0);
  assign fp_credit_next = pointer_pop | (fp_credit_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      op_credit <= 1'b0;
      fp_credit <= 1'b0;
      op_credit_pending <= '0;
      fp_credit_pending <= '0;
      ev_overflow <= 1'b0;
      ev_verify_fail <= 1'b0;
      ev_parity <= 1'b0;
      ev_stale <= 1'b0;
    end else begin
      init_done <= table_init_done;
      op_credit <= op_credit_next;
      fp_credit <= fp_credit_next;
      op_credit_pending <= op_credit_pending + (grant ? 4'(OP_CREDITS) : 4'd0) + 4'(word_taken) - 4'(op_credit_next);
      fp_credit_pending <= fp_credit_pending + (grant ? 4'(FP_DEPTH) : 4'd0) + 4'(pointer_pop) - 4'(fp_credit_next);
      ev_overflow <= overflow_event;
      ev_verify_fail <= fail_event;
      ev_parity <= parity_event;
      ev_stale <= response_stale;
    end
  end

endmodule
