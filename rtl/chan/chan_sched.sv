// Lane command scheduler. Compute-ordered commands leave the order queue in
// arrival order and normal commands fill the cycles in between, alternating
// when both can go. Bus timers and bank-group spacing are kept as
// registered flags and return space as registered limits needing a single
// compare, so that the issue decision is a few gates deep.
module chan_sched (
  input  logic         lane_clk,
  input  logic         lane_reset,
  input  logic         lane_halt,

  // spacing of the selected mode
  input  logic [5:0]   ccd_l,
  input  logic [5:0]   ccd_s,

  // operand heads
  input  logic         head_order_valid,
  input  logic         head_order_marker,
  input  logic [2:0]   head_order_bg,
  input  logic [63:0]  head_compute_data,
  input  logic [1:0]   head_compute_bank,
  input  logic [5:0]   head_compute_column,
  input  logic [8:0]   head_compute_group,
  input  logic [7:0]   head_compute_seq,
  input  logic [1:0]   head_marker_mkind,
  input  logic [8:0]   head_marker_group,
  input  logic [7:0]   head_marker_seq,
  input  logic         head_normal_valid,
  input  logic [31:0]  head_normal_cmd,
  input  logic [159:0] head_normal_data,
  output logic         pop_order,
  output logic         pop_normal,

  // return space
  // psum_used and rd_used must come straight from registers and count an
  // entry from the cycle after its write, because psum_written and
  // rd_written release the reservation in the write cycle.
  input  logic         expect_full,
  input  logic [5:0]   psum_used,
  input  logic [4:0]   rd_used,
  input  logic         psum_written,
  input  logic         rd_written,

  // issue registers
  output logic         iss_cmd_valid,
  output logic [31:0]  iss_cmd,
  output logic         iss_data_en,
  output logic [159:0] iss_data,

  // expected-return push, in the issue cycle
  output logic         expect_push,
  output logic [1:0]   expect_kind,
  output logic [1:0]   expect_mkind,
  output logic [8:0]   expect_group,
  output logic [7:0]   expect_tag,

  // bank-group credits and idle state
  output logic [7:0]   bg_issued,
  output logic         sched_idle
);

  localparam logic [3:0] DFI_COMPUTE = 4'd3;
  localparam logic [5:0] SINCE_MAX = 6'd63;
  localparam int PSUM_ENTRIES = 32;
  localparam int RD_ENTRIES = 16;

  // eligibility flags
  logic       data_free;
  logic [1:0] data_wait;
  logic       ret_free;
  logic [1:0] ret_wait;
  logic [7:0] spacing_ok;
  logic       psum_room4;
  logic       psum_room1;
  logic       rd_room;
  logic       order_turn;

  // decision
  logic [2:0] normal_bg;
  logic       normal_write;
  logic       compute_ok;
  logic       marker_ok;
  logic       write_ready;
  logic       read_ready;
  logic       order_ok;
  logic       normal_ok;
  logic       take_compute;
  logic       take_marker;
  logic       take_write;
  logic       take_read;
  logic [7:0] write_hit;

  assign normal_bg = head_normal_cmd[27:25];
  // the normal queue holds only WRITE (opcode 1) and READ (opcode 2)
  assign normal_write = head_normal_cmd[28];

  assign compute_ok = data_free & ret_free & ~expect_full & psum_room4 & spacing_ok[head_order_bg];
  assign marker_ok = ret_free & ~expect_full & psum_room1;
  assign write_ready = data_free & spacing_ok[normal_bg];
  assign read_ready = ret_free & ~expect_full & rd_room;
  assign order_ok = ~lane_halt & head_order_valid & (head_order_marker ? marker_ok : compute_ok);
  assign normal_ok = ~lane_halt & head_normal_valid & (normal_write ? write_ready : read_ready);

  // alternate when both can go
  assign pop_order = order_ok & (order_turn | ~normal_ok);
  assign pop_normal = normal_ok & (~order_turn | ~order_ok);

  assign take_compute = pop_order & ~head_order_marker;
  assign take_marker = pop_order & head_order_marker;
  assign take_write = pop_normal & normal_write;
  assign take_read = pop_normal & ~normal_write;

  always_ff @(posedge lane_clk) begin
    if (lane_halt) begin
      order_turn <= 1'b1;
    end else if (pop_order | pop_normal) begin
      order_turn <= pop_normal;
    end
  end

  // bank-group write spacing
  logic [7:0] long_met;
  logic [7:0] short_met;
  logic       long_one;
  logic       short_one;
  logic       any_write;

  for (genvar g = 0; g < 8; g++) begin : gen_bg_timer
    logic [5:0] since;
    logic [5:0] since_inc;

    assign write_hit[g] = (take_compute & (head_order_bg == 3'(g))) | (take_write & (normal_bg == 3'(g)));
    assign since_inc = (since == SINCE_MAX) ? SINCE_MAX : since + 1'b1;
    assign long_met[g] = (since_inc >= ccd_l);
    assign short_met[g] = (since_inc >= ccd_s);

    always_ff @(posedge lane_clk) begin
      if (lane_halt) begin
        since <= SINCE_MAX;
      end else if (write_hit[g]) begin
        since <= 6'd1;
      end else begin
        since <= since_inc;
      end
    end
  end

  assign long_one = (ccd_l == 6'd1);
  assign short_one = (ccd_s == 6'd1);
  assign any_write = take_compute | take_write;

  // A write to group g needs its own group ccd_l ago and every other group
  // ccd_s ago. The flags are registered, and their next values are prepared
  // for every outcome so that only a mux follows the decision. After a write
  // to group k, group k needs ccd_l = 1 and the others ccd_s = 1 (with
  // ccd_s = 1 every short check holds, so the others keep their long check).
  always_ff @(posedge lane_clk) begin
    if (lane_halt) begin
      spacing_ok <= 8'hff;
    end else begin
      for (int g = 0; g < 8; g++) begin
        if (~any_write) begin
          spacing_ok[g] <= long_met[g] & (&(short_met | 8'(1 << g)));
        end else if (write_hit[g]) begin
          spacing_ok[g] <= long_one & (&(short_met | 8'(1 << g)));
        end else begin
          spacing_ok[g] <= short_one & long_met[g];
        end
      end
    end
  end

  // Bus timers. A COMPUTE holds the write data bus and the return bus for
  // four cycles, so the next user of either may be chosen three cycles later.
  always_ff @(posedge lane_clk) begin
    if (lane_halt) begin
      data_free <= 1'b1;
      data_wait <= 2'd0;
      ret_free <= 1'b1;
      ret_wait <= 2'd0;
    end else if (take_compute) begin
      data_free <= 1'b0;
      data_wait <= 2'd2;
      ret_free <= 1'b0;
      ret_wait <= 2'd2;
    end else begin
      data_free <= (data_wait == 2'd0);
      ret_free <= (ret_wait == 2'd0);
      if (data_wait != 2'd0) begin
        data_wait <= data_wait - 1'b1;
      end
      if (ret_wait != 2'd0) begin
        ret_wait <= ret_wait - 1'b1;
      end
    end
  end

  // Return FIFO reservations. Each limit is the number of entries that may
  // be occupied before a decision that needs 1 or 4 more, with every
  // reservation made so far taken off, so the room check is one compare
  // against the occupancy. A write releases its reservation in its own
  // cycle, the cycle before the occupancy counts it. The release arrives
  // late, so every next value is prepared with and without it.
  logic [6:0] psum_limit1;
  logic [6:0] psum_limit4;
  logic [5:0] rd_limit1;

  // next limit by decision and release
  function automatic logic [6:0] psum_next(logic [6:0] limit, logic compute, logic marker, logic released);
    logic [6:0] value;
    if (compute) begin
      value = released ? limit - 7'd3 : limit - 7'd4;
    end else if (marker) begin
      value = released ? limit : limit - 7'd1;
    end else begin
      value = released ? limit + 7'd1 : limit;
    end
    return value;
  endfunction

  always_ff @(posedge lane_clk) begin
    if (lane_halt) begin
      psum_limit1 <= 7'(PSUM_ENTRIES - 1);
      psum_limit4 <= 7'(PSUM_ENTRIES - 4);
      rd_limit1 <= 6'(RD_ENTRIES - 1);
    end else begin
      psum_limit1 <= psum_next(psum_limit1, take_compute, take_marker, psum_written);
      psum_limit4 <= psum_next(psum_limit4, take_compute, take_marker, psum_written);
      if (take_read) begin
        rd_limit1 <= rd_written ? rd_limit1 : rd_limit1 - 6'd1;
      end else begin
        rd_limit1 <= rd_written ? rd_limit1 + 6'd1 : rd_limit1;
      end
    end
  end

  // a negative limit means no room
  assign psum_room1 = ~psum_limit1[6] & (psum_used <= psum_limit1[5:0]);
  assign psum_room4 = ~psum_limit4[6] & (psum_used <= psum_limit4[5:0]);
  assign rd_room = ~rd_limit1[5] & (rd_used <= rd_limit1[4:0]);

  // issue valids
  always_ff @(posedge lane_clk) begin
    if (lane_halt) begin
      iss_cmd_valid <= 1'b0;
      expect_push <= 1'b0;
      bg_issued <= 8'd0;
    end else begin
      iss_cmd_valid <= take_compute | pop_normal;
      expect_push <= take_compute | take_marker | take_read;
      bg_issued <= take_compute ? 8'(1 << head_order_bg) : 8'd0;
    end
  end

  // Issue and expect fields. Each source is chosen from the heads first, so
  // the late decision only drives the last mux and the enable.
  logic [31:0] order_cmd;
  logic [1:0]  order_kind;
  logic [8:0]  order_group;
  logic [7:0]  order_tag;

  assign order_cmd = {DFI_COMPUTE, head_order_bg, head_compute_bank, head_compute_group, head_compute_column, head_compute_seq};
  assign order_kind = head_order_marker ? 2'd2 : 2'd1;
  assign order_group = head_order_marker ? head_marker_group : head_compute_group;
  assign order_tag = head_order_marker ? head_marker_seq : head_compute_seq;

  // DFI command
  always_ff @(posedge lane_clk) begin
    if (take_compute | pop_normal) begin
      iss_cmd <= pop_order ? order_cmd : head_normal_cmd;
    end
  end

  // expected-return entry
  always_ff @(posedge lane_clk) begin
    if (pop_order | take_read) begin
      expect_kind <= pop_order ? order_kind : 2'd0;
      expect_tag <= pop_order ? order_tag : head_normal_cmd[7:0];
    end
    if (pop_order) begin
      expect_group <= order_group;
      expect_mkind <= head_marker_mkind;
    end
  end

  // write data beats
  // A halt stops new bursts but lets the beats of an issued COMPUTE finish,
  // because its command has already reached the DFI.
  logic [1:0]  beats_left;
  logic [47:0] operand_rest;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      iss_data_en <= 1'b0;
      beats_left <= 2'd0;
    end else if (take_compute) begin
      iss_data_en <= 1'b1;
      beats_left <= 2'd3;
    end else if (take_write) begin
      iss_data_en <= 1'b1;
    end else if (beats_left != 2'd0) begin
      iss_data_en <= 1'b1;
      beats_left <= beats_left - 1'b1;
    end else begin
      iss_data_en <= 1'b0;
    end
  end

  // Each compute beat puts the same 16 operand bits on all ten devices. No
  // write is chosen while beats are left, because the data bus is busy.
  always_ff @(posedge lane_clk) begin
    if (beats_left != 2'd0) begin
      iss_data <= {10{operand_rest[15:0]}};
    end else if (take_compute | take_write) begin
      iss_data <= pop_order ? {10{head_compute_data[15:0]}} : head_normal_data;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (take_compute) begin
      operand_rest <= head_compute_data[63:16];
    end else if (beats_left != 2'd0) begin
      operand_rest <= {16'd0, operand_rest[47:16]};
    end
  end

  // Idle once no decision was made for seven cycles, which covers the last
  // compute beat and the slicer stages behind it.
  logic [2:0] idle_count;

  always_ff @(posedge lane_clk) begin
    if (lane_halt) begin
      idle_count <= 3'd7;
    end else if (pop_order | pop_normal) begin
      idle_count <= 3'd0;
    end else if (idle_count != 3'd7) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign sched_idle = (idle_count == 3'd7);

endmodule
