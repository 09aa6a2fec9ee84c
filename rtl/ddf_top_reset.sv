module ddf_top_reset
  import ddf_pkg::*;
#(
  parameter int UNITS = 7
) (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic [SLICES-1:0] init_done,
  output logic [UNITS-1:0] unit_reset_n,
  output logic [SLICES-1:0] slice_reset_n,
  output logic [UNITS-1:0] unit_ready,
  output logic fabric_reset_n
);

  logic core_sync_n;
  logic core_stage_n;
  logic fabric_sync_n;
  logic [SLICES-1:0] init_stage;
  logic armed;
  logic all_ready;

  // synchronizers
  ddf_sync u_core_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .async_in(core_rst_n),
    .sync_out(core_sync_n)
  );

  ddf_sync u_fabric_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .async_in(fabric_rst_n),
    .sync_out(fabric_sync_n)
  );

  // core reset pipeline, one register per unit and per slice
  always_ff @(posedge core_clk) begin
    core_stage_n <= core_sync_n;
    unit_reset_n <= {UNITS{core_stage_n}};
    slice_reset_n <= {SLICES{core_stage_n}};
  end

  always_ff @(posedge fabric_clk) begin
    fabric_reset_n <= fabric_sync_n;
  end

  // slice initialisation
  always_ff @(posedge core_clk) begin
    init_stage <= init_done;
  end

  // armed is set only once every slice has reported init_done low, so a value left over from
  // before the reset is never taken as the end of initialisation
  always_ff @(posedge core_clk) begin
    if (!core_stage_n) begin
      armed <= 1'b0;
      all_ready <= 1'b0;
      unit_ready <= '0;
    end else begin
      armed <= armed | (init_stage == '0);
      all_ready <= armed & (&init_stage);
      unit_ready <= {UNITS{all_ready}};
    end
  end

endmodule
