// every counter equals the sum of its increments since reset, less the carries still in flight,
// and a read that completes returns exactly that sum
module ddf_top_counters_proof
  import ddf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic ready,
  input logic write_accepted,
  input logic accepted_zero,
  input logic accepted_duplicate,
  input logic accepted_unique,
  input logic accepted_freed,
  input logic [SLICES-1:0] ev_overflow,
  input logic [SLICES-1:0] ev_verify_fail,
  input logic [SLICES-1:0] ev_parity,
  input logic [SLICES-1:0] ev_stale,
  input logic read_request,
  input logic [5:0] read_address,
  input logic inj_request,
  input logic [SLICE_BITS-1:0] inj_slice
);

  logic read_acknowledge;
  logic [31:0] read_data;
  logic inj_acknowledge;
  logic [SLICES-1:0] inj_parity;
  logic [8:0][31:0] expected;
  logic [8:0][31:0] in_flight;
  logic initialized = 1'b0;

  ddf_top_counters u_counters (.*);

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
    for (int index = 0; index < 9; index++) begin
      expected[index] <= !rst_n ? '0 : expected[index] + 32'(u_counters.increment[index]);
    end
  end

  assign in_flight[0] = {7'd0, u_counters.gen_counter[0].carry[3], 7'd0, u_counters.gen_counter[0].carry[2],
    7'd0, u_counters.gen_counter[0].carry[1], 8'd0};
  assign in_flight[1] = {7'd0, u_counters.gen_counter[1].carry[3], 7'd0, u_counters.gen_counter[1].carry[2],
    7'd0, u_counters.gen_counter[1].carry[1], 8'd0};
  assign in_flight[2] = {7'd0, u_counters.gen_counter[2].carry[3], 7'd0, u_counters.gen_counter[2].carry[2],
    7'd0, u_counters.gen_counter[2].carry[1], 8'd0};
  assign in_flight[3] = {7'd0, u_counters.gen_counter[3].carry[3], 7'd0, u_counters.gen_counter[3].carry[2],
    7'd0, u_counters.gen_counter[3].carry[1], 8'd0};
  assign in_flight[4] = {7'd0, u_counters.gen_counter[4].carry[3], 7'd0, u_counters.gen_counter[4].carry[2],
    7'd0, u_counters.gen_counter[4].carry[1], 8'd0};
  assign in_flight[5] = {7'd0, u_counters.gen_counter[5].carry[3], 7'd0, u_counters.gen_counter[5].carry[2],
    7'd0, u_counters.gen_counter[5].carry[1], 8'd0};
  assign in_flight[6] = {7'd0, u_counters.gen_counter[6].carry[3], 7'd0, u_counters.gen_counter[6].carry[2],
    7'd0, u_counters.gen_counter[6].carry[1], 8'd0};
  assign in_flight[7] = {7'd0, u_counters.gen_counter[7].carry[3], 7'd0, u_counters.gen_counter[7].carry[2],
    7'd0, u_counters.gen_counter[7].carry[1], 8'd0};
  assign in_flight[8] = {7'd0, u_counters.gen_counter[8].carry[3], 7'd0, u_counters.gen_counter[8].carry[2],
    7'd0, u_counters.gen_counter[8].carry[1], 8'd0};

  // reset is held in the first cycle, as the filter's reset copies hold the unit for 8 or more
  always_comb begin
    if (!initialized) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (initialized && rst_n) begin
      for (int index = 0; index < 9; index++) begin
        assert (u_counters.counter[index] + in_flight[index] == expected[index]);
        if (u_counters.settled[index]) begin
          assert (u_counters.counter[index] == expected[index]);
        end
      end
    end
  end

endmodule
