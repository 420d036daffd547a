// Least-reliable search. Each step the 32 values of a beat are sorted in
// groups of eight, the groups are merged into one list of the SEARCH_LENGTH
// weakest, and that list is merged into the running list of the codeword.
// Lists stay in arrival order on ties, so merges need only the magnitudes.
// The last stage also looks up the syndrome terms of every position it keeps.

module ofec_chase_search #(
    parameter SEARCH_LENGTH = 4
) (
    input  wire                       clk,
    input  wire                       step,
    input  wire [2:0]                 beat,
    input  wire [95:0]                beat_magnitude,
    input  wire                       capture,
    output reg  [8*SEARCH_LENGTH-1:0] position,
    output reg  [3*SEARCH_LENGTH-1:0] magnitude,
    output reg  [8*SEARCH_LENGTH-1:0] power1,
    output reg  [8*SEARCH_LENGTH-1:0] power3
);

    localparam L = SEARCH_LENGTH;

    genvar group;
    genvar entry;

    // Stage 1: sort groups of eight lanes
    reg [2:0]       sorted_beat;
    reg [12*L-1:0]  sorted_magnitude;
    reg [12*L-1:0]  sorted_index;

    generate
        for (group = 0; group < 4; group = group + 1) begin : groups
            wire [3*L-1:0] group_magnitude;
            wire [3*L-1:0] group_index;

            ofec_chase_sort #(
                .KEEP (L)
            ) sort (
                .magnitude        (beat_magnitude[24*group +: 24]),
                .sorted_magnitude (group_magnitude),
                .sorted_index     (group_index)
            );

            always @(posedge clk) begin
                if (step) begin
                    sorted_magnitude[3*L*group +: 3*L] <= group_magnitude;
                    sorted_index[3*L*group +: 3*L] <= group_index;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (step) begin
            sorted_beat <= beat;
        end
    end

    // Stage 2: merge the two groups of each word
    reg [2:0]      word_beat;
    reg [6*L-1:0]  word_magnitude;
    reg [10*L-1:0] word_index;

    generate
        for (group = 0; group < 2; group = group + 1) begin : words
            wire [5*L-1:0] low_index;
            wire [5*L-1:0] high_index;
            wire [3*L-1:0] merged_magnitude;
            wire [5*L-1:0] merged_index;

            for (entry = 0; entry < L; entry = entry + 1) begin : tag
                assign low_index[5*entry +: 5] = {group[0], 1'b0, sorted_index[3*L*(2*group) + 3*entry +: 3]};
                assign high_index[5*entry +: 5] = {group[0], 1'b1, sorted_index[3*L*(2*group+1) + 3*entry +: 3]};
            end

            ofec_chase_merge #(
                .A_LENGTH (L),
                .B_LENGTH (L),
                .KEEP     (L),
                .WIDTH    (5)
            ) merge (
                .a_magnitude (sorted_magnitude[3*L*(2*group) +: 3*L]),
                .a_data      (low_index),
                .b_magnitude (sorted_magnitude[3*L*(2*group+1) +: 3*L]),
                .b_data      (high_index),
                .magnitude   (merged_magnitude),
                .data        (merged_index)
            );

            always @(posedge clk) begin
                if (step) begin
                    word_magnitude[3*L*group +: 3*L] <= merged_magnitude;
                    word_index[5*L*group +: 5*L] <= merged_index;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (step) begin
            word_beat <= sorted_beat;
        end
    end

    // Stage 3: new word ahead of old word
    wire [3*L-1:0] beat_list_magnitude;
    wire [5*L-1:0] beat_list_index;

    ofec_chase_merge #(
        .A_LENGTH (L),
        .B_LENGTH (L),
        .KEEP     (L),
        .WIDTH    (5)
    ) beat_merge (
        .a_magnitude (word_magnitude[0 +: 3*L]),
        .a_data      (word_index[0 +: 5*L]),
        .b_magnitude (word_magnitude[3*L +: 3*L]),
        .b_data      (word_index[5*L +: 5*L]),
        .magnitude   (beat_list_magnitude),
        .data        (beat_list_index)
    );

    reg [2:0]     list_beat;
    reg [3*L-1:0] list_magnitude;
    reg [8*L-1:0] list_position;

    always @(posedge clk) begin
        if (step) begin
            list_beat <= word_beat;
            list_magnitude <= beat_list_magnitude;
        end
    end

    generate
        for (entry = 0; entry < L; entry = entry + 1) begin : positions
            always @(posedge clk) begin
                if (step) begin
                    list_position[8*entry +: 8] <= {beat_list_index[5*entry+4], word_beat, beat_list_index[5*entry +: 4]};
                end
            end
        end
    endgenerate

    // Stage 4: syndrome terms and the running merge. A term is the lane's
    // term at beat 0 times alpha^(16b) or alpha^(48b).
    reg [7:0] beat_factor1;
    reg [7:0] beat_factor3;

    always @(*) begin
        case (list_beat)
            3'd0: {beat_factor3, beat_factor1} = 16'h0101;
            3'd1: {beat_factor3, beat_factor1} = 16'h464c;
            3'd2: {beat_factor3, beat_factor1} = 16'hd99d;
            3'd3: {beat_factor3, beat_factor1} = 16'ha846;
            3'd4: {beat_factor3, beat_factor1} = 16'h825f;
            3'd5: {beat_factor3, beat_factor1} = 16'h2cfd;
            3'd6: {beat_factor3, beat_factor1} = 16'h27d9;
            3'd7: {beat_factor3, beat_factor1} = 16'he781;
        endcase
    end

    wire [24*L-1:0] list_data;

    generate
        for (entry = 0; entry < L; entry = entry + 1) begin : terms
            wire [7:0]  position_entry = list_position[8*entry +: 8];
            wire [15:0] lane_term;
            wire [7:0]  term1;
            wire [7:0]  term3;

            ofec_chase_lane_power lookup (
                .lane  ({position_entry[7], position_entry[3:0]}),
                .power (lane_term)
            );

            // Position 0 adds nothing to S1 and S3
            wire [15:0] kept_term = (position_entry == 8'd0) ? 16'd0 : lane_term;

            ofec_gf_multiply scale1 (
                .a       (kept_term[7:0]),
                .b       (beat_factor1),
                .product (term1)
            );

            ofec_gf_multiply scale3 (
                .a       (kept_term[15:8]),
                .b       (beat_factor3),
                .product (term3)
            );

            assign list_data[24*entry +: 24] = {term3, term1, position_entry};
        end
    endgenerate

    reg  [3*L-1:0]  running_magnitude;
    reg  [24*L-1:0] running_data;
    wire [3*L-1:0]  next_magnitude;
    wire [24*L-1:0] next_data;
    wire [3*L-1:0]  merged_magnitude;
    wire [24*L-1:0] merged_data;

    ofec_chase_merge #(
        .A_LENGTH (L),
        .B_LENGTH (L),
        .KEEP     (L),
        .WIDTH    (24)
    ) running_merge (
        .a_magnitude (running_magnitude),
        .a_data      (running_data),
        .b_magnitude (list_magnitude),
        .b_data      (list_data),
        .magnitude   (merged_magnitude),
        .data        (merged_data)
    );

    assign next_magnitude = (list_beat == 3'd0) ? list_magnitude : merged_magnitude;
    assign next_data = (list_beat == 3'd0) ? list_data : merged_data;

    always @(posedge clk) begin
        if (step) begin
            running_magnitude <= next_magnitude;
            running_data <= next_data;
        end
    end

    // Final list, held for the pattern sweep
    always @(posedge clk) begin
        if (step && capture) begin
            magnitude <= next_magnitude;
        end
    end

    generate
        for (entry = 0; entry < L; entry = entry + 1) begin : final_list
            always @(posedge clk) begin
                if (step && capture) begin
                    position[8*entry +: 8] <= next_data[24*entry +: 8];
                    power1[8*entry +: 8] <= next_data[24*entry+8 +: 8];
                    power3[8*entry +: 8] <= next_data[24*entry+16 +: 8];
                end
            end
        end
    endgenerate

endmodule
