// One soft iteration over a three-block window held in twelve banks. Every
// accepted input word is a step that moves the fill, the drain and the Chase
// decoder together, so a stall never changes the order of bank accesses. The
// decoder reads each codeword twice, 25 steps apart, and its corrections are
// written back 30 steps after the first read. Memory BIST reaches the banks
// through their collars.

module ofec_engine #(
    parameter TEST_PATTERNS = 8
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        win_in_valid,
    input  wire        win_in_sob,
    input  wire [63:0] win_in_data,
    input  wire [16:0] win_in_count,
    output reg         win_out_valid,
    output reg         win_out_sob,
    output reg  [63:0] win_out_data,
    output reg  [16:0] win_out_count,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    input  wire        bist_start,
    output wire        bist_done,
    output wire        bist_fail,
    output wire [3:0]  bist_fail_bank,
    output wire [7:0]  bist_fail_addr,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // Input registers
    reg        core_reset_n;
    reg        window_reset_n;
    reg        bist_request;
    reg        step;
    reg        in_sob;
    reg [63:0] in_data;
    reg [16:0] in_count;

    // A word is taken in the first cycle after a reset or a BIST request ends,
    // because the reset and the valid are registered at the same edge.
    always @(posedge core_clk) begin
        core_reset_n <= core_rst_n;
        window_reset_n <= core_rst_n & ~bist_start;
        bist_request <= bist_start;
        step <= win_in_valid & core_rst_n & ~bist_start;
    end

    // The word registers load in every cycle and only a step reads them, so
    // the valid port drives no clock-gate enable: a gate's enable must settle
    // ahead of its early clock, which an input with 60% of the period outside
    // the engine does not leave.
    always @(posedge core_clk) begin
        in_sob <= win_in_sob;
        in_data <= win_in_data;
        in_count <= win_in_count;
    end

    // Schedule
    wire [49:0] stream_word;
    wire [9:0]  stream_slot;
    wire [4:0]  stream_received;
    wire [4:0]  stream_previous_received;
    wire        sob_error;

    ofec_step_control step_control (
        .clk                      (core_clk),
        .rst_n                    (window_reset_n),
        .step                     (step),
        .in_sob                   (in_sob),
        .stream_word              (stream_word),
        .stream_slot              (stream_slot),
        .stream_received          (stream_received),
        .stream_previous_received (stream_previous_received),
        .sob_error                (sob_error)
    );

    wire [7:0]  access_valid;
    wire [31:0] access_bank;
    wire [63:0] access_row;
    wire [2:0]  first_beat_next;
    wire [2:0]  second_beat_next;
    wire        drain_first_next;
    wire        drain_last_next;

    ofec_address_gen address_gen (
        .clk                      (core_clk),
        .rst_n                    (window_reset_n),
        .step                     (step),
        .stream_word              (stream_word),
        .stream_slot              (stream_slot),
        .stream_received          (stream_received),
        .stream_previous_received (stream_previous_received),
        .access_valid             (access_valid),
        .access_bank              (access_bank),
        .access_row               (access_row),
        .first_beat               (first_beat_next),
        .second_beat              (second_beat_next),
        .drain_first              (drain_first_next),
        .drain_last               (drain_last_next)
    );

    // Memory BIST
    wire        bist_valid;
    wire        bist_write;
    wire [7:0]  bist_address;
    wire        bist_data;
    wire        bist_compare;
    wire        bist_expect;
    wire [11:0] bist_mismatch;

    ofec_bist_sequencer bist_sequencer (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .start        (bist_request),
        .op_valid     (bist_valid),
        .op_write     (bist_write),
        .op_address   (bist_address),
        .op_data      (bist_data),
        .compare      (bist_compare),
        .expected     (bist_expect),
        .mismatch     (bist_mismatch),
        .done         (bist_done),
        .fail         (bist_fail),
        .fail_bank    (bist_fail_bank),
        .fail_address (bist_fail_addr)
    );

    // Banks and collars
    wire [63:0]  update_new;
    wire [63:0]  update_old;
    wire [767:0] bank_data;

    genvar bank;

    generate
        for (bank = 0; bank < 12; bank = bank + 1) begin : collars
            ofec_collar #(
                .INDEX (bank)
            ) collar (
                .clk          (core_clk),
                .rst_n        (window_reset_n),
                .step         (step),
                .access_valid (access_valid),
                .access_bank  (access_bank),
                .access_row   (access_row),
                .fill_data    (in_data),
                .update_new   (update_new),
                .update_old   (update_old),
                .bist_valid   (bist_valid),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .bist_data    (bist_data),
                .bist_compare (bist_compare),
                .bist_expect  (bist_expect),
                .read_data    (bank_data[64*bank +: 64]),
                .mismatch     (bist_mismatch[bank])
            );
        end
    endgenerate

    // Crossbar
    wire [63:0] drain_data;
    wire        drain_valid;
    wire        drain_first;
    wire        drain_last;
    wire [63:0] first_new;
    wire [63:0] first_old;
    wire [2:0]  first_beat;
    wire [63:0] second_new;
    wire [63:0] second_old;
    wire [2:0]  second_beat;

    ofec_crossbar crossbar (
        .clk              (core_clk),
        .rst_n            (window_reset_n),
        .step             (step),
        .read_valid       ({access_valid[5:2], access_valid[0]}),
        .read_bank        ({access_bank[23:8], access_bank[3:0]}),
        .first_beat_next  (first_beat_next),
        .second_beat_next (second_beat_next),
        .drain_first_next (drain_first_next),
        .drain_last_next  (drain_last_next),
        .bank_data        (bank_data),
        .drain_data       (drain_data),
        .drain_valid      (drain_valid),
        .drain_first      (drain_first),
        .drain_last       (drain_last),
        .first_new        (first_new),
        .first_old        (first_old),
        .first_beat       (first_beat),
        .second_new       (second_new),
        .second_old       (second_old),
        .second_beat      (second_beat)
    );

    // Chase decoder
    wire       correct_enable;
    wire [4:0] flips_new;
    wire [4:0] flips_old;

    ofec_chase #(
        .TEST_PATTERNS (TEST_PATTERNS)
    ) chase (
        .clk              (core_clk),
        .rst_n            (window_reset_n),
        .step             (step),
        .first_beat       (first_beat),
        .first_new        (first_new),
        .first_old        (first_old),
        .second_beat      (second_beat),
        .second_new       (second_new),
        .second_old       (second_old),
        .correct_enable   (correct_enable),
        .update_new       (update_new),
        .update_old       (update_old),
        .update_flips_new (flips_new),
        .update_flips_old (flips_old)
    );

    // Flip counts
    localparam DRAIN = 0;
    localparam FILL = 1;
    localparam WRITE = 4;

    wire [1:0]  write_slot = stream_slot[2*WRITE +: 2];
    wire        drain_sent = step & drain_valid & drain_last;
    wire [16:0] drained_count;
    wire [16:0] status_count;

    ofec_flip_count flip_count (
        .clk            (core_clk),
        .rst_n          (window_reset_n),
        .step           (step),
        .in_count       (in_count),
        .load           (stream_word[10*FILL +: 10] == 10'd1023),
        .load_slot      (stream_slot[2*FILL +: 2]),
        .write_new      (access_valid[6]),
        .write_new_slot (write_slot),
        .flips_new      (flips_new),
        .write_old      (access_valid[7]),
        .write_old_slot ((write_slot == 2'd0) ? 2'd2 : write_slot - 2'd1),
        .flips_old      (flips_old),
        .capture        (drain_last_next),
        .capture_slot   (stream_slot[2*DRAIN +: 2]),
        .sent           (drain_sent),
        .drained_count  (drained_count),
        .status_count   (status_count)
    );

    // Output registers
    always @(posedge core_clk) begin
        if (!window_reset_n) begin
            win_out_valid <= 1'b0;
            win_out_sob <= 1'b0;
            win_out_count <= 17'd0;
        end else begin
            win_out_valid <= step & drain_valid;
            win_out_sob <= step & drain_valid & drain_first;
            win_out_count <= drain_sent ? drained_count : 17'd0;
        end
    end

    always @(posedge core_clk) begin
        if (step) begin
            win_out_data <= drain_data;
        end
    end

    // Configuration ring
    reg         ring_reset_n;
    wire [7:0]  control;
    wire [17:0] ring_status;

    always @(posedge ring_clk) begin
        ring_reset_n <= ring_rst_n;
    end

    // The node's output register is the ring's only register in the engine,
    // which keeps a byte at one ring cycle a node.
    ofec_ring_node #(
        .IDENTIFIER    (8'h45),
        .CONTROL_RESET (8'h01),
        .CONTROL_MASK  (8'h01)
    ) ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .in_valid   (ring_in_valid),
        .in_data    (ring_in_data),
        .out_valid  (ring_out_valid),
        .out_data   (ring_out_data),
        .control    (control),
        .status_3   ({7'd0, ring_status[17]}),
        .status_4   (ring_status[7:0]),
        .status_5   (ring_status[15:8]),
        .status_6   ({7'd0, ring_status[16]})
    );

    ofec_sync_bit #(
        .RESET_VALUE (1'b1)
    ) correct_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (control[0]),
        .data_out (correct_enable)
    );

    ofec_status_sync #(
        .WIDTH (18)
    ) status_sync (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .core_value ({sob_error, status_count}),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .ring_value (ring_status)
    );

endmodule
