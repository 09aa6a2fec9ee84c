module ddf_slice_table
  import ddf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic init_done,

  input  logic read_enable,
  input  logic [SET_BITS-1:0] read_set,

  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic op_forward,
  input  logic op_next,
  input  logic op_victim,
  input  logic macro_idle,
  input  logic [SET_BITS-1:0] op_set,
  input  logic [TAG_BITS-1:0] op_tag,
  input  logic [PPA_BITS-1:0] op_pointer,
  input  logic [LPA_BITS-1:0] op_lpa,
  input  logic [5:0] op_slot,

  input  logic [PPA_BITS-1:0] free_head,
  input  logic free_head_parity,
  input  logic tracker_available,
  input  logic inject_parity,
  output logic pointer_pop,

  output logic forward_valid,
  output logic [SET_BITS-1:0] forward_set,
  output logic evict_kept,
  output logic write_back,
  output logic victim_valid,
  output logic [SET_BITS-1:0] victim_set,
  output logic compare_valid,
  output logic [1:0] compare_kind,
  output logic decide_possible,
  output logic freed_possible,
  output logic [SET_BITS-1:0] compare_set,

  output logic decide_valid,
  output logic [1:0] decide_kind,
  output logic [2:0] decide_flags,
  output logic [PPA_BITS-1:0] decide_ppa,
  output logic [LPA_BITS-1:0] decide_lpa,
  output logic freed_valid,
  output logic [PPA_BITS-1:0] freed_pointer,
  output logic match_valid,
  output logic [TAG_BITS-1:0] match_tag,
  output logic [SET_BITS-1:0] match_set,
  output logic slot_return_valid,
  output logic [5:0] slot_return,
  output logic overflow_event,
  output logic parity_event
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_GIVEBACK = 2'd2;

  logic init_active;
  logic [SET_BITS-1:0] init_address;

  logic [ENTRY_WIDTH-1:0] read_data [4];
  logic [ENTRY_WIDTH-1:0] read_way [4];
  logic [3:0] read_bad;
  logic [3:0] read_clk;
  logic [ENTRY_WIDTH-1:0] forward_way [4];
  logic [3:0] forward_bad;
  logic [3:0] forward_clk;
  logic [3:0] victim_clk;
  logic [3:0] dirty;
  logic [ENTRY_WIDTH-1:0] victim_way [4];
  logic [3:0] victim_bad;
  logic [3:0] victim_dirty;
  logic victim_write;
  logic evict;
  logic inject_pending;

  logic [3:0] compare_forward;
  logic [TAG_BITS-1:0] compare_tag;
  logic [PPA_BITS-1:0] compare_pointer;
  logic [LPA_BITS-1:0] compare_lpa;
  logic [5:0] compare_slot;

  logic [ENTRY_WIDTH-1:0] way [4];
  logic [3:0] bad;
  logic [3:0] lookup_hit;
  logic [3:0] release_hit;
  logic [3:0] count_one;
  logic [3:0] sticky;
  logic [3:0] insert_free;
  logic [3:0] evictable;
  logic [3:0] near;
  logic [ENTRY_WIDTH-1:0] incremented [4];
  logic [ENTRY_WIDTH-1:0] decremented [4];
  logic [ENTRY_WIDTH-1:0] insert_entry;
  logic [ENTRY_WIDTH-1:0] new_way [4];

  logic is_lookup;
  logic is_release;
  logic is_giveback;
  logic releases;
  logic compare_table;
  logic any_lookup_hit;
  logic any_release_hit;
  logic [3:0] insert_select;
  logic insert_any;
  logic [3:0] increment_way;
  logic [3:0] decrement_way;
  logic [3:0] insert_way;
  logic [3:0] write_way;
  logic miss;
  logic overflow;
  logic match;
  logic release_frees;
  logic [PPA_BITS-1:0] matched_pointer;

  function automatic logic [3:0] lowest_way(input logic [3:0] bits);
    return {bits[3] & ~|bits[2:0], bits[2] & ~|bits[1:0], bits[1] & ~bits[0], bits[0]};
  endfunction

  // initialisation of every set after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (&init_address) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // the macros hold every set but the forwarding register's and the victim register's. a set that
  // leaves the forwarding register with changed ways moves to the victim register when that is
  // free or holds the same set, and is otherwise written back at once, so a set kept in the victim
  // register stays there until a cycle in which no operation reads the macros
  assign victim_valid = (victim_dirty != '0);
  assign victim_write = victim_valid & ~evict & macro_idle;

  generate
    for (genvar i = 0; i < 4; i++) begin : ram
      ddf_table_ram u_ram (
        .clk(clk),
        .enable(init_active | (write_back & dirty[i]) | (victim_write & victim_dirty[i]) | read_enable),
        .write(init_active | write_back | victim_write),
        .address(init_active ? init_address : (write_back ? forward_set : (victim_write ? victim_set : read_set))),
        .write_data(init_active ? '0 : (write_back ? forward_way[i] : victim_way[i])),
        .read_data(read_data[i])
      );
    end
  endgenerate

  // read data register, parity checked before the compare
  // an operation issued behind one on another set loads its own set from the forwarding register,
  // because that set leaves it in this cycle, and an operation on the victim's set loads it from
  // the victim register

  // One gate a way, because each way's registers sit beside its own macro and a
  // single gated tree over all four would run around the macros, which the
  // clock tree builder does not see.
  generate
    for (genvar i = 0; i < 4; i++) begin : read_gate
      ddf_clock_gate u_gate (
        .clk(clk),
        .enable(op_valid & ~op_forward),
        .test_mode(test_mode),
        .gated_clk(read_clk[i])
      );

      logic [ENTRY_WIDTH-1:0] value;
      logic parity_bad;

      always_ff @(posedge read_clk[i]) begin
        value <= op_next ? forward_way[i] : (op_victim ? victim_way[i] : read_data[i]);
        parity_bad <= op_next ? forward_bad[i] : (op_victim ? victim_bad[i] : ^read_data[i]);
      end

      assign read_way[i] = value;
      assign read_bad[i] = parity_bad;
    end
  endgenerate

  // compare stage operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_kind <= op_kind;
    compare_forward <= {4{op_forward}};
    compare_set <= op_set;
    compare_tag <= op_tag;
    compare_pointer <= op_pointer;
    compare_lpa <= op_lpa;
    compare_slot <= op_slot;
  end

  // the forward select is held once per way to split its fanout on the forwarding loop
  generate
    for (genvar i = 0; i < 4; i++) begin : select
      assign way[i] = compare_forward[i] ? forward_way[i] : read_way[i];
      assign bad[i] = compare_forward[i] ? forward_bad[i] : read_bad[i];

      ddf_slice_way u_way (
        .entry(way[i]),
        .bad(bad[i]),
        .tag(compare_tag),
        .pointer(compare_pointer),
        .inject(inject_pending),
        .lookup_hit(lookup_hit[i]),
        .release_hit(release_hit[i]),
        .count_one(count_one[i]),
        .sticky(sticky[i]),
        .insert_free(insert_free[i]),
        .near(near[i]),
        .incremented(incremented[i]),
        .decremented(decremented[i])
      );
    end
  endgenerate

  // operation
  assign is_lookup = compare_valid & (compare_kind == OP_LOOKUP);
  assign is_release = compare_valid & (compare_kind == OP_RELEASE);
  assign is_giveback = compare_valid & (compare_kind == OP_GIVEBACK);
  assign compare_table = is_lookup | is_release | is_giveback;
  assign evict = compare_table & ~compare_forward[0] & (dirty != '0);
  assign evict_kept = evict & (~victim_valid | (victim_set == forward_set));
  assign write_back = evict & ~evict_kept;

  // a giveback releases the matched pointer and decides unique with a new pointer in one pass
  assign releases = is_release | is_giveback;

  // way choice
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      evictable[i] = way[i][E_VALID] & ~bad[i] & count_one[i];
    end
  end

  assign any_lookup_hit = |lookup_hit;
  assign any_release_hit = |release_hit;
  assign insert_any = |insert_free | |evictable;
  assign insert_select = |insert_free ? lowest_way(insert_free) : lowest_way(evictable);
  assign increment_way = lookup_hit & ~sticky & {4{is_lookup & tracker_available}};
  assign decrement_way = release_hit & ~sticky & {4{releases}};
  assign insert_way = insert_select & {4{is_lookup & ~any_lookup_hit}};
  assign write_way = increment_way | decrement_way | insert_way;
  assign insert_entry = {free_head_parity ^ (^compare_tag) ^ inject_pending, 1'b1, 8'd1, free_head, compare_tag};

  // new set, one multiplexer after the way choice
  generate
    for (genvar i = 0; i < 4; i++) begin : update
      assign new_way[i] = ({ENTRY_WIDTH{increment_way[i]}} & incremented[i])
                        | ({ENTRY_WIDTH{decrement_way[i]}} & decremented[i])
                        | ({ENTRY_WIDTH{insert_way[i]}} & insert_entry)
                        | ({ENTRY_WIDTH{~write_way[i]}} & way[i]);
    end
  endgenerate

  // forwarding register, the whole set as the last operation left it, gated a way
  // at a time like the read register
  generate
    for (genvar i = 0; i < 4; i++) begin : forward_gate
      ddf_clock_gate u_gate (
        .clk(clk),
        .enable(compare_table),
        .test_mode(test_mode),
        .gated_clk(forward_clk[i])
      );

      logic [ENTRY_WIDTH-1:0] value;
      logic parity_bad;

      always_ff @(posedge forward_clk[i]) begin
        value <= new_way[i];
        parity_bad <= write_way[i] ? inject_pending : bad[i];
      end

      assign forward_way[i] = value;
      assign forward_bad[i] = parity_bad;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (compare_table) begin
      forward_set <= compare_set;
    end
  end

  // victim register, loaded from the forwarding register as its set leaves with changed ways
  generate
    for (genvar i = 0; i < 4; i++) begin : victim
      ddf_clock_gate u_gate (
        .clk(clk),
        .enable(evict_kept),
        .test_mode(test_mode),
        .gated_clk(victim_clk[i])
      );

      logic [ENTRY_WIDTH-1:0] value;
      logic parity_bad;

      always_ff @(posedge victim_clk[i]) begin
        value <= forward_way[i];
        parity_bad <= forward_bad[i];
      end

      assign victim_way[i] = value;
      assign victim_bad[i] = parity_bad;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (evict_kept) begin
      victim_set <= forward_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      dirty <= '0;
      victim_dirty <= '0;
      inject_pending <= 1'b0;
    end else begin
      forward_valid <= forward_valid | compare_table;
      if (compare_table) begin
        dirty <= (compare_forward[0] ? dirty : 4'd0) | write_way;
      end
      if (evict_kept) begin
        victim_dirty <= victim_dirty | dirty;
      end else if (victim_write) begin
        victim_dirty <= '0;
      end
      inject_pending <= inject_parity | (inject_pending & ~|write_way);
    end
  end

  // outcome
  assign miss = is_lookup & ~any_lookup_hit;
  assign overflow = is_lookup & any_lookup_hit & ~tracker_available;
  assign match = is_lookup & any_lookup_hit & tracker_available;
  assign release_frees = any_release_hit ? |(release_hit & count_one) : ~|near;
  assign pointer_pop = miss | overflow | is_giveback;

  always_comb begin
    matched_pointer = '0;
    for (int i = 0; i < 4; i++) begin
      matched_pointer = matched_pointer | ({PPA_BITS{lookup_hit[i]}} & way[i][E_PTR_LSB +: PPA_BITS]);
    end
  end

  assign decide_possible = compare_valid & (compare_kind != OP_RELEASE);
  assign freed_possible = releases;
  assign decide_valid = miss | overflow | is_giveback;
  assign decide_kind = KIND_UNIQUE;
  assign decide_flags = {overflow, is_giveback, miss & insert_any};
  assign decide_ppa = match ? matched_pointer : free_head;
  assign decide_lpa = compare_lpa;
  assign freed_valid = releases & release_frees;
  assign freed_pointer = compare_pointer;
  assign match_valid = match;
  assign match_tag = compare_tag;
  assign match_set = compare_set;
  assign slot_return_valid = miss | overflow;
  assign slot_return = compare_slot;
  assign overflow_event = overflow;
  assign parity_event = compare_table & |bad;

endmodule
