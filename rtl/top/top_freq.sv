// Frequency-change controller.
// A synchronized freq_req blocks host commands and, once the command pipeline
// has emptied, sends a drain entry to every rank. When all four have answered
// with a toggle of drained and nothing is left in flight, the new set point is
// driven to every clock mux, and freq_ack rises 16 core cycles after all of
// them report it. A rank that goes busy is drained again once its flush ends.
module top_freq (
    input  logic       core_clk,
    input  logic       top_reset,

    // Host handshake, asynchronous
    input  logic       freq_req,
    input  logic       freq_sel,
    output logic       freq_ack,
    output logic       host_block,

    // Partitions
    input  logic [3:0] busy,
    input  logic [3:0] drained,
    output logic [3:0] drain_req,
    output logic [3:0] answered,
    input  logic [3:0] clk_sel_done,

    // Top
    input  logic       accum_idle,
    input  logic       host_idle,
    input  logic       core_sel_done,
    output logic       sel
);

    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        DRAIN,
        SWITCH,
        ACK
    } state_t;

    state_t     state;
    logic       req_sync;
    logic       sel_sync;
    logic       target;
    logic [4:0] wait_count;
    logic [15:0] reset_age;
    logic [3:0] requested;
    logic [3:0] drained_level;
    logic       drain_done;
    logic       switch_done;

    bod_sync u_req_sync (
        .clk (core_clk),
        .d   (freq_req),
        .q   (req_sync)
    );

    bod_sync u_sel_sync (
        .clk (core_clk),
        .d   (freq_sel),
        .q   (sel_sync)
    );

    assign drain_done = (&answered) && !(|busy) && accum_idle && host_idle;
    assign switch_done = (core_sel_done == sel) && (clk_sel_done == {4{sel}});

    // Sequence
    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            state <= IDLE;
            target <= 1'b0;
            wait_count <= '0;
            freq_ack <= 1'b0;
            host_block <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (req_sync) begin
                        state <= SETTLE;
                        wait_count <= '0;
                        host_block <= 1'b1;
                    end
                end

                // Let the last host command pass the input and output
                // registers, so that every drain entry lands behind it. The
                // target is taken at the end, since freq_sel and freq_req
                // cross through separate synchronizers and may arrive a cycle
                // apart.
                SETTLE: begin
                    wait_count <= wait_count + 5'd1;
                    if (wait_count == 5'd3) begin
                        state <= DRAIN;
                        target <= sel_sync;
                    end
                end

                DRAIN: begin
                    wait_count <= '0;
                    if (drain_done) begin
                        state <= SWITCH;
                    end
                end

                SWITCH: begin
                    if (!switch_done) begin
                        wait_count <= '0;
                    end else if (wait_count == 5'd16) begin
                        state <= ACK;
                        freq_ack <= 1'b1;
                    end else begin
                        wait_count <= wait_count + 5'd1;
                    end
                end

                ACK: begin
                    if (!req_sync) begin
                        state <= IDLE;
                        freq_ack <= 1'b0;
                        host_block <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Age of a core reset. A shift register of ones rather than a counter,
    // because nothing clears it before the first reset, and only ones
    // shifted in during the reset give a known age from an unknown start.
    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            reset_age <= {reset_age[14:0], 1'b1};
        end else begin
            reset_age <= '0;
        end
    end

    // Select, follows freq_sel through a core reset. It waits 16 cycles into
    // the reset so that every lane side has halted and its DFI pipeline has
    // emptied before a lane mux can switch.
    always_ff @(posedge core_clk) begin
        if (top_reset && reset_age[15]) begin
            sel <= sel_sync;
        end else if (!top_reset && state == DRAIN && drain_done) begin
            sel <= target;
        end
    end

    // Drain request and answer of each rank
    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            requested <= '0;
            answered <= '0;
            drain_req <= '0;
        end else begin
            drain_req <= '0;
            for (int rank = 0; rank < 4; rank++) begin
                if (state != DRAIN || busy[rank]) begin
                    requested[rank] <= 1'b0;
                    answered[rank] <= 1'b0;
                end else if (!requested[rank]) begin
                    requested[rank] <= 1'b1;
                    drain_req[rank] <= 1'b1;
                end else if (drained[rank] != drained_level[rank]) begin
                    answered[rank] <= 1'b1;
                end
            end
        end
    end

    // Level of drained when the request leaves
    always_ff @(posedge core_clk) begin
        for (int rank = 0; rank < 4; rank++) begin
            if (!requested[rank]) begin
                drained_level[rank] <= drained[rank];
            end
        end
    end

endmodule
