`timescale 1ns/1ps

`define TB_ERROR(message) begin errors++; $display message; end

module ddf_tb;

  import ddf_tb_pkg::*;

  // clocks and resets
  real period_ns = 0.909;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #1.25 fabric_clk = ~fabric_clk;

  // device under test
  logic [11:0] scan_out;
  logic wr_valid = 1'b0;
  logic wr_ready;
  line_t wr_line = '0;
  logic [29:0] wr_lpa = '0;
  logic [29:0] wr_old_ppa = '0;
  logic [34:0] wr_old_sig = '0;
  logic wr_old_valid = 1'b0;
  logic vreq_valid;
  logic [29:0] vreq_ppa;
  logic [9:0] vreq_tag;
  logic vreq_ready = 1'b0;
  logic vrsp_valid = 1'b0;
  line_t vrsp_line = '0;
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
  logic ahb_hready;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // run state
  string test_name = "workload";
  bit trace = 0;
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 30000;

  // pointer states
  localparam int IN_FILTER = 1;
  localparam int LIVE = 2;
  localparam int FREED = 3;

  typedef struct {
    ppa_t lpa;
    line_t line;
    int expect_kind;
    int expect_flags;
    longint expect_ppa;
    longint accept_cycle;
  } write_t;

  // transaction layer
  write_t write_queue[$];
  write_t offered;
  bit write_offered = 0;
  int write_offer_percent = 100;
  write_t outstanding[ppa_t];
  int lpa_busy[ppa_t];
  longint accept_history[$];
  ppa_t next_lpa = 30'h100;

  // engine map, line states and free-line pool
  ppa_t map_ppa[ppa_t];
  int decided_kind[ppa_t];
  int decided_flags[ppa_t];
  int line_state[ppa_t];
  int line_holders[ppa_t];
  int line_verifies[ppa_t];
  line_t line_data[ppa_t];
  longint freed_cycle[ppa_t];
  longint released_cycle[ppa_t];
  longint free_wait_most = 0;
  bit line_keep[ppa_t];
  bit parity_set[int];
  ppa_t free_pool[$];
  ppa_t fp_preferred[$];
  ppa_t next_fresh = 30'h0001_0000;
  ppa_t fresh_base = 30'h0001_0000;
  int fresh_budget = -1;
  bit fp_offered = 0;
  int fp_percent = 100;
  bit fp_stopped = 0;
  int dec_ready_percent = 100;
  bit dec_hold_low = 0;

  // read path
  localparam int GOOD = 0;
  localparam int CORRUPT = 1;
  localparam int POISON = 2;

  typedef struct {
    logic [9:0] tag;
    ppa_t ppa;
    line_t line;
    logic [5:0] status;
    longint due;
    bit held;
    bit stale;
    bit bad;
  } response_t;

  response_t responses[$];
  bit tag_busy[logic [9:0]];
  logic entry_generation[logic [8:0]];
  int rsp_credits = 0;
  int read_latency_min = 180;
  int read_latency_max = 180;
  int vreq_ready_percent = 100;
  bit vreq_hold_low = 0;
  int vrsp_percent = 100;
  int repeat_percent = 0;
  int bad_percent = 0;
  int bad_mode = CORRUPT;
  int hold_next_verify = 0;
  int held_count = 0;

  // event counts since the last core reset
  longint count_writes;
  longint count_zero;
  longint count_duplicate;
  longint count_unique;
  longint count_freed;
  longint count_overflow;
  longint count_verify_fail;
  longint count_free_only;
  longint count_requests;
  longint count_good_responses;
  longint count_bad_responses;
  longint count_stale;
  longint stale_at[longint];
  bit stale_recording = 0;
  longint expect_parity = 0;
  longint max_zero_latency = 0;
  longint max_miss_latency = 0;

  // reset tracking
  int core_reset_edges = 0;
  bit core_reset_acted = 0;
  longint since_release = 0;
  bit quiet_reported = 0;
  int fabric_reset_edges = 0;
  int fabric_release_edges = 0;
  bit fabric_reset_acted = 0;

  // decision order at the port
  typedef struct {
    longint cycle;
    int kind;
    int slice;
  } taken_t;

  taken_t taken_log[$];
  bit taken_logging = 0;

  // cycles at which each logical line's last write was taken and decided
  longint accepted_at[ppa_t];
  longint decided_at[ppa_t];

  // verify-request turns
  bit turns_watched = 0;
  longint turns_from[8];
  int turns_left[8];
  int turns_passed[8];
  int turns_most = 0;

  // port stability
  bit dec_stalled = 0;
  logic [97:0] dec_held;
  longint dec_first_cycle = 0;
  bit vreq_stalled = 0;
  logic [39:0] vreq_held;

  function automatic bit chance(int percent);
    return percent >= 100 || ($urandom_range(99, 0) < percent);
  endfunction

  task automatic clear_counts();
    count_writes = 0;
    count_zero = 0;
    count_duplicate = 0;
    count_unique = 0;
    count_freed = 0;
    count_overflow = 0;
    count_verify_fail = 0;
    count_free_only = 0;
    count_requests = 0;
    count_good_responses = 0;
    count_bad_responses = 0;
    count_stale = 0;
    expect_parity = 0;
  endtask

  // neighbours are reset together with the filter
  task automatic reset_neighbours();
    write_queue.delete();
    write_offered = 0;
    outstanding.delete();
    lpa_busy.delete();
    accept_history.delete();
    map_ppa.delete();
    decided_kind.delete();
    decided_flags.delete();
    line_state.delete();
    line_holders.delete();
    line_verifies.delete();
    line_data.delete();
    freed_cycle.delete();
    released_cycle.delete();
    line_keep.delete();
    parity_set.delete();
    free_pool.delete();
    fp_preferred.delete();
    fresh_base = next_fresh;
    fp_offered = 0;
    responses.delete();
    tag_busy.delete();
    entry_generation.delete();
    rsp_credits = 0;
    hold_next_verify = 0;
    held_count = 0;
    dec_stalled = 0;
    vreq_stalled = 0;
    clear_counts();
  endtask

  // scoreboard
  task automatic free_line(ppa_t ppa);
    if (!line_state.exists(ppa) || line_state[ppa] != LIVE) begin
      `TB_ERROR(("ERROR cycle %0d: freed line %h is not allocated (state %0d)", cycle, ppa, line_state.exists(ppa) ? line_state[ppa] : 0))
    end else if (line_holders[ppa] != 0) begin
      `TB_ERROR(("ERROR cycle %0d: line %h freed while %0d logical lines map to it", cycle, ppa, line_holders[ppa]))
    end else if (line_verifies[ppa] != 0) begin
      `TB_ERROR(("ERROR cycle %0d: line %h freed while %0d verify reads of it are outstanding", cycle, ppa, line_verifies[ppa]))
    end else if (line_keep.exists(ppa)) begin
      `TB_ERROR(("ERROR cycle %0d: line %h freed, but it must leak (saturated count or parity error)", cycle, ppa))
    end
    line_state[ppa] = FREED;
    freed_cycle[ppa] = cycle;
    if (released_cycle.exists(ppa) && cycle - released_cycle[ppa] > free_wait_most) free_wait_most = cycle - released_cycle[ppa];
    line_data.delete(ppa);
    free_pool.push_back(ppa);
    count_freed++;
  endtask

  task automatic accept_write();
    ppa_t lpa = offered.lpa;
    offered.accept_cycle = cycle;
    outstanding[lpa] = offered;
    write_offered = 0;
    if (map_ppa.exists(lpa)) begin
      released_cycle[map_ppa[lpa]] = cycle;
      line_holders[map_ppa[lpa]]--;
      map_ppa.delete(lpa);
    end
    count_writes++;
    accept_history.push_back(cycle);
  endtask

  task automatic accept_decision();
    int kind = int'(dec_kind);
    int flags = int'(dec_flags);
    ppa_t ppa = dec_ppa;
    ppa_t lpa = dec_lpa;
    write_t write;
    longint latency;
    int slice = -1;

    if (kind == KIND_FREE_ONLY && line_data.exists(dec_free_ppa)) slice = slice_of(line_data[dec_free_ppa]);
    else if (kind != KIND_ZERO && kind != KIND_FREE_ONLY && outstanding.exists(lpa)) slice = slice_of(outstanding[lpa].line);
    if (taken_logging) taken_log.push_back('{cycle, kind, slice});

    if (kind == KIND_FREE_ONLY) begin
      if (lpa != 0 || ppa != 0 || flags != 0 || !dec_free_valid) begin
        `TB_ERROR(("ERROR cycle %0d: free-only decision with lpa %h ppa %h flags %0d free_valid %0d", cycle, lpa, ppa, flags, dec_free_valid))
      end
      count_free_only++;
    end else if (!outstanding.exists(lpa)) begin
      `TB_ERROR(("ERROR cycle %0d: decision kind %0d for lpa %h, which has no outstanding write", cycle, kind, lpa))
    end else begin
      write = outstanding[lpa];
      outstanding.delete(lpa);
      latency = dec_first_cycle - write.accept_cycle;
      accepted_at[lpa] = write.accept_cycle;
      decided_at[lpa] = dec_first_cycle;
      decided_kind[lpa] = kind;
      decided_flags[lpa] = flags;

      case (kind)
        KIND_ZERO: begin
          if (write.line != '0) begin
            `TB_ERROR(("ERROR cycle %0d: lpa %h decided zero for a nonzero line", cycle, lpa))
          end
          if (ppa != 0 || flags != 0) begin
            `TB_ERROR(("ERROR cycle %0d: zero decision for lpa %h with ppa %h flags %0d", cycle, lpa, ppa, flags))
          end
          if (latency > max_zero_latency) max_zero_latency = latency;
          count_zero++;
        end
        KIND_DUPLICATE: begin
          if (write.line == '0) begin
            `TB_ERROR(("ERROR cycle %0d: zero line of lpa %h decided duplicate of %h", cycle, lpa, ppa))
          end else if (!line_state.exists(ppa) || line_state[ppa] != LIVE) begin
            `TB_ERROR(("ERROR cycle %0d: lpa %h decided duplicate of %h, which is not allocated (state %0d)", cycle, lpa, ppa, line_state.exists(ppa) ? line_state[ppa] : 0))
          end else if (line_data[ppa] != write.line) begin
            `TB_ERROR(("ERROR cycle %0d: lpa %h decided duplicate of %h, whose data differs", cycle, lpa, ppa))
          end else begin
            map_ppa[lpa] = ppa;
            line_holders[ppa]++;

            // the filter's count is never below the holders, and at 255 it stays
            if (line_holders[ppa] >= 255) line_keep[ppa] = 1;
          end
          if (flags != 0) begin
            `TB_ERROR(("ERROR cycle %0d: duplicate decision for lpa %h with flags %0d", cycle, lpa, flags))
          end
          count_duplicate++;
        end
        KIND_UNIQUE: begin
          if (write.line == '0) begin
            `TB_ERROR(("ERROR cycle %0d: zero line of lpa %h decided unique", cycle, lpa))
          end else if (!line_state.exists(ppa) || line_state[ppa] != IN_FILTER) begin
            `TB_ERROR(("ERROR cycle %0d: lpa %h decided unique with line %h, which the engine did not hand out (state %0d)", cycle, lpa, ppa, line_state.exists(ppa) ? line_state[ppa] : 0))
          end else begin
            line_state[ppa] = LIVE;
            line_data[ppa] = write.line;
            line_holders[ppa] = 1;
            line_verifies[ppa] = 0;
            map_ppa[lpa] = ppa;
          end
          if (!(flags inside {0, FLAG_INSERTED, FLAG_VERIFY_FAILED, FLAG_OVERFLOW})) begin
            `TB_ERROR(("ERROR cycle %0d: unique decision for lpa %h with flags %0d", cycle, lpa, flags))
          end
          if (flags == FLAG_OVERFLOW) count_overflow++;
          if (flags == FLAG_VERIFY_FAILED) count_verify_fail++;
          if ((flags == 0 || flags == FLAG_INSERTED) && latency > max_miss_latency) max_miss_latency = latency;
          count_unique++;
        end
        default: ;
      endcase

      if (write.expect_kind != ANY && write.expect_kind != kind) begin
        `TB_ERROR(("ERROR cycle %0d: lpa %h expected kind %0d, decided %0d (flags %0d ppa %h)", cycle, lpa, write.expect_kind, kind, flags, ppa))
      end else if (write.expect_flags != ANY && write.expect_flags != flags) begin
        `TB_ERROR(("ERROR cycle %0d: lpa %h kind %0d expected flags %0d, decided %0d", cycle, lpa, kind, write.expect_flags, flags))
      end else if (write.expect_ppa >= 0 && write.expect_ppa != longint'(ppa)) begin
        `TB_ERROR(("ERROR cycle %0d: lpa %h kind %0d expected line %h, decided %h", cycle, lpa, kind, write.expect_ppa, ppa))
      end

      if (lpa_busy.exists(lpa)) begin
        lpa_busy[lpa]--;
        if (lpa_busy[lpa] == 0) lpa_busy.delete(lpa);
      end
    end

    // a freed line may ride on a decision of any kind
    if (dec_free_valid) free_line(dec_free_ppa);
  endtask

  task automatic accept_verify();
    response_t response;
    ppa_t ppa = vreq_ppa;
    sig_t signature;
    int bit_index;

    count_requests++;
    response.tag = vreq_tag;
    response.ppa = ppa;
    response.due = cycle + $urandom_range(read_latency_max, read_latency_min);
    response.stale = 0;
    response.held = 0;
    response.bad = 0;
    response.status = {5'($urandom), 1'b0};
    if (!line_state.exists(ppa) || line_state[ppa] != LIVE) begin
      `TB_ERROR(("ERROR cycle %0d: verify read of line %h, whose unique decision has not been taken (state %0d)", cycle, ppa, line_state.exists(ppa) ? line_state[ppa] : 0))
      response.line = random_line();
    end else begin
      response.line = line_data[ppa];
      signature = signature_of(line_data[ppa]);
      if (vreq_tag[9:7] != signature[2:0]) begin
        `TB_ERROR(("ERROR cycle %0d: verify read of line %h from slice %0d, its signature names slice %0d", cycle, ppa, vreq_tag[9:7], signature[2:0]))
      end
      line_verifies[ppa]++;
    end
    if (int'(vreq_tag[6:1]) >= TRACKER_MAX) begin
      `TB_ERROR(("ERROR cycle %0d: verify tag %h names tracker entry %0d", cycle, vreq_tag, vreq_tag[6:1]))
    end
    if (tag_busy.exists(vreq_tag)) begin
      `TB_ERROR(("ERROR cycle %0d: verify tag %h issued again while its read is outstanding", cycle, vreq_tag))
    end
    tag_busy[vreq_tag] = 1;

    // an entry's generation starts at 0 after a core reset and toggles at every allocation
    if (vreq_tag[0] != (entry_generation.exists(vreq_tag[9:1]) ? !entry_generation[vreq_tag[9:1]] : 1'b1)) begin
      `TB_ERROR(("ERROR cycle %0d: verify tag %h carries generation %0d, the entry's allocation after reset calls for %0d", cycle, vreq_tag, vreq_tag[0], !vreq_tag[0]))
    end
    entry_generation[vreq_tag[9:1]] = vreq_tag[0];
    if (turns_watched) count_turn(int'(vreq_tag[9:7]));

    if (hold_next_verify > 0) begin
      hold_next_verify--;
      response.held = 1;
      held_count++;
    end else if (chance(bad_percent) && bad_percent > 0) begin
      response.bad = 1;
    end
    if (response.bad) begin
      if (bad_mode == POISON) begin
        response.status[0] = 1'b1;
      end else begin
        bit_index = $urandom_range(511, 0);
        response.line[bit_index] = ~response.line[bit_index];
      end
    end
    responses.push_back(response);
  endtask

  // a slice with requests waiting is passed by a bounded number of requests of the other slice in its column
  task automatic count_turn(int slice);
    int other = slice ^ 1;
    turns_passed[slice] = 0;
    if (turns_left[slice] > 0) turns_left[slice]--;
    if (turns_left[other] > 0 && cycle >= turns_from[other]) begin
      turns_passed[other]++;
      if (turns_passed[other] > turns_most) turns_most = turns_passed[other];
      if (turns_passed[other] == REQUEST_PASS_MAX + 1) begin
        `TB_ERROR(("ERROR cycle %0d: slice %0d has %0d verify requests left and was passed by %0d requests of slice %0d", cycle, other, turns_left[other], REQUEST_PASS_MAX + 1, slice))
      end
    end
  endtask

  // read path delivery
  task automatic deliver_response();
    vrsp_valid <= 1'b0;
    if (rsp_credits == 0 || !chance(vrsp_percent)) return;
    foreach (responses[index]) begin
      if (!responses[index].held && responses[index].due <= cycle) begin
        vrsp_valid <= 1'b1;
        vrsp_line <= responses[index].line;
        vrsp_tag <= responses[index].tag;
        vrsp_status <= responses[index].status;
        rsp_credits--;
        if (responses[index].stale) begin
          count_stale++;
        end else begin
          if (responses[index].bad) count_bad_responses++;
          else count_good_responses++;
          if (line_verifies.exists(responses[index].ppa)) line_verifies[responses[index].ppa]--;
          tag_busy.delete(responses[index].tag);
        end

        // a read answered a second time names an entry that is resolved, so the copy is stale
        if (!responses[index].stale && chance(repeat_percent) && repeat_percent > 0) begin
          responses[index].stale = 1;
          responses[index].due = cycle + $urandom_range(3, 2);
          responses.push_front(responses[index]);
          responses.delete(index + 1);
        end else begin
          responses.delete(index);
        end
        return;
      end
    end
  endtask

  task automatic offer_write();
    sig_t old_signature;
    if (!write_offered && write_queue.size() > 0 && !outstanding.exists(write_queue[0].lpa) && chance(write_offer_percent)) begin
      offered = write_queue.pop_front();
      write_offered = 1;
      wr_line <= offered.line;
      wr_lpa <= offered.lpa;
      if (offered.line != '0 && parity_set.exists(int'(signature_of(offered.line) & 35'h7FF))) expect_parity++;
      if (map_ppa.exists(offered.lpa)) begin
        old_signature = signature_of(line_data[map_ppa[offered.lpa]]);
        if (parity_set.exists(int'(old_signature & 35'h7FF))) expect_parity++;
        wr_old_valid <= 1'b1;
        wr_old_ppa <= map_ppa[offered.lpa];
        wr_old_sig <= old_signature;
      end else begin
        wr_old_valid <= 1'b0;
        wr_old_ppa <= 30'($urandom);
        wr_old_sig <= 35'({$urandom, $urandom});
      end
    end
    wr_valid <= write_offered;
  endtask

  // a line the engine has never handed out and does not hold for an offer
  function automatic bit line_unused(ppa_t ppa);
    return ppa != 0 && !line_state.exists(ppa) && !(ppa inside {fp_preferred}) && !(fp_offered && ppa == fp_ppa);
  endfunction

  // fresh lines are spread over every address bit, so that each pointer bit is seen as 0 and 1
  function automatic ppa_t fresh_line();
    ppa_t ppa;
    do begin
      ppa = 30'(64'(next_fresh) * 64'h2F0F_1A63);
      next_fresh++;
    end while (!line_unused(ppa));
    return ppa;
  endfunction

  task automatic offer_free_line();
    ppa_t ppa;
    if (!fp_offered && chance(fp_percent)) begin
      if (fp_preferred.size() > 0) begin
        ppa = fp_preferred.pop_front();
        fp_offered = 1;
      end else if (fp_stopped) begin
        fp_offered = 0;
      end else if (free_pool.size() > 0) begin
        ppa = free_pool.pop_front();
        fp_offered = 1;
      end else if (fresh_budget != 0) begin
        ppa = fresh_line();
        if (fresh_budget > 0) fresh_budget--;
        fp_offered = 1;
      end
      if (fp_offered) fp_ppa <= ppa;
    end
    fp_valid <= fp_offered;
  endtask

  task automatic check_quiet(string phase);
    if ((wr_ready || fp_ready || dec_valid || vreq_valid || vrsp_credit) && !quiet_reported) begin
      `TB_ERROR(("ERROR cycle %0d: %s wr_ready %0d fp_ready %0d dec_valid %0d vreq_valid %0d vrsp_credit %0d, all must be low", cycle, phase, wr_ready, fp_ready, dec_valid, vreq_valid, vrsp_credit))
      quiet_reported = 1;
    end
  endtask

  // core-domain neighbours, all in one process so that their order is fixed
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      core_reset_edges++;
      since_release = 0;
      if (core_reset_edges == 1) begin
        reset_neighbours();
        quiet_reported = 0;
      end
      if (trace) $display("cycle %0d: reset edge %0d wr_ready %0d fp_ready %0d dec_valid %0d vreq_valid %0d vrsp_credit %0d", cycle, core_reset_edges, wr_ready, fp_ready, dec_valid, vreq_valid, vrsp_credit);
      if (core_reset_edges > RESET_GRACE_EDGES) begin
        core_reset_acted = 1;
        check_quiet("during core reset");
      end
      wr_valid <= 1'b0;
      dec_ready <= 1'b0;
      vreq_ready <= 1'b0;
      vrsp_valid <= 1'b0;
      fp_valid <= 1'b0;
    end else if (core_reset_acted) begin
      core_reset_edges = 0;
      since_release++;
      if (since_release <= INIT_MIN_CYCLES) check_quiet("during initialisation");

      // credits
      if (vrsp_credit) begin
        rsp_credits++;
        if (rsp_credits > RSP_DEPTH) begin
          `TB_ERROR(("ERROR cycle %0d: %0d response credits held, more than the %0d buffer entries", cycle, rsp_credits, RSP_DEPTH))
          rsp_credits = RSP_DEPTH;
        end
      end

      // decisions
      if (dec_stalled && (!dec_valid || {dec_lpa, dec_ppa, dec_kind, dec_free_valid, dec_free_ppa, dec_flags} != dec_held)) begin
        `TB_ERROR(("ERROR cycle %0d: decision changed while dec_ready was low (valid %0d lpa %h kind %0d)", cycle, dec_valid, dec_lpa, dec_kind))
      end
      if (dec_valid && !dec_stalled) dec_first_cycle = cycle;
      if (dec_valid && dec_ready && trace) $display("cycle %0d: decision lpa %h kind %0d ppa %h flags %0d free %0d %h", cycle, dec_lpa, dec_kind, dec_ppa, dec_flags, dec_free_valid, dec_free_ppa);
      if (dec_valid && dec_ready) accept_decision();
      dec_stalled = dec_valid && !dec_ready;
      dec_held = {dec_lpa, dec_ppa, dec_kind, dec_free_valid, dec_free_ppa, dec_flags};

      // verify requests
      if (vreq_stalled && (!vreq_valid || {vreq_ppa, vreq_tag} != vreq_held)) begin
        `TB_ERROR(("ERROR cycle %0d: verify request changed while vreq_ready was low", cycle))
      end
      if (vreq_valid && vreq_ready && trace) $display("cycle %0d: verify ppa %h tag %h", cycle, vreq_ppa, vreq_tag);
      if (vreq_valid && vreq_ready) accept_verify();
      vreq_stalled = vreq_valid && !vreq_ready;
      vreq_held = {vreq_ppa, vreq_tag};

      // free lines
      if (fp_valid && fp_ready) begin
        line_state[fp_ppa] = IN_FILTER;
        fp_offered = 0;
      end

      // writes
      if (wr_valid && !wr_ready && trace) $display("cycle %0d: stall lpa %h slice %0d", cycle, wr_lpa, slice_of(wr_line));
      if (wr_valid && wr_ready && trace) $display("cycle %0d: write lpa %h slice %0d zero %0d old %0d %h", cycle, wr_lpa, slice_of(wr_line), wr_line == '0, wr_old_valid, wr_old_ppa);
      if (wr_valid && wr_ready) accept_write();

      offer_write();
      offer_free_line();
      dec_ready <= !dec_hold_low && chance(dec_ready_percent);
      vreq_ready <= !vreq_hold_low && chance(vreq_ready_percent);
      deliver_response();
      if (stale_recording) stale_at[cycle] = count_stale;
    end
  end

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [31:0] address;
    logic [31:0] data;
    int id;
  } ahb_command_t;

  ahb_command_t ahb_queue[$];
  ahb_command_t address_command;
  ahb_command_t data_command;
  bit address_active = 0;
  bit data_active = 0;
  int data_waits = 0;
  int ahb_next_id = 0;
  logic [31:0] ahb_result[int];
  int ahb_result_waits[int];
  bit ahb_result_aborted[int];
  longint ahb_result_start[int];
  longint ahb_result_end[int];

  always @(posedge fabric_clk) begin
    if (trace) $display("%0d ns fabric: rst_n %0d hsel %0d htrans %0d haddr %h hready %0d hrdata %h address %0d data %0d", $time, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hreadyout, ahb_hrdata, address_active, data_active);
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
      fabric_release_edges = 0;
      if (fabric_reset_edges > 2) fabric_reset_acted = 1;
      if (fabric_reset_edges > FABRIC_CLOSE_EDGES && ahb_hreadyout !== 1'b0) begin
        `TB_ERROR(("ERROR %0d ns: ahb_hreadyout is %b at fabric reset edge %0d, it must be low", $time, ahb_hreadyout, fabric_reset_edges))
      end
      if (address_active) ahb_result_aborted[address_command.id] = 1;
      if (data_active) ahb_result_aborted[data_command.id] = 1;
      address_active = 0;
      data_active = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
    end else if (fabric_reset_acted) begin
      fabric_reset_edges = 0;
      fabric_release_edges++;
      if (fabric_release_edges <= FABRIC_OPEN_EDGES && ahb_hreadyout !== 1'b0) begin
        `TB_ERROR(("ERROR %0d ns: ahb_hreadyout is %b at edge %0d after the fabric reset ends, it must stay low until edge %0d", $time, ahb_hreadyout, fabric_release_edges, FABRIC_OPEN_EDGES))
      end
      if (ahb_hresp !== 1'b0) begin
        `TB_ERROR(("ERROR %0d ns: ahb_hresp is not OKAY", $time))
      end

      if (ahb_hready) begin
        if (data_active) begin
          ahb_result[data_command.id] = data_command.write ? 32'h0 : ahb_hrdata;
          ahb_result_waits[data_command.id] = data_waits;
          ahb_result_end[data_command.id] = cycle;
          ahb_result_aborted[data_command.id] = 0;
        end
        data_active = address_active;
        data_command = address_command;
        data_waits = 0;
        address_active = 0;
        if (data_active && data_command.write) ahb_hwdata <= data_command.data;
      end else if (data_active) begin
        data_waits++;
      end

      // an idle master may start a transfer during a wait state
      if (!address_active && ahb_queue.size() > 0) begin
        address_command = ahb_queue.pop_front();
        address_active = 1;
        ahb_result_start[address_command.id] = cycle;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= address_command.address;
        ahb_hwrite <= address_command.write;
      end else if (!address_active) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
        ahb_haddr <= 32'($urandom);
      end
    end
  end

  // run control
  always @(posedge core_clk) begin
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors in test=%s", errors, test_name);
      $finish;
    end
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, test=%s did not finish within %0d cycles", cycle, test_name, cycle_limit);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // test tasks
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic ppa_t new_lpa();
    next_lpa++;
    return next_lpa;
  endfunction

  task automatic push_write(ppa_t lpa, line_t line, int kind = ANY, int flags = ANY, longint ppa = ANY);
    write_t write;
    write.lpa = lpa;
    write.line = line;
    write.expect_kind = kind;
    write.expect_flags = flags;
    write.expect_ppa = ppa;
    write.accept_cycle = 0;
    write_queue.push_back(write);
    if (lpa_busy.exists(lpa)) lpa_busy[lpa]++;
    else lpa_busy[lpa] = 1;
  endtask

  task automatic wait_decided(ppa_t lpa, int limit = 3000);
    int waited = 0;
    while (lpa_busy.exists(lpa)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        `TB_ERROR(("ERROR cycle %0d: no decision for lpa %h after %0d cycles", cycle, lpa, limit))
        return;
      end
    end
  endtask

  task automatic write_and_wait(ppa_t lpa, line_t line, int kind = ANY, int flags = ANY, longint ppa = ANY);
    push_write(lpa, line, kind, flags, ppa);
    wait_decided(lpa);
  endtask

  function automatic int waiting_responses();
    int count = 0;
    foreach (responses[index]) begin
      if (!responses[index].held) count++;
    end
    return count;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int quiet = 0;
    int waited = 0;
    while (quiet < 24) begin
      @(negedge core_clk);
      waited++;
      if (write_queue.size() == 0 && !write_offered && outstanding.size() == 0 && waiting_responses() == 0 && !dec_valid && !vreq_valid) quiet++;
      else quiet = 0;
      if (waited > limit) begin
        `TB_ERROR(("ERROR cycle %0d: not idle after %0d cycles: %0d queued, %0d without decision, %0d responses waiting, dec_valid %0d", cycle, limit, write_queue.size(), outstanding.size(), waiting_responses(), dec_valid))
        foreach (outstanding[lpa]) begin
          $display("  lpa %h accepted at cycle %0d has no decision", lpa, outstanding[lpa].accept_cycle);
          break;
        end
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    while (!wr_ready) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        `TB_ERROR(("ERROR cycle %0d: wr_ready did not rise within %0d cycles of reset", cycle, limit))
        return;
      end
    end
  endtask

  task automatic wait_held(int count);
    int waited = 0;
    while (held_count < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        `TB_ERROR(("ERROR cycle %0d: no verify read to hold after 2000 cycles", cycle))
        return;
      end
    end
  endtask

  // the held read returns now, with good, unequal or poisoned data
  task automatic release_held(int mode);
    int bit_index;
    foreach (responses[index]) begin
      if (responses[index].held) begin
        responses[index].held = 0;
        responses[index].due = 0;
        held_count--;
        if (mode == POISON) begin
          responses[index].bad = 1;
          responses[index].status[0] = 1'b1;
        end else if (mode == CORRUPT) begin
          responses[index].bad = 1;
          bit_index = $urandom_range(511, 0);
          responses[index].line[bit_index] = ~responses[index].line[bit_index];
        end
        return;
      end
    end
    `TB_ERROR(("ERROR cycle %0d: no held verify read to release", cycle))
  endtask

  task automatic inject_stale(logic [9:0] tag);
    response_t response;
    response.tag = tag;
    response.ppa = '0;
    response.line = random_line();
    response.status = '0;
    response.due = 0;
    response.held = 0;
    response.stale = 1;
    response.bad = 0;
    responses.push_back(response);
  endtask

  task automatic start_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
  endtask

  task automatic end_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // register access
  function automatic int ahb_start(bit write, logic [31:0] address, logic [31:0] data);
    ahb_command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    command.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(command);
    return command.id;
  endfunction

  task automatic ahb_wait(int id, output logic [31:0] read_data, output int waits, output bit aborted);
    int waited = 0;
    while (!ahb_result_aborted.exists(id)) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > 400) begin
        `TB_ERROR(("ERROR %0d ns: AHB access %0d did not complete within 400 fabric cycles", $time, id))
        read_data = '0;
        waits = waited;
        aborted = 1;
        return;
      end
    end
    aborted = ahb_result_aborted[id];
    read_data = aborted ? 32'h0 : ahb_result[id];
    waits = aborted ? 0 : ahb_result_waits[id];
  endtask

  task automatic ahb_access(bit write, logic [31:0] address, logic [31:0] data, output logic [31:0] read_data, output int waits, output bit aborted);
    int id = ahb_start(write, address, data);
    ahb_wait(id, read_data, waits, aborted);
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data, output int waits);
    bit aborted;
    ahb_access(0, address, 0, data, waits, aborted);
    if (aborted) begin
      `TB_ERROR(("ERROR %0d ns: AHB read of %h was abandoned", $time, address))
    end
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    logic [31:0] unused;
    int waits;
    bit aborted;
    ahb_access(1, address, data, unused, waits, aborted);
  endtask

  task automatic expect_register(logic [31:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    int waits;
    ahb_read(address, data, waits);
    if (data !== value) begin
      `TB_ERROR(("ERROR %0d ns: %s at %h reads %h, expected %h", $time, name, address, data, value))
    end
    if (waits > CORE_READ_WAIT_MAX) begin
      `TB_ERROR(("ERROR %0d ns: %s at %h took %0d wait states, more than %0d", $time, name, address, waits, CORE_READ_WAIT_MAX))
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    int waits;
    wait_idle();
    wait_frees();
    if (rsp_credits != RSP_DEPTH) begin
      `TB_ERROR(("ERROR cycle %0d: %0d response credits held when idle, expected %0d", cycle, rsp_credits, RSP_DEPTH))
    end
    if (count_requests != count_good_responses + count_bad_responses) begin
      `TB_ERROR(("ERROR cycle %0d: %0d verify reads issued, %0d answered", cycle, count_requests, count_good_responses + count_bad_responses))
    end
    if (count_good_responses != count_duplicate || count_bad_responses != count_verify_fail) begin
      `TB_ERROR(("ERROR cycle %0d: %0d good and %0d bad responses gave %0d duplicate and %0d verify-failed decisions", cycle, count_good_responses, count_bad_responses, count_duplicate, count_verify_fail))
    end
    expect_register(REG_CNT_WRITES, 32'(count_writes), "CNT_WRITES");
    expect_register(REG_CNT_ZERO, 32'(count_zero), "CNT_ZERO");
    expect_register(REG_CNT_DUPLICATE, 32'(count_duplicate), "CNT_DUPLICATE");
    expect_register(REG_CNT_UNIQUE, 32'(count_unique), "CNT_UNIQUE");
    expect_register(REG_CNT_FREED, 32'(count_freed), "CNT_FREED");
    expect_register(REG_CNT_OVERFLOW, 32'(count_overflow), "CNT_OVERFLOW");
    expect_register(REG_CNT_VERIFY_FAIL, 32'(count_verify_fail), "CNT_VERIFY_FAIL");
    expect_register(REG_CNT_STALE, 32'(count_stale), "CNT_STALE");
    expect_register(REG_CNT_PARITY, 32'(expect_parity), "CNT_PARITY");
    expect_register(REG_STATUS, {30'b0, expect_parity != 0, 1'b1}, "STATUS");
  endtask

  // lines that no logical line holds and that must still be freed
  function automatic int pending_frees();
    int count = 0;
    foreach (line_state[ppa]) begin
      if (line_state[ppa] == LIVE && line_holders[ppa] == 0 && !line_keep.exists(ppa)) count++;
    end
    return count;
  endfunction

  task automatic wait_frees();
    for (int waited = 0; waited < FREE_WAIT_MAX && pending_frees() > 0; waited++) @(negedge core_clk);
  endtask

  task automatic expect_freed(ppa_t ppa, string reason);
    for (int waited = 0; waited < FREE_WAIT_MAX && line_state[ppa] != FREED; waited++) @(negedge core_clk);
    if (line_state[ppa] != FREED) begin
      `TB_ERROR(("ERROR cycle %0d: line %h was not freed within %0d cycles (%s)", cycle, ppa, FREE_WAIT_MAX, reason))
    end
  endtask

  // every holder gives its line back, and only declared leaks stay allocated
  task automatic release_all();
    ppa_t lpas[$];
    foreach (map_ppa[lpa]) lpas.push_back(lpa);
    foreach (lpas[index]) begin
      while (write_queue.size() >= 8) @(negedge core_clk);
      push_write(lpas[index], '0, KIND_ZERO, 0, 0);
    end
    wait_idle();
    wait_frees();
    foreach (line_state[ppa]) begin
      if (line_state[ppa] == LIVE && !line_keep.exists(ppa)) begin
        `TB_ERROR(("ERROR cycle %0d: line %h is still allocated %0d cycles after every holder released it", cycle, ppa, FREE_WAIT_MAX))
      end
    end
  endtask

  task automatic finish_run();
    release_all();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test=%s", errors, test_name);
    end
    $finish;
  endtask

  // traffic with the workload's mix
  line_t recent[$];

  task automatic traffic(int count, ppa_t lpa_base, int lpa_span, int unique_percent, int duplicate_percent, int recent_size = 512);
    ppa_t lpa;
    line_t line;
    int roll;
    int tries;
    for (int number = 0; number < count; number++) begin
      while (write_queue.size() >= 4) @(negedge core_clk);

      // with every logical line of the span in flight, draw again in the next cycle
      tries = 0;
      do begin
        lpa = lpa_base + 30'($urandom_range(lpa_span - 1, 0));
        tries++;
        if (lpa_busy.exists(lpa) && tries % 64 == 0) @(negedge core_clk);
      end while (lpa_busy.exists(lpa));
      roll = $urandom_range(99, 0);
      if (roll < unique_percent || (roll < unique_percent + duplicate_percent && recent.size() == 0)) begin
        line = random_line();
        recent.push_back(line);
        if (recent.size() > recent_size) void'(recent.pop_front());
      end else if (roll < unique_percent + duplicate_percent) begin
        line = recent[$urandom_range(recent.size() - 1, 0)];
      end else begin
        line = '0;
      end
      push_write(lpa, line);
    end
  endtask

  `include "ddf_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_cycles(16);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready();
    core_cycles(4);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "same_set": test_same_set();
      "repeated": test_repeated();
      "verify_order": test_verify_order();
      "eviction": test_eviction();
      "core_reset": test_core_reset();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "fp_empty": test_fp_empty();
      "parity": test_parity();
      "saturation": test_saturation();
      default: begin
        `TB_ERROR(("ERROR unknown test %s", test_name))
      end
    endcase
    finish_run();
  end

endmodule
