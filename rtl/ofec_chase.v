// Chase decoder. The first pass streams a codeword's 256 values over eight
// steps into the syndrome accumulators, the least-reliable search and a
// magnitude store. TEST_PATTERNS / 8 units then score one test pattern each
// per step, and the selection leaves a correction record that the update
// applies to the re-read words 25 steps after the first read.

module ofec_chase #(
    parameter TEST_PATTERNS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step,
    input  wire [2:0]  first_beat,
    input  wire [63:0] first_new,
    input  wire [63:0] first_old,
    input  wire [2:0]  second_beat,
    input  wire [63:0] second_new,
    input  wire [63:0] second_old,
    input  wire        correct_enable,
    output wire [63:0] update_new,
    output wire [63:0] update_old,
    output wire [4:0]  update_flips_new,
    output wire [4:0]  update_flips_old
);

    localparam L = (TEST_PATTERNS > 16) ? 5 : (TEST_PATTERNS > 8) ? 4 : 3;
    localparam UNITS = TEST_PATTERNS / 8;

    // First-pass words
    reg [2:0]  beat;
    reg [63:0] word_new;
    reg [63:0] word_old;

    always @(posedge clk) begin
        if (step) begin
            beat <= first_beat;
            word_new <= first_new;
            word_old <= first_old;
        end
    end

    wire [15:0] hard_new;
    wire [15:0] hard_old;
    wire [95:0] beat_magnitude;

    genvar lane;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : lanes
            assign hard_new[lane] = word_new[4*lane+3];
            assign hard_old[lane] = word_old[4*lane+3];
            assign beat_magnitude[3*lane +: 3] = word_new[4*lane +: 3];
            assign beat_magnitude[48+3*lane +: 3] = word_old[4*lane +: 3];
        end
    endgenerate

    // Schedule, by the beat now in the first-pass register. The search hands
    // over a codeword's list two steps into the next codeword, the lookup copy
    // is taken just before beat 5 of the fill store is overwritten, and the
    // sweep and the record turn over at beat 0.
    wire middle_load = (beat == 3'd0);
    wire list_capture = (beat == 3'd2);
    wire lookup_capture = (beat == 3'd5);
    wire sweep_first = (beat == 3'd0);
    wire record_load = (beat == 3'd0);
    wire [2:0] group_next = beat - 3'd2;

    // A codeword is decoded only when its beat 0 came after reset
    reg front_valid;
    reg seen_valid;
    reg list_valid;
    reg copy_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            front_valid <= 1'b0;
            seen_valid <= 1'b0;
            list_valid <= 1'b0;
            copy_valid <= 1'b0;
        end else if (step) begin
            if (first_beat == 3'd0) begin
                front_valid <= 1'b1;
            end
            if (beat == 3'd7) begin
                seen_valid <= front_valid;
            end
            if (list_capture) begin
                list_valid <= seen_valid;
                copy_valid <= list_valid;
            end
        end
    end

    // Syndromes
    wire [7:0] syndrome1;
    wire [7:0] syndrome3;
    wire       parity;

    ofec_chase_syndrome syndrome (
        .clk       (clk),
        .step      (step),
        .beat      (beat),
        .new_hard  (hard_new),
        .old_hard  (hard_old),
        .hold_load (middle_load),
        .capture   (list_capture),
        .syndrome1 (syndrome1),
        .syndrome3 (syndrome3),
        .parity    (parity)
    );

    // Least-reliable search
    wire [8*L-1:0] list_position;
    wire [3*L-1:0] list_magnitude;
    wire [8*L-1:0] list_power1;
    wire [8*L-1:0] list_power3;

    ofec_chase_search #(
        .SEARCH_LENGTH (L)
    ) search (
        .clk            (clk),
        .step           (step),
        .beat           (beat),
        .beat_magnitude (beat_magnitude),
        .capture        (list_capture),
        .position       (list_position),
        .magnitude      (list_magnitude),
        .power1         (list_power1),
        .power3         (list_power3)
    );

    // Magnitudes for the locator lookups
    wire [767:0] magnitude;

    ofec_chase_magnitudes magnitudes (
        .clk            (clk),
        .step           (step),
        .beat           (beat),
        .beat_magnitude (beat_magnitude),
        .middle_load    (middle_load),
        .capture        (lookup_capture),
        .magnitude      (magnitude)
    );

    // Copies of the list for the later stages
    reg [8*L-1:0] member_power1;
    reg [8*L-1:0] copy_position;
    reg [3*L-1:0] copy_magnitude;

    always @(posedge clk) begin
        if (step && lookup_capture) begin
            member_power1 <= list_power1;
        end
    end

    always @(posedge clk) begin
        if (step && list_capture) begin
            copy_position <= list_position;
            copy_magnitude <= list_magnitude;
        end
    end

    // Evaluation units
    wire [6*UNITS-1:0] metric;
    wire [L*UNITS-1:0] flip_list;
    wire [8*UNITS-1:0] locator1;
    wire [8*UNITS-1:0] locator2;
    wire [UNITS-1:0]   flip_error1;
    wire [UNITS-1:0]   flip_error2;
    wire [UNITS-1:0]   flip_zero;
    wire [3*UNITS-1:0] magnitude1;
    wire [3*UNITS-1:0] magnitude2;
    wire [3*UNITS-1:0] magnitude0;

    genvar unit;

    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : units
            ofec_chase_pattern #(
                .SEARCH_LENGTH (L),
                .UNITS         (UNITS),
                .UNIT          (unit)
            ) evaluation (
                .clk            (clk),
                .step           (step),
                .group_next     (group_next),
                .syndrome1      (syndrome1),
                .syndrome3      (syndrome3),
                .parity         (parity),
                .list_magnitude (list_magnitude),
                .list_power1    (list_power1),
                .list_power3    (list_power3),
                .member_power1  (member_power1),
                .magnitude      (magnitude),
                .metric         (metric[6*unit +: 6]),
                .flip_list      (flip_list[L*unit +: L]),
                .locator1       (locator1[8*unit +: 8]),
                .locator2       (locator2[8*unit +: 8]),
                .flip_error1    (flip_error1[unit]),
                .flip_error2    (flip_error2[unit]),
                .flip_zero      (flip_zero[unit]),
                .magnitude1     (magnitude1[3*unit +: 3]),
                .magnitude2     (magnitude2[3*unit +: 3]),
                .magnitude0     (magnitude0[3*unit +: 3])
            );
        end
    endgenerate

    // Selection and record
    wire            record_apply;
    wire [1:0]      record_step;
    wire [8*L+15:0] record_position;
    wire [L+2:0]    record_flip;
    wire [L+2:0]    record_cross;

    ofec_chase_select #(
        .SEARCH_LENGTH (L),
        .UNITS         (UNITS)
    ) select (
        .clk             (clk),
        .rst_n           (rst_n),
        .step            (step),
        .sweep_first     (sweep_first),
        .record_load     (record_load),
        .metric          (metric),
        .flip_list       (flip_list),
        .locator1        (locator1),
        .locator2        (locator2),
        .flip_error1     (flip_error1),
        .flip_error2     (flip_error2),
        .flip_zero       (flip_zero),
        .magnitude1      (magnitude1),
        .magnitude2      (magnitude2),
        .magnitude0      (magnitude0),
        .list_position   (copy_position),
        .list_magnitude  (copy_magnitude),
        .list_valid      (copy_valid),
        .record_apply    (record_apply),
        .record_step     (record_step),
        .record_position (record_position),
        .record_flip     (record_flip),
        .record_cross    (record_cross)
    );

    // Second pass
    ofec_chase_update #(
        .SEARCH_LENGTH (L)
    ) update (
        .clk              (clk),
        .step             (step),
        .second_beat      (second_beat),
        .second_new       (second_new),
        .second_old       (second_old),
        .correct_enable   (correct_enable),
        .record_apply     (record_apply),
        .record_step      (record_step),
        .record_position  (record_position),
        .record_flip      (record_flip),
        .record_cross     (record_cross),
        .update_new       (update_new),
        .update_old       (update_old),
        .update_flips_new (update_flips_new),
        .update_flips_old (update_flips_old)
    );

    // Schedule checks
    // They start with the first reset, since the flops wake up in any state.
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen && rst_n && step && front_valid) begin
            assert (first_beat == beat + 3'd1);
        end
        if (reset_seen && rst_n && step && record_load && copy_valid) begin
            assert (second_beat == 3'd0);
        end
    end

endmodule
