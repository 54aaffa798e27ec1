// Top-level testbench of bod_top
`timescale 1ns/1ps

module bod_tb;
  import bod_ref_pkg::*;
  import bod_tb_pkg::*;

  // Clocks and resets
  logic core_clk_f = 1'b0;
  logic core_clk_s = 1'b0;
  logic lane_clk_f [RANKS] = '{default: 1'b0};
  logic lane_clk_s [RANKS] = '{default: 1'b0};
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n [RANKS] = '{default: 1'b0};
  bit clocks_ready = 0;
  bit scan_toggle = 0;

  // Host side
  logic freq_req;
  logic freq_sel;
  logic freq_ack;
  logic [1:0] host_a_cmd_valid;
  logic [63:0] host_a_cmd;
  logic [319:0] host_a_wr_data;
  logic [1:0] host_a_rd_valid;
  logic [319:0] host_a_rd_data;
  logic [17:0] host_a_rd_tag;
  logic [19:0] host_a_credit;
  logic [9:0] host_a_status;
  logic [1:0] host_b_cmd_valid;
  logic [63:0] host_b_cmd;
  logic [319:0] host_b_wr_data;
  logic [1:0] host_b_rd_valid;
  logic [319:0] host_b_rd_data;
  logic [17:0] host_b_rd_tag;
  logic [19:0] host_b_credit;
  logic [9:0] host_b_status;

  // DFI side
  logic dfi_cmd_valid [RANKS];
  logic [31:0] dfi_cmd [RANKS];
  logic dfi_wrdata_en [RANKS];
  logic [159:0] dfi_wrdata [RANKS];
  logic dfi_rddata_valid [RANKS];
  logic [159:0] dfi_rddata [RANKS];

  bod_top dut (
    .core_clk_f        (core_clk_f),
    .core_clk_s        (core_clk_s),
    .core_rst_n        (core_rst_n),
    .freq_req          (freq_req),
    .freq_sel          (freq_sel),
    .freq_ack          (freq_ack),
    .host_a_cmd_valid  (host_a_cmd_valid),
    .host_a_cmd        (host_a_cmd),
    .host_a_wr_data    (host_a_wr_data),
    .host_a_rd_valid   (host_a_rd_valid),
    .host_a_rd_data    (host_a_rd_data),
    .host_a_rd_tag     (host_a_rd_tag),
    .host_a_credit     (host_a_credit),
    .host_a_status     (host_a_status),
    .host_b_cmd_valid  (host_b_cmd_valid),
    .host_b_cmd        (host_b_cmd),
    .host_b_wr_data    (host_b_wr_data),
    .host_b_rd_valid   (host_b_rd_valid),
    .host_b_rd_data    (host_b_rd_data),
    .host_b_rd_tag     (host_b_rd_tag),
    .host_b_credit     (host_b_credit),
    .host_b_status     (host_b_status),
    .lane0_clk_f       (lane_clk_f[0]),
    .lane0_clk_s       (lane_clk_s[0]),
    .lane0_rst_n       (lane_rst_n[0]),
    .lane1_clk_f       (lane_clk_f[1]),
    .lane1_clk_s       (lane_clk_s[1]),
    .lane1_rst_n       (lane_rst_n[1]),
    .lane2_clk_f       (lane_clk_f[2]),
    .lane2_clk_s       (lane_clk_s[2]),
    .lane2_rst_n       (lane_rst_n[2]),
    .lane3_clk_f       (lane_clk_f[3]),
    .lane3_clk_s       (lane_clk_s[3]),
    .lane3_rst_n       (lane_rst_n[3]),
    .dfi0_cmd_valid    (dfi_cmd_valid[0]),
    .dfi0_cmd          (dfi_cmd[0]),
    .dfi0_wrdata_en    (dfi_wrdata_en[0]),
    .dfi0_wrdata       (dfi_wrdata[0]),
    .dfi0_rddata_valid (dfi_rddata_valid[0]),
    .dfi0_rddata       (dfi_rddata[0]),
    .dfi1_cmd_valid    (dfi_cmd_valid[1]),
    .dfi1_cmd          (dfi_cmd[1]),
    .dfi1_wrdata_en    (dfi_wrdata_en[1]),
    .dfi1_wrdata       (dfi_wrdata[1]),
    .dfi1_rddata_valid (dfi_rddata_valid[1]),
    .dfi1_rddata       (dfi_rddata[1]),
    .dfi2_cmd_valid    (dfi_cmd_valid[2]),
    .dfi2_cmd          (dfi_cmd[2]),
    .dfi2_wrdata_en    (dfi_wrdata_en[2]),
    .dfi2_wrdata       (dfi_wrdata[2]),
    .dfi2_rddata_valid (dfi_rddata_valid[2]),
    .dfi2_rddata       (dfi_rddata[2]),
    .dfi3_cmd_valid    (dfi_cmd_valid[3]),
    .dfi3_cmd          (dfi_cmd[3]),
    .dfi3_wrdata_en    (dfi_wrdata_en[3]),
    .dfi3_wrdata       (dfi_wrdata[3]),
    .dfi3_rddata_valid (dfi_rddata_valid[3]),
    .dfi3_rddata       (dfi_rddata[3]),
    .scan_clk          (scan_clk),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  bod_host u_host (
    .core_clk_f       (core_clk_f),
    .core_clk_s       (core_clk_s),
    .freq_req         (freq_req),
    .freq_sel         (freq_sel),
    .freq_ack         (freq_ack),
    .host_a_cmd_valid (host_a_cmd_valid),
    .host_a_cmd       (host_a_cmd),
    .host_a_wr_data   (host_a_wr_data),
    .host_a_rd_valid  (host_a_rd_valid),
    .host_a_rd_data   (host_a_rd_data),
    .host_a_rd_tag    (host_a_rd_tag),
    .host_a_credit    (host_a_credit),
    .host_a_status    (host_a_status),
    .host_b_cmd_valid (host_b_cmd_valid),
    .host_b_cmd       (host_b_cmd),
    .host_b_wr_data   (host_b_wr_data),
    .host_b_rd_valid  (host_b_rd_valid),
    .host_b_rd_data   (host_b_rd_data),
    .host_b_rd_tag    (host_b_rd_tag),
    .host_b_credit    (host_b_credit),
    .host_b_status    (host_b_status)
  );

  for (genvar n = 0; n < RANKS; n++) begin : g_device
    bod_device #(.RANK(n)) u_device (
      .lane_clk_f       (lane_clk_f[n]),
      .lane_clk_s       (lane_clk_s[n]),
      .dfi_cmd_valid    (dfi_cmd_valid[n]),
      .dfi_cmd          (dfi_cmd[n]),
      .dfi_wrdata_en    (dfi_wrdata_en[n]),
      .dfi_wrdata       (dfi_wrdata[n]),
      .dfi_rddata_valid (dfi_rddata_valid[n]),
      .dfi_rddata       (dfi_rddata[n])
    );
  end

  // Write data beats at the DFI pins
  // Every WRITE and COMPUTE at the pins must get all its beats, also through a core reset, whose halt still lets an
  // issued burst finish. A lane reset may cut a burst, so it clears the check.
  localparam int WRITE_LATENCY = 2;

  typedef struct {
    logic [31:0] command;
    int issue;
    int beats;
    int seen;
    bit in_reset;
  } burst_t;

  int unsigned bursts_in_core_reset = 0;

  for (genvar n = 0; n < RANKS; n++) begin : g_write_beats
    logic beat_clock;
    bit beat_mode = 0;
    int cycle = 0;
    burst_t bursts [$];

    assign beat_clock = beat_mode ? lane_clk_s[n] : lane_clk_f[n];

    always @(negedge beat_clock) begin
      burst_t kept [$];
      bit due;
      kept.delete();
      cycle++;
      if (!checks_enabled || !lane_rst_n[n] || run_over) begin
        bursts.delete();
      end else begin
        due = 0;
        foreach (bursts[i]) begin
          if (cycle >= bursts[i].issue + WRITE_LATENCY) begin
            due = 1;
            if (dfi_wrdata_en[n]) begin
              bursts[i].seen++;
            end
            if (!core_rst_n && !bursts[i].in_reset) begin
              bursts[i].in_reset = 1;
              bursts_in_core_reset++;
            end
          end
          if (cycle == bursts[i].issue + WRITE_LATENCY + bursts[i].beats - 1) begin
            if (bursts[i].seen != bursts[i].beats) begin
              fail($sformatf("%s: %s %08h from lane cycle %0d got %0d of its %0d write data beats%s",
                             rank_name(n), (bursts[i].beats == 1) ? "WRITE" : "COMPUTE", bursts[i].command,
                             bursts[i].issue, bursts[i].seen, bursts[i].beats,
                             bursts[i].in_reset ? " in a core reset" : ""));
            end
          end else begin
            kept.push_back(bursts[i]);
          end
        end
        bursts = kept;
        if (dfi_wrdata_en[n] && !due) begin
          fail($sformatf("%s: write data enable in lane cycle %0d with no beat due", rank_name(n), cycle));
        end
        if (dfi_cmd_valid[n] && command_opcode(dfi_cmd[n]) inside {OP_WRITE, OP_COMPUTE}) begin
          bursts.push_back('{command: dfi_cmd[n], issue: cycle,
                             beats: (command_opcode(dfi_cmd[n]) == OP_WRITE) ? 1 : BEATS, seen: 0, in_reset: 0});
        end
      end
      beat_mode = lane_mode_s;
    end
  end

  // Clock generation
  // Lanes get small phase offsets of their own, so that no two domains share edges.
  localparam real LANE_PHASE_F [RANKS] = '{0.137, 0.311, 0.423, 0.589};
  localparam real LANE_PHASE_S [RANKS] = '{0.071, 0.223, 0.367, 0.512};
  localparam real CORE_PHASE_S = 0.043;
  localparam real SLOW_RATIO = 1.25;
  localparam real SCAN_RATIO = 10.0;

  initial begin
    wait (clocks_ready);
    forever begin
      #(period_ns / 2.0);
      core_clk_f = ~core_clk_f;
    end
  end

  initial begin
    wait (clocks_ready);
    #(CORE_PHASE_S * period_ns);
    forever begin
      #(SLOW_RATIO * period_ns / 2.0);
      core_clk_s = ~core_clk_s;
    end
  end

  for (genvar n = 0; n < RANKS; n++) begin : g_lane_clock
    initial begin
      wait (clocks_ready);
      #(LANE_PHASE_F[n] * period_ns);
      forever begin
        #(period_ns / 2.0);
        lane_clk_f[n] = ~lane_clk_f[n];
      end
    end

    initial begin
      wait (clocks_ready);
      #(LANE_PHASE_S[n] * period_ns);
      forever begin
        #(SLOW_RATIO * period_ns / 2.0);
        lane_clk_s[n] = ~lane_clk_s[n];
      end
    end
  end

  initial begin
    wait (clocks_ready);
    forever begin
      #(SCAN_RATIO * period_ns / 2.0);
      if (scan_toggle) begin
        scan_clk = ~scan_clk;
      end else begin
        scan_clk = 1'b0;
      end
    end
  end

  // Run control
  int job_groups [$];
  logic [19:0] address_pool [RANKS][$];
  int next_bank_group = 0;
  real min_reset_ns;
  real watchdog_ns = 60000.0;
  bit announce_resets = 1;

  task automatic core_wait(int cycles);
    repeat (cycles) begin
      @(core_cycle);
    end
  endtask

  task automatic finish_run();
    int unsigned commands;
    int unsigned dfi;
    if (run_over) begin
      return;
    end
    commands = 0;
    dfi = 0;
    for (int r = 0; r < RANKS; r++) begin
      commands += commands_sent[r];
      dfi += dfi_commands[r];
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("SUMMARY test=%s core_cycles=%0d commands=%0d dfi_commands=%0d reads=%0d readbacks=%0d errors=%0d",
             test_name, core_cycle, commands, dfi, reads_checked, readbacks_checked, error_count);
    run_over = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  initial begin
    wait (clocks_ready);
    #(watchdog_ns * period_ns);
    fatal($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns * period_ns));
  end

  function automatic bit all_ready();
    for (int r = 0; r < RANKS; r++) begin
      if (rank_state[r] != RANK_READY) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_ready(string label, int limit);
    int waited;
    waited = 0;
    while (!all_ready()) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("%s: busy did not fall within %0d core cycles: %s", label, limit, bench::outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_busy(string label, int rank, int limit);
    int waited;
    waited = 0;
    while (rank_state[rank] != RANK_BUSY) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("%s: busy of %s did not rise within %0d core cycles", label, rank_name(rank), limit));
        return;
      end
    end
  endtask

  task automatic wait_queues_empty(string label, int limit);
    int waited;
    bit empty;
    waited = 0;
    empty = 0;
    while (!empty) begin
      empty = 1;
      for (int r = 0; r < RANKS; r++) begin
        if (send_queue[r].size() != 0) begin
          empty = 0;
        end
      end
      if (!empty) begin
        core_wait(1);
        waited++;
        if (waited > limit) begin
          fatal($sformatf("%s: commands not sent within %0d core cycles: %s", label, limit, bench::outstanding()));
          return;
        end
      end
    end
  endtask

  // Status of both subchannels against the model
  function automatic void check_status(string label);
    logic [9:0] mask;
    logic [9:0] expected;
    for (int x = 0; x < 2; x++) begin
      mask = discard_unknown ? 10'h2fc : 10'h3fc;
      expected = bench::status_expected(x);
      if ((status_seen[x] & mask) != (expected & mask)) begin
        fail($sformatf("%s: subchannel %s status %b, expected %b", label, (x == 0) ? "A" : "B", status_seen[x],
                       expected));
      end
    end
    possible_corrected = expect_corrected;
    possible_uncorrectable = expect_uncorrectable;
    possible_unexpected = expect_unexpected;
    possible_discard = expect_discard;
    possible_mismatch = expect_mismatch;
  endfunction

  // Wait until everything sent has come back, then compare the status
  task automatic drain(string label, int limit);
    int waited;
    waited = 0;
    while (!bench::traffic_done() || freq_state != FREQ_IDLE) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("%s: traffic did not finish within %0d core cycles: %s", label, limit, bench::outstanding()));
        return;
      end
    end
    core_wait(64);
    if (!bench::traffic_done()) begin
      fail($sformatf("%s: activity after the drain: %s", label, bench::outstanding()));
    end
    bench::drop_lost_readbacks();
    check_status(label);
    info($sformatf("%s: drained at core cycle %0d", label, core_cycle));
  endtask

  // Resets
  function automatic void update_reset_held();
    for (int r = 0; r < RANKS; r++) begin
      reset_held[r] = core_reset_held || !lane_rst_n[r];
    end
  endfunction

  task automatic pulse_lane_reset(int rank, real length_ns);
    if (announce_resets) begin
      info($sformatf("lane reset of %s at %0.3f ns, core cycle %0d, for %0.2f ns", rank_name(rank), $realtime,
                     core_cycle, length_ns));
    end
    lane_rst_n[rank] = 1'b0;
    bench::reset_begin(rank, 1);
    update_reset_held();
    #(length_ns);
    lane_rst_n[rank] = 1'b1;
    update_reset_held();
  endtask

  task automatic pulse_core_reset(real length_ns);
    if (announce_resets) begin
      info($sformatf("core reset at %0.3f ns, core cycle %0d, for %0.2f ns, freq_sel %b", $realtime, core_cycle,
                     length_ns, freq_select));
    end
    core_rst_n = 1'b0;
    core_reset_held = 1;
    core_fall_cycle = core_cycle;
    for (int r = 0; r < RANKS; r++) begin
      bench::reset_begin(r, 0);
    end
    update_reset_held();
    #(length_ns);
    core_rst_n = 1'b1;
    core_reset_held = 0;
    update_reset_held();
    core_release_time = $realtime;
    for (int r = 0; r < RANKS; r++) begin
      core_release_open[r] = 1;
    end

    // The core domain is back on the set point that freq_sel names before its logic leaves reset
    core_mode_s = freq_select;
    lane_mode_s = freq_select;
  endtask

  task automatic start_up(string label);
    core_rst_n = 1'b0;
    core_reset_held = 1;
    for (int r = 0; r < RANKS; r++) begin
      lane_rst_n[r] = 1'b0;
      rank_state[r] = RANK_RESET;
      reset_time[r] = $realtime;
      reset_cycle[r] = core_cycle;
      bench::config_defaults(r);
      for (int g = 0; g < BANK_GROUPS; g++) begin
        bank_credit[r][g] = 0;
      end
    end
    update_reset_held();
    bod_model::accumulator_forget();
    bod_model::status_clear();
    model_discarding = 1;
    discard_unknown = 1;
    possible_discard = 1;
    fork
      begin
        core_wait(24);
        checks_enabled = 1;
      end
    join_none
    #(min_reset_ns);
    core_rst_n = 1'b1;
    core_reset_held = 0;
    for (int r = 0; r < RANKS; r++) begin
      lane_rst_n[r] = 1'b1;
    end
    update_reset_held();
    wait_ready(label, 1500);
    core_wait(32);

    // Operand depth from the initial credits
    operand_depth = bank_credit[0][0];
    if (operand_depth < MIN_OPERAND_DEPTH || operand_depth > MAX_OPERAND_DEPTH) begin
      fatal($sformatf("%s: %0d initial credits for bank group 0, outside the depths 2 to 4", label, operand_depth));
      return;
    end
    for (int r = 0; r < RANKS; r++) begin
      if (write_credit[r] != WRITE_CREDITS) begin
        fail($sformatf("%s: %s returned %0d initial write FIFO credits", label, rank_name(r), write_credit[r]));
      end
      for (int g = 0; g < BANK_GROUPS; g++) begin
        if (bank_credit[r][g] != operand_depth) begin
          fail($sformatf("%s: %s returned %0d initial credits for bank group %0d, bank group 0 of rank 0 %0d",
                         label, rank_name(r), bank_credit[r][g], g, operand_depth));
        end
      end
    end
    info($sformatf("%s: out of reset at core cycle %0d, operand depth %0d", label, core_cycle, operand_depth));
  endtask

  // Stream helpers
  function automatic void set_latency(int latency);
    for (int r = 0; r < RANKS; r++) begin
      return_latency[r] = latency;
    end
  endfunction

  function automatic int bank_group_next();
    int value;
    value = next_bank_group;
    next_bank_group = (next_bank_group + 1) % BANK_GROUPS;
    return value;
  endfunction

  function automatic void choose_groups(int count);
    bit used [GROUPS];
    int group;
    for (int g = 0; g < GROUPS; g++) begin
      used[g] = 0;
    end
    job_groups.delete();
    while (job_groups.size() < count) begin
      group = bench::random_below(GROUPS);
      if (!used[group]) begin
        used[group] = 1;
        job_groups.push_back(group);
      end
    end
  endfunction

  function automatic int any_job_group();
    return job_groups[bench::random_below(job_groups.size())];
  endfunction

  function automatic void clear_job_groups();
    foreach (job_groups[i]) begin
      bench::ordered_marker(OP_CLEAR, job_groups[i]);
    end
  endfunction

  function automatic void readback_job_groups();
    foreach (job_groups[i]) begin
      bench::ordered_marker(OP_READBACK, job_groups[i]);
    end
  endfunction

  function automatic void compute_job(int bursts);
    for (int i = 0; i < bursts; i++) begin
      bench::plain_compute(bank_group_next(), any_job_group());
    end
  endfunction

  function automatic void resync();
    bench::ordered_marker(OP_RESYNC, bench::random_below(GROUPS));
  endfunction

  function automatic void load_maps(int rank, lane_map_t forward);
    bench::config_command(rank, OP_MAP_WR, bod_model::map_pack(forward));
    bench::config_command(rank, OP_MAP_RD, bod_model::map_pack(bod_model::map_invert(forward)));
  endfunction

  function automatic void load_random_maps();
    for (int r = 0; r < RANKS; r++) begin
      load_maps(r, bench::random_permutation_map());
    end
  endfunction

  function automatic void load_spacing(int f_long, int f_short, int s_long, int s_short);
    spacing_t value;
    value.f_ccd_l = 6'(f_long);
    value.f_ccd_s = 6'(f_short);
    value.s_ccd_l = 6'(s_long);
    value.s_ccd_s = 6'(s_short);
    for (int r = 0; r < RANKS; r++) begin
      bench::config_command(r, OP_SPACING, bod_model::spacing_pack(value));
    end
  endfunction

  // Normal traffic on a small set of addresses, so that reads find earlier writes
  function automatic logic [19:0] pick_address(int rank);
    logic [19:0] key;
    if (address_pool[rank].size() < 24 || bench::random_below(100) < 10) begin
      key = 20'(bench::random32());
      address_pool[rank].push_back(key);
    end else begin
      key = address_pool[rank][bench::random_below(address_pool[rank].size())];
    end
    return key;
  endfunction

  function automatic void normal_random(int rank, int write_percent);
    logic [19:0] key;
    key = pick_address(rank);
    if (bench::random_below(100) < write_percent) begin
      bench::write_key(rank, key, bench::random160());
    end else begin
      bench::read_key(rank, key);
    end
  endfunction

  function automatic void read_pool(int rank);
    foreach (address_pool[rank][i]) begin
      bench::read_key(rank, address_pool[rank][i]);
    end
  endfunction

  function automatic void reset_gap_statistics();
    for (int m = 0; m < 2; m++) begin
      gap_same_min[m] = 1000;
      gap_other_min[m] = 1000;
      write_type_count[m] = 0;
    end
  endfunction

  function automatic void report_gaps(string label, int mode);
    info($sformatf("%s: %0d write-type commands in mode %s, smallest gap %0d in one bank group, %0d across",
                   label, write_type_count[mode], (mode == 0) ? "F" : "S", gap_same_min[mode],
                   gap_other_min[mode]));
  endfunction

  // Frequency change, optionally with a read on every rank and a write in the cycle before freq_req, so that
  // reads are still in flight while the block drains
  task automatic change_frequency(string label, bit target, int write_rank);
    logic [19:0] key;
    if (write_rank >= 0) begin
      wait_queues_empty(label, 4000);
      for (int r = 0; r < RANKS; r++) begin
        bench::read_key(r, pick_address(r));
      end
      key = pick_address(write_rank);
      bench::write_key(write_rank, key, bench::random160());
    end
    freq_target = target;
    freq_state = FREQ_ARMED;
    while (freq_state == FREQ_ARMED) begin
      core_wait(1);
    end
    if (write_rank >= 0 && freq_request_cycle != last_send_cycle + 1) begin
      fail($sformatf("%s: the last write left in cycle %0d and freq_req rose in cycle %0d", label,
                     last_send_cycle, freq_request_cycle));
    end
    wait_frequency(label, 6000);
  endtask

  task automatic wait_frequency(string label, int limit);
    int waited;
    waited = 0;
    while (freq_state != FREQ_IDLE) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("%s: frequency change to %s not acknowledged within %0d core cycles", label,
                        freq_target ? "S" : "F", limit));
        return;
      end
    end
    info($sformatf("%s: mode %s, freq_ack %0d core cycles after freq_req", label, freq_target ? "S" : "F",
                   freq_ack_cycle - freq_request_cycle));
  endtask

  // Sustained workload
  task automatic run_workload();
    int latency;
    int first_mark;
    int last_mark;
    int bursts;
    int window;
    real accumulations;
    real occupancy;
    int cycles;
    latency = MAX_RETURN_LATENCY;
    void'($value$plusargs("latency=%d", latency));
    set_latency(latency);
    start_up("workload");
    load_random_maps();
    resync();
    choose_groups(96);
    clear_job_groups();
    bursts = 760;
    window = 520;
    first_mark = -1;
    last_mark = -1;
    for (int i = 0; i < bursts; i++) begin
      if (i == 140) begin
        first_mark = stream_length;
        bench::ordered_marker(OP_READBACK, job_groups[0]);
        measure_start_index = stream_length;
      end
      if (i == 140 + window) begin
        last_mark = stream_length;
        bench::ordered_marker(OP_READBACK, job_groups[0]);
        measure_end_index = stream_length;
      end
      bench::plain_compute(i % BANK_GROUPS, any_job_group());
    end
    readback_job_groups();
    drain("workload", 8000);

    if (!readback_arrival.exists(first_mark) || !readback_arrival.exists(last_mark)) begin
      fail("workload: the readbacks that bound the window did not arrive");
      return;
    end
    cycles = readback_arrival[last_mark] - readback_arrival[first_mark];
    accumulations = 16.0 * real'(window) / real'(cycles);
    info($sformatf("workload: %0d bursts on every rank in %0d core cycles between the two readbacks, RL %0d",
                   window, cycles, latency));
    $display("FIGURE accum_per_cycle %0.3f", accumulations);
    info($sformatf({"workload: rank 0 bursts by lane cycles since the last: 4: %0d, 5: %0d, 6: %0d, 7: %0d, ",
                    "8: %0d, 9: %0d, 10: %0d, 11: %0d, more: %0d"},
                   burst_gap_count[0], burst_gap_count[1], burst_gap_count[2], burst_gap_count[3], burst_gap_count[4],
                   burst_gap_count[5], burst_gap_count[6], burst_gap_count[7], burst_gap_count[8]));
    info($sformatf("workload: rank 0 waited %0d cycles for write FIFO credits and %0d for bank-group credits",
                   wait_write_credit[0], wait_bank_credit[0]));
    for (int r = 0; r < RANKS; r++) begin
      occupancy = real'(measure_data_end[r] - measure_data_start[r]) /
                  real'(measure_lane_end[r] - measure_lane_start[r]);
      $display("FIGURE write_bus_occupancy_p%0d %0.3f", r, occupancy);
    end
  endtask

  // Normal traffic mixed with compute
  task automatic run_mixed();
    set_latency(8);
    start_up("mixed");
    load_random_maps();
    resync();
    choose_groups(48);
    clear_job_groups();

    // Compute on all ranks, normal traffic on A1 alone
    for (int i = 0; i < 200; i++) begin
      bench::plain_compute(bank_group_next(), any_job_group());
      repeat (bench::random_below(3)) begin
        normal_random(1, 50);
      end
    end
    for (int i = 0; i < 8; i++) begin
      bench::ordered_marker(OP_READBACK, job_groups[i]);
    end

    // Normal traffic on every rank at different rates
    for (int i = 0; i < 160; i++) begin
      bench::plain_compute(bank_group_next(), any_job_group());
      normal_random(0, 50);
      if (bench::random_below(100) < 30) begin
        normal_random(2, 70);
      end
      normal_random(3, 40);
      normal_random(3, 40);
    end
    for (int r = 0; r < RANKS; r++) begin
      read_pool(r);
    end
    readback_job_groups();
    drain("mixed", 10000);
  endtask

  // Readback and clear order
  task automatic run_readback();
    int a;
    int b;
    int c;
    set_latency(MIN_RETURN_LATENCY);
    start_up("readback");
    load_random_maps();
    resync();
    choose_groups(12);
    clear_job_groups();

    // Readback and clear right behind compute to the same group
    for (int k = 0; k < 4; k++) begin
      a = job_groups[k];
      bench::plain_compute(bank_group_next(), a);
      bench::ordered_marker(OP_READBACK, a);
      bench::ordered_marker(OP_CLEAR, a);
      bench::ordered_marker(OP_READBACK, a);
      bench::plain_compute(bank_group_next(), a);
      bench::plain_compute(bank_group_next(), a);
      bench::ordered_marker(OP_READBACK, a);
      bench::ordered_marker(OP_CLEAR, a);
      bench::plain_compute(bank_group_next(), a);
    end

    // Updates to one group 1 to 5 accumulations apart
    b = job_groups[8];
    c = job_groups[9];
    for (int k = 0; k < 5; k++) begin
      a = job_groups[4 + k % 4];
      bench::plain_compute(bank_group_next(), a);
      if (k < 4) begin
        for (int m = 0; m < k; m++) begin
          bench::ordered_marker((m % 2 == 0) ? OP_READBACK : OP_CLEAR, (m % 2 == 0) ? b : c);
        end
      end else begin
        bench::plain_compute(bank_group_next(), b);
      end
      bench::plain_compute(bank_group_next(), a);
      bench::ordered_marker(OP_READBACK, a);
    end

    // Groups that share an SRAM pair, one to four slots apart, so that forwarding must compare the whole group
    a = job_groups[10];
    b = a ^ 4;
    c = a ^ 12;
    bench::ordered_marker(OP_CLEAR, b);
    bench::ordered_marker(OP_CLEAR, c);
    for (int k = 0; k < 4; k++) begin
      bench::plain_compute(bank_group_next(), a);
      for (int m = 0; m < k; m++) begin
        bench::ordered_marker(OP_READBACK, (m % 2 == 0) ? b : c);
      end
      bench::plain_compute(bank_group_next(), (k % 2 == 0) ? b : c);
      bench::ordered_marker(OP_READBACK, a);
      bench::ordered_marker(OP_READBACK, b);
      bench::ordered_marker(OP_CLEAR, c);
      bench::ordered_marker(OP_READBACK, a);
    end
    bench::ordered_marker(OP_READBACK, c);
    drain("readback order", 4000);

    // Readbacks while normal reads hold subchannel A rank 0's read slot
    for (int i = 0; i < 32; i++) begin
      a = job_groups[i % 12];
      bench::plain_compute(bank_group_next(), a);
      bench::ordered_marker(OP_READBACK, a);
      normal_random(0, 0);
      normal_random(0, 0);
    end
    for (int i = 0; i < 16; i++) begin
      bench::ordered_marker(OP_READBACK, job_groups[i % 12]);
      normal_random(0, 0);
      normal_random(0, 0);
    end
    for (int i = 0; i < 8; i++) begin
      bench::plain_compute(bank_group_next(), job_groups[i]);
    end
    readback_job_groups();
    drain("readback with reads", 6000);
  endtask

  // Map and spacing changes
  task automatic run_config();
    lane_map_t zero_map;
    set_latency(MAX_RETURN_LATENCY);
    scan_toggle = 1;
    start_up("config");
    resync();
    choose_groups(16);
    clear_job_groups();

    // A map change right behind queued bursts and reads
    for (int r = 0; r < RANKS; r++) begin
      repeat (12) begin
        normal_random(r, 60);
      end
    end
    compute_job(24);
    for (int r = 0; r < RANKS; r++) begin
      read_pool(r);
    end
    load_random_maps();
    for (int r = 0; r < RANKS; r++) begin
      read_pool(r);
    end
    compute_job(24);
    for (int r = 0; r < RANKS; r++) begin
      repeat (8) begin
        normal_random(r, 60);
      end
    end
    readback_job_groups();

    // Spacing changes right behind queued bursts to one bank group
    reset_gap_statistics();
    for (int i = 0; i < 10; i++) begin
      bench::plain_compute(3, any_job_group());
    end
    load_spacing(26, 6, 14, 5);
    for (int i = 0; i < 10; i++) begin
      bench::plain_compute(3, any_job_group());
    end
    for (int i = 0; i < 16; i++) begin
      bench::plain_compute(i % 2, any_job_group());
    end
    load_spacing(20, 4, 14, 5);
    for (int i = 0; i < 10; i++) begin
      bench::plain_compute(6, any_job_group());
    end

    // Reserved opcodes and NOP are popped and their credits returned
    for (int r = 0; r < RANKS; r++) begin
      bench::queue_command(r, {OP_NOP, 28'(bench::random32())}, bench::random160(), NO_INJECTION, -1);
      for (int op = 10; op < 16; op++) begin
        bench::queue_command(r, {4'(op), 28'(bench::random32())}, bench::random160(), NO_INJECTION, -1);
      end
    end
    compute_job(8);
    readback_job_groups();
    drain("config F", 8000);
    report_gaps("config F", 0);

    // Selects of 10 to 15 give zeros
    zero_map = bod_model::map_identity();
    zero_map.nibble[4] = 4'd12;
    bench::config_command(2, OP_MAP_WR, bod_model::map_pack(zero_map));
    bench::config_command(2, OP_MAP_RD, bod_model::map_pack(bod_model::map_identity()));
    address_pool[2].delete();
    for (int i = 0; i < 6; i++) begin
      normal_random(2, 100);
    end
    read_pool(2);
    zero_map = bod_model::map_identity();
    zero_map.nibble[7] = 4'd11;
    bench::config_command(2, OP_MAP_RD, bod_model::map_pack(zero_map));
    read_pool(2);
    load_maps(2, bench::random_permutation_map());
    drain("config zero selects", 3000);

    // Mode S, with a spacing change behind queued bursts
    change_frequency("config", 1, -1);
    reset_gap_statistics();
    for (int i = 0; i < 10; i++) begin
      bench::plain_compute(5, any_job_group());
    end
    for (int i = 0; i < 16; i++) begin
      bench::plain_compute((i % 2 == 0) ? 2 : 6, any_job_group());
    end
    load_spacing(20, 4, 18, 0);
    for (int i = 0; i < 10; i++) begin
      bench::plain_compute(5, any_job_group());
    end
    compute_job(16);
    for (int r = 0; r < RANKS; r++) begin
      for (int i = 0; i < 16; i++) begin
        bench::write_key(r, {3'(i % BANK_GROUPS), 17'(bench::random32())}, bench::random160());
      end
    end
    readback_job_groups();
    drain("config S", 8000);
    report_gaps("config S", 1);
    scan_toggle = 0;
  endtask

  // Error injection
  function automatic injection_t one_injection(logic [39:0] flip);
    injection_t value;
    value.active = 1'b1;
    value.cycle = 2'(bench::random_below(4));
    value.entry = 2'(bench::random_below(4));
    value.flip = flip;
    return value;
  endfunction

  function automatic logic [39:0] two_bits();
    int first;
    int second;
    first = bench::random_below(40);
    second = bench::random_below(39);
    if (second >= first) begin
      second++;
    end
    return (40'd1 << first) | (40'd1 << second);
  endfunction

  function automatic void injected_compute(int rank, logic [39:0] flip);
    injection_t [RANKS-1:0] injection;
    injection = '0;
    injection[rank] = one_injection(flip);
    bench::ordered_compute(bank_group_next(), bench::random_below(4), bench::random_below(64), any_job_group(),
                           bench::random64(), injection, -1, 32'd0);
  endfunction

  task automatic run_ecc();
    logic [7:0] unused_columns [6];
    injection_t [RANKS-1:0] injection;
    unused_columns = '{8'd100, 8'd131, 8'd168, 8'd193, 8'd208, 8'd224};
    set_latency(10);
    start_up("ecc");
    load_random_maps();
    resync();
    choose_groups(16);
    clear_job_groups();

    // Single data-bit errors on A0, every bit
    for (int i = 0; i < 32; i++) begin
      injected_compute(0, 40'd1 << i);
      bench::plain_compute(bank_group_next(), any_job_group());
    end
    readback_job_groups();
    drain("ecc data bit", 4000);
    resync();
    readback_job_groups();
    drain("ecc data bit cleared", 2000);

    // Single check-bit errors on B1, every bit
    for (int j = 0; j < 8; j++) begin
      injected_compute(3, 40'd1 << (32 + j));
      bench::plain_compute(bank_group_next(), any_job_group());
    end
    readback_job_groups();
    drain("ecc check bit", 3000);
    resync();

    // Double errors on A1: the INT32 is zeroed
    for (int k = 0; k < 12; k++) begin
      injected_compute(1, two_bits());
    end
    readback_job_groups();
    drain("ecc double", 3000);
    resync();

    // Three check bits whose syndrome is a weight-three value that no data bit uses, on B0
    foreach (unused_columns[k]) begin
      injected_compute(2, {unused_columns[k], 32'd0});
    end
    readback_job_groups();
    drain("ecc unused syndrome", 3000);
    resync();

    // Corrected and uncorrectable words on every rank in the same bursts
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < RANKS; r++) begin
        injection[r] = one_injection(((r + k) % 2 == 0) ? (40'd1 << bench::random_below(40)) : two_bits());
      end
      bench::ordered_compute(bank_group_next(), 0, 0, any_job_group(), bench::random64(), injection, -1, 32'd0);
    end
    readback_job_groups();
    drain("ecc every rank", 3000);

    // A return with nothing expected on each rank in turn sets that rank's bit alone, and RESYNC clears it
    for (int r = 0; r < RANKS; r++) begin
      spurious_sent = 0;
      spurious_request[r] = 1;
      core_wait(60);
      if (spurious_sent == 0) begin
        fail($sformatf("ecc: the spurious return of %s could not be placed", rank_name(r)));
      end
      for (int x = 0; x < 2; x++) begin
        if (status_seen[x][7:6] !== ((x == r / 2) ? 2'(1 << (r % 2)) : 2'b00)) begin
          fail($sformatf("ecc: unexpected bits of subchannel %s are %b after a return with nothing expected on %s",
                         (x == 0) ? "A" : "B", status_seen[x][7:6], rank_name(r)));
        end
      end
      drain("ecc unexpected", 2000);
      resync();
      readback_job_groups();
      drain("ecc resync", 3000);
    end

    // A return on A1 in the cycle that a readback marker leaves empty; the marker must still be performed
    spurious_sent = 0;
    compute_job(6);
    spurious_behind[1] = stream_length;
    bench::plain_compute(bank_group_next(), job_groups[0]);
    bench::ordered_marker(OP_READBACK, job_groups[0]);
    compute_job(6);
    readback_job_groups();
    drain("ecc return at a marker", 3000);
    if (spurious_sent == 0) begin
      fail("ecc: the return at the marker's slot could not be placed");
    end
    resync();
    readback_job_groups();
    drain("ecc final resync", 3000);
  endtask

  // Tag mismatch and RESYNC
  task automatic mismatch_case(string label, int odd_rank, int kind);
    logic [7:0] seq;
    int group;
    int bank_group;
    clear_job_groups();
    compute_job(30);
    for (int i = 0; i < 4; i++) begin
      bench::ordered_marker(OP_READBACK, job_groups[i]);
    end

    // The odd rank's command differs in one field
    seq = next_seq;
    group = any_job_group();
    bank_group = bank_group_next();
    case (kind)
      0: bench::ordered_compute(bank_group, 1, 2, group, bench::random64(), '0, odd_rank,
                                compute_command(3'(bank_group), 2'd1, 9'(group), 6'd2, seq ^ 8'h40));
      1: bench::ordered_compute(bank_group, 1, 2, group, bench::random64(), '0, odd_rank,
                                compute_command(3'(bank_group), 2'd1, 9'(group ^ 1), 6'd2, seq));
      default: bench::ordered_marker(OP_READBACK, group, odd_rank, marker_command(OP_CLEAR, 9'(group), seq));
    endcase

    // Work behind it is dropped, reads still go through
    compute_job(20);
    readback_job_groups();
    for (int r = 0; r < RANKS; r++) begin
      repeat (6) begin
        normal_random(r, 50);
      end
    end
    drain(label, 4000);

    // RESYNC ends the discard state; the groups keep what they had before the mismatch
    resync();
    readback_job_groups();
    compute_job(24);
    readback_job_groups();
    drain({label, " resync"}, 4000);
  endtask

  task automatic run_mismatch();
    set_latency(6);
    start_up("mismatch");
    load_random_maps();
    resync();
    choose_groups(16);
    mismatch_case("mismatch seq", 2, 0);
    mismatch_case("mismatch group", 1, 1);
    mismatch_case("mismatch kind", 3, 2);
  endtask

  // Frequency change under traffic
  task automatic freq_traffic(int bursts);
    compute_job(bursts);
    for (int r = 0; r < RANKS; r++) begin
      repeat (10) begin
        normal_random(r, 60);
      end
    end
  endtask

  task automatic run_freq();
    set_latency(MAX_RETURN_LATENCY);
    start_up("freq");
    load_random_maps();
    load_spacing(20, 4, 12, 6);
    resync();
    choose_groups(32);
    clear_job_groups();

    // F to S right behind queued work
    reset_gap_statistics();
    freq_traffic(120);
    change_frequency("freq F to S", 1, 0);
    report_gaps("freq before S", 0);
    set_latency(10);
    reset_gap_statistics();
    for (int r = 0; r < RANKS; r++) begin
      read_pool(r);
    end
    readback_job_groups();
    freq_traffic(120);

    // S back to F
    change_frequency("freq S to F", 0, 3);
    report_gaps("freq in S", 1);
    if (gap_other_min[1] < 6) begin
      fail("freq: a gap across bank groups in mode S was below the S spacing");
    end
    set_latency(MAX_RETURN_LATENCY);
    for (int r = 0; r < RANKS; r++) begin
      read_pool(r);
    end
    readback_job_groups();
    freq_traffic(60);
    readback_job_groups();
    for (int r = 0; r < RANKS; r++) begin
      read_pool(r);
    end
    drain("freq", 6000);
  endtask

  // Lane resets
  task automatic lane_reset_case(int rank);
    string label;
    label = $sformatf("reset_lane %0d", rank);
    clear_job_groups();
    compute_job(60);
    for (int i = 0; i < 16; i++) begin
      normal_random(rank, 50);
    end
    readback_job_groups();

    // Reset in mid-traffic with returns in flight
    core_wait(60 + bench::random_below(40));
    busy_probe[rank] = 1;
    release_probe[rank] = 1;
    fork
      pulse_lane_reset(rank, min_reset_ns);
    join_none
    wait_busy(label, rank, 40);

    // The first access waits in the queue, so it leaves in the first cycle with a credit
    resync();
    clear_job_groups();
    compute_job(30);
    for (int i = 0; i < 8; i++) begin
      normal_random(rank, 50);
    end
    readback_job_groups();
    wait_ready(label, 1500);
    if (status_seen[0][8] !== 1'b1 || status_seen[0][9] !== 1'b0) begin
      fail($sformatf("%s: discard %b and mismatch %b when busy fell, expected 1 and 0", label, status_seen[0][8],
                     status_seen[0][9]));
    end
    if (busy_probe[rank] || release_probe[rank]) begin
      fail($sformatf("%s: the transfers to the busy rank could not be placed", label));
    end
    drain(label, 5000);
    info($sformatf("%s: first credit %0d and first command %0d core cycles after busy fell", label,
                   first_credit_cycle[rank] - busy_fall_cycle[rank], first_send_cycle[rank] - busy_fall_cycle[rank]));
  endtask

  task automatic run_reset_lane();
    set_latency(MAX_RETURN_LATENCY);
    start_up("reset_lane");
    load_random_maps();
    resync();
    choose_groups(16);
    for (int rank = 0; rank < RANKS; rank++) begin
      lane_reset_case(rank);
      load_maps(rank, bench::random_permutation_map());
    end

    // A lane reset inside a frequency change
    clear_job_groups();
    compute_job(60);
    readback_job_groups();
    wait_queues_empty("reset_lane freq", 2000);
    freq_target = 1;
    freq_state = FREQ_ARMED;
    while (freq_state == FREQ_ARMED) begin
      core_wait(1);
    end
    core_wait(10);
    fork
      pulse_lane_reset(2, min_reset_ns);
    join_none
    wait_frequency("reset_lane freq", 6000);
    wait_ready("reset_lane freq", 1500);
    load_maps(2, bench::random_permutation_map());
    resync();
    clear_job_groups();
    compute_job(40);
    readback_job_groups();
    drain("reset_lane freq", 5000);

    announce_resets = 0;
    sweep_resets("reset_lane sweep", 1);
  endtask

  // Core resets
  task automatic core_reset_case(string label);
    clear_job_groups();
    compute_job(60);
    for (int r = 0; r < RANKS; r++) begin
      repeat (10) begin
        normal_random(r, 50);
      end
    end
    readback_job_groups();
    core_wait(60 + bench::random_below(40));
    for (int r = 0; r < RANKS; r++) begin
      release_probe[r] = 1;
    end
    fork
      pulse_core_reset(min_reset_ns);
    join_none
    for (int r = 0; r < RANKS; r++) begin
      wait_busy(label, r, 40);
    end
    resync();
    clear_job_groups();
    compute_job(40);
    for (int r = 0; r < RANKS; r++) begin
      repeat (6) begin
        normal_random(r, 50);
      end
      read_pool(r);
    end
    readback_job_groups();
    wait_ready(label, 1500);
    info($sformatf("%s: discard reads %b when busy falls", label, status_seen[0][8]));
    for (int r = 0; r < RANKS; r++) begin
      if (release_probe[r]) begin
        fail($sformatf("%s: no transfer reached %s in the first cycle after the reset", label, rank_name(r)));
      end
    end
    drain(label, 5000);
    info($sformatf("%s: first credit %0d and first command %0d core cycles after busy fell", label,
                   first_credit_cycle[0] - busy_fall_cycle[0], first_send_cycle[0] - busy_fall_cycle[0]));
  endtask

  // After a core reset no bank group has a write behind it, so with ccd_s of 1 the first write to each bank group
  // issues in consecutive lane cycles, however long ccd_l is
  task automatic spacing_after_reset(string label);
    load_spacing(63, 1, 63, 1);
    drain(label, 3000);
    fork
      pulse_core_reset(min_reset_ns);
    join_none
    for (int r = 0; r < RANKS; r++) begin
      wait_busy(label, r, 40);
    end
    for (int r = 0; r < RANKS; r++) begin
      write_cycles[r].delete();
      for (int i = 0; i < BANK_GROUPS; i++) begin
        bench::write_key(r, {3'((i + 3) % BANK_GROUPS), 17'(bench::random32())}, bench::random160());
      end
    end
    record_writes = 1;
    wait_ready(label, 1500);
    drain(label, 3000);
    record_writes = 0;
    for (int r = 0; r < RANKS; r++) begin
      if (write_cycles[r].size() != BANK_GROUPS) begin
        fail($sformatf("%s: %s issued %0d of its %0d writes", label, rank_name(r), write_cycles[r].size(),
                       BANK_GROUPS));
      end
      for (int i = 1; i < write_cycles[r].size(); i++) begin
        if (write_cycles[r][i] != write_cycles[r][i - 1] + 1) begin
          fail($sformatf("%s: %s issued write %0d of the stream %0d lane cycles after the one before", label,
                         rank_name(r), i, write_cycles[r][i] - write_cycles[r][i - 1]));
        end
      end
    end
    load_spacing(20, 4, 12, 6);
    resync();
    drain(label, 3000);
  endtask

  task automatic run_reset_core();
    set_latency(MAX_RETURN_LATENCY);
    start_up("reset_core");
    load_random_maps();
    load_spacing(20, 4, 12, 6);
    resync();
    choose_groups(16);
    core_reset_case("reset_core F");
    spacing_after_reset("reset_core F spacing");

    // Mode S, freq_sel held at S through the reset
    change_frequency("reset_core to S", 1, -1);
    reset_gap_statistics();
    core_reset_case("reset_core S");
    report_gaps("reset_core S", 1);
    spacing_after_reset("reset_core S spacing");

    change_frequency("reset_core to F", 0, -1);
    announce_resets = 0;
    sweep_resets("reset_core sweep", 2);
  endtask

  // A core reset while the block drains for a frequency change, with freq_sel held at the requested set point
  task automatic core_reset_in_change(string label, bit target);
    clear_job_groups();
    compute_job(60);
    for (int r = 0; r < RANKS; r++) begin
      repeat (6) begin
        normal_random(r, 50);
      end
    end
    readback_job_groups();
    wait_queues_empty(label, 2000);
    freq_target = target;
    freq_state = FREQ_ARMED;
    while (freq_state == FREQ_ARMED) begin
      core_wait(1);
    end
    core_wait(10);
    fork
      pulse_core_reset(min_reset_ns);
    join_none
    core_wait(4);
    wait_ready(label, 1500);
    wait_frequency(label, 6000);
    resync();
    clear_job_groups();
    compute_job(40);
    for (int r = 0; r < RANKS; r++) begin
      read_pool(r);
    end
    readback_job_groups();
    drain(label, 5000);
  endtask

  task automatic run_reset_core_freq();
    set_latency(MAX_RETURN_LATENCY);
    start_up("reset_core_freq");
    load_random_maps();
    load_spacing(20, 4, 12, 6);
    resync();
    choose_groups(16);
    core_reset_in_change("reset_core_freq to S", 1);
    core_reset_in_change("reset_core_freq to F", 0);
  endtask

  // Resets together and overlapping
  task automatic recover_and_check(string label);
    wait_ready(label, 1500);
    resync();
    choose_groups(3);
    clear_job_groups();
    compute_job(6);
    readback_job_groups();
    for (int r = 0; r < RANKS; r++) begin
      read_pool(r);
    end
    drain(label, 3000);
  endtask

  task automatic all_resets(real length_ns);
    fork
      pulse_core_reset(length_ns);
      pulse_lane_reset(0, length_ns);
      pulse_lane_reset(1, length_ns);
      pulse_lane_reset(2, length_ns);
      pulse_lane_reset(3, length_ns);
    join
  endtask

  task automatic random_resets();
    real start [5];
    real length [5];
    bit used [5];
    bit any;
    any = 0;
    for (int i = 0; i < 5; i++) begin
      used[i] = bench::random_below(100) < 60;
      any |= used[i];
      start[i] = real'(bench::random_below(60)) * period_ns + 0.001 * real'(bench::random_below(1000));
      length[i] = min_reset_ns + real'(bench::random_below(40)) * period_ns;
    end
    if (!any) begin
      used[bench::random_below(5)] = 1;
    end
    fork
      begin
        if (used[4]) begin
          #(start[4]);
          pulse_core_reset(length[4]);
        end
      end
      begin
        if (used[0]) begin
          #(start[0]);
          pulse_lane_reset(0, length[0]);
        end
      end
      begin
        if (used[1]) begin
          #(start[1]);
          pulse_lane_reset(1, length[1]);
        end
      end
      begin
        if (used[2]) begin
          #(start[2]);
          pulse_lane_reset(2, length[2]);
        end
      end
      begin
        if (used[3]) begin
          #(start[3]);
          pulse_lane_reset(3, length[3]);
        end
      end
    join
  endtask

  // One reset of the chosen kind: every reset together, the rank's lane reset alone, or the core reset alone
  task automatic apply_reset(int kind, int rank);
    case (kind)
      0: all_resets(min_reset_ns);
      1: pulse_lane_reset(rank, min_reset_ns);
      default: pulse_core_reset(min_reset_ns);
    endcase
  endtask

  // The reset's start swept over consecutive core cycles around a transfer between clocks
  task automatic sweep_resets(string label, int kind);
    logic [19:0] key;
    int rank;
    int unsigned returns;
    set_latency(MAX_RETURN_LATENCY);

    // A command write crossing into the lane domain
    for (int k = -1; k < 9; k++) begin
      rank = (k + 1) % RANKS;
      key = pick_address(rank);
      bench::write_key(rank, key, bench::random160());
      core_wait(k + 1);
      apply_reset(kind, rank);
      recover_and_check($sformatf("%s write %0d", label, k));
    end

    // A read return, behind a compute burst, crossing into the core domain
    for (int k = 0; k < 12; k++) begin
      rank = k % RANKS;
      key = pick_address(rank);
      bench::plain_compute(bank_group_next(), bench::random_below(GROUPS));
      bench::read_key(rank, key);
      returns = read_returns[rank];
      while (read_returns[rank] == returns) begin
        core_wait(1);
      end
      core_wait(k);
      apply_reset(kind, rank);
      recover_and_check($sformatf("%s return %0d", label, k));
    end
  endtask

  task automatic traffic_for_reset();
    choose_groups(8);
    clear_job_groups();
    compute_job(40);
    for (int r = 0; r < RANKS; r++) begin
      repeat (8) begin
        normal_random(r, 50);
      end
    end
    readback_job_groups();
  endtask

  task automatic run_reset_all();
    set_latency(MAX_RETURN_LATENCY);
    announce_resets = 0;
    start_up("reset_all");
    resync();
    drain("reset_all start", 2000);

    // All resets together at random points of traffic
    for (int e = 0; e < 3; e++) begin
      set_latency(MIN_RETURN_LATENCY + bench::random_below(MAX_RETURN_LATENCY - MIN_RETURN_LATENCY + 1));
      traffic_for_reset();
      core_wait(20 + bench::random_below(150));
      all_resets(min_reset_ns);
      recover_and_check($sformatf("reset_all together %0d", e));
    end

    // Random overlaps
    for (int e = 0; e < 4; e++) begin
      traffic_for_reset();
      core_wait(20 + bench::random_below(150));
      random_resets();
      recover_and_check($sformatf("reset_all overlap %0d", e));
    end

    sweep_resets("reset_all", 0);
  endtask

  // Lane reset of rank 3 around a frequency change
  // Six bursts to one bank group at ccd_l = 63 keep the RESYNC behind them queued in the partition for some 300
  // lane cycles.
  function automatic void held_resync_job(int group);
    bench::ordered_marker(OP_CLEAR, group);
    repeat (6) begin
      bench::plain_compute(0, group);
    end
    bench::ordered_marker(OP_RESYNC, group);
    bench::ordered_marker(OP_CLEAR, group);
    bench::plain_compute(1, group);
    bench::ordered_marker(OP_READBACK, group);
  endfunction

  task automatic request_frequency(string label, bit target);
    int waited;
    freq_target = target;
    freq_state = FREQ_ARMED;
    waited = 0;
    while (freq_state == FREQ_ARMED) begin
      core_wait(1);
      waited++;
      if (waited > 2000) begin
        fatal($sformatf("%s: freq_req not raised within 2000 core cycles: %s", label, bench::outstanding()));
        return;
      end
    end
  endtask

  // A change that hangs is failed and then ended by a core reset, which the block must still answer with freq_ack,
  // so that the rest of the run goes on.
  task automatic wait_change_or_reset(string label, int limit);
    int waited;
    waited = 0;
    while (freq_state != FREQ_IDLE && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (freq_state == FREQ_IDLE) begin
      info($sformatf("%s: mode %s, freq_ack %0d core cycles after freq_req", label, freq_target ? "S" : "F",
                     freq_ack_cycle - freq_request_cycle));
      return;
    end
    fail($sformatf("%s: freq_ack not raised within %0d core cycles of freq_req: %s", label, limit,
                   bench::outstanding()));
    pulse_core_reset(min_reset_ns);
    wait_ready(label, 1500);
    wait_frequency(label, 6000);
  endtask

  task automatic wait_initial_credits(string label, int rank, int limit);
    int waited;
    waited = 0;
    while (!bench::credits_full(rank)) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("%s: %s did not return its initial credits within %0d core cycles of busy falling: %s",
                        label, rank_name(rank), limit, bench::outstanding()));
        return;
      end
    end
  endtask

  task automatic run_reset_lane_freq();
    int group;
    set_latency(8);
    start_up("reset_lane_freq");
    load_spacing(63, 4, 63, 4);
    resync();
    drain("reset_lane_freq setup", 2000);
    choose_groups(1);
    group = job_groups[0];

    // Reset 20 ns into the drain, with the RESYNC still queued
    held_resync_job(group);
    request_frequency("reset_lane_freq in change", 1);
    core_wait(20);
    fork
      pulse_lane_reset(3, min_reset_ns);
    join_none
    wait_change_or_reset("reset_lane_freq in change", 4000);
    if (busy_fall_cycle[3] < reset_cycle[3] || busy_fall_cycle[3] > freq_ack_cycle) begin
      fail($sformatf("reset_lane_freq in change: freq_ack rose in core cycle %0d, before the flush of %s ended",
                     freq_ack_cycle, rank_name(3)));
    end
    wait_ready("reset_lane_freq in change", 1500);
    resync();
    held_resync_job(group);
    drain("reset_lane_freq in change", 4000);

    // Reset in the job, and the change requested before the recovery's RESYNC
    held_resync_job(group);
    wait_queues_empty("reset_lane_freq before change", 2000);
    core_wait(20);
    fork
      pulse_lane_reset(3, min_reset_ns);
    join_none
    wait_busy("reset_lane_freq before change", 3, 40);
    wait_ready("reset_lane_freq before change", 1500);
    wait_initial_credits("reset_lane_freq before change", 3, 100);
    request_frequency("reset_lane_freq before change", 0);
    wait_change_or_reset("reset_lane_freq before change", 4000);
    wait_ready("reset_lane_freq before change", 1500);
    resync();
    held_resync_job(group);
    drain("reset_lane_freq before change", 4000);
  endtask

  // Core resets across a stream of bursts, each at another phase of the core and lane clocks
  task automatic run_reset_core_write();
    string label;
    set_latency(8);
    start_up("reset_core_write");
    bursts_in_core_reset = 0;
    load_random_maps();
    resync();
    choose_groups(16);
    drain("reset_core_write setup", 2000);
    for (int k = 0; k < 4; k++) begin
      label = $sformatf("reset_core_write %0d", k);
      clear_job_groups();
      compute_job(200);
      core_wait(80 + 3 * k);
      @(posedge core_clk_f);
      #((0.1 + 0.2 * real'(k)) * period_ns);
      fork
        pulse_core_reset(min_reset_ns);
      join_none
      for (int r = 0; r < RANKS; r++) begin
        wait_busy(label, r, 40);
      end
      wait_ready(label, 1500);
      resync();
      clear_job_groups();
      compute_job(24);
      readback_job_groups();
      drain(label, 4000);
    end
    info($sformatf("reset_core_write: %0d bursts had write data beats due while core_rst_n was low",
                   bursts_in_core_reset));
    if (bursts_in_core_reset == 0) begin
      fail("reset_core_write: no burst had write data beats due while core_rst_n was low");
    end
  endtask

  // Commands sampled at the first three core edges after core_rst_n falls
  // Each rank gets another kind in each round, so that every kind meets every edge on every rank.
  function automatic void arm_fall_probe(int rank, int kind, int unsigned edge_index);
    lane_map_t blank;
    spacing_t narrow;
    blank = bod_model::map_identity();
    for (int p = 0; p < DEVICES; p++) begin
      blank.nibble[p] = 4'd15;
    end
    narrow.f_ccd_l = 6'd1;
    narrow.f_ccd_s = 6'd1;
    narrow.s_ccd_l = 6'd1;
    narrow.s_ccd_s = 6'd1;
    case (kind)
      0: begin
        fall_probe_command[rank] = {OP_MAP_WR, 28'd0};
        fall_probe_data[rank] = bod_model::map_pack(blank);
      end
      1: begin
        fall_probe_command[rank] = {OP_MAP_RD, 28'd0};
        fall_probe_data[rank] = bod_model::map_pack(blank);
      end
      2: begin
        fall_probe_command[rank] = {OP_SPACING, 28'd0};
        fall_probe_data[rank] = bod_model::spacing_pack(narrow);
      end
      default: begin
        fall_probe_command[rank] = normal_command(OP_WRITE, 3'd5, 2'd2, 15'h2a5a, 8'd0);
        fall_probe_data[rank] = bench::random160();
      end
    endcase
    fall_probe_edge[rank] = edge_index;
    fall_probe[rank] = 1;
  endfunction

  // Writes to one bank group back to back and then across the bank groups, read back, so that a changed map or
  // spacing shows at the DFI
  function automatic void settings_traffic(int rank);
    logic [19:0] keys [$];
    for (int i = 0; i < 12; i++) begin
      keys.push_back({3'((i < 6) ? 3 : i % BANK_GROUPS), 17'(bench::random32())});
      bench::write_key(rank, keys[i], bench::random160());
    end
    foreach (keys[i]) begin
      bench::read_key(rank, keys[i]);
    end
  endfunction

  task automatic run_reset_core_sample();
    string kind_name [4];
    string label;
    int unsigned sent;
    kind_name = '{"MAP_WR", "MAP_RD", "SPACING", "WRITE"};
    set_latency(8);
    start_up("reset_core_sample");
    load_random_maps();
    load_spacing(24, 6, 18, 5);
    for (int r = 0; r < RANKS; r++) begin
      settings_traffic(r);
    end
    drain("reset_core_sample setup", 3000);
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      for (int round = 0; round < 4; round++) begin
        label = $sformatf("reset_core_sample edge %0d round %0d", edge_index, round);

        // Settings sent again, so that a case that failed leaves the next one clean
        for (int r = 0; r < RANKS; r++) begin
          bench::config_command(r, OP_MAP_WR, bod_model::map_pack(write_map[r]));
          bench::config_command(r, OP_MAP_RD, bod_model::map_pack(read_map[r]));
          bench::config_command(r, OP_SPACING, bod_model::spacing_pack(spacing[r]));
        end
        drain({label, " settings"}, 2000);

        info($sformatf("%s: %s, %s, %s and %s to ranks 0 to 3, sampled at core edge %0d after core_rst_n falls",
                       label, kind_name[round], kind_name[(round + 1) % 4], kind_name[(round + 2) % 4],
                       kind_name[(round + 3) % 4], edge_index));
        for (int r = 0; r < RANKS; r++) begin
          arm_fall_probe(r, (round + r) % 4, edge_index);
        end
        sent = probes_sent;

        // core_rst_n falls a quarter cycle after a core edge, ahead of the host's falling edge
        @(posedge core_clk_f);
        #(0.25 * period_ns);
        fork
          pulse_core_reset(min_reset_ns);
        join_none
        for (int r = 0; r < RANKS; r++) begin
          wait_busy(label, r, 40);
        end
        if (probes_sent - sent != RANKS) begin
          fail($sformatf("%s: %0d of the %0d commands were put on the host port", label, probes_sent - sent, RANKS));
        end
        wait_ready(label, 1500);
        for (int r = 0; r < RANKS; r++) begin
          settings_traffic(r);
        end
        drain(label, 3000);
      end
    end
  endtask

  // Streaming writes and reads
  task automatic run_stream();
    int unsigned reads_start;
    int unsigned reads_end;
    int unsigned sent_start;
    int unsigned sent_end;
    int unsigned cycle_start;
    int unsigned cycle_end;
    int unsigned data_start [2];
    real bits;
    logic [19:0] key;
    int group;
    set_latency(MAX_RETURN_LATENCY);
    start_up("stream");
    resync();
    load_spacing(8, 0, 8, 0);
    drain("stream setup", 2000);

    // Subchannel A streams normal writes through every bank group while B streams reads
    for (int i = 0; i < 1400; i++) begin
      for (int r = 0; r < 2; r++) begin
        key = {3'(i % BANK_GROUPS), 17'(bench::random32())};
        if (i % 50 == 0) begin
          address_pool[r].push_back(key);
        end
        bench::write_key(r, key, bench::random160());
      end
    end
    for (int i = 0; i < 900; i++) begin
      for (int r = 2; r < RANKS; r++) begin
        bench::read_key(r, pick_address(r));
      end
    end
    core_wait(200);
    sent_start = commands_sent[0] + commands_sent[1];
    data_start[0] = write_data_cycles[0];
    data_start[1] = write_data_cycles[1];
    reads_start = reads_checked;
    cycle_start = core_cycle;
    core_wait(1000);
    sent_end = commands_sent[0] + commands_sent[1];
    reads_end = reads_checked;
    cycle_end = core_cycle;
    info($sformatf("stream: subchannel B returned %0.2f reads per core cycle", real'(reads_end - reads_start) /
                   real'(cycle_end - cycle_start)));
    bits = 160.0 * real'(sent_end - sent_start) / real'(cycle_end - cycle_start);
    $display("FIGURE stream_bits_per_cycle %0.1f", bits);
    for (int r = 0; r < 2; r++) begin
      info($sformatf("stream: %s write data bus busy in %0d of %0d cycles", rank_name(r),
                     write_data_cycles[r] - data_start[r], cycle_end - cycle_start));
    end
    if (bits < 318.4) begin
      fail($sformatf("stream: subchannel A moved %0.1f bits per core cycle, the specification states 320", bits));
    end
    for (int r = 0; r < 2; r++) begin
      read_pool(r);
    end
    drain("stream writes", 6000);

    // Rank 0 alone gets two bursts and a read, and the read must return
    choose_groups(2);
    clear_job_groups();
    drain("stream clear", 2000);
    for (int r = 1; r < RANKS; r++) begin
      rank_hold[r] = 1;
    end
    bench::plain_compute(0, job_groups[0]);
    bench::plain_compute(1, job_groups[1]);
    key = pick_address(0);
    bench::read_key(0, key);
    group = 0;
    while (read_expect[0].size() != 0 || send_queue[0].size() != 0) begin
      core_wait(1);
      group++;
      if (group > 600) begin
        fail("stream: the read of rank 0 did not return while its partial sums waited for the other ranks");
        break;
      end
    end
    info($sformatf("stream: the read of rank 0 returned %0d core cycles after the bursts were queued", group));
    for (int r = 1; r < RANKS; r++) begin
      rank_hold[r] = 0;
    end
    readback_job_groups();
    drain("stream read", 3000);
  endtask

  initial begin
    logic [63:0] seed;
    logic [63:0] test_seed;
    string tests [$];
    int start;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    min_reset_ns = 64.0 * SLOW_RATIO * period_ns + 0.01;
    for (int r = 0; r < RANKS; r++) begin
      bench::config_defaults(r);
    end
    clocks_ready = 1;
    info($sformatf("test %s, period %0.3f ns, minimum reset %0.2f ns", test_name, period_ns, min_reset_ns));

    // Tests joined by commas run one after another, each from its own start-up and seeded by its own name. A test
    // starts in the mode that the one before it ended in.
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (tests[t]) begin
      test_seed = seed;
      for (int i = 0; i < tests[t].len(); i++) begin
        test_seed = test_seed * 64'd31 + 64'(tests[t].getc(i));
      end
      bench::random_seed(test_seed);
      case (tests[t])
        "workload": run_workload();
        "mixed": run_mixed();
        "readback": run_readback();
        "config": run_config();
        "ecc": run_ecc();
        "mismatch": run_mismatch();
        "freq": run_freq();
        "reset_lane": run_reset_lane();
        "reset_core": run_reset_core();
        "reset_core_freq": run_reset_core_freq();
        "reset_all": run_reset_all();
        "stream": run_stream();
        "reset_lane_freq": run_reset_lane_freq();
        "reset_core_write": run_reset_core_write();
        "reset_core_sample": run_reset_core_sample();
        default: fail($sformatf("unknown test '%s'", tests[t]));
      endcase
    end
    finish_run();
  end

endmodule
