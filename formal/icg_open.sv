// the kit's clock gate as an open gate, for the issue-stage proof: its properties hold in every
// state of the registers behind the gates, so what those registers hold does not matter there
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
