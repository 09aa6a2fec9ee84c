`timescale 1ns/1ps

module ddf_reset_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [11:0] scan_out;
  logic wr_ready;
  logic vreq_valid;
  logic [29:0] vreq_ppa;
  logic [9:0] vreq_tag;
  logic vrsp_credit;
  logic dec_valid;
  logic [29:0] dec_lpa;
  logic [29:0] dec_ppa;
  logic [1:0] dec_kind;
  logic dec_free_valid;
  logic [29:0] dec_free_ppa;
  logic [2:0] dec_flags;
  logic fp_ready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  integer unknown = 0;
  integer cycle = 0;

  always #0.4545 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  ddf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(12'b0),
    .scan_out(scan_out),
    .wr_valid(1'b0),
    .wr_ready(wr_ready),
    .wr_line(512'b0),
    .wr_lpa(30'b0),
    .wr_old_ppa(30'b0),
    .wr_old_sig(35'b0),
    .wr_old_valid(1'b0),
    .vreq_valid(vreq_valid),
    .vreq_ppa(vreq_ppa),
    .vreq_tag(vreq_tag),
    .vreq_ready(1'b0),
    .vrsp_valid(1'b0),
    .vrsp_line(512'b0),
    .vrsp_tag(10'b0),
    .vrsp_status(6'b0),
    .vrsp_credit(vrsp_credit),
    .dec_valid(dec_valid),
    .dec_lpa(dec_lpa),
    .dec_ppa(dec_ppa),
    .dec_kind(dec_kind),
    .dec_free_valid(dec_free_valid),
    .dec_free_ppa(dec_free_ppa),
    .dec_flags(dec_flags),
    .dec_ready(1'b0),
    .fp_valid(1'b0),
    .fp_ppa(30'b0),
    .fp_ready(fp_ready),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'b0),
    .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b0),
    .ahb_hburst(3'b0),
    .ahb_hprot(4'b0),
    .ahb_hwdata(32'b0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // control outputs, judged once each reset has acted
  // Icarus 13 reads $isunknown of a concatenation inside an if as true whatever the bits are,
  // so the outputs are gathered into variables first
  task automatic check(input string phase);
    logic [5:0] core_control;
    logic [1:0] ahb_control;
    core_control = {wr_ready, vreq_valid, vrsp_credit, dec_valid, dec_free_valid, fp_ready};
    ahb_control = {ahb_hreadyout, ahb_hresp};
    if ($isunknown(core_control)) begin
      $display("unknown core control output %s: wr_ready %b vreq_valid %b vrsp_credit %b dec_valid %b dec_free_valid %b fp_ready %b",
               phase, wr_ready, vreq_valid, vrsp_credit, dec_valid, dec_free_valid, fp_ready);
      unknown = unknown + 1;
    end
    if ($isunknown(ahb_control)) begin
      $display("unknown AHB control output %s: hreadyout %b hresp %b", phase, ahb_hreadyout, ahb_hresp);
      unknown = unknown + 1;
    end
  endtask

  initial begin
    repeat (16) @(posedge core_clk);
    check("in reset");
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (1000) begin
      @(posedge core_clk);
      #0.1;
      check("after reset");
      cycle = cycle + 1;
    end
    if (unknown == 0) begin
      $display("reset check: no control output unknown in %0d cycles after reset", cycle);
      $display("1 passed, 0 failed");
    end else begin
      $display("reset check: %0d cycles with an unknown control output", unknown);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
