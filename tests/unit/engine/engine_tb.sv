// Engine smoke test with the stand-in decoder

`timescale 1ns / 1ps

module engine_tb;

    reg         core_clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg         win_in_valid = 1'b0;
    reg         win_in_sob = 1'b0;
    reg  [63:0] win_in_data = 64'd0;
    reg  [16:0] win_in_count = 17'd0;
    wire        win_out_valid;
    wire        win_out_sob;
    wire [63:0] win_out_data;
    wire [16:0] win_out_count;
    reg         ring_in_valid = 1'b0;
    reg  [7:0]  ring_in_data = 8'd0;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    reg         bist_start = 1'b0;
    wire        bist_done;
    wire        bist_fail;
    wire [3:0]  bist_fail_bank;
    wire [7:0]  bist_fail_addr;
    wire [15:0] scan_out;

    always #0.5 core_clk = ~core_clk;
    always #5 ring_clk = ~ring_clk;

    ofec_engine dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .win_in_valid   (win_in_valid),
        .win_in_sob     (win_in_sob),
        .win_in_data    (win_in_data),
        .win_in_count   (win_in_count),
        .win_out_valid  (win_out_valid),
        .win_out_sob    (win_out_sob),
        .win_out_data   (win_out_data),
        .win_out_count  (win_out_count),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .bist_start     (bist_start),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_fail_bank (bist_fail_bank),
        .bist_fail_addr (bist_fail_addr),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    integer errors = 0;

    // Stimulus words are a hash of run, block and word
    function automatic [63:0] word_value(input integer run, input integer block, input integer word);
        reg [63:0] x;
        begin
            x = {run[15:0], block[15:0], word[15:0], 16'h9E37};
            x = x ^ (x >> 33);
            x = x * 64'hFF51AFD7ED558CCD;
            x = x ^ (x >> 33);
            x = x * 64'hC4CEB9FE1A85EC53;
            word_value = x ^ (x >> 33);
        end
    endfunction

    function automatic [16:0] block_count(input integer run, input integer block);
        block_count = 17'(1000 * run + 37 * block + 5);
    endfunction

    // With correction on, the stand-in flips lane 0 of the new half and lane 1
    // of the old half, so every word of a block changes in both bits.
    localparam [63:0] CORRECTION = 64'h88;

    // Output checker. With the real decoder and correction on, the data are
    // not predicted here, so we only check that the block's count covers the
    // hard bits that changed (a value can flip back in its second codeword).
    localparam HARD_BITS = 64'h8888_8888_8888_8888;

    reg     real_decoder = 1'b0;
    reg     model_case = 1'b0;
    reg [80:0] case_input [0:7167];
    reg [80:0] case_expected [0:4095];
    string  case_directory;
    integer run = 0;
    reg     corrected = 1'b0;
    integer checked = 0;
    integer out_block = 0;
    integer out_word = 0;
    integer in_block = 0;
    integer in_word = 0;
    integer changed = 0;
    integer added;
    integer flips_seen = 0;
    reg [16:0] last_count;

    always @(posedge core_clk) begin
        if (win_out_valid) begin
            if (in_block < 3) begin
                errors = errors + 1;
                $display("valid output while block %0d streams in", in_block);
            end
            if (win_out_sob !== (out_word == 0)) begin
                errors = errors + 1;
                $display("run %0d block %0d word %0d: sob %b", run, out_block, out_word, win_out_sob);
            end
            if (model_case) begin
                if ({win_out_count, win_out_data} !== case_expected[1024 * out_block + out_word]) begin
                    errors = errors + 1;
                    if (errors < 10) begin
                        $display("model case block %0d word %0d: %h %h, expected %h", out_block, out_word,
                                 win_out_count, win_out_data, case_expected[1024 * out_block + out_word]);
                    end
                end
            end else if (corrected && real_decoder) begin
                changed = changed + $countones((win_out_data ^ word_value(run, out_block, out_word)) & HARD_BITS);
                if (out_word == 1023) begin
                    added = win_out_count - block_count(run, out_block);
                    if (added < changed || (added - changed) % 2 != 0) begin
                        errors = errors + 1;
                        $display("run %0d block %0d: %0d flips counted, %0d hard bits changed", run, out_block, added, changed);
                    end
                    flips_seen = flips_seen + added;
                    changed = 0;
                end else if (win_out_count !== 17'd0) begin
                    errors = errors + 1;
                    $display("run %0d block %0d word %0d: count %0d", run, out_block, out_word, win_out_count);
                end
            end else begin
                if (win_out_data !== (word_value(run, out_block, out_word) ^ (corrected ? CORRECTION : 64'd0))) begin
                    errors = errors + 1;
                    if (errors < 10) begin
                        $display("run %0d block %0d word %0d: data %h", run, out_block, out_word, win_out_data);
                    end
                end
                if (win_out_count !== ((out_word == 1023) ? block_count(run, out_block) + (corrected ? 17'd2048 : 17'd0) : 17'd0)) begin
                    errors = errors + 1;
                    $display("run %0d block %0d word %0d: count %0d", run, out_block, out_word, win_out_count);
                end
            end
            if (out_word == 1023) begin
                last_count = win_out_count;
            end
            checked = checked + 1;
            out_word = out_word + 1;
            if (out_word == 1024) begin
                out_word = 0;
                out_block = out_block + 1;
            end
        end
    end

    // Control outputs known once both resets have been applied
    reg reset_seen = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen && core_rst_n && ^{win_out_valid, win_out_sob, win_out_count, bist_done, bist_fail, ring_out_valid} === 1'bx) begin
            errors = errors + 1;
            $display("unknown control output at %0t", $time);
        end
    end

    // Input with a stall pattern per block, steps and stalls mixed on every beat
    function automatic bit stall_pattern(input integer block, input integer cycle);
        case (block % 4)
            0: stall_pattern = 1'b1;
            1: stall_pattern = ($urandom % 100) < 60;
            2: stall_pattern = (cycle % 3) != 2;
            default: stall_pattern = ($urandom % 100) < 25;
        endcase
    endfunction

    // Release 1 ends a core reset and release 2 a BIST request in the cycle
    // of the first word.
    task automatic feed(input integer blocks, input integer extra_words, input integer release_kind);
        integer cycle;
        begin
            cycle = 0;
            while (in_block < blocks || in_word < extra_words) begin
                @(negedge core_clk);
                if (cycle == 0 && release_kind == 1) begin
                    core_rst_n = 1'b1;
                end
                if (cycle == 0 && release_kind == 2) begin
                    bist_start = 1'b0;
                end
                cycle = cycle + 1;
                if (cycle == 1 || stall_pattern(in_block, cycle)) begin
                    win_in_valid = 1'b1;
                    win_in_sob = (in_word == 0);
                    if (model_case) begin
                        win_in_data = case_input[1024 * in_block + in_word][63:0];
                        win_in_count = case_input[1024 * in_block + in_word][80:64];
                    end else begin
                        win_in_data = word_value(run, in_block, in_word);
                        win_in_count = (in_word == 1023) ? block_count(run, in_block) : 17'd0;
                    end
                    in_word = in_word + 1;
                    if (in_word == 1024) begin
                        in_word = 0;
                        in_block = in_block + 1;
                    end
                end else begin
                    win_in_valid = 1'b0;
                    win_in_data = 64'hDEAD_BEEF_DEAD_BEEF;
                end
            end
            @(negedge core_clk);
            win_in_valid = 1'b0;
        end
    endtask

    task automatic start_run(input integer number, input bit correction);
        begin
            run = number;
            corrected = correction;
            in_block = 0;
            in_word = 0;
            out_block = 0;
            out_word = 0;
            changed = 0;
        end
    endtask

    task automatic check_drained(input integer blocks);
        begin
            repeat (10) @(negedge core_clk);
            if (out_block != blocks) begin
                errors = errors + 1;
                $display("run %0d: %0d blocks and %0d words out, expected %0d blocks", run, out_block, out_word, blocks);
            end
        end
    endtask

    // Ring access through this engine's node (hop 0)
    task automatic ring_byte(input [7:0] value);
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = value;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
        end
    endtask

    task automatic ring_write(input [3:0] address, input [7:0] value);
        begin
            ring_byte({1'b1, 3'd0, address});
            ring_byte(value);
            repeat (4) @(negedge ring_clk);
        end
    endtask

    reg [7:0] ring_result;

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            ring_result <= ring_out_data;
        end
    end

    task automatic ring_read(input [3:0] address, output [7:0] value);
        begin
            ring_byte({1'b0, 3'd0, address});
            ring_byte(8'h00);
            repeat (2) @(negedge ring_clk);
            value = ring_result;
        end
    endtask

    task automatic core_reset;
        begin
            @(negedge core_clk);
            core_rst_n = 1'b0;
            win_in_valid = 1'b0;
            repeat (5) @(negedge core_clk);
            core_rst_n = 1'b1;
        end
    endtask

    // Stuck-at-one cells for the BIST run
    reg inject = 1'b0;

    always @(negedge core_clk) begin
        if (inject) begin
            dut.collars[9].collar.bank.macro.mem[17][40] = 1'b1;
            dut.collars[5].collar.bank.macro.mem[17][9] = 1'b1;
            dut.collars[2].collar.bank.macro.mem[40][0] = 1'b1;
        end
    end

    task automatic run_bist(output integer cycles);
        begin
            cycles = 0;
            @(negedge core_clk);
            bist_start = 1'b1;
            while (!bist_done && cycles < 4000) begin
                @(negedge core_clk);
                cycles = cycles + 1;
            end
        end
    endtask

    reg [7:0] value;
    reg [16:0] status_count;
    integer   cycles;

    initial begin
        real_decoder = $test$plusargs("real_decoder");
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge core_clk);
        core_rst_n = 1'b1;

        // Run 1: correction off, stopped by a core reset in mid-block
        ring_write(4'd1, 8'h00);
        ring_read(4'd1, value);
        if (value != 8'h00) begin
            errors = errors + 1;
            $display("control reads %h after writing 0", value);
        end
        repeat (4) @(negedge core_clk);
        start_run(1, 1'b0);
        feed(8, 300, 0);
        check_drained(5);
        core_reset();
        ring_read(4'd1, value);
        if (value != 8'h00) begin
            errors = errors + 1;
            $display("control reads %h after a core reset", value);
        end

        // Run 2: correction on, word in the first cycle after reset
        ring_write(4'd1, 8'h01);
        repeat (4) @(negedge core_clk);
        start_run(2, 1'b1);
        core_rst_n = 1'b0;
        feed(7, 2, 1);
        check_drained(4);
        repeat (10) @(negedge ring_clk);
        ring_read(4'd4, value);
        status_count[7:0] = value;
        ring_read(4'd5, value);
        status_count[15:8] = value;
        ring_read(4'd6, value);
        status_count[16] = value[0];
        if (status_count !== last_count) begin
            errors = errors + 1;
            $display("ring status count %0d", status_count);
        end
        ring_read(4'd3, value);
        if (value != 8'h00) begin
            errors = errors + 1;
            $display("block start error set in clean traffic");
        end

        // Clean BIST in mid-traffic
        fork
            feed(9, 0, 0);
        join_none
        repeat (1500) @(negedge core_clk);
        disable fork;
        win_in_valid = 1'b0;
        run_bist(cycles);
        $display("BIST clean: done after %0d cycles, fail %b", cycles, bist_fail);
        if (!bist_done || bist_fail) begin
            errors = errors + 1;
        end

        // Run 3: traffic from the first cycle after BIST, with a ring reset in
        // mid-traffic. The node registers ring_rst_n once, so it takes its
        // first byte one ring cycle after the pin rises, when a byte from the
        // top's node can first arrive.
        start_run(3, 1'b1);
        fork
            feed(6, 2, 2);
            begin
                repeat (3) @(negedge core_clk);
                if (bist_done) begin
                    errors = errors + 1;
                    $display("bist_done stays after the request falls");
                end
            end
            begin
                repeat (2000) @(negedge core_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (3) @(negedge ring_clk);
                ring_rst_n = 1'b1;
                @(negedge ring_clk);
                ring_in_valid = 1'b1;
                ring_in_data = {1'b0, 3'd0, 4'd1};
                @(negedge ring_clk);
                ring_in_data = 8'h00;
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
                repeat (2) @(negedge ring_clk);
                value = ring_result;
                if (value != 8'h01) begin
                    errors = errors + 1;
                    $display("control reads %h after ring reset", value);
                end
            end
        join
        check_drained(3);

        // BIST with stuck bits in banks 2, 5 and 9
        inject = 1'b1;
        run_bist(cycles);
        $display("BIST stuck: fail %b bank %0d row %0d", bist_fail, bist_fail_bank, bist_fail_addr);
        if (!bist_done || !bist_fail || bist_fail_bank != 4'd5 || bist_fail_addr != 8'd17) begin
            errors = errors + 1;
        end
        @(negedge core_clk);
        bist_start = 1'b0;
        inject = 1'b0;
        @(negedge core_clk);
        if (!bist_fail) begin
            errors = errors + 1;
            $display("bist_fail lost when the request falls");
        end

        // BIST cut short, then traffic without a core reset
        @(negedge core_clk);
        bist_start = 1'b1;
        repeat (1000) @(negedge core_clk);
        if (bist_fail) begin
            errors = errors + 1;
            $display("bist_fail not cleared by a new start");
        end
        bist_start = 1'b0;
        repeat (3000) @(negedge core_clk);
        if (bist_done) begin
            errors = errors + 1;
            $display("bist_done after an aborted test");
        end
        start_run(6, 1'b1);
        feed(5, 2, 0);
        check_drained(2);

        // Block start out of place
        core_reset();
        start_run(4, 1'b1);
        feed(0, 5, 0);
        win_in_valid = 1'b1;
        win_in_sob = 1'b1;
        @(negedge core_clk);
        win_in_valid = 1'b0;
        win_in_sob = 1'b0;
        repeat (300) @(negedge core_clk);
        ring_read(4'd3, value);
        if (value != 8'h01) begin
            errors = errors + 1;
            $display("block start error reads %h", value);
        end

        // Run 5: seven blocks at the workload BER against the reference model
        if (real_decoder && $value$plusargs("cases=%s", case_directory)) begin
            $readmemh({case_directory, "/input.hex"}, case_input);
            $readmemh({case_directory, "/expected.hex"}, case_expected);
            ring_write(4'd1, 8'h01);
            core_reset();
            start_run(5, 1'b1);
            model_case = 1'b1;
            feed(7, 2, 0);
            check_drained(4);
            model_case = 1'b0;
            $display("model case: %0d blocks compared", out_block);
        end

        $display("%0d output words checked", checked);
        if (real_decoder) begin
            $display("%0d flips counted in corrected blocks", flips_seen);
        end
        if (errors == 0) begin
            $display("PASS engine_tb");
        end else begin
            $display("FAIL engine_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
