module exb_tb_control;
  timeunit 1ns;
  timeprecision 1ps;
  import exb_pkg::*;
  import exb_tb_pkg::*;

  localparam int CELL_A = 224;
  localparam int CELL_B = 225;
  localparam int CELL_C = 226;
  localparam int CELL_D = 227;
  // the eight cells of the BIST count run, one for each port
  localparam int COUNT_BASE = 228;
  // outside the pool, the directed cells and the fill cells
  localparam int FAULT_ADDRESS = 239;

  function automatic exb_cell one_cell(int size);
    exb_cell cells [$];
    traffic.build_cells('{size}, 0, cells);
    return cells[0];
  endfunction

  function automatic write_beat_t noise();
    write_beat_t value;
    for (int i = 0; i < 9; i++) value[32*i +: 32] = rng32();
    return value;
  endfunction

  function automatic void random_traffic(int packets, ready_mode_e ready);
    for (int p = 0; p < PORTS; p++) begin
      env.source[p].size_mode = SIZES_RANDOM;
      env.source[p].packets_left = packets;
      env.source[p].pack_percent = 70;
      env.source[p].chain_limit = 6;
      env.source_enable[p] = 1'b1;
      env.ready_mode[p] = ready;
      env.gap_check[p] = 1'b1;
    end
    env.whole_chains = 1'b1;
    env.backlog_limit = 3;
    env.gap_percent = 20;
    env.gap_max = 32;
  endfunction

  task automatic status_is(input bit [3:0] value, input string what);
    env.expect_reg(env.REG_STATUS, {28'b0, value}, $sformatf("STATUS %s", what));
  endtask

  task automatic wait_open_packet(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      for (int p = 0; p < PORTS; p++) if (env.rx_open[p]) return;
      env.cycles(1);
    end
    env.fail("no packet was open on any port");
  endtask

  // rst_n falls between clk edges
  task automatic core_reset_checked();
    env.cycles(1);
    #0.13;
    env.rst_n = 1'b0;
    env.cycles(2);
    #0.05;
    if (env.core_ready !== 1'b0) env.fail("core_ready still high two cycles after rst_n fell");
    env.cycles(6);
    #0.05;
    if (env.tx_tvalid !== '0) env.fail($sformatf("tvalid %b eight cycles after rst_n fell", env.tx_tvalid));
  endtask

  task automatic short_core_reset(input real delay, input real width);
    #(delay);
    env.rst_n = 1'b0;
    #(width);
    env.rst_n = 1'b1;
  endtask

  task automatic no_restart(input string what);
    int falls = env.falls;
    env.wait_ready(3000, what);
    env.cycles(300);
    if (env.falls != falls) env.fail($sformatf("%s: core_ready fell again", what));
    status_is(4'b0001, what);
  endtask

  // called at a rising edge; rst_n falls lead ns before the next edge, and the bench has seen that edge on return
  task automatic pulse_core_reset(input real lead, input real width);
    longint start = env.cycle;
    short_core_reset(exb_tb.period_ns - lead, width);
    while (env.cycle < start + 2) env.cycles(1);
  endtask

  function automatic longint beats_taken();
    longint count = 0;
    for (int b = 0; b < NUM_BANKS; b++) count += env.beats_driven[b];
    return count;
  endfunction

  // a second fall means that a partition entered reset after core_ready rose, and what the ports took was lost
  task automatic rises_once(input int watch, input string what);
    int falls = env.falls;
    longint beats = beats_taken();
    int descs = env.descs_sampled.sum();
    env.wait_ready(3000, what);
    for (int waited = 0; waited < watch; waited++) begin
      env.cycles(1);
      if (env.falls != falls) begin
        env.fail($sformatf("%s: core_ready fell again after %0d cycles high, with %0d write beats and %0d descriptors taken",
                           what, env.fall_cycle - env.rise_cycle, beats_taken() - beats, env.descs_sampled.sum() - descs));
        return;
      end
    end
  endtask

  task automatic wait_beat0_everywhere(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      @(negedge env.clk);
      #0.05;
      if (env.wr_valid == '1 && env.wr_first == '1) return;
    end
    env.fail("no cycle with beat 0 on every write port");
  endtask

  // about 30% of the words carry a single or a double error
  function automatic exb_cell damaged_cell(int size);
    exb_cell built = one_cell(size);
    for (int w = 0; w < CELL_WORDS; w++) begin
      int draw = rng_range(0, 99);
      if (draw < 12) built.flip_data(w, rng_range(0, 63));
      else if (draw < 18) built.flip_check(w, rng_range(0, 7));
      else if (draw < 30) built.double_error(w);
    end
    return built;
  endfunction

  task automatic expect_ecc_cleared(input string what);
    bit [31:0] value;
    string counts = "";
    for (int b = 0; b < NUM_BANKS; b++) begin
      env.read_reg(env.REG_ECC_CORR + 12'(4 * b), value);
      if (value != 0) counts = {counts, $sformatf(" ECC_CORR[%0d]=%0d", b, value)};
      env.read_reg(env.REG_ECC_UNCORR + 12'(4 * b), value);
      if (value != 0) counts = {counts, $sformatf(" ECC_UNCORR[%0d]=%0d", b, value)};
    end
    if (counts != "") env.fail($sformatf("%s: ECC counters not cleared:%s", what, counts));
  endtask

  // both resets were asserted at fell; rst_n is held for 300 ps and presetn for five pclk cycles, with no traffic
  task automatic short_power_up(input realtime fell, input string what);
    #(fell + 0.3 - $realtime);
    env.rst_n = 1'b1;
    repeat (5) @(posedge env.pclk);
    #2.1;
    env.presetn = 1'b1;
    env.apb_checking = 1'b1;
    env.wait_ready(200, what);
    repeat (10) @(negedge env.pclk);
    status_is(4'b0001, what);
    env.expect_reg(env.REG_ERROR, 32'h0, $sformatf("ERROR %s", what));
  endtask

  task automatic run_core_reset();
    int thresholds [PORTS];
    exb_cell kept;
    exb_cell fresh;
    exb_desc first;
    bit [31:0] value;
    bit error;
    int waits;
    foreach (thresholds[p]) thresholds[p] = THR_MIN + 72 * p;
    env.watchdog_cycles = 45000;

    // power-up with a short core reset, from the registers' start values; the resets fell in the bench's setup at 10 ps
    short_power_up(0.01, "after a power-up with a short core reset");

    // repeated during a BIST, because a run whose registers start at zero gives the partitions no stale status
    env.write_reg(env.REG_BIST_CTRL, 32'h1);
    env.cycles(300);
    #0.3;
    env.rst_n = 1'b0;
    env.presetn = 1'b0;
    short_power_up($realtime, "after a short power-up reset during a BIST");

    env.start_up(thresholds, 1'b1);

    // cell kept across the reset
    kept = one_cell(300);
    void'(env.queue_cell(CELL_A, kept));
    random_traffic(-1, READY_HIGH);
    env.cycles(600);
    wait_open_packet(2000);
    core_reset_checked();

    // ignored while core_ready is low
    for (int b = 0; b < NUM_BANKS; b++) begin
      env.force_beat(b, 1'b1, 1'b1, CELL_A, noise());
      env.force_beat(b, 1'b1, 1'b0, CELL_A, noise());
    end
    for (int i = 0; i < 4; i++) begin
      exb_desc stray = new(3, CELL_A, kept, 0);
      stray.expect_drop = 1'b1;
      env.forced_descs.push_back(stray);
    end
    env.cycles(40);

    // write and descriptor in the rise cycle
    fresh = one_cell(200);
    env.force_cell(CELL_B, fresh, 1'b1);
    first = new(3, CELL_A, kept, 0);
    env.rise_descs.push_back(first);
    @(negedge env.pclk);
    env.rst_n = 1'b1;
    env.apb_access(1'b0, env.REG_STATUS, '0, value, error, waits, 1'b1);
    env.note($sformatf("STATUS access in the first pclk cycle after rst_n rose: %h, pslverr %b, %0d wait states",
                       value, error, waits));
    for (int p = 0; p < PORTS; p++) env.expect_reg(env.REG_THR + 12'(4 * p), thresholds[p], "THR after a core reset");
    env.wait_ready(3000, "core reset");
    env.cycles(8);
    if (first.sent_cycle != env.rise_cycle) begin
      env.fail($sformatf("descriptor sent in cycle %0d, core_ready rose in %0d", first.sent_cycle, env.rise_cycle));
    end
    void'(env.queue_desc(5, CELL_B, fresh, 0));
    if (env.aborts_seen.sum() == 0) env.fail("the core reset cut no open packet");
    env.cycles(1500);
    env.stop_sources();
    env.drain(6000, "core reset");
    if (env.outstanding[3].size() != 0 || env.credits[3] != 4 || env.credits[5] != 4) begin
      env.fail($sformatf("credits after the core reset: port 3 holds %0d, port 5 holds %0d", env.credits[3], env.credits[5]));
    end
    status_is(4'b0001, "after the core reset");

    // short core resets
    for (int phase = 0; phase < 5; phase++) begin
      int value_written = THR_MIN + 8 * ((13 * phase + 5) % 72);
      env.write_reg(env.REG_BIST_CTRL, 32'h1);
      short_core_reset(0.4 + 1.7 * phase, 1.9 + 1.1 * phase);
      no_restart($sformatf("short core reset %0d after a BIST start", phase));
      env.write_reg(env.REG_THR + 12'(4 * phase), value_written);
      short_core_reset(0.9 + 2.3 * phase, 2.3 + 0.9 * phase);
      no_restart($sformatf("short core reset %0d after a THR write", phase));
      env.expect_reg(env.REG_THR + 12'(4 * phase), value_written, "THR after a short core reset");
    end

    // access cut by a core reset
    fork
      env.apb_access(1'b0, env.REG_STATUS, '0, value, error, waits);
      begin
        repeat (2) @(negedge env.pclk);
        #0.3;
        env.rst_n = 1'b0;
      end
    join
    env.note($sformatf("STATUS access cut by a core reset: %h, pslverr %b, %0d wait states", value, error, waits));
    #20.0;
    env.rst_n = 1'b1;
    env.wait_ready(3000, "core reset during an access");
    status_is(4'b0001, "after a core reset during an access");

    // core resets at every slot phase
    for (int p = 0; p < PORTS; p++) begin
      traffic.list_source(p, '{400}, -1);
      env.source[p].pack_percent = 0;
    end
    env.gap_percent = 0;
    env.cycles(300);
    for (int phase = 0; phase < 16; phase++) begin
      longint credit_seen = env.last_credit[0];
      while (env.last_credit[0] == credit_seen) env.cycles(1);
      env.cycles(phase);
      core_reset_checked();
      env.cycles(4);
      env.rst_n = 1'b1;
      env.wait_ready(3000, $sformatf("core reset in phase %0d", phase));
      env.cycles(300);
    end
    env.stop_sources();
    env.drain(3000, "core resets in every phase");

    // short core resets during an APB reset, where cfg_ready does not wait for the thresholds
    random_traffic(-1, READY_HIGH);
    env.cycles(600);
    for (int round = 0; round < 3; round++) begin
      real leads [3] = '{0.18, 0.65, 0.30};
      real widths [3] = '{0.20, 0.50, 0.95};
      string what = $sformatf("core reset of %0.0f ps inside an APB reset", 1000.0 * widths[round]);
      @(negedge env.pclk);
      env.presetn = 1'b0;
      fork
        repeat (40) @(negedge env.pclk);
        begin
          int falls;
          longint start;
          repeat (10) @(negedge env.pclk);
          env.cycles(1);
          falls = env.falls;
          start = env.cycle;
          pulse_core_reset(leads[round], widths[round]);
          if (env.falls != falls + 1 || env.fall_cycle != start + 2) begin
            env.fail($sformatf("%s: core_ready did not fall at the first edge", what));
          end
          rises_once(200, what);
        end
      join
      env.presetn = 1'b1;
      repeat (10) @(negedge env.pclk);
      for (int p = 0; p < PORTS; p++) env.write_reg(env.REG_THR + 12'(4 * p), thresholds[p]);
      env.cycles(300);
    end

    // short core resets between beat 0 and beat 1 of every port
    // rst_n falls before the edge that takes beat 0, so the bench sees core_ready low before it would drive beat 1
    for (int phase = 0; phase < 3; phase++) begin
      real lead = 0.35 - 0.1 * phase;
      int falls;
      wait_beat0_everywhere(200);
      falls = env.falls;
      short_core_reset(exb_tb.period_ns / 2.0 - 0.05 - lead, 0.3);
      env.cycles(2);
      if (env.falls != falls + 1) env.fail($sformatf("core reset %0d between beats: core_ready did not fall", phase));
      env.wait_ready(3000, $sformatf("core reset %0d between beats", phase));
      env.expect_reg(env.REG_ERROR, 32'h0, $sformatf("ERROR after core reset %0d between beats", phase));
      env.cycles(200);
    end
    env.stop_sources();
    env.drain(6000, "core resets between beats");

    // short core resets while cells with ECC errors are read
    // reads take every other cycle, and a pulse that falls and rises between two edges an even number of cycles after
    // a credit meets the last ECC counts that the partitions send before their reset
    for (int phase = 0; phase < 3; phase++) begin
      int taken = env.descs_sampled.sum();
      longint credit_seen;
      for (int p = 0; p < PORTS; p++) begin
        exb_cell cells [$];
        for (int c = 0; c < 10; c++) cells.push_back(damaged_cell(rng_range(64, 500)));
        traffic.send_cells(p, cells);
      end
      while (env.descs_sampled.sum() - taken < 24) env.cycles(1);
      credit_seen = env.last_credit[0];
      while (env.last_credit[0] == credit_seen) env.cycles(1);
      env.cycles(4 * phase);
      pulse_core_reset(0.40 + 0.15 * phase, 0.3);
      env.wait_ready(3000, $sformatf("core reset %0d during ECC errors", phase));
      expect_ecc_cleared($sformatf("core reset %0d during ECC errors", phase));
      exb_port_model::clear_counts();
    end

    // short core resets during a BIST
    for (int phase = 0; phase < 4; phase++) begin
      env.write_reg(env.REG_BIST_CTRL, 32'h1);
      env.cycles(50 + 450 * phase);
      pulse_core_reset(phase % 2 == 0 ? 0.65 : 0.30, 0.6);
      no_restart($sformatf("core reset of 600 ps %0d cycles into a BIST", 50 + 450 * phase));
    end
  endtask

  task automatic run_apb_reset();
    int thresholds [PORTS];
    int falls;
    bit [31:0] value;
    bit error;
    int waits;
    traffic.same_thresholds(thresholds, THR_MIN);
    env.watchdog_cycles = 30000;
    env.start_up(thresholds, 1'b1);

    // core-side bit kept by the APB reset
    env.force_beat(3, 1'b1, 1'b0, CELL_A, noise());
    env.cycles(10);
    env.expect_reg(env.REG_ERROR, 32'h0000_0800, "ERROR after a lone beat 1 on bank 3");

    random_traffic(-1, READY_HIGH);
    env.cycles(600);
    falls = env.falls;

    for (int round = 0; round < 2; round++) begin
      int errors_seen = 0;
      int first_clean = -1;
      realtime released;
      wait_open_packet(2000);
      @(negedge env.pclk);
      #2.1;
      env.presetn = 1'b0;

      // transfer offered during the reset
      @(negedge env.pclk);
      env.apb_psel = 1'b1;
      env.apb_pwrite = 1'b1;
      env.apb_paddr = env.REG_THR + 12'h8;
      env.apb_pwdata = THR_MAX;
      @(negedge env.pclk);
      env.apb_penable = 1'b1;
      repeat (3) @(negedge env.pclk);
      env.apb_psel = 1'b0;
      env.apb_penable = 1'b0;
      repeat (2) @(negedge env.pclk);

      released = $realtime;
      env.presetn = 1'b1;
      if (round == 0) begin
        env.apb_access(1'b0, env.REG_ID, '0, value, error, waits, 1'b1);
        if (waits <= 40 && (error || value != env.ID_VALUE || waits > 2)) begin
          env.fail($sformatf("ID in the first pclk cycle after presetn rose: %h, pslverr %b, %0d wait states", value, error, waits));
        end
      end else begin
        env.apb_access(1'b0, env.REG_ERROR, '0, value, error, waits, 1'b1);
        env.note($sformatf("ERROR access in the first pclk cycle after presetn rose: %h, pslverr %b, %0d wait states",
                           value, error, waits));
        if (waits <= 40 && !error && value != 32'h0000_0800) env.fail($sformatf("ERROR reads %h right after presetn rose", value));
      end

      // core-side accesses after the reset
      for (int i = 0; i < 8; i++) begin
        realtime started = $realtime;
        env.apb_access(1'b0, env.REG_STATUS, '0, value, error, waits);
        if (error) begin
          errors_seen++;
          if (first_clean >= 0) env.fail("STATUS access failed after one had succeeded");
          if (started - released > 8 * 10.0) env.fail("STATUS access failed more than 8 pclk cycles after presetn rose");
        end else begin
          if (first_clean < 0) first_clean = i;
          if (value != 32'h1) env.fail($sformatf("STATUS reads %h during traffic", value));
        end
      end
      env.note($sformatf("APB reset %0d: %0d core-side accesses answered with pslverr", round, errors_seen));
      for (int p = 0; p < PORTS; p++) env.expect_reg(env.REG_THR + 12'(4 * p), THR_RESET, "THR after an APB reset");
      env.expect_reg(env.REG_ERROR, 32'h0000_0800, "ERROR after an APB reset");
      for (int p = 0; p < PORTS; p++) env.write_reg(env.REG_THR + 12'(4 * p), thresholds[p]);
      env.cycles(400);
    end

    if (env.falls != falls) env.fail("core_ready fell during an APB reset");
    if (env.aborts_seen.sum() != 0) env.fail("a packet was cut during an APB reset");
    env.stop_sources();
    env.drain(6000, "APB reset");
    env.write_reg(env.REG_ERROR, 32'hffff);
    env.expect_reg(env.REG_ERROR, 32'h0, "ERROR after clearing");
  endtask

  int sampled_base [PORTS];
  int returned_base [PORTS];

  function automatic bit held_back();
    for (int p = 0; p < PORTS; p++) begin
      if (env.descs_sampled[p] - sampled_base[p] < 8 || env.credits_returned[p] - returned_base[p] < 4) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_protocol();
    int thresholds [PORTS];
    exb_cell original;
    exb_cell kept;
    exb_cell changed;
    exb_cell cells [$];
    exb_cell old_contents;
    exb_cell new_contents;
    exb_desc item;
    write_beat_t slice_beat0;
    write_beat_t slice_beat1;
    traffic.same_thresholds(thresholds, THR_RESET);
    env.watchdog_cycles = 20000;
    env.start_up(thresholds, 1'b0);

    // write port errors
    original = one_cell(400);
    void'(env.queue_cell(CELL_A, original));
    env.cycles(6);
    changed = original.copy();
    for (int w = 24; w < 32; w++) changed.data[w] = random_word();
    changed.seal();
    slice_beat0 = changed.beat(3, 0);
    slice_beat1 = changed.beat(3, 1);
    env.force_beat(1, 1'b1, 1'b1, CELL_A, noise());
    env.force_beat(4, 1'b1, 1'b0, CELL_A, noise());
    env.force_beat(6, 1'b1, 1'b1, CELL_A, noise());
    env.force_beat(6, 1'b1, 1'b1, CELL_A, noise());
    env.force_beat(3, 1'b1, 1'b1, CELL_A, noise());
    env.force_beat(3, 1'b1, 1'b1, CELL_A, slice_beat0);
    env.force_beat(3, 1'b1, 1'b0, CELL_A, slice_beat1);
    env.cycles(8);
    void'(env.queue_desc(0, CELL_A, changed, 0));
    env.drain(1000, "write port errors");
    env.expect_reg(env.REG_ERROR, 32'h0000_5a00, "ERROR after write port errors");
    env.write_reg(env.REG_ERROR, 32'h0000_0200);
    env.expect_reg(env.REG_ERROR, 32'h0000_5800, "ERROR after clearing bank 1");
    env.write_reg(env.REG_ERROR, 32'h0000_a5ff);
    env.expect_reg(env.REG_ERROR, 32'h0000_5800, "ERROR after writing ones to clear bits");
    env.write_reg(env.REG_ERROR, 32'hffff_ffff);
    env.expect_reg(env.REG_ERROR, 32'h0, "ERROR after clearing all");

    // lone beat 1 on every bank
    kept = one_cell(440);
    void'(env.queue_cell(CELL_B, kept));
    env.cycles(6);
    for (int b = 0; b < NUM_BANKS; b++) env.force_beat(b, 1'b1, 1'b0, CELL_C, noise());
    env.cycles(8);
    void'(env.queue_desc(1, CELL_B, kept, 0));
    env.drain(1000, "lone beats 1");
    env.expect_reg(env.REG_ERROR, 32'h0000_ff00, "ERROR after lone beats 1");
    env.write_reg(env.REG_ERROR, 32'h0000_ff00);

    // descriptor overflow on every port
    sampled_base = env.descs_sampled;
    returned_base = env.credits_returned;
    for (int p = 0; p < PORTS; p++) begin
      env.ready_mode[p] = READY_LOW;
      traffic.build_cells('{400, 400, 400, 400, 400, 400, 400, 400}, 0, cells);
      traffic.send_cells(p, cells);
    end
    for (int waited = 0; !held_back(); waited++) begin
      env.cycles(1);
      if (waited > 3000) begin
        env.fail("ports with tready low did not take eight descriptors and return four credits");
        break;
      end
    end
    env.cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      if (env.credits_returned[p] - returned_base[p] != 4 || env.outstanding[p].size() != 4) begin
        env.fail($sformatf("port %0d with tready low: %0d credits back, %0d outstanding", p,
                           env.credits_returned[p] - returned_base[p], env.outstanding[p].size()));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      item = new(p, CELL_C, original, 0);
      item.expect_drop = 1'b1;
      env.forced_descs.push_back(item);
      env.cycles(20);
      env.expect_reg(env.REG_ERROR, 32'h1 << p, $sformatf("ERROR after a descriptor beyond the credits of port %0d", p));
      env.write_reg(env.REG_ERROR, 32'h1 << p);
    end
    env.expect_reg(env.REG_ERROR, 32'h0, "ERROR after clearing desc_overflow");
    for (int p = 0; p < PORTS; p++) env.ready_mode[p] = READY_HIGH;
    env.drain(3000, "descriptor overflow");
    env.cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      if (env.credits[p] != 4) env.fail($sformatf("port %0d holds %0d credits after the overflow", p, env.credits[p]));
    end

    // rewrite in the credit cycle
    old_contents = one_cell(480);
    new_contents = one_cell(300);
    env.rewrite_cell = new_contents;
    item = env.send_cell(5, CELL_D, old_contents);
    env.rewrite_trigger = item;
    env.drain(2000, "rewrite at credit");
    if (env.rewrite_desc == null) begin
      env.fail("the rewrite was never made");
    end else begin
      env.note($sformatf("credit seen in cycle %0d, rewrite beats in %0d and %0d, descriptor in %0d",
                         env.rewrite_credit_cycle, env.rewrite_first_cycle, env.rewrite_last_cycle,
                         env.rewrite_desc.sent_cycle));
      if (env.rewrite_first_cycle != env.rewrite_credit_cycle) env.fail("the rewrite did not start in the credit cycle");
      if (env.rewrite_desc.sent_cycle != env.rewrite_last_cycle + 1) env.fail("the descriptor did not follow the last beat at once");
    end
    env.expect_reg(env.REG_ERROR, 32'h0, "ERROR at the end");
  endtask

  task automatic wait_bist_done(input int limit, input string what, input bit fail = 1'b0);
    bit [31:0] value;
    for (int polls = 0; ; polls++) begin
      env.read_reg(env.REG_STATUS, value);
      if (value[2]) break;
      if (polls * 60 > limit) begin
        env.fail($sformatf("%s: BIST not done, STATUS %h", what, value));
        return;
      end
    end
    if (value[3:1] != {fail, 2'b10}) env.fail($sformatf("%s: STATUS %h when the BIST is done", what, value));
  endtask

  task automatic run_bist();
    int thresholds [PORTS];
    int falls;
    longint length;
    traffic.same_thresholds(thresholds, THR_RESET);
    env.watchdog_cycles = 40000;
    env.start_up(thresholds, 1'b0);
    random_traffic(-1, READY_HIGH);
    env.cycles(500);
    falls = env.falls;
    env.write_reg(env.REG_BIST_CTRL, 32'h1);
    env.cycles(20);
    if (env.falls != falls + 1) env.fail("core_ready did not fall when the BIST started");
    status_is(4'b0010, "while the BIST runs");
    env.write_reg(env.REG_BIST_CTRL, 32'h1);
    wait_bist_done(4000, "BIST during traffic");
    env.expect_reg(env.REG_BIST_RESULT, 32'h0, "BIST_RESULT");
    env.wait_ready(500, "BIST");
    length = env.rise_cycle - env.fall_cycle;
    env.note($sformatf("core_ready low for %0d cycles during the BIST", length));
    if (length < 1000 || length > 3000) env.fail($sformatf("BIST took %0d cycles, about 1,600 expected", length));
    status_is(4'b0101, "after the BIST");
    env.cycles(1500);
    if (env.falls != falls + 1) env.fail("a second BIST ran");
    env.stop_sources();
    env.drain(6000, "traffic after the BIST");

    // stuck cells
    fakeram_fault::address = FAULT_ADDRESS;
    fakeram_fault::bit_index = 21;
    fakeram_fault::target = "g_bp[7].u_bp.u_check.u_mem";
    bist_with_result(8'h80, "BIST with a fault in bank port 7");
    fakeram_fault::target = "u_check.u_mem";
    bist_with_result(8'hff, "BIST with a fault in every bank port");

    // a bit that cannot rise passes the final r0, so the reads inside the two-operation elements must find it
    fakeram_fault::no_rise = 1'b1;
    fakeram_fault::target = "g_bp[0].u_bp.u_check.u_mem";
    bist_with_result(8'h01, "BIST with a bit that cannot rise in bank port 0");
    fakeram_fault::target = "g_bp[7].u_bp.u_check.u_mem";
    bist_with_result(8'h80, "BIST with a bit that cannot rise in bank port 7");
    fakeram_fault::no_rise = 1'b0;
    fakeram_fault::target = "";
    bist_with_result(8'h00, "BIST after the faults are removed");

    // ECC counts of the slices read up to the BIST's start
    bist_counts();
  endtask

  // Every credit stands for a slice that bank 7 has read, and every word read is counted; so after a BIST that
  // starts while bank 7 reads a corrected and an uncorrectable word in each read slot, each ECC counter of bank 7
  // holds at least one count for each credit that came before core_ready fell, and at most one for each
  // descriptor taken. The rounds start the BIST at different core cycles, and at least one must end with a credit
  // in the last cycle before the fall.
  task automatic bist_counts();
    int rounds_at_edge = 0;
    env.log_credits = 1'b1;
    for (int round = 0; round < 6; round++) begin
      exb_cell slice_cell [PORTS];
      int serial [PORTS];
      int credits_before = env.credits_returned.sum();
      int taken_before;
      int credits_seen;
      int taken;
      int falls = env.falls;
      longint last_credit = -1;
      bit [31:0] corr;
      bit [31:0] uncorr;
      string what = $sformatf("BIST count round %0d", round);

      // the cells: a packet of 504 bytes each, with errors only in words 56 to 63, bank 7's slice
      for (int p = 0; p < PORTS; p++) begin
        slice_cell[p] = one_cell(504);
        slice_cell[p].flip_data(56 + p % 4, (11 * p + 7 * round) % 64);
        slice_cell[p].double_error(60 + p % 4);
        serial[p] = env.queue_cell(COUNT_BASE + p, slice_cell[p]);
      end
      env.drain(2000, $sformatf("%s: writes", what));
      env.write_reg(env.REG_ERROR, 32'hffff);
      env.write_reg(env.REG_ECC_CORR + 12'h1c, 32'h0);
      env.write_reg(env.REG_ECC_UNCORR + 12'h1c, 32'h0);
      env.expect_reg(env.REG_ECC_CORR + 12'h1c, 32'h0, $sformatf("%s: ECC_CORR[7] after the clear", what));
      credits_before = env.credits_returned.sum();
      taken_before = env.descs_sampled.sum();
      for (int p = 0; p < PORTS; p++) env.credit_log[p].delete();

      // every port's queue kept full with descriptors of its cell, so bank 7 reads such a slice in every read slot
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 80; i++) void'(env.queue_desc(p, COUNT_BASE + p, slice_cell[p], serial[p]));
      end
      env.cycles(400 + 3 * round);
      for (int p = 0; p < PORTS; p++) begin
        if (env.pending[p].size() == 0) env.fail($sformatf("%s: port %0d's descriptor queue ran empty", what, p));
      end
      env.write_reg(env.REG_BIST_CTRL, 32'h1);
      env.cycles(20);
      if (env.falls != falls + 1) env.fail($sformatf("%s: core_ready did not fall", what));
      wait_bist_done(4000, what);
      env.wait_ready(500, what);
      env.cycles(20);

      credits_seen = env.credits_returned.sum() - credits_before;
      taken = env.descs_sampled.sum() - taken_before;
      for (int p = 0; p < PORTS; p++) begin
        foreach (env.credit_log[p][i]) begin
          if (env.credit_log[p][i] > last_credit) last_credit = env.credit_log[p][i];
        end
      end
      if (last_credit == env.fall_cycle - 1) rounds_at_edge++;
      env.read_reg(env.REG_ECC_CORR + 12'h1c, corr);
      env.read_reg(env.REG_ECC_UNCORR + 12'h1c, uncorr);
      env.note($sformatf("%s: %0d credits, the last %0d cycles before core_ready fell; %0d descriptors taken; ECC_CORR[7] %0d, ECC_UNCORR[7] %0d",
                         what, credits_seen, env.fall_cycle - last_credit, taken, corr, uncorr));
      if (credits_seen < 40) env.fail($sformatf("%s: only %0d credits came back before the BIST", what, credits_seen));
      if (corr < credits_seen || corr > taken) begin
        env.fail($sformatf("%s: ECC_CORR[7] reads %0d after %0d credits and %0d descriptors", what, corr, credits_seen, taken));
      end
      if (uncorr < credits_seen || uncorr > taken) begin
        env.fail($sformatf("%s: ECC_UNCORR[7] reads %0d after %0d credits and %0d descriptors", what, uncorr, credits_seen, taken));
      end
      for (int b = 0; b < NUM_BANKS - 1; b++) begin
        env.expect_reg(env.REG_ECC_UNCORR + 12'(4 * b), 32'h0, $sformatf("%s: ECC_UNCORR[%0d]", what, b));
      end
      env.expect_reg(env.REG_ERROR, 32'h0, $sformatf("%s: ERROR", what));
    end
    env.note($sformatf("%0d of 6 rounds had a credit in the last cycle before core_ready fell", rounds_at_edge));
    if (rounds_at_edge == 0) env.fail("no round had a credit in the last cycle before core_ready fell");
  endtask

  task automatic bist_with_result(input bit [7:0] result, input string what);
    int falls = env.falls;
    env.write_reg(env.REG_BIST_CTRL, 32'h1);
    env.cycles(20);
    if (env.falls != falls + 1) env.fail($sformatf("%s: core_ready did not fall", what));
    status_is(4'b0010, what);
    wait_bist_done(4000, what, result != 0);
    env.expect_reg(env.REG_BIST_RESULT, {24'b0, result}, $sformatf("%s: BIST_RESULT", what));
    env.wait_ready(500, what);
    env.cycles(20);
    status_is({result != 0, 3'b101}, $sformatf("%s, once core_ready is back", what));
  endtask

  task automatic expect_unmapped(input bit [11:0] address);
    bit [31:0] value;
    bit error;
    int waits;
    env.apb_access(1'b0, address, '0, value, error, waits);
    if (!error || value != 0 || waits != 0) begin
      env.fail($sformatf("read of unmapped %h: %h, pslverr %b, %0d wait states", address, value, error, waits));
    end
    env.apb_access(1'b1, address, 32'hffff_ffff, value, error, waits);
    if (!error || waits != 0) env.fail($sformatf("write of unmapped %h: pslverr %b, %0d wait states", address, error, waits));
  endtask

  task automatic expect_waits(input bit [11:0] address, input int low, input int high, input string name);
    bit [31:0] value;
    bit error;
    int waits;
    env.apb_access(1'b0, address, '0, value, error, waits);
    if (error || waits < low || waits > high) begin
      env.fail($sformatf("read of %s: pslverr %b, %0d wait states, %0d to %0d expected", name, error, waits, low, high));
    end
  endtask

  task automatic run_registers();
    int thresholds [PORTS];
    int expected_thr [PORTS];
    bit [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h0fc, 12'h120, 12'h13c, 12'h1fc, 12'h220, 12'h23c,
                                 12'h260, 12'h300, 12'h800, 12'hffc};
    exb_cell counted;
    int falls;
    traffic.same_thresholds(thresholds, THR_RESET);
    env.watchdog_cycles = 30000;
    env.start_up(thresholds, 1'b0);

    // ID and reset values
    for (int a = 0; a < 4; a++) env.expect_reg(12'(a), env.ID_VALUE, "ID");
    env.write_reg(env.REG_ID, 32'h0);
    env.expect_reg(env.REG_ID, env.ID_VALUE, "ID after a write");
    for (int p = 0; p < PORTS; p++) env.expect_reg(env.REG_THR + 12'(4 * p), THR_RESET, "THR reset value");
    status_is(4'b0001, "after start-up");
    env.expect_reg(env.REG_ERROR, 32'h0, "ERROR reset value");
    env.expect_reg(env.REG_BIST_RESULT, 32'h0, "BIST_RESULT reset value");
    env.expect_reg(env.REG_BIST_CTRL, 32'h0, "BIST_CTRL read");
    for (int b = 0; b < NUM_BANKS; b++) begin
      env.expect_reg(env.REG_ECC_CORR + 12'(4 * b), 32'h0, "ECC_CORR reset value");
      env.expect_reg(env.REG_ECC_UNCORR + 12'(4 * b), 32'h0, "ECC_UNCORR reset value");
    end

    // wait states
    expect_waits(env.REG_ID, 0, 0, "ID");
    expect_waits(env.REG_THR + 12'h1c, 0, 0, "THR[7]");
    expect_waits(env.REG_STATUS, 1, 12, "STATUS");
    expect_waits(env.REG_ECC_UNCORR + 12'h1c, 1, 12, "ECC_UNCORR[7]");

    // threshold clamping
    for (int p = 0; p < PORTS; p++) begin
      int values [PORTS] = '{THR_MIN, THR_MAX, 647, 71, 300, 32'hfff0_0158, 1, 1020};
      expected_thr[p] = env.clamp_threshold(values[p]);
      env.write_reg(env.REG_THR + 12'(4 * p + p % 4), values[p]);
    end
    for (int p = 0; p < PORTS; p++) env.expect_reg(env.REG_THR + 12'(4 * p), expected_thr[p], $sformatf("THR[%0d]", p));

    // unmapped addresses
    foreach (unmapped[i]) expect_unmapped(unmapped[i]);
    for (int p = 0; p < PORTS; p++) env.expect_reg(env.REG_THR + 12'(4 * p), expected_thr[p], "THR after unmapped writes");
    env.expect_reg(env.REG_ERROR, 32'h0, "ERROR after unmapped writes");
    status_is(4'b0001, "after unmapped writes");

    // setup phase alone
    @(negedge env.pclk);
    env.apb_psel = 1'b1;
    env.apb_pwrite = 1'b1;
    env.apb_paddr = env.REG_THR;
    env.apb_pwdata = 32'd400;
    @(negedge env.pclk);
    env.apb_psel = 1'b0;
    env.apb_pwrite = 1'b0;
    env.expect_reg(env.REG_THR, expected_thr[0], "THR[0] after a setup phase alone");

    // ERROR bits
    for (int b = 0; b < NUM_BANKS; b++) env.force_beat(b, 1'b1, 1'b0, CELL_A, noise());
    env.cycles(10);
    env.expect_reg(env.REG_ERROR, 32'h0000_ff00, "ERROR after lone beats");
    env.write_reg(env.REG_ERROR, 32'h0000_0f00);
    env.expect_reg(env.REG_ERROR, 32'h0000_f000, "ERROR after clearing banks 0 to 3");
    env.write_reg(env.REG_ERROR, 32'hffff_00ff);
    env.expect_reg(env.REG_ERROR, 32'h0000_f000, "ERROR after writing zeros to set bits");
    env.write_reg(env.REG_ERROR, 32'h0000_f000);
    env.expect_reg(env.REG_ERROR, 32'h0, "ERROR after clearing");

    // ECC counters
    counted = one_cell(400);
    counted.flip_data(1, 5);
    counted.flip_check(17, 0);
    counted.flip_data(18, 63);
    counted.double_error(45);
    counted.double_error(60);
    counted.flip_check(59, 7);
    for (int i = 0; i < 3; i++) void'(env.send_cell(i, CELL_B + i, counted));
    env.drain(2000, "ECC counters");
    env.check_ecc_counters("registers");
    env.write_reg(env.REG_ECC_CORR + 12'h8, 32'h0);
    env.write_reg(env.REG_ECC_UNCORR + 12'h14, 32'hffff);
    exb_port_model::corrected[2] = 0;
    exb_port_model::uncorrectable[5] = 0;
    env.check_ecc_counters("registers after clearing two counters");
    env.clear_ecc_counters();
    env.check_ecc_counters("registers after clearing all counters");

    // BIST_CTRL
    falls = env.falls;
    env.write_reg(env.REG_BIST_CTRL, 32'h0);
    env.write_reg(env.REG_BIST_CTRL, 32'hffff_fffe);
    env.cycles(200);
    if (env.falls != falls) env.fail("BIST_CTRL without bit 0 started a BIST");
    for (int run = 0; run < 2; run++) begin
      env.write_reg(env.REG_BIST_CTRL, 32'h1);
      env.cycles(20);
      status_is(4'b0010, "while the BIST runs");
      env.write_reg(env.REG_BIST_CTRL, 32'h1);
      wait_bist_done(4000, "BIST");
      env.expect_reg(env.REG_BIST_RESULT, 32'h0, "BIST_RESULT");
      env.wait_ready(500, "BIST");
      env.cycles(300);
      if (env.falls != falls + run + 1) env.fail("BIST_CTRL written while busy started another BIST");
      status_is(4'b0101, "after the BIST");
    end

    // core reset of the registers
    for (int b = 0; b < NUM_BANKS; b++) env.force_beat(b, 1'b1, 1'b1, CELL_A, noise());
    env.cycles(10);
    env.expect_reg(env.REG_ERROR, 32'h0000_ff00, "ERROR after lone beats 0");
    counted.seal();
    counted.flip_data(9, 9);
    void'(env.send_cell(4, CELL_C, counted));
    env.drain(2000, "ECC count before a core reset");
    env.check_ecc_counters("before a core reset");
    core_reset_checked();
    env.cycles(20);
    env.rst_n = 1'b1;
    env.wait_ready(3000, "core reset");
    exb_port_model::clear_counts();
    env.check_ecc_counters("after a core reset");
    env.expect_reg(env.REG_ERROR, 32'h0, "ERROR after a core reset");
    status_is(4'b0001, "after a core reset");
    env.expect_reg(env.REG_BIST_RESULT, 32'h0, "BIST_RESULT after a core reset");
    for (int p = 0; p < PORTS; p++) env.expect_reg(env.REG_THR + 12'(4 * p), expected_thr[p], "THR after a core reset");
  endtask

endmodule
