// Ring node test: three nodes in a row, reads, writes and hop handling

`timescale 1ns / 1ps

module ring_node_tb;

    reg        ring_clk = 1'b0;
    reg        ring_rst_n = 1'b0;
    reg        in_valid = 1'b0;
    reg  [7:0] in_data = 8'h00;
    wire       valid_0;
    wire [7:0] data_0;
    wire       valid_1;
    wire [7:0] data_1;
    wire       valid_2;
    wire [7:0] data_2;
    wire [7:0] control_0;
    wire [7:0] control_1;
    wire [7:0] control_2;
    integer    errors = 0;

    always #5 ring_clk = ~ring_clk;

    ofec_ring_node #(.IDENTIFIER(8'h54), .CONTROL_RESET(8'h00), .CONTROL_MASK(8'h00)) u_node_0 (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .in_valid   (in_valid),
        .in_data    (in_data),
        .out_valid  (valid_0),
        .out_data   (data_0),
        .control    (control_0),
        .status_3   (8'h33),
        .status_4   (8'h00),
        .status_5   (8'h00),
        .status_6   (8'h00)
    );

    ofec_ring_node u_node_1 (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .in_valid   (valid_0),
        .in_data    (data_0),
        .out_valid  (valid_1),
        .out_data   (data_1),
        .control    (control_1),
        .status_3   (8'h01),
        .status_4   (8'hA4),
        .status_5   (8'hA5),
        .status_6   (8'h01)
    );

    ofec_ring_node u_node_2 (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .in_valid   (valid_1),
        .in_data    (data_1),
        .out_valid  (valid_2),
        .out_data   (data_2),
        .control    (control_2),
        .status_3   (8'h00),
        .status_4   (8'hB4),
        .status_5   (8'hB5),
        .status_6   (8'h00)
    );

    // capture what leaves the last node
    reg [7:0] received [0:1];
    integer   received_count = 0;

    always @(posedge ring_clk) begin
        if (valid_2 && received_count < 2) begin
            received[received_count] <= data_2;
            received_count <= received_count + 1;
        end
    end

    task send_byte(input [7:0] value, input integer gap);
        integer i;
        begin
            @(negedge ring_clk);
            in_valid = 1'b1;
            in_data = value;
            @(negedge ring_clk);
            in_valid = 1'b0;
            in_data = 8'hXX;
            for (i = 0; i < gap; i = i + 1) begin
                @(negedge ring_clk);
            end
        end
    endtask

    task packet(input write, input [2:0] hop, input [3:0] address, input [7:0] value, input integer gap,
                input [7:0] expect_header, input [7:0] expect_data);
        integer wait_cycles;
        begin
            received_count = 0;
            send_byte({write, hop, address}, gap);
            send_byte(value, 0);
            wait_cycles = 0;
            while (received_count < 2 && wait_cycles < 20) begin
                @(negedge ring_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (received_count < 2 || received[0] !== expect_header || received[1] !== expect_data) begin
                $display("FAIL packet %0d/%0d/%0d: got %h %h, expected %h %h",
                         write, hop, address, received[0], received[1], expect_header, expect_data);
                errors = errors + 1;
            end
        end
    endtask

    integer latency;

    initial begin
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;

        // identifiers, defaults and status
        packet(1'b0, 3'd0, 4'd0, 8'hEE, 0, 8'h70, 8'h54);
        packet(1'b0, 3'd1, 4'd0, 8'hEE, 0, 8'h70, 8'h45);
        packet(1'b0, 3'd2, 4'd0, 8'hEE, 3, 8'h70, 8'h45);
        packet(1'b0, 3'd0, 4'd1, 8'hEE, 0, 8'h71, 8'h00);
        packet(1'b0, 3'd1, 4'd1, 8'hEE, 0, 8'h71, 8'h01);
        packet(1'b0, 3'd0, 4'd3, 8'hEE, 0, 8'h73, 8'h33);
        packet(1'b0, 3'd1, 4'd5, 8'hEE, 0, 8'h75, 8'hA5);
        packet(1'b0, 3'd2, 4'd4, 8'hEE, 0, 8'h74, 8'hB4);
        packet(1'b0, 3'd2, 4'd9, 8'hEE, 0, 8'h79, 8'h00);

        // writes, then read back
        packet(1'b1, 3'd0, 4'd2, 8'h5A, 0, 8'hF2, 8'h5A);
        packet(1'b1, 3'd1, 4'd2, 8'hC3, 2, 8'hF2, 8'hC3);
        packet(1'b1, 3'd2, 4'd2, 8'h96, 0, 8'hF2, 8'h96);
        packet(1'b1, 3'd1, 4'd1, 8'hFE, 0, 8'hF1, 8'hFE);
        packet(1'b1, 3'd0, 4'd1, 8'hFF, 0, 8'hF1, 8'hFF);
        packet(1'b1, 3'd1, 4'd0, 8'h00, 0, 8'hF0, 8'h00);
        packet(1'b1, 3'd2, 4'd4, 8'h00, 0, 8'hF4, 8'h00);
        packet(1'b0, 3'd0, 4'd2, 8'hEE, 0, 8'h72, 8'h5A);
        packet(1'b0, 3'd1, 4'd2, 8'hEE, 0, 8'h72, 8'hC3);
        packet(1'b0, 3'd2, 4'd2, 8'hEE, 5, 8'h72, 8'h96);
        packet(1'b0, 3'd1, 4'd1, 8'hEE, 0, 8'h71, 8'h00);
        packet(1'b0, 3'd0, 4'd1, 8'hEE, 0, 8'h71, 8'h00);
        packet(1'b0, 3'd1, 4'd0, 8'hEE, 0, 8'h70, 8'h45);
        packet(1'b0, 3'd2, 4'd4, 8'hEE, 0, 8'h74, 8'hB4);
        if (control_1 !== 8'h00 || control_2 !== 8'h01 || control_0 !== 8'h00) begin
            $display("FAIL control outputs %h %h %h", control_0, control_1, control_2);
            errors = errors + 1;
        end

        // hops beyond the ring and served packets pass on
        packet(1'b0, 3'd5, 4'd0, 8'h12, 0, 8'h20, 8'h12);
        packet(1'b1, 3'd7, 4'd2, 8'h34, 0, 8'hF2, 8'h34);
        packet(1'b0, 3'd0, 4'd2, 8'hEE, 0, 8'h72, 8'h5A);

        // latency through three nodes
        received_count = 0;
        latency = 0;
        @(negedge ring_clk);
        in_valid = 1'b1;
        in_data = 8'h70;
        @(negedge ring_clk);
        in_valid = 1'b0;
        while (received_count == 0) begin
            latency = latency + 1;
            @(negedge ring_clk);
        end
        if (latency != 3) begin
            $display("FAIL latency %0d", latency);
            errors = errors + 1;
        end
        send_byte(8'h00, 5);

        // reset in mid-packet drops it and restores defaults
        send_byte(8'hF2, 0);
        ring_rst_n = 1'b0;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        if (valid_0 || valid_1 || valid_2) begin
            $display("FAIL ring valid during reset");
            errors = errors + 1;
        end
        packet(1'b0, 3'd1, 4'd2, 8'hEE, 0, 8'h72, 8'h00);
        packet(1'b0, 3'd1, 4'd1, 8'hEE, 0, 8'h71, 8'h01);

        if (errors == 0) begin
            $display("PASS ring_node");
        end else begin
            $display("FAIL ring_node: %0d errors", errors);
        end
        $finish;
    end

endmodule
