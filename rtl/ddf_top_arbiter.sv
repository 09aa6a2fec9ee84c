module ddf_top_arbiter #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_pointer;
  logic [N-1:0] upper_request;
  logic [N-1:0] chosen_request;

  // requests at or after the pointer win, lowest position first
  assign upper_request = request & ~(priority_pointer - N'(1));
  assign chosen_request = (upper_request != '0) ? upper_request : request;
  assign grant = chosen_request & (~chosen_request + N'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_pointer <= N'(1);
    end else if (advance && (request != '0)) begin
      priority_pointer <= {grant[N-2:0], grant[N-1]};
    end
  end

endmodule
