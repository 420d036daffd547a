// Framer port registers: hard decisions and the flip count of each block

module ofec_output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        win_valid,
    input  wire        win_sob,
    input  wire [63:0] win_data,
    input  wire [16:0] win_count,
    output reg         fr_valid,
    output reg         fr_sob,
    output reg  [15:0] fr_bits,
    output reg         fr_count_valid,
    output reg  [16:0] fr_count
);

    // The reset crosses the column through two registers. A single copy
    // equals the input stage's own and synthesis merges the two, which left
    // one flop in the bottom strip driving both strips.
    reg travel_rst_n;
    reg local_rst_n;

    always @(posedge clk) begin
        travel_rst_n <= rst_n;
        local_rst_n <= travel_rst_n;
    end

    // hard bits
    wire [15:0] hard_bits;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : hard
            assign hard_bits[lane] = win_data[4 * lane + 3];
        end
    endgenerate

    // word position within the block
    reg  [9:0] word_count;
    wire [9:0] position = win_sob ? 10'd0 : word_count;
    wire       last_word = win_valid & (position == 10'd1023);

    always @(posedge clk) begin
        if (!local_rst_n) begin
            word_count <= 10'd0;
        end else if (win_valid) begin
            word_count <= position + 10'd1;
        end
    end

    // port registers
    always @(posedge clk) begin
        if (!local_rst_n) begin
            fr_valid <= 1'b0;
            fr_sob <= 1'b0;
            fr_bits <= 16'd0;
            fr_count_valid <= 1'b0;
            fr_count <= 17'd0;
        end else begin
            fr_valid <= win_valid;
            fr_sob <= win_valid & win_sob;
            fr_bits <= win_valid ? hard_bits : 16'd0;
            fr_count_valid <= last_word;
            fr_count <= last_word ? win_count : 17'd0;
        end
    end

endmodule
