// Stable merge of two sorted lists, keeping the first KEEP entries. Every
// entry of list A arrived before every entry of list B, so A wins ties.

module ofec_chase_merge #(
    parameter A_LENGTH = 4,
    parameter B_LENGTH = 4,
    parameter KEEP = 4,
    parameter WIDTH = 8
) (
    input  wire [3*A_LENGTH-1:0]     a_magnitude,
    input  wire [WIDTH*A_LENGTH-1:0] a_data,
    input  wire [3*B_LENGTH-1:0]     b_magnitude,
    input  wire [WIDTH*B_LENGTH-1:0] b_data,
    output reg  [3*KEEP-1:0]         magnitude,
    output reg  [WIDTH*KEEP-1:0]     data
);

    // a_first[i][j]: entry A[i] goes ahead of entry B[j]
    reg a_first [0:A_LENGTH-1][0:B_LENGTH-1];
    reg ahead;
    reg behind;
    integer i;
    integer j;
    integer slot;

    always @(*) begin
        for (i = 0; i < A_LENGTH; i = i + 1) begin
            for (j = 0; j < B_LENGTH; j = j + 1) begin
                a_first[i][j] = (a_magnitude[3*i +: 3] <= b_magnitude[3*j +: 3]);
            end
        end

        magnitude = {3*KEEP{1'b0}};
        data = {WIDTH*KEEP{1'b0}};
        for (slot = 0; slot < KEEP; slot = slot + 1) begin
            // A[i] lands in this slot when exactly slot - i entries of B go first
            for (i = 0; i < A_LENGTH; i = i + 1) begin
                if (i <= slot && slot - i <= B_LENGTH) begin
                    ahead = 1'b1;
                    behind = 1'b1;
                    if (slot - i > 0) begin
                        ahead = !a_first[i][slot-i-1];
                    end
                    if (slot - i < B_LENGTH) begin
                        behind = a_first[i][slot-i];
                    end
                    if (ahead && behind) begin
                        magnitude[3*slot +: 3] = magnitude[3*slot +: 3] | a_magnitude[3*i +: 3];
                        data[WIDTH*slot +: WIDTH] = data[WIDTH*slot +: WIDTH] | a_data[WIDTH*i +: WIDTH];
                    end
                end
            end

            // B[j] lands in this slot when exactly slot - j entries of A go first
            for (j = 0; j < B_LENGTH; j = j + 1) begin
                if (j <= slot && slot - j <= A_LENGTH) begin
                    ahead = 1'b1;
                    behind = 1'b1;
                    if (slot - j > 0) begin
                        ahead = a_first[slot-j-1][j];
                    end
                    if (slot - j < A_LENGTH) begin
                        behind = !a_first[slot-j][j];
                    end
                    if (ahead && behind) begin
                        magnitude[3*slot +: 3] = magnitude[3*slot +: 3] | b_magnitude[3*j +: 3];
                        data[WIDTH*slot +: WIDTH] = data[WIDTH*slot +: WIDTH] | b_data[WIDTH*j +: WIDTH];
                    end
                end
            end
        end
    end

endmodule
