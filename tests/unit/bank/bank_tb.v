// Bank wrapper test: a write replaces the old word, 0 over 1 included

`timescale 1ns / 1ps

module bank_tb;

    reg         clk = 1'b0;
    reg         enable = 1'b0;
    reg         write = 1'b0;
    reg  [7:0]  address = 8'd0;
    reg  [63:0] write_data = 64'd0;
    wire [63:0] read_data;
    integer     errors = 0;
    integer     row;

    always #0.5 clk = ~clk;

    ofec_bank dut (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    task access(input do_write, input [7:0] where, input [63:0] value);
        begin
            @(negedge clk);
            enable = 1'b1;
            write = do_write;
            address = where;
            write_data = value;
            @(negedge clk);
            enable = 1'b0;
            write = 1'b0;
        end
    endtask

    task expect_word(input [7:0] where, input [63:0] value);
        begin
            access(1'b0, where, 64'd0);
            if (read_data !== value) begin
                errors = errors + 1;
                $display("row %0d reads %h, expected %h", where, read_data, value);
            end
        end
    endtask

    initial begin
        // Ones, then zeros over them
        access(1'b1, 8'd3, 64'hFFFF_FFFF_FFFF_FFFF);
        expect_word(8'd3, 64'hFFFF_FFFF_FFFF_FFFF);
        access(1'b1, 8'd3, 64'd0);
        expect_word(8'd3, 64'd0);

        // Mixed patterns, 0011 over 1100
        access(1'b1, 8'd200, 64'hCCCC_CCCC_CCCC_CCCC);
        access(1'b1, 8'd200, 64'h3333_3333_3333_3333);
        expect_word(8'd200, 64'h3333_3333_3333_3333);

        // Every row keeps its own word
        for (row = 0; row < 256; row = row + 1) begin
            access(1'b1, row, {8{row[7:0]}} ^ 64'hA5A5_5A5A_0F0F_F0F0);
        end
        for (row = 0; row < 256; row = row + 1) begin
            expect_word(row, {8{row[7:0]}} ^ 64'hA5A5_5A5A_0F0F_F0F0);
        end

        // A write returns the word it replaced
        access(1'b1, 8'd7, 64'h0123_4567_89AB_CDEF);
        if (read_data !== ({8{8'd7}} ^ 64'hA5A5_5A5A_0F0F_F0F0)) begin
            errors = errors + 1;
            $display("write returned %h", read_data);
        end

        if (errors == 0) begin
            $display("PASS bank_tb");
        end else begin
            $display("FAIL bank_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
