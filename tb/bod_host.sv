// Host model of both subchannels: credits, commands, read checks and status
`timescale 1ns/1ps

module bod_host
  import bod_ref_pkg::*;
  import bod_tb_pkg::*;
(
  input  logic         core_clk_f,
  input  logic         core_clk_s,
  output logic         freq_req,
  output logic         freq_sel,
  input  logic         freq_ack,
  output logic [1:0]   host_a_cmd_valid,
  output logic [63:0]  host_a_cmd,
  output logic [319:0] host_a_wr_data,
  input  logic [1:0]   host_a_rd_valid,
  input  logic [319:0] host_a_rd_data,
  input  logic [17:0]  host_a_rd_tag,
  input  logic [19:0]  host_a_credit,
  input  logic [9:0]   host_a_status,
  output logic [1:0]   host_b_cmd_valid,
  output logic [63:0]  host_b_cmd,
  output logic [319:0] host_b_wr_data,
  input  logic [1:0]   host_b_rd_valid,
  input  logic [319:0] host_b_rd_data,
  input  logic [17:0]  host_b_rd_tag,
  input  logic [19:0]  host_b_credit,
  input  logic [9:0]   host_b_status
);

  // The host runs on the set point that the block was told to use, and samples and drives at the falling
  // edge, half a cycle away from the block's registers.
  bit host_mode = 0;
  logic host_clock;
  assign host_clock = host_mode ? core_clk_s : core_clk_f;

  bit busy_alarm [RANKS] = '{default: 0};
  bit pair_alarm = 0;
  int unsigned busy_rise_cycle [RANKS] = '{default: 0};

  // Core clock switch as the host outputs show it
  bit switch_from = 0;
  bit switch_seen = 0;
  bit switch_skip = 0;
  bit switch_alarm = 0;

  initial begin
    freq_req = 1'b0;
    freq_sel = 1'b0;
    host_a_cmd_valid = '0;
    host_a_cmd = '0;
    host_a_wr_data = '0;
    host_b_cmd_valid = '0;
    host_b_cmd = '0;
    host_b_wr_data = '0;
  end

  // Read data
  function automatic void check_read(int rank, logic [7:0] tag, logic [159:0] data);
    read_expect_t head;
    while (1) begin
      if (read_expect[rank].size() == 0) begin
        fail($sformatf("%s: read data with tag %02h and no read outstanding", rank_name(rank), tag));
        return;
      end
      head = read_expect[rank][0];
      if (head.tag == tag) begin
        void'(read_expect[rank].pop_front());
        if (!read_data.exists(head.id)) begin
          fail($sformatf("%s: read tag %02h returned before the device answered it", rank_name(rank), tag));
        end else begin
          if (data != read_data[head.id]) begin
            fail($sformatf("%s: read tag %02h data %h, expected %h", rank_name(rank), tag, data,
                           read_data[head.id]));
          end
          read_data.delete(head.id);
        end
        reads_checked++;
        return;
      end
      if (head.may_be_lost) begin
        void'(read_expect[rank].pop_front());
      end else begin
        fail($sformatf("%s: read tag %02h returned while tag %02h was due", rank_name(rank), tag, head.tag));
        void'(read_expect[rank].pop_front());
        return;
      end
    end
  endfunction

  // Readback data, in stream order on subchannel A's rank 0 slot
  function automatic void check_readback(logic [7:0] seq, logic [159:0] data);
    readback_expect_t head;
    while (1) begin
      if (readback_expect.size() == 0) begin
        fail($sformatf("readback seq %02h with no readback outstanding", seq));
        return;
      end
      head = readback_expect[0];
      if (head.seq == seq) begin
        void'(readback_expect.pop_front());
        if (head.loss == MUST_BE_LOST) begin
          fail($sformatf("readback seq %02h of group %0d was delivered, but it followed a mismatch", seq,
                         head.group));
        end else if (!head.known) begin
          fail($sformatf("readback seq %02h of group %0d: the group was not cleared since the last reset",
                         seq, head.group));
        end else if (data[127:0] != head.value) begin
          fail($sformatf("readback seq %02h of group %0d: %h, expected %h", seq, head.group, data[127:0],
                         head.value));
        end
        if (data[159:128] != '0) begin
          fail($sformatf("readback seq %02h: bits 159:128 are %h, not zero", seq, data[159:128]));
        end
        readback_arrival[head.stream_index] = int'(core_cycle);
        readbacks_checked++;
        return;
      end
      void'(readback_expect.pop_front());
      if (head.loss == MUST_ARRIVE) begin
        fail($sformatf("readback seq %02h arrived while seq %02h of group %0d was due", seq, head.seq,
                       head.group));
      end
    end
  endfunction

  // One core cycle
  function automatic void host_cycle();
    logic [1:0] rd_valid [2];
    logic [319:0] rd_data [2];
    logic [17:0] rd_tag [2];
    logic [19:0] credit [2];
    logic [9:0] status [2];
    logic [1:0] cmd_valid [2];
    logic [63:0] cmd [2];
    logic [319:0] wr_data [2];
    logic [8:0] tag;
    logic [9:0] extra;
    host_command_t head;
    int rank;
    int limit;
    bit busy;
    bit need_bank;
    bit queues_empty;

    core_cycle++;
    rd_valid[0] = host_a_rd_valid;
    rd_valid[1] = host_b_rd_valid;
    rd_data[0] = host_a_rd_data;
    rd_data[1] = host_b_rd_data;
    rd_tag[0] = host_a_rd_tag;
    rd_tag[1] = host_b_rd_tag;
    credit[0] = host_a_credit;
    credit[1] = host_b_credit;
    status[0] = host_a_status;
    status[1] = host_b_status;

    // Busy and the reset state of each rank, once the start-up reset has acted
    for (int r = 0; r < RANKS && checks_enabled; r++) begin
      busy = status[r / 2][r % 2];
      case (rank_state[r])
        RANK_READY: begin
          if (busy) begin
            fail($sformatf("%s: busy rose with no reset", rank_name(r)));
            rank_state[r] = RANK_BUSY;
            reset_time[r] = $realtime;
          end
        end
        RANK_RESET: begin
          if (busy) begin
            rank_state[r] = RANK_BUSY;
            busy_rise_cycle[r] = core_cycle;
            busy_alarm[r] = 0;
            write_credit[r] = 0;
            for (int g = 0; g < BANK_GROUPS; g++) begin
              bank_credit[r][g] = 0;
            end
            send_queue[r].delete();
          end else if (core_cycle - reset_cycle[r] > 24 && !busy_alarm[r] && reset_held[r]) begin
            fail($sformatf("%s: busy still low 24 cycles into its reset", rank_name(r)));
            busy_alarm[r] = 1;
          end else if (busy_alarm[r] && !reset_held[r]) begin
            bench::rank_recovered(r);
          end
        end
        default: begin
          if (!busy) begin
            if (reset_held[r]) begin
              if (!busy_alarm[r]) begin
                fail($sformatf("%s: busy fell while its reset is still asserted", rank_name(r)));
                busy_alarm[r] = 1;
              end
            end else begin
              busy_alarm[r] = 0;
              bench::rank_recovered(r);
            end
          end
        end
      endcase
    end

    // Credits, void while busy
    // While core_rst_n is low the core clock can be on the other set point than the host's, so the host takes
    // nothing from the block then. Everything in flight is lost in a core reset anyway.
    limit = (operand_depth != 0) ? operand_depth : MAX_OPERAND_DEPTH;
    for (int r = 0; r < RANKS; r++) begin
      if (rank_state[r] != RANK_BUSY && checks_enabled && !core_reset_held) begin
        write_credit[r] += int'(credit[r / 2][10 * (r % 2) +: 2]);
        if (awaiting_credit[r] && credit[r / 2][10 * (r % 2) +: 10] != '0) begin
          awaiting_credit[r] = 0;
          first_credit_cycle[r] = core_cycle;
        end
        if (write_credit[r] > WRITE_CREDITS) begin
          fail($sformatf("%s: the host holds %0d write FIFO credits", rank_name(r), write_credit[r]));
          write_credit[r] = WRITE_CREDITS;
        end
        for (int g = 0; g < BANK_GROUPS; g++) begin
          if (credit[r / 2][10 * (r % 2) + 2 + g]) begin
            bank_credit[r][g]++;
            if (bank_credit[r][g] > limit) begin
              fail($sformatf("%s: the host holds %0d credits of bank group %0d", rank_name(r),
                             bank_credit[r][g], g));
              bank_credit[r][g] = limit;
            end
          end
        end
      end
    end

    // Read slots
    if (checks_enabled && !core_reset_held) begin
      for (int x = 0; x < 2; x++) begin
        for (int l = 0; l < 2; l++) begin
          if (rd_valid[x][l]) begin
            rank = rank_of(x, l);
            tag = rd_tag[x][9 * l +: 9];
            if (tag[8]) begin
              if (rank != 0) begin
                fail($sformatf("readback tag %03h on the read slot of %s", tag, rank_name(rank)));
              end else begin
                check_readback(tag[7:0], rd_data[x][160 * l +: 160]);
              end
            end else begin
              check_read(rank, tag[7:0], rd_data[x][160 * l +: 160]);
            end
          end
        end
      end
    end

    // Status bits that nothing has caused
    if (checks_enabled && !core_reset_held) begin
      if (status[0][9:8] != status[1][9:8]) begin
        if (!pair_alarm) begin
          fail($sformatf("status bits 9:8 differ between subchannels: A %b, B %b", status[0][9:8],
                         status[1][9:8]));
        end
        pair_alarm = 1;
      end else begin
        pair_alarm = 0;
      end
      for (int x = 0; x < 2; x++) begin
        extra = status[x] & ~bench::status_possible(x);
        extra[1:0] = 2'b00;
        if (extra != '0 && status[x] != status_seen[x]) begin
          fail($sformatf("subchannel %s status %b has bits %b set with no cause", (x == 0) ? "A" : "B",
                         status[x], extra));
        end
      end
    end
    status_seen[0] = status[0];
    status_seen[1] = status[1];

    // Frequency change handshake
    queues_empty = 1;
    for (int r = 0; r < RANKS; r++) begin
      if (send_queue[r].size() != 0) begin
        queues_empty = 0;
      end
    end
    case (freq_state)
      FREQ_ARMED: begin
        if (queues_empty && last_send_cycle < core_cycle) begin
          freq_select = freq_target;
          freq_req = 1'b1;
          freq_window = 1;
          freq_request_cycle = core_cycle;
          freq_state = FREQ_REQUEST;
          switch_from = host_mode;
          switch_seen = 0;
          switch_skip = 0;
          switch_alarm = 0;
        end
      end
      FREQ_REQUEST: begin
        if (freq_ack) begin
          freq_ack_cycle = core_cycle;
          if (!bench::traffic_done()) begin
            fail($sformatf("freq_ack rose with work outstanding: %s", bench::outstanding()));
          end
          core_mode_s = freq_select;
          lane_mode_s = freq_select;
          freq_req = 1'b0;
          freq_state = FREQ_RELEASE;
        end
      end
      FREQ_RELEASE: begin
        if (!freq_ack) begin
          freq_window = 0;
          freq_state = FREQ_IDLE;
        end
      end
      default: begin
      end
    endcase
    freq_sel = freq_select;
    if (freq_window && core_reset_held) begin
      switch_skip = 1;
    end

    // Commands, one per rank and cycle, as credits allow
    for (int x = 0; x < 2; x++) begin
      cmd_valid[x] = 2'b00;
      cmd[x] = {bench::random32(), bench::random32()};
      wr_data[x] = {bench::random160(), bench::random160()};
      for (int l = 0; l < 2; l++) begin
        rank = rank_of(x, l);
        if (fall_probe[rank] && core_reset_held && core_cycle - core_fall_cycle == fall_probe_edge[rank]) begin
          // Driven at this falling edge, so the block samples it at the next rising edge
          cmd_valid[x][l] = 1'b1;
          cmd[x][32 * l +: 32] = fall_probe_command[rank];
          wr_data[x][160 * l +: 160] = fall_probe_data[rank];
          fall_probe[rank] = 0;
          probes_sent++;
        end else if ((busy_probe[rank] && rank_state[rank] == RANK_BUSY &&
                      core_cycle - busy_rise_cycle[rank] >= 4) ||
                     (release_probe[rank] && rank_state[rank] == RANK_BUSY && !reset_held[rank])) begin
          // A transfer with no credit to a busy rank, in its reset or in the first cycle after the reset input
          // rises, which the block must ignore
          cmd_valid[x][l] = 1'b1;
          cmd[x][32 * l +: 32] = normal_command(OP_WRITE, 3'd0, 2'd0, 15'h7ff, 8'd0);
          if (busy_probe[rank] && reset_held[rank]) begin
            busy_probe[rank] = 0;
          end else begin
            release_probe[rank] = 0;
          end
          probes_sent++;
        end else if (!freq_window && checks_enabled && !rank_hold[rank] && rank_state[rank] != RANK_BUSY &&
                     send_queue[rank].size() != 0) begin
          head = send_queue[rank][0];
          need_bank = command_opcode(head.command) == OP_COMPUTE;
          if (write_credit[rank] > 0 && (!need_bank || bank_credit[rank][command_bank_group(head.command)] > 0))
          begin
            void'(send_queue[rank].pop_front());
            write_credit[rank]--;
            if (need_bank) begin
              bank_credit[rank][command_bank_group(head.command)]--;
            end
            bench::note_sent(rank, head);
            cmd_valid[x][l] = 1'b1;
            cmd[x][32 * l +: 32] = head.command;
            wr_data[x][160 * l +: 160] = head.data;
            last_send_cycle = core_cycle;
          end else if (write_credit[rank] == 0) begin
            wait_write_credit[rank]++;
          end else begin
            wait_bank_credit[rank]++;
          end
        end
      end
    end
    host_a_cmd_valid = cmd_valid[0];
    host_a_cmd = cmd[0];
    host_a_wr_data = wr_data[0];
    host_b_cmd_valid = cmd_valid[1];
    host_b_cmd = cmd[1];
    host_b_wr_data = wr_data[1];
  endfunction

  // Host outputs may move only on the selected set point, outside a frequency change and a core reset
  realtime rise_f = -1.0;
  realtime rise_s = -1.0;
  bit clock_alarm = 0;

  always @(posedge core_clk_f) begin
    rise_f = $realtime;
  end

  always @(posedge core_clk_s) begin
    rise_s = $realtime;
  end

  always @(host_a_credit or host_a_status or host_a_rd_valid or host_b_credit or host_b_status or
           host_b_rd_valid) begin
    if (checks_enabled && !freq_window && !core_reset_held && !clock_alarm &&
        $realtime != (host_mode ? rise_s : rise_f)) begin
      fail($sformatf("host outputs moved off a rising edge of core_clk_%s", host_mode ? "s" : "f"));
      clock_alarm = 1;
    end
  end

  // Read paths across the core clock switch
  // The core mux may switch only once both read paths are empty, so a read or readback output that moves on or
  // after the first new-set-point edge was still in flight at the switch. A core reset in the change moves the
  // clock by itself, and the rest of that change is not judged.
  logic [1:0] last_rd_valid [2] = '{default: 2'b00};
  logic last_freq_ack = 1'b0;

  always @(host_a_credit or host_a_status or host_a_rd_valid or host_b_credit or host_b_status or
           host_b_rd_valid or freq_ack) begin
    realtime rise_old;
    realtime rise_new;
    bit read_moved;
    rise_old = switch_from ? rise_s : rise_f;
    rise_new = switch_from ? rise_f : rise_s;
    read_moved = host_a_rd_valid != last_rd_valid[0] || host_b_rd_valid != last_rd_valid[1];
    if (core_reset_held) begin
      switch_skip = 1;
    end
    if (checks_enabled && freq_window && !switch_skip && !switch_alarm && switch_from != freq_select) begin
      if ($realtime == rise_new) begin
        switch_seen = 1;
      end
      if ($realtime != rise_old && $realtime != rise_new) begin
        fail("host outputs moved off the rising edges of both core set points during a frequency change");
        switch_alarm = 1;
      end else if (switch_seen && $realtime == rise_old) begin
        fail($sformatf("host outputs moved on core_clk_%s after the core clock had switched to core_clk_%s",
                       switch_from ? "s" : "f", switch_from ? "f" : "s"));
        switch_alarm = 1;
      end else if (switch_seen && read_moved) begin
        fail($sformatf("%s (A %b, B %b), so a host read or readback was still in flight at the switch",
                       $sformatf("read outputs moved after the core clock switched to core_clk_%s",
                                 switch_from ? "f" : "s"), host_a_rd_valid, host_b_rd_valid));
        switch_alarm = 1;
      end else if (freq_ack && !last_freq_ack && $realtime != rise_new) begin
        fail($sformatf("freq_ack rose on core_clk_%s, before the core clock switched", switch_from ? "s" : "f"));
        switch_alarm = 1;
      end
    end
    last_rd_valid[0] = host_a_rd_valid;
    last_rd_valid[1] = host_b_rd_valid;
    last_freq_ack = freq_ack;
  end

  always @(negedge host_clock) begin
    if (!run_over) begin
      host_cycle();
    end
    host_mode = core_mode_s;
  end

endmodule
