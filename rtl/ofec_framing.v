// Block framing between the input buffer and engine 0. After reset it drops
// words until a block start, then counts words 0 to 1023 and always hands on
// whole blocks. An early start closes the short block with zero words before
// the start word is taken, and a word 0 without a start begins a block anyway.
// Both are framing errors, counted up to 255.

module ofec_framing (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        head_valid,
    input  wire        head_sob,
    input  wire [63:0] head_data,
    output wire        take,
    output wire        padding_next,
    output reg         out_valid,
    output reg         out_sob,
    output reg  [63:0] out_data,
    output reg  [7:0]  error_count
);

    reg       hunting;
    reg       padding;
    reg [9:0] word_count;

    wire first_word = (word_count == 10'd0);
    wire last_word = (word_count == 10'd1023);

    // decisions on the head word
    wire early_start = head_valid & head_sob & ~first_word & ~hunting & ~padding;
    wire missing_start = head_valid & ~head_sob & first_word & ~hunting & ~padding;
    wire hunt_drop = head_valid & ~head_sob & hunting;
    wire pass_word = head_valid & ~early_start & ~hunt_drop & ~padding;
    wire pad_word = padding | early_start;
    wire emit = pass_word | pad_word;

    assign take = pass_word | hunt_drop;
    assign padding_next = pad_word & ~last_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            hunting <= 1'b1;
            padding <= 1'b0;
            word_count <= 10'd0;
        end else begin
            if (pass_word) begin
                hunting <= 1'b0;
            end
            padding <= padding_next;
            if (emit) begin
                word_count <= word_count + 10'd1;
            end
        end
    end

    // framing errors
    wire error = early_start | missing_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            error_count <= 8'd0;
        end else if (error && error_count != 8'hFF) begin
            error_count <= error_count + 8'd1;
        end
    end

    // output register to engine 0
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sob <= 1'b0;
        end else begin
            out_valid <= emit;
            out_sob <= emit & first_word;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            out_data <= pad_word ? 64'd0 : head_data;
        end
    end

endmodule
