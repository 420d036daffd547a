// Stand-in for ofec_engine in the top-level unit tests: a three-block delay
// with received flags, a ring node and a fixed-length BIST.

module ofec_engine (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        win_in_valid,
    input  wire        win_in_sob,
    input  wire [63:0] win_in_data,
    input  wire [16:0] win_in_count,
    output reg         win_out_valid,
    output reg         win_out_sob,
    output reg  [63:0] win_out_data,
    output reg  [16:0] win_out_count,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    input  wire        bist_start,
    output reg         bist_done,
    output reg         bist_fail,
    output reg  [3:0]  bist_fail_bank,
    output reg  [7:0]  bist_fail_addr,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    localparam DELAY = 3072;

    // set by the testbench to make this engine report a failure
    reg        inject_fail = 1'b0;
    reg [3:0]  inject_bank = 4'd0;
    reg [7:0]  inject_address = 8'd0;

    reg        reset_n;
    reg        in_valid;
    reg        in_sob;
    reg [63:0] in_data;
    reg [16:0] in_count;
    reg        start;
    reg        start_previous;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n;
        in_valid <= win_in_valid;
        in_sob <= win_in_sob;
        in_data <= win_in_data;
        in_count <= win_in_count;
        start <= bist_start;
    end

    reg [63:0] data_memory [0:DELAY-1];
    reg        sob_memory [0:DELAY-1];
    reg [16:0] count_memory [0:DELAY-1];
    reg        received [0:DELAY-1];
    integer    pointer;
    integer    i;
    integer    bist_cycles;
    wire       clearing = !reset_n || (start && !start_previous) || (!start && start_previous);

    always @(posedge core_clk) begin
        start_previous <= start;
        if (clearing) begin
            pointer <= 0;
            for (i = 0; i < DELAY; i = i + 1) begin
                received[i] <= 1'b0;
            end
            win_out_valid <= 1'b0;
            win_out_sob <= 1'b0;
            win_out_count <= 17'd0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            bist_fail_bank <= 4'd0;
            bist_fail_addr <= 8'd0;
            bist_cycles <= 0;
        end else if (start) begin
            win_out_valid <= 1'b0;
            bist_cycles <= bist_cycles + 1;
            if (bist_cycles == 300) begin
                bist_done <= 1'b1;
                bist_fail <= inject_fail;
                bist_fail_bank <= inject_fail ? inject_bank : 4'd0;
                bist_fail_addr <= inject_fail ? inject_address : 8'd0;
            end
        end else if (in_valid) begin
            win_out_valid <= received[pointer];
            win_out_sob <= received[pointer] & sob_memory[pointer];
            win_out_data <= data_memory[pointer];
            win_out_count <= received[pointer] ? count_memory[pointer] : 17'd0;
            data_memory[pointer] <= in_data;
            sob_memory[pointer] <= in_sob;
            count_memory[pointer] <= in_count;
            received[pointer] <= 1'b1;
            pointer <= (pointer == DELAY - 1) ? 0 : pointer + 1;
        end else begin
            win_out_valid <= 1'b0;
        end
    end

    // ring
    reg       ring_reset_n;
    reg       ring_valid;
    reg [7:0] ring_data;

    always @(posedge ring_clk) begin
        ring_reset_n <= ring_rst_n;
        ring_valid <= ring_in_valid;
        ring_data <= ring_in_data;
    end

    // The stand-in registers the ring input, so its node adds a second cycle.
    ofec_ring_node u_ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .in_valid   (ring_valid),
        .in_data    (ring_data),
        .out_valid  (ring_out_valid),
        .out_data   (ring_out_data),
        .control    (),
        .status_3   (8'h00),
        .status_4   (8'h00),
        .status_5   (8'h00),
        .status_6   (8'h00)
    );

    assign scan_out = 16'h0000;

endmodule
