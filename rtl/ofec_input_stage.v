// Demapper port registers, clipping and a four-word input buffer. The buffer
// takes the words still in flight when dm_ready falls, so that the framing
// can stop taking words (padding) without losing any. dm_ready is a register
// and is only raised when the buffer can hold every word that could arrive
// before it sees dm_ready low again.

module ofec_input_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,
    input  wire        dm_valid,
    input  wire        dm_sob,
    input  wire [95:0] dm_llr,
    output reg         dm_ready,
    input  wire        take,
    input  wire        padding_next,
    output wire        head_valid,
    output wire        head_sob,
    output wire [63:0] head_data
);

    localparam DEPTH = 4;

    // port registers
    reg        port_valid;
    reg        port_sob;
    reg [95:0] port_llr;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= dm_valid & dm_ready;
        end
    end

    always @(posedge clk) begin
        port_sob <= dm_sob;
        port_llr <= dm_llr;
    end

    // clip to hard bit and three-bit magnitude
    wire [63:0] clipped;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : clip
            wire [5:0] value = port_llr[6 * lane + 5 : 6 * lane];
            wire [5:0] absolute = value[5] ? (6'd0 - value) : value;
            wire [2:0] magnitude = (absolute[5:3] != 3'd0) ? 3'd7 : absolute[2:0];
            assign clipped[4 * lane + 3 : 4 * lane] = {value[5], magnitude};
        end
    endgenerate

    // input buffer
    reg [64:0] entry [0:DEPTH-1];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  occupancy;

    wire push = port_valid;
    wire pop = take & head_valid;

    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= {port_sob, clipped};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            occupancy <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            occupancy <= occupancy + {2'd0, push} - {2'd0, pop};
        end
    end

    assign head_valid = (occupancy != 3'd0);
    assign head_sob = entry[read_pointer][64];
    assign head_data = entry[read_pointer][63:0];

    // Words that may still land in the buffer: those held now, the one in the
    // port register, the one taken in this cycle and the one taken next cycle.
    wire [2:0] committed = occupancy + {2'd0, port_valid} + {2'd0, dm_ready} - {2'd0, pop};
    wire       room = (committed <= 3'd3);

    // release delay
    reg released;

    always @(posedge clk) begin
        if (!rst_n) begin
            released <= 1'b0;
        end else begin
            released <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            dm_ready <= 1'b0;
        end else begin
            dm_ready <= released & ~hold & ~padding_next & room;
        end
    end

endmodule
