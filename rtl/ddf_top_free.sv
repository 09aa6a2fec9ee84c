module ddf_top_free
  import ddf_pkg::*;
#(
  parameter int POOL_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ready,
  input  logic fp_valid,
  input  logic [PPA_BITS-1:0] fp_ppa,
  output logic fp_ready,
  input  logic [SLICES-1:0] fp_credit,
  output logic [SLICES-1:0] slice_fp_valid,
  output logic [SLICES/2-1:0][PPA_BITS-1:0] slice_fp_ppa
);

  logic accept;
  logic input_valid;
  logic [PPA_BITS-1:0] input_ppa;
  logic [3:0] space;
  logic [3:0] space_next;
  logic [3:0] space_kept;
  logic [3:0] space_taken;
  logic space_return;
  logic pool_valid;
  logic [PPA_BITS-1:0] pool_ppa;
  logic send;
  logic [SLICES-1:0] sent;
  logic [SLICES-1:0] credit_stage;
  logic [SLICES-1:0][3:0] count;
  logic [SLICES-1:0][3:0] count_next;
  logic [SLICES-1:0] has_credit;
  logic [3:0][3:0] quarter_count;
  logic [3:0][SLICE_BITS-1:0] quarter_index;
  logic [1:0][3:0] half_count;
  logic [1:0][SLICE_BITS-1:0] half_index;
  logic [SLICE_BITS-1:0] best_index;
  logic [SLICES-1:0] target;
  logic [SLICES-1:0] spread_valid;
  logic [PPA_BITS-1:0] spread_ppa;

  // input register at the east end
  // it forwards every pointer to the pool at the middle of the spine, and fp_ready counts the
  // free pool entries so that it can be a flop
  // both outcomes of a transfer are worked out from flops, and fp_valid selects between them last:
  // through the count's adder, fp_valid missed setup at fp_ready by 62.8 ps at SS (top-route-9)
  assign accept = fp_valid & fp_ready;
  assign space_kept = space + 4'(space_return);
  assign space_taken = space_kept - 4'd1;
  assign space_next = accept ? space_taken : space_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      space <= 4'(POOL_DEPTH);
      fp_ready <= 1'b0;
    end else begin
      input_valid <= accept;
      space <= space_next;
      fp_ready <= ready & (accept ? (space_taken != 4'd0) : (space_kept != 4'd0));
    end
  end

  // the pointer register loads every cycle, so that fp_valid reaches only the valid and space
  // flops. input_valid marks the cycle that counts.
  always_ff @(posedge clk) begin
    input_ppa <= fp_ppa;
  end

  // pool
  /* verilator lint_off PINCONNECTEMPTY */
  ddf_top_fifo #(
    .WIDTH(PPA_BITS),
    .DEPTH(POOL_DEPTH)
  ) u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(input_valid),
    .push_data(input_ppa),
    .pop(send),
    .head_valid(pool_valid),
    .head_data(pool_ppa),
    .full()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // pointer credits per slice queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stage <= '0;
      count <= '0;
    end else begin
      credit_stage <= fp_credit;
      count <= count_next;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_count
    assign count_next[slice] = count[slice] + 4'(credit_stage[slice]) - 4'(sent[slice]);
  end

  // emptiest queue first, lowest slice on a tie
  // the choice is made a cycle ahead from the registered counts and can lag a pointer just sent.
  // the send checks the chosen slice's count, so a stale choice costs at most a cycle.
  always_comb begin
    for (int node = 0; node < 4; node++) begin
      if (count[2*node+1] > count[2*node]) begin
        quarter_count[node] = count[2*node+1];
        quarter_index[node] = SLICE_BITS'(2*node+1);
      end else begin
        quarter_count[node] = count[2*node];
        quarter_index[node] = SLICE_BITS'(2*node);
      end
    end
    for (int node = 0; node < 2; node++) begin
      if (quarter_count[2*node+1] > quarter_count[2*node]) begin
        half_count[node] = quarter_count[2*node+1];
        half_index[node] = quarter_index[2*node+1];
      end else begin
        half_count[node] = quarter_count[2*node];
        half_index[node] = quarter_index[2*node];
      end
    end
    if (half_count[1] > half_count[0]) begin
      best_index = half_index[1];
    end else begin
      best_index = half_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= '0;
    end else begin
      target <= SLICES'(1) << best_index;
    end
  end

  // a flag per slice that its count is nonzero, registered beside the send logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_credit <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        has_credit[slice] <= (count_next[slice] != 4'd0);
      end
    end
  end

  assign send = pool_valid & ((target & has_credit) != '0);
  assign sent = send ? target : '0;

  // distribution register at the pool, then one register per column of two slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_return <= 1'b0;
      spread_valid <= '0;
    end else begin
      space_return <= send;
      spread_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      spread_ppa <= pool_ppa;
    end
  end

  for (genvar column = 0; column < SLICES / 2; column++) begin : gen_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_fp_valid[2*column +: 2] <= '0;
      end else begin
        slice_fp_valid[2*column +: 2] <= spread_valid[2*column +: 2];
      end
    end

    always_ff @(posedge clk) begin
      if (spread_valid[2*column +: 2] != '0) begin
        slice_fp_ppa[column] <= spread_ppa;
      end
    end
  end

endmodule
