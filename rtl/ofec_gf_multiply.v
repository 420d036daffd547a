// GF(2^8) product modulo x^8 + x^4 + x^3 + x^2 + 1

module ofec_gf_multiply (
    input  wire [7:0] a,
    input  wire [7:0] b,
    output wire [7:0] product
);

    reg [14:0] wide;
    integer i;

    always @(*) begin
        wide = 15'd0;

        // Carry-free product
        for (i = 0; i < 8; i = i + 1) begin
            wide = wide ^ ({7'd0, a & {8{b[i]}}} << i);
        end

        // Fold the high terms back
        for (i = 14; i >= 8; i = i - 1) begin
            wide = wide ^ ({15{wide[i]}} & (15'h011d << (i - 8)));
        end
    end

    assign product = wide[7:0];

endmodule
