// Magnitude store of the codeword whose candidates are being scored

module ofec_chase_magnitudes (
    input  wire         clk,
    input  wire         step,
    input  wire [2:0]   beat,
    input  wire [95:0]  beat_magnitude,
    input  wire         middle_load,
    input  wire         capture,
    output reg  [767:0] magnitude
);

    // The fill store takes each beat as it arrives. Beats 0 to 4 are
    // overwritten by the next codeword before the sweep needs them, so they
    // wait in a middle copy. Beats 5 to 7 go straight from the fill store.
    reg [767:0] fill;
    reg [479:0] middle;

    genvar beat_index;

    generate
        for (beat_index = 0; beat_index < 8; beat_index = beat_index + 1) begin : beats
            always @(posedge clk) begin
                if (step && beat == beat_index) begin
                    fill[48*beat_index +: 48] <= beat_magnitude[0 +: 48];
                    fill[384+48*beat_index +: 48] <= beat_magnitude[48 +: 48];
                end
            end

            if (beat_index < 5) begin : early
                always @(posedge clk) begin
                    if (step && middle_load) begin
                        middle[48*beat_index +: 48] <= fill[48*beat_index +: 48];
                        middle[240+48*beat_index +: 48] <= fill[384+48*beat_index +: 48];
                    end
                end

                always @(posedge clk) begin
                    if (step && capture) begin
                        magnitude[48*beat_index +: 48] <= middle[48*beat_index +: 48];
                        magnitude[384+48*beat_index +: 48] <= middle[240+48*beat_index +: 48];
                    end
                end
            end else begin : late
                always @(posedge clk) begin
                    if (step && capture) begin
                        magnitude[48*beat_index +: 48] <= fill[48*beat_index +: 48];
                        magnitude[384+48*beat_index +: 48] <= fill[384+48*beat_index +: 48];
                    end
                end
            end
        end
    endgenerate

endmodule
