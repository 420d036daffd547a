// Stable sort of eight magnitudes, keeping the first KEEP in order

module ofec_chase_sort #(
    parameter KEEP = 4
) (
    input  wire [23:0]       magnitude,
    output reg  [3*KEEP-1:0] sorted_magnitude,
    output reg  [3*KEEP-1:0] sorted_index
);

    reg [2:0] rank [0:7];
    integer i;
    integer j;
    integer slot;

    always @(*) begin
        // Rank among the eight, an equal value ahead counts as smaller
        for (i = 0; i < 8; i = i + 1) begin
            rank[i] = 3'd0;
            for (j = 0; j < 8; j = j + 1) begin
                if (j < i && magnitude[3*j +: 3] <= magnitude[3*i +: 3]) begin
                    rank[i] = rank[i] + 3'd1;
                end
                if (j > i && magnitude[3*j +: 3] < magnitude[3*i +: 3]) begin
                    rank[i] = rank[i] + 3'd1;
                end
            end
        end

        // Gather by rank
        sorted_magnitude = {3*KEEP{1'b0}};
        sorted_index = {3*KEEP{1'b0}};
        for (slot = 0; slot < KEEP; slot = slot + 1) begin
            for (i = 0; i < 8; i = i + 1) begin
                if (rank[i] == slot[2:0]) begin
                    sorted_magnitude[3*slot +: 3] = sorted_magnitude[3*slot +: 3] | magnitude[3*i +: 3];
                    sorted_index[3*slot +: 3] = sorted_index[3*slot +: 3] | i[2:0];
                end
            end
        end
    end

endmodule
