module ddf_top_credit #(
  parameter int COUNT = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic release_entry,
  output logic credit
);

  logic granted;
  logic [3:0] owed;
  logic pulse;

  assign pulse = (owed != 4'd0) | release_entry;

  // initial grant once the slices are ready, then one pulse per freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      owed <= 4'd0;
      credit <= 1'b0;
    end else begin
      credit <= pulse;
      if (ready && !granted) begin
        granted <= 1'b1;
        owed <= 4'(COUNT);
      end else begin
        owed <= owed + 4'(release_entry) - 4'(pulse);
      end
    end
  end

endmodule
