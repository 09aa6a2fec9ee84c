module ddf_top_request_node #(
  parameter int WIDTH = 40
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [1:0] child_valid,
  input  logic [1:0][WIDTH-1:0] child_data,
  output logic [1:0] child_pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop
);

  logic full;
  logic room;
  logic [1:0] grant;

  // the room check uses only the buffer's own state, so a pop from above does not reach the children
  assign room = !full;

  ddf_top_arbiter #(
    .N(2)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(child_valid),
    .advance(room),
    .grant(grant)
  );

  assign child_pop = room ? grant : '0;

  ddf_top_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(2)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(child_pop != '0),
    .push_data(grant[1] ? child_data[1] : child_data[0]),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .full(full)
  );

endmodule
