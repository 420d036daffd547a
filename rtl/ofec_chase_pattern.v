// Evaluation unit. Every step it scores one test pattern of the codeword in
// five stages: pattern syndromes and S1'^-3, the quadratic root, the two
// error locators, their magnitudes and overlap with the flipped positions,
// and the metric. Locators stay as field elements until the best candidate
// is known, so the only logarithm is taken once per codeword.

module ofec_chase_pattern #(
    parameter SEARCH_LENGTH = 4,
    parameter UNITS = 2,
    parameter UNIT = 0
) (
    input  wire                       clk,
    input  wire                       step,
    input  wire [2:0]                 group_next,
    input  wire [7:0]                 syndrome1,
    input  wire [7:0]                 syndrome3,
    input  wire                       parity,
    input  wire [3*SEARCH_LENGTH-1:0] list_magnitude,
    input  wire [8*SEARCH_LENGTH-1:0] list_power1,
    input  wire [8*SEARCH_LENGTH-1:0] list_power3,
    input  wire [8*SEARCH_LENGTH-1:0] member_power1,
    input  wire [767:0]               magnitude,
    output reg  [5:0]                 metric,
    output reg  [SEARCH_LENGTH-1:0]   flip_list,
    output reg  [7:0]                 locator1,
    output reg  [7:0]                 locator2,
    output reg                        flip_error1,
    output reg                        flip_error2,
    output reg                        flip_zero,
    output reg  [2:0]                 magnitude1,
    output reg  [2:0]                 magnitude2,
    output reg  [2:0]                 magnitude0
);

    localparam L = SEARCH_LENGTH;

    // A failed pattern scores above any candidate, whose metric is at most 49
    localparam [5:0] NO_CANDIDATE = 6'd63;

    integer i;

    // Pattern number, one group of UNITS patterns per step
    localparam [L-1:0] FIRST_PATTERN = UNIT[L-1:0];
    localparam [L-1:0] PATTERN_STRIDE = UNITS[L-1:0];

    reg [L-1:0] pattern;

    always @(posedge clk) begin
        if (step) begin
            if (group_next == 3'd0) begin
                pattern <= FIRST_PATTERN;
            end else begin
                pattern <= pattern + PATTERN_STRIDE;
            end
        end
    end

    // Stage A: pattern syndromes, S1'^-3, flipped magnitudes
    reg [7:0] flipped1;
    reg [7:0] flipped3;
    reg [5:0] flipped_sum;
    reg       flipped_zero;

    always @(*) begin
        flipped1 = syndrome1;
        flipped3 = syndrome3;
        flipped_sum = 6'd0;
        flipped_zero = 1'b0;
        for (i = 0; i < L; i = i + 1) begin
            if (pattern[i]) begin
                flipped1 = flipped1 ^ list_power1[8*i +: 8];
                flipped3 = flipped3 ^ list_power3[8*i +: 8];
                flipped_sum = flipped_sum + {3'd0, list_magnitude[3*i +: 3]};
                flipped_zero = flipped_zero | (list_power1[8*i +: 8] == 8'h00);
            end
        end
    end

    wire [7:0] inverse_cube;

    ofec_gf_inverse_cube inverse (
        .element      (flipped1),
        .inverse_cube (inverse_cube)
    );

    reg [7:0]   a_syndrome1;
    reg [7:0]   a_syndrome3;
    reg [7:0]   a_inverse_cube;
    reg         a_zero1;
    reg         a_zero3;
    reg         a_parity;
    reg         a_in_zero;
    reg [5:0]   a_sum;
    reg [L-1:0] a_pattern;

    always @(posedge clk) begin
        if (step) begin
            a_syndrome1 <= flipped1;
            a_syndrome3 <= flipped3;
            a_inverse_cube <= inverse_cube;
            a_zero1 <= (flipped1 == 8'h00);
            a_zero3 <= (flipped3 == 8'h00);
            a_parity <= parity ^ (^pattern);
            a_in_zero <= flipped_zero;
            a_sum <= flipped_sum;
            a_pattern <= pattern;
        end
    end

    // Stage B: y^2 + y = 1 + S3' / S1'^3
    wire [7:0] quotient;
    wire [7:0] root;
    wire       trace;

    ofec_gf_multiply divide (
        .a       (a_syndrome3),
        .b       (a_inverse_cube),
        .product (quotient)
    );

    ofec_gf_quadratic_root quadratic (
        .c     (quotient ^ 8'h01),
        .root  (root),
        .trace (trace)
    );

    reg [7:0]   b_syndrome1;
    reg [7:0]   b_root;
    reg         b_fail;
    reg         b_clean;
    reg         b_parity;
    reg         b_in_zero;
    reg [5:0]   b_sum;
    reg [L-1:0] b_pattern;

    always @(posedge clk) begin
        if (step) begin
            b_syndrome1 <= a_syndrome1;
            b_root <= root;
            b_fail <= a_zero1 ? !a_zero3 : trace;
            b_clean <= a_zero1 && a_zero3;
            b_parity <= a_parity;
            b_in_zero <= a_in_zero;
            b_sum <= a_sum;
            b_pattern <= a_pattern;
        end
    end

    // Stage C: locators X1 = S1' y and X2 = X1 + S1', then the parity rule.
    // A single error gives y = 0, so X1 drops out and X2 = S1'.
    wire [7:0] product;

    ofec_gf_multiply locate (
        .a       (b_syndrome1),
        .b       (b_root),
        .product (product)
    );

    wire single = (b_root == 8'h00);
    wire odd = b_parity ^ (single && !b_clean);

    reg [7:0]   c_locator1;
    reg [7:0]   c_locator2;
    reg         c_valid1;
    reg         c_valid2;
    reg         c_add_zero;
    reg         c_fail;
    reg         c_in_zero;
    reg [5:0]   c_sum;
    reg [L-1:0] c_pattern;

    always @(posedge clk) begin
        if (step) begin
            c_locator1 <= product;
            c_locator2 <= product ^ b_syndrome1;
            c_valid1 <= !b_clean && !single;
            c_valid2 <= !b_clean;
            c_add_zero <= odd && (b_clean || single);
            c_fail <= b_fail || (odd && !b_clean && !single);
            c_in_zero <= b_in_zero;
            c_sum <= b_sum;
            c_pattern <= b_pattern;
        end
    end

    // Stage D: magnitudes at the locators, overlap with the flipped set
    wire [2:0] locator_magnitude1;
    wire [2:0] locator_magnitude2;

    ofec_chase_magnitude_select select1 (
        .magnitude (magnitude),
        .locator   (c_locator1),
        .value     (locator_magnitude1)
    );

    ofec_chase_magnitude_select select2 (
        .magnitude (magnitude),
        .locator   (c_locator2),
        .value     (locator_magnitude2)
    );

    reg [L-1:0] overlap;
    reg         in_pattern1;
    reg         in_pattern2;
    reg         hit1;
    reg         hit2;

    integer entry;

    always @(*) begin
        in_pattern1 = 1'b0;
        in_pattern2 = 1'b0;
        for (entry = 0; entry < L; entry = entry + 1) begin
            hit1 = c_valid1 && (c_locator1 == member_power1[8*entry +: 8]);
            hit2 = c_valid2 && (c_locator2 == member_power1[8*entry +: 8]);
            overlap[entry] = hit1 || hit2 || (c_add_zero && member_power1[8*entry +: 8] == 8'h00);
            in_pattern1 = in_pattern1 || (c_pattern[entry] && hit1);
            in_pattern2 = in_pattern2 || (c_pattern[entry] && hit2);
        end
    end

    reg [2:0]   d_magnitude1;
    reg [2:0]   d_magnitude2;
    reg [2:0]   d_magnitude0;
    reg         d_add1;
    reg         d_add2;
    reg         d_add0;
    reg         d_remove1;
    reg         d_remove2;
    reg         d_remove0;
    reg         d_fail;
    reg [5:0]   d_sum;
    reg [L-1:0] d_flip_list;
    reg [7:0]   d_locator1;
    reg [7:0]   d_locator2;

    always @(posedge clk) begin
        if (step) begin
            d_magnitude1 <= locator_magnitude1;
            d_magnitude2 <= locator_magnitude2;
            d_magnitude0 <= magnitude[2:0];
            d_add1 <= c_valid1 && !in_pattern1;
            d_add2 <= c_valid2 && !in_pattern2;
            d_add0 <= c_add_zero && !c_in_zero;
            d_remove1 <= in_pattern1;
            d_remove2 <= in_pattern2;
            d_remove0 <= c_add_zero && c_in_zero;
            d_fail <= c_fail;
            d_sum <= c_sum;
            d_flip_list <= c_pattern & ~overlap;
            d_locator1 <= c_locator1;
            d_locator2 <= c_locator2;
        end
    end

    // Stage E: metric of the candidate
    wire [5:0] added = (d_add1 ? {3'd0, d_magnitude1} : 6'd0)
                     + (d_add2 ? {3'd0, d_magnitude2} : 6'd0)
                     + (d_add0 ? {3'd0, d_magnitude0} : 6'd0);
    wire [5:0] removed = (d_remove1 ? {3'd0, d_magnitude1} : 6'd0)
                       + (d_remove2 ? {3'd0, d_magnitude2} : 6'd0)
                       + (d_remove0 ? {3'd0, d_magnitude0} : 6'd0);

    always @(posedge clk) begin
        if (step) begin
            metric <= d_fail ? NO_CANDIDATE : d_sum + added - removed;
            flip_list <= d_flip_list;
            locator1 <= d_locator1;
            locator2 <= d_locator2;
            flip_error1 <= d_add1;
            flip_error2 <= d_add2;
            flip_zero <= d_add0;
            magnitude1 <= d_magnitude1;
            magnitude2 <= d_magnitude2;
            magnitude0 <= d_magnitude0;
        end
    end

endmodule
