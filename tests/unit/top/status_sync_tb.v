// Status sync test: snapshots follow the core value through resets of either side

`timescale 1ns / 1ps

module status_sync_tb;

    reg         core_clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg  [8:0]  count = 9'd0;
    wire [17:0] ring_value;
    integer     errors = 0;

    always #0.5 core_clk = ~core_clk;
    always #5.13 ring_clk = ~ring_clk;

    // the two halves must always agree in a snapshot
    wire [17:0] core_value = {count, ~count};

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            count <= 9'd0;
        end else begin
            count <= count + 9'd1;
        end
    end

    ofec_status_sync u_sync (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .core_value (core_value),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_value (ring_value)
    );

    always @(posedge ring_clk) begin
        if (ring_rst_n && ring_value !== 18'd0 && ring_value[17:9] !== ~ring_value[8:0]) begin
            $display("FAIL torn snapshot %h at %t", ring_value, $time);
            errors = errors + 1;
        end
    end

    // the snapshot must move on within a few ring cycles
    task expect_progress(input [8:0] after_value, input integer ring_cycles);
        integer i;
        reg     seen;
        begin
            seen = 1'b0;
            for (i = 0; i < ring_cycles; i = i + 1) begin
                @(posedge ring_clk);
                if (ring_value[17:9] !== after_value && ring_value !== 18'd0 && ring_value !== {after_value, ~after_value}) begin
                    seen = 1'b1;
                end
            end
            if (!seen) begin
                $display("FAIL no new snapshot after %0d ring cycles at %t", ring_cycles, $time);
                errors = errors + 1;
            end
        end
    endtask

    reg [8:0] last_value;
    integer   round;

    initial begin
        #40;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        last_value = ring_value[17:9];
        expect_progress(last_value, 12);

        for (round = 0; round < 20; round = round + 1) begin
            // core reset alone
            #(3.7 + round);
            core_rst_n = 1'b0;
            #(2 + round % 7);
            core_rst_n = 1'b1;
            last_value = ring_value[17:9];
            expect_progress(last_value, 14);

            // ring reset alone
            #(1.3 + round * 2);
            @(posedge ring_clk);
            ring_rst_n = 1'b0;
            @(posedge ring_clk);
            ring_rst_n = 1'b1;
            if (ring_value !== 18'd0) begin
                $display("FAIL ring value not cleared by ring reset");
                errors = errors + 1;
            end
            expect_progress(9'd0, 14);

            // both together
            core_rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #(25 + round);
            ring_rst_n = 1'b1;
            #(round * 3);
            core_rst_n = 1'b1;
            expect_progress(9'd0, 14);
        end

        if (errors == 0) begin
            $display("PASS status_sync");
        end else begin
            $display("FAIL status_sync: %0d errors", errors);
        end
        $finish;
    end

endmodule
