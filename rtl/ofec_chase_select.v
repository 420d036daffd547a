// Candidate selection and the correction record. Each step the running best
// and competitor are compared with the metrics of all units at once. Ties go
// to the earlier pattern, which is the running best first and then the lower
// unit. After the last group the locators of the best candidate become
// positions, and the record lists the flip set with a bit per entry that says
// whether the value changes sign. It is held for the eight steps of the
// second pass.

module ofec_chase_select #(
    parameter SEARCH_LENGTH = 4,
    parameter UNITS = 2
) (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             step,
    input  wire                             sweep_first,
    input  wire                             record_load,
    input  wire [6*UNITS-1:0]               metric,
    input  wire [SEARCH_LENGTH*UNITS-1:0]   flip_list,
    input  wire [8*UNITS-1:0]               locator1,
    input  wire [8*UNITS-1:0]               locator2,
    input  wire [UNITS-1:0]                 flip_error1,
    input  wire [UNITS-1:0]                 flip_error2,
    input  wire [UNITS-1:0]                 flip_zero,
    input  wire [3*UNITS-1:0]               magnitude1,
    input  wire [3*UNITS-1:0]               magnitude2,
    input  wire [3*UNITS-1:0]               magnitude0,
    input  wire [8*SEARCH_LENGTH-1:0]       list_position,
    input  wire [3*SEARCH_LENGTH-1:0]       list_magnitude,
    input  wire                             list_valid,
    output reg                              record_apply,
    output reg  [1:0]                       record_step,
    output reg  [8*SEARCH_LENGTH+15:0]      record_position,
    output reg  [SEARCH_LENGTH+2:0]         record_flip,
    output reg  [SEARCH_LENGTH+2:0]         record_cross
);

    localparam L = SEARCH_LENGTH;
    localparam WIDTH = L + 28;
    localparam COUNT = UNITS + 2;
    localparam [5:0] NO_CANDIDATE = 6'd63;

    // Running best and competitor
    reg  [5:0]       best_metric;
    reg  [5:0]       competitor_metric;
    reg  [WIDTH-1:0] best_data;

    // Entry 0 is the running best, 1 to UNITS the units, COUNT-1 the competitor
    reg [5:0]       value [0:COUNT-1];
    reg [WIDTH-1:0] data [0:UNITS];
    reg             less [0:COUNT-1][0:COUNT-1];
    reg             lowest [0:COUNT-1];
    reg             above [0:COUNT-1];
    reg             next_lowest [0:COUNT-1];
    reg [5:0]       next_best;
    reg [5:0]       next_competitor;
    reg             any_above;
    reg [WIDTH-1:0] next_data;
    integer x;
    integer y;
    integer unit;

    always @(*) begin
        value[0] = sweep_first ? NO_CANDIDATE : best_metric;
        value[COUNT-1] = sweep_first ? NO_CANDIDATE : competitor_metric;
        data[0] = best_data;
        for (unit = 0; unit < UNITS; unit = unit + 1) begin
            value[unit+1] = metric[6*unit +: 6];
            data[unit+1] = {flip_list[L*unit +: L], locator1[8*unit +: 8], locator2[8*unit +: 8],
                            flip_error1[unit], flip_error2[unit], flip_zero[unit],
                            magnitude1[3*unit +: 3], magnitude2[3*unit +: 3], magnitude0[3*unit +: 3]};
        end

        for (x = 0; x < COUNT; x = x + 1) begin
            for (y = 0; y < COUNT; y = y + 1) begin
                less[x][y] = (value[x] < value[y]);
            end
        end

        // Best: lowest value, the earliest entry on a tie
        for (x = 0; x < COUNT; x = x + 1) begin
            lowest[x] = 1'b1;
            above[x] = 1'b0;
            for (y = 0; y < COUNT; y = y + 1) begin
                if (y < x) begin
                    lowest[x] = lowest[x] && less[x][y];
                end
                if (y > x) begin
                    lowest[x] = lowest[x] && !less[y][x];
                end
                above[x] = above[x] || less[y][x];
            end
        end

        next_best = 6'd0;
        next_data = {WIDTH{1'b0}};
        for (x = 0; x < COUNT - 1; x = x + 1) begin
            if (lowest[x]) begin
                next_best = next_best | value[x];
                next_data = next_data | data[x];
            end
        end

        // Competitor: lowest value strictly above the best
        for (x = 0; x < COUNT; x = x + 1) begin
            next_lowest[x] = above[x];
            for (y = 0; y < COUNT; y = y + 1) begin
                next_lowest[x] = next_lowest[x] && (!above[y] || !less[y][x]);
            end
        end

        next_competitor = 6'd0;
        any_above = 1'b0;
        for (x = 0; x < COUNT; x = x + 1) begin
            any_above = any_above || above[x];
            if (next_lowest[x]) begin
                next_competitor = next_competitor | value[x];
            end
        end
        if (!any_above) begin
            next_competitor = NO_CANDIDATE;
        end
    end

    always @(posedge clk) begin
        if (step) begin
            best_metric <= next_best;
            competitor_metric <= next_competitor;
            best_data <= next_data;
        end
    end

    // Record
    wire [L-1:0] best_flip_list = best_data[WIDTH-1 -: L];
    wire [7:0]   best_locator1 = best_data[27:20];
    wire [7:0]   best_locator2 = best_data[19:12];
    wire [2:0]   best_flip = best_data[11:9];
    wire [8:0]   best_magnitude = best_data[8:0];

    wire [7:0] position1;
    wire [7:0] position2;

    ofec_chase_error_position error1 (
        .element  (best_locator1),
        .position (position1)
    );

    ofec_chase_error_position error2 (
        .element  (best_locator2),
        .position (position2)
    );

    // Move and sign changes
    wire [5:0] gap = competitor_metric - best_metric;
    wire [1:0] move = (gap > 6'd7) ? 2'd3 : gap[2:1];

    // Entries: the list, then error 1, error 2 and position 0
    wire [3*L+8:0]   entry_magnitude = {best_magnitude[2:0], best_magnitude[5:3], best_magnitude[8:6], list_magnitude};
    wire [L+2:0]     entry_flip = {best_flip[0], best_flip[1], best_flip[2], best_flip_list};
    reg  [L+2:0]     entry_cross;
    integer entry;

    always @(*) begin
        for (entry = 0; entry < L + 3; entry = entry + 1) begin
            entry_cross[entry] = entry_flip[entry] && ({1'b0, move} > entry_magnitude[3*entry +: 3]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            record_apply <= 1'b0;
        end else if (step && record_load) begin
            record_apply <= list_valid && (best_metric != NO_CANDIDATE);
        end
    end

    always @(posedge clk) begin
        if (step && record_load) begin
            record_step <= move;
            record_position <= {position2, position1, list_position};
            record_flip <= entry_flip;
            record_cross <= entry_cross;
        end
    end

endmodule
