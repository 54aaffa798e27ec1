// Bench state shared by the host model, the device models and the runs
`timescale 1ns/1ps

package bod_tb_pkg;
  import bod_ref_pkg::*;

  // Run settings
  real period_ns = 1.0;
  string test_name = "none";
  int unsigned error_count = 0;
  int unsigned error_limit = 25;
  bit run_over = 0;

  // Time base
  int unsigned core_cycle = 0;
  bit core_mode_s = 0;
  bit lane_mode_s = 0;
  bit checks_enabled = 0;
  int return_latency [RANKS] = '{12, 12, 12, 12};

  // Messages
  function automatic string stamp();
    return $sformatf("%0.3f ns (core cycle %0d)", $realtime, core_cycle);
  endfunction

  function automatic void fail(string message);
    if (run_over) begin
      return;
    end
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %s: %s", stamp(), message);
    end
  endfunction

  function automatic void info(string message);
    if (run_over) begin
      return;
    end
    $display("INFO %s", message);
  endfunction

  // A bench-local generator keeps every run the same whatever seed the simulator is given
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // Host commands waiting for credits, one queue per rank
  typedef struct {
    logic [31:0] command;
    logic [159:0] data;
    injection_t injection;
    int stream_index;
  } host_command_t;

  host_command_t send_queue [RANKS][$];

  // DFI commands expected at each rank, normal and compute-ordered kept apart
  typedef struct {
    logic [31:0] command;
    logic [159:0] data;
    lane_map_t write_map;
    lane_map_t read_map;
    spacing_t spacing;
    injection_t injection;
    int read_id;
    int stream_index;
    bit flushable;
  } dfi_expect_t;

  dfi_expect_t normal_expect [RANKS][$];
  dfi_expect_t compute_expect [RANKS][$];

  // Reads in flight, with the data that the device returned
  typedef struct {
    int id;
    logic [7:0] tag;
    bit may_be_lost;
  } read_expect_t;

  read_expect_t read_expect [RANKS][$];
  logic [159:0] read_data [int];
  int next_read_id = 0;
  logic [7:0] next_tag [RANKS] = '{default: 8'd0};

  // Readbacks in stream order
  localparam int MUST_ARRIVE = 0;
  localparam int MAY_BE_LOST = 1;
  localparam int MUST_BE_LOST = 2;

  typedef struct {
    logic [7:0] seq;
    logic [8:0] group;
    logic [3:0][31:0] value;
    bit known;
    int loss;
    int stream_index;
  } readback_expect_t;

  readback_expect_t readback_expect [$];
  int readback_arrival [int];

  // Compute-ordered stream
  int stream_length = 0;
  logic [7:0] next_seq = 8'd0;
  bit model_discarding = 0;

  // Configuration of each rank as the host has sent it
  lane_map_t write_map [RANKS];
  lane_map_t read_map [RANKS];
  spacing_t spacing [RANKS];
  bit config_reset_pending [RANKS] = '{default: 0};

  // Credits held by the host
  int write_credit [RANKS] = '{default: 0};
  int bank_credit [RANKS][BANK_GROUPS] = '{default: '{default: 0}};
  int operand_depth = 0;

  // Reset state of each rank as the host sees it
  localparam int RANK_READY = 0;
  localparam int RANK_RESET = 1;
  localparam int RANK_BUSY = 2;

  int rank_state [RANKS] = '{default: RANK_RESET};
  realtime reset_time [RANKS] = '{default: 0.0};
  int unsigned reset_cycle [RANKS] = '{default: 0};
  bit reset_held [RANKS] = '{default: 1};
  bit core_reset_held = 1;
  bit quiet_after_fall [RANKS] = '{default: 0};
  int unsigned busy_fall_cycle [RANKS] = '{default: 0};
  int unsigned first_send_cycle [RANKS] = '{default: 0};
  int unsigned first_credit_cycle [RANKS] = '{default: 0};
  bit awaiting_credit [RANKS] = '{default: 0};
  real reset_grace_cycles = 24.0;

  // Frequency change
  localparam int FREQ_IDLE = 0;
  localparam int FREQ_ARMED = 1;
  localparam int FREQ_REQUEST = 2;
  localparam int FREQ_RELEASE = 3;

  int freq_state = FREQ_IDLE;
  bit freq_select = 0;
  bit freq_target = 0;
  bit freq_window = 0;
  int unsigned freq_request_cycle = 0;
  int unsigned freq_ack_cycle = 0;
  int unsigned last_send_cycle = 0;

  // Status bits that may be set, and the sticky unexpected bits expected from the partitions
  logic [3:0] possible_corrected = '0;
  logic [3:0] possible_uncorrectable = '0;
  logic [3:0] possible_unexpected = '0;
  logic [3:0] expect_unexpected = '0;
  bit possible_discard = 0;
  bit possible_mismatch = 0;
  bit discard_unknown = 0;
  logic [9:0] status_seen [2] = '{default: '0};

  // Statistics
  int unsigned commands_sent [RANKS] = '{default: 0};
  int unsigned dfi_commands [RANKS] = '{default: 0};
  int unsigned reads_checked = 0;
  int unsigned readbacks_checked = 0;
  int unsigned write_data_cycles [RANKS] = '{default: 0};

  // Throughput marks: the compute stream index where a window starts and ends
  int measure_start_index = -1;
  int measure_end_index = -1;
  int unsigned measure_lane_start [RANKS] = '{default: 0};
  int unsigned measure_lane_end [RANKS] = '{default: 0};
  int unsigned measure_data_start [RANKS] = '{default: 0};
  int unsigned measure_data_end [RANKS] = '{default: 0};

  // Cycles in which a rank's next command waited for a write FIFO or a bank-group credit
  int unsigned wait_write_credit [RANKS] = '{default: 0};
  int unsigned wait_bank_credit [RANKS] = '{default: 0};

  // Lane cycles between consecutive compute bursts of rank 0, 4 to 11 and longer
  int unsigned burst_gap_count [9] = '{default: 0};
  int last_burst_cycle = -1000;

  // Spacing seen at the DFI, per mode
  int gap_same_min [2] = '{default: 1000};
  int gap_other_min [2] = '{default: 1000};
  int unsigned write_type_count [2] = '{default: 0};

  // Deliberate faults of the host and the devices
  bit spurious_request [RANKS] = '{default: 0};
  int spurious_behind [RANKS] = '{default: -1};
  int unsigned spurious_sent = 0;
  bit busy_probe [RANKS] = '{default: 0};
  bit release_probe [RANKS] = '{default: 0};
  int unsigned probes_sent = 0;
  bit rank_hold [RANKS] = '{default: 0};

  // A command put on the host port for the block to sample at a given core edge after core_rst_n falls
  bit fall_probe [RANKS] = '{default: 0};
  int unsigned fall_probe_edge [RANKS] = '{default: 0};
  logic [31:0] fall_probe_command [RANKS];
  logic [159:0] fall_probe_data [RANKS];

  // Read returns driven by each device, which the reset sweeps start from
  int unsigned read_returns [RANKS] = '{default: 0};

  // Lane cycles of write-type commands at each DFI port while a spacing probe records them
  bit record_writes = 0;
  int write_cycles [RANKS][$];

  // Release of core_rst_n, against which the fall of each rank's busy is timed
  realtime core_release_time = 0.0;
  bit core_release_open [RANKS] = '{default: 0};

  // Host cycle in which core_rst_n last fell
  int unsigned core_fall_cycle = 0;

  // Rank helpers
  function automatic int rank_of(int subchannel, int local_rank);
    return 2 * subchannel + local_rank;
  endfunction

  function automatic string rank_name(int rank);
    return $sformatf("rank %0d (%s%0d)", rank, (rank < 2) ? "A" : "B", rank % 2);
  endfunction

  // Functions are static methods, so that the simulator compiles each one once instead of inlining it at
  // every call.
  class bench;

    // Random numbers
    static function automatic void random_seed(logic [63:0] seed);
      random_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (random_state == 0) begin
        random_state = 64'h1;
      end
    endfunction

    static function automatic logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    static function automatic logic [63:0] random64();
      logic [31:0] upper;
      upper = random32();
      return {upper, random32()};
    endfunction

    static function automatic logic [159:0] random160();
      logic [159:0] value;
      for (int i = 0; i < 5; i++) begin
        value[32 * i +: 32] = random32();
      end
      return value;
    endfunction

    static function automatic int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    static function automatic lane_map_t random_permutation_map();
      lane_map_t map;
      int swap;
      logic [3:0] nibble_hold;
      logic [1:0] bit_hold;
      map = bod_model::map_identity();
      for (int p = DEVICES - 1; p > 0; p--) begin
        swap = random_below(p + 1);
        nibble_hold = map.nibble[p];
        map.nibble[p] = map.nibble[swap];
        map.nibble[swap] = nibble_hold;
      end
      for (int p = 0; p < DEVICES; p++) begin
        for (int q = 3; q > 0; q--) begin
          swap = random_below(q + 1);
          bit_hold = map.bits[p][q];
          map.bits[p][q] = map.bits[p][swap];
          map.bits[p][swap] = bit_hold;
        end
      end
      return map;
    endfunction

    // Ranks and their configuration
    static function automatic bit rank_quiet(int rank);
      if (rank_state[rank] != RANK_READY) begin
        return ($realtime - reset_time[rank]) > reset_grace_cycles * period_ns;
      end
      return quiet_after_fall[rank];
    endfunction

    static function automatic void config_defaults(int rank);
      write_map[rank] = bod_model::map_identity();
      read_map[rank] = bod_model::map_identity();
      spacing[rank] = bod_model::spacing_reset();
    endfunction

    // Device contents before any write
    static function automatic logic [159:0] device_default(int rank, logic [19:0] key);
      logic [159:0] value;
      for (int i = 0; i < 5; i++) begin
        value[32 * i +: 32] = bod_model::mix32({4'(rank), 4'(i), 4'd0, key});
      end
      return value;
    endfunction

    // Queueing
    static function automatic void queue_command(int rank, logic [31:0] command, logic [159:0] data,
                                                 injection_t injection, int stream_index);
      host_command_t entry;
      entry.command = command;
      entry.data = data;
      entry.injection = injection;
      entry.stream_index = stream_index;
      send_queue[rank].push_back(entry);
    endfunction

    // Addresses as DFI command bits 27:8 (bank group, bank, address)
    static function automatic void write_key(int rank, logic [19:0] key, logic [159:0] data);
      queue_command(rank, normal_command(OP_WRITE, key[19:17], key[16:15], key[14:0], 8'd0), data, NO_INJECTION,
                    -1);
    endfunction

    static function automatic void read_key(int rank, logic [19:0] key);
      queue_command(rank, normal_command(OP_READ, key[19:17], key[16:15], key[14:0], next_tag[rank]), random160(),
                    NO_INJECTION, -1);
      next_tag[rank] = next_tag[rank] + 8'd1;
    endfunction

    static function automatic void config_command(int rank, logic [3:0] opcode, logic [159:0] data);
      queue_command(rank, {opcode, 28'd0}, data, NO_INJECTION, -1);
    endfunction

    // Compute-ordered commands go to all four ranks with equal fields, except an odd rank that gets a mismatch
    static function automatic void ordered_compute(int bank_group, int bank, int column, int group,
                                                   logic [63:0] operand, injection_t [RANKS-1:0] injection,
                                                   int odd_rank, logic [31:0] odd_command);
      logic [31:0] command;
      logic [7:0] seq;
      seq = next_seq;
      next_seq = next_seq + 8'd1;
      command = compute_command(3'(bank_group), 2'(bank), 9'(group), 6'(column), seq);
      if (odd_rank >= 0) begin
        model_discarding = 1;
        expect_discard = 1;
        expect_mismatch = 1;
        possible_discard = 1;
        possible_mismatch = 1;
      end else if (!model_discarding) begin
        bod_model::accumulate_burst(seq, 9'(group), operand, injection);
        possible_corrected |= expect_corrected;
        possible_uncorrectable |= expect_uncorrectable;
      end
      for (int r = 0; r < RANKS; r++) begin
        queue_command(r, (r == odd_rank) ? odd_command : command, {random64(), random32(), operand}, injection[r],
                      stream_length);
      end
      stream_length++;
    endfunction

    static function automatic void plain_compute(int bank_group, int group);
      ordered_compute(bank_group, random_below(4), random_below(64), group, random64(), '0, -1, 32'd0);
    endfunction

    static function automatic void ordered_marker(logic [3:0] opcode, int group, int odd_rank = -1,
                                                  logic [31:0] odd_command = 32'd0);
      logic [7:0] seq;
      readback_expect_t readback;
      seq = next_seq;
      next_seq = next_seq + 8'd1;
      if (odd_rank >= 0) begin
        model_discarding = 1;
        expect_discard = 1;
        expect_mismatch = 1;
        possible_discard = 1;
        possible_mismatch = 1;
      end
      if (opcode == OP_READBACK) begin
        readback.seq = seq;
        readback.group = 9'(group);
        readback.value = accumulator[group];
        readback.known = accumulator_known[group];
        readback.loss = model_discarding ? MUST_BE_LOST : MUST_ARRIVE;
        readback.stream_index = stream_length;
        readback_expect.push_back(readback);
      end else if (opcode == OP_CLEAR) begin
        if (!model_discarding) begin
          bod_model::accumulator_clear(group);
        end
      end else if (opcode == OP_RESYNC) begin
        model_discarding = 0;
        discard_unknown = 0;
        bod_model::status_clear();
        expect_unexpected = '0;
      end
      for (int r = 0; r < RANKS; r++) begin
        queue_command(r, (r == odd_rank) ? odd_command : marker_command(opcode, 9'(group), seq), random160(),
                      NO_INJECTION, stream_length);
      end
      stream_length++;
    endfunction

    // The host has put one command on its port
    static function automatic void note_sent(int rank, host_command_t entry);
      dfi_expect_t wanted;
      read_expect_t read;
      logic [3:0] opcode;
      opcode = command_opcode(entry.command);
      wanted.command = entry.command;
      wanted.data = entry.data;
      wanted.write_map = write_map[rank];
      wanted.read_map = read_map[rank];
      wanted.spacing = spacing[rank];
      wanted.injection = entry.injection;
      wanted.read_id = -1;
      wanted.stream_index = entry.stream_index;
      wanted.flushable = rank_state[rank] != RANK_READY;
      commands_sent[rank]++;
      if (quiet_after_fall[rank]) begin
        quiet_after_fall[rank] = 0;
        first_send_cycle[rank] = core_cycle;
      end
      case (opcode)
        OP_WRITE: begin
          wanted.data = bod_model::map_forward(write_map[rank], entry.data);
          normal_expect[rank].push_back(wanted);
        end
        OP_READ: begin
          wanted.read_id = next_read_id;
          read.id = next_read_id;
          read.tag = command_seq(entry.command);
          read.may_be_lost = wanted.flushable;
          next_read_id++;
          normal_expect[rank].push_back(wanted);
          read_expect[rank].push_back(read);
        end
        OP_COMPUTE: begin
          compute_expect[rank].push_back(wanted);
        end
        OP_MAP_WR: begin
          write_map[rank] = bod_model::map_unpack(entry.data);
        end
        OP_MAP_RD: begin
          read_map[rank] = bod_model::map_unpack(entry.data);
        end
        OP_SPACING: begin
          spacing[rank] = bod_model::spacing_unpack(entry.data);
        end
        default: begin
        end
      endcase
    endfunction

    // A reset that covers the rank has been asserted
    static function automatic void reset_begin(int rank, bit lane_reset);
      reset_held[rank] = 1;
      if (rank_state[rank] == RANK_READY) begin
        rank_state[rank] = RANK_RESET;
        reset_time[rank] = $realtime;
        reset_cycle[rank] = core_cycle;
      end
      quiet_after_fall[rank] = 0;
      foreach (normal_expect[rank][i]) begin
        normal_expect[rank][i].flushable = 1;
      end
      foreach (compute_expect[rank][i]) begin
        compute_expect[rank][i].flushable = 1;
      end
      foreach (read_expect[rank][i]) begin
        read_expect[rank][i].may_be_lost = 1;
      end
      foreach (readback_expect[i]) begin
        if (readback_expect[i].loss == MUST_ARRIVE) begin
          readback_expect[i].loss = MAY_BE_LOST;
        end
      end
      model_discarding = 1;
      bod_model::accumulator_forget();
      possible_discard = 1;
      expect_unexpected[rank] = 1'b0;
      if (lane_reset) begin
        config_reset_pending[rank] = 1;
        if (core_reset_held) begin
          discard_unknown = 1;
        end else begin
          expect_discard = 1;
        end
      end else begin
        // A core reset clears the top's sticky bits. Whether it also enters the discard state is left open, so
        // bit 8 is not compared until the next RESYNC.
        bod_model::status_clear();
        discard_unknown = 1;
      end
    endfunction

    // Stages between the rise of core_rst_n and the fall of busy, each counted at its shortest: more than one
    // cycle for every two-stage synchronizer, the 32-cycle extension and one pipeline stage on the core clock
    // (which may still be F), the lane side's 32-cycle wait, and the half cycle to the host's sampling edge.
    static function automatic void core_release_check(int rank);
      real period;
      real bound;
      real waited;
      period = core_mode_s ? 1.25 * period_ns : period_ns;
      bound = 34.0 * period_ns + 33.0 * period + 1.5 * period;
      waited = $realtime - core_release_time;
      if (waited <= bound) begin
        fail($sformatf("%s: busy fell %0.2f ns after core_rst_n rose, the reset stages take more than %0.2f ns",
                       rank_name(rank), waited, bound));
      end
    endfunction

    // The rank's busy has fallen after its reset
    static function automatic void rank_recovered(int rank);
      dfi_expect_t kept [$];
      read_expect_t reads_kept [$];
      if (core_release_open[rank]) begin
        core_release_open[rank] = 0;
        core_release_check(rank);
      end
      rank_state[rank] = RANK_READY;
      busy_fall_cycle[rank] = core_cycle;
      quiet_after_fall[rank] = 1;
      awaiting_credit[rank] = 1;
      foreach (normal_expect[rank][i]) begin
        if (!normal_expect[rank][i].flushable) begin
          kept.push_back(normal_expect[rank][i]);
        end
      end
      normal_expect[rank] = kept;
      kept.delete();
      foreach (compute_expect[rank][i]) begin
        if (!compute_expect[rank][i].flushable) begin
          kept.push_back(compute_expect[rank][i]);
        end
      end
      compute_expect[rank] = kept;
      foreach (read_expect[rank][i]) begin
        if (!read_expect[rank][i].may_be_lost) begin
          reads_kept.push_back(read_expect[rank][i]);
        end
      end
      read_expect[rank] = reads_kept;
      if (config_reset_pending[rank]) begin
        config_defaults(rank);
        config_reset_pending[rank] = 0;
      end
    endfunction

    // Expected status of one subchannel
    static function automatic logic [9:0] status_expected(int subchannel);
      logic [9:0] value;
      int first_rank;
      first_rank = 2 * subchannel;
      value = '0;
      value[3:2] = expect_corrected[first_rank +: 2];
      value[5:4] = expect_uncorrectable[first_rank +: 2];
      value[7:6] = expect_unexpected[first_rank +: 2];
      value[8] = expect_discard;
      value[9] = expect_mismatch;
      return value;
    endfunction

    static function automatic logic [9:0] status_possible(int subchannel);
      logic [9:0] value;
      int first_rank;
      first_rank = 2 * subchannel;
      value = '0;
      value[3:2] = possible_corrected[first_rank +: 2] | expect_corrected[first_rank +: 2];
      value[5:4] = possible_uncorrectable[first_rank +: 2] | expect_uncorrectable[first_rank +: 2];
      value[7:6] = possible_unexpected[first_rank +: 2] | expect_unexpected[first_rank +: 2];
      value[8] = possible_discard | expect_discard | discard_unknown;
      value[9] = possible_mismatch | expect_mismatch;
      return value;
    endfunction

    // Everything sent has come back
    static function automatic bit credits_full(int rank);
      if (write_credit[rank] != WRITE_CREDITS) begin
        return 0;
      end
      for (int g = 0; g < BANK_GROUPS; g++) begin
        if (bank_credit[rank][g] != operand_depth) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function automatic bit readbacks_done();
      foreach (readback_expect[i]) begin
        if (readback_expect[i].loss == MUST_ARRIVE) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function automatic bit traffic_done();
      if (!readbacks_done()) begin
        return 0;
      end
      for (int r = 0; r < RANKS; r++) begin
        if (rank_state[r] != RANK_READY || send_queue[r].size() != 0 || normal_expect[r].size() != 0 ||
            compute_expect[r].size() != 0 || read_expect[r].size() != 0 || !credits_full(r)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function automatic string outstanding();
      string text;
      int waiting;
      waiting = 0;
      foreach (readback_expect[i]) begin
        if (readback_expect[i].loss == MUST_ARRIVE) begin
          waiting++;
        end
      end
      text = $sformatf("readbacks %0d, freq state %0d;", waiting, freq_state);
      for (int r = 0; r < RANKS; r++) begin
        text = {text, $sformatf(" r%0d: state %0d queue %0d normal %0d compute %0d reads %0d wr credits %0d bg0 %0d;",
                                r, rank_state[r], send_queue[r].size(), normal_expect[r].size(),
                                compute_expect[r].size(), read_expect[r].size(), write_credit[r],
                                bank_credit[r][0])};
      end
      return text;
    endfunction

    // Lost readbacks leave the list once everything else has arrived
    static function automatic void drop_lost_readbacks();
      readback_expect_t kept [$];
      foreach (readback_expect[i]) begin
        if (readback_expect[i].loss == MUST_ARRIVE) begin
          kept.push_back(readback_expect[i]);
        end
      end
      readback_expect = kept;
    endfunction

  endclass

endpackage
