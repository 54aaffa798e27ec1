// Core reset synchronizer, release extension and pipelined distribution.
// The synchronized reset is held for 32 more core cycles so that the core mux
// settles on the selected set point before any logic runs. Two register stages
// then carry it to the top and the four partitions, which all leave reset in
// the same cycle. The core mux itself sees the raw pin, and the host command
// inputs see the synchronizer, so that no command is taken once the pin falls.
module top_rst (
    input  logic       core_clk,
    input  logic       core_rst_n,
    output logic       mux_rst_n,
    output logic       cmd_block,
    output logic       top_reset,
    output logic [3:0] chan_reset
);

    logic       sync_reset;
    logic [4:0] hold_count;
    logic       hold_reset;
    logic [4:0] stage_1;
    logic [4:0] stage_2;

    assign mux_rst_n = core_rst_n;

    bod_rst_sync u_sync (
        .clk    (core_clk),
        .arst_n (core_rst_n),
        .rst    (sync_reset)
    );

    assign cmd_block = sync_reset;

    // Release extension
    always_ff @(posedge core_clk) begin
        if (sync_reset) begin
            hold_count <= '0;
            hold_reset <= 1'b1;
        end else if (hold_reset) begin
            hold_count <= hold_count + 5'd1;
            if (hold_count == 5'd31) begin
                hold_reset <= 1'b0;
            end
        end
    end

    // Distribution
    always_ff @(posedge core_clk) begin
        stage_1 <= {5{hold_reset}};
        stage_2 <= stage_1;
    end

    assign top_reset = stage_2[4];
    assign chan_reset = stage_2[3:0];

endmodule
