// TAP test: reset with tck stopped, IDCODE, BYPASS, BIST control and status

`timescale 1ns / 1ps

module tap_tb;

    reg        tck = 1'b0;
    reg        trst_n;
    reg        tms = 1'b1;
    reg        tdi = 1'b0;
    reg        test_mode = 1'b0;
    reg        bist_busy = 1'b0;
    reg        bist_valid = 1'b1;
    reg        bist_done = 1'b0;
    reg        bist_fail = 1'b0;
    reg  [2:0] bist_engine = 3'd0;
    reg  [3:0] bist_bank = 4'd0;
    reg  [7:0] bist_address = 8'd0;
    wire       tap_reset_n;
    wire       tdo;
    wire       run_request;
    integer    errors = 0;

    ofec_reset_sync u_reset_sync (
        .clk       (tck),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tap_reset_n)
    );

    ofec_tap u_tap (
        .tck          (tck),
        .rst_n        (tap_reset_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .run_request  (run_request),
        .bist_busy    (bist_busy),
        .bist_valid   (bist_valid),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .bist_engine  (bist_engine),
        .bist_bank    (bist_bank),
        .bist_address (bist_address)
    );

    // tdo must be 0 outside the shift states
    always @(posedge tck) begin
        if (u_tap.state != 4'hA && u_tap.state != 4'h2 && tdo !== 1'b0) begin
            $display("FAIL tdo %b outside shift at %t", tdo, $time);
            errors = errors + 1;
        end
    end

    task check(input condition, input [8 * 48 - 1:0] message);
        begin
            if (!condition) begin
                $display("FAIL %0s at %t", message, $time);
                errors = errors + 1;
            end
        end
    endtask

    // one tck period, returns tdo as seen at the rising edge
    task clock(input tms_value, input tdi_value, output tdo_value);
        begin
            tms = tms_value;
            tdi = tdi_value;
            #20;
            tdo_value = tdo;
            tck = 1'b1;
            #20;
            tck = 1'b0;
        end
    endtask

    reg unused;

    task reset_by_tms;
        integer i;
        begin
            for (i = 0; i < 5; i = i + 1) begin
                clock(1'b1, 1'b0, unused);
            end
            clock(1'b0, 1'b0, unused);
        end
    endtask

    // from Run-Test/Idle back to Run-Test/Idle
    task ir_scan(input [3:0] code, output [3:0] captured);
        integer i;
        begin
            clock(1'b1, 1'b0, unused);
            clock(1'b1, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
            for (i = 0; i < 4; i = i + 1) begin
                clock(i == 3, code[i], captured[i]);
            end
            clock(1'b1, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
        end
    endtask

    task dr_scan(input integer length, input [63:0] data_in, output [63:0] data_out);
        integer i;
        begin
            data_out = 64'd0;
            clock(1'b1, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
            for (i = 0; i < length; i = i + 1) begin
                clock(i == length - 1, data_in[i], data_out[i]);
            end
            clock(1'b1, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
        end
    endtask

    reg [3:0]  captured;
    reg [63:0] data;

    initial begin
        // reset from time zero with tck stopped
        trst_n = 1'b0;
        #100;
        check(u_tap.state === 4'hF, "state not Test-Logic-Reset from time zero");
        check(u_tap.instruction === 4'b0001, "IDCODE not selected from time zero");
        check(run_request === 1'b0, "run request not cleared from time zero");
        check(tdo === 1'b0, "tdo not 0 from time zero");
        // the release is synchronized, so the first two rising edges stay in reset
        trst_n = 1'b1;
        #100;
        clock(1'b1, 1'b0, unused);
        clock(1'b1, 1'b0, unused);
        clock(1'b0, 1'b0, unused);

        // IDCODE straight after reset
        dr_scan(32, 64'd0, data);
        check(data[31:0] === 32'h1F0EC001, "IDCODE after reset");

        // BYPASS and an unused code
        ir_scan(4'b1111, captured);
        check(captured === 4'b0001, "IR capture");
        dr_scan(9, 64'h0B5, data);
        check(data[8:0] === {8'hB5, 1'b0}, "BYPASS delay");
        ir_scan(4'b0110, captured);
        dr_scan(9, 64'h14A, data);
        check(data[8:0] === {8'h4A, 1'b0}, "unused code as BYPASS");
        ir_scan(4'b0001, captured);
        dr_scan(32, 64'd0, data);
        check(data[31:0] === 32'h1F0EC001, "IDCODE by instruction");

        // BIST run request
        ir_scan(4'b1000, captured);
        dr_scan(1, 64'd1, data);
        check(run_request === 1'b1, "run request set");
        dr_scan(1, 64'd1, data);
        check(data[0] === 1'b1, "run request captured");
        dr_scan(1, 64'd0, data);
        check(run_request === 1'b0, "run request cleared");

        // BIST status, busy hides the result fields
        bist_busy = 1'b1;
        bist_done = 1'b1;
        bist_fail = 1'b1;
        bist_engine = 3'd3;
        bist_bank = 4'd10;
        bist_address = 8'hA5;
        ir_scan(4'b1001, captured);
        dr_scan(18, 64'd0, data);
        check(data[17:0] === 18'd1, "status while busy");
        bist_busy = 1'b0;
        dr_scan(18, 64'd0, data);
        check(data[17:0] === {8'hA5, 4'd10, 3'd3, 1'b1, 1'b1, 1'b0}, "status after pass");

        // reset by tms clears the run request
        ir_scan(4'b1000, captured);
        dr_scan(1, 64'd1, data);
        check(run_request === 1'b1, "run request set again");
        reset_by_tms;
        check(run_request === 1'b0, "run request after Test-Logic-Reset");
        dr_scan(32, 64'd0, data);
        check(data[31:0] === 32'h1F0EC001, "IDCODE after tms reset");

        // trst_n with tck stopped in the middle of a scan
        ir_scan(4'b1000, captured);
        dr_scan(1, 64'd1, data);
        clock(1'b1, 1'b0, unused);
        clock(1'b0, 1'b0, unused);
        clock(1'b0, 1'b0, unused);
        #13;
        trst_n = 1'b0;
        #1;
        check(u_tap.state === 4'hF, "state after trst_n without tck");
        check(run_request === 1'b0, "run request after trst_n without tck");
        check(u_tap.instruction === 4'b0001, "IDCODE after trst_n without tck");
        check(tdo === 1'b0, "tdo after trst_n without tck");
        #200;
        trst_n = 1'b1;
        #7;
        clock(1'b1, 1'b0, unused);
        clock(1'b1, 1'b0, unused);
        clock(1'b0, 1'b0, unused);
        dr_scan(32, 64'd0, data);
        check(data[31:0] === 32'h1F0EC001, "IDCODE after trst_n");

        if (errors == 0) begin
            $display("PASS tap");
        end else begin
            $display("FAIL tap: %0d errors", errors);
        end
        $finish;
    end

endmodule
