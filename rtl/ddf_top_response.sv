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
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] same_age;
  logic [DEPTH-1:0] candidates;
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0][SLICE_BITS-1:0] entry_slice;
  logic [SLICE_BITS-1:0] select_slice;
  logic pick_valid;
  logic [DEPTH-1:0] pick;
  logic [SLICE_BITS-1:0] pick_slice;
  logic pick_urgent;
  logic conflict;
  logic deliver;
  logic [DEPTH-1:0] delivered;
  logic [DEPTH-1:0][PAYLOAD_BITS-1:0] picked_payload;
  logic [PAYLOAD_BITS-1:0] payload_out;
  logic [LINE_BITS-1:0] delivered_line;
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
    assign entry_slice[entry] = payload[VTAG_BITS:VTAG_BITS-2];
    assign picked_payload[entry] = pick[entry] ? payload : '0;
  end

  // pick, oldest first and lowest entry on a tie
  // an entry whose delivery is refused can be picked again in the same cycle
  assign eligible = occupied & ~delivered;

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

  always_comb begin
    select_slice = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      select_slice = select_slice | (select[entry] ? entry_slice[entry] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (eligible != '0);
    end
  end

  always_ff @(posedge clk) begin
    pick <= select;
    pick_slice <= select_slice;
    pick_urgent <= ((select & urgent) != '0);
  end

  // delivery
  // a response never goes to a slice in the cycle in which that slice is sent a lookup, because
  // both use the slice's single-ported write buffer. a picked response that meets a lookup for its
  // slice is refused. once it has waited RSP_WAIT_MAX cycles it goes anyway and the operation bus
  // is held for one cycle.
  assign conflict = lookup_busy[pick_slice];
  assign deliver = pick_valid & (!conflict | pick_urgent);
  assign hold = pick_valid & pick_urgent & conflict;
  assign delivered = deliver ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      age <= '0;
    end else begin
      occupied <= (occupied & ~delivered) | write_enable;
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
  // the data is loaded for every pick from registered selects, and vs_valid says whether it goes
  always_comb begin
    payload_out = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      payload_out = payload_out | picked_payload[entry];
    end
  end

  assign delivered_line = payload_out[PAYLOAD_BITS-1:VTAG_BITS+1];
  assign delivered_entry = payload_out[ENTRY_BITS+1:2];
  assign delivered_gen = payload_out[1];
  assign delivered_poison = payload_out[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vs_valid <= '0;
    end else begin
      vs_valid <= deliver ? SLICES'(1) << pick_slice : '0;
    end
  end

  ddf_clock_gate u_deliver_gate (
    .clk(clk),
    .enable(pick_valid),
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
