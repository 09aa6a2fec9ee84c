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
  localparam int TAGGED_BITS = REQUEST_BITS + SLICE_BITS;
  localparam int COLUMNS = SLICES / 2;

  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] pop;
  logic [SLICES-1:0][TAGGED_BITS-1:0] head;
  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS-1:0] column_pop;
  logic [COLUMNS-1:0][TAGGED_BITS-1:0] column_head;
  logic [1:0] half_valid;
  logic [1:0] half_pop;
  logic [1:0][TAGGED_BITS-1:0] half_head;
  logic [1:0] root_grant;
  logic root_valid;
  logic root_ready;
  logic [TAGGED_BITS-1:0] root_request;

  // receive buffer per slice, sized to its credits
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    /* verilator lint_off PINCONNECTEMPTY */
    ddf_top_fifo #(
      .WIDTH(TAGGED_BITS),
      .DEPTH(VQ_CREDITS)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(vq_valid[slice]),
      .push_data({SLICE_BITS'(slice), vq_ppa[slice], vq_entry[slice], vq_gen[slice]}),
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
  end

  // arbitration tree, one registered node per column and per half of the spine
  // the latency of a verify request does not matter, so every level is a small buffer that takes
  // a request only while it has room
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    ddf_top_request_node #(
      .WIDTH(TAGGED_BITS)
    ) u_node (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .child_valid(pending[2*column +: 2]),
      .child_data(head[2*column +: 2]),
      .child_pop(pop[2*column +: 2]),
      .head_valid(column_valid[column]),
      .head_data(column_head[column]),
      .pop(column_pop[column])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : gen_half
    ddf_top_request_node #(
      .WIDTH(TAGGED_BITS)
    ) u_node (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .child_valid(column_valid[2*half +: 2]),
      .child_data(column_head[2*half +: 2]),
      .child_pop(column_pop[2*half +: 2]),
      .head_valid(half_valid[half]),
      .head_data(half_head[half]),
      .pop(half_pop[half])
    );
  end

  // root choice and the port queue
  ddf_top_arbiter #(
    .N(2)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(half_valid),
    .advance(root_ready),
    .grant(root_grant)
  );

  assign root_valid = (half_valid != '0);
  assign half_pop = root_ready ? root_grant : '0;
  assign root_request = root_grant[1] ? half_head[1] : half_head[0];

  ddf_top_skid #(
    .WIDTH(TAGGED_BITS)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(root_valid),
    .in_data(root_request),
    .in_ready(root_ready),
    .out_valid(vreq_valid),
    .out_data({vreq_tag[VTAG_BITS-1:ENTRY_BITS+1], vreq_ppa, vreq_tag[ENTRY_BITS:0]}),
    .out_ready(vreq_ready)
  );

endmodule
