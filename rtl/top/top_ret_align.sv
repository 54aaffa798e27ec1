// Pops the four partitions' partial-sum FIFOs and lines their entries up in T0.
// Every per-partition port is a packed array indexed by partition. In normal
// operation all four FIFOs are popped together and the T0 entries must agree in
// kind, group and sequence tag. A lane reset or a disagreement starts the discard
// state, in which each FIFO is popped on its own and emptied up to its next
// RESYNC, and the four RESYNCs then enter T0 together. During a frequency
// change, held RESYNCs whose partners can no longer come are dropped, so that
// every FIFO empties.
module top_ret_align (
    input  logic                  core_clk,
    input  logic                  top_reset,
    input  logic [3:0]            chan_busy,
    input  logic [3:0]            drain_answered,
    input  logic [3:0][2:0]       psum_new,
    output logic [3:0]            psum_pop,
    input  logic [3:0]            psum_valid,
    input  logic [3:0][1:0]       psum_kind,
    input  logic [3:0][8:0]       psum_group,
    input  logic [3:0][7:0]       psum_seq,
    input  logic [3:0][1:0]       psum_ecc,
    input  logic [3:0][127:0]     psum_data,
    output logic                  t0_valid,
    output logic [1:0]            t0_kind,
    output logic [8:0]            t0_group,
    output logic [7:0]            t0_seq,
    output logic [3:0][127:0]     t0_data,
    input  logic [3:0]            rb_level,
    input  logic                  pipe_busy,
    output logic [3:0]            status_corrected,
    output logic [3:0]            status_uncorrectable,
    output logic                  status_discard,
    output logic                  status_mismatch,
    output logic                  accum_idle
);

    localparam logic [1:0] KIND_READBACK = 2'd1;
    localparam logic [1:0] KIND_RESYNC = 2'd3;

    logic [3:0][5:0]  count;
    logic [3:0][5:0]  count_up;
    logic [3:0][5:0]  count_down;
    logic [3:0]       count_nonzero;
    logic [3:0]       pop_now;
    logic [3:0]       flight_1;
    logic [3:0]       flight_2;
    logic [3:0]       flight_3;
    logic [3:0]       in_flight;
    logic [3:0]       busy_last;
    logic             busy_rise;
    logic [3:0]       arrive;
    logic [3:0]       arrive_resync;

    logic [3:0]       t0_live;
    logic [3:0][1:0]  t0_kind_part;
    logic [3:0][8:0]  t0_group_part;
    logic [3:0][7:0]  t0_seq_part;
    logic [3:0][1:0]  t0_ecc_part;
    logic [3:0][18:0] t0_tag;
    logic             t0_any;
    logic             t0_same;
    logic             tag_mismatch;
    logic             mismatch;
    logic             resync_done;

    logic             discard_mode;
    logic             discard_active;
    logic [3:0]       hold;
    logic [3:0][8:0]  hold_group;
    logic [3:0][7:0]  hold_seq;
    logic [3:0]       hold_set;
    logic [7:0]       distance_01;
    logic [7:0]       distance_02;
    logic [7:0]       distance_03;
    logic [7:0]       distance_12;
    logic [7:0]       distance_13;
    logic [7:0]       distance_23;
    logic [3:0]       hold_older;
    logic [3:0]       hold_drop;
    logic             hold_release;
    logic             hold_abandon;
    logic             joint_release;
    logic             load_arrivals;

    logic             rb_arriving;
    logic             rb_in_t0;
    logic [3:0]       rb_reserved;
    logic             rb_room;
    logic             joint_pop;
    logic [3:0]       discard_pop;

    // Tags wrap at 256, so a distance of 1 to 127 puts the second tag ahead
    // and one of 129 to 255 puts it behind.
    function automatic logic tag_ahead(logic [7:0] distance);
        return distance != 8'd0 && !distance[7];
    endfunction

    function automatic logic tag_behind(logic [7:0] distance);
        return distance[7] && distance != 8'h80;
    endfunction

    // Lane reset detection
    // Sampled in reset too, so that a rank still busy from the core reset is
    // not taken for a new lane reset once the top leaves reset.
    always_ff @(posedge core_clk) begin
        busy_last <= chan_busy;
    end

    assign busy_rise = |(chan_busy & ~busy_last) && !top_reset;

    // Pops in flight, three cycles from pop register to data
    // A lane reset cancels them, because what they return was queued before it.
    assign in_flight = psum_pop | flight_1 | flight_2;

    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            flight_1 <= '0;
            flight_2 <= '0;
            flight_3 <= '0;
        end else begin
            flight_1 <= psum_pop & {4{!busy_rise}};
            flight_2 <= flight_1 & {4{!busy_rise}};
            flight_3 <= flight_2 & {4{!busy_rise}};
        end
    end

    assign arrive = psum_valid & flight_3 & {4{!busy_rise}};

    for (genvar part = 0; part < 4; part++) begin : g_arrive
        assign arrive_resync[part] = arrive[part] && (psum_kind[part] == KIND_RESYNC);
    end

    // T0 compare
    assign t0_any = |t0_live;

    for (genvar part = 0; part < 4; part++) begin : g_tag
        assign t0_tag[part] = {t0_kind_part[part], t0_group_part[part], t0_seq_part[part]};
    end

    assign t0_same = (t0_tag[1] == t0_tag[0])
                  && (t0_tag[2] == t0_tag[0])
                  && (t0_tag[3] == t0_tag[0]);

    assign t0_valid = &t0_live && t0_same;
    assign t0_kind = t0_kind_part[0];
    assign t0_group = t0_group_part[0];
    assign t0_seq = t0_seq_part[0];
    assign tag_mismatch = &t0_live && !t0_same;

    // A partition that halts for a lane reset may drop an entry in flight
    // before its busy is seen here. The gap starts the discard state without
    // reporting a tag mismatch.
    assign mismatch = t0_any && !t0_valid;
    assign resync_done = t0_valid && (t0_kind_part[0] == KIND_RESYNC);

    // Discard state
    assign discard_active = discard_mode || mismatch;

    // Four RESYNCs that arrive together go straight to T0, so that the entries
    // popped behind them in the same burst still reach T0 in order.
    assign joint_release = discard_active && (&arrive_resync) && !(|hold);

    assign hold_set = arrive_resync & ~hold & {4{discard_active && !joint_release}};

    // Held RESYNCs of different tags come from the host's RESYNCs on both sides
    // of a lane reset. Each held one with a newer one elsewhere is dropped, and
    // its FIFO is emptied up to the next, so that all four meet on the newest.
    assign distance_01 = hold_seq[1] - hold_seq[0];
    assign distance_02 = hold_seq[2] - hold_seq[0];
    assign distance_03 = hold_seq[3] - hold_seq[0];
    assign distance_12 = hold_seq[2] - hold_seq[1];
    assign distance_13 = hold_seq[3] - hold_seq[1];
    assign distance_23 = hold_seq[3] - hold_seq[2];

    assign hold_older[0] = tag_ahead(distance_01) || tag_ahead(distance_02)
                        || tag_ahead(distance_03);
    assign hold_older[1] = tag_behind(distance_01) || tag_ahead(distance_12)
                        || tag_ahead(distance_13);
    assign hold_older[2] = tag_behind(distance_02) || tag_behind(distance_12)
                        || tag_ahead(distance_23);
    assign hold_older[3] = tag_behind(distance_03) || tag_behind(distance_13)
                        || tag_behind(distance_23);

    assign hold_drop = hold_older & {4{&hold}};
    assign hold_release = discard_mode && (&hold) && !(|hold_older) && !(|chan_busy);

    // A rank that has answered a drain entry has handed over every entry, and
    // the host sends nothing more until freq_ack. Once every rank without a
    // held RESYNC has answered, the held ones can no longer pair, so they are
    // dropped and their FIFOs emptied, or the drain would never end.
    assign hold_abandon = discard_mode && (|hold) && !(&hold) && (&(hold | drain_answered));

    always_ff @(posedge core_clk) begin
        if (top_reset || busy_rise || hold_release || hold_abandon) begin
            hold <= '0;
        end else begin
            hold <= (hold & ~hold_drop) | hold_set;
        end
    end

    for (genvar part = 0; part < 4; part++) begin : g_hold
        always_ff @(posedge core_clk) begin
            if (hold_set[part]) begin
                hold_group[part] <= psum_group[part];
                hold_seq[part] <= psum_seq[part];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            discard_mode <= 1'b0;
        end else if (busy_rise) begin
            discard_mode <= 1'b1;
        end else if (hold_release || joint_release) begin
            discard_mode <= 1'b0;
        end else if (mismatch) begin
            discard_mode <= 1'b1;
        end
    end

    // T0 registers
    assign load_arrivals = !discard_active || joint_release;

    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            t0_live <= '0;
        end else if (hold_release) begin
            t0_live <= '1;
        end else if (load_arrivals) begin
            t0_live <= arrive;
        end else begin
            t0_live <= '0;
        end
    end

    for (genvar part = 0; part < 4; part++) begin : g_t0
        always_ff @(posedge core_clk) begin
            if (hold_release) begin
                t0_kind_part[part] <= KIND_RESYNC;
                t0_group_part[part] <= hold_group[part];
                t0_seq_part[part] <= hold_seq[part];
                t0_ecc_part[part] <= 2'b00;
            end else begin
                t0_kind_part[part] <= psum_kind[part];
                t0_group_part[part] <= psum_group[part];
                t0_seq_part[part] <= psum_seq[part];
                t0_ecc_part[part] <= psum_ecc[part];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        t0_data <= psum_data;
    end

    // Readback stop
    // Pops in flight are counted as readbacks because their kind is not yet
    // known. With an empty buffer, three pops in flight and the new one just
    // fit, which keeps one pop per cycle. The entry arriving now is known
    // last, so it only picks between the two thresholds.
    assign rb_arriving = psum_valid[0] && flight_3[0] && (psum_kind[0] == KIND_READBACK);
    assign rb_in_t0 = t0_live[0] && (t0_kind_part[0] == KIND_READBACK);

    assign rb_reserved = rb_level + {3'd0, rb_in_t0}
                       + {3'd0, psum_pop[0]} + {3'd0, flight_1[0]} + {3'd0, flight_2[0]};
    assign rb_room = rb_arriving ? (rb_reserved < 4'd3) : (rb_reserved < 4'd4);

    // Pop decisions
    // An entry may be popped in the cycle its count arrives. The test is an OR
    // of the two terms rather than the sum, to keep the adder off the pop.
    for (genvar part = 0; part < 4; part++) begin : g_count
        assign count_nonzero[part] = (count[part] != 6'd0) || (psum_new[part] != 3'd0);
    end

    assign joint_pop = !top_reset && !discard_mode && !(|chan_busy) && (&count_nonzero) && rb_room;

    // A RESYNC arriving now stops its own FIFO, whether it is held or leaves
    // with the other three.
    assign discard_pop = count_nonzero & ~chan_busy & ~hold & ~arrive_resync & ~in_flight
                       & {4{!top_reset && discard_mode && !busy_rise}};

    assign pop_now = {4{joint_pop}} | discard_pop;

    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            psum_pop <= '0;
        end else begin
            psum_pop <= pop_now;
        end
    end

    // Visible entries per partition
    // Both outcomes are formed ahead of the pop decision to keep it off the
    // adder.
    for (genvar part = 0; part < 4; part++) begin : g_counter
        assign count_up[part] = count[part] + {3'd0, psum_new[part]};
        assign count_down[part] = count[part] + {3'd0, psum_new[part]} - 6'd1;

        always_ff @(posedge core_clk) begin
            if (top_reset || chan_busy[part]) begin
                count[part] <= '0;
            end else if (pop_now[part]) begin
                count[part] <= count_down[part];
            end else begin
                count[part] <= count_up[part];
            end
        end
    end

    // Sticky status
    for (genvar part = 0; part < 4; part++) begin : g_status
        always_ff @(posedge core_clk) begin
            if (top_reset) begin
                status_corrected[part] <= 1'b0;
                status_uncorrectable[part] <= 1'b0;
            end else begin
                status_corrected[part] <= (status_corrected[part] && !resync_done)
                                          || (t0_live[part] && t0_ecc_part[part][0]);
                status_uncorrectable[part] <= (status_uncorrectable[part] && !resync_done)
                                              || (t0_live[part] && t0_ecc_part[part][1]);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            status_discard <= 1'b0;
            status_mismatch <= 1'b0;
        end else begin
            status_discard <= (status_discard && !resync_done) || busy_rise || mismatch;
            status_mismatch <= (status_mismatch && !resync_done) || tag_mismatch;
        end
    end

    assign accum_idle = !(|in_flight) && !(|flight_3) && !t0_any && !pipe_busy;

endmodule
