// Syndrome terms {alpha^(3e), alpha^e} of a value at beat 0, where lanes 0 to
// 15 are the new word (e = lane - 1) and 16 to 31 the old word (e = lane + 111).
// The caller excludes position 0.

module ofec_chase_lane_power (
    input  wire [4:0]  lane,
    output reg  [15:0] power
);

    always @(*) begin
        case (lane)
            5'h00: power = 16'had8e;
            5'h01: power = 16'h0101;
            5'h02: power = 16'h0802;
            5'h03: power = 16'h4004;
            5'h04: power = 16'h3a08;
            5'h05: power = 16'hcd10;
            5'h06: power = 16'h2620;
            5'h07: power = 16'h2d40;
            5'h08: power = 16'h7580;
            5'h09: power = 16'h8f1d;
            5'h0a: power = 16'h0c3a;
            5'h0b: power = 16'h6074;
            5'h0c: power = 16'h27e8;
            5'h0d: power = 16'h25cd;
            5'h0e: power = 16'h3587;
            5'h0f: power = 16'hb513;
            5'h10: power = 16'h66cc;
            5'h11: power = 16'h1785;
            5'h12: power = 16'hb817;
            5'h13: power = 16'ha92e;
            5'h14: power = 16'h215c;
            5'h15: power = 16'h15b8;
            5'h16: power = 16'ha86d;
            5'h17: power = 16'h29da;
            5'h18: power = 16'h55a9;
            5'h19: power = 16'h924f;
            5'h1a: power = 16'he49e;
            5'h1b: power = 16'h7321;
            5'h1c: power = 16'hbf42;
            5'h1d: power = 16'h9184;
            5'h1e: power = 16'hfc15;
            5'h1f: power = 16'hb32a;
        endcase
    end

endmodule
