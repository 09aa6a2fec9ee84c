module ddf_top_skid #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic take;
  logic move;
  logic out_clk;
  logic skid_clk;

  // in_ready is a flop, so out_ready reaches only the load enables and the two valid flops
  assign in_ready = !skid_valid;
  assign take = in_valid & !skid_valid;
  assign move = !out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (move) begin
      out_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | take;
    end
  end

  // output register
  // it also loads while in reset, when the source offers zeros, so that the data outputs and
  // dec_free_valid are known once the reset has acted
  ddf_clock_gate u_out_gate (
    .clk(clk),
    .enable(!rst_n | (move & (skid_valid | take))),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // skid register, loaded with every word taken while the output register holds one; out_ready
  // is left out of this enable because the skid register is only used when it was low
  ddf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(out_valid & take),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
