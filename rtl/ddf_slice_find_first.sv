module ddf_slice_find_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic found,
  output logic [5:0] index
);

  logic [63:0] padded;
  logic [7:0] group_any;
  logic [7:0][2:0] group_position;
  logic [2:0] group;

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        result = 3'(i);
      end
    end
    return result;
  endfunction

  assign padded = 64'(request);

  // every group encoded at once, then the lowest group chosen
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |padded[8*g +: 8];
      group_position[g] = lowest(padded[8*g +: 8]);
    end
  end

  assign group = lowest(group_any);
  assign found = |group_any;
  assign index = {group, group_position[group]};

endmodule
