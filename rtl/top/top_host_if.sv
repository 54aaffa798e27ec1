// Host interface of one subchannel and its two ranks.
// Commands are registered at the pins and passed to the ranks' partitions,
// dropped while the rank is busy or a frequency change blocks the host. Each
// rank's read FIFO is popped once a cycle while the count of visible entries
// is nonzero, and the data lands in the output registers three cycles later.
// With READBACK set, readbacks fill rank 0's slot in cycles without a read.
module top_host_if #(
    parameter bit READBACK = 1'b0
) (
    input  logic         core_clk,
    input  logic         top_reset,
    input  logic         cmd_block,

    // Host pins
    input  logic [1:0]   host_cmd_valid,
    input  logic [63:0]  host_cmd,
    input  logic [319:0] host_wr_data,
    output logic [1:0]   host_rd_valid,
    output logic [319:0] host_rd_data,
    output logic [17:0]  host_rd_tag,
    output logic [19:0]  host_credit,
    output logic [9:0]   host_status,

    // Frequency change
    input  logic         host_block,
    output logic         idle,

    // Partitions of rank 0 and rank 1
    output logic [1:0]   core_wr_valid,
    output logic [63:0]  core_wr_cmd,
    output logic [319:0] core_wr_data,
    input  logic [1:0]   core_busy,
    input  logic [3:0]   core_credit_wr,
    input  logic [15:0]  core_credit_bg,
    input  logic [1:0]   core_unexpected,
    input  logic [5:0]   core_rd_new,
    output logic [1:0]   core_rd_pop,
    input  logic [1:0]   core_rd_valid,
    input  logic [15:0]  core_rd_tag,
    input  logic [319:0] core_rd_data,

    // Reducer status
    input  logic [1:0]   status_corrected,
    input  logic [1:0]   status_uncorrectable,
    input  logic         status_discard,
    input  logic         status_mismatch,

    // Readback buffer head
    input  logic         rb_valid,
    input  logic [127:0] rb_data,
    input  logic [7:0]   rb_seq,
    output logic         rb_pop
);

    logic [1:0]   cmd_valid_in;
    logic [63:0]  cmd_in;
    logic [319:0] wr_data_in;
    logic [4:0]   rd_count [2];
    logic [1:0]   pop_now;
    logic [1:0]   pop_delay_1;
    logic [1:0]   pop_delay_2;
    logic [1:0]   read_due;

    // Input registers
    // The distributed reset arrives three edges after core_rst_n falls, so the
    // valids are also cleared by the synchronizer, which rises with the pin.
    always_ff @(posedge core_clk) begin
        if (top_reset || cmd_block) begin
            cmd_valid_in <= '0;
        end else begin
            cmd_valid_in <= host_cmd_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        cmd_in <= host_cmd;
        wr_data_in <= host_wr_data;
    end

    // Command gating and outputs to the partitions
    always_ff @(posedge core_clk) begin
        if (top_reset || cmd_block) begin
            core_wr_valid <= '0;
        end else begin
            core_wr_valid <= cmd_valid_in & ~core_busy & ~{2{host_block}};
        end
    end

    always_ff @(posedge core_clk) begin
        core_wr_cmd <= cmd_in;
        core_wr_data <= wr_data_in;
    end

    // Credits and status
    // Each host interface keeps its own status and credit flops next to its
    // ports. Bits 8 and 9 of the status are the same in both interfaces, and
    // without the keep synthesis drives both ports from one flop.
    (* keep *)
    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            host_credit <= '0;
            host_status <= 10'b00_0000_0011;
        end else begin
            host_credit <= {core_credit_bg[15:8], core_credit_wr[3:2], core_credit_bg[7:0], core_credit_wr[1:0]};
            host_status <= {status_mismatch, status_discard, core_unexpected, status_uncorrectable, status_corrected, core_busy};
        end
    end

    // Read FIFO counts and pops. A busy rank has flushed its FIFO, so its
    // count is cleared and nothing is popped until the flush has ended.
    for (genvar rank = 0; rank < 2; rank++) begin : g_rank
        assign pop_now[rank] = (rd_count[rank] != 5'd0) && !core_busy[rank];

        always_ff @(posedge core_clk) begin
            if (top_reset || core_busy[rank]) begin
                rd_count[rank] <= '0;
            end else begin
                rd_count[rank] <= rd_count[rank] + {2'b00, core_rd_new[3 * rank +: 3]} - {4'd0, pop_now[rank]};
            end
        end
    end

    // Pop to data, three cycles
    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            core_rd_pop <= '0;
            pop_delay_1 <= '0;
            pop_delay_2 <= '0;
            read_due <= '0;
        end else begin
            core_rd_pop <= pop_now;
            pop_delay_1 <= core_rd_pop;
            pop_delay_2 <= pop_delay_1;
            read_due <= pop_delay_2;
        end
    end

    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            idle <= 1'b0;
        end else begin
            idle <= !(|pop_now) && !(|core_rd_pop) && !(|pop_delay_1) && !(|pop_delay_2) && !(|read_due);
        end
    end

    // Readback takes rank 0's slot when no read is due in it
    assign rb_pop = READBACK && rb_valid && !read_due[0];

    // Read outputs
    always_ff @(posedge core_clk) begin
        if (top_reset) begin
            host_rd_valid <= '0;
        end else begin
            host_rd_valid <= {core_rd_valid[1], core_rd_valid[0] || rb_pop};
        end
    end

    always_ff @(posedge core_clk) begin
        if (read_due[0] || !READBACK) begin
            host_rd_data[159:0] <= core_rd_data[159:0];
            host_rd_tag[8:0] <= {1'b0, core_rd_tag[7:0]};
        end else begin
            host_rd_data[159:0] <= {32'd0, rb_data};
            host_rd_tag[8:0] <= {1'b1, rb_seq};
        end
        host_rd_data[319:160] <= core_rd_data[319:160];
        host_rd_tag[17:9] <= {1'b0, core_rd_tag[15:8]};
    end

endmodule
