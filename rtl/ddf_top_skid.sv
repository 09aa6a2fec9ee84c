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

  logic full;
  logic write_pointer;
  logic read_pointer;
  logic push;
  logic pop;
  logic [1:0][WIDTH-1:0] entry_data;

  // two-entry queue with registered pointers
  // out_ready reaches only out_valid, full and the read pointer. the entries load from registered
  // state alone, and out_data is selected by the read pointer, so no data flop depends on the port.
  assign in_ready = !full;
  assign push = in_valid & !full;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      full <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      out_valid <= full | push | (out_valid & !pop);
      full <= full ? !pop : (out_valid & push & !pop);
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // entries
  // the free entry at the write pointer loads every cycle, and both entries load while in reset,
  // when the source offers zeros, so that the data outputs and dec_free_valid are known once the
  // reset has acted. an entry is read only while it is occupied.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    ddf_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n | ((write_pointer == 1'(entry)) & !full)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry_data[entry] = data;
  end

  assign out_data = read_pointer ? entry_data[1] : entry_data[0];

endmodule
