// Soft update of the second-pass words from the correction record

module ofec_chase_update #(
    parameter SEARCH_LENGTH = 4
) (
    input  wire                        clk,
    input  wire                        step,
    input  wire [2:0]                  second_beat,
    input  wire [63:0]                 second_new,
    input  wire [63:0]                 second_old,
    input  wire                        correct_enable,
    input  wire                        record_apply,
    input  wire [1:0]                  record_step,
    input  wire [8*SEARCH_LENGTH+15:0] record_position,
    input  wire [SEARCH_LENGTH+2:0]    record_flip,
    input  wire [SEARCH_LENGTH+2:0]    record_cross,
    output reg  [63:0]                 update_new,
    output reg  [63:0]                 update_old,
    output reg  [4:0]                  update_flips_new,
    output reg  [4:0]                  update_flips_old
);

    localparam ENTRIES = SEARCH_LENGTH + 3;

    // Re-read words
    reg [2:0]  beat;
    reg [63:0] word_new;
    reg [63:0] word_old;
    reg        enable;

    always @(posedge clk) begin
        if (step) begin
            beat <= second_beat;
            word_new <= second_new;
            word_old <= second_old;
            enable <= correct_enable;
        end
    end

    // Flip set of this beat, and the values in it that change sign
    wire [8*ENTRIES-1:0] entry_position = {8'd0, record_position};
    wire                 apply = record_apply && enable;

    reg [ENTRIES-1:0] here_new;
    reg [ENTRIES-1:0] here_old;
    reg [15:0]        lane_select [0:ENTRIES-1];
    reg [15:0]        flip_new;
    reg [15:0]        flip_old;
    reg [15:0]        cross_new;
    reg [15:0]        cross_old;
    reg [4:0]         count_new;
    reg [4:0]         count_old;
    integer entry;

    always @(*) begin
        flip_new = 16'd0;
        flip_old = 16'd0;
        cross_new = 16'd0;
        cross_old = 16'd0;
        count_new = 5'd0;
        count_old = 5'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            here_new[entry] = record_flip[entry] && entry_position[8*entry+4 +: 4] == {1'b0, beat};
            here_old[entry] = record_flip[entry] && entry_position[8*entry+4 +: 4] == {1'b1, beat};
            lane_select[entry] = 16'd1 << entry_position[8*entry +: 4];
            flip_new = flip_new | ({16{here_new[entry]}} & lane_select[entry]);
            flip_old = flip_old | ({16{here_old[entry]}} & lane_select[entry]);
            cross_new = cross_new | ({16{here_new[entry] && record_cross[entry]}} & lane_select[entry]);
            cross_old = cross_old | ({16{here_old[entry] && record_cross[entry]}} & lane_select[entry]);
            count_new = count_new + {4'd0, here_new[entry] && record_cross[entry]};
            count_old = count_old + {4'd0, here_old[entry] && record_cross[entry]};
        end
    end

    // New values: a flipped value moves towards the decision by record_step
    reg [63:0] next_new;
    reg [63:0] next_old;
    reg [3:0]  difference;
    integer lane;

    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            difference = {1'b0, word_new[4*lane +: 3]} - {2'b00, record_step};
            next_new[4*lane +: 4] = word_new[4*lane +: 4];
            if (apply && flip_new[lane]) begin
                next_new[4*lane +: 4] = {word_new[4*lane+3] ^ cross_new[lane], difference[3] ? -difference[2:0] : difference[2:0]};
            end

            difference = {1'b0, word_old[4*lane +: 3]} - {2'b00, record_step};
            next_old[4*lane +: 4] = word_old[4*lane +: 4];
            if (apply && flip_old[lane]) begin
                next_old[4*lane +: 4] = {word_old[4*lane+3] ^ cross_old[lane], difference[3] ? -difference[2:0] : difference[2:0]};
            end
        end
    end

    always @(posedge clk) begin
        if (step) begin
            update_new <= next_new;
            update_old <= next_old;
            update_flips_new <= apply ? count_new : 5'd0;
            update_flips_old <= apply ? count_old : 5'd0;
        end
    end

endmodule
