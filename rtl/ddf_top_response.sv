module ddf_top_response
  import ddf_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ready,
  input  logic vrsp_valid,
  input  logic [LINE_BITS-1:0] vrsp_line,
  input  logic [VTAG_BITS-1:0] vrsp_tag,
  input  logic vrsp_poison,
  output logic vrsp_credit,
  input  logic [SLICES-1:0] lookup_busy,
  output logic hold,
  output logic [SLICES-1:0] vs_valid,
  output logic [LINE_BITS-1:0] vs_line,
  output logic [ENTRY_BITS-1:0] vs_entry,
  output logic vs_gen,
  output logic vs_poison
);

  localparam int PAYLOAD_BITS = LINE_BITS + VTAG_BITS + 1;

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0][2:0] age;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] write_enable;
  logic [DEPTH-1:0] urgent;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] same_age;
  logic [DEPTH-1:0] candidates;
  logic [DEPTH-1:0] select;
  logic deliver;
  logic [DEPTH-1:0][PAYLOAD_BITS-1:0] selected_payload;
  logic [PAYLOAD_BITS-1:0] delivered_payload;
  logic [LINE_BITS-1:0] delivered_line;
  logic [SLICE_BITS-1:0] delivered_slice;
  logic [ENTRY_BITS-1:0] delivered_entry;
  logic delivered_gen;
  logic delivered_poison;
  logic deliver_clk;

  // receive buffer, any free entry
  // the read path sends only against a credit, so a free entry always exists when vrsp_valid is high
  assign free_first = ~occupied & (occupied + DEPTH'(1));
  assign write_enable = vrsp_valid ? free_first : '0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;
    logic [PAYLOAD_BITS-1:0] payload;

    ddf_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable[entry]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= {vrsp_line, vrsp_tag, vrsp_poison};
    end

    assign urgent[entry] = (age[entry] == 3'(RSP_WAIT_MAX));
    assign blocked[entry] = lookup_busy[payload[VTAG_BITS:VTAG_BITS-2]];
    assign selected_payload[entry] = select[entry] ? payload : '0;
  end

  // delivery choice
  // a response never goes to a slice in the cycle in which that slice is sent a lookup, because
  // both use the slice's single-ported write buffer. once a response has waited RSP_WAIT_MAX cycles
  // it goes anyway and the operation bus is held for one cycle.
  assign eligible = occupied & (~blocked | urgent);

  // oldest first, lowest entry on a tie
  always_comb begin
    candidates = '0;
    for (int wait_cycles = 0; wait_cycles <= RSP_WAIT_MAX; wait_cycles++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        same_age[entry] = eligible[entry] & (age[entry] == 3'(wait_cycles));
      end
      if (same_age != '0) begin
        candidates = same_age;
      end
    end
  end

  assign select = candidates & (~candidates + DEPTH'(1));
  assign deliver = (eligible != '0);
  assign hold = ((select & urgent & blocked) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      age <= '0;
    end else begin
      occupied <= (occupied & ~select) | write_enable;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (write_enable[entry]) begin
          age[entry] <= 3'd0;
        end else if (occupied[entry] && (age[entry] != 3'(RSP_WAIT_MAX))) begin
          age[entry] <= age[entry] + 3'd1;
        end
      end
    end
  end

  // delivery register, drives the response bus to every slice
  always_comb begin
    delivered_payload = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      delivered_payload = delivered_payload | selected_payload[entry];
    end
  end

  assign {delivered_line, delivered_slice, delivered_entry, delivered_gen, delivered_poison} = delivered_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vs_valid <= '0;
    end else begin
      vs_valid <= deliver ? SLICES'(1) << delivered_slice : '0;
    end
  end

  ddf_clock_gate u_deliver_gate (
    .clk(clk),
    .enable(deliver),
    .test_mode(test_mode),
    .gated_clk(deliver_clk)
  );

  always_ff @(posedge deliver_clk) begin
    vs_line <= delivered_line;
    vs_entry <= delivered_entry;
    vs_gen <= delivered_gen;
    vs_poison <= delivered_poison;
  end

  // response credits
  ddf_top_credit #(
    .COUNT(DEPTH)
  ) u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .ready(ready),
    .release_entry(deliver),
    .credit(vrsp_credit)
  );

endmodule
