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

  // in_ready is a flop, so out_ready reaches only the output register's load select and the two
  // valid flops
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
  // dec_free_valid are known once the reset has acted.
  // the gate opens whenever a word is offered or waiting and the load condition selects inside
  // it, because out_ready is a port and arrives too late for a gate clocked ahead of its flops
  ddf_clock_gate u_out_gate (
    .clk(clk),
    .enable(!rst_n | skid_valid | in_valid),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n | (move & (skid_valid | take))) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // skid register
  // it loads every cycle while it is empty, so that its enable is a flop. its contents are used
  // only while skid_valid is set, and it holds from the cycle that sets skid_valid.
  ddf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(!skid_valid),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
