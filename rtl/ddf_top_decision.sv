module ddf_top_decision
  import ddf_pkg::*;
#(
  parameter int WIDTH = 96,
  parameter int LANE_DEPTH = 6,
  parameter int ZERO_DEPTH = 8,
  parameter int POOL_DEPTH = 4,
  parameter int POOL_WAIT = 63
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [1:0] lane_valid,
  input  logic [1:0][3:0] lane_source,
  input  logic [1:0][WIDTH-1:0] lane_decision,
  output logic [1:0] lane_credit,
  input  logic [1:0] lane_held,
  input  logic [1:0] free_valid,
  input  logic [1:0][PPA_BITS-1:0] free_ppa,
  output logic [1:0] free_credit,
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
  logic zero_pop;
  logic [3:0] zero_count;
  logic [3:0] zero_count_next;
  logic [1:0] lane_pending;
  logic [1:0] lane_crowded;
  logic [1:0][WIDTH+3:0] lane_head;
  logic [1:0] lane_has_free;
  logic [1:0] lane_urgent;
  logic [1:0] held_stage;
  logic [1:0] lane_request;
  logic [1:0] turn_grant;
  logic [1:0] lane_grant;
  logic [1:0] lane_pop;
  logic [7:0] now;
  logic [1:0] pool_valid;
  logic [1:0][7:0] pool_stamp;
  logic [1:0][PPA_BITS-1:0] pool_ppa;
  logic [1:0] pool_aged;
  logic [1:0] pool_pop;
  logic pool_any;
  logic pool_pick;
  logic pool_prefer;
  logic [PPA_BITS-1:0] picked_ppa;
  logic picked_aged;
  logic donate;
  logic pool_send;
  logic [1:0][SLICES-1:0] head_source;
  logic any_real;
  logic chosen_valid;
  logic chosen_has_free;
  logic [WIDTH-1:0] zero_word;
  logic [WIDTH-1:0] pool_word;
  logic [1:0][WIDTH-1:0] lane_offer;
  logic [1:0][SLICES-1:0] lane_offer_source;
  logic [WIDTH-1:0] chosen;
  logic [SLICES-1:0] chosen_source;
  logic [SLICES-1:0] dec_source;
  logic push;
  logic pop;
  logic stage_valid;
  logic stage_clk;
  logic [SLICES+WIDTH-1:0] stage_word;
  logic spare_valid;
  logic spare_clk;
  logic [SLICES+WIDTH-1:0] spare_word;
  logic [SLICES+WIDTH-1:0] port_next;
  logic [SLICES+WIDTH-1:0] port_kept;
  logic fired;
  logic [SLICES-1:0] fired_source;
  logic [1:0] fired_kind;
  logic fired_free;

  // zero decisions
  /* verilator lint_off PINCONNECTEMPTY */
  ddf_top_fifo #(
    .WIDTH(LPA_BITS),
    .DEPTH(ZERO_DEPTH)
  ) u_zero (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(zero_push),
    .push_data(zero_lpa),
    .pop(zero_pop),
    .head_valid(zero_pending),
    .head_data(zero_head),
    .full()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // zero_full comes from the registered count alone, so neither the push from the broadcast stage
  // nor the pop at the port reaches it in one cycle. it is set two entries early because it lags
  // the count by one cycle.
  assign zero_pop = take & zero_pending;
  assign zero_count_next = zero_count + 4'(zero_push) - 4'(zero_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_count <= '0;
      zero_full <= 1'b0;
    end else begin
      zero_count <= zero_count_next;
      zero_full <= (zero_count >= 4'(ZERO_DEPTH - 2));
    end
  end

  // lane buffers at the east end, lane 0 from the west slices and lane 1 from the east slices
  // every lane word is buffered before the choice, so the choice starts from local flops
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    ddf_top_fifo #(
      .WIDTH(WIDTH + 4),
      .DEPTH(LANE_DEPTH)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(lane_valid[lane]),
      .push_data({lane_source[lane], lane_decision[lane]}),
      .pop(lane_pop[lane]),
      .head_valid(lane_pending[lane]),
      .head_data(lane_head[lane]),
      .full(lane_crowded[lane])
    );

    assign lane_has_free[lane] = lane_head[lane][33];
    assign head_source[lane] = SLICES'(lane_head[lane][WIDTH+3:WIDTH]) << (4 * lane);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= '0;
    end else begin
      lane_credit <= lane_pop;
    end
  end

  // freed-line pools, one for each free lane
  // the decision port has no spare slot at full rate, so the pointers of free-only decisions wait
  // here and ride on decisions sent without a freed line. a pointer that has waited POOL_WAIT
  // cycles goes out on a free-only decision of its own ahead of the lanes' decisions, because
  // under some loads every decision carries a freed line of its own slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      free_credit <= '0;
    end else begin
      now <= now + 8'd1;
      free_credit <= pool_pop;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_pool
    ddf_top_fifo #(
      .WIDTH(8 + PPA_BITS),
      .DEPTH(POOL_DEPTH)
    ) u_pool (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(free_valid[lane]),
      .push_data({now, free_ppa[lane]}),
      .pop(pool_pop[lane]),
      .head_valid(pool_valid[lane]),
      .head_data({pool_stamp[lane], pool_ppa[lane]}),
      .full()
    );

    assign pool_aged[lane] = pool_valid[lane] & ((now - pool_stamp[lane]) >= 8'(POOL_WAIT));
  end

  // the pools give in turn, and an aged pointer goes first
  assign pool_any = (pool_valid != '0);
  assign pool_pick = (pool_valid == 2'b10) | ((pool_valid == 2'b11) & (pool_aged == 2'b00) & pool_prefer)
                   | ((pool_valid == 2'b11) & (pool_aged == 2'b10));
  assign picked_ppa = pool_pick ? pool_ppa[1] : pool_ppa[0];
  assign picked_aged = pool_pick ? pool_aged[1] : pool_aged[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_prefer <= 1'b0;
    end else if (pool_pop != '0) begin
      pool_prefer <= !pool_pick;
    end
  end

  assign any_real = zero_pending | (lane_pending != '0);

  // a lane buffer seldom fills under load, because the merge's credit loop keeps two words on
  // their way, so a lane whose merge holds a slice short of credits counts as full too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_stage <= '0;
    end else begin
      held_stage <= lane_held;
    end
  end

  assign lane_urgent = lane_pending & (lane_crowded | held_stage);

  // arbitration
  // zero decisions go first, because the zero queue is short and a full one stops the ingress at
  // once. the two lanes take turns, and a full or held lane goes ahead of the other lane.
  assign lane_request = (lane_urgent != '0) ? lane_urgent : lane_pending;

  ddf_top_arbiter #(
    .N(2)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(lane_request),
    .advance(take & !zero_pending & !pool_send),
    .grant(turn_grant)
  );

  assign lane_grant = zero_pending ? 2'd0 : turn_grant;
  assign chosen_valid = any_real | pool_any;

  // freed pointer from a pool
  assign chosen_has_free = ((lane_grant & lane_has_free) != '0);
  assign pool_send = pool_any & (!any_real | (picked_aged & chosen_has_free));
  assign donate = any_real & !chosen_has_free & pool_any;
  assign pool_pop = (take & (donate | pool_send)) ? {pool_pick, !pool_pick} : 2'b00;
  assign lane_pop = (take & !pool_send) ? lane_grant : 2'd0;

  assign zero_word = {zero_head, PPA_BITS'(0), KIND_ZERO, 1'b0, PPA_BITS'(0), 3'd0};
  assign pool_word = {LPA_BITS'(0), PPA_BITS'(0), KIND_FREE_ONLY, 1'b1, picked_ppa, 3'd0};

  // lane words are selected outside the always_comb block because Icarus cannot elaborate a part
  // select of an array word indexed by a procedural loop variable
  for (genvar lane = 0; lane < 2; lane++) begin : gen_offer
    assign lane_offer[lane] = lane_grant[lane] ? lane_head[lane][WIDTH-1:0] : '0;
    assign lane_offer_source[lane] = lane_grant[lane] ? head_source[lane] : '0;
  end

  always_comb begin
    chosen = zero_pending ? zero_word : '0;
    chosen = chosen | lane_offer[0] | lane_offer[1];
    chosen_source = lane_offer_source[0] | lane_offer_source[1];
    if (pool_send) begin
      chosen = pool_word;
      chosen_source = '0;
    end else if (donate) begin
      chosen[33:3] = {1'b1, picked_ppa};
    end
  end

  // choice stage
  // the choice is registered once before the port register, so that the choice among the lane
  // heads and the wire to the port register at the east edge each have a cycle of their own.
  // the stage takes a choice whenever it is empty or its word moves on, which depends on
  // registers alone; it holds its word while the spare entry is full.
  assign take = !stage_valid | !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (take) begin
      stage_valid <= chosen_valid;
    end
  end

  ddf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(!rst_n | take),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= {chosen_source, chosen};
  end

  // port register and spare entry
  // every dec_ output is a flop, dec_valid or a bit of the port register. dec_ready is the select
  // of one multiplexer in front of each port register flop and stays off every gate enable. the
  // spare loads every cycle while it is empty and keeps the word that arrives while the port
  // register is held.
  assign push = stage_valid & !spare_valid;
  assign pop = dec_valid & dec_ready;
  assign port_next = spare_valid ? spare_word : stage_word;
  assign port_kept = dec_valid ? {dec_source, dec_decision} : port_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      dec_valid <= spare_valid | push | (dec_valid & !pop);
      spare_valid <= spare_valid ? !pop : (dec_valid & push & !pop);
    end
  end

  always_ff @(posedge clk) begin
    {dec_source, dec_decision} <= dec_ready ? port_next : port_kept;
  end

  ddf_clock_gate u_spare_gate (
    .clk(clk),
    .enable(!rst_n | !spare_valid),
    .test_mode(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= stage_word;
  end

  // accept pulses and decision events, decoded behind a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fired <= 1'b0;
    end else begin
      fired <= dec_valid & dec_ready;
    end
  end

  always_ff @(posedge clk) begin
    fired_source <= dec_source;
    fired_kind <= dec_decision[35:34];
    fired_free <= dec_decision[33];
  end

  assign accept = fired ? fired_source : '0;
  assign accepted_zero = fired & (fired_kind == KIND_ZERO);
  assign accepted_duplicate = fired & (fired_kind == KIND_DUPLICATE);
  assign accepted_unique = fired & (fired_kind == KIND_UNIQUE);
  assign accepted_freed = fired & fired_free;

endmodule
