// Channel partition of one rank. Host commands cross the write FIFO into the
// lane domain, where they are decoded, queued, scheduled and mapped onto the
// DFI. Returns come back through the inverse map and the SEC-DED decode into
// the return FIFOs. Every signal at the pins is registered, and the lane
// domain runs on its own clock mux.
module bod_chan #(
  parameter int OPERAND_DEPTH = 2
) (
  // core domain
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         clk_sel,
  output logic         clk_sel_done,
  input  logic         core_wr_valid,
  input  logic [31:0]  core_wr_cmd,
  input  logic [159:0] core_wr_data,
  input  logic         core_drain_req,
  output logic         core_busy,
  output logic [1:0]   core_credit_wr,
  output logic [7:0]   core_credit_bg,
  output logic         core_drained,
  output logic         core_unexpected,
  output logic [2:0]   core_psum_new,
  input  logic         core_psum_pop,
  output logic         core_psum_valid,
  output logic [1:0]   core_psum_kind,
  output logic [8:0]   core_psum_group,
  output logic [7:0]   core_psum_seq,
  output logic [1:0]   core_psum_ecc,
  output logic [127:0] core_psum_data,
  output logic [2:0]   core_rd_new,
  input  logic         core_rd_pop,
  output logic         core_rd_valid,
  output logic [7:0]   core_rd_tag,
  output logic [159:0] core_rd_data,

  // lane domain
  input  logic         lane_clk_f,
  input  logic         lane_clk_s,
  input  logic         lane_rst_n,
  output logic         lane_clk_io,
  output logic         lane_cmd_valid,
  output logic [31:0]  lane_cmd,
  output logic         lane_wrdata_en,
  output logic [159:0] lane_wrdata,
  input  logic         lane_rddata_valid,
  input  logic [159:0] lane_rddata,

  // scan
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]   scan_out
);

  logic lane_clk;

  assign scan_out = 7'd0;

  // Core pin registers
  logic         core_reset_pin;
  logic         clk_sel_pin;
  logic         wr_valid_pin;
  logic [31:0]  wr_cmd_pin;
  logic [159:0] wr_data_pin;
  logic         drain_req_pin;

  always_ff @(posedge core_clk) begin
    core_reset_pin <= core_reset;
    clk_sel_pin <= clk_sel;
    wr_valid_pin <= core_wr_valid;
    wr_cmd_pin <= core_wr_cmd;
    wr_data_pin <= core_wr_data;
    drain_req_pin <= core_drain_req;
  end

  // Clock mux
  chan_clk_mux u_clk_mux (
    .lane_clk_f   (lane_clk_f),
    .lane_clk_s   (lane_clk_s),
    .clk_sel      (clk_sel_pin),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .core_clk     (core_clk),
    .lane_clk_io  (lane_clk),
    .clk_sel_done (clk_sel_done)
  );

  assign lane_clk_io = lane_clk;

  // Reset handshake, credits and status
  logic       core_ptr_reset;
  logic       lane_reset;
  logic       lane_halt;
  logic       lane_ptr_reset;
  logic [4:0] core_freed;
  logic       drain_inserted;
  logic [7:0] bg_issued;
  logic       drain_done;
  logic       unexpected_set;
  logic       resync_seen;
  logic       lane_clk_sel;

  chan_link #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_link (
    .core_clk        (core_clk),
    .core_reset      (core_reset_pin),
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .core_ptr_reset  (core_ptr_reset),
    .core_busy       (core_busy),
    .lane_reset      (lane_reset),
    .lane_halt       (lane_halt),
    .lane_ptr_reset  (lane_ptr_reset),
    .core_freed      (core_freed),
    .drain_inserted  (drain_inserted),
    .core_credit_wr  (core_credit_wr),
    .bg_issued       (bg_issued),
    .core_credit_bg  (core_credit_bg),
    .drain_done      (drain_done),
    .core_drained    (core_drained),
    .unexpected_set  (unexpected_set),
    .resync_seen     (resync_seen),
    .core_unexpected (core_unexpected),
    .clk_sel         (clk_sel_pin),
    .lane_clk_sel    (lane_clk_sel)
  );

  // Write FIFO
  logic         fifo_valid;
  logic         fifo_drain;
  logic [31:0]  fifo_cmd;
  logic [159:0] fifo_data;
  logic         fifo_pop;

  chan_wr_fifo u_wr_fifo (
    .core_clk       (core_clk),
    .core_busy      (core_busy),
    .core_ptr_reset (core_ptr_reset),
    .scan_en        (scan_en),
    .core_wr_valid  (wr_valid_pin),
    .core_wr_cmd    (wr_cmd_pin),
    .core_wr_data   (wr_data_pin),
    .drain_req      (drain_req_pin),
    .drain_inserted (drain_inserted),
    .core_freed     (core_freed),
    .lane_clk       (lane_clk),
    .lane_halt      (lane_halt),
    .lane_ptr_reset (lane_ptr_reset),
    .fifo_valid     (fifo_valid),
    .fifo_drain     (fifo_drain),
    .fifo_cmd       (fifo_cmd),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop)
  );

  // Decode
  logic         push_compute;
  logic         push_marker;
  logic [1:0]   push_mkind;
  logic         push_normal;
  logic [31:0]  push_cmd;
  logic [159:0] push_data;
  logic [7:0]   compute_full;
  logic         marker_full;
  logic         normal_full;
  logic         cfg_load_map_wr;
  logic         cfg_load_map_rd;
  logic         cfg_load_spacing;
  logic [159:0] cfg_data;
  logic         queues_empty;
  logic         expect_empty;
  logic         sched_idle;
  logic [5:0]   psum_used;
  logic [4:0]   rd_used;

  chan_decode u_decode (
    .lane_clk         (lane_clk),
    .lane_halt        (lane_halt),
    .fifo_valid       (fifo_valid),
    .fifo_drain       (fifo_drain),
    .fifo_cmd         (fifo_cmd),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .push_compute     (push_compute),
    .push_marker      (push_marker),
    .push_mkind       (push_mkind),
    .push_normal      (push_normal),
    .push_cmd         (push_cmd),
    .push_data        (push_data),
    .compute_full     (compute_full),
    .marker_full      (marker_full),
    .normal_full      (normal_full),
    .cfg_load_map_wr  (cfg_load_map_wr),
    .cfg_load_map_rd  (cfg_load_map_rd),
    .cfg_load_spacing (cfg_load_spacing),
    .cfg_data         (cfg_data),
    .queues_empty     (queues_empty),
    .expect_empty     (expect_empty),
    .sched_idle       (sched_idle),
    .psum_used        (psum_used),
    .rd_used          (rd_used),
    .drain_done       (drain_done),
    .resync_seen      (resync_seen)
  );

  // Configuration
  logic [39:0] map_nsel;
  logic [79:0] map_bsel;
  logic [39:0] map_isel;
  logic [79:0] map_ibsel;
  logic [5:0]  ccd_l;
  logic [5:0]  ccd_s;

  chan_cfg u_cfg (
    .lane_clk         (lane_clk),
    .lane_reset       (lane_reset),
    .cfg_load_map_wr  (cfg_load_map_wr),
    .cfg_load_map_rd  (cfg_load_map_rd),
    .cfg_load_spacing (cfg_load_spacing),
    .cfg_data         (cfg_data),
    .lane_clk_sel     (lane_clk_sel),
    .map_nsel         (map_nsel),
    .map_bsel         (map_bsel),
    .map_isel         (map_isel),
    .map_ibsel        (map_ibsel),
    .ccd_l            (ccd_l),
    .ccd_s            (ccd_s)
  );

  // Operand stage
  logic         head_order_valid;
  logic         head_order_marker;
  logic [2:0]   head_order_bg;
  logic         pop_order;
  logic [63:0]  head_compute_data;
  logic [1:0]   head_compute_bank;
  logic [5:0]   head_compute_column;
  logic [8:0]   head_compute_group;
  logic [7:0]   head_compute_seq;
  logic [1:0]   head_marker_mkind;
  logic [8:0]   head_marker_group;
  logic [7:0]   head_marker_seq;
  logic         head_normal_valid;
  logic [31:0]  head_normal_cmd;
  logic [159:0] head_normal_data;
  logic         pop_normal;

  chan_operand #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_operand (
    .lane_clk            (lane_clk),
    .lane_halt           (lane_halt),
    .scan_en             (scan_en),
    .push_compute        (push_compute),
    .push_marker         (push_marker),
    .push_mkind          (push_mkind),
    .push_normal         (push_normal),
    .push_cmd            (push_cmd),
    .push_data           (push_data),
    .compute_full        (compute_full),
    .marker_full         (marker_full),
    .normal_full         (normal_full),
    .queues_empty        (queues_empty),
    .head_order_valid    (head_order_valid),
    .head_order_marker   (head_order_marker),
    .head_order_bg       (head_order_bg),
    .pop_order           (pop_order),
    .head_compute_data   (head_compute_data),
    .head_compute_bank   (head_compute_bank),
    .head_compute_column (head_compute_column),
    .head_compute_group  (head_compute_group),
    .head_compute_seq    (head_compute_seq),
    .head_marker_mkind   (head_marker_mkind),
    .head_marker_group   (head_marker_group),
    .head_marker_seq     (head_marker_seq),
    .head_normal_valid   (head_normal_valid),
    .head_normal_cmd     (head_normal_cmd),
    .head_normal_data    (head_normal_data),
    .pop_normal          (pop_normal)
  );

  // Scheduler
  logic         expect_full;
  logic         psum_written;
  logic         rd_written;
  logic         iss_cmd_valid;
  logic [31:0]  iss_cmd;
  logic         iss_data_en;
  logic [159:0] iss_data;
  logic         expect_push;
  logic [1:0]   expect_kind;
  logic [1:0]   expect_mkind;
  logic [8:0]   expect_group;
  logic [7:0]   expect_tag;

  chan_sched u_sched (
    .lane_clk            (lane_clk),
    .lane_reset          (lane_reset),
    .lane_halt           (lane_halt),
    .ccd_l               (ccd_l),
    .ccd_s               (ccd_s),
    .head_order_valid    (head_order_valid),
    .head_order_marker   (head_order_marker),
    .head_order_bg       (head_order_bg),
    .head_compute_data   (head_compute_data),
    .head_compute_bank   (head_compute_bank),
    .head_compute_column (head_compute_column),
    .head_compute_group  (head_compute_group),
    .head_compute_seq    (head_compute_seq),
    .head_marker_mkind   (head_marker_mkind),
    .head_marker_group   (head_marker_group),
    .head_marker_seq     (head_marker_seq),
    .head_normal_valid   (head_normal_valid),
    .head_normal_cmd     (head_normal_cmd),
    .head_normal_data    (head_normal_data),
    .pop_order           (pop_order),
    .pop_normal          (pop_normal),
    .expect_full         (expect_full),
    .psum_used           (psum_used),
    .rd_used             (rd_used),
    .psum_written        (psum_written),
    .rd_written          (rd_written),
    .iss_cmd_valid       (iss_cmd_valid),
    .iss_cmd             (iss_cmd),
    .iss_data_en         (iss_data_en),
    .iss_data            (iss_data),
    .expect_push         (expect_push),
    .expect_kind         (expect_kind),
    .expect_mkind        (expect_mkind),
    .expect_group        (expect_group),
    .expect_tag          (expect_tag),
    .bg_issued           (bg_issued),
    .sched_idle          (sched_idle)
  );

  // Lane command pin register
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      lane_cmd_valid <= 1'b0;
    end else begin
      lane_cmd_valid <= iss_cmd_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_cmd <= iss_cmd;
  end

  // Lane map
  logic         fwd_out_valid;
  logic [159:0] fwd_out_data;
  logic         rddata_valid_pin;
  logic [159:0] rddata_pin;
  logic         inv_out_valid;
  logic [159:0] inv_out_data;

  chan_slicer u_slicer (
    .lane_clk      (lane_clk),
    .lane_reset    (lane_reset),
    .map_nsel      (map_nsel),
    .map_bsel      (map_bsel),
    .map_isel      (map_isel),
    .map_ibsel     (map_ibsel),
    .fwd_valid     (iss_data_en),
    .fwd_data      (iss_data),
    .fwd_out_valid (fwd_out_valid),
    .fwd_out_data  (fwd_out_data),
    .inv_valid     (rddata_valid_pin),
    .inv_data      (rddata_pin),
    .inv_out_valid (inv_out_valid),
    .inv_out_data  (inv_out_data)
  );

  // Write data and read data pin registers
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      lane_wrdata_en <= 1'b0;
      rddata_valid_pin <= 1'b0;
    end else begin
      lane_wrdata_en <= fwd_out_valid;
      rddata_valid_pin <= lane_rddata_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_wrdata <= fwd_out_data;
    rddata_pin <= lane_rddata;
  end

  // Return decode
  logic         ret_valid;
  logic [159:0] ret_raw;
  logic [127:0] ret_psum;
  logic [1:0]   ret_ecc;

  chan_gather u_gather (
    .lane_clk   (lane_clk),
    .lane_reset (lane_reset),
    .in_valid   (inv_out_valid),
    .in_data    (inv_out_data),
    .ret_valid  (ret_valid),
    .ret_raw    (ret_raw),
    .ret_psum   (ret_psum),
    .ret_ecc    (ret_ecc)
  );

  // Expected returns
  logic         psum_wr;
  logic [148:0] psum_wdata;
  logic         rd_wr;
  logic [167:0] rd_wdata;

  chan_expect u_expect (
    .lane_clk       (lane_clk),
    .lane_halt      (lane_halt),
    .scan_en        (scan_en),
    .expect_push    (expect_push),
    .expect_kind    (expect_kind),
    .expect_mkind   (expect_mkind),
    .expect_group   (expect_group),
    .expect_tag     (expect_tag),
    .expect_full    (expect_full),
    .expect_empty   (expect_empty),
    .ret_valid      (ret_valid),
    .ret_raw        (ret_raw),
    .ret_psum       (ret_psum),
    .ret_ecc        (ret_ecc),
    .psum_wr        (psum_wr),
    .psum_wdata     (psum_wdata),
    .rd_wr          (rd_wr),
    .rd_wdata       (rd_wdata),
    .psum_written   (psum_written),
    .rd_written     (rd_written),
    .unexpected_set (unexpected_set)
  );

  // Return FIFOs
  chan_ret_fifo u_ret_fifo (
    .lane_clk        (lane_clk),
    .lane_halt       (lane_halt),
    .lane_ptr_reset  (lane_ptr_reset),
    .scan_en         (scan_en),
    .psum_wr         (psum_wr),
    .psum_wdata      (psum_wdata),
    .rd_wr           (rd_wr),
    .rd_wdata        (rd_wdata),
    .psum_used       (psum_used),
    .rd_used         (rd_used),
    .core_clk        (core_clk),
    .core_busy       (core_busy),
    .core_ptr_reset  (core_ptr_reset),
    .core_psum_new   (core_psum_new),
    .core_psum_pop   (core_psum_pop),
    .core_psum_valid (core_psum_valid),
    .core_psum_kind  (core_psum_kind),
    .core_psum_group (core_psum_group),
    .core_psum_seq   (core_psum_seq),
    .core_psum_ecc   (core_psum_ecc),
    .core_psum_data  (core_psum_data),
    .core_rd_new     (core_rd_new),
    .core_rd_pop     (core_rd_pop),
    .core_rd_valid   (core_rd_valid),
    .core_rd_tag     (core_rd_tag),
    .core_rd_data    (core_rd_data)
  );

endmodule
