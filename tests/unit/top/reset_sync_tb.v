// Reset synchronizer test: assertion without a clock, release after two edges, scan bypass

`timescale 1ns / 1ps

module reset_sync_tb;

    reg     clk = 1'b0;
    reg     clock_running = 1'b0;
    reg     rst_n_in = 1'b1;
    reg     test_mode = 1'b0;
    wire    rst_n_out;
    integer errors = 0;
    integer edges;

    always #5 clk = clock_running ? ~clk : clk;

    ofec_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (rst_n_out)
    );

    task check(input condition, input [8 * 40 - 1:0] message);
        begin
            if (!condition) begin
                $display("FAIL %0s at %t", message, $time);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // asserted right after time zero with no clock; a simulator needs the
        // falling edge, where silicon clears on the level
        #1 rst_n_in = 1'b0;
        #19;
        check(rst_n_out === 1'b0, "no reset without a clock");

        // release takes two clock edges
        clock_running = 1'b1;
        #22;
        rst_n_in = 1'b1;
        edges = 0;
        while (rst_n_out !== 1'b1 && edges < 5) begin
            @(posedge clk);
            #0.1;
            edges = edges + 1;
        end
        check(edges == 2, "release not after two edges");

        // assertion with the clock stopped
        clock_running = 1'b0;
        #33;
        rst_n_in = 1'b0;
        #0.1;
        check(rst_n_out === 1'b0, "assertion waits for a clock");
        #20;
        rst_n_in = 1'b1;
        #50;
        check(rst_n_out === 1'b0, "release without a clock");

        // scan bypass follows the port
        test_mode = 1'b1;
        #1;
        check(rst_n_out === 1'b1, "bypass high");
        rst_n_in = 1'b0;
        #1;
        check(rst_n_out === 1'b0, "bypass low");
        rst_n_in = 1'b1;
        #1;
        check(rst_n_out === 1'b1, "bypass high again");

        if (errors == 0) begin
            $display("PASS reset_sync");
        end else begin
            $display("FAIL reset_sync: %0d errors", errors);
        end
        $finish;
    end

endmodule
