module ddf_slice_select #(
  parameter int WIDTH = 8,
  parameter int COUNT = 8,
  localparam int INDEX_BITS = (COUNT > 1) ? $clog2(COUNT) : 1
) (
  input  logic [COUNT-1:0][WIDTH-1:0] values,
  input  logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0] selected
);

  // decoded select and a wide OR, which maps to AND-OR cells instead of a chain of multiplexers
  always_comb begin
    selected = '0;
    for (int k = 0; k < COUNT; k++) begin
      selected = selected | ({WIDTH{index == INDEX_BITS'(k)}} & values[k]);
    end
  end

endmodule
