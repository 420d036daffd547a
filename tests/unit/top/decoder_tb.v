// Top-level smoke test with stand-in engines: traffic, ring, and BIST through the TAP in mid-traffic

`timescale 1ns / 1ps

module decoder_tb;

    reg         core_clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         tck = 1'b0;
    reg         core_rst_n;
    reg         ring_rst_n;
    reg         trst_n;
    reg         dm_valid = 1'b0;
    reg         dm_sob = 1'b0;
    reg  [95:0] dm_llr = 96'd0;
    wire        dm_ready;
    wire        fr_valid;
    wire        fr_sob;
    wire [15:0] fr_bits;
    wire        fr_count_valid;
    wire [16:0] fr_count;
    reg         ring_in_valid = 1'b0;
    reg  [7:0]  ring_in_data = 8'd0;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    wire        tdo;
    wire [15:0] scan_out;
    integer     errors = 0;

    always #0.5 core_clk = ~core_clk;
    always #5.07 ring_clk = ~ring_clk;

    ofec_decoder dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .dm_valid       (dm_valid),
        .dm_sob         (dm_sob),
        .dm_llr         (dm_llr),
        .dm_ready       (dm_ready),
        .fr_valid       (fr_valid),
        .fr_sob         (fr_sob),
        .fr_bits        (fr_bits),
        .fr_count_valid (fr_count_valid),
        .fr_count       (fr_count),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    task check(input condition, input [8 * 48 - 1:0] message);
        begin
            if (!condition) begin
                $display("FAIL %0s at %t", message, $time);
                errors = errors + 1;
            end
        end
    endtask

    // offered words of both segments
    localparam SEGMENT_2 = 10 + 22 * 1024 - 24;
    localparam WORDS = SEGMENT_2 + 3 + 21 * 1024;

    reg         offered_sob [0:WORDS-1];
    reg  [95:0] offered_llr [0:WORDS-1];
    reg         expected_sob [0:WORDS];
    reg  [15:0] expected_bits [0:WORDS];
    integer     expected_length;
    integer     expected_errors;

    function [15:0] hard_bits(input [95:0] llr);
        integer lane;
        begin
            for (lane = 0; lane < 16; lane = lane + 1) begin
                hard_bits[lane] = llr[6 * lane + 5];
            end
        end
    endfunction

    // framing rules applied to offered words first to last
    task build_expected(input integer first, input integer last);
        integer w;
        integer count;
        reg     hunting;
        begin
            expected_length = 0;
            expected_errors = 0;
            hunting = 1'b1;
            count = 0;
            for (w = first; w < last; w = w + 1) begin
                if (hunting && offered_sob[w]) begin
                    hunting = 1'b0;
                end
                if (!hunting) begin
                    if (offered_sob[w] && count != 0) begin
                        expected_errors = expected_errors + 1;
                        while (count != 0) begin
                            expected_sob[expected_length] = 1'b0;
                            expected_bits[expected_length] = 16'd0;
                            expected_length = expected_length + 1;
                            count = (count + 1) % 1024;
                        end
                    end
                    if (!offered_sob[w] && count == 0) begin
                        expected_errors = expected_errors + 1;
                    end
                    expected_sob[expected_length] = (count == 0);
                    expected_bits[expected_length] = hard_bits(offered_llr[w]);
                    expected_length = expected_length + 1;
                    count = (count + 1) % 1024;
                end
            end
        end
    endtask

    // framer output check
    integer received = 0;

    always @(posedge core_clk) begin
        if (fr_valid) begin
            if (received >= expected_length || fr_sob !== expected_sob[received] || fr_bits !== expected_bits[received]) begin
                if (errors < 5) begin
                    $display("FAIL framer word %0d: sob %b bits %h, expected sob %b bits %h", received, fr_sob, fr_bits,
                             expected_sob[received], expected_bits[received]);
                end
                errors = errors + 1;
            end
            if (fr_count_valid !== (received % 1024 == 1023) || fr_count !== 17'd0) begin
                if (errors < 5) begin
                    $display("FAIL framer count at word %0d: %b %h", received, fr_count_valid, fr_count);
                end
                errors = errors + 1;
            end
            received = received + 1;
        end
    end

    // demapper
    integer sent = 0;
    integer send_limit = 0;

    always @(posedge core_clk) begin
        if (dm_valid && dm_ready) begin
            sent = sent + 1;
        end
    end

    always @(negedge core_clk) begin
        dm_valid = (sent < send_limit);
        if (sent < send_limit) begin
            dm_sob = offered_sob[sent];
            dm_llr = offered_llr[sent];
        end
    end

    // dm_ready stays low during BIST
    integer resume_word = 0;

    always @(negedge dut.bist_busy) begin
        resume_word = sent;
    end

    always @(posedge core_clk) begin
        if (dm_ready && dut.bist_busy) begin
            $display("FAIL dm_ready high during BIST at %t", $time);
            errors = errors + 1;
        end
    end

    // ring
    reg [7:0] ring_received [0:1];
    integer   ring_count = 0;

    always @(posedge ring_clk) begin
        if (ring_out_valid && ring_count < 2) begin
            ring_received[ring_count] <= ring_out_data;
            ring_count <= ring_count + 1;
        end
    end

    task ring_access(input write, input [2:0] hop, input [3:0] address, input [7:0] value, output [7:0] result);
        integer wait_cycles;
        begin
            ring_count = 0;
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = {write, hop, address};
            @(negedge ring_clk);
            ring_in_data = value;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            wait_cycles = 0;
            while (ring_count < 2 && wait_cycles < 40) begin
                @(negedge ring_clk);
                wait_cycles = wait_cycles + 1;
            end
            check(ring_count == 2 && ring_received[0] === {write, 3'd7, address}, "ring packet returned");
            result = ring_received[1];
        end
    endtask

    // TAP
    reg unused;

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

    task ir_scan(input [3:0] code);
        integer i;
        begin
            clock(1'b1, 1'b0, unused);
            clock(1'b1, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
            for (i = 0; i < 4; i = i + 1) begin
                clock(i == 3, code[i], unused);
            end
            clock(1'b1, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
        end
    endtask

    task dr_scan(input integer length, input [31:0] data_in, output [31:0] data_out);
        integer i;
        begin
            data_out = 32'd0;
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

    integer    w;
    integer    seed = 11;
    integer    polls;
    integer    reset_sent;
    reg [7:0]  value;
    reg [31:0] data;

    initial begin
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        trst_n = 1'b0;

        // segment 1: 22 blocks after some noise, with an early start in block 2
        // segment 2: 21 blocks after BIST
        for (w = 0; w < WORDS; w = w + 1) begin
            offered_llr[w] = {$urandom(seed), $urandom(seed), $urandom(seed)};
            offered_sob[w] = 1'b0;
        end
        for (w = 0; w < 22; w = w + 1) begin
            offered_sob[10 + 1024 * w - ((w > 2) ? 24 : 0)] = 1'b1;
        end
        for (w = 0; w < 21; w = w + 1) begin
            offered_sob[SEGMENT_2 + 3 + 1024 * w] = 1'b1;
        end
        build_expected(0, SEGMENT_2);
        check(expected_errors == 1, "stimulus has one framing error");

        #50;
        ring_rst_n = 1'b1;
        #30;
        core_rst_n = 1'b1;
        #20;
        trst_n = 1'b1;
        clock(1'b1, 1'b0, unused);
        clock(1'b1, 1'b0, unused);
        clock(1'b0, 1'b0, unused);

        // ring: identifiers, scratch and the engines' control default
        ring_access(1'b0, 3'd0, 4'd0, 8'h00, value);
        check(value === 8'h54, "top identifier");
        ring_access(1'b0, 3'd6, 4'd0, 8'h00, value);
        check(value === 8'h45, "engine 5 identifier");
        ring_access(1'b1, 3'd0, 4'd2, 8'h3C, value);
        ring_access(1'b1, 3'd3, 4'd2, 8'hC5, value);
        ring_access(1'b0, 3'd0, 4'd2, 8'h00, value);
        check(value === 8'h3C, "top scratch");
        ring_access(1'b0, 3'd3, 4'd2, 8'h00, value);
        check(value === 8'hC5, "engine 2 scratch");
        ring_access(1'b0, 3'd1, 4'd1, 8'h00, value);
        check(value === 8'h01, "engine 0 control");

        // segment 1, with a ring reset and a TAP reset in mid-traffic
        send_limit = SEGMENT_2;
        while (sent < 6000) begin
            @(posedge core_clk);
        end
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_access(1'b0, 3'd0, 4'd2, 8'h00, value);
        check(value === 8'h00, "top scratch after ring reset");
        ring_access(1'b0, 3'd3, 4'd2, 8'h00, value);
        check(value === 8'h00, "engine 2 scratch after ring reset");

        while (sent < 9000) begin
            @(posedge core_clk);
        end
        #7;
        trst_n = 1'b0;
        #100;
        check(tdo === 1'b0 && dut.u_tap.state === 4'hF, "TAP reset without tck");
        trst_n = 1'b1;
        clock(1'b1, 1'b0, unused);
        clock(1'b1, 1'b0, unused);
        clock(1'b0, 1'b0, unused);
        dr_scan(32, 32'd0, data);
        check(data === 32'h1F0EC001, "IDCODE after TAP reset");

        while (sent < SEGMENT_2) begin
            @(posedge core_clk);
        end
        repeat (20) @(posedge core_clk);
        check(received == 4 * 1024, "four blocks out of segment 1");
        ring_access(1'b0, 3'd0, 4'd3, 8'h00, value);
        check(value === 8'd1, "framing error count on the ring");

        // BIST with a failure injected in engine 4, while the next segment waits
        dut.u_engine_4.inject_fail = 1'b1;
        dut.u_engine_4.inject_bank = 4'd9;
        dut.u_engine_4.inject_address = 8'h6B;
        dut.u_engine_5.inject_fail = 1'b1;
        send_limit = WORDS;
        repeat (100) @(posedge core_clk);

        // core reset alone, with a word offered in every cycle
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (10) @(negedge core_clk);
        check(dm_ready === 1'b0 && fr_valid === 1'b0, "ports idle in core reset");
        core_rst_n = 1'b1;
        reset_sent = sent;
        repeat (5) @(posedge core_clk);
        #0.1;
        check(sent == reset_sent && dm_valid === 1'b1, "no word taken before the fifth edge");
        @(posedge core_clk);
        #0.1;
        check(sent == reset_sent + 1, "word taken at the sixth edge");
        repeat (100) @(posedge core_clk);

        ir_scan(4'b1000);
        dr_scan(1, 32'd1, data);
        ir_scan(4'b1001);
        polls = 0;
        data = 32'd0;
        while (data[1] !== 1'b1 && polls < 100) begin
            dr_scan(18, 32'd0, data);
            polls = polls + 1;
        end
        check(data[17:0] === {8'h6B, 4'd9, 3'd4, 1'b1, 1'b1, 1'b0}, "BIST status with first failure");
        ir_scan(4'b1000);
        dr_scan(1, 32'd0, data);

        // segment 2 resumes after a hunt, from a fresh pipeline
        build_expected(resume_word, WORDS);
        received = 0;
        while (sent < WORDS) begin
            @(posedge core_clk);
        end
        repeat (20) @(posedge core_clk);
        check(received == expected_length - 18 * 1024 && received > 0, "blocks out of segment 2");
        ring_access(1'b0, 3'd0, 4'd3, 8'h00, value);
        check(value === 8'd0, "framing error count cleared by BIST");

        if (errors == 0) begin
            $display("PASS decoder: %0d BIST polls", polls);
        end else begin
            $display("FAIL decoder: %0d errors", errors);
        end
        $finish;
    end

endmodule
