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
  logic core_reset_n;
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

  // core reset distribution, a register at the middle of the spine and then one register per
  // unit and per slice placed near its loads. the synchronizer sits at the west edge, and a
  // single hop from it to the east slices does not fit in one cycle. every core output is closed
  // after the fifth core_clk edge with core_rst_n low.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_sync_n;
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_unit
    logic copy_n;

    always_ff @(posedge core_clk) begin
      copy_n <= core_reset_n;
    end

    assign unit_reset_n[unit] = copy_n;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    logic copy_n;

    always_ff @(posedge core_clk) begin
      copy_n <= core_reset_n;
    end

    assign slice_reset_n[slice] = copy_n;
  end

  // the bus slave is reset straight from its synchronizer, so hreadyout is low from the third
  // fabric_clk edge after fabric_rst_n falls
  assign fabric_reset_n = fabric_sync_n;

  // slice initialisation
  always_ff @(posedge core_clk) begin
    init_stage <= init_done;
  end

  // armed is set only once every slice has reported init_done low, so a value left over from
  // before the reset is never taken as the end of initialisation
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      all_ready <= 1'b0;
    end else begin
      armed <= armed | (init_stage == '0);
      all_ready <= armed & (&init_stage);
    end
  end

  // one ready register per unit, placed near its loads
  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_ready
    logic copy;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        copy <= 1'b0;
      end else begin
        copy <= all_ready;
      end
    end

    assign unit_ready[unit] = copy;
  end

endmodule
