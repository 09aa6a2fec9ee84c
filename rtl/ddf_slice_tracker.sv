module ddf_slice_tracker
  import ddf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic allocate,
  input  logic [PPA_BITS-1:0] allocate_pointer,
  input  logic [TAG_BITS-1:0] allocate_tag,
  input  logic [SET_BITS-1:0] allocate_set,
  input  logic [LPA_BITS-1:0] allocate_lpa,
  input  logic [5:0] allocate_slot,
  input  logic [7:0] allocate_sequence,
  output logic available,

  input  logic response_valid,
  input  logic [ENTRY_BITS-1:0] response_entry,
  input  logic response_generation,
  output logic response_accept,
  output logic response_stale,
  output logic [5:0] response_slot,

  input  logic [ENTRY_BITS-1:0] stage_entry,
  input  logic stage_release,
  output logic [SET_BITS-1:0] stage_set,
  output logic [TAG_BITS-1:0] stage_tag,
  output logic [PPA_BITS-1:0] stage_pointer,
  output logic [LPA_BITS-1:0] stage_lpa,

  input  logic [7:0] accepted_count,
  input  logic request_credit,
  output logic vq_valid,
  output logic [PPA_BITS-1:0] vq_ppa,
  output logic [ENTRY_BITS-1:0] vq_entry,
  output logic vq_gen
);

  localparam int POINTER_BITS = $clog2(TRACKER_DEPTH);
  localparam int COUNT_BITS = $clog2(TRACKER_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(TRACKER_DEPTH - 1);

  logic [TRACKER_DEPTH-1:0] busy;
  logic [TRACKER_DEPTH-1:0] waiting;
  logic [TRACKER_DEPTH-1:0] generation;
  logic [COUNT_BITS-1:0] free_count;
  localparam int STAGE_BITS = SET_BITS + TAG_BITS + PPA_BITS + LPA_BITS;

  logic [TRACKER_DEPTH-1:0][STAGE_BITS-1:0] entry_stage;
  logic [TRACKER_DEPTH-1:0][PPA_BITS-1:0] entry_pointer;
  logic [TRACKER_DEPTH-1:0][5:0] entry_slot;
  logic [TRACKER_DEPTH-1:0][7:0] entry_sequence;

  logic free_found;
  logic [5:0] free_entry;
  logic [63:0] busy_padded;
  logic [63:0] waiting_padded;
  logic [63:0] generation_padded;
  logic in_range;

  // allocation of the lowest free entry
  ddf_slice_find_first #(
    .WIDTH(TRACKER_DEPTH)
  ) u_free (
    .request(~busy),
    .found(free_found),
    .index(free_entry)
  );

  assign available = (free_count != '0);

  // The lowest free entry loads every cycle, whether or not it is allocated, so
  // that its gate enable comes from the busy bits alone and not from the table
  // compare. Every read of an entry's fields is qualified by its busy bit.
  generate
    for (genvar k = 0; k < TRACKER_DEPTH; k++) begin : entry
      logic entry_clk;

      ddf_clock_gate u_gate (
        .clk(clk),
        .enable(free_found && (free_entry == 6'(k))),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      logic [PPA_BITS-1:0] pointer;
      logic [TAG_BITS-1:0] tag;
      logic [SET_BITS-1:0] set;
      logic [LPA_BITS-1:0] lpa;
      logic [5:0] slot;
      logic [7:0] sequence_number;

      always_ff @(posedge entry_clk) begin
        pointer <= allocate_pointer;
        tag <= allocate_tag;
        set <= allocate_set;
        lpa <= allocate_lpa;
        slot <= allocate_slot;
        sequence_number <= allocate_sequence;
      end

      assign entry_stage[k] = {set, tag, pointer, lpa};
      assign entry_pointer[k] = pointer;
      assign entry_slot[k] = slot;
      assign entry_sequence[k] = sequence_number;
    end
  endgenerate

  // response check
  assign busy_padded = 64'(busy);
  assign waiting_padded = 64'(waiting);
  assign generation_padded = 64'(generation);
  assign in_range = (response_entry < 6'(TRACKER_DEPTH));
  assign response_accept = response_valid & busy_padded[response_entry] & waiting_padded[response_entry]
                         & (generation_padded[response_entry] == response_generation);
  assign response_stale = response_valid & ~response_accept;

  ddf_slice_select #(
    .WIDTH(6),
    .COUNT(TRACKER_DEPTH)
  ) u_response_slot (
    .values(entry_slot),
    .index(in_range ? response_entry[POINTER_BITS-1:0] : '0),
    .selected(response_slot)
  );

  // outcome fields for the staging register
  ddf_slice_select #(
    .WIDTH(STAGE_BITS),
    .COUNT(TRACKER_DEPTH)
  ) u_stage (
    .values(entry_stage),
    .index(stage_entry[POINTER_BITS-1:0]),
    .selected({stage_set, stage_tag, stage_pointer, stage_lpa})
  );

  // entry state
  logic [TRACKER_DEPTH-1:0] allocate_select;
  logic [TRACKER_DEPTH-1:0] release_select;
  logic [TRACKER_DEPTH-1:0] response_select;

  assign allocate_select = {TRACKER_DEPTH{allocate & free_found}} & (TRACKER_DEPTH'(1) << free_entry);
  assign release_select = {TRACKER_DEPTH{stage_release}} & (TRACKER_DEPTH'(1) << stage_entry);
  assign response_select = {TRACKER_DEPTH{response_accept}} & (TRACKER_DEPTH'(1) << response_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      waiting <= '0;
      generation <= '0;
      free_count <= COUNT_BITS'(TRACKER_DEPTH);
    end else begin
      busy <= (busy | allocate_select) & ~release_select;
      waiting <= (waiting | allocate_select) & ~response_select;
      generation <= generation ^ allocate_select;
      if (allocate & ~stage_release) begin
        free_count <= free_count - 1'b1;
      end else if (stage_release & ~allocate) begin
        free_count <= free_count + 1'b1;
      end
    end
  end

  // the request in the check register waits until every decision made before its match has
  // been accepted, and it is compared every cycle, so the sequence difference never wraps
  logic [TRACKER_DEPTH-1:0][POINTER_BITS-1:0] request_entry;
  logic [POINTER_BITS-1:0] request_write;
  logic [POINTER_BITS-1:0] request_check;
  logic [POINTER_BITS-1:0] request_read;
  logic [COUNT_BITS-1:0] unchecked_count;
  logic [COUNT_BITS-1:0] ready_count;
  logic [2:0] credits;
  logic [POINTER_BITS-1:0] next_check_entry;
  logic [7:0] next_check_sequence;
  logic check_valid;
  logic [7:0] check_sequence;
  logic [7:0] pending;
  logic check_pass;
  logic check_load;
  logic [POINTER_BITS-1:0] read_entry;
  logic [PPA_BITS-1:0] read_pointer;
  logic send;

  ddf_slice_select #(
    .WIDTH(POINTER_BITS),
    .COUNT(TRACKER_DEPTH)
  ) u_check_entry (
    .values(request_entry),
    .index(request_check),
    .selected(next_check_entry)
  );

  ddf_slice_select #(
    .WIDTH(8),
    .COUNT(TRACKER_DEPTH)
  ) u_check_sequence (
    .values(entry_sequence),
    .index(next_check_entry),
    .selected(next_check_sequence)
  );

  ddf_slice_select #(
    .WIDTH(POINTER_BITS),
    .COUNT(TRACKER_DEPTH)
  ) u_read_entry (
    .values(request_entry),
    .index(request_read),
    .selected(read_entry)
  );

  ddf_slice_select #(
    .WIDTH(PPA_BITS),
    .COUNT(TRACKER_DEPTH)
  ) u_read_pointer (
    .values(entry_pointer),
    .index(read_entry),
    .selected(read_pointer)
  );

  assign pending = check_sequence - accepted_count;
  assign check_pass = check_valid & ((pending == 8'd0) | pending[7]);
  assign check_load = (unchecked_count != '0) & (~check_valid | check_pass);
  assign send = (ready_count != '0) & (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (allocate) begin
      request_entry[request_write] <= free_entry[POINTER_BITS-1:0];
    end
    if (check_load) begin
      check_sequence <= next_check_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write <= '0;
      request_check <= '0;
      request_read <= '0;
      unchecked_count <= '0;
      ready_count <= '0;
      check_valid <= 1'b0;
      credits <= '0;
    end else begin
      if (allocate) begin
        request_write <= (request_write == LAST) ? '0 : request_write + 1'b1;
      end
      if (check_load) begin
        request_check <= (request_check == LAST) ? '0 : request_check + 1'b1;
      end
      if (send) begin
        request_read <= (request_read == LAST) ? '0 : request_read + 1'b1;
      end
      if (allocate & ~check_load) begin
        unchecked_count <= unchecked_count + 1'b1;
      end else if (check_load & ~allocate) begin
        unchecked_count <= unchecked_count - 1'b1;
      end
      ready_count <= ready_count + COUNT_BITS'(check_pass) - COUNT_BITS'(send);
      check_valid <= check_load | (check_valid & ~check_pass);
      credits <= credits + 3'(request_credit) - 3'(send);
    end
  end

  // verify request port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vq_valid <= 1'b0;
    end else begin
      vq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    vq_ppa <= send ? read_pointer : '0;
    vq_entry <= send ? ENTRY_BITS'(read_entry) : '0;
    vq_gen <= send & generation[read_entry];
  end

endmodule
