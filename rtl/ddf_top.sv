module ddf_top
  import ddf_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [511:0] wr_line,
  input  logic [29:0] wr_lpa,
  input  logic [29:0] wr_old_ppa,
  input  logic [34:0] wr_old_sig,
  input  logic wr_old_valid,
  output logic vreq_valid,
  output logic [29:0] vreq_ppa,
  output logic [9:0] vreq_tag,
  input  logic vreq_ready,
  input  logic vrsp_valid,
  input  logic [511:0] vrsp_line,
  input  logic [9:0] vrsp_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0] vrsp_status,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic vrsp_credit,
  output logic dec_valid,
  output logic [29:0] dec_lpa,
  output logic [29:0] dec_ppa,
  output logic [1:0] dec_kind,
  output logic dec_free_valid,
  output logic [29:0] dec_free_ppa,
  output logic [2:0] dec_flags,
  input  logic dec_ready,
  input  logic fp_valid,
  input  logic [29:0] fp_ppa,
  output logic fp_ready,
  input  logic ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  localparam int DECISION_BITS = 96;
  localparam int COLUMNS = SLICES / 2;
  localparam int LANE_DEPTH = 6;
  localparam int UNIT_INGRESS = 0;
  localparam int UNIT_RESPONSE = 1;
  localparam int UNIT_REQUEST = 2;
  localparam int UNIT_WEST = 3;
  localparam int UNIT_EAST = 4;
  localparam int UNIT_FREE = 5;
  localparam int UNIT_COUNTERS = 6;
  localparam int UNITS = 7;

  logic [UNITS-1:0] unit_reset_n;
  logic [UNITS-1:0] unit_ready;
  logic [SLICES-1:0] slice_reset_n;
  logic fabric_reset_n;

  logic stage_valid;
  logic stage_zero;
  logic [SLICES-1:0] stage_lookup;
  logic head_valid;
  logic head_taken;
  logic [SLICES-1:0] head_release;
  logic [PPA_BITS-1:0] head_old_ppa;
  logic [SIG_WIDTH-4:0] head_old_sig;
  logic release_ok;
  logic [SIG_WIDTH-1:0] stage_fold;
  logic [LINE_BITS-1:0] stage_line;
  logic [LPA_BITS-1:0] stage_lpa;
  logic send;
  logic [SLICES-1:0] lookup_ready;
  logic [SLICES-1:0] op_short;
  logic hold;
  logic zero_push;
  logic zero_full;
  logic write_accepted;

  logic [SLICES-1:0] op_lookup;
  logic [SLICES-1:0] op_release;
  logic [COLUMNS-1:0][LINE_BITS-1:0] op_line;
  logic [COLUMNS-1:0][SIG_WIDTH-4:0] op_sig;
  logic [COLUMNS-1:0][LPA_BITS-1:0] op_lpa;
  logic [COLUMNS-1:0][PPA_BITS-1:0] op_old_ppa;
  logic [COLUMNS-1:0][SIG_WIDTH-4:0] op_old_sig;
  logic [SLICES-1:0] op_credit;

  logic [SLICES-1:0] vs_valid;
  logic [COLUMNS-1:0][LINE_BITS-1:0] vs_line;
  logic [COLUMNS-1:0][ENTRY_BITS-1:0] vs_entry;
  logic [COLUMNS-1:0] vs_gen;
  logic [COLUMNS-1:0] vs_poison;

  logic [SLICES-1:0] vq_valid;
  logic [SLICES-1:0][PPA_BITS-1:0] vq_ppa;
  logic [SLICES-1:0][ENTRY_BITS-1:0] vq_entry;
  logic [SLICES-1:0] vq_gen;
  logic [SLICES-1:0] vq_credit;

  logic [SLICES-1:0] dq_valid;
  logic [SLICES-1:0][DECISION_BITS-1:0] dq_decision;
  logic [SLICES-1:0][LPA_BITS-1:0] dq_lpa;
  logic [SLICES-1:0][PPA_BITS-1:0] dq_ppa;
  logic [SLICES-1:0][1:0] dq_kind;
  logic [SLICES-1:0] dq_free_valid;
  logic [SLICES-1:0][PPA_BITS-1:0] dq_free_ppa;
  logic [SLICES-1:0][2:0] dq_flags;
  logic [SLICES-1:0] dq_credit;
  logic [SLICES-1:0] dq_accept;
  logic [SLICES-1:0] accept;
  logic [1:0] lane_valid;
  logic [1:0][3:0] lane_source;
  logic [1:0][DECISION_BITS-1:0] lane_decision;
  logic [1:0] lane_credit;
  logic [1:0] lane_held;
  logic [1:0] free_valid;
  logic [1:0][PPA_BITS-1:0] free_ppa;
  logic [1:0] free_credit;
  logic [DECISION_BITS-1:0] dec_decision;
  logic accepted_zero;
  logic accepted_duplicate;
  logic accepted_unique;
  logic accepted_freed;

  logic [SLICES-1:0] slice_fp_valid;
  logic [SLICES/2-1:0][PPA_BITS-1:0] slice_fp_ppa;
  logic [SLICES-1:0] fp_credit;

  logic [SLICES-1:0] ev_overflow;
  logic [SLICES-1:0] ev_verify_fail;
  logic [SLICES-1:0] ev_parity;
  logic [SLICES-1:0] ev_stale;
  logic [SLICES-1:0] inj_parity;
  logic [SLICES-1:0] init_done;

  logic read_request;
  logic [5:0] read_address;
  logic read_acknowledge;
  logic [31:0] read_data;
  logic inj_request;
  logic [SLICE_BITS-1:0] inj_slice;
  logic inj_acknowledge;

  logic [SLICES-1:0][3:0] slice_scan_out;

  // reset and initialisation
  ddf_top_reset #(
    .UNITS(UNITS)
  ) u_reset (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .init_done(init_done),
    .unit_reset_n(unit_reset_n),
    .slice_reset_n(slice_reset_n),
    .unit_ready(unit_ready),
    .fabric_reset_n(fabric_reset_n)
  );

  // ingress and signature
  ddf_top_ingress u_ingress (
    .clk(core_clk),
    .rst_n(unit_reset_n[UNIT_INGRESS]),
    .test_mode(test_mode),
    .ready(unit_ready[UNIT_INGRESS]),
    .wr_valid(wr_valid),
    .wr_line(wr_line),
    .wr_lpa(wr_lpa),
    .wr_old_ppa(wr_old_ppa),
    .wr_old_sig(wr_old_sig),
    .wr_old_valid(wr_old_valid),
    .wr_ready(wr_ready),
    .send(send),
    .release_ok(release_ok),
    .head_valid(head_valid),
    .head_taken(head_taken),
    .head_release(head_release),
    .head_old_ppa(head_old_ppa),
    .head_old_sig(head_old_sig),
    .stage_valid(stage_valid),
    .stage_zero(stage_zero),
    .stage_lookup(stage_lookup),
    .stage_fold(stage_fold),
    .stage_line(stage_line),
    .stage_lpa(stage_lpa)
  );

  assign write_accepted = wr_valid & wr_ready;

  // operation broadcast
  ddf_top_broadcast u_broadcast (
    .clk(core_clk),
    .rst_n(unit_reset_n[UNIT_INGRESS]),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_taken(head_taken),
    .head_release(head_release),
    .head_old_ppa(head_old_ppa),
    .head_old_sig(head_old_sig),
    .stage_valid(stage_valid),
    .stage_zero(stage_zero),
    .stage_lookup(stage_lookup),
    .stage_fold(stage_fold),
    .stage_line(stage_line),
    .stage_lpa(stage_lpa),
    .hold(hold),
    .zero_full(zero_full),
    .op_credit(op_credit),
    .send(send),
    .release_ok(release_ok),
    .lookup_ready(lookup_ready),
    .op_short(op_short),
    .zero_push(zero_push),
    .op_lookup(op_lookup),
    .op_release(op_release),
    .op_line(op_line),
    .op_sig(op_sig),
    .op_lpa(op_lpa),
    .op_old_ppa(op_old_ppa),
    .op_old_sig(op_old_sig)
  );

  // verify responses
  ddf_top_response u_response (
    .clk(core_clk),
    .rst_n(unit_reset_n[UNIT_RESPONSE]),
    .test_mode(test_mode),
    .ready(unit_ready[UNIT_RESPONSE]),
    .vrsp_valid(vrsp_valid),
    .vrsp_line(vrsp_line),
    .vrsp_tag(vrsp_tag),
    .vrsp_poison(vrsp_status[0]),
    .vrsp_credit(vrsp_credit),
    .lookup_busy(stage_valid ? stage_lookup : '0),
    .lookup_ready(lookup_ready),
    .hold(hold),
    .vs_valid(vs_valid),
    .vs_line(vs_line),
    .vs_entry(vs_entry),
    .vs_gen(vs_gen),
    .vs_poison(vs_poison)
  );

  // verify requests
  ddf_top_request u_request (
    .clk(core_clk),
    .rst_n(unit_reset_n[UNIT_REQUEST]),
    .test_mode(test_mode),
    .ready(unit_ready[UNIT_REQUEST]),
    .vq_valid(vq_valid),
    .vq_ppa(vq_ppa),
    .vq_entry(vq_entry),
    .vq_gen(vq_gen),
    .vq_credit(vq_credit),
    .vreq_valid(vreq_valid),
    .vreq_ppa(vreq_ppa),
    .vreq_tag(vreq_tag),
    .vreq_ready(vreq_ready)
  );

  // decisions, slices 0 to 3 in the west columns and 4 to 7 in the east columns, each half merged
  // into one lane near its columns
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_decision
    assign dq_decision[slice] = {dq_lpa[slice], dq_ppa[slice], dq_kind[slice], dq_free_valid[slice], dq_free_ppa[slice], dq_flags[slice]};
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    ddf_top_merge #(
      .WIDTH(DECISION_BITS),
      .LANE_DEPTH(LANE_DEPTH)
    ) u_merge (
      .clk(core_clk),
      .rst_n(unit_reset_n[UNIT_WEST + lane]),
      .test_mode(test_mode),
      .ready(unit_ready[UNIT_WEST + lane]),
      .dq_valid(dq_valid[4*lane +: 4]),
      .dq_decision(dq_decision[4*lane +: 4]),
      .dq_credit(dq_credit[4*lane +: 4]),
      .op_short(op_short[4*lane +: 4]),
      .accept_east(accept[4*lane +: 4]),
      .dq_accept(dq_accept[4*lane +: 4]),
      .lane_valid(lane_valid[lane]),
      .lane_source(lane_source[lane]),
      .lane_decision(lane_decision[lane]),
      .lane_credit(lane_credit[lane]),
      .lane_held(lane_held[lane]),
      .free_valid(free_valid[lane]),
      .free_ppa(free_ppa[lane]),
      .free_credit(free_credit[lane])
    );
  end

  ddf_top_decision #(
    .WIDTH(DECISION_BITS),
    .LANE_DEPTH(LANE_DEPTH)
  ) u_decision (
    .clk(core_clk),
    .rst_n(unit_reset_n[UNIT_EAST]),
    .test_mode(test_mode),
    .lane_valid(lane_valid),
    .lane_source(lane_source),
    .lane_decision(lane_decision),
    .lane_credit(lane_credit),
    .lane_held(lane_held),
    .free_valid(free_valid),
    .free_ppa(free_ppa),
    .free_credit(free_credit),
    .zero_push(zero_push),
    .zero_lpa(stage_lpa),
    .zero_full(zero_full),
    .dec_valid(dec_valid),
    .dec_decision(dec_decision),
    .dec_ready(dec_ready),
    .accept(accept),
    .accepted_zero(accepted_zero),
    .accepted_duplicate(accepted_duplicate),
    .accepted_unique(accepted_unique),
    .accepted_freed(accepted_freed)
  );

  assign {dec_lpa, dec_ppa, dec_kind, dec_free_valid, dec_free_ppa, dec_flags} = dec_decision;

  // free pointers
  ddf_top_free u_free (
    .clk(core_clk),
    .rst_n(unit_reset_n[UNIT_FREE]),
    .test_mode(test_mode),
    .ready(unit_ready[UNIT_FREE]),
    .fp_valid(fp_valid),
    .fp_ppa(fp_ppa),
    .fp_ready(fp_ready),
    .fp_credit(fp_credit),
    .slice_fp_valid(slice_fp_valid),
    .slice_fp_ppa(slice_fp_ppa)
  );

  // counters and status in the core domain
  ddf_top_counters u_counters (
    .clk(core_clk),
    .rst_n(unit_reset_n[UNIT_COUNTERS]),
    .test_mode(test_mode),
    .ready(unit_ready[UNIT_COUNTERS]),
    .write_accepted(write_accepted),
    .accepted_zero(accepted_zero),
    .accepted_duplicate(accepted_duplicate),
    .accepted_unique(accepted_unique),
    .accepted_freed(accepted_freed),
    .ev_overflow(ev_overflow),
    .ev_verify_fail(ev_verify_fail),
    .ev_parity(ev_parity),
    .ev_stale(ev_stale),
    .read_request(read_request),
    .read_address(read_address),
    .read_acknowledge(read_acknowledge),
    .read_data(read_data),
    .inj_request(inj_request),
    .inj_slice(inj_slice),
    .inj_acknowledge(inj_acknowledge),
    .inj_parity(inj_parity)
  );

  // ahb registers in the fabric domain
  ddf_top_ahb u_ahb (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_word(ahb_haddr[7:2]),
    .ahb_transfer(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_inj_bit(ahb_hwdata[0]),
    .ahb_inj_slice(ahb_hwdata[6:4]),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .core_ready(unit_ready[UNIT_COUNTERS]),
    .read_request(read_request),
    .read_address(read_address),
    .read_acknowledge(read_acknowledge),
    .read_data(read_data),
    .inj_request(inj_request),
    .inj_slice(inj_slice),
    .inj_acknowledge(inj_acknowledge)
  );

  assign ahb_hresp = 1'b0;

  // slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    ddf_slice u_slice (
      .core_clk(core_clk),
      .core_rst_n(slice_reset_n[slice]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in({slice_scan_out[slice][2:0], scan_in[slice]}),
      .scan_out(slice_scan_out[slice]),
      .op_lookup(op_lookup[slice]),
      .op_release(op_release[slice]),
      .op_line(op_line[slice/2]),
      .op_sig(op_sig[slice/2]),
      .op_lpa(op_lpa[slice/2]),
      .op_old_ppa(op_old_ppa[slice/2]),
      .op_old_sig(op_old_sig[slice/2]),
      .op_credit(op_credit[slice]),
      .vs_valid(vs_valid[slice]),
      .vs_line(vs_line[slice/2]),
      .vs_entry(vs_entry[slice/2]),
      .vs_gen(vs_gen[slice/2]),
      .vs_status({5'd0, vs_poison[slice/2]}),
      .vq_valid(vq_valid[slice]),
      .vq_ppa(vq_ppa[slice]),
      .vq_entry(vq_entry[slice]),
      .vq_gen(vq_gen[slice]),
      .vq_credit(vq_credit[slice]),
      .dq_valid(dq_valid[slice]),
      .dq_lpa(dq_lpa[slice]),
      .dq_ppa(dq_ppa[slice]),
      .dq_kind(dq_kind[slice]),
      .dq_free_valid(dq_free_valid[slice]),
      .dq_free_ppa(dq_free_ppa[slice]),
      .dq_flags(dq_flags[slice]),
      .dq_credit(dq_credit[slice]),
      .dq_accept(dq_accept[slice]),
      .fp_valid(slice_fp_valid[slice]),
      .fp_ppa(slice_fp_ppa[slice/2]),
      .fp_credit(fp_credit[slice]),
      .ev_overflow(ev_overflow[slice]),
      .ev_verify_fail(ev_verify_fail[slice]),
      .ev_parity(ev_parity[slice]),
      .ev_stale(ev_stale[slice]),
      .inj_parity(inj_parity[slice]),
      .init_done(init_done[slice])
    );

    assign scan_out[slice] = slice_scan_out[slice][3];
  end

  assign scan_out[11:8] = 4'd0;

endmodule
