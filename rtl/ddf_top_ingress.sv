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
  output logic stage_valid,
  output logic stage_zero,
  output logic [SLICES-1:0] stage_lookup,
  output logic [SLICES-1:0] stage_release,
  output logic [SIG_WIDTH-1:0] stage_fold,
  output logic [LINE_BITS-1:0] stage_line,
  output logic [LPA_BITS-1:0] stage_lpa,
  output logic [PPA_BITS-1:0] stage_old_ppa,
  output logic [SIG_WIDTH-4:0] stage_old_sig
);

  localparam int WRITE_BITS = LINE_BITS + LPA_BITS + PPA_BITS + SIG_WIDTH + 1;
  localparam int STAGE_BITS = 2 * SLICES + 1 + SIG_WIDTH + LINE_BITS + LPA_BITS + PPA_BITS + SIG_WIDTH - 3;

  logic accept;
  logic stage_free;
  logic ingress_valid;
  logic ingress_load;
  logic ingress_enable;
  logic ingress_clk;
  logic [WRITE_BITS-1:0] ingress_write;
  logic skid_valid;
  logic skid_load;
  logic skid_valid_next;
  logic skid_clk;
  logic [WRITE_BITS-1:0] skid_write;
  logic [WRITE_BITS-1:0] port_write;
  logic [LINE_BITS-1:0] line;
  logic [LPA_BITS-1:0] lpa;
  logic [PPA_BITS-1:0] old_ppa;
  logic [SIG_WIDTH-1:0] old_sig;
  logic old_valid;
  logic [SIG_WIDTH-1:0] fold;
  logic [SLICE_BITS-1:0] slice;
  logic zero;
  logic [SLICES-1:0] lookup;
  logic [SLICES-1:0] release_slices;
  logic stage_enable;
  logic stage_clk;
  logic [STAGE_BITS-1:0] stage_next;

  assign accept = wr_valid & wr_ready;
  assign port_write = {wr_line, wr_lpa, wr_old_ppa, wr_old_sig, wr_old_valid};

  // ingress register with a skid register behind it
  // wr_ready is a flop, so a write can arrive in the cycle in which the signature stage stalls.
  // the skid register takes it and wr_ready falls until the skid register has drained.
  assign stage_free = !stage_valid | send;
  assign ingress_load = !ingress_valid | stage_free;
  assign ingress_enable = ingress_load & (skid_valid | accept);
  assign skid_load = accept & !(ingress_load & !skid_valid);
  assign skid_valid_next = (skid_valid & !ingress_load) | skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      skid_valid <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      if (ingress_load) begin
        ingress_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      wr_ready <= ready & !skid_valid_next;
    end
  end

  ddf_clock_gate u_ingress_gate (
    .clk(clk),
    .enable(ingress_enable),
    .test_mode(test_mode),
    .gated_clk(ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_write <= skid_valid ? skid_write : port_write;
  end

  ddf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_write <= port_write;
  end

  // fold and zero detect
  assign {line, lpa, old_ppa, old_sig, old_valid} = ingress_write;

  always_comb begin
    fold = {13'd0, line[511:490]};
    for (int word = 0; word < 14; word++) begin
      fold = fold ^ line[35*word +: 35];
    end
  end

  // the slice field of the mixed signature is taken here from the fold, so that the broadcast
  // stage can check credits and response conflicts from registered one-hot slice vectors
  assign slice = fold[2:0] ^ fold[30:28] ^ fold[18:16];
  assign zero = (line == '0);

  assign lookup = zero ? SLICES'(0) : SLICES'(1) << slice;
  assign release_slices = old_valid ? SLICES'(1) << old_sig[2:0] : SLICES'(0);

  assign stage_next = {
    lookup,
    release_slices,
    zero,
    fold,
    line,
    lpa,
    old_ppa,
    old_sig[SIG_WIDTH-1:3]
  };

  // signature stage 1
  assign stage_enable = stage_free & ingress_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= ingress_valid;
    end
  end

  ddf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    {stage_lookup, stage_release, stage_zero, stage_fold, stage_line, stage_lpa, stage_old_ppa, stage_old_sig} <= stage_next;
  end

endmodule
