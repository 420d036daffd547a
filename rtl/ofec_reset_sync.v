// Reset synchronizer, asynchronous assertion and synchronous release

module ofec_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // The port is also gated in directly, so the output asserts with the clock
    // stopped even when no reset edge has been seen since power-up.
    wire synchronized = rst_n_in & second_stage;

    // scan bypass
    assign rst_n_out = test_mode ? rst_n_in : synchronized;

endmodule
