  task automatic set_key_parity(line_t line);
    parity_set[int'(signature_of(line) & 35'h7FF)] = 1;
  endtask

  function automatic line_t line_tagged(int slice, int set, int tag);
    return line_with_signature(make_signature(slice, set, 24'(tag)));
  endfunction

  task automatic expect_at_once(logic [31:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    int waits;
    ahb_read(address, data, waits);
    if (data !== value || waits != 0) begin
      `TB_ERROR(("ERROR %0d ns: %s read %h after %0d wait states, expected %h at once", $time, name, data, waits, value))
    end
  endtask

  task automatic arm_injection(int slice);
    logic [31:0] data;
    int waits;
    ahb_write(REG_ERRINJ, 32'(slice << 4) | 32'h1);
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(REG_ERRINJ, data, waits);
      if (data[6:4] != 3'(slice)) begin
        `TB_ERROR(("ERROR %0d ns: ERRINJ reads slice %0d, written %0d", $time, data[6:4], slice))
      end
      if (!data[0]) return;
    end
    `TB_ERROR(("ERROR %0d ns: ERRINJ request for slice %0d still pending after 40 reads", $time, slice))
  endtask

  // sustained mix at one write per cycle
  task automatic test_workload();
    line_t empty[$];
    longint first;
    longint last;
    longint figure;
    longint prefilled;
    int waited = 0;
    int lpas = 2048;
    cycle_limit = 40000;
    void'($value$plusargs("lpas=%d", lpas));
    traffic(11000, 30'h1000, lpas, 50, 30);
    while (count_writes < 11000 && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    if (count_writes < 11000) begin
      `TB_ERROR(("ERROR cycle %0d: only %0d of 11000 writes taken", cycle, count_writes))
      return;
    end
    first = accept_history[1000];
    last = accept_history[10999];
    figure = 1000 * 10000 / (last - first + 1);
    $display("FIGURE cold_writes_per_kcycle %0d", figure);
    if (figure < 1000) begin
      `TB_ERROR(("ERROR: 10000 writes after warm-up took %0d cycles, the limit is 1000 writes per 1000 cycles", last - first + 1))
    end
    wait_idle();

    // the same mix over prefilled lines, most writes releasing an old line
    release_all();
    check_counters();
    prefilled_workload("normal mix", empty, prefilled);
    $display("FIGURE prefilled_writes_per_kcycle %0d", prefilled);
    $display("FIGURE writes_per_kcycle %0d", (prefilled < figure) ? prefilled : figure);
  endtask

  // prefilled lines, each written once with its own content
  localparam int PREFILL_LINES = 4096;

  function automatic ppa_t prefilled_lpa(int index);
    return 30'h10_0000 + 30'(13 * index);
  endfunction

  task automatic prefill();
    line_t line;
    recent.delete();
    for (int index = 0; index < PREFILL_LINES; index++) begin
      while (write_queue.size() >= 8) @(negedge core_clk);
      line = random_line();
      recent.push_back(line);
      push_write(prefilled_lpa(index), line, KIND_UNIQUE);
    end
    wait_idle();
    wait_frees();
    for (int waited = 0; waited < 400 && !(fp_valid && !fp_ready); waited++) core_cycles(1);
  endtask

  // 20% zero, 30% copies and 50% new lines, the copies taken from the last
  // new contents or, when hot is not empty, from hot alone
  task automatic prefilled_traffic(int count, line_t hot[$]);
    ppa_t lpa;
    line_t line;
    int roll;
    for (int number = 0; number < count; number++) begin
      while (write_queue.size() >= 4) @(negedge core_clk);
      do lpa = prefilled_lpa($urandom_range(PREFILL_LINES - 1, 0)); while (lpa_busy.exists(lpa));
      roll = $urandom_range(99, 0);
      if (roll < 20) begin
        line = '0;
      end else if (roll < 50) begin
        if (hot.size() > 0) line = hot[$urandom_range(hot.size() - 1, 0)];
        else line = recent[$urandom_range(recent.size() - 1, 0)];
      end else begin
        line = random_line();
        recent.push_back(line);
        if (recent.size() > PREFILL_LINES) void'(recent.pop_front());
      end
      push_write(lpa, line);
    end
  endtask

  // 10,000 writes after 1,000 of warm-up at full rate, with register reads in about 2% of fabric cycles
  task automatic prefilled_workload(string name, line_t hot[$], output longint figure);
    logic [31:0] core_registers[10] = '{REG_STATUS, REG_CNT_WRITES, REG_CNT_ZERO, REG_CNT_DUPLICATE, REG_CNT_UNIQUE,
                                        REG_CNT_FREED, REG_CNT_OVERFLOW, REG_CNT_VERIFY_FAIL, REG_CNT_PARITY, REG_CNT_STALE};
    longint low_cycles[$];
    longint start;
    longint first;
    longint last;
    int low = 0;
    int waited = 0;
    bit measuring = 1;
    figure = 0;
    cycle_limit = cycle + 40000;
    read_latency_min = 180;
    read_latency_max = 180;
    prefill();

    start = accept_history.size();
    free_wait_most = 0;
    fork
      begin
        prefilled_traffic(11000, hot);
        while (accept_history.size() < start + 11000 && waited < 5000) begin
          @(negedge core_clk);
          waited++;
        end
        measuring = 0;
      end
      while (measuring) begin
        @(negedge core_clk);
        if (!wr_ready) low_cycles.push_back(cycle + 1);
      end
      while (measuring) begin
        @(negedge fabric_clk);
        if (ahb_queue.size() == 0 && chance(2)) void'(ahb_start(0, core_registers[$urandom_range(9, 0)], 0));
      end
    join
    if (accept_history.size() < start + 11000) begin
      `TB_ERROR(("ERROR cycle %0d: %s: only %0d of 11000 writes taken", cycle, name, accept_history.size() - start))
      return;
    end

    first = accept_history[start + 1000];
    last = accept_history[start + 10999];
    foreach (low_cycles[index]) begin
      if (low_cycles[index] >= first && low_cycles[index] <= last) low++;
    end
    figure = 1000 * 10000 / (last - first + 1);
    $display("%s: 10000 writes after warm-up in %0d cycles, wr_ready low in %0d of them", name, last - first + 1, low);
    if (last - first + 1 != 10000 || low != 0) begin
      `TB_ERROR(("ERROR: %s: 10000 writes after warm-up took %0d cycles with wr_ready low in %0d, expected 10000 cycles and never low", name, last - first + 1, low))
    end

    // the last release of a line before it leaves is the one that freed it
    wait_idle();
    wait_frees();
    $display("%s: freed lines left at most %0d cycles after their release", name, free_wait_most);
    if (free_wait_most > FREE_WAIT_MAX) begin
      `TB_ERROR(("ERROR: %s: a freed line left %0d cycles after the release that freed it, more than %0d", name, free_wait_most, FREE_WAIT_MAX))
    end
  endtask

  // one write at a time through every slice
  task automatic test_latency();
    ppa_t lpa;
    longint miss_limit;
    longint zero_most = 0;
    longint miss_most = 0;
    read_latency_min = 20;
    read_latency_max = 20;
    for (int slice = 0; slice < 8; slice++) begin
      max_zero_latency = 0;
      max_miss_latency = 0;
      lpa = new_lpa();
      write_and_wait(lpa, line_in_slice(slice), KIND_UNIQUE, FLAG_INSERTED);
      wait_idle();
      write_and_wait(new_lpa(), '0, KIND_ZERO, 0, 0);
      wait_idle();
      write_and_wait(lpa, '0, KIND_ZERO, 0, 0);
      wait_idle();

      // west slices pass the merge register at the middle of the spine
      miss_limit = (slice < 4) ? MISS_WEST_CYCLES : MISS_EAST_CYCLES;
      if (max_miss_latency > miss_limit || max_zero_latency > ZERO_CYCLES) begin
        `TB_ERROR(("ERROR: slice %0d miss took %0d cycles (specified %0d), zero %0d (specified %0d)", slice, max_miss_latency, miss_limit, max_zero_latency, ZERO_CYCLES))
      end
      if (max_miss_latency > miss_most) miss_most = max_miss_latency;
      if (max_zero_latency > zero_most) zero_most = max_zero_latency;
    end
    max_zero_latency = zero_most;
    max_miss_latency = miss_most;
    $display("FIGURE zero_latency_cycles %0d", max_zero_latency);
    $display("FIGURE miss_latency_cycles %0d", max_miss_latency);
    if (max_zero_latency > LATENCY_LIMIT || max_miss_latency > LATENCY_LIMIT) begin
      `TB_ERROR(("ERROR: latency zero %0d miss %0d cycles, the limit is %0d", max_zero_latency, max_miss_latency, LATENCY_LIMIT))
    end
    if (max_miss_latency == 0 || max_zero_latency == 0) begin
      `TB_ERROR(("ERROR: latency was not measured"))
    end
    release_miss_latency();
  endtask

  // a miss whose write releases its old line in the same slice, in the same set and in another
  task automatic release_miss_latency();
    ppa_t lpa;
    ppa_t old_line;
    longint miss_limit;
    longint most = 0;
    int set;
    int other;
    int tag;
    string place;
    for (int slice = 0; slice < 8; slice++) begin
      miss_limit = (slice < 4) ? MISS_WEST_CYCLES : MISS_EAST_CYCLES;
      for (int same_set = 0; same_set < 2; same_set++) begin
        set = $urandom_range(255, 0);
        do other = $urandom_range(255, 0); while (other == set);
        tag = $urandom_range(32'hFF_FFFE, 0);
        lpa = new_lpa();
        write_and_wait(lpa, line_tagged(slice, set, tag), KIND_UNIQUE, FLAG_INSERTED);
        old_line = map_ppa[lpa];
        wait_idle();
        wait_frees();

        max_miss_latency = 0;
        write_and_wait(lpa, line_tagged(slice, same_set ? set : other, tag + 1), KIND_UNIQUE, FLAG_INSERTED);
        place = same_set ? "the same set" : "another set";
        if (max_miss_latency > miss_limit || max_miss_latency > LATENCY_LIMIT || max_miss_latency == 0) begin
          `TB_ERROR(("ERROR: slice %0d miss releasing its old line in %s took %0d cycles (specified %0d)", slice, place, max_miss_latency, miss_limit))
        end
        if (max_miss_latency > most) most = max_miss_latency;
        expect_freed(old_line, "release in the slice of the write's own miss");
        wait_idle();
        write_and_wait(lpa, '0, KIND_ZERO, 0, 0);
        wait_idle();
      end
    end
    $display("FIGURE release_miss_latency_cycles %0d", most);
  endtask

  // set model for the same-set run, content 0 marks an invalid way
  int way_content[4];
  int way_count[4];
  longint way_ppa[4];

  task automatic model_lookup(int content, output int kind, output int flags, output longint ppa);
    for (int way = 0; way < 4; way++) begin
      if (way_content[way] == content) begin
        if (way_count[way] != 255) way_count[way]++;
        kind = KIND_DUPLICATE;
        flags = 0;
        ppa = way_ppa[way];
        return;
      end
    end
    kind = KIND_UNIQUE;
    flags = 0;
    ppa = ANY;
    for (int way = 0; way < 4; way++) begin
      if (way_content[way] == 0) begin
        way_content[way] = content;
        way_count[way] = 1;
        way_ppa[way] = ANY;
        flags = FLAG_INSERTED;
        return;
      end
    end
    for (int way = 0; way < 4; way++) begin
      if (way_count[way] == 1) begin
        way_content[way] = content;
        way_ppa[way] = ANY;
        flags = FLAG_INSERTED;
        return;
      end
    end
  endtask

  task automatic model_release(int content, longint ppa);
    for (int way = 0; way < 4; way++) begin
      if (way_content[way] == content && way_ppa[way] == ppa) begin
        if (way_count[way] != 255) way_count[way]--;
        if (way_count[way] == 0) way_content[way] = 0;
        return;
      end
    end
  endtask

  // back-to-back lookups, releases and givebacks on one set
  localparam int LOOKUP_A = 0;
  localparam int LOOKUP_B = 1;
  localparam int LOOKUP_NEW = 2;
  localparam int RELEASE_A = 3;
  localparam int RELEASE_B = 4;
  localparam int RELEASE_A_LOOKUP_B = 5;
  localparam int REWRITE_A = 6;
  localparam int REWRITE_B = 7;

  task automatic test_same_set();
    line_t content[10];
    ppa_t holder_a[3];
    ppa_t holder_b;
    ppa_t giveback_lpa;
    longint ppa_a;
    longint ppa_b;
    int operations[$];
    int kind;
    int flags;
    longint ppa;
    int operation;
    int released_a;
    int released_b;
    int fresh;
    int offset;
    bit giveback;
    int mode;
    int slice;
    int set;
    int tag;
    cycle_limit = 30000;
    read_latency_min = 12;
    read_latency_max = 12;

    for (int round = 0; round < 24; round++) begin
      slice = round % 8;
      set = 32 + round;
      tag = $urandom_range(32'hFF_FF00, 0);
      for (int index = 0; index < 10; index++) content[index] = line_tagged(slice, set, tag + index);
      giveback = (round % 4) != 3;
      mode = (round % 2) ? POISON : CORRUPT;

      // a at count 3 in way 0, b at count 1 in way 1
      foreach (holder_a[index]) holder_a[index] = new_lpa();
      holder_b = new_lpa();
      write_and_wait(holder_a[0], content[0], KIND_UNIQUE, FLAG_INSERTED);
      ppa_a = map_ppa[holder_a[0]];
      write_and_wait(holder_b, content[1], KIND_UNIQUE, FLAG_INSERTED);
      ppa_b = map_ppa[holder_b];
      push_write(holder_a[1], content[0], KIND_DUPLICATE, 0, ppa_a);
      push_write(holder_a[2], content[0], KIND_DUPLICATE, 0, ppa_a);
      wait_decided(holder_a[1]);
      wait_decided(holder_a[2]);

      // one more match whose read is held back for the giveback
      hold_next_verify = 1;
      giveback_lpa = new_lpa();
      if (giveback) push_write(giveback_lpa, content[0], KIND_UNIQUE, FLAG_VERIFY_FAILED);
      else push_write(giveback_lpa, content[0], KIND_DUPLICATE, 0, ppa_a);
      wait_held(1);

      way_content = '{1, 2, 0, 0};
      way_count = '{4, 1, 0, 0};
      way_ppa = '{ppa_a, ppa_b, 0, 0};

      // three or four operations, at most one release of each line, so that
      // the giveback's place in the order cannot change an outcome
      operations.delete();
      released_a = 0;
      released_b = 0;
      while (operations.size() < 3 + (round / 8) % 2) begin
        operation = $urandom_range(7, 0);
        if (operation inside {RELEASE_A, RELEASE_A_LOOKUP_B, REWRITE_A}) begin
          if (released_a) continue;
          released_a = 1;
        end
        if (operation inside {RELEASE_B, REWRITE_B}) begin
          if (released_b) continue;
          released_b = 1;
        end
        operations.push_back(operation);
      end

      offset = $urandom_range(11, 0) - 8;
      if (giveback && offset < 0) begin
        release_held(mode);
        core_cycles(-offset);
      end

      fresh = 2;
      foreach (operations[index]) begin
        case (operations[index])
          LOOKUP_A: begin
            model_lookup(1, kind, flags, ppa);
            push_write(new_lpa(), content[0], kind, flags, ppa);
          end
          LOOKUP_B: begin
            model_lookup(2, kind, flags, ppa);
            push_write(new_lpa(), content[1], kind, flags, ppa);
          end
          LOOKUP_NEW: begin
            fresh++;
            model_lookup(fresh, kind, flags, ppa);
            push_write(new_lpa(), content[fresh - 1], kind, flags, ppa);
          end
          RELEASE_A: begin
            model_release(1, ppa_a);
            push_write(holder_a[0], '0, KIND_ZERO, 0, 0);
          end
          RELEASE_B: begin
            model_release(2, ppa_b);
            push_write(holder_b, '0, KIND_ZERO, 0, 0);
          end
          RELEASE_A_LOOKUP_B: begin
            model_release(1, ppa_a);
            model_lookup(2, kind, flags, ppa);
            push_write(holder_a[0], content[1], kind, flags, ppa);
          end
          REWRITE_A: begin
            model_release(1, ppa_a);
            model_lookup(1, kind, flags, ppa);
            push_write(holder_a[0], content[0], kind, flags, ppa);
          end
          REWRITE_B: begin
            model_release(2, ppa_b);
            model_lookup(2, kind, flags, ppa);
            push_write(holder_b, content[1], kind, flags, ppa);
          end
          default: ;
        endcase
      end

      if (giveback && offset >= 0) begin
        core_cycles(offset);
        release_held(mode);
      end
      if (!giveback) begin
        core_cycles(4);
        release_held(GOOD);
      end
      wait_decided(giveback_lpa);
      wait_idle();
    end
    giveback_among_sets();
  endtask

  // a giveback that reaches the table pipeline between misses on other sets of its slice
  task automatic giveback_among_sets();
    line_t content;
    ppa_t holders[2];
    ppa_t waiting;
    longint ppa;
    int slice;
    int set;
    int other;
    for (int round = 0; round < 32; round++) begin
      slice = round % 8;
      set = 160 + round;
      content = line_tagged(slice, set, $urandom_range(32'hFF_FFFF, 0));
      foreach (holders[index]) holders[index] = new_lpa();
      write_and_wait(holders[0], content, KIND_UNIQUE, FLAG_INSERTED);
      ppa = map_ppa[holders[0]];
      write_and_wait(holders[1], content, KIND_DUPLICATE, 0, ppa);
      wait_idle();

      hold_next_verify = 1;
      waiting = new_lpa();
      push_write(waiting, content, KIND_UNIQUE, FLAG_VERIFY_FAILED);
      wait_held(1);

      // the failed read returns while the slice works through misses on other sets
      for (int index = 0; index < 12; index++) begin
        do other = $urandom_range(255, 0); while (other == set);
        push_write(new_lpa(), line_in_set(slice, other), KIND_UNIQUE);
      end
      core_cycles((round / 8) * 4 + (round % 4));
      release_held((round % 2) ? POISON : CORRUPT);
      wait_decided(waiting);
      wait_idle();

      // the giveback took back its own reference and left the line with its two holders
      write_and_wait(new_lpa(), content, KIND_DUPLICATE, 0, ppa);
      write_and_wait(holders[0], '0, KIND_ZERO, 0, 0);
      write_and_wait(holders[1], '0, KIND_ZERO, 0, 0);
      if (line_state[ppa] != LIVE) begin
        `TB_ERROR(("ERROR cycle %0d: line %h freed with one holder left after a giveback", cycle, ppa))
      end
    end
  endtask

  // copies of one line in one set, beyond the tracker depth
  task automatic test_repeated();
    ppa_t lpas[$];
    line_t line;
    line_t page[8];
    int start;
    int duplicates;
    int overflows;
    int failed;
    longint span;
    cycle_limit = 20000;
    read_latency_min = 180;
    read_latency_max = 180;

    // start from full free-line queues, as in steady operation
    for (int waited = 0; waited < 400 && !(fp_valid && !fp_ready); waited++) begin
      core_cycles(1);
    end

    // a page of equal lines: duplicates up to the tracker depth, then overflow
    line = line_tagged(3, 77, 24'h5A5A5A);
    start = accept_history.size();
    for (int index = 0; index < 64; index++) begin
      lpas.push_back(new_lpa());
      if (index == 0) push_write(lpas[index], line, KIND_UNIQUE, FLAG_INSERTED);
      else push_write(lpas[index], line);
    end
    wait_idle();
    span = accept_history[start + 63] - accept_history[start] + 1;
    if (span != 64) begin
      `TB_ERROR(("ERROR: 64 equal writes took %0d cycles to be taken, expected 64", span))
    end
    duplicates = 0;
    overflows = 0;
    for (int index = 1; index < 64; index++) begin
      if (decided_kind[lpas[index]] == KIND_DUPLICATE && overflows == 0) begin
        duplicates++;
      end else if (decided_kind[lpas[index]] == KIND_UNIQUE && decided_flags[lpas[index]] == FLAG_OVERFLOW) begin
        overflows++;
      end else begin
        `TB_ERROR(("ERROR: copy %0d of the page decided kind %0d flags %0d after %0d duplicates and %0d overflows", index, decided_kind[lpas[index]], decided_flags[lpas[index]], duplicates, overflows))
      end
    end
    if (duplicates < TRACKER_MIN || duplicates > TRACKER_MAX) begin
      `TB_ERROR(("ERROR: %0d copies decided duplicate before the first overflow, the tracker holds %0d to %0d", duplicates, TRACKER_MIN, TRACKER_MAX))
    end
    $display("repeated page: %0d duplicates, %0d overflows", duplicates, overflows);

    // every read poisoned while the tracker is full
    bad_percent = 100;
    bad_mode = POISON;
    line = line_tagged(3, 77, 24'hA5A5A5);
    lpas.delete();
    start = accept_history.size();
    for (int index = 0; index < 256; index++) begin
      lpas.push_back(new_lpa());
      if (index == 0) push_write(lpas[index], line, KIND_UNIQUE, FLAG_INSERTED);
      else push_write(lpas[index], line, KIND_UNIQUE);
    end
    wait_idle();
    bad_percent = 0;
    failed = 0;
    for (int index = 1; index < 256; index++) begin
      if (decided_flags[lpas[index]] == FLAG_VERIFY_FAILED) failed++;
      else if (decided_flags[lpas[index]] != FLAG_OVERFLOW) begin
        `TB_ERROR(("ERROR: poisoned copy %0d decided flags %0d", index, decided_flags[lpas[index]]))
      end
    end

    // each response to the slice that takes a lookup every cycle may hold the bus once
    span = accept_history[start + 255] - accept_history[start] + 1;
    if (span > 256 + failed) begin
      `TB_ERROR(("ERROR: 256 equal writes with %0d poisoned reads took %0d cycles to be taken, expected at most %0d", failed, span, 256 + failed))
    end
    if (failed < TRACKER_MIN) begin
      `TB_ERROR(("ERROR: only %0d copies were verified with poisoned data", failed))
    end

    // a page in every slice at once, with reads slow enough that every tracker fills
    read_latency_min = 400;
    read_latency_max = 400;
    repeat_percent = 100;
    foreach (page[slice]) page[slice] = line_tagged(slice, 150 + slice, 24'h3C3C00 + slice);
    lpas.delete();
    for (int index = 0; index < 8 * 45; index++) begin
      lpas.push_back(new_lpa());
      if (index < 8) push_write(lpas[index], page[index], KIND_UNIQUE, FLAG_INSERTED);
      else push_write(lpas[index], page[index % 8]);
    end
    wait_idle();
    foreach (page[slice]) begin
      duplicates = 0;
      overflows = 0;
      for (int index = 8 + slice; index < 8 * 45; index += 8) begin
        if (decided_kind[lpas[index]] == KIND_DUPLICATE && overflows == 0) begin
          duplicates++;
        end else if (decided_kind[lpas[index]] == KIND_UNIQUE && decided_flags[lpas[index]] == FLAG_OVERFLOW) begin
          overflows++;
        end else begin
          `TB_ERROR(("ERROR: copy %0d in slice %0d decided kind %0d flags %0d after %0d duplicates and %0d overflows", index / 8, slice, decided_kind[lpas[index]], decided_flags[lpas[index]], duplicates, overflows))
        end
      end
      if (duplicates < TRACKER_MIN || duplicates > TRACKER_MAX || overflows == 0) begin
        `TB_ERROR(("ERROR: slice %0d decided %0d copies duplicate and %0d overflow, the tracker holds %0d to %0d", slice, duplicates, overflows, TRACKER_MIN, TRACKER_MAX))
      end
    end
    wait_idle();
    repeat_percent = 0;
    for (int slice = 0; slice < 8; slice++) crowded_slice(slice);
    copy_runs();
    hot_copies();
  endtask

  // runs of copies of one content into new logical lines, from full free-line queues
  // the slice takes a lookup in every cycle, so each verify response delivered to it may cost
  // one cycle of wr_ready and nothing else may
  localparam int COPY_RUN_WRITES = 600;

  task automatic copy_runs();
    line_t line = random_line();
    copy_run(line, 180);
    copy_run(line, 60);
  endtask

  task automatic copy_run(line_t line, int latency);
    ppa_t lpas[$];
    longint low_cycles[$];
    longint response_cycles[$];
    longint first;
    longint last;
    int start;
    int low = 0;
    int delivered = 0;
    int duplicates = 0;
    int overflows = 0;
    bit watching = 1;
    if (cycle_limit < cycle + 20000) cycle_limit = cycle + 20000;
    release_all();
    read_latency_min = latency;
    read_latency_max = latency;
    for (int waited = 0; waited < 400 && !(fp_valid && !fp_ready); waited++) core_cycles(1);

    start = accept_history.size();
    fork
      begin
        for (int index = 0; index < COPY_RUN_WRITES; index++) begin
          while (write_queue.size() >= 4) @(negedge core_clk);
          lpas.push_back(new_lpa());
          if (index == 0) push_write(lpas[index], line, KIND_UNIQUE, FLAG_INSERTED);
          else push_write(lpas[index], line);
        end
        for (int waited = 0; waited < 4000 && accept_history.size() < start + COPY_RUN_WRITES; waited++) @(negedge core_clk);
        watching = 0;
      end
      // what the next rising edge samples
      while (watching) begin
        @(negedge core_clk);
        if (!wr_ready) low_cycles.push_back(cycle + 1);
        if (vrsp_valid) response_cycles.push_back(cycle + 1);
      end
    join
    if (accept_history.size() < start + COPY_RUN_WRITES) begin
      `TB_ERROR(("ERROR cycle %0d: copy run with %0d-cycle reads: only %0d of %0d writes taken", cycle, latency, accept_history.size() - start, COPY_RUN_WRITES))
      return;
    end
    wait_idle();

    first = accept_history[start];
    last = accept_history[start + COPY_RUN_WRITES - 1];
    foreach (low_cycles[index]) begin
      if (low_cycles[index] >= first && low_cycles[index] <= last) low++;
    end
    foreach (response_cycles[index]) begin
      if (response_cycles[index] >= first && response_cycles[index] <= last) delivered++;
    end
    for (int index = 1; index < COPY_RUN_WRITES; index++) begin
      if (decided_kind[lpas[index]] == KIND_DUPLICATE) duplicates++;
      else if (decided_kind[lpas[index]] == KIND_UNIQUE && decided_flags[lpas[index]] == FLAG_OVERFLOW) overflows++;
      else begin
        `TB_ERROR(("ERROR: copy %0d of the run with %0d-cycle reads decided kind %0d flags %0d", index, latency, decided_kind[lpas[index]], decided_flags[lpas[index]]))
      end
    end
    $display("copy run, %0d-cycle reads, slice %0d: %0d writes taken in %0d cycles, wr_ready low in %0d, %0d verify responses delivered meanwhile, %0d duplicates and %0d overflows",
             latency, slice_of(line), COPY_RUN_WRITES, last - first + 1, low, delivered, duplicates, overflows);
    if (low > delivered) begin
      `TB_ERROR(("ERROR: %0d copies into one set with %0d-cycle reads: wr_ready low in %0d cycles of the run while %0d verify responses were delivered, at most one low cycle for each",
                 COPY_RUN_WRITES, latency, low, delivered))
    end
    if (duplicates < TRACKER_MIN) begin
      `TB_ERROR(("ERROR: only %0d of %0d copies with %0d-cycle reads were decided duplicate", duplicates, COPY_RUN_WRITES - 1, latency))
    end
  endtask

  // the normal mix over prefilled lines with every copy in one set
  task automatic hot_copies();
    line_t hot[$];
    longint one_content;
    longint sixteen_contents;
    int slice = $urandom_range(7, 0);
    int set = $urandom_range(255, 0);
    int tag = $urandom_range(32'hFF_FF00, 0);

    // one content, its count soon at 255
    release_all();
    check_counters();
    hot.push_back(line_tagged(slice, set, tag));
    prefilled_workload($sformatf("one content in slice %0d set %0d", slice, set), hot, one_content);
    $display("FIGURE one_content_writes_per_kcycle %0d", one_content);

    // sixteen contents of one set, their counts below 255
    release_all();
    check_counters();
    hot.delete();
    for (int index = 0; index < 16; index++) hot.push_back(line_tagged(slice, set, tag + index + 1));
    prefilled_workload($sformatf("sixteen contents in slice %0d set %0d", slice, set), hot, sixteen_contents);
    $display("FIGURE sixteen_contents_writes_per_kcycle %0d", sixteen_contents);
  endtask

  // many verifies of different lines in flight in one slice, with each read answered twice
  task automatic crowded_slice(int slice);
    line_t lines[30];
    ppa_t copies[$];
    ppa_t lpa;
    int duplicates = 0;
    read_latency_min = 250;
    read_latency_max = 350;
    foreach (lines[index]) begin
      lines[index] = line_tagged(slice, 8 * index + slice, $urandom_range(32'hFF_FFFF, 0));
      push_write(new_lpa(), lines[index], KIND_UNIQUE, FLAG_INSERTED);
    end
    wait_idle();

    // copies interleaved with new lines, back to back, while the read path holds vreq_ready low
    repeat_percent = 100;
    vreq_hold_low = 1;
    foreach (lines[index]) begin
      lpa = new_lpa();
      copies.push_back(lpa);
      push_write(lpa, lines[index]);
      push_write(new_lpa(), line_in_slice(slice), KIND_UNIQUE);
    end
    core_cycles(200);
    vreq_hold_low = 0;
    wait_idle();
    repeat_percent = 0;

    foreach (copies[index]) begin
      if (decided_kind[copies[index]] == KIND_DUPLICATE) begin
        duplicates++;
      end else if (decided_flags[copies[index]] != FLAG_OVERFLOW) begin
        `TB_ERROR(("ERROR: copy %0d in slice %0d decided kind %0d flags %0d, its read returned equal data", index, slice, decided_kind[copies[index]], decided_flags[copies[index]]))
      end
    end
    if (duplicates < TRACKER_MIN) begin
      `TB_ERROR(("ERROR: slice %0d decided only %0d of 30 copies duplicate", slice, duplicates))
    end
  endtask

  // copies right behind a miss while the engine holds dec_ready low
  task automatic test_verify_order();
    ppa_t first;
    ppa_t second;
    ppa_t third;
    line_t line;
    read_latency_min = 30;
    read_latency_max = 30;
    for (int trial = 0; trial < 8; trial++) begin
      line = line_in_slice(trial);
      first = new_lpa();
      second = new_lpa();
      third = new_lpa();
      dec_hold_low = 1;
      push_write(first, line, KIND_UNIQUE, FLAG_INSERTED);
      core_cycles(trial % 4);
      push_write(second, line, KIND_DUPLICATE, 0);
      core_cycles((trial / 2) % 3);
      push_write(third, line, KIND_DUPLICATE, 0);
      push_write(new_lpa(), line_in_slice((trial + 1) % 8), KIND_UNIQUE, FLAG_INSERTED);
      push_write(new_lpa(), '0, KIND_ZERO, 0, 0);
      core_cycles(12 + 3 * trial);
      dec_hold_low = 0;
      wait_idle();
      if (map_ppa[second] != map_ppa[first] || map_ppa[third] != map_ppa[first]) begin
        `TB_ERROR(("ERROR: copies of the line at %h were decided %h and %h", map_ppa[first], map_ppa[second], map_ppa[third]))
      end
    end
    zero_first();
    lane_turns();
    free_only_held();
    request_turns();
    release_all();
    check_counters();
    for (int slice = 0; slice < 8; slice++) freed_lines_held(slice, 8);
    freed_lines_held($urandom_range(7, 0), 12);
    pooled_line_under_load();
    free_only_side_by_side();
  endtask

  // rewrites that release lines of slices 0 and 1 and miss in slice 3, while the port is held, so
  // that the west pool fills and free-only decisions of slices 0 and 1 wait at their buffers'
  // heads beside decisions of slice 3 that carry no freed line
  task automatic free_only_side_by_side();
    ppa_t holders[2][12];
    ppa_t lines[$];
    longint start;
    int set = $urandom_range(255, 0);
    foreach (holders[slice, index]) begin
      holders[slice][index] = new_lpa();
      push_write(holders[slice][index], line_tagged(slice, (set + 5 * index) % 256, $urandom_range(32'hFF_FFFF, 0)), KIND_UNIQUE, FLAG_INSERTED);
    end
    wait_idle();
    wait_frees();

    // a line freed here can be allocated again by the misses, so its departure is read from its
    // freed cycle and not from its state
    start = cycle;
    dec_hold_low = 1;
    for (int index = 0; index < 12; index++) begin
      foreach (holders[slice]) begin
        lines.push_back(map_ppa[holders[slice][index]]);
        push_write(holders[slice][index], line_in_slice(3), KIND_UNIQUE);
      end
    end
    core_cycles(150);
    dec_hold_low = 0;
    wait_idle();
    for (int waited = 0; waited < FREE_WAIT_MAX && pending_frees() > 0; waited++) core_cycles(1);
    foreach (lines[index]) begin
      if (!freed_cycle.exists(lines[index]) || freed_cycle[lines[index]] < start) begin
        `TB_ERROR(("ERROR cycle %0d: line %h released in slice %0d was not freed within %0d cycles", cycle, lines[index], index % 2, FREE_WAIT_MAX))
      end
    end

    foreach (holders[slice, index]) push_write(holders[slice][index], '0, KIND_ZERO, 0, 0);
    wait_idle();
    wait_frees();
  endtask

  // a line freed in slice 7 while every decision carries a freed line of its own slice and a
  // decision is always pending at the port
  localparam int POOL_LINES_PER_SLICE = 300;
  localparam int POOL_LOAD_CYCLES = 2600;

  task automatic pooled_line_under_load();
    ppa_t holders[8][$];
    ppa_t l7;
    ppa_t p7;
    int start;
    int load_start;
    int turn = 0;
    int slice;
    longint accepted = -1;
    longint free_only_before;
    longint delay;
    if (cycle_limit < cycle + 20000) cycle_limit = cycle + 20000;
    wait_idle();
    wait_frees();

    // 300 logical lines per slice, each written once with its own content, count 1, two at most in a set
    for (int index = 0; index < POOL_LINES_PER_SLICE; index++) begin
      for (slice = 0; slice < 8; slice++) begin
        while (write_queue.size() >= 8) @(negedge core_clk);
        holders[slice].push_back(new_lpa());
        push_write(holders[slice][index], line_tagged(slice, index % 256, $urandom_range(32'hFF_FFFF, 0)), KIND_UNIQUE, FLAG_INSERTED);
      end
    end
    wait_idle();
    wait_frees();
    for (int waited = 0; waited < 400 && !(fp_valid && !fp_ready); waited++) core_cycles(1);

    // a zero rewrite frees one line in each of slices 0 to 6, then L7 moves to slice 0 and frees P7 in slice 7
    start = accept_history.size();
    for (slice = 0; slice < 7; slice++) push_write(holders[slice].pop_front(), '0, KIND_ZERO, 0, 0);
    l7 = holders[7][0];
    p7 = map_ppa[l7];
    push_write(l7, line_in_slice(0), KIND_UNIQUE, FLAG_INSERTED);
    free_only_before = count_free_only;

    // then a write in every cycle, slices 0 to 6 in turn, each unique in its slice and releasing a line there
    while (line_state[p7] != FREED && (accepted < 0 || cycle - accepted < POOL_LOAD_CYCLES)) begin
      while (write_queue.size() >= 4) @(negedge core_clk);
      if (accepted < 0 && accept_history.size() > start + 7) begin
        accepted = accept_history[start + 7];
        load_start = start + 8;
      end
      slice = turn % 7;
      push_write(holders[slice][(turn / 7) % holders[slice].size()], line_in_slice(slice), KIND_UNIQUE, FLAG_INSERTED);
      turn++;
    end

    if (line_state[p7] != FREED) begin
      `TB_ERROR(("ERROR cycle %0d: line %h freed in slice 7 by the write taken at cycle %0d has not left after %0d cycles, while %0d writes were taken and %0d free-only decisions appeared; it must leave within %0d cycles",
                 cycle, p7, accepted, cycle - accepted, accept_history.size() - load_start, count_free_only - free_only_before, FREE_WAIT_MAX))
    end else begin
      delay = freed_cycle[p7] - accepted;
      $display("pooled line under load: line %h freed in slice 7 left %0d cycles after its write was taken, %0d writes taken meanwhile, %0d free-only decisions",
               p7, delay, writes_before(freed_cycle[p7]) - load_start, count_free_only - free_only_before);
      if (delay > FREE_WAIT_MAX) begin
        `TB_ERROR(("ERROR cycle %0d: line %h freed in slice 7 by the write taken at cycle %0d left %0d cycles later, more than %0d", cycle, p7, accepted, delay, FREE_WAIT_MAX))
      end
    end
    wait_idle();
    wait_frees();
  endtask

  // releases alone in one slice, in consecutive cycles, from an idle filter
  task automatic freed_lines_held(int slice, int releases);
    ppa_t holders[40];
    ppa_t lines[$];
    longint released_at[$];
    longint start;
    longint delay;
    int early = 0;
    int waited;
    int set = $urandom_range(255, 0);

    // distinct sets, each line inserted with count 1
    foreach (holders[index]) begin
      holders[index] = new_lpa();
      push_write(holders[index], line_tagged(slice, (set + 5 * index) % 256, $urandom_range(32'hFF_FFFF, 0)), KIND_UNIQUE, FLAG_INSERTED);
    end
    wait_idle();
    wait_frees();

    start = accept_history.size();
    for (int index = 0; index < releases; index++) begin
      lines.push_back(map_ppa[holders[index]]);
      push_write(holders[index], '0, KIND_ZERO, 0, 0);
    end
    for (waited = 0; waited < 100 && accept_history.size() < start + releases; waited++) core_cycles(1);
    for (int index = 0; index < releases; index++) released_at.push_back(accept_history[start + index]);

    // words beyond the slice's operation credits can wait, since releases in different sets issue at half rate
    if (releases <= OP_CREDITS && released_at[releases - 1] - released_at[0] != releases - 1) begin
      `TB_ERROR(("ERROR cycle %0d: %0d releases in slice %0d were taken over %0d cycles, expected consecutive cycles", cycle, releases, slice, released_at[releases - 1] - released_at[0] + 1))
    end
    for (waited = 0; waited < FREE_WAIT_MAX && pending_frees() > 0; waited++) core_cycles(1);

    // freed lines leave only on the slice's own decisions, and it makes none but free-only ones here,
    // so each line that leaves before it has waited 63 cycles was sent with at least 8 queued
    foreach (lines[index]) begin
      if (line_state[lines[index]] != FREED) begin
        `TB_ERROR(("ERROR cycle %0d: line %h released in slice %0d at cycle %0d was not freed within %0d cycles", cycle, lines[index], slice, released_at[index], FREE_WAIT_MAX))
        continue;
      end
      delay = freed_cycle[lines[index]] - released_at[index];
      if (delay <= FREED_WAIT_AGE) early++;
      if (delay > FREE_WAIT_MAX) begin
        `TB_ERROR(("ERROR: line %h released in slice %0d at cycle %0d left %0d cycles later, more than %0d", lines[index], slice, released_at[index], delay, FREE_WAIT_MAX))
      end
      if (index > 0 && line_state[lines[index - 1]] == FREED && freed_cycle[lines[index]] <= freed_cycle[lines[index - 1]]) begin
        `TB_ERROR(("ERROR: line %h freed in slice %0d left at cycle %0d, before or with the line freed ahead of it (cycle %0d)", lines[index], slice, freed_cycle[lines[index]], freed_cycle[lines[index - 1]]))
      end
    end
    $display("freed lines held: slice %0d, %0d releases, %0d lines left within %0d cycles of their release, leaving after %s cycles",
             slice, releases, early, FREED_WAIT_AGE, departures(lines, released_at));
    if (early > releases - FREED_HALF_FULL + 1) begin
      `TB_ERROR(("ERROR: %0d of %0d lines freed in slice %0d left within %0d cycles of their release, at most %0d can with %0d queued", early, releases, slice, FREED_WAIT_AGE, releases - FREED_HALF_FULL + 1, FREED_HALF_FULL))
    end

    for (int index = releases; index < 40; index++) push_write(holders[index], '0, KIND_ZERO, 0, 0);
    wait_idle();
    wait_frees();
  endtask

  function automatic string departures(ppa_t lines[$], longint released_at[$]);
    string text = "";
    foreach (lines[index]) begin
      if (line_state[lines[index]] == FREED) text = {text, $sformatf("%s%0d", index ? " " : "", freed_cycle[lines[index]] - released_at[0])};
    end
    return text;
  endfunction

  // decisions queued behind a held port, then taken at full rate
  task automatic release_port(int settle);
    core_cycles(settle);
    taken_log.delete();
    taken_logging = 1;
    dec_hold_low = 0;
    wait_idle();
    wait_frees();
    taken_logging = 0;
  endtask

  task automatic quiet_port();
    wait_idle();
    wait_frees();
    dec_hold_low = 1;
  endtask

  // zero writes that arrive after misses of both halves still go first
  task automatic zero_first();
    int expected;
    quiet_port();
    for (int index = 0; index < 6; index++) push_write(new_lpa(), line_in_slice(index + 1), KIND_UNIQUE, FLAG_INSERTED);
    core_cycles(40);
    for (int index = 0; index < 4; index++) push_write(new_lpa(), '0, KIND_ZERO, 0, 0);
    release_port(20);

    // the port register, its spare and the choice stage hold three misses
    foreach (taken_log[index]) begin
      expected = (index >= PORT_WORDS && index < PORT_WORDS + 4) ? KIND_ZERO : KIND_UNIQUE;
      if (taken_log[index].kind != expected) begin
        `TB_ERROR(("ERROR cycle %0d: decision %0d after the port opened is of kind %0d, expected %0d", taken_log[index].cycle, index, taken_log[index].kind, expected))
      end
    end
  endtask

  // five misses in each half, none of them enough to fill a lane buffer
  task automatic lane_turns();
    int left[2] = '{5, 5};
    int half;
    quiet_port();
    for (int index = 0; index < 5; index++) begin
      push_write(new_lpa(), line_in_slice(index % 4), KIND_UNIQUE, FLAG_INSERTED);
      push_write(new_lpa(), line_in_slice(4 + (index + 1) % 4), KIND_UNIQUE, FLAG_INSERTED);
    end
    release_port(60);

    // from the second word chosen after the port opened, the halves alternate while both wait
    foreach (taken_log[index]) begin
      half = taken_log[index].slice / 4;
      if (index > PORT_WORDS && left[0] > 0 && left[1] > 0 && half == taken_log[index - 1].slice / 4) begin
        `TB_ERROR(("ERROR cycle %0d: two decisions of the %s half in a row while %0d of the other half waited", taken_log[index].cycle, half ? "east" : "west", left[1 - half]))
      end
      if (half inside {0, 1}) left[half]--;
    end
    if (left[0] != 0 || left[1] != 0) begin
      `TB_ERROR(("ERROR: %0d west and %0d east misses were not taken", left[0], left[1]))
    end
  endtask

  // freed lines of slice 0 wait behind east misses that fill the east lane buffer
  task automatic free_only_held();
    ppa_t holders[PORT_WORDS + LANE_WORDS];
    int east_left = PORT_WORDS + LANE_WORDS;
    int free_only = 0;
    wait_idle();
    foreach (holders[index]) begin
      holders[index] = new_lpa();
      push_write(holders[index], line_in_slice(0), KIND_UNIQUE, FLAG_INSERTED);
    end
    quiet_port();

    // each rewrite frees its old line in slice 0 and misses in the east half
    foreach (holders[index]) push_write(holders[index], line_in_slice(4 + index % 4), KIND_UNIQUE, FLAG_INSERTED);
    release_port(150);

    foreach (taken_log[index]) begin
      if (taken_log[index].kind == KIND_FREE_ONLY) begin
        free_only++;
        if (index >= PORT_WORDS && east_left > 0) begin
          `TB_ERROR(("ERROR cycle %0d: free-only decision taken while %0d east decisions waited", taken_log[index].cycle, east_left))
        end
      end else begin
        east_left--;
      end
    end
    $display("free-only held: %0d free-only decisions after %0d misses", free_only, PORT_WORDS + LANE_WORDS);
  endtask

  // verify requests of all eight slices at once, while the read path takes about one in two
  task automatic request_turns();
    line_t lines[8][18];
    read_latency_min = 40;
    read_latency_max = 40;
    wait_idle();
    foreach (lines[slice, index]) begin
      lines[slice][index] = line_tagged(slice, 10 * index + slice, $urandom_range(32'hFF_FFFF, 0));
      push_write(new_lpa(), lines[slice][index], KIND_UNIQUE, FLAG_INSERTED);
    end
    wait_idle();

    vreq_ready_percent = 50;
    foreach (turns_left[slice]) begin
      turns_left[slice] = 18;
      turns_passed[slice] = 0;
      turns_from[slice] = cycle + 40;
    end
    turns_most = 0;
    turns_watched = 1;
    for (int index = 0; index < 18; index++) begin
      for (int slice = 0; slice < 8; slice++) push_write(new_lpa(), lines[slice][index], KIND_DUPLICATE, 0);
    end
    wait_idle();
    turns_watched = 0;
    vreq_ready_percent = 100;
    foreach (turns_left[slice]) begin
      if (turns_left[slice] != 0) begin
        `TB_ERROR(("ERROR: slice %0d sent %0d verify requests fewer than its 18 matches", slice, turns_left[slice]))
      end
    end
    $display("request turns: a waiting slice was passed by at most %0d requests of its neighbour", turns_most);
  endtask

  // table pipeline timing in one slice
  int timing_slice = 6;
  longint lone_miss_cycles;

  function automatic line_t timing_line(int set);
    return line_tagged(timing_slice, set, $urandom_range(32'hFF_FFFF, 1));
  endfunction

  // misses taken in consecutive cycles, each decided its lone miss latency after it is
  // taken plus the cycles that its issue waits. a first holder releases its old line a
  // cycle ahead of its miss
  task automatic expect_issue_waits(string name, int sets[4], int waits[4], ppa_t holder = 0);
    ppa_t lpas[4];
    longint expected;
    foreach (sets[index]) begin
      lpas[index] = (index == 0 && holder != 0) ? holder : new_lpa();
      push_write(lpas[index], timing_line(sets[index]), KIND_UNIQUE, FLAG_INSERTED);
    end
    foreach (lpas[index]) wait_decided(lpas[index]);
    foreach (lpas[index]) begin
      expected = accepted_at[lpas[index]] + lone_miss_cycles + waits[index];
      if (index > 0 && accepted_at[lpas[index]] != accepted_at[lpas[index - 1]] + 1) begin
        `TB_ERROR(("ERROR cycle %0d: %s, write %0d taken %0d cycles after the one before", cycle, name, index, accepted_at[lpas[index]] - accepted_at[lpas[index - 1]]))
      end else if (decided_at[lpas[index]] != expected) begin
        `TB_ERROR(("ERROR cycle %0d: %s, miss %0d on set %0d decided at cycle %0d, expected %0d (taken at %0d, issue wait %0d)", cycle, name, index, sets[index], decided_at[lpas[index]], expected, accepted_at[lpas[index]], waits[index]))
      end
    end
    wait_idle();
  endtask

  // a holder of a line of the set that four later misses push out of way 0
  task automatic evicted_line(int set, output ppa_t holder);
    holder = new_lpa();
    write_and_wait(holder, timing_line(set), KIND_UNIQUE, FLAG_INSERTED);
    repeat (4) write_and_wait(new_lpa(), timing_line(set), KIND_UNIQUE, FLAG_INSERTED);
    wait_idle();
  endtask

  task automatic table_timing();
    ppa_t lpa;
    ppa_t holder;

    // lone miss
    wait_idle();
    lpa = new_lpa();
    write_and_wait(lpa, timing_line(200), KIND_UNIQUE, FLAG_INSERTED);
    lone_miss_cycles = decided_at[lpa] - accepted_at[lpa];
    wait_idle();

    // the fourth miss takes set 203 from the forwarding register in the cycle in which
    // the second's compare writes set 201 back, because set 200 is in the victim register
    expect_issue_waits("forward during a write-back", '{201, 202, 203, 203}, '{0, 0, 0, 0});

    // the release on set 210 finds no way and keeps the changed way of the miss before
    // it in the forwarding register. the miss on set 211 moves set 210 to the victim
    // register, so sets 211 and 212 are written back and the read of set 214 waits twice
    evicted_line(210, holder);
    write_and_wait(holder, '0, KIND_ZERO, 0, 0);
    wait_idle();
    expect_issue_waits("forward of an unchanged set", '{211, 212, 213, 214}, '{0, 0, 0, 2});

    // the holder's release on set 220 finds no way and moves set 221 to the victim
    // register. set 220 leaves the forwarding register unchanged at the compare of the
    // miss on set 222, so nothing is written back and set 224 is read at once
    evicted_line(220, holder);
    write_and_wait(new_lpa(), timing_line(221), KIND_UNIQUE, FLAG_INSERTED);
    wait_idle();
    expect_issue_waits("release of an unchanged set", '{222, 223, 224, 224}, '{0, 0, 0, 0}, holder);
  endtask

  // a poisoned read of a match gives its line back while the miss of a later write
  // reaches the slice, at offsets around the giveback's issue. the giveback issues two
  // cycles after its outcome is queued, and a miss that arrives in either of those two
  // cycles is behind it in the operation order, so it issues in the cycle after the giveback
  task automatic giveback_timing();
    line_t content = timing_line(240);
    ppa_t holder = new_lpa();
    ppa_t copy;
    ppa_t probe;
    longint giveback_at;
    longint unloaded;
    longint expected;
    bit behind = 0;

    write_and_wait(holder, content, KIND_UNIQUE, FLAG_INSERTED);
    wait_idle();
    for (int offset = -4; offset <= 10; offset++) begin
      hold_next_verify = 1;
      copy = new_lpa();
      push_write(copy, content, KIND_UNIQUE, FLAG_VERIFY_FAILED);
      wait_held(1);
      core_cycles(20);

      probe = new_lpa();
      if (offset < 0) begin
        push_write(probe, timing_line(245 + offset), KIND_UNIQUE, FLAG_INSERTED);
        core_cycles(-offset);
        release_held(POISON);
      end else begin
        release_held(POISON);
        core_cycles(offset);
        push_write(probe, timing_line(245 + offset), KIND_UNIQUE, FLAG_INSERTED);
      end
      wait_decided(copy);
      wait_decided(probe);

      giveback_at = decided_at[copy];
      unloaded = accepted_at[probe] + lone_miss_cycles;
      if (unloaded <= giveback_at - 2) expected = unloaded;
      else expected = (unloaded > giveback_at + 1) ? unloaded : giveback_at + 1;
      if (unloaded == giveback_at - 1) behind = 1;
      if (decided_at[probe] != expected) begin
        `TB_ERROR(("ERROR cycle %0d: miss taken at cycle %0d decided at %0d, expected %0d, with the giveback decided at %0d (offset %0d)", cycle, accepted_at[probe], decided_at[probe], expected, giveback_at, offset))
      end
      wait_idle();
    end
    if (!behind) begin
      `TB_ERROR(("ERROR cycle %0d: no miss reached the slice in the cycle after the giveback's outcome", cycle))
    end
  endtask

  // a way evicted while a verify against it is pending
  task automatic test_eviction();
    ppa_t lpas[8];
    ppa_t waiting;
    ppa_t replacing;
    line_t content[5];
    longint ppa[5];
    int modes[3] = '{CORRUPT, POISON, GOOD};
    read_latency_min = 16;
    read_latency_max = 16;

    foreach (modes[round]) begin
      for (int index = 0; index < 5; index++) content[index] = line_tagged(round + 1, 100 + round, 24'h100 * (index + 1) + round);
      foreach (lpas[index]) lpas[index] = new_lpa();

      // ways 0 to 3 hold a, b, p and c, and all but p get a second holder
      for (int index = 0; index < 4; index++) begin
        write_and_wait(lpas[index], content[index], KIND_UNIQUE, FLAG_INSERTED);
        ppa[index] = map_ppa[lpas[index]];
      end
      write_and_wait(lpas[4], content[0], KIND_DUPLICATE, 0, ppa[0]);
      write_and_wait(lpas[5], content[1], KIND_DUPLICATE, 0, ppa[1]);
      write_and_wait(lpas[6], content[3], KIND_DUPLICATE, 0, ppa[3]);

      // a match of p waits for its read
      hold_next_verify = 1;
      waiting = new_lpa();
      if (modes[round] == GOOD) push_write(waiting, content[2], KIND_DUPLICATE, 0, ppa[2]);
      else push_write(waiting, content[2], KIND_UNIQUE, FLAG_VERIFY_FAILED);
      wait_held(1);

      // p drops to count 1 and is evicted by r
      write_and_wait(lpas[2], '0, KIND_ZERO, 0, 0);
      replacing = new_lpa();
      write_and_wait(replacing, content[4], KIND_UNIQUE, FLAG_INSERTED);
      ppa[4] = map_ppa[replacing];

      release_held(modes[round]);
      wait_decided(waiting);
      wait_idle();
      if (modes[round] != GOOD) expect_freed(ppa[2], "giveback that found no way");
      write_and_wait(new_lpa(), content[4], KIND_DUPLICATE, 0, ppa[4]);
      wait_idle();
    end

    // every slice, since a fault of one instance shows only in its own slice
    for (timing_slice = 0; timing_slice < 8; timing_slice++) table_timing();
    timing_slice = 6;
    giveback_timing();
  endtask

  // writes taken up to a cycle
  function automatic longint writes_before(longint limit);
    longint count = 0;
    foreach (accept_history[index]) begin
      if (accept_history[index] <= limit) count++;
    end
    return count;
  endfunction

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    ppa_t lpa;
    int id;
    int waits;
    int fabric_waited;
    bit aborted;
    logic [31:0] data;
    longint lowest;
    longint highest;
    traffic(500, 30'h2000, 512, 50, 30, 256);
    core_cycles(20);
    if (outstanding.size() == 0 && responses.size() == 0) begin
      `TB_ERROR(("ERROR: no traffic in flight at the core reset"))
    end

    // a counter read waits in its handshake when the reset starts
    lowest = writes_before(cycle - COUNTER_LAG_MAX);
    id = ahb_start(0, REG_CNT_WRITES, 0);
    fabric_waited = 0;
    while (!(data_active && data_command.id == id && !ahb_hreadyout) && fabric_waited < 50) begin
      @(negedge fabric_clk);
      fabric_waited++;
    end
    if (fabric_waited >= 50) begin
      `TB_ERROR(("ERROR %0d ns: the CNT_WRITES read never waited in its data phase", $time))
    end
    start_core_reset();

    // the write offered at the first reset edge may still be taken and counted
    highest = count_writes + 1;
    ahb_wait(id, data, waits, aborted);
    if (aborted || (data != 0 && (data < lowest || data > highest))) begin
      `TB_ERROR(("ERROR %0d ns: CNT_WRITES read across a core reset gave %0d (abandoned %0d), expected 0 or %0d to %0d", $time, data, aborted, lowest, highest))
    end
    core_cycles(30);
    expect_at_once(REG_CNT_WRITES, 0, "CNT_WRITES during core reset");
    expect_at_once(REG_STATUS, 0, "STATUS during core reset");
    expect_register(REG_ID, ID_VALUE, "ID during core reset");
    core_cycles(10);

    // offered in the first cycle after the reset ends
    lpa = new_lpa();
    push_write(lpa, line_in_slice(6), KIND_UNIQUE, FLAG_INSERTED);
    core_rst_n = 1'b1;
    core_cycles(30);
    expect_at_once(REG_CNT_UNIQUE, 0, "CNT_UNIQUE during initialisation");
    wait_decided(lpa);
    wait_idle();

    // responses naming each idle tracker entry of the built depth
    for (int entry = 0; entry < TRACKER_BUILT; entry++) begin
      inject_stale({3'd2, 6'(entry), 1'(entry % 2)});
    end
    wait_idle();
    traffic(300, 30'h2000, 512, 50, 30, 256);
    wait_idle();
    responses_in_initialisation();
  endtask

  // responses offered without credit while the core initialises are ignored
  task automatic responses_in_initialisation();
    bit picked[20];
    int first = $urandom_range(12, 4);
    int opened;
    int aimed;
    int offered;
    int early_credits;
    int credits = 0;

    // the first reset times the initialisation, so that the second can aim responses at its last cycles
    foreach (picked[index]) picked[index] = 0;
    initialise_with_responses(picked, first, 1 << 30, opened, offered, early_credits);
    if (!wr_ready) return;
    aimed = opened;

    // about 30% of 20 cycles early on, and the two cycles before wr_ready is due to rise
    foreach (picked[index]) picked[index] = chance(30);
    picked[$urandom_range(19, 0)] = 1;
    initialise_with_responses(picked, first, aimed - 2, opened, offered, early_credits);
    if (!wr_ready) return;
    for (int index = 0; index < 200; index++) begin
      if (vrsp_credit) credits++;
      @(negedge core_clk);
    end
    $display("responses in initialisation: %0d offered, %0d credits before wr_ready rose after %0d cycles (%0d in the reset before), %0d in the 200 cycles after",
             offered, early_credits, opened, aimed, credits);
    if (early_credits != 0) begin
      `TB_ERROR(("ERROR cycle %0d: %0d vrsp_credit pulses before wr_ready rose, after %0d responses offered during initialisation", cycle, early_credits, offered))
    end
    if (credits != RSP_DEPTH) begin
      `TB_ERROR(("ERROR cycle %0d: %0d vrsp_credit pulses in the 200 cycles after wr_ready rose, expected the %0d of the initial grant", cycle, credits, RSP_DEPTH))
    end
    expect_register(REG_CNT_STALE, 32'h0, "CNT_STALE after responses during initialisation");
  endtask

  // a core reset, with a response offered in each picked cycle after the pin rises and in
  // every cycle from last_from on, while wr_ready is low; the bench drives vrsp_valid low
  // again at each rising edge
  task automatic initialise_with_responses(bit picked[20], int first, int last_from, output int opened, output int offered, output int early_credits);
    opened = 0;
    offered = 0;
    early_credits = 0;
    wait_idle();
    start_core_reset();
    core_cycles($urandom_range(16, 8));
    end_core_reset();
    while (!wr_ready && opened < 2000) begin
      if (vrsp_credit) early_credits++;
      if ((opened >= first && opened < first + 20 && picked[opened - first]) || opened >= last_from) begin
        vrsp_valid = 1'b1;
        vrsp_line = random_line();
        vrsp_tag = 10'($urandom);
        vrsp_status = 6'($urandom);
        offered++;
      end
      @(negedge core_clk);
      opened++;
    end
    if (!wr_ready) begin
      `TB_ERROR(("ERROR cycle %0d: wr_ready did not rise within 2000 cycles of a core reset", cycle))
    end
  endtask

  // register map, counters and a fabric reset alone
  task automatic test_registers();
    logic [31:0] unmapped[7] = '{32'h0C, 32'h34, 32'h38, 32'h3C, 32'h40, 32'h80, 32'hFC};
    logic [31:0] data;
    logic [31:0] results[3];
    int ids[3];
    int waits;
    bit aborted;
    int abandoned;
    int fabric_waited;
    longint writes_before;
    ppa_t first;
    line_t line;
    cycle_limit = 30000;
    read_latency_min = 40;
    read_latency_max = 40;

    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(32'hABCD_EF00, ID_VALUE, "ID with upper address bits");
    expect_register(32'h0000_0003, ID_VALUE, "ID with low address bits");
    expect_register(REG_STATUS, 32'h1, "STATUS");
    expect_register(REG_ERRINJ, 32'h0, "ERRINJ");
    foreach (unmapped[index]) expect_register(unmapped[index], 32'h0, "unmapped offset");

    // zero wait states for fabric registers
    ahb_read(REG_ID, data, waits);
    if (waits != 0) `TB_ERROR(("ERROR %0d ns: ID read took %0d wait states", $time, waits))
    ahb_read(REG_ERRINJ, data, waits);
    if (waits != 0) `TB_ERROR(("ERROR %0d ns: ERRINJ read took %0d wait states", $time, waits))

    // writes to read-only and unmapped offsets are ignored
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_write(REG_CNT_WRITES, 32'h1234_5678);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(32'h40, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(32'h40, 32'h0, "unmapped offset after a write");
    expect_register(REG_CNT_WRITES, 32'(count_writes), "CNT_WRITES after a write");

    // a write with bit 0 clear updates the slice only
    ahb_write(REG_ERRINJ, 32'h60);
    expect_register(REG_ERRINJ, 32'h60, "ERRINJ slice field");

    // pipelined reads
    ids[0] = ahb_start(0, REG_ID, 0);
    ids[1] = ahb_start(0, REG_STATUS, 0);
    ids[2] = ahb_start(0, REG_ERRINJ, 0);
    foreach (ids[index]) ahb_wait(ids[index], results[index], waits, aborted);
    if (results[0] != ID_VALUE || results[1] != 32'h1 || results[2] != 32'h60) begin
      `TB_ERROR(("ERROR %0d ns: pipelined reads gave %h %h %h", $time, results[0], results[1], results[2]))
    end

    // traffic with overflows, failed verifies and a stale response
    bad_percent = 10;
    bad_mode = CORRUPT;
    traffic(600, 30'h3000, 512, 50, 30, 64);
    line = line_in_slice(4);
    for (int index = 0; index < 48; index++) push_write(new_lpa(), line);
    wait_idle();
    bad_percent = 0;
    inject_stale({3'd5, 6'd9, 1'b1});
    wait_idle();
    if (count_overflow == 0 || count_verify_fail == 0) begin
      `TB_ERROR(("ERROR: traffic made %0d overflows and %0d failed verifies, both must be counted", count_overflow, count_verify_fail))
    end

    // parity error aimed at one entry of slice 6
    arm_injection(6);
    line = line_tagged(6, 12, 24'h0F0F0F);
    first = new_lpa();
    write_and_wait(first, line, KIND_UNIQUE, FLAG_INSERTED);
    wait_idle();
    line_keep[map_ppa[first]] = 1;
    set_key_parity(line);
    write_and_wait(new_lpa(), line, KIND_UNIQUE, FLAG_INSERTED);
    check_counters();

    // fabric reset alone while writes continue
    fork
      traffic(900, 30'h4000, 1024, 50, 30);
      begin
        core_cycles(200);
        abandoned = ahb_start(0, REG_CNT_WRITES, 0);
        fabric_waited = 0;
        while (!(data_active && data_command.id == abandoned && !ahb_hreadyout) && fabric_waited < 50) begin
          @(negedge fabric_clk);
          fabric_waited++;
        end
        writes_before = count_writes;
        fabric_rst_n = 1'b0;
        repeat (6) @(negedge fabric_clk);
        ids[0] = ahb_start(0, REG_ID, 0);
        fabric_rst_n = 1'b1;
        ahb_wait(ids[0], data, waits, aborted);
        if (aborted || data != ID_VALUE) begin
          `TB_ERROR(("ERROR %0d ns: ID read in the first cycle after a fabric reset gave %h (abandoned %0d)", $time, data, aborted))
        end
        if (count_writes - writes_before < 10) begin
          `TB_ERROR(("ERROR: only %0d writes were taken during the fabric reset", count_writes - writes_before))
        end
        expect_register(REG_ERRINJ, 32'h0, "ERRINJ after a fabric reset");
        expect_register(REG_CNT_STALE, 32'(count_stale), "CNT_STALE after an abandoned read");
      end
    join
    wait_idle();
    counting_reads();
    carry_reads();
  endtask

  // register reads whose copy is due as the counter's low byte carries into the next
  task automatic carry_reads();
    cycle_limit = cycle + 60000;
    carry_read_sweep(REG_CNT_WRITES, "CNT_WRITES");
    carry_read_sweep(REG_CNT_STALE, "CNT_STALE");
    check_counters();
  endtask

  task automatic carry_read_sweep(logic [31:0] address, string name);
    logic [31:0] data;
    int waits;
    bit aborted;
    int id;
    longint start_count;
    real gap;
    for (int offset = CARRY_FIRST; offset <= CARRY_LAST; offset++) begin
      wait_idle();
      if (address == REG_CNT_STALE) begin
        for (int index = int'(count_stale % 256); index < 255; index++) begin
          inject_stale({3'(index % 8), 6'((index / 8) % TRACKER_BUILT), 1'(index % 2)});
        end
      end else begin
        for (int index = int'(count_writes % 256); index < 255; index++) begin
          while (write_queue.size() >= 8) @(negedge core_clk);
          push_write(30'h7000 + 30'(index % 64), '0, KIND_ZERO, 0, 0);
        end
      end
      wait_idle();
      start_count = (address == REG_CNT_STALE) ? count_stale : count_writes;

      // one phase of the fabric clock against the core clock for every offset
      do begin
        @(negedge core_clk);
        gap = 2.5 * $ceil($realtime / 2.5) - $realtime;
      end while (gap < 1.0 || gap >= 1.25);
      fork
        begin
          core_cycles(offset);
          if (address == REG_CNT_STALE) inject_stale({3'd7, 6'd0, 1'b0});
          else push_write(30'h7000, '0, KIND_ZERO, 0, 0);
        end
        begin
          repeat (8) @(negedge fabric_clk);
          id = ahb_start(0, address, 0);
          ahb_wait(id, data, waits, aborted);
        end
      join
      if (aborted || (data != 32'(start_count) && data != 32'(start_count + 1))) begin
        `TB_ERROR(("ERROR %0d ns: %s read across its carry at offset %0d gave %0d, expected %0d or %0d", $time, name, offset, data, start_count, start_count + 1))
      end
    end
  endtask

  // counter reads while the counters run, with enough events to carry into the upper bytes
  task automatic counting_reads();
    logic [31:0] data;
    int waits;
    bit aborted;
    int id;
    int reads = 0;
    bit running = 1;
    longint lowest;
    longint highest;
    cycle_limit = cycle + 60000;
    wait_idle();
    stale_at.delete();
    stale_recording = 1;
    core_cycles(50);
    fork
      begin
        for (int index = 0; index < 34000; index++) begin
          while (write_queue.size() >= 8) @(negedge core_clk);
          push_write(30'h7000 + 30'(index % 64), '0, KIND_ZERO, 0, 0);
          if (responses.size() < 16) inject_stale({3'(index % 8), 6'((index / 8) % TRACKER_BUILT), 1'(index / 176)});
        end
        wait_idle();
        running = 0;
      end
      begin
        while (running) begin
          id = ahb_start(0, REG_CNT_STALE, 0);
          ahb_wait(id, data, waits, aborted);
          reads++;

          // the copy is taken while the read waits, and the counter lags its events by a few cycles
          lowest = stale_at.exists(ahb_result_start[id] - 40) ? stale_at[ahb_result_start[id] - 40] : 0;
          highest = stale_at[ahb_result_end[id]];
          if (aborted || data < lowest || data > highest) begin
            `TB_ERROR(("ERROR %0d ns: CNT_STALE read between cycles %0d and %0d gave %0d, the count was %0d to %0d", $time, ahb_result_start[id], ahb_result_end[id], data, lowest, highest))
          end
        end
      end
    join
    stale_recording = 0;
    $display("counting reads: %0d reads of CNT_STALE up to %0d", reads, count_stale);
    check_counters();
  endtask

  // output handshakes throttled on every port
  task automatic test_backpressure();
    cycle_limit = 30000;
    dec_ready_percent = 40;
    vreq_ready_percent = 50;
    vrsp_percent = 50;
    fp_percent = 60;
    write_offer_percent = 70;
    read_latency_min = 20;
    read_latency_max = 200;
    bad_percent = 10;
    bad_mode = POISON;
    repeat_percent = 20;
    fork
      traffic(1400, 30'h5000, 256, 40, 40, 24);
      begin
        core_cycles(600);
        dec_hold_low = 1;
        core_cycles(80);
        dec_hold_low = 0;
      end
    join
    wait_idle();
    bad_percent = 0;
    repeat_percent = 0;
    dec_ready_percent = 100;
    vreq_ready_percent = 100;
    vrsp_percent = 100;
    fp_percent = 100;
    write_offer_percent = 100;
  endtask

  // free-line stream empty apart from the reserve
  task automatic test_fp_empty();
    ppa_t lpas[48];
    int targets[6] = '{4, 4, 0, 7, 4, 2};
    int slice;
    cycle_limit = 20000;
    read_latency_min = 20;
    read_latency_max = 20;
    fresh_budget = LINE_RESERVE + 48 - int'(next_fresh - fresh_base);
    foreach (lpas[index]) begin
      lpas[index] = new_lpa();
      push_write(lpas[index], line_in_slice(index % 8), KIND_UNIQUE);
    end
    wait_idle();

    // every rewrite frees one line in its old slice and needs one in the new
    foreach (targets[round]) begin
      foreach (lpas[index]) push_write(lpas[index], line_in_slice(targets[round]), KIND_UNIQUE);
      wait_idle();
    end
    fresh_budget = -1;

    // each slice emptiest in turn, against a slice in its own pair, the next pair and the other half
    for (int round = 0; round < 16; round++) begin
      slice = round % 8;
      if (round < 8) distribution_round(slice, 3, slice ^ 2, slice ^ 1, slice ^ 4);
      else distribution_round(slice, 6, slice ^ 4, slice ^ 1, slice ^ 2);
    end
    // in every slice, since the mutation check changes one instance
    for (int index = 0; index < 8; index++) giveback_waits_for_line(index);
  endtask

  // A giveback needs a free line as a lookup does. Its verify read is held while the free-line
  // stream stops and misses in the slice take every line it can reach, until one waits. The
  // failed read then stages a giveback behind that miss, and one line is offered: the miss takes
  // it, and the giveback, now due, must wait with an empty queue until the stream resumes.
  task automatic giveback_waits_for_line(int slice);
    line_t content = line_in_slice(slice);
    ppa_t holder = new_lpa();
    ppa_t copy = new_lpa();
    ppa_t probe;
    int misses_taken = 0;
    int waited;
    longint resumed_at;

    wait_idle();
    write_and_wait(holder, content, KIND_UNIQUE, FLAG_INSERTED);
    wait_idle();
    hold_next_verify = 1;
    push_write(copy, content, KIND_UNIQUE, FLAG_VERIFY_FAILED);
    wait_held(1);
    fp_stopped = 1;
    core_cycles(8);

    // misses until one waits for a line
    forever begin
      probe = new_lpa();
      push_write(probe, line_in_slice(slice), KIND_UNIQUE);
      for (waited = 0; waited < 30 && lpa_busy.exists(probe); waited++) core_cycles(1);
      if (lpa_busy.exists(probe)) break;
      misses_taken++;
      if (misses_taken > 40) begin
        `TB_ERROR(("ERROR cycle %0d: slice %0d still had free lines after 40 misses with the stream stopped", cycle, slice))
        fp_stopped = 0;
        return;
      end
    end

    // the giveback is staged behind the waiting miss, and one line reaches the slice
    $display("giveback without a line, slice %0d: %0d misses took its lines, the next waits", slice, misses_taken);
    release_held(POISON);
    core_cycles(20);
    fp_preferred.push_back(fresh_line());
    wait_decided(probe, 200);
    core_cycles(60);
    resumed_at = cycle;
    if (!lpa_busy.exists(copy)) begin
      `TB_ERROR(("ERROR cycle %0d: the giveback in slice %0d was decided with its slice's free-line queue empty and the stream stopped", cycle, slice))
    end
    fp_stopped = 0;
    wait_decided(copy);
    if (!lpa_busy.exists(copy)) begin
      $display("giveback without a line, slice %0d: decided %0d cycles after the stream resumed", slice, decided_at[copy] - resumed_at);
    end
    wait_idle();
  endtask

  function automatic int lines_in_filter();
    int count = 0;
    foreach (line_state[ppa]) begin
      if (line_state[ppa] == IN_FILTER) count++;
    end
    return count;
  endfunction

  task automatic misses(int slice, int count);
    for (int index = 0; index < count; index++) push_write(new_lpa(), line_in_slice(slice), KIND_UNIQUE);
  endtask

  // one free line offered while the slice queues lack different numbers of lines goes to the emptiest
  task automatic distribution_round(int emptiest, int most, int second, int third, int drain);
    ppa_t line;
    int waited;

    // full queues, then the lines held at the top go to the drain slice
    wait_idle();
    for (waited = 0; waited < 400 && !(fp_valid && !fp_ready); waited++) core_cycles(1);
    fp_stopped = 1;
    core_cycles(4);
    misses(drain, lines_in_filter() + int'(fp_offered) - 8 * 8);
    wait_idle();

    misses(emptiest, most);
    misses(second, most - 1);
    misses(third, most - 2);
    wait_idle();

    line = fresh_line();
    fp_preferred.push_back(line);
    core_cycles(40);

    // only the emptiest slice can take the line, with the stream stopped
    misses(emptiest, 8 - most + 1);
    for (waited = 0; waited < 300 && line_state[line] != LIVE; waited++) core_cycles(1);
    if (line_state[line] != LIVE) begin
      `TB_ERROR(("ERROR cycle %0d: free line %h did not reach slice %0d, which lacked %0d lines against %0d, %0d and 0", cycle, line, emptiest, most, most - 1, most - 2))
    end
    fp_stopped = 0;
    wait_idle();
  endtask

  // releases that miss in a set whose four ways all failed parity
  task automatic parity_near(int slice);
    int set = 60 + slice;
    logic [23:0] tags[4];
    line_t content[4];
    ppa_t holders[4];
    ppa_t stored[4];
    ppa_t copies[$];
    ppa_t lpa;
    ppa_t ppa;
    ppa_t candidate;
    int low;
    int high;
    bit near;
    int withheld = 0;
    int two_bits = 0;

    tags[0] = 24'($urandom);
    for (int way = 1; way < 4; way++) tags[way] = tags[0] ^ (24'h111111 * way);
    foreach (content[way]) begin
      content[way] = line_tagged(slice, set, int'(tags[way]));
      lpa = new_lpa();
      write_and_wait(lpa, content[way], KIND_UNIQUE, FLAG_INSERTED);
      stored[way] = map_ppa[lpa];
    end

    // a second holder of each way, each update written with bad parity
    foreach (content[way]) begin
      wait_idle();
      arm_injection(slice);
      holders[way] = new_lpa();
      write_and_wait(holders[way], content[way], KIND_DUPLICATE, 0, stored[way]);
      wait_idle();
      line_keep[stored[way]] = 1;
      set_key_parity(content[way]);
    end

    foreach (content[way]) begin
      // the engine's next lines lie one or two bits away from the failed way's line
      for (int index = 0; index < 10; index++) begin
        low = $urandom_range(5, 0);
        high = $urandom_range(29, 6);
        case (index % 3)
          0: candidate = stored[way] ^ (30'd1 << high);
          1: candidate = stored[way] ^ (30'd1 << high) ^ (30'd1 << low);
          default: candidate = stored[way] ^ (30'd1 << ((index % 2) ? low : high));
        endcase
        if (line_unused(candidate)) fp_preferred.push_back(candidate);
      end

      // other lines with the same signature miss, and the full set takes none of them
      copies.delete();
      for (int index = 0; index < 20; index++) begin
        copies.push_back(new_lpa());
        push_write(copies[index], line_tagged(slice, set, int'(tags[way])), KIND_UNIQUE, 0);
      end
      wait_idle();

      // a release within one bit of a failed way is withheld, any other is freed
      foreach (copies[index]) begin
        ppa = map_ppa[copies[index]];
        near = 0;
        foreach (stored[failed]) begin
          if ($countones({tags[failed], stored[failed]} ^ {tags[way], ppa}) <= 1) near = 1;
        end
        if (near) line_keep[ppa] = 1;
        withheld += near;
        if ($countones(ppa ^ stored[way]) == 2) two_bits++;
        push_write(copies[index], '0, KIND_ZERO, 0, 0);
      end
      wait_idle();
    end
    fp_preferred.delete();
    if (withheld == 0 || two_bits == 0) begin
      `TB_ERROR(("ERROR: slice %0d released %0d lines one bit and %0d lines two bits from a failed way, both must occur", slice, withheld, two_bits))
    end
  endtask

  // parity error in a shared entry
  task automatic test_parity();
    ppa_t lpas[9];
    line_t content[5];
    ppa_t shared;
    ppa_t unrelated;
    logic [31:0] data;
    int waits;
    read_latency_min = 20;
    read_latency_max = 20;
    for (int index = 0; index < 5; index++) content[index] = line_tagged(2, 40, 24'h3000 + 24'h111 * index);
    foreach (lpas[index]) lpas[index] = new_lpa();

    write_and_wait(lpas[0], content[0], KIND_UNIQUE, FLAG_INSERTED);
    shared = map_ppa[lpas[0]];
    write_and_wait(lpas[1], content[0], KIND_DUPLICATE, 0, shared);
    wait_idle();
    arm_injection(2);
    write_and_wait(lpas[2], content[0], KIND_DUPLICATE, 0, shared);
    wait_idle();
    line_keep[shared] = 1;
    set_key_parity(content[0]);

    // every holder releases, and the line leaks
    for (int index = 0; index < 3; index++) write_and_wait(lpas[index], '0, KIND_ZERO, 0, 0);
    wait_idle();
    if (line_state[shared] != LIVE) begin
      `TB_ERROR(("ERROR: line %h with a parity error was freed", shared))
    end

    // fill the other ways, and the fourth new tag evicts way 1
    for (int index = 1; index < 5; index++) write_and_wait(lpas[index + 2], content[index], KIND_UNIQUE, FLAG_INSERTED);
    unrelated = map_ppa[lpas[3]];

    // a release miss unrelated to the failed way still frees
    write_and_wait(lpas[3], '0, KIND_ZERO, 0, 0);
    expect_freed(unrelated, "release miss unrelated to the failed way");

    // the failed way is never matched
    write_and_wait(lpas[7], content[0], KIND_UNIQUE, FLAG_INSERTED);
    release_all();
    check_counters();

    // sticky until core reset
    start_core_reset();
    core_cycles(8);
    end_core_reset();
    wait_ready();
    core_cycles(20);
    expect_register(REG_STATUS, 32'h1, "STATUS after core reset");
    expect_register(REG_CNT_PARITY, 32'h0, "CNT_PARITY after core reset");
    write_and_wait(lpas[8], content[0], KIND_UNIQUE, FLAG_INSERTED);

    // start from full free-line queues, so that the slice under test takes the engine's next lines
    for (int waited = 0; waited < 400 && !(fp_valid && !fp_ready); waited++) core_cycles(1);
    for (int slice = 0; slice < 8; slice++) parity_near(slice);
  endtask

  // four full ways in each of nine sets of a slice, a base set and the eight sets one address bit away
  task automatic set_neighbours();
    line_t lines[$];
    ppa_t lpas[$];
    int sets[9];
    int used_set;
    bit clash;
    foreach (sets[index]) sets[index] = 0;
    for (int slice = 0; slice < 8; slice++) begin
      used_set = (slice == 5) ? 200 : (slice == 1) ? 9 : -1;
      do begin
        sets[0] = $urandom_range(255, 0);
        clash = 0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          sets[bit_index + 1] = sets[0] ^ (1 << bit_index);
        end
        foreach (sets[index]) if (sets[index] == used_set) clash = 1;
      end while (clash);

      foreach (sets[index]) begin
        for (int way = 0; way < 4; way++) begin
          lines.push_back(line_tagged(slice, sets[index], {$urandom_range(16383, 0), 8'(sets[index]), 2'(way)}));
          lpas.push_back(new_lpa());
          push_write(lpas[lpas.size() - 1], lines[lines.size() - 1], KIND_UNIQUE, FLAG_INSERTED);
        end
      end
    end
    wait_idle();

    // every line is found in its own set, whatever its neighbours hold
    for (int position = 0; position < 36; position++) begin
      for (int slice = 0; slice < 8; slice++) begin
        while (write_queue.size() >= 8) @(negedge core_clk);
        push_write(new_lpa(), lines[36 * slice + position], KIND_DUPLICATE, 0, map_ppa[lpas[36 * slice + position]]);
      end
    end
    wait_idle();
  endtask

  // full set and saturated count
  task automatic test_saturation();
    ppa_t lpas[12];
    ppa_t copies[$];
    line_t content[7];
    longint ppa[7];
    ppa_t lpa;
    ppa_t saturated;
    int paced;
    cycle_limit = 30000;
    read_latency_min = 8;
    read_latency_max = 8;
    set_neighbours();
    for (int index = 0; index < 7; index++) content[index] = line_tagged(5, 200, 24'h77000 + 24'h1001 * index);
    foreach (lpas[index]) lpas[index] = new_lpa();

    // four ways at count 2
    for (int index = 0; index < 4; index++) begin
      write_and_wait(lpas[2 * index], content[index], KIND_UNIQUE, FLAG_INSERTED);
      ppa[index] = map_ppa[lpas[2 * index]];
      write_and_wait(lpas[2 * index + 1], content[index], KIND_DUPLICATE, 0, ppa[index]);
    end
    write_and_wait(lpas[8], content[4], KIND_UNIQUE, 0);
    write_and_wait(lpas[9], content[4], KIND_UNIQUE, 0);

    // way 0 back at count 1 is the one evicted
    write_and_wait(lpas[1], '0, KIND_ZERO, 0, 0);
    write_and_wait(lpas[10], content[5], KIND_UNIQUE, FLAG_INSERTED);
    write_and_wait(lpas[11], content[0], KIND_UNIQUE, FLAG_INSERTED);

    // rewrites with the same data
    write_and_wait(lpas[2], content[1], KIND_DUPLICATE, 0, ppa[1]);
    ppa[0] = map_ppa[lpas[11]];
    write_and_wait(lpas[11], content[0], KIND_UNIQUE, FLAG_INSERTED);
    expect_freed(ppa[0], "rewrite with the same data at count 1");

    // drive one count to 255 and beyond
    content[6] = line_in_set(1, 9);
    lpa = new_lpa();
    write_and_wait(lpa, content[6], KIND_UNIQUE, FLAG_INSERTED);
    saturated = map_ppa[lpa];
    copies.push_back(lpa);
    paced = 0;
    while (line_holders[saturated] < 262 && paced < 600) begin
      lpa = new_lpa();
      copies.push_back(lpa);
      push_write(lpa, content[6]);
      core_cycles(2);
      paced++;
      if (paced % 100 == 0) wait_idle();
    end
    wait_idle();
    if (line_holders[saturated] < 262) begin
      `TB_ERROR(("ERROR: only %0d duplicates of %h after %0d copies", line_holders[saturated], saturated, paced))
    end
    line_keep[saturated] = 1;

    // releases leave the count at 255 and the entry in place
    foreach (copies[index]) begin
      while (write_queue.size() >= 8) @(negedge core_clk);
      push_write(copies[index], '0, KIND_ZERO, 0, 0);
    end
    wait_idle();
    write_and_wait(new_lpa(), content[6], KIND_DUPLICATE, 0, saturated);
  endtask
