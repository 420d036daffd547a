// Schedule counters for the five access streams (drain, fill, first pass,
// second pass and write-back). Each stream walks the words of its own block,
// one word per step, and keeps the block's slot and whether the block arrived
// after the last reset. The counters run one step ahead of the banks, so
// their reset values are the positions of the second step after reset.

module ofec_step_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step,
    input  wire        in_sob,
    output wire [49:0] stream_word,
    output wire [9:0]  stream_slot,
    output wire [4:0]  stream_received,
    output wire [4:0]  stream_previous_received,
    output reg         sob_error
);

    localparam STREAMS = 5;
    localparam FILL = 1;

    // Reset positions of streams 0 to 4 (drain, fill, first, second, write).
    // The age is the block index plus 3, held at 4, so a block counts as
    // received from age 3 and its predecessor from age 4.
    localparam [49:0] RESET_WORD = {10'd994, 10'd999, 10'd0, 10'd0, 10'd1};
    localparam [9:0]  RESET_SLOT = {2'd1, 2'd1, 2'd2, 2'd0, 2'd0};
    localparam [14:0] RESET_AGE = {3'd1, 3'd1, 3'd2, 3'd3, 3'd0};

    genvar stream;

    generate
        for (stream = 0; stream < STREAMS; stream = stream + 1) begin : streams
            reg [9:0] word;
            reg [1:0] slot;
            reg [2:0] age;

            wire block_end = (word == 10'd1023);

            always @(posedge clk) begin
                if (!rst_n) begin
                    word <= RESET_WORD[10*stream +: 10];
                    slot <= RESET_SLOT[2*stream +: 2];
                    age <= RESET_AGE[3*stream +: 3];
                end else if (step) begin
                    word <= word + 10'd1;
                    if (block_end) begin
                        slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
                        if (age != 3'd4) begin
                            age <= age + 3'd1;
                        end
                    end
                end
            end

            assign stream_word[10*stream +: 10] = word;
            assign stream_slot[2*stream +: 2] = slot;
            assign stream_received[stream] = (age >= 3'd3);
            assign stream_previous_received[stream] = (age == 3'd4);
        end
    endgenerate

    // Block start check. In step cycle G the fill stream points at input
    // word G, which is the word in the input register.
    wire [9:0] input_word = stream_word[10*FILL +: 10];
    wire       word_zero = (input_word == 10'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            sob_error <= 1'b0;
        end else if (step && (in_sob != word_zero)) begin
            sob_error <= 1'b1;
        end
    end

endmodule
