// Unit test of ofec_chase against the reference model's codeword vectors

module chase_tb;

    parameter TEST_PATTERNS = 16;
    parameter MAX_CODEWORDS = 4096;

    localparam LINES = 17;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         step = 1'b0;
    reg [2:0]   first_beat = 3'd0;
    reg [63:0]  first_new = 64'd0;
    reg [63:0]  first_old = 64'd0;
    reg [2:0]   second_beat = 3'd0;
    reg [63:0]  second_new = 64'd0;
    reg [63:0]  second_old = 64'd0;
    reg         correct_enable = 1'b1;
    wire [63:0] update_new;
    wire [63:0] update_old;
    wire [4:0]  update_flips_new;
    wire [4:0]  update_flips_old;

    ofec_chase #(
        .TEST_PATTERNS (TEST_PATTERNS)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .step             (step),
        .first_beat       (first_beat),
        .first_new        (first_new),
        .first_old        (first_old),
        .second_beat      (second_beat),
        .second_new       (second_new),
        .second_old       (second_old),
        .correct_enable   (correct_enable),
        .update_new       (update_new),
        .update_old       (update_old),
        .update_flips_new (update_flips_new),
        .update_flips_old (update_flips_old)
    );

    always #5 clk = ~clk;

    reg [127:0] vectors [0:LINES*MAX_CODEWORDS-1];
    integer codewords;
    integer errors = 0;
    integer checked_words = 0;
    integer checked_codewords = 0;
    integer corrected_codewords = 0;
    integer passed_through = 0;

    function [127:0] input_line(input integer codeword, input integer beat);
        input_line = vectors[LINES*codeword + beat];
    endfunction

    function [127:0] expected_line(input integer codeword, input integer beat);
        expected_line = vectors[LINES*codeword + 8 + beat];
    endfunction

    function [47:0] summary_line(input integer codeword);
        summary_line = vectors[LINES*codeword + 16][47:0];
    endfunction

    function [4:0] hard_changes(input [63:0] original, input [63:0] written);
        integer lane;
        begin
            hard_changes = 5'd0;
            for (lane = 0; lane < 16; lane = lane + 1) begin
                hard_changes = hard_changes + {4'd0, original[4*lane+3] ^ written[4*lane+3]};
            end
        end
    endfunction

    function integer floor_div8(input integer value);
        floor_div8 = (value >= 0) ? value / 8 : -((7 - value) / 8);
    endfunction

    // One stream of codewords after a reset. Codeword n of the run has
    // first-pass beat b at step lead + 8n + b and its second pass 25 steps
    // later. Steps before beat 0 of codeword 0 carry random words, which the
    // decoder must pass through untouched. With stop_after >= 0 the run ends
    // early, in mid traffic, and is checked up to that point.
    task automatic run(input integer first, input integer count, input integer lead,
                       input integer stall_percent, input integer stop_after);
        integer steps;
        integer total;
        integer position;
        integer codeword;
        integer beat;
        reg [127:0] line;
        reg [47:0]  summary;
        reg [63:0] last_new;
        reg [63:0] last_old;
        reg        last_enable;
        reg        last_valid;
        integer    last_codeword;
        integer    last_beat;
        reg [127:0] expected;
        reg [4:0]  expected_flips_new;
        reg [4:0]  expected_flips_old;
        begin
            steps = 0;
            total = lead + 8 * count + 26;
            if (stop_after >= 0 && stop_after < total) begin
                total = stop_after;
            end
            last_valid = 1'b0;
            last_new = 64'd0;
            last_old = 64'd0;
            last_enable = 1'b0;
            last_codeword = -1;
            last_beat = 0;

            while (steps < total) begin
                @(negedge clk);
                rst_n = 1'b1;

                // The first cycle after reset is always a step
                step = (steps == 0) || ($urandom % 100 >= stall_percent);
                if (step) begin
                    // First pass
                    position = steps - lead;
                    codeword = floor_div8(position);
                    beat = position - 8 * codeword;
                    first_beat = beat[2:0];
                    if (codeword < 0) begin
                        first_new = {$urandom, $urandom};
                        first_old = {$urandom, $urandom};
                    end else if (codeword < count) begin
                        line = input_line(first + codeword, beat);
                        first_new = line[127:64];
                        first_old = line[63:0];
                    end else begin
                        first_new = {16{4'h7}};
                        first_old = {16{4'h7}};
                    end

                    // Second pass, with the correction enable of its codeword
                    position = steps - lead - 25;
                    codeword = floor_div8(position);
                    beat = position - 8 * codeword;
                    second_beat = beat[2:0];
                    if (codeword >= 0 && codeword < count) begin
                        line = input_line(first + codeword, beat);
                        second_new = line[127:64];
                        second_old = line[63:0];
                        summary = summary_line(first + codeword);
                        correct_enable = summary[47:40] != 8'd0;
                    end else begin
                        second_new = {$urandom, $urandom};
                        second_old = {$urandom, $urandom};
                        correct_enable = $urandom;
                    end
                end

                @(posedge clk);
                #1;
                if (step) begin
                    // Outputs of the second-pass beat sampled at the previous step
                    if (last_valid) begin
                        if (last_codeword >= 0 && last_codeword < count) begin
                            expected = expected_line(first + last_codeword, last_beat);
                            expected_flips_new = hard_changes(last_new, expected[127:64]);
                            expected_flips_old = hard_changes(last_old, expected[63:0]);
                        end else begin
                            expected = {last_new, last_old};
                            expected_flips_new = 5'd0;
                            expected_flips_old = 5'd0;
                            passed_through = passed_through + 1;
                        end
                        checked_words = checked_words + 1;
                        if (update_new !== expected[127:64] || update_old !== expected[63:0] ||
                            update_flips_new !== expected_flips_new || update_flips_old !== expected_flips_old) begin
                            errors = errors + 1;
                            if (errors <= 10) begin
                                $display("MISMATCH codeword %0d beat %0d: new %h old %h flips %0d %0d, expected %h %h flips %0d %0d",
                                         first + last_codeword, last_beat, update_new, update_old,
                                         update_flips_new, update_flips_old, expected[127:64], expected[63:0],
                                         expected_flips_new, expected_flips_old);
                            end
                        end
                        if (last_codeword >= 0 && last_codeword < count && last_beat == 7) begin
                            checked_codewords = checked_codewords + 1;
                            summary = summary_line(first + last_codeword);
                            if (summary[39:32] != 8'd0 && summary[47:40] != 8'd0) begin
                                corrected_codewords = corrected_codewords + 1;
                            end
                        end
                    end

                    last_valid = 1'b1;
                    last_new = second_new;
                    last_old = second_old;
                    last_enable = correct_enable;
                    position = steps - lead - 25;
                    last_codeword = floor_div8(position);
                    last_beat = position - 8 * last_codeword;
                    steps = steps + 1;
                end
            end
        end
    endtask

    task automatic reset_for(input integer cycles);
        integer cycle;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                @(negedge clk);
                rst_n = 1'b0;
                step = $urandom;
                first_beat = $urandom;
                second_beat = $urandom;
            end
        end
    endtask

    integer half;

    initial begin
        if (!$value$plusargs("codewords=%d", codewords)) begin
            codewords = 0;
        end
        $readmemh("vectors.hex", vectors);
        if (codewords <= 0 || codewords > MAX_CODEWORDS) begin
            $display("FAIL: give +codewords=N, at most %0d", MAX_CODEWORDS);
            $finish;
        end
        half = codewords / 2;

        // Clean start, full rate
        reset_for(3);
        run(0, half, 0, 0, -1);

        // Reset in mid traffic, restart off a codeword boundary, random stalls
        reset_for(2);
        run(half, codewords - half, 3, 30, 8 * 20 + 13);
        reset_for(2);
        run(half, codewords - half, 5, 30, -1);

        // Reset in mid traffic while the second pass of the last run is pending
        reset_for(1);
        run(0, 8, 0, 0, 8 * 5 + 2);
        reset_for(1);
        run(0, 40, 7, 10, -1);

        $display("checked %0d words, %0d codewords (%0d corrected), %0d pass-through words, %0d mismatches",
                 checked_words, checked_codewords, corrected_codewords, passed_through, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
