// The issue stage's use flops equal the uses of the operations in the read and compare stages,
// and the staged outcome's finish equals a giveback that issues or a duplicate that is sent.
// compare_expected copies the table's compare-stage registers (compare_valid <= op_valid, reset
// to 0, and compare_kind <= op_kind, in rtl/ddf_slice_table.sv).
module ddf_slice_issue_check (
  input logic clk,
  input logic rst_n,
  input logic op_valid,
  input logic [1:0] op_kind,
  input logic [2:0] op_uses,
  input logic [2:0] compare_uses,
  input logic issue,
  input logic from_stage,
  input logic duplicate_send,
  input logic stage_finished
);

  // the operation kinds of rtl/ddf_slice_issue.sv
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_GIVEBACK = 2'd2;

  function automatic logic [2:0] uses(input logic valid, input logic [1:0] kind);
    return {3{valid}} & {(kind == OP_RELEASE) | (kind == OP_GIVEBACK), kind != OP_RELEASE,
                         (kind == OP_LOOKUP) | (kind == OP_GIVEBACK)};
  endfunction

  logic initialized = 1'b0;
  logic [2:0] compare_expected;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
    compare_expected <= !rst_n ? 3'b000 : uses(op_valid, op_kind);
  end

  // reset is held in the first cycle
  always_comb begin
    if (!initialized) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (initialized) begin
      assert (op_uses == uses(op_valid, op_kind));
      assert (compare_uses == compare_expected);
      assert (stage_finished == ((issue & from_stage) | duplicate_send));
    end
  end

endmodule

bind ddf_slice_issue ddf_slice_issue_check u_check (.*);
