module ddf_slice_verify
  import ddf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic lookup_write,
  input  logic [5:0] lookup_slot,
  input  logic [LINE_BITS-1:0] lookup_line,

  input  logic response_valid,
  input  logic response_read,
  input  logic [5:0] response_slot,
  input  logic [ENTRY_BITS-1:0] response_entry,
  input  logic response_poison,
  input  logic [LINE_BITS-1:0] response_line,

  output logic outcome_valid,
  output logic [ENTRY_BITS-1:0] outcome_entry,
  output logic outcome_equal,
  output logic slot_return_valid,
  output logic [5:0] slot_return,
  output logic fail_event
);

  localparam int HALF = LINE_BITS / 2;

  logic [HALF-1:0] buffer_low;
  logic [HALF-1:0] buffer_high;
  logic buffer_enable;
  logic [5:0] buffer_address;

  // write buffer, a lookup writes and a response reads at the same stage
  assign buffer_enable = lookup_write | response_read;
  assign buffer_address = lookup_write ? lookup_slot : response_slot;

  ddf_buffer_ram u_buffer_low (
    .clk(clk),
    .enable(buffer_enable),
    .write(lookup_write),
    .address(buffer_address),
    .write_data(lookup_line[HALF-1:0]),
    .read_data(buffer_low)
  );

  ddf_buffer_ram u_buffer_high (
    .clk(clk),
    .enable(buffer_enable),
    .write(lookup_write),
    .address(buffer_address),
    .write_data(lookup_line[LINE_BITS-1:HALF]),
    .read_data(buffer_high)
  );

  // response held for the buffer read
  logic line_clk;
  logic [LINE_BITS-1:0] held_line;
  logic held_valid;
  logic [ENTRY_BITS-1:0] held_entry;
  logic [5:0] held_slot;
  logic held_poison;

  // every response loads the line, stale ones too, so that the enable comes from the
  // port register, and the line is compared only in the cycle after an accepted one
  ddf_clock_gate u_line_gate (
    .clk(clk),
    .enable(response_valid),
    .test_mode(test_mode),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    held_line <= response_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= response_read;
    end
  end

  always_ff @(posedge clk) begin
    held_entry <= response_entry;
    held_slot <= response_slot;
    held_poison <= response_poison;
  end

  // compare in two halves
  logic equal_low;
  logic equal_high;
  logic compared_valid;
  logic [ENTRY_BITS-1:0] compared_entry;
  logic [5:0] compared_slot;
  logic compared_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
    end else begin
      compared_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    equal_low <= ~|(buffer_low ^ held_line[HALF-1:0]);
    equal_high <= ~|(buffer_high ^ held_line[LINE_BITS-1:HALF]);
    compared_entry <= held_entry;
    compared_slot <= held_slot;
    compared_poison <= held_poison;
  end

  assign outcome_valid = compared_valid;
  assign outcome_entry = compared_entry;
  assign outcome_equal = equal_low & equal_high & ~compared_poison;
  assign slot_return_valid = compared_valid;
  assign slot_return = compared_slot;
  assign fail_event = compared_valid & ~outcome_equal;

endmodule
