// top_freq and the core reset, one formal step a core clock edge, under a
// mux report that behaves as the mux proofs show
module freq_select_env (
    input wire core_clk
);

    localparam EDGES = 12;
    localparam RESET_EDGES = 24;

    wire       core_rst_n = $anyseq;
    wire       freq_req = $anyseq;
    wire       freq_sel = $anyseq;
    wire [3:0] busy = $anyseq;
    wire [3:0] drained = $anyseq;
    wire [3:0] clk_sel_done = $anyseq;
    wire       accum_idle = $anyseq;
    wire       host_idle = $anyseq;
    wire       core_sel_done = $anyseq;

    wire       mux_rst_n;
    wire       top_reset;
    wire [3:0] chan_reset;
    wire       sel;
    wire       freq_ack;
    wire       host_block;
    wire [3:0] drain_req;

    top_rst u_rst (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .mux_rst_n  (mux_rst_n),
        .cmd_block  (),
        .top_reset  (top_reset),
        .chan_reset (chan_reset)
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
        .answered      (),
        .clk_sel_done  (clk_sel_done),
        .accum_idle    (accum_idle),
        .host_idle     (host_idle),
        .core_sel_done (core_sel_done),
        .sel           (sel)
    );

    reg       mux_rst_n_past = 1'b0;
    reg       sel_past;
    reg       sel_past_2;
    reg       sel_past_3;
    reg       report_past;
    reg       freq_sel_past;
    reg [5:0] low_edges = 6'd0;
    reg [4:0] quiet_edges = 5'd0;

    always @(posedge core_clk) begin
        mux_rst_n_past <= mux_rst_n;
        sel_past <= sel;
        sel_past_2 <= sel_past;
        sel_past_3 <= sel_past_2;
        report_past <= core_sel_done;
        freq_sel_past <= freq_sel;
        if (mux_rst_n) begin
            low_edges <= 6'd0;
        end else if (low_edges != 6'd63) begin
            low_edges <= low_edges + 6'd1;
        end
        if (!mux_rst_n || sel != sel_past) begin
            quiet_edges <= 5'd0;
        end else if (quiet_edges != 5'd31) begin
            quiet_edges <= quiet_edges + 5'd1;
        end
    end

    always @(*) begin
        // Core reset from the start, each at least RESET_EDGES long
        if (mux_rst_n && !mux_rst_n_past) begin
            assume (low_edges >= RESET_EDGES);
        end

        // The host holds freq_sel from the fall of core_rst_n until the core
        // domain has left reset.
        if (!core_rst_n || top_reset) begin
            assume (freq_sel == freq_sel_past);
        end

        // Out of reset the report only moves to the select, and it matches a
        // held select within EDGES edges, with margin.
        if (mux_rst_n && mux_rst_n_past && core_sel_done != report_past) begin
            assume (core_sel_done == sel_past);
        end
        if (mux_rst_n && sel == sel_past && quiet_edges > EDGES + 2) begin
            assume (core_sel_done == sel);
        end

        // select_held and select_settled of top_clk_mux
        if (mux_rst_n && mux_rst_n_past && sel != sel_past) begin
            select_held: assert (report_past == sel_past);
        end
        if (mux_rst_n && !mux_rst_n_past) begin
            select_settled: assert (sel == sel_past && sel == sel_past_2 && sel == sel_past_3);
        end
    end

    // The select moves both ways while out of reset
    always @(*) begin
        cover (mux_rst_n && mux_rst_n_past && sel && !sel_past);
        cover (mux_rst_n && mux_rst_n_past && !sel && sel_past);
    end

endmodule
