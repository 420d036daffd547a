// Stand-in for the Chase decoder with the same ports and step timing. It writes
// back the re-read words unchanged, or with correction enabled flips the hard
// bit of lane 0 of every new word and lane 1 of every old word. It also checks
// the shell's side of the timing: beats in order, and every second-pass word
// equal to the first-pass word of 25 steps before.

module ofec_chase #(
    parameter TEST_PATTERNS = 16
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
    output reg  [63:0] update_new,
    output reg  [63:0] update_old,
    output reg  [4:0]  update_flips_new,
    output reg  [4:0]  update_flips_old
);

    localparam [63:0] NEW_FLIP = 64'h8;
    localparam [63:0] OLD_FLIP = 64'h80;

    reg [63:0] sampled_new;
    reg [63:0] sampled_old;
    reg        sampled_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            sampled_new <= 64'd0;
            sampled_old <= 64'd0;
            sampled_enable <= 1'b0;
            update_new <= 64'd0;
            update_old <= 64'd0;
            update_flips_new <= 5'd0;
            update_flips_old <= 5'd0;
        end else if (step) begin
            sampled_new <= second_new;
            sampled_old <= second_old;
            sampled_enable <= correct_enable;
            update_new <= sampled_enable ? sampled_new ^ NEW_FLIP : sampled_new;
            update_old <= sampled_enable ? sampled_old ^ OLD_FLIP : sampled_old;
            update_flips_new <= {4'd0, sampled_enable};
            update_flips_old <= {4'd0, sampled_enable};
        end
    end

    // Contract checks
    reg [63:0] history_new [0:31];
    reg [63:0] history_old [0:31];
    reg [2:0]  history_beat [0:31];
    integer    steps = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            steps <= 0;
        end else if (step) begin
            history_new[steps % 32] <= first_new;
            history_old[steps % 32] <= first_old;
            history_beat[steps % 32] <= first_beat;
            steps <= steps + 1;
            if (steps > 0) begin
                assert (first_beat == history_beat[(steps - 1) % 32] + 3'd1)
                    else $error("first beat %0d after %0d", first_beat, history_beat[(steps - 1) % 32]);
            end
            if (steps >= 25) begin
                assert (second_beat == history_beat[(steps - 25) % 32]
                        && second_new == history_new[(steps - 25) % 32]
                        && second_old == history_old[(steps - 25) % 32])
                    else $error("second pass differs from the first at step %0d", steps);
            end
        end
    end

endmodule
