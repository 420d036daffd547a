// Magnitude at the position of an error locator x, which is log(x) + 1

module ofec_chase_magnitude_select (
    input  wire [767:0] magnitude,
    input  wire [7:0]   locator,
    output wire [2:0]   value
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

    // Reorder the store by locator so that the lookup is a plain multiplexer
    wire [767:0] by_locator;

    genvar exponent;

    generate
        for (exponent = 0; exponent < 255; exponent = exponent + 1) begin : locators
            localparam [7:0] LOCATOR = alpha_power(exponent);

            assign by_locator[3*LOCATOR +: 3] = magnitude[3*(exponent+1) +: 3];
        end
    endgenerate

    // A zero locator names no error, so its slot simply repeats position 0
    assign by_locator[2:0] = magnitude[2:0];

    assign value = by_locator[3*locator +: 3];

endmodule
