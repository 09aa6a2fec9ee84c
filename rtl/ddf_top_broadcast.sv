module ddf_top_broadcast
  import ddf_pkg::*;
#(
  parameter int COLUMNS = SLICES / 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic head_valid,
  input  logic head_taken,
  input  logic [SLICES-1:0] head_release,
  input  logic [PPA_BITS-1:0] head_old_ppa,
  input  logic [SIG_WIDTH-4:0] head_old_sig,
  input  logic stage_valid,
  input  logic stage_zero,
  input  logic [SLICES-1:0] stage_lookup,
  input  logic [SIG_WIDTH-1:0] stage_fold,
  input  logic [LINE_BITS-1:0] stage_line,
  input  logic [LPA_BITS-1:0] stage_lpa,
  input  logic hold,
  input  logic zero_full,
  input  logic [SLICES-1:0] op_credit,
  output logic send,
  output logic release_ok,
  output logic [SLICES-1:0] lookup_ready,
  output logic [SLICES-1:0] op_short,
  output logic zero_push,
  output logic [SLICES-1:0] op_lookup,
  output logic [SLICES-1:0] op_release,
  output logic [COLUMNS-1:0][LINE_BITS-1:0] op_line,
  output logic [COLUMNS-1:0][SIG_WIDTH-4:0] op_sig,
  output logic [COLUMNS-1:0][LPA_BITS-1:0] op_lpa,
  output logic [COLUMNS-1:0][PPA_BITS-1:0] op_old_ppa,
  output logic [COLUMNS-1:0][SIG_WIDTH-4:0] op_old_sig
);

  localparam int LOOKUP_BITS = LINE_BITS + SIG_WIDTH - 3 + LPA_BITS;
  localparam int FIELD_BITS = LOOKUP_BITS - LINE_BITS;
  // wide registers are gated in groups of at most 128 flops, so that no gated clock subtree is deep
  localparam int LINE_GROUPS = LINE_BITS / 128;

  logic [SLICES-1:0] credit_stage;
  logic [SLICES-1:0][3:0] credit_count;
  logic [SLICES-1:0] available;
  logic [SLICES-1:0] named;
  logic [SLICES-1:0] used;
  logic stage_ready;
  logic [SIG_WIDTH-1:3] signature;
  logic [LOOKUP_BITS-1:0] lookup_next;

  // operation credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stage <= '0;
    end else begin
      credit_stage <= op_credit;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_credit
    assign available[slice] = (credit_count[slice] != 4'd0) | credit_stage[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[slice] <= 4'd0;
      end else begin
        credit_count[slice] <= credit_count[slice] + 4'(credit_stage[slice]) - 4'(used[slice]);
      end
    end

    // short of credits, two or more words not yet returned
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_short[slice] <= 1'b0;
      end else begin
        op_short[slice] <= (credit_count[slice] <= 4'(OP_CREDITS - 2));
      end
    end
  end

  // send decision
  // a lookup and the next write's release for one slice share one word and one credit
  assign named = stage_lookup & {SLICES{stage_valid}};
  assign stage_ready = ((available | ~named) == '1) & !(stage_zero & zero_full);
  assign send = stage_valid & stage_ready & !hold;
  assign release_ok = ((available | ~head_release) == '1);
  assign used = (send ? stage_lookup : '0) | (head_taken ? head_release : '0);
  assign lookup_ready = (stage_valid & stage_ready) ? stage_lookup : '0;
  assign zero_push = send & stage_zero;

  // signature stage 2, mix with rotations by 7 and 19
  always_comb begin
    for (int position = 3; position < SIG_WIDTH; position++) begin
      signature[position] = stage_fold[position] ^ stage_fold[(position + 28) % SIG_WIDTH] ^ stage_fold[(position + 16) % SIG_WIDTH];
    end
  end

  // operation word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_lookup <= '0;
      op_release <= '0;
    end else begin
      op_lookup <= send ? stage_lookup : '0;
      op_release <= head_taken ? head_release : '0;
    end
  end

  // operation word fields, one copy for each column of two slices
  // a copy loads whenever the signature stage holds a word for its column, sent or not, so its
  // clock enable comes from registers only. op_lookup and op_release mark the cycle that counts.
  assign lookup_next = {stage_line, signature, stage_lpa};

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic lookup_enable;
    logic [LOOKUP_BITS-1:0] lookup_copy;
    logic release_clk;
    logic [PPA_BITS-1:0] old_ppa_copy;
    logic [SIG_WIDTH-4:0] old_sig_copy;

    assign lookup_enable = stage_valid & (stage_lookup[2*column +: 2] != '0);

    // one group for the signature and lpa and four for the line, which the columns place apart
    for (genvar group = 0; group <= LINE_GROUPS; group++) begin : gen_group
      localparam int LOW = (group == 0) ? 0 : FIELD_BITS + (group - 1) * (LINE_BITS / LINE_GROUPS);
      localparam int BITS = (group == 0) ? FIELD_BITS : LINE_BITS / LINE_GROUPS;

      logic group_clk;
      logic [BITS-1:0] value;

      ddf_clock_gate u_gate (
        .clk(clk),
        .enable(lookup_enable),
        .test_mode(test_mode),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        value <= lookup_next[LOW +: BITS];
      end

      assign lookup_copy[LOW +: BITS] = value;
    end

    ddf_clock_gate u_release_gate (
      .clk(clk),
      .enable(head_valid & (head_release[2*column +: 2] != '0)),
      .test_mode(test_mode),
      .gated_clk(release_clk)
    );

    always_ff @(posedge release_clk) begin
      old_ppa_copy <= head_old_ppa;
      old_sig_copy <= head_old_sig;
    end

    assign {op_line[column], op_sig[column], op_lpa[column]} = lookup_copy;
    assign op_old_ppa[column] = old_ppa_copy;
    assign op_old_sig[column] = old_sig_copy;
  end

endmodule
