// Root y of y^2 + y = c with bit 0 clear, and the trace of c

module ofec_gf_quadratic_root (
    input  wire [7:0] c,
    output wire [7:0] root,
    output wire       trace
);

    // Both are linear over GF(2). Only basis element 5 has trace 1, so the
    // trace is c[5], and column 5 is zero because its root is never used.
    assign trace = c[5];

    assign root = ({8{c[0]}} & 8'hd6)
                ^ ({8{c[1]}} & 8'he8)
                ^ ({8{c[2]}} & 8'hea)
                ^ ({8{c[3]}} & 8'h2c)
                ^ ({8{c[4]}} & 8'hee)
                ^ ({8{c[6]}} & 8'h24)
                ^ ({8{c[7]}} & 8'h50);

endmodule
