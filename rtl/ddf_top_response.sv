module ddf_top_response
  import ddf_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int COLUMNS = SLICES / 2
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
  input  logic [SLICES-1:0] lookup_ready,
  output logic hold,
  output logic [SLICES-1:0] vs_valid,
  output logic [COLUMNS-1:0][LINE_BITS-1:0] vs_line,
  output logic [COLUMNS-1:0][ENTRY_BITS-1:0] vs_entry,
  output logic [COLUMNS-1:0] vs_gen,
  output logic [COLUMNS-1:0] vs_poison
);

  localparam int PAYLOAD_BITS = LINE_BITS + VTAG_BITS + 1;
  // wide registers are gated in groups of at most 128 flops, so that no gated clock subtree is deep
  localparam int PAYLOAD_GROUPS = (PAYLOAD_BITS + 127) / 128;
  localparam int PAYLOAD_GROUP_BITS = (PAYLOAD_BITS + PAYLOAD_GROUPS - 1) / PAYLOAD_GROUPS;
  localparam int OFFER_BITS = LINE_BITS + ENTRY_BITS + 2;
  localparam int OFFER_GROUPS = (OFFER_BITS + 127) / 128;
  localparam int OFFER_GROUP_BITS = (OFFER_BITS + OFFER_GROUPS - 1) / OFFER_GROUPS;

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0][2:0] age;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] write_enable;
  logic [DEPTH-1:0] urgent;
  logic [DEPTH-1:0] pool;
  logic [DEPTH-1:0] same_age;
  logic [DEPTH-1:0] candidates;
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0][SLICE_BITS-1:0] entry_slice;
  logic [SLICE_BITS-1:0] select_slice;
  logic pick_valid;
  logic [DEPTH-1:0] pick;
  logic [SLICE_BITS-1:0] pick_slice;
  logic pick_urgent;
  logic [DEPTH-1:0][PAYLOAD_BITS-1:0] picked_payload;
  logic [PAYLOAD_BITS-1:0] payload_in;
  logic [PAYLOAD_BITS-1:0] payload_out;
  logic offer_valid;
  logic [DEPTH-1:0] offer;
  logic [SLICE_BITS-1:0] offer_slice;
  logic offer_urgent;
  logic [COLUMNS-1:0] offer_column;
  logic [OFFER_BITS-1:0] offer_next;
  logic [OFFER_BITS-1:0] offer_data;
  logic crowded;
  logic forced;
  logic conflict;
  logic deliver;
  logic [DEPTH-1:0] delivered;
  logic open;

  // receive buffer, any free entry
  // the read path sends only against a credit, so a free entry always exists when vrsp_valid is high.
  // vrsp_valid is ignored until the port opens, in the cycle in which wr_ready first rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= ready;
    end
  end

  assign free_first = ~occupied & (occupied + DEPTH'(1));
  assign write_enable = (vrsp_valid & open) ? free_first : '0;
  assign payload_in = {vrsp_line, vrsp_tag, vrsp_poison};

  // the lowest free entry loads every cycle, so that its gate enable comes from the occupancy flops
  // and not from vrsp_valid. a payload is read only through the select and the pick, which take
  // occupied entries alone, and an occupied entry does not load again until it has been delivered.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic [PAYLOAD_BITS-1:0] payload;

    for (genvar group = 0; group < PAYLOAD_GROUPS; group++) begin : gen_group
      localparam int LOW = group * PAYLOAD_GROUP_BITS;
      localparam int BITS = (PAYLOAD_BITS - LOW < PAYLOAD_GROUP_BITS) ? PAYLOAD_BITS - LOW : PAYLOAD_GROUP_BITS;

      logic group_clk;
      logic [BITS-1:0] value;

      ddf_clock_gate u_gate (
        .clk(clk),
        .enable(free_first[entry]),
        .test_mode(test_mode),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        value <= payload_in[LOW +: BITS];
      end

      assign payload[LOW +: BITS] = value;
    end

    assign urgent[entry] = (age[entry] == 3'(RSP_WAIT_MAX));
    assign entry_slice[entry] = payload[VTAG_BITS:VTAG_BITS-2];
    assign picked_payload[entry] = pick[entry] ? payload : '0;
  end

  // pick, oldest first and lowest entry on a tie
  // the entries in the pick and offer registers are passed over, so a response that is refused
  // at the offer register lets the responses behind it move, and the pick starts from registers
  assign pool = occupied & ~pick & ~offer;

  always_comb begin
    candidates = '0;
    for (int wait_cycles = 0; wait_cycles <= RSP_WAIT_MAX; wait_cycles++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        same_age[entry] = pool[entry] & (age[entry] == 3'(wait_cycles));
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
      pick <= '0;
    end else begin
      pick_valid <= (pool != '0);
      pick <= select;
    end
  end

  always_ff @(posedge clk) begin
    pick_slice <= select_slice;
    pick_urgent <= ((select & urgent) != '0);
  end

  // offer register, loaded from registered selects next to the receive buffer
  always_comb begin
    payload_out = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      payload_out = payload_out | picked_payload[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_column <= '0;
    end else begin
      offer_valid <= pick_valid;
      offer_column <= pick_valid ? COLUMNS'(1) << pick_slice[SLICE_BITS-1:1] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= '0;
    end else begin
      offer <= pick;
    end
  end

  always_ff @(posedge clk) begin
    offer_slice <= pick_slice;
    offer_urgent <= pick_urgent;
  end

  assign offer_next = {payload_out[PAYLOAD_BITS-1:VTAG_BITS+1], payload_out[ENTRY_BITS+1:0]};

  for (genvar group = 0; group < OFFER_GROUPS; group++) begin : gen_offer_group
    localparam int LOW = group * OFFER_GROUP_BITS;
    localparam int BITS = (OFFER_BITS - LOW < OFFER_GROUP_BITS) ? OFFER_BITS - LOW : OFFER_GROUP_BITS;

    logic group_clk;
    logic [BITS-1:0] value;

    ddf_clock_gate u_gate (
      .clk(clk),
      .enable(pick_valid),
      .test_mode(test_mode),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      value <= offer_next[LOW +: BITS];
    end

    assign offer_data[LOW +: BITS] = value;
  end

  // delivery
  // a response never goes to a slice in the cycle in which that slice is sent a lookup, because
  // both use the slice's single-ported write buffer. an offer that meets a lookup for its slice is
  // refused, and it waits without cost while the buffer has room. once it has waited RSP_WAIT_MAX
  // cycles and the buffer is full it goes anyway and the operation bus is held for one cycle.
  // hold is taken from the stage registers alone to keep it off the credit path. it can also fall
  // in a cycle in which the stage is stalled for credits, where it costs nothing.
  assign crowded = (occupied == '1);
  assign forced = offer_urgent & crowded;
  assign conflict = lookup_ready[offer_slice];
  assign deliver = offer_valid & (!conflict | forced);
  assign hold = offer_valid & forced & lookup_busy[offer_slice];
  assign delivered = deliver ? offer : '0;

  // occupancy and waiting time
  // the age of a free entry is held at zero, so a response starts at zero without vrsp_valid
  // reaching the age flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      age <= '0;
    end else begin
      occupied <= (occupied & ~delivered) | write_enable;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (!occupied[entry]) begin
          age[entry] <= 3'd0;
        end else if (age[entry] != 3'(RSP_WAIT_MAX)) begin
          age[entry] <= age[entry] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vs_valid <= '0;
    end else begin
      vs_valid <= deliver ? SLICES'(1) << offer_slice : '0;
    end
  end

  // response bus, one copy for each column of two slices
  // a copy loads for every offer to its column, delivered or not, so its clock enable comes from a
  // register. vs_valid marks the cycle that counts.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic [OFFER_BITS-1:0] copy;

    for (genvar group = 0; group < OFFER_GROUPS; group++) begin : gen_group
      localparam int LOW = group * OFFER_GROUP_BITS;
      localparam int BITS = (OFFER_BITS - LOW < OFFER_GROUP_BITS) ? OFFER_BITS - LOW : OFFER_GROUP_BITS;

      logic group_clk;
      logic [BITS-1:0] value;

      ddf_clock_gate u_gate (
        .clk(clk),
        .enable(offer_column[column]),
        .test_mode(test_mode),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        value <= offer_data[LOW +: BITS];
      end

      assign copy[LOW +: BITS] = value;
    end

    assign {vs_line[column], vs_entry[column], vs_gen[column], vs_poison[column]} = copy;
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
