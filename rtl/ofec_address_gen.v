// Bank and row of the eight accesses of the next step. Word (c, b) of a block
// lies in bank 4s + (b mod 4) of the block's slot s at row c + 128 (b div 4),
// and old-half beat b of codeword c reads word ((c - s_b) mod 128, b) of the
// block before. An access to a block that was not received since reset is
// dropped, and the crossbar hands the decoder strong zeros for it.

module ofec_address_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step,
    input  wire [49:0] stream_word,
    input  wire [9:0]  stream_slot,
    input  wire [4:0]  stream_received,
    input  wire [4:0]  stream_previous_received,
    output wire [7:0]  access_valid,
    output wire [31:0] access_bank,
    output wire [63:0] access_row,
    output wire [2:0]  first_beat,
    output wire [2:0]  second_beat,
    output wire        drain_first,
    output wire        drain_last
);

    localparam DRAIN = 0;
    localparam FILL = 1;
    localparam FIRST = 2;
    localparam SECOND = 3;
    localparam WRITE = 4;

    function [6:0] old_codeword;
        input [9:0] word;
        reg   [6:0] shift;
        begin
            case (word[2:0])
                3'd0: shift = 7'd5;
                3'd1: shift = 7'd6;
                3'd2: shift = 7'd9;
                3'd3: shift = 7'd14;
                3'd4: shift = 7'd20;
                3'd5: shift = 7'd27;
                3'd6: shift = 7'd37;
                default: shift = 7'd39;
            endcase
            old_codeword = word[9:3] - shift;
        end
    endfunction

    function [1:0] previous_slot;
        input [1:0] slot;
        begin
            previous_slot = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
        end
    endfunction

    // Drain and fill touch one word each
    wire [9:0] drain_word = stream_word[10*DRAIN +: 10];
    wire [9:0] fill_word = stream_word[10*FILL +: 10];

    assign access_valid[0] = stream_received[DRAIN];
    assign access_bank[3:0] = {stream_slot[2*DRAIN +: 2], drain_word[1:0]};
    assign access_row[7:0] = {drain_word[2], drain_word[9:3]};

    assign access_valid[1] = stream_received[FILL];
    assign access_bank[7:4] = {stream_slot[2*FILL +: 2], fill_word[1:0]};
    assign access_row[15:8] = {fill_word[2], fill_word[9:3]};

    // Decoder streams touch a new word and an old word each
    genvar pass;

    generate
        for (pass = 0; pass < 3; pass = pass + 1) begin : passes
            localparam STREAM = FIRST + pass;
            localparam NEW = 2 + 2 * pass;
            localparam OLD = 3 + 2 * pass;

            wire [9:0] word = stream_word[10*STREAM +: 10];
            wire [1:0] slot = stream_slot[2*STREAM +: 2];

            assign access_valid[NEW] = stream_received[STREAM];
            assign access_bank[4*NEW +: 4] = {slot, word[1:0]};
            assign access_row[8*NEW +: 8] = {word[2], word[9:3]};

            assign access_valid[OLD] = stream_previous_received[STREAM];
            assign access_bank[4*OLD +: 4] = {previous_slot(slot), word[1:0]};
            assign access_row[8*OLD +: 8] = {word[2], old_codeword(word)};
        end
    endgenerate

    assign first_beat = stream_word[10*FIRST +: 3];
    assign second_beat = stream_word[10*SECOND +: 3];
    assign drain_first = (drain_word == 10'd0);
    assign drain_last = (drain_word == 10'd1023);

    // Schedule checks, on every scheduled access whether dropped or not
    reg     bank_shared;
    integer bank;
    integer access;
    integer users;

    always @(*) begin
        bank_shared = 1'b0;
        for (bank = 0; bank < 12; bank = bank + 1) begin
            users = 0;
            for (access = 0; access < 8; access = access + 1) begin
                if (access_bank[4*access +: 4] == bank[3:0]) begin
                    users = users + 1;
                end
            end
            if (users > 1) begin
                bank_shared = 1'b1;
            end
        end
    end

    // The check starts with the first reset, since the flops wake up with
    // any step and addresses, which the reset then clears.
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen && rst_n && step) begin
            assert (!bank_shared) else $error("two accesses to one bank in a step");
        end
    end

    // The write stream runs 30 steps behind the first pass, so a codeword's
    // last write-back comes 37 steps after its first read.
    wire [9:0] loop_length = stream_word[10*FIRST +: 10] - stream_word[10*WRITE +: 10] + 10'd7;

    always @(posedge clk) begin
        if (reset_seen && rst_n && step && (stream_word[10*WRITE +: 3] == 3'd7)) begin
            assert (loop_length < 10'd40) else $error("codeword loop of %0d steps", loop_length);
        end
    end

endmodule
