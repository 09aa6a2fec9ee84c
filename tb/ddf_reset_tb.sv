`timescale 1ns/1ps

module ddf_reset_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [11:0] scan_out;
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [511:0] wr_line = '0;
  logic [29:0] wr_lpa = '0;
  logic [29:0] wr_old_ppa = '0;
  logic [34:0] wr_old_sig = '0;
  logic wr_old_valid = 1'b0;
  logic vreq_valid;
  logic [29:0] vreq_ppa;
  logic [9:0] vreq_tag;
  logic vreq_ready = 1'b0;
  logic vrsp_valid = 1'b0;
  logic [511:0] vrsp_line = '0;
  logic [9:0] vrsp_tag = '0;
  logic [5:0] vrsp_status = '0;
  logic vrsp_credit;
  logic dec_valid;
  logic [29:0] dec_lpa;
  logic [29:0] dec_ppa;
  logic [1:0] dec_kind;
  logic dec_free_valid;
  logic [29:0] dec_free_ppa;
  logic [2:0] dec_flags;
  logic dec_ready = 1'b0;
  logic fp_valid = 1'b0;
  logic [29:0] fp_ppa = '0;
  logic fp_ready;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  integer unknown = 0;
  integer idle_phases = 0;
  integer cycle = 0;
  bit checking = 0;
  string phase = "power-up";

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
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_line(wr_line),
    .wr_lpa(wr_lpa),
    .wr_old_ppa(wr_old_ppa),
    .wr_old_sig(wr_old_sig),
    .wr_old_valid(wr_old_valid),
    .vreq_valid(vreq_valid),
    .vreq_ppa(vreq_ppa),
    .vreq_tag(vreq_tag),
    .vreq_ready(vreq_ready),
    .vrsp_valid(vrsp_valid),
    .vrsp_line(vrsp_line),
    .vrsp_tag(vrsp_tag),
    .vrsp_status(vrsp_status),
    .vrsp_credit(vrsp_credit),
    .dec_valid(dec_valid),
    .dec_lpa(dec_lpa),
    .dec_ppa(dec_ppa),
    .dec_kind(dec_kind),
    .dec_free_valid(dec_free_valid),
    .dec_free_ppa(dec_free_ppa),
    .dec_flags(dec_flags),
    .dec_ready(dec_ready),
    .fp_valid(fp_valid),
    .fp_ppa(fp_ppa),
    .fp_ready(fp_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b0),
    .ahb_hprot(4'b0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // control outputs
  // Icarus 13 reads $isunknown of a concatenation inside an if as true whatever the bits are,
  // so the outputs are gathered into variables first
  task automatic check();
    logic [5:0] core_control;
    logic [1:0] ahb_control;
    core_control = {wr_ready, vreq_valid, vrsp_credit, dec_valid, dec_free_valid, fp_ready};
    ahb_control = {ahb_hreadyout, ahb_hresp};
    if ($isunknown(core_control)) begin
      if (unknown < 10) begin
        $display("unknown core control output at cycle %0d, %s: wr_ready %b vreq_valid %b vrsp_credit %b dec_valid %b dec_free_valid %b fp_ready %b",
                 cycle, phase, wr_ready, vreq_valid, vrsp_credit, dec_valid, dec_free_valid, fp_ready);
      end
      unknown = unknown + 1;
    end
    if ($isunknown(ahb_control)) begin
      if (unknown < 10) begin
        $display("unknown AHB control output at cycle %0d, %s: hreadyout %b hresp %b", cycle, phase, ahb_hreadyout, ahb_hresp);
      end
      unknown = unknown + 1;
    end
  endtask

  always @(posedge core_clk) begin
    #0.1;
    if (checking) check();
  end

  // transaction layer, engine and read path
  logic [511:0] recent [0:15];
  logic [9:0] pending_tag [0:63];
  integer pending_due [0:63];
  integer pending_head = 0;
  integer pending_tail = 0;
  integer credits = 0;
  integer next_lpa = 1;
  integer next_ppa = 1;
  integer writes = 0;
  integer decisions = 0;
  integer requests = 0;
  integer responses = 0;
  integer reads = 0;

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) line[32*word +: 32] = $urandom;
    return line;
  endfunction

  task automatic next_write();
    integer roll;
    roll = $urandom_range(99, 0);
    if (roll < 25) begin
      wr_line <= '0;
    end else if (roll < 50) begin
      wr_line <= recent[$urandom_range(15, 0)];
    end else begin
      recent[roll % 16] = random_line();
      wr_line <= recent[roll % 16];
    end
    wr_lpa <= 30'(next_lpa);
    next_lpa = next_lpa + 1;
    wr_old_valid <= ($urandom_range(1, 0) == 1);
    wr_old_ppa <= 30'($urandom);
    wr_old_sig <= {3'($urandom), $urandom};
  endtask

  initial begin
    for (int index = 0; index < 16; index++) recent[index] = random_line();
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      wr_valid <= 1'b0;
      fp_valid <= 1'b0;
      dec_ready <= 1'b0;
      vreq_ready <= 1'b0;
      vrsp_valid <= 1'b0;
      pending_head = 0;
      pending_tail = 0;
      credits = 0;
    end else begin
      if (wr_valid === 1'b1 && wr_ready === 1'b1) writes = writes + 1;
      if (dec_valid === 1'b1 && dec_ready === 1'b1) decisions = decisions + 1;
      if (vrsp_credit === 1'b1) credits = credits + 1;
      if (vreq_valid === 1'b1 && vreq_ready === 1'b1 && pending_tail - pending_head < 64) begin
        pending_tag[pending_tail % 64] = vreq_tag;
        pending_due[pending_tail % 64] = cycle + $urandom_range(40, 20);
        pending_tail = pending_tail + 1;
        requests = requests + 1;
      end

      if (!wr_valid || wr_ready === 1'b1) begin
        if ($urandom_range(9, 0) < 9) begin
          next_write();
          wr_valid <= 1'b1;
        end else begin
          wr_valid <= 1'b0;
        end
      end
      if (!fp_valid || fp_ready === 1'b1) begin
        fp_ppa <= 30'(next_ppa);
        next_ppa = next_ppa + 1;
        fp_valid <= 1'b1;
      end
      dec_ready <= ($urandom_range(3, 0) != 0);
      vreq_ready <= ($urandom_range(3, 0) != 0);

      // responses in request order, poisoned or with other data, and now and then a stale tag
      vrsp_valid <= 1'b0;
      if (credits > 0 && pending_head < pending_tail && pending_due[pending_head % 64] <= cycle) begin
        vrsp_valid <= 1'b1;
        vrsp_tag <= ($urandom_range(15, 0) == 0) ? 10'($urandom) : pending_tag[pending_head % 64];
        vrsp_line <= random_line();
        vrsp_status <= 6'($urandom);
        pending_head = pending_head + 1;
        credits = credits - 1;
        responses = responses + 1;
      end
    end
  end

  // register reads and ERRINJ writes, one transfer at a time
  logic [31:0] addresses [0:11];
  bit data_phase = 0;
  bit data_write = 0;

  initial begin
    addresses[0] = 32'h00;
    addresses[1] = 32'h04;
    addresses[2] = 32'h08;
    for (int index = 3; index < 12; index++) addresses[index] = 32'h10 + 4 * (index - 3);
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      data_phase = 0;
    end else if (ahb_hreadyout === 1'b1) begin
      if (data_phase && !data_write) reads = reads + 1;
      data_phase = ahb_hsel && ahb_htrans[1];
      data_write = ahb_hwrite;
      if (data_phase && data_write) ahb_hwdata <= {25'b0, 3'($urandom), 3'b0, 1'($urandom)};
      if (!data_phase && $urandom_range(3, 0) == 0) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= ($urandom_range(15, 0) == 0);
        ahb_haddr <= addresses[$urandom_range(11, 0)];
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
      end
    end
  end

  // each phase must carry traffic on every channel
  task automatic expect_traffic(input integer writes_from, input integer decisions_from, input integer requests_from,
                                input integer responses_from, input integer reads_from);
    if (writes == writes_from || decisions == decisions_from || requests == requests_from || responses == responses_from || reads == reads_from) begin
      $display("no traffic in %s: %0d writes, %0d decisions, %0d verify requests, %0d responses, %0d register reads",
               phase, writes - writes_from, decisions - decisions_from, requests - requests_from, responses - responses_from, reads - reads_from);
      idle_phases = idle_phases + 1;
    end
  endtask

  task automatic run_phase(input string name, input integer count);
    integer writes_from;
    integer decisions_from;
    integer requests_from;
    integer responses_from;
    integer reads_from;
    phase = name;
    writes_from = writes;
    decisions_from = decisions;
    requests_from = requests;
    responses_from = responses;
    reads_from = reads;
    repeat (count) @(posedge core_clk);
    $display("%s: %0d writes, %0d decisions, %0d verify requests, %0d responses, %0d register reads", phase,
             writes - writes_from, decisions - decisions_from, requests - requests_from, responses - responses_from, reads - reads_from);
    expect_traffic(writes_from, decisions_from, requests_from, responses_from, reads_from);
  endtask

  initial begin
    repeat (16) @(posedge core_clk);
    checking = 1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    run_phase("after both resets", 1200);

    // core reset alone, while writes, verifies and register reads are in flight
    @(negedge core_clk);
    core_rst_n = 1'b0;
    phase = "in core reset";
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    run_phase("after core reset", 1200);

    // fabric reset alone
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    phase = "in fabric reset";
    repeat (6) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    run_phase("after fabric reset", 600);

    if (unknown == 0 && idle_phases == 0) begin
      $display("reset check: no control output unknown in %0d cycles with traffic across a core and a fabric reset", cycle);
      $display("1 passed, 0 failed");
    end else begin
      if (unknown != 0) begin
        $display("reset check: %0d cycles with an unknown control output", unknown);
      end
      if (idle_phases != 0) begin
        $display("reset check: %0d phases without traffic on every channel", idle_phases);
      end
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
