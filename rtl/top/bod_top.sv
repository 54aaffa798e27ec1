// Aubisque-BOD top level.
// Two host subchannels feed four channel partitions (A ranks 0 and 1, B ranks
// 0 and 1), whose partial sums are lined up, added and accumulated into the
// SRAMs. The top also holds the core clock mux, the core reset distribution,
// the frequency-change controller and the DFI registers under each partition.
module bod_top (
    // North edge
    input  logic         core_clk_f,
    input  logic         core_clk_s,
    input  logic         core_rst_n,
    input  logic         freq_req,
    input  logic         freq_sel,
    output logic         freq_ack,
    input  logic [1:0]   host_a_cmd_valid,
    input  logic [63:0]  host_a_cmd,
    input  logic [319:0] host_a_wr_data,
    output logic [1:0]   host_a_rd_valid,
    output logic [319:0] host_a_rd_data,
    output logic [17:0]  host_a_rd_tag,
    output logic [19:0]  host_a_credit,
    output logic [9:0]   host_a_status,
    input  logic [1:0]   host_b_cmd_valid,
    input  logic [63:0]  host_b_cmd,
    input  logic [319:0] host_b_wr_data,
    output logic [1:0]   host_b_rd_valid,
    output logic [319:0] host_b_rd_data,
    output logic [17:0]  host_b_rd_tag,
    output logic [19:0]  host_b_credit,
    output logic [9:0]   host_b_status,

    // South edge
    input  logic         lane0_clk_f,
    input  logic         lane0_clk_s,
    input  logic         lane0_rst_n,
    output logic         dfi0_cmd_valid,
    output logic [31:0]  dfi0_cmd,
    output logic         dfi0_wrdata_en,
    output logic [159:0] dfi0_wrdata,
    input  logic         dfi0_rddata_valid,
    input  logic [159:0] dfi0_rddata,
    input  logic         lane1_clk_f,
    input  logic         lane1_clk_s,
    input  logic         lane1_rst_n,
    output logic         dfi1_cmd_valid,
    output logic [31:0]  dfi1_cmd,
    output logic         dfi1_wrdata_en,
    output logic [159:0] dfi1_wrdata,
    input  logic         dfi1_rddata_valid,
    input  logic [159:0] dfi1_rddata,
    input  logic         lane2_clk_f,
    input  logic         lane2_clk_s,
    input  logic         lane2_rst_n,
    output logic         dfi2_cmd_valid,
    output logic [31:0]  dfi2_cmd,
    output logic         dfi2_wrdata_en,
    output logic [159:0] dfi2_wrdata,
    input  logic         dfi2_rddata_valid,
    input  logic [159:0] dfi2_rddata,
    input  logic         lane3_clk_f,
    input  logic         lane3_clk_s,
    input  logic         lane3_rst_n,
    output logic         dfi3_cmd_valid,
    output logic [31:0]  dfi3_cmd,
    output logic         dfi3_wrdata_en,
    output logic [159:0] dfi3_wrdata,
    input  logic         dfi3_rddata_valid,
    input  logic [159:0] dfi3_rddata,

    // East edge
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    // The top's own chains 28 to 34 are stitched after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [34:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [34:0]  scan_out
);

    // Clocks and resets
    logic               core_clk;
    logic               mux_rst_n;
    logic               top_reset;
    logic               cmd_block;
    logic [3:0]         chan_reset;
    logic               sel;
    logic               core_sel_done;
    logic [3:0]         clk_sel_done;

    // Frequency change
    logic [3:0]         drain_req;
    logic [3:0]         drained;
    logic [3:0]         drain_answered;
    logic               host_block;
    logic               host_idle_a;
    logic               host_idle_b;
    logic               accum_idle;

    // Write path and credits, by partition
    logic [3:0]         wr_valid;
    logic [3:0][31:0]   wr_cmd;
    logic [3:0][159:0]  wr_data;
    logic [3:0]         busy;
    logic [3:0][1:0]    credit_wr;
    logic [3:0][7:0]    credit_bg;
    logic [3:0]         unexpected;

    // Read FIFOs, by partition
    logic [3:0][2:0]    rd_new;
    logic [3:0]         rd_pop;
    logic [3:0]         rd_valid;
    logic [3:0][7:0]    rd_tag;
    logic [3:0][159:0]  rd_data;

    // Partial-sum FIFOs, by partition
    logic [3:0][2:0]    psum_new;
    logic [3:0]         psum_pop;
    logic [3:0]         psum_valid;
    logic [3:0][1:0]    psum_kind;
    logic [3:0][8:0]    psum_group;
    logic [3:0][7:0]    psum_seq;
    logic [3:0][1:0]    psum_ecc;
    logic [3:0][127:0]  psum_data;

    // Accumulator pipeline
    logic               t0_valid;
    logic [1:0]         t0_kind;
    logic [8:0]         t0_group;
    logic [7:0]         t0_seq;
    logic [3:0][127:0]  t0_data;
    logic [127:0]       t2_sum;
    logic [3:0]         rb_level;
    logic               pipe_busy;
    logic               rb_valid;
    logic [127:0]       rb_data;
    logic [7:0]         rb_seq;
    logic               rb_pop;
    logic [3:0]         status_corrected;
    logic [3:0]         status_uncorrectable;
    logic               status_discard;
    logic               status_mismatch;

    // DFI side of each partition
    logic [3:0]         lane_clk_io;
    logic [3:0]         lane_cmd_valid;
    logic [3:0][31:0]   lane_cmd;
    logic [3:0]         lane_wrdata_en;
    logic [3:0][159:0]  lane_wrdata;
    logic [3:0]         lane_rddata_valid;
    logic [3:0][159:0]  lane_rddata;

    // Core clock, reset and frequency change
    top_rst u_rst (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .mux_rst_n  (mux_rst_n),
        .cmd_block  (cmd_block),
        .top_reset  (top_reset),
        .chan_reset (chan_reset)
    );

    top_clk_mux u_clk_mux (
        .core_clk_f    (core_clk_f),
        .core_clk_s    (core_clk_s),
        .mux_rst_n     (mux_rst_n),
        .sel           (sel),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .core_clk      (core_clk),
        .core_sel_done (core_sel_done)
    );

    top_freq u_freq (
        .core_clk      (core_clk),
        .top_reset     (top_reset),
        .freq_req      (freq_req),
        .freq_sel      (freq_sel),
        .freq_ack      (freq_ack),
        .host_block    (host_block),
        .busy          (busy),
        .drained       (drained),
        .drain_req     (drain_req),
        .answered      (drain_answered),
        .clk_sel_done  (clk_sel_done),
        .accum_idle    (accum_idle),
        .host_idle     (host_idle_a && host_idle_b),
        .core_sel_done (core_sel_done),
        .sel           (sel)
    );

    // Host subchannel A
    top_host_if #(
        .READBACK (1'b1)
    ) u_host_a (
        .core_clk             (core_clk),
        .top_reset            (top_reset),
        .cmd_block            (cmd_block),
        .host_cmd_valid       (host_a_cmd_valid),
        .host_cmd             (host_a_cmd),
        .host_wr_data         (host_a_wr_data),
        .host_rd_valid        (host_a_rd_valid),
        .host_rd_data         (host_a_rd_data),
        .host_rd_tag          (host_a_rd_tag),
        .host_credit          (host_a_credit),
        .host_status          (host_a_status),
        .host_block           (host_block),
        .idle                 (host_idle_a),
        .core_wr_valid        (wr_valid[1:0]),
        .core_wr_cmd          (wr_cmd[1:0]),
        .core_wr_data         (wr_data[1:0]),
        .core_busy            (busy[1:0]),
        .core_credit_wr       (credit_wr[1:0]),
        .core_credit_bg       (credit_bg[1:0]),
        .core_unexpected      (unexpected[1:0]),
        .core_rd_new          (rd_new[1:0]),
        .core_rd_pop          (rd_pop[1:0]),
        .core_rd_valid        (rd_valid[1:0]),
        .core_rd_tag          (rd_tag[1:0]),
        .core_rd_data         (rd_data[1:0]),
        .status_corrected     (status_corrected[1:0]),
        .status_uncorrectable (status_uncorrectable[1:0]),
        .status_discard       (status_discard),
        .status_mismatch      (status_mismatch),
        .rb_valid             (rb_valid),
        .rb_data              (rb_data),
        .rb_seq               (rb_seq),
        .rb_pop               (rb_pop)
    );

    // Host subchannel B
    // Subchannel B has no readback slot, so its readback pins are idle.
    /* verilator lint_off PINCONNECTEMPTY */
    top_host_if #(
        .READBACK (1'b0)
    ) u_host_b (
        .core_clk             (core_clk),
        .top_reset            (top_reset),
        .cmd_block            (cmd_block),
        .host_cmd_valid       (host_b_cmd_valid),
        .host_cmd             (host_b_cmd),
        .host_wr_data         (host_b_wr_data),
        .host_rd_valid        (host_b_rd_valid),
        .host_rd_data         (host_b_rd_data),
        .host_rd_tag          (host_b_rd_tag),
        .host_credit          (host_b_credit),
        .host_status          (host_b_status),
        .host_block           (host_block),
        .idle                 (host_idle_b),
        .core_wr_valid        (wr_valid[3:2]),
        .core_wr_cmd          (wr_cmd[3:2]),
        .core_wr_data         (wr_data[3:2]),
        .core_busy            (busy[3:2]),
        .core_credit_wr       (credit_wr[3:2]),
        .core_credit_bg       (credit_bg[3:2]),
        .core_unexpected      (unexpected[3:2]),
        .core_rd_new          (rd_new[3:2]),
        .core_rd_pop          (rd_pop[3:2]),
        .core_rd_valid        (rd_valid[3:2]),
        .core_rd_tag          (rd_tag[3:2]),
        .core_rd_data         (rd_data[3:2]),
        .status_corrected     (status_corrected[3:2]),
        .status_uncorrectable (status_uncorrectable[3:2]),
        .status_discard       (status_discard),
        .status_mismatch      (status_mismatch),
        .rb_valid             (1'b0),
        .rb_data              (128'd0),
        .rb_seq               (8'd0),
        .rb_pop               ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Partial sums, reduction and accumulation
    top_ret_align u_ret_align (
        .core_clk             (core_clk),
        .top_reset            (top_reset),
        .chan_busy            (busy),
        .drain_answered       (drain_answered),
        .psum_new             (psum_new),
        .psum_pop             (psum_pop),
        .psum_valid           (psum_valid),
        .psum_kind            (psum_kind),
        .psum_group           (psum_group),
        .psum_seq             (psum_seq),
        .psum_ecc             (psum_ecc),
        .psum_data            (psum_data),
        .t0_valid             (t0_valid),
        .t0_kind              (t0_kind),
        .t0_group             (t0_group),
        .t0_seq               (t0_seq),
        .t0_data              (t0_data),
        .rb_level             (rb_level),
        .pipe_busy            (pipe_busy),
        .status_corrected     (status_corrected),
        .status_uncorrectable (status_uncorrectable),
        .status_discard       (status_discard),
        .status_mismatch      (status_mismatch),
        .accum_idle           (accum_idle)
    );

    top_reduce u_reduce (
        .core_clk (core_clk),
        .t0_data  (t0_data),
        .t2_sum   (t2_sum)
    );

    top_accum u_accum (
        .core_clk  (core_clk),
        .top_reset (top_reset),
        .t0_valid  (t0_valid),
        .t0_kind   (t0_kind),
        .t0_group  (t0_group),
        .t0_seq    (t0_seq),
        .t2_sum    (t2_sum),
        .rb_valid  (rb_valid),
        .rb_data   (rb_data),
        .rb_seq    (rb_seq),
        .rb_pop    (rb_pop),
        .rb_level  (rb_level),
        .pipe_busy (pipe_busy)
    );

    // Partition 0
    bod_chan u_chan0 (
        .core_clk          (core_clk),
        .core_reset        (chan_reset[0]),
        .clk_sel           (sel),
        .clk_sel_done      (clk_sel_done[0]),
        .core_wr_valid     (wr_valid[0]),
        .core_wr_cmd       (wr_cmd[0]),
        .core_wr_data      (wr_data[0]),
        .core_drain_req    (drain_req[0]),
        .core_busy         (busy[0]),
        .core_credit_wr    (credit_wr[0]),
        .core_credit_bg    (credit_bg[0]),
        .core_drained      (drained[0]),
        .core_unexpected   (unexpected[0]),
        .core_psum_new     (psum_new[0]),
        .core_psum_pop     (psum_pop[0]),
        .core_psum_valid   (psum_valid[0]),
        .core_psum_kind    (psum_kind[0]),
        .core_psum_group   (psum_group[0]),
        .core_psum_seq     (psum_seq[0]),
        .core_psum_ecc     (psum_ecc[0]),
        .core_psum_data    (psum_data[0]),
        .core_rd_new       (rd_new[0]),
        .core_rd_pop       (rd_pop[0]),
        .core_rd_valid     (rd_valid[0]),
        .core_rd_tag       (rd_tag[0]),
        .core_rd_data      (rd_data[0]),
        .lane_clk_f        (lane0_clk_f),
        .lane_clk_s        (lane0_clk_s),
        .lane_rst_n        (lane0_rst_n),
        .lane_clk_io       (lane_clk_io[0]),
        .lane_cmd_valid    (lane_cmd_valid[0]),
        .lane_cmd          (lane_cmd[0]),
        .lane_wrdata_en    (lane_wrdata_en[0]),
        .lane_wrdata       (lane_wrdata[0]),
        .lane_rddata_valid (lane_rddata_valid[0]),
        .lane_rddata       (lane_rddata[0]),
        .scan_clk          (scan_clk),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[6:0]),
        .scan_out          (scan_out[6:0])
    );

    top_dfi_io u_dfi0 (
        .lane_clk_io       (lane_clk_io[0]),
        .lane_cmd_valid    (lane_cmd_valid[0]),
        .lane_cmd          (lane_cmd[0]),
        .lane_wrdata_en    (lane_wrdata_en[0]),
        .lane_wrdata       (lane_wrdata[0]),
        .lane_rddata_valid (lane_rddata_valid[0]),
        .lane_rddata       (lane_rddata[0]),
        .dfi_cmd_valid     (dfi0_cmd_valid),
        .dfi_cmd           (dfi0_cmd),
        .dfi_wrdata_en     (dfi0_wrdata_en),
        .dfi_wrdata        (dfi0_wrdata),
        .dfi_rddata_valid  (dfi0_rddata_valid),
        .dfi_rddata        (dfi0_rddata)
    );

    // Partition 1
    bod_chan u_chan1 (
        .core_clk          (core_clk),
        .core_reset        (chan_reset[1]),
        .clk_sel           (sel),
        .clk_sel_done      (clk_sel_done[1]),
        .core_wr_valid     (wr_valid[1]),
        .core_wr_cmd       (wr_cmd[1]),
        .core_wr_data      (wr_data[1]),
        .core_drain_req    (drain_req[1]),
        .core_busy         (busy[1]),
        .core_credit_wr    (credit_wr[1]),
        .core_credit_bg    (credit_bg[1]),
        .core_drained      (drained[1]),
        .core_unexpected   (unexpected[1]),
        .core_psum_new     (psum_new[1]),
        .core_psum_pop     (psum_pop[1]),
        .core_psum_valid   (psum_valid[1]),
        .core_psum_kind    (psum_kind[1]),
        .core_psum_group   (psum_group[1]),
        .core_psum_seq     (psum_seq[1]),
        .core_psum_ecc     (psum_ecc[1]),
        .core_psum_data    (psum_data[1]),
        .core_rd_new       (rd_new[1]),
        .core_rd_pop       (rd_pop[1]),
        .core_rd_valid     (rd_valid[1]),
        .core_rd_tag       (rd_tag[1]),
        .core_rd_data      (rd_data[1]),
        .lane_clk_f        (lane1_clk_f),
        .lane_clk_s        (lane1_clk_s),
        .lane_rst_n        (lane1_rst_n),
        .lane_clk_io       (lane_clk_io[1]),
        .lane_cmd_valid    (lane_cmd_valid[1]),
        .lane_cmd          (lane_cmd[1]),
        .lane_wrdata_en    (lane_wrdata_en[1]),
        .lane_wrdata       (lane_wrdata[1]),
        .lane_rddata_valid (lane_rddata_valid[1]),
        .lane_rddata       (lane_rddata[1]),
        .scan_clk          (scan_clk),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[13:7]),
        .scan_out          (scan_out[13:7])
    );

    top_dfi_io u_dfi1 (
        .lane_clk_io       (lane_clk_io[1]),
        .lane_cmd_valid    (lane_cmd_valid[1]),
        .lane_cmd          (lane_cmd[1]),
        .lane_wrdata_en    (lane_wrdata_en[1]),
        .lane_wrdata       (lane_wrdata[1]),
        .lane_rddata_valid (lane_rddata_valid[1]),
        .lane_rddata       (lane_rddata[1]),
        .dfi_cmd_valid     (dfi1_cmd_valid),
        .dfi_cmd           (dfi1_cmd),
        .dfi_wrdata_en     (dfi1_wrdata_en),
        .dfi_wrdata        (dfi1_wrdata),
        .dfi_rddata_valid  (dfi1_rddata_valid),
        .dfi_rddata        (dfi1_rddata)
    );

    // Partition 2
    bod_chan u_chan2 (
        .core_clk          (core_clk),
        .core_reset        (chan_reset[2]),
        .clk_sel           (sel),
        .clk_sel_done      (clk_sel_done[2]),
        .core_wr_valid     (wr_valid[2]),
        .core_wr_cmd       (wr_cmd[2]),
        .core_wr_data      (wr_data[2]),
        .core_drain_req    (drain_req[2]),
        .core_busy         (busy[2]),
        .core_credit_wr    (credit_wr[2]),
        .core_credit_bg    (credit_bg[2]),
        .core_drained      (drained[2]),
        .core_unexpected   (unexpected[2]),
        .core_psum_new     (psum_new[2]),
        .core_psum_pop     (psum_pop[2]),
        .core_psum_valid   (psum_valid[2]),
        .core_psum_kind    (psum_kind[2]),
        .core_psum_group   (psum_group[2]),
        .core_psum_seq     (psum_seq[2]),
        .core_psum_ecc     (psum_ecc[2]),
        .core_psum_data    (psum_data[2]),
        .core_rd_new       (rd_new[2]),
        .core_rd_pop       (rd_pop[2]),
        .core_rd_valid     (rd_valid[2]),
        .core_rd_tag       (rd_tag[2]),
        .core_rd_data      (rd_data[2]),
        .lane_clk_f        (lane2_clk_f),
        .lane_clk_s        (lane2_clk_s),
        .lane_rst_n        (lane2_rst_n),
        .lane_clk_io       (lane_clk_io[2]),
        .lane_cmd_valid    (lane_cmd_valid[2]),
        .lane_cmd          (lane_cmd[2]),
        .lane_wrdata_en    (lane_wrdata_en[2]),
        .lane_wrdata       (lane_wrdata[2]),
        .lane_rddata_valid (lane_rddata_valid[2]),
        .lane_rddata       (lane_rddata[2]),
        .scan_clk          (scan_clk),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[20:14]),
        .scan_out          (scan_out[20:14])
    );

    top_dfi_io u_dfi2 (
        .lane_clk_io       (lane_clk_io[2]),
        .lane_cmd_valid    (lane_cmd_valid[2]),
        .lane_cmd          (lane_cmd[2]),
        .lane_wrdata_en    (lane_wrdata_en[2]),
        .lane_wrdata       (lane_wrdata[2]),
        .lane_rddata_valid (lane_rddata_valid[2]),
        .lane_rddata       (lane_rddata[2]),
        .dfi_cmd_valid     (dfi2_cmd_valid),
        .dfi_cmd           (dfi2_cmd),
        .dfi_wrdata_en     (dfi2_wrdata_en),
        .dfi_wrdata        (dfi2_wrdata),
        .dfi_rddata_valid  (dfi2_rddata_valid),
        .dfi_rddata        (dfi2_rddata)
    );

    // Partition 3
    bod_chan u_chan3 (
        .core_clk          (core_clk),
        .core_reset        (chan_reset[3]),
        .clk_sel           (sel),
        .clk_sel_done      (clk_sel_done[3]),
        .core_wr_valid     (wr_valid[3]),
        .core_wr_cmd       (wr_cmd[3]),
        .core_wr_data      (wr_data[3]),
        .core_drain_req    (drain_req[3]),
        .core_busy         (busy[3]),
        .core_credit_wr    (credit_wr[3]),
        .core_credit_bg    (credit_bg[3]),
        .core_drained      (drained[3]),
        .core_unexpected   (unexpected[3]),
        .core_psum_new     (psum_new[3]),
        .core_psum_pop     (psum_pop[3]),
        .core_psum_valid   (psum_valid[3]),
        .core_psum_kind    (psum_kind[3]),
        .core_psum_group   (psum_group[3]),
        .core_psum_seq     (psum_seq[3]),
        .core_psum_ecc     (psum_ecc[3]),
        .core_psum_data    (psum_data[3]),
        .core_rd_new       (rd_new[3]),
        .core_rd_pop       (rd_pop[3]),
        .core_rd_valid     (rd_valid[3]),
        .core_rd_tag       (rd_tag[3]),
        .core_rd_data      (rd_data[3]),
        .lane_clk_f        (lane3_clk_f),
        .lane_clk_s        (lane3_clk_s),
        .lane_rst_n        (lane3_rst_n),
        .lane_clk_io       (lane_clk_io[3]),
        .lane_cmd_valid    (lane_cmd_valid[3]),
        .lane_cmd          (lane_cmd[3]),
        .lane_wrdata_en    (lane_wrdata_en[3]),
        .lane_wrdata       (lane_wrdata[3]),
        .lane_rddata_valid (lane_rddata_valid[3]),
        .lane_rddata       (lane_rddata[3]),
        .scan_clk          (scan_clk),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[27:21]),
        .scan_out          (scan_out[27:21])
    );

    top_dfi_io u_dfi3 (
        .lane_clk_io       (lane_clk_io[3]),
        .lane_cmd_valid    (lane_cmd_valid[3]),
        .lane_cmd          (lane_cmd[3]),
        .lane_wrdata_en    (lane_wrdata_en[3]),
        .lane_wrdata       (lane_wrdata[3]),
        .lane_rddata_valid (lane_rddata_valid[3]),
        .lane_rddata       (lane_rddata[3]),
        .dfi_cmd_valid     (dfi3_cmd_valid),
        .dfi_cmd           (dfi3_cmd),
        .dfi_wrdata_en     (dfi3_wrdata_en),
        .dfi_wrdata        (dfi3_wrdata),
        .dfi_rddata_valid  (dfi3_rddata_valid),
        .dfi_rddata        (dfi3_rddata)
    );

    assign scan_out[34:28] = '0;

endmodule
