// Flip count of each slot, loaded with the count that arrives with the
// block's last word and raised by every write-back into the slot. The drained
// block's count is taken one step before its last word is read, and the last
// count sent downstream is kept for the ring status.

module ofec_flip_count (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step,
    input  wire [16:0] in_count,
    input  wire        load,
    input  wire [1:0]  load_slot,
    input  wire        write_new,
    input  wire [1:0]  write_new_slot,
    input  wire [4:0]  flips_new,
    input  wire        write_old,
    input  wire [1:0]  write_old_slot,
    input  wire [4:0]  flips_old,
    input  wire        capture,
    input  wire [1:0]  capture_slot,
    input  wire        sent,
    output reg  [16:0] drained_count,
    output reg  [16:0] status_count
);

    reg [16:0] slot_count [0:2];

    genvar slot;

    // A write-back's flips are added one step late, which keeps the adder off
    // the schedule logic. A slot is never written in the last few hundred
    // steps before its count is loaded or taken, so the delay never shows.
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : slots
            wire new_here = write_new & (write_new_slot == slot);
            wire old_here = write_old & (write_old_slot == slot);
            reg [4:0] pending;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pending <= 5'd0;
                end else if (step) begin
                    pending <= ({5{new_here}} & flips_new) | ({5{old_here}} & flips_old);
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_count[slot] <= 17'd0;
                end else if (step) begin
                    if (load && (load_slot == slot)) begin
                        slot_count[slot] <= in_count;
                    end else begin
                        slot_count[slot] <= slot_count[slot] + {12'd0, pending};
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            drained_count <= 17'd0;
        end else if (step && capture) begin
            drained_count <= slot_count[capture_slot];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            status_count <= 17'd0;
        end else if (sent) begin
            status_count <= drained_count;
        end
    end

endmodule
