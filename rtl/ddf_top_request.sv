module ddf_top_request
  import ddf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ready,
  input  logic [SLICES-1:0] vq_valid,
  input  logic [SLICES-1:0][PPA_BITS-1:0] vq_ppa,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0] vq_entry,
  input  logic [SLICES-1:0] vq_gen,
  output logic [SLICES-1:0] vq_credit,
  output logic vreq_valid,
  output logic [PPA_BITS-1:0] vreq_ppa,
  output logic [VTAG_BITS-1:0] vreq_tag,
  input  logic vreq_ready
);

  localparam int REQUEST_BITS = PPA_BITS + ENTRY_BITS + 1;

  logic take;
  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] pop;
  logic [SLICES-1:0][REQUEST_BITS-1:0] head;
  logic [SLICES-1:0][REQUEST_BITS-1:0] granted_head;
  logic [REQUEST_BITS-1:0] chosen;
  logic [SLICE_BITS-1:0] chosen_slice;
  logic output_clk;

  assign take = !vreq_valid | vreq_ready;
  assign pop = take ? grant : '0;

  // receive buffer per slice, sized to its credits
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    /* verilator lint_off PINCONNECTEMPTY */
    ddf_top_fifo #(
      .WIDTH(REQUEST_BITS),
      .DEPTH(VQ_CREDITS)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(vq_valid[slice]),
      .push_data({vq_ppa[slice], vq_entry[slice], vq_gen[slice]}),
      .pop(pop[slice]),
      .head_valid(pending[slice]),
      .head_data(head[slice]),
      .full()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ddf_top_credit #(
      .COUNT(VQ_CREDITS)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .ready(ready),
      .release_entry(pop[slice]),
      .credit(vq_credit[slice])
    );

    assign granted_head[slice] = grant[slice] ? head[slice] : '0;
  end

  // round robin over the slices
  ddf_top_arbiter #(
    .N(SLICES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(pending),
    .advance(take),
    .grant(grant)
  );

  always_comb begin
    chosen = '0;
    chosen_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      chosen = chosen | granted_head[slice];
      chosen_slice = chosen_slice | (grant[slice] ? SLICE_BITS'(slice) : '0);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vreq_valid <= 1'b0;
    end else if (take) begin
      vreq_valid <= (pending != '0);
    end
  end

  ddf_clock_gate u_output_gate (
    .clk(clk),
    .enable((take & (pending != '0)) | !rst_n),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      vreq_ppa <= '0;
      vreq_tag <= '0;
    end else begin
      vreq_ppa <= chosen[REQUEST_BITS-1:ENTRY_BITS+1];
      vreq_tag <= {chosen_slice, chosen[ENTRY_BITS:0]};
    end
  end

endmodule
