// March C- on all twelve banks at once, one operation per cycle:
// up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), 2,560
// cycles in all. A read's expected value follows it down the collar pipeline
// (access register, bank, read register, compare) and the first failure is
// recorded with the lowest failing bank. The test starts on the rising edge of
// start and is dropped when start falls.

module ofec_bist_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    output wire        op_valid,
    output reg         op_write,
    output reg  [7:0]  op_address,
    output reg         op_data,
    output wire        compare,
    output wire        expected,
    input  wire [11:0] mismatch,
    output reg         done,
    output reg         fail,
    output reg  [3:0]  fail_bank,
    output reg  [7:0]  fail_address
);

    reg       start_previous;
    reg       running;
    reg [2:0] element;
    reg [7:0] count;
    reg       phase;

    wire start_rise = start & ~start_previous;
    wire paired = (element != 3'd0) && (element != 3'd5);
    wire descending = (element == 3'd3) || (element == 3'd4);
    wire element_end = (count == 8'd255) && (!paired || phase);
    wire last_operation = (element == 3'd5) && (count == 8'd255);

    always @(posedge clk) begin
        if (!rst_n) begin
            start_previous <= 1'b0;
        end else begin
            start_previous <= start;
        end
    end

    // Operation counters
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= 3'd0;
            count <= 8'd0;
            phase <= 1'b0;
        end else if (!start) begin
            running <= 1'b0;
        end else if (start_rise) begin
            running <= 1'b1;
            element <= 3'd0;
            count <= 8'd0;
            phase <= 1'b0;
        end else if (running) begin
            if (paired && !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                count <= count + 8'd1;
                if (element_end) begin
                    element <= element + 3'd1;
                end
                if (last_operation) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // Issued operation
    reg issued;
    reg issued_read;
    reg issued_expect;
    reg issued_last;

    always @(posedge clk) begin
        if (!rst_n || !start) begin
            issued <= 1'b0;
            issued_read <= 1'b0;
        end else begin
            issued <= running;
            issued_read <= running & ((paired & ~phase) | (element == 3'd5));
        end
    end

    always @(posedge clk) begin
        op_write <= (element == 3'd0) | (paired & phase);
        op_address <= descending ? ~count : count;
        op_data <= element[0];
        issued_expect <= ~element[0] & (element[1] | element[2]);
        issued_last <= running & last_operation;
    end

    // The collars see no operation from the cycle that start falls
    assign op_valid = issued & start;

    // Check pipeline, three stages to the compare and one to the record
    reg [2:0] check_read;
    reg [2:0] check_expect;
    reg [3:0] check_last;
    reg [7:0] check_address [0:3];

    integer stage;

    always @(posedge clk) begin
        if (!rst_n || !start) begin
            check_read <= 3'd0;
            check_last <= 4'd0;
        end else begin
            check_read <= {check_read[1:0], issued_read};
            check_last <= {check_last[2:0], issued_last};
        end
    end

    always @(posedge clk) begin
        check_expect <= {check_expect[1:0], issued_expect};
        check_address[0] <= op_address;
        for (stage = 1; stage < 4; stage = stage + 1) begin
            check_address[stage] <= check_address[stage - 1];
        end
    end

    assign compare = check_read[2];
    assign expected = check_expect[2];

    // Lowest failing bank
    reg [3:0] lowest_bank;
    integer   bank;

    always @(*) begin
        lowest_bank = 4'd0;
        for (bank = 11; bank >= 0; bank = bank - 1) begin
            if (mismatch[bank]) begin
                lowest_bank = bank[3:0];
            end
        end
    end

    // Result
    always @(posedge clk) begin
        if (!rst_n || start_rise) begin
            fail <= 1'b0;
            fail_bank <= 4'd0;
            fail_address <= 8'd0;
        end else if (start && !fail && (mismatch != 12'd0)) begin
            fail <= 1'b1;
            fail_bank <= lowest_bank;
            fail_address <= check_address[3];
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !start) begin
            done <= 1'b0;
        end else if (check_last[3]) begin
            done <= 1'b1;
        end
    end

endmodule
