// every counter equals the sum of its increments since reset, less the carries still in flight,
// and a counter with no carry in flight equals that sum
module ddf_top_counters_check (
  input logic clk,
  input logic rst_n,
  input logic [8:0][3:0] increment,
  input logic [8:0][31:0] counter,
  input logic [8:0] settled
);

  logic [8:0][31:0] expected;
  logic [8:0][31:0] in_flight;
  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
    for (int index = 0; index < 9; index++) begin
      expected[index] <= !rst_n ? '0 : expected[index] + 32'(increment[index]);
    end
  end

  for (genvar index = 0; index < 9; index++) begin : gen_in_flight
    assign in_flight[index] = {7'd0, ddf_top_counters.gen_counter[index].carry[3], 7'd0,
      ddf_top_counters.gen_counter[index].carry[2], 7'd0, ddf_top_counters.gen_counter[index].carry[1], 8'd0};
  end

  // reset is held in the first cycle, as the filter's reset copies hold the unit for 8 or more
  always_comb begin
    if (!initialized) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (initialized && rst_n) begin
      for (int index = 0; index < 9; index++) begin
        assert (counter[index] + in_flight[index] == expected[index]);
        if (settled[index]) begin
          assert (counter[index] == expected[index]);
        end
      end
    end
  end

endmodule

bind ddf_top_counters ddf_top_counters_check u_check (.*);
