module ddf_slice_way
  import ddf_pkg::*;
(
  input  logic [ENTRY_WIDTH-1:0] entry,
  input  logic bad,
  input  logic [TAG_BITS-1:0] tag,
  input  logic [PPA_BITS-1:0] pointer,
  input  logic inject,
  output logic lookup_hit,
  output logic release_hit,
  output logic count_one,
  output logic sticky,
  output logic insert_free,
  output logic near,
  output logic [ENTRY_WIDTH-1:0] incremented,
  output logic [ENTRY_WIDTH-1:0] decremented
);

  logic parity;
  logic valid;
  logic [7:0] count;
  logic [PPA_BITS-1:0] stored_pointer;
  logic [TAG_BITS-1:0] stored_tag;
  logic good;
  logic tag_equal;
  logic pointer_equal;
  logic [7:0] count_up;
  logic [7:0] count_down;
  logic [53:0] difference;
  logic [8:0] group_any;
  logic [8:0] group_many;

  assign parity = entry[E_PARITY];
  assign valid = entry[E_VALID];
  assign count = entry[E_COUNT_LSB +: 8];
  assign stored_pointer = entry[E_PTR_LSB +: PPA_BITS];
  assign stored_tag = entry[E_TAG_LSB +: TAG_BITS];

  // compare
  assign good = valid & ~bad;
  assign tag_equal = (stored_tag == tag);
  assign pointer_equal = (stored_pointer == pointer);
  assign lookup_hit = good & tag_equal;
  assign release_hit = lookup_hit & pointer_equal;
  assign count_one = (count == 8'd1);
  assign sticky = (count == COUNT_STICKY);
  assign insert_free = ~valid & ~bad;

  // a failed way within one bit of the released tag and pointer
  assign difference = {stored_tag, stored_pointer} ^ {tag, pointer};

  always_comb begin
    for (int g = 0; g < 9; g++) begin
      group_any[g] = |difference[6*g +: 6];
      group_many[g] = |(difference[6*g +: 6] & (difference[6*g +: 6] - 6'd1));
    end
  end

  assign near = bad & ~|group_many & ~|(group_any & (group_any - 9'd1));

  // updated entries, built beside the compare
  // parity is adjusted by the changed bits only, which holds because only good ways are updated
  assign count_up = count + 8'd1;
  assign count_down = count - 8'd1;
  assign incremented = {parity ^ (^(count ^ count_up)) ^ inject, 1'b1, count_up, stored_pointer, stored_tag};
  assign decremented = {parity ^ (^(count ^ count_down)) ^ count_one ^ inject, ~count_one, count_down, stored_pointer, stored_tag};

endmodule
