module ddf_top_merge
  import ddf_pkg::*;
#(
  parameter int WIDTH = 96,
  parameter int LANE_DEPTH = 4,
  parameter int POOL_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ready,
  input  logic [3:0] dq_valid,
  input  logic [3:0][WIDTH-1:0] dq_decision,
  output logic [3:0] dq_credit,
  input  logic [3:0] op_short,
  input  logic [3:0] accept_east,
  output logic [3:0] dq_accept,
  output logic lane_valid,
  output logic [3:0] lane_source,
  output logic [WIDTH-1:0] lane_decision,
  input  logic lane_credit,
  output logic lane_held,
  output logic free_valid,
  output logic [PPA_BITS-1:0] free_ppa,
  input  logic free_credit
);

  logic [3:0] pending;
  logic [3:0] crowded;
  logic [3:0] free_only;
  logic [3:0] real_pending;
  logic [3:0] urgent;
  logic [3:0] short_stage;
  logic [3:0] held;
  logic [3:0] request;
  logic [3:0] grant;
  logic [3:0] free_pick;
  logic [3:0] pop;
  logic [3:0][WIDTH-1:0] head;
  logic [3:0][WIDTH-1:0] granted_head;
  logic [3:0][PPA_BITS-1:0] picked_free;
  logic [WIDTH-1:0] chosen;
  logic lane_credit_stage;
  logic [3:0] lane_count;
  logic lane_available;
  logic send;
  logic lane_clk;
  logic free_credit_stage;
  logic [3:0] free_count;
  logic free_available;
  logic free_send;
  logic free_clk;

  // receive buffer per slice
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
      .pop(pop[slice]),
      .head_valid(pending[slice]),
      .head_data(head[slice]),
      .full(crowded[slice])
    );

    ddf_top_credit #(
      .COUNT(DQ_CREDITS)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .ready(ready),
      .release_entry(pop[slice]),
      .credit(dq_credit[slice])
    );

    assign free_only[slice] = pending[slice] & (head[slice][35:34] == KIND_FREE_ONLY);
    assign granted_head[slice] = grant[slice] ? head[slice] : '0;
    assign picked_free[slice] = free_pick[slice] ? head[slice][32:3] : '0;
  end

  // lane credits, one per entry of the lane buffer at the east end
  // only decisions of writes take the lane. free-only decisions leave on the free lane.
  assign lane_available = (lane_count != 4'd0) | lane_credit_stage;
  assign send = (real_pending != '0) & lane_available;
  assign pop = (send ? grant : '0) | free_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit_stage <= 1'b0;
      lane_count <= 4'(LANE_DEPTH);
    end else begin
      lane_credit_stage <= lane_credit;
      lane_count <= lane_count + 4'(lane_credit_stage) - 4'(send);
    end
  end

  // a full buffer goes first, because its slice is then holding decisions of its own, and a
  // slice short of operation credits goes ahead of every other slice once it has a decision of
  // a write at its head, because it is about to stop the ingress
  assign real_pending = pending & ~free_only;
  assign urgent = real_pending & crowded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_stage <= '0;
      lane_held <= 1'b0;
    end else begin
      short_stage <= op_short;
      lane_held <= (held != '0);
    end
  end

  assign held = real_pending & short_stage;

  always_comb begin
    if (held != '0) begin
      request = held;
    end else if (urgent != '0) begin
      request = urgent;
    end else begin
      request = real_pending;
    end
  end

  // round robin over the slices
  ddf_top_arbiter #(
    .N(4)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(send),
    .grant(grant)
  );

  always_comb begin
    chosen = '0;
    for (int slice = 0; slice < 4; slice++) begin
      chosen = chosen | granted_head[slice];
    end
  end

  // free lane to the freed-line pool at the east end, one pointer a cycle against the pool's credits
  // a free-only decision takes no accept pulse, so its pointer may pass earlier decisions of its
  // slice. it gives its line to no decision here, which keeps the lane choice off the free lane's
  // pop and credit count.
  assign free_available = (free_count != 4'd0) | free_credit_stage;
  assign free_pick = free_available ? (free_only & (~free_only + 4'd1)) : '0;
  assign free_send = (free_pick != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_credit_stage <= 1'b0;
      free_count <= 4'(POOL_DEPTH);
      free_valid <= 1'b0;
    end else begin
      free_credit_stage <= free_credit;
      free_count <= free_count + 4'(free_credit_stage) - 4'(free_send);
      free_valid <= free_send;
    end
  end

  ddf_clock_gate u_free_gate (
    .clk(clk),
    .enable(free_send),
    .test_mode(test_mode),
    .gated_clk(free_clk)
  );

  always_ff @(posedge free_clk) begin
    free_ppa <= picked_free[0] | picked_free[1] | picked_free[2] | picked_free[3];
  end

  // lane register, one word per cycle to the east end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= send;
    end
  end

  ddf_clock_gate u_lane_gate (
    .clk(clk),
    .enable(send),
    .test_mode(test_mode),
    .gated_clk(lane_clk)
  );

  // accept pulses go to the slices of decisions of writes only
  always_ff @(posedge lane_clk) begin
    lane_source <= grant;
    lane_decision <= chosen;
  end

  // accept pulses take a second register on the way back from the east end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_accept <= '0;
    end else begin
      dq_accept <= accept_east;
    end
  end

endmodule
