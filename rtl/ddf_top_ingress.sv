module ddf_top_ingress
  import ddf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ready,
  input  logic wr_valid,
  input  logic [LINE_BITS-1:0] wr_line,
  input  logic [LPA_BITS-1:0] wr_lpa,
  input  logic [PPA_BITS-1:0] wr_old_ppa,
  input  logic [SIG_WIDTH-1:0] wr_old_sig,
  input  logic wr_old_valid,
  output logic wr_ready,
  input  logic send,
  input  logic release_ok,
  output logic head_valid,
  output logic head_taken,
  output logic [SLICES-1:0] head_release,
  output logic [PPA_BITS-1:0] head_old_ppa,
  output logic [SIG_WIDTH-4:0] head_old_sig,
  output logic stage_valid,
  output logic stage_zero,
  output logic [SLICES-1:0] stage_lookup,
  output logic [SIG_WIDTH-1:0] stage_fold,
  output logic [LINE_BITS-1:0] stage_line,
  output logic [LPA_BITS-1:0] stage_lpa
);

  localparam int WRITE_BITS = LINE_BITS + LPA_BITS + PPA_BITS + SIG_WIDTH + 1;
  localparam int FIELD_BITS = WRITE_BITS - LINE_BITS;
  localparam int OLD_BITS = PPA_BITS + SIG_WIDTH + 1;
  // wide registers are gated in groups of at most 128 flops, so that no gated clock subtree is deep
  localparam int LINE_GROUPS = LINE_BITS / 128;
  localparam int STAGE_BITS = SLICES + 1 + SIG_WIDTH + LINE_BITS + LPA_BITS;
  localparam int STAGE_GROUPS = (STAGE_BITS + 127) / 128;
  localparam int STAGE_GROUP_BITS = (STAGE_BITS + STAGE_GROUPS - 1) / STAGE_GROUPS;

  logic accept;
  logic stage_free;
  logic ingress_valid;
  logic pop;
  logic [1:0] occupied;
  logic [1:0] occupied_next;
  logic write_pointer;
  logic read_pointer;
  logic [WRITE_BITS-1:0] port_write;
  logic [1:0][WRITE_BITS-1:0] entry_write;
  logic [WRITE_BITS-1:OLD_BITS] ingress_write;
  logic [LINE_BITS-1:0] line;
  logic [LPA_BITS-1:0] lpa;
  logic head_load;
  logic [OLD_BITS-1:0] head_next;
  logic [PPA_BITS-1:0] next_old_ppa;
  logic [SIG_WIDTH-1:0] next_old_sig;
  logic next_old_valid;
  logic [SIG_WIDTH-1:0] fold;
  logic [SLICE_BITS-1:0] slice;
  logic zero;
  logic [SLICES-1:0] lookup;
  logic [STAGE_BITS-1:0] stage_next;
  logic [STAGE_BITS-1:0] stage_data;

  assign accept = wr_valid & wr_ready;
  assign port_write = {wr_line, wr_lpa, wr_old_ppa, wr_old_sig, wr_old_valid};

  // ingress queue of two entries
  // wr_ready is a flop, so a write can arrive in the cycle in which the signature stage stalls.
  // the second entry takes it and wr_ready falls until an entry has drained.
  // a write's release leaves for its slice as the write enters the signature stage, a cycle
  // ahead of its lookup, so that a release and a lookup in one slice keep the miss latency
  assign stage_free = !stage_valid | send;
  assign ingress_valid = (occupied != '0);
  assign pop = ingress_valid & stage_free & release_ok;
  assign occupied_next = (occupied & ~({1'b0, pop} << read_pointer)) | ({1'b0, accept} << write_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      wr_ready <= ready & (occupied_next != 2'b11);
    end
  end

  // the free entry at the write pointer loads the port every cycle, so that its gate enable comes
  // from flops and not from wr_valid. an entry is read only while it is occupied.
  // the flops sit beside their pins, so the groups follow the fields: one for the fields below
  // the line and four for the line, which keeps each gated tree within its own stretch of the edge
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic load;

    assign load = (write_pointer == 1'(entry)) & !occupied[entry];

    for (genvar group = 0; group <= LINE_GROUPS; group++) begin : gen_group
      localparam int LOW = (group == 0) ? 0 : FIELD_BITS + (group - 1) * (LINE_BITS / LINE_GROUPS);
      localparam int BITS = (group == 0) ? FIELD_BITS : LINE_BITS / LINE_GROUPS;

      logic group_clk;
      logic [BITS-1:0] value;

      ddf_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_mode(test_mode),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        value <= port_write[LOW +: BITS];
      end

      assign entry_write[entry][LOW +: BITS] = value;
    end
  end

  assign ingress_write = read_pointer ? entry_write[1][WRITE_BITS-1:OLD_BITS] : entry_write[0][WRITE_BITS-1:OLD_BITS];
  assign {line, lpa} = ingress_write;

  // head register
  // the column copies across the spine load the head's old fields from these flops, so that the
  // read pointer's multiplexers stay local. pop comes through the credit check too late for a
  // gate enable, so the flops take a plain enable.
  assign head_load = !ingress_valid | pop;
  assign head_next = (occupied != 2'b11) ? port_write[OLD_BITS-1:0]
                   : read_pointer ? entry_write[0][OLD_BITS-1:0] : entry_write[1][OLD_BITS-1:0];
  assign {next_old_ppa, next_old_sig, next_old_valid} = head_next;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_old_ppa <= next_old_ppa;
      head_old_sig <= next_old_sig[SIG_WIDTH-1:3];
      head_release <= next_old_valid ? SLICES'(1) << next_old_sig[2:0] : SLICES'(0);
    end
  end

  // fold and zero detect
  // each entry folds its own line, and the read pointer selects the results. Folded after the
  // multiplexer, the read pointer's fan-out to every line bit led the stage's longest path.
  logic [1:0][SIG_WIDTH-1:0] entry_fold;
  logic [1:0] entry_zero;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_fold
    logic [LINE_BITS-1:0] entry_line;

    assign entry_line = entry_write[entry][WRITE_BITS-1 -: LINE_BITS];

    always_comb begin
      entry_fold[entry] = {13'd0, entry_line[511:490]};
      for (int word = 0; word < 14; word++) begin
        entry_fold[entry] = entry_fold[entry] ^ entry_line[35*word +: 35];
      end
    end

    assign entry_zero[entry] = (entry_line == '0);
  end

  assign fold = read_pointer ? entry_fold[1] : entry_fold[0];

  // the slice field of the mixed signature is taken here from the fold, so that the broadcast
  // stage can check credits and response conflicts from registered one-hot slice vectors
  assign slice = fold[2:0] ^ fold[30:28] ^ fold[18:16];
  assign zero = read_pointer ? entry_zero[1] : entry_zero[0];

  assign lookup = zero ? SLICES'(0) : SLICES'(1) << slice;

  assign head_valid = ingress_valid;
  assign head_taken = pop;

  assign stage_next = {
    lookup,
    zero,
    fold,
    line,
    lpa
  };

  // signature stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= pop;
    end
  end

  // the gate opens on a queued write and pop selects the load inside it, because send comes
  // through the credit check and arrives too late for a gate clocked ahead of its flops
  for (genvar group = 0; group < STAGE_GROUPS; group++) begin : gen_stage_group
    localparam int LOW = group * STAGE_GROUP_BITS;
    localparam int BITS = (STAGE_BITS - LOW < STAGE_GROUP_BITS) ? STAGE_BITS - LOW : STAGE_GROUP_BITS;

    logic group_clk;
    logic [BITS-1:0] value;

    ddf_clock_gate u_gate (
      .clk(clk),
      .enable(ingress_valid),
      .test_mode(test_mode),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (pop) begin
        value <= stage_next[LOW +: BITS];
      end
    end

    assign stage_data[LOW +: BITS] = value;
  end

  assign {stage_lookup, stage_zero, stage_fold, stage_line, stage_lpa} = stage_data;

endmodule
