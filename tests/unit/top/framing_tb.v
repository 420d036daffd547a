// Input stage and framing test: hunt, early, missing and late starts under random stalls

`timescale 1ns / 1ps

module framing_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         hold = 1'b0;
    reg         dm_valid = 1'b0;
    reg         dm_sob = 1'b0;
    reg  [95:0] dm_llr = 96'd0;
    wire        dm_ready;
    wire        take;
    wire        padding_next;
    wire        head_valid;
    wire        head_sob;
    wire [63:0] head_data;
    wire        out_valid;
    wire        out_sob;
    wire [63:0] out_data;
    wire [7:0]  error_count;

    always #0.5 clk = ~clk;

    ofec_input_stage u_input_stage (
        .clk          (clk),
        .rst_n        (rst_n),
        .hold         (hold),
        .dm_valid     (dm_valid),
        .dm_sob       (dm_sob),
        .dm_llr       (dm_llr),
        .dm_ready     (dm_ready),
        .take         (take),
        .padding_next (padding_next),
        .head_valid   (head_valid),
        .head_sob     (head_sob),
        .head_data    (head_data)
    );

    ofec_framing u_framing (
        .clk          (clk),
        .rst_n        (rst_n),
        .head_valid   (head_valid),
        .head_sob     (head_sob),
        .head_data    (head_data),
        .take         (take),
        .padding_next (padding_next),
        .out_valid    (out_valid),
        .out_sob      (out_sob),
        .out_data     (out_data),
        .error_count  (error_count)
    );

    // stimulus: sob positions as word indices in the offered stream
    localparam WORDS = 9000;

    reg         offered_sob [0:WORDS-1];
    reg  [95:0] offered_llr [0:WORDS-1];

    // expected stream into engine 0
    reg         expected_sob [0:2 * WORDS];
    reg  [63:0] expected_data [0:2 * WORDS];
    integer     expected_length;
    integer     expected_errors;

    function [63:0] clip(input [95:0] llr);
        integer lane;
        reg signed [6:0] value;
        integer magnitude;
        begin
            for (lane = 0; lane < 16; lane = lane + 1) begin
                value = {llr[6 * lane + 5], llr[6 * lane +: 6]};
                magnitude = (value < 0) ? -value : value;
                if (magnitude > 7) begin
                    magnitude = 7;
                end
                clip[4 * lane +: 4] = {value < 0, magnitude[2:0]};
            end
        end
    endfunction

    task build_expected;
        integer w;
        integer count;
        reg     hunting;
        begin
            expected_length = 0;
            expected_errors = 0;
            hunting = 1'b1;
            count = 0;
            for (w = 0; w < WORDS; w = w + 1) begin
                if (hunting && offered_sob[w]) begin
                    hunting = 1'b0;
                end
                if (!hunting) begin
                    if (offered_sob[w] && count != 0) begin
                        expected_errors = expected_errors + 1;
                        while (count != 0) begin
                            expected_sob[expected_length] = 1'b0;
                            expected_data[expected_length] = 64'd0;
                            expected_length = expected_length + 1;
                            count = (count + 1) % 1024;
                        end
                    end
                    if (!offered_sob[w] && count == 0) begin
                        expected_errors = expected_errors + 1;
                    end
                    expected_sob[expected_length] = (count == 0);
                    expected_data[expected_length] = clip(offered_llr[w]);
                    expected_length = expected_length + 1;
                    count = (count + 1) % 1024;
                end
            end
        end
    endtask

    integer w;
    integer seed = 7;
    integer errors = 0;
    integer received = 0;
    integer sent = 0;
    integer stall_percent = 0;

    // check every word handed to engine 0
    always @(posedge clk) begin
        if (out_valid) begin
            if (received >= expected_length) begin
                $display("FAIL extra word %0d", received);
                errors = errors + 1;
            end else if (out_sob !== expected_sob[received] || out_data !== expected_data[received]) begin
                if (errors < 5) begin
                    $display("FAIL word %0d: sob %b data %h, expected sob %b data %h",
                             received, out_sob, out_data, expected_sob[received], expected_data[received]);
                end
                errors = errors + 1;
            end
            received = received + 1;
        end
    end

    // ready must be low while padding and for two cycles after reset
    integer cycles_since_reset = 0;

    always @(posedge clk) begin
        cycles_since_reset = rst_n ? cycles_since_reset + 1 : 0;
        if (dm_ready && (u_framing.padding || cycles_since_reset < 2)) begin
            $display("FAIL dm_ready high at %t", $time);
            errors = errors + 1;
        end
    end

    // demapper: offers words in order, with random gaps
    always @(posedge clk) begin
        if (dm_valid && dm_ready) begin
            sent = sent + 1;
        end
    end

    always @(negedge clk) begin
        if (!(dm_valid && !dm_ready) && sent < WORDS) begin
            if (($urandom(seed) % 100) >= stall_percent) begin
                dm_valid = 1'b1;
                dm_sob = offered_sob[sent];
                dm_llr = offered_llr[sent];
            end else begin
                dm_valid = 1'b0;
            end
        end
        if (sent >= WORDS) begin
            dm_valid = 1'b0;
        end
    end

    integer block_start;

    initial begin
        // 20 words of noise to hunt through, then blocks of 1024 with
        // an early start at word 1000, a missing start, a late start
        // (sob 5 words after word 0) and a start at the last word
        for (w = 0; w < WORDS; w = w + 1) begin
            offered_sob[w] = 1'b0;
            offered_llr[w] = {$urandom(seed), $urandom(seed), $urandom(seed)};
        end
        block_start = 20;
        offered_sob[block_start] = 1'b1;
        block_start = block_start + 1024;
        offered_sob[block_start] = 1'b1;
        block_start = block_start + 1000;
        offered_sob[block_start] = 1'b1;
        block_start = block_start + 1024;
        block_start = block_start + 1024;
        offered_sob[block_start] = 1'b1;
        block_start = block_start + 1029;
        offered_sob[block_start] = 1'b1;
        block_start = block_start + 1023;
        offered_sob[block_start] = 1'b1;
        block_start = block_start + 1024;
        offered_sob[block_start] = 1'b1;
        build_expected;

        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // first half at full rate, the rest with stalls
        while (sent < WORDS / 2) begin
            @(posedge clk);
        end
        stall_percent = 30;
        while (sent < WORDS) begin
            @(posedge clk);
        end
        repeat (2000) @(posedge clk);

        if (received != expected_length) begin
            $display("FAIL received %0d words, expected %0d", received, expected_length);
            errors = errors + 1;
        end
        if (error_count != expected_errors) begin
            $display("FAIL framing errors %0d, expected %0d", error_count, expected_errors);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS framing: %0d words in, %0d words out, %0d framing errors", WORDS, received, error_count);
        end else begin
            $display("FAIL framing: %0d errors", errors);
        end
        $finish;
    end

endmodule
