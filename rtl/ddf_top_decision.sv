module ddf_top_decision
  import ddf_pkg::*;
#(
  parameter int WIDTH = 96,
  parameter int LANE_DEPTH = 4,
  parameter int ZERO_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ready,
  input  logic [3:0] dq_valid,
  input  logic [3:0][WIDTH-1:0] dq_decision,
  output logic [3:0] dq_credit,
  input  logic lane_valid,
  input  logic [1:0] lane_slice,
  input  logic [WIDTH-1:0] lane_decision,
  output logic lane_credit,
  input  logic zero_push,
  input  logic [LPA_BITS-1:0] zero_lpa,
  output logic zero_full,
  output logic dec_valid,
  output logic [WIDTH-1:0] dec_decision,
  input  logic dec_ready,
  output logic [SLICES-1:0] accept,
  output logic accepted_zero,
  output logic accepted_duplicate,
  output logic accepted_unique,
  output logic accepted_freed
);

  logic take;
  logic zero_pending;
  logic [LPA_BITS-1:0] zero_head;
  logic lane_buffered;
  logic [WIDTH+1:0] lane_head;
  logic lane_direct;
  logic lane_request;
  logic [3:0] east_pending;
  logic [3:0][WIDTH-1:0] east_head;
  logic [7:0] slot_request;
  logic [7:0] slot_grant;
  logic zero_grant;
  logic lane_grant;
  logic [3:0] east_grant;
  logic [3:0] east_pop;
  logic [WIDTH+1:0] lane_word;
  logic [3:0] east_free_only;
  logic [3:0] east_crowded;
  logic [3:0] east_urgent;
  logic [3:0] east_selectable;
  logic [3:0] east_has_free;
  logic [3:0][PPA_BITS-1:0] east_free_ppa;
  logic [3:0] east_real;
  logic [3:0] east_eligible;
  logic lane_free_only;
  logic lane_real;
  logic lane_eligible;
  logic any_real;
  logic chosen_has_free;
  logic [4:0] donor_request;
  logic [4:0] donor;
  logic lane_donor;
  logic [3:0] east_donor;
  logic lane_used;
  logic [PPA_BITS-1:0] donor_free;
  logic [WIDTH-1:0] zero_word;
  logic [WIDTH-1:0] chosen;
  logic [SLICES-1:0] chosen_source;
  logic [SLICES-1:0] dec_source;
  logic output_clk;

  assign take = !dec_valid | dec_ready;

  // zero decisions
  ddf_top_fifo #(
    .WIDTH(LPA_BITS),
    .DEPTH(ZERO_DEPTH)
  ) u_zero (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(zero_push),
    .push_data(zero_lpa),
    .pop(take & zero_grant),
    .head_valid(zero_pending),
    .head_data(zero_head),
    .full(zero_full)
  );

  // west lane, bypassed when its buffer is empty
  // the merge stage sends only against a credit, so a lane word that is not taken at once always
  // finds room here
  assign lane_direct = take & lane_used & !lane_buffered;

  /* verilator lint_off PINCONNECTEMPTY */
  ddf_top_fifo #(
    .WIDTH(WIDTH + 2),
    .DEPTH(LANE_DEPTH)
  ) u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(lane_valid & !lane_direct),
    .push_data({lane_slice, lane_decision}),
    .pop(take & lane_used & lane_buffered),
    .head_valid(lane_buffered),
    .head_data(lane_head),
    .full()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign lane_request = lane_buffered | lane_valid;
  assign lane_word = lane_buffered ? lane_head : {lane_slice, lane_decision};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
    end else begin
      lane_credit <= take & lane_used;
    end
  end

  // receive buffer per east slice
  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    ddf_top_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(DQ_CREDITS)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(dq_valid[slice]),
      .push_data(dq_decision[slice]),
      .pop(east_pop[slice]),
      .head_valid(east_pending[slice]),
      .head_data(east_head[slice]),
      .full(east_crowded[slice])
    );

    ddf_top_credit #(
      .COUNT(DQ_CREDITS)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .ready(ready),
      .release_entry(east_pop[slice]),
      .credit(dq_credit[slice])
    );
  end

  // free-only decisions
  // the decision port has no spare slot at full rate, so a free-only decision at the head of a
  // source waits while any source holds another decision, and its freed pointer is carried by the
  // decision that is sent if that decision has none of its own
  for (genvar slice = 0; slice < 4; slice++) begin : gen_kind
    assign east_free_only[slice] = east_pending[slice] & (east_head[slice][35:34] == KIND_FREE_ONLY);
    assign east_has_free[slice] = east_head[slice][33];
    assign east_free_ppa[slice] = east_head[slice][32:3];
  end

  assign lane_free_only = lane_request & (lane_word[35:34] == KIND_FREE_ONLY);
  assign east_real = east_pending & ~east_free_only;
  assign lane_real = lane_request & !lane_free_only;
  assign any_real = zero_pending | (east_real != '0) | lane_real;
  assign east_urgent = east_real & east_crowded;
  assign east_selectable = (east_urgent != '0) ? east_urgent : east_real;
  assign east_eligible = any_real ? east_selectable : east_free_only;
  assign lane_eligible = any_real ? (lane_real & (east_urgent == '0)) : lane_free_only;

  // arbitration
  // zero decisions go first, because the zero queue is short and a full one stops the ingress at
  // once, while a slice can hold its decisions in its own queue. the others share eight slots in
  // proportion to their decisions when writes spread over the slices: four for the west lane and
  // one for each east slice. an east buffer that is full goes ahead of the rest.
  assign slot_request = {
    lane_eligible,
    east_eligible[3],
    lane_eligible,
    east_eligible[2],
    lane_eligible,
    east_eligible[1],
    lane_eligible,
    east_eligible[0]
  };

  ddf_top_arbiter #(
    .N(8)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(slot_request),
    .advance(take & !zero_pending),
    .grant(slot_grant)
  );

  assign zero_grant = zero_pending;
  assign lane_grant = !zero_pending & (slot_grant[1] | slot_grant[3] | slot_grant[5] | slot_grant[7]);
  assign east_grant = zero_pending ? 4'd0 : {slot_grant[6], slot_grant[4], slot_grant[2], slot_grant[0]};

  // freed pointer donor
  assign chosen_has_free = (lane_grant & lane_word[33]) | ((east_grant & east_has_free) != '0);
  assign donor_request = (any_real & !chosen_has_free) ? {lane_free_only, east_free_only} : '0;
  assign donor = donor_request & (~donor_request + 5'd1);
  assign lane_donor = donor[4];
  assign east_donor = donor[3:0];
  assign lane_used = lane_grant | lane_donor;
  assign east_pop = take ? (east_grant | east_donor) : '0;

  assign zero_word = {zero_head, PPA_BITS'(0), KIND_ZERO, 1'b0, PPA_BITS'(0), 3'd0};

  always_comb begin
    chosen = zero_grant ? zero_word : '0;
    chosen = chosen | (lane_grant ? lane_word[WIDTH-1:0] : '0);
    chosen_source = (lane_grant | lane_donor) ? SLICES'(1) << lane_word[WIDTH+1:WIDTH] : '0;
    donor_free = lane_donor ? lane_word[32:3] : '0;
    for (int slice = 0; slice < 4; slice++) begin
      chosen = chosen | (east_grant[slice] ? east_head[slice] : '0);
      chosen_source[slice + 4] = east_grant[slice] | east_donor[slice];
      donor_free = donor_free | (east_donor[slice] ? east_free_ppa[slice] : '0);
    end
    if (donor != '0) begin
      chosen[33:3] = {1'b1, donor_free};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (take) begin
      dec_valid <= zero_pending | (slot_request != '0);
    end
  end

  ddf_clock_gate u_output_gate (
    .clk(clk),
    .enable((take & (zero_pending | (slot_request != '0))) | !rst_n),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      dec_decision <= '0;
      dec_source <= '0;
    end else begin
      dec_decision <= chosen;
      dec_source <= chosen_source;
    end
  end

  // accept pulses and decision events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= '0;
      accepted_zero <= 1'b0;
      accepted_duplicate <= 1'b0;
      accepted_unique <= 1'b0;
      accepted_freed <= 1'b0;
    end else begin
      accept <= (dec_valid & dec_ready) ? dec_source : '0;
      accepted_zero <= dec_valid & dec_ready & (dec_decision[35:34] == KIND_ZERO);
      accepted_duplicate <= dec_valid & dec_ready & (dec_decision[35:34] == KIND_DUPLICATE);
      accepted_unique <= dec_valid & dec_ready & (dec_decision[35:34] == KIND_UNIQUE);
      accepted_freed <= dec_valid & dec_ready & dec_decision[33];
    end
  end

endmodule
