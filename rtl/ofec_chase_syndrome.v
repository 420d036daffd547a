// Hard syndromes S1, S3 and the overall parity, accumulated over eight beats

module ofec_chase_syndrome (
    input  wire        clk,
    input  wire        step,
    input  wire [2:0]  beat,
    input  wire [15:0] new_hard,
    input  wire [15:0] old_hard,
    input  wire        hold_load,
    input  wire        capture,
    output reg  [7:0]  syndrome1,
    output reg  [7:0]  syndrome3,
    output reg         parity
);

    function [7:0] alpha_power;
        input integer exponent;
        integer n;
        begin
            alpha_power = 8'h01;
            for (n = 0; n < exponent % 255; n = n + 1) begin
                alpha_power = {alpha_power[6:0], 1'b0} ^ ({8{alpha_power[7]}} & 8'h1d);
            end
        end
    endfunction

    // Beat b contributes alpha^(16b) W1 and alpha^(48b) W3, where W1 and W3
    // depend on the lanes only. We keep the sums scaled by alpha^(-16b) and
    // alpha^(-48b), which turns the beat factor into a fixed multiplier in the
    // loop and one more at the end.
    localparam [7:0] STEP1 = alpha_power(255 - 16);
    localparam [7:0] STEP3 = alpha_power(255 - 48);
    localparam [7:0] FINAL1 = alpha_power(16 * 7);
    localparam [7:0] FINAL3 = alpha_power(48 * 7);

    // Position 0 holds only the overall parity
    wire [15:0] coefficient_new = {new_hard[15:1], new_hard[0] && beat != 3'd0};

    wire [127:0] new_term1;
    wire [127:0] new_term3;
    wire [127:0] old_term1;
    wire [127:0] old_term3;

    genvar lane;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : lanes
            localparam [7:0] NEW1 = alpha_power(lane + 254);
            localparam [7:0] NEW3 = alpha_power(3 * (lane + 254));
            localparam [7:0] OLD1 = alpha_power(lane + 127);
            localparam [7:0] OLD3 = alpha_power(3 * (lane + 127));

            assign new_term1[8*lane +: 8] = {8{coefficient_new[lane]}} & NEW1;
            assign new_term3[8*lane +: 8] = {8{coefficient_new[lane]}} & NEW3;
            assign old_term1[8*lane +: 8] = {8{old_hard[lane]}} & OLD1;
            assign old_term3[8*lane +: 8] = {8{old_hard[lane]}} & OLD3;
        end
    endgenerate

    reg [7:0] weight1;
    reg [7:0] weight3;
    integer index;

    always @(*) begin
        weight1 = 8'h00;
        weight3 = 8'h00;
        for (index = 0; index < 16; index = index + 1) begin
            weight1 = weight1 ^ new_term1[8*index +: 8] ^ old_term1[8*index +: 8];
            weight3 = weight3 ^ new_term3[8*index +: 8] ^ old_term3[8*index +: 8];
        end
    end

    // Accumulate, restart on beat 0
    reg [7:0] sum1;
    reg [7:0] sum3;
    reg       sum_parity;

    wire [7:0] scaled1;
    wire [7:0] scaled3;

    ofec_gf_multiply step1 (
        .a       (sum1),
        .b       (STEP1),
        .product (scaled1)
    );

    ofec_gf_multiply step3 (
        .a       (sum3),
        .b       (STEP3),
        .product (scaled3)
    );

    always @(posedge clk) begin
        if (step) begin
            if (beat == 3'd0) begin
                sum1 <= weight1;
                sum3 <= weight3;
                sum_parity <= ^{new_hard, old_hard};
            end else begin
                sum1 <= scaled1 ^ weight1;
                sum3 <= scaled3 ^ weight3;
                sum_parity <= sum_parity ^ (^{new_hard, old_hard});
            end
        end
    end

    // Hold for the pattern sweep
    wire [7:0] total1;
    wire [7:0] total3;

    ofec_gf_multiply final1 (
        .a       (sum1),
        .b       (FINAL1),
        .product (total1)
    );

    ofec_gf_multiply final3 (
        .a       (sum3),
        .b       (FINAL3),
        .product (total3)
    );

    reg [7:0] hold1;
    reg [7:0] hold3;
    reg       hold_parity;

    always @(posedge clk) begin
        if (step && hold_load) begin
            hold1 <= total1;
            hold3 <= total3;
            hold_parity <= sum_parity;
        end
    end

    always @(posedge clk) begin
        if (step && capture) begin
            syndrome1 <= hold1;
            syndrome3 <= hold3;
            parity <= hold_parity;
        end
    end

endmodule
