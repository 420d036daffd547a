// Top of one decoding pipeline. The six engines are stacked from the demapper
// at the bottom to the framer at the top. The bottom strip holds the input
// stage, framing, ring head, TAP, BIST controller and reset synchronizers, and
// the top strip holds the output stage and the ring tail.

module ofec_decoder (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        dm_valid,
    input  wire        dm_sob,
    input  wire [95:0] dm_llr,
    output wire        dm_ready,
    output wire        fr_valid,
    output wire        fr_sob,
    output wire [15:0] fr_bits,
    output wire        fr_count_valid,
    output wire [16:0] fr_count,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // reset synchronizers
    wire core_reset_n;
    wire ring_reset_n;
    wire tap_reset_n;

    ofec_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    ofec_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    ofec_reset_sync u_tap_reset_sync (
        .clk       (tck),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tap_reset_n)
    );

    // The window logic and the engines are reset by a core reset and by the
    // clears at either end of a BIST pass. The core reset clears this register
    // at once, so that the engines see their reset from power-up on and take
    // no step from the state they wake in.
    wire bist_clear;
    reg  window_reset_n;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            window_reset_n <= 1'b0;
        else
            window_reset_n <= ~bist_clear;
    end

    // input stage and framing
    wire        bist_busy;
    wire        bist_pass_start;
    wire        head_valid;
    wire        head_sob;
    wire [63:0] head_data;
    wire        take;
    wire        padding_next;
    wire        frame_valid;
    wire        frame_sob;
    wire [63:0] frame_data;
    wire [7:0]  framing_errors;

    ofec_input_stage u_input_stage (
        .clk          (core_clk),
        .rst_n        (window_reset_n),
        .hold         (bist_busy | bist_pass_start),
        .dm_valid     (dm_valid),
        .dm_sob       (dm_sob),
        .dm_llr       (dm_llr),
        .dm_ready     (dm_ready),
        .take         (take),
        .padding_next (padding_next),
        .head_valid   (head_valid),
        .head_sob     (head_sob),
        .head_data    (head_data)
    );

    ofec_framing u_framing (
        .clk          (core_clk),
        .rst_n        (window_reset_n),
        .head_valid   (head_valid),
        .head_sob     (head_sob),
        .head_data    (head_data),
        .take         (take),
        .padding_next (padding_next),
        .out_valid    (frame_valid),
        .out_sob      (frame_sob),
        .out_data     (frame_data),
        .error_count  (framing_errors)
    );

    // ring head
    wire       top_ring_valid;
    wire [7:0] top_ring_data;
    wire [7:0] framing_errors_ring;

    ofec_status_sync #(.WIDTH(8)) u_framing_status (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .core_value (framing_errors),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .ring_value (framing_errors_ring)
    );

    ofec_ring_node #(
        .IDENTIFIER    (8'h54),
        .CONTROL_RESET (8'h00),
        .CONTROL_MASK  (8'h00)
    ) u_ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .in_valid   (ring_in_valid),
        .in_data    (ring_in_data),
        .out_valid  (top_ring_valid),
        .out_data   (top_ring_data),
        .control    (),
        .status_3   (framing_errors_ring),
        .status_4   (8'h00),
        .status_5   (8'h00),
        .status_6   (8'h00)
    );

    // TAP and BIST controller
    wire       run_request;
    wire       run_core;
    wire       bist_result_valid;
    wire       bist_done_status;
    wire       bist_fail_status;
    wire [2:0] bist_fail_engine;
    wire [3:0] bist_fail_bank_status;
    wire [7:0] bist_fail_address;

    ofec_tap u_tap (
        .tck          (tck),
        .rst_n        (tap_reset_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .run_request  (run_request),
        .bist_busy    (bist_busy),
        .bist_valid   (bist_result_valid),
        .bist_done    (bist_done_status),
        .bist_fail    (bist_fail_status),
        .bist_engine  (bist_fail_engine),
        .bist_bank    (bist_fail_bank_status),
        .bist_address (bist_fail_address)
    );

    // This synchronizer resets to 1, so that a request still set after a core
    // reset does not start a new pass.
    ofec_sync_bit #(.RESET_VALUE(1'b1)) u_sync_run (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (run_request),
        .data_out (run_core)
    );

    wire [5:0]  bist_start;
    wire [5:0]  bist_done;
    wire [5:0]  bist_fail;
    wire [23:0] bist_fail_bank;
    wire [47:0] bist_fail_addr;

    ofec_bist_control u_bist_control (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .run            (run_core),
        .bist_start     (bist_start),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_fail_bank (bist_fail_bank),
        .bist_fail_addr (bist_fail_addr),
        .pass_start     (bist_pass_start),
        .clear          (bist_clear),
        .busy           (bist_busy),
        .result_valid   (bist_result_valid),
        .done           (bist_done_status),
        .fail           (bist_fail_status),
        .fail_engine    (bist_fail_engine),
        .fail_bank      (bist_fail_bank_status),
        .fail_address   (bist_fail_address)
    );

    // window, ring and scan links between engines
    wire        window_valid [0:6];
    wire        window_sob [0:6];
    wire [63:0] window_data [0:6];
    wire [16:0] window_count [0:6];
    wire        ring_valid [0:6];
    wire [7:0]  ring_data [0:6];
    wire [15:0] scan_link [0:6];

    assign window_valid[0] = frame_valid;
    assign window_sob[0] = frame_sob;
    assign window_data[0] = frame_data;
    assign window_count[0] = 17'd0;
    assign ring_valid[0] = top_ring_valid;
    assign ring_data[0] = top_ring_data;
    assign scan_link[0] = scan_in;

    // engines 0 to 5, bottom to top
    ofec_engine u_engine_0 (
        .core_clk       (core_clk),
        .core_rst_n     (window_reset_n),
        .win_in_valid   (window_valid[0]),
        .win_in_sob     (window_sob[0]),
        .win_in_data    (window_data[0]),
        .win_in_count   (window_count[0]),
        .win_out_valid  (window_valid[1]),
        .win_out_sob    (window_sob[1]),
        .win_out_data   (window_data[1]),
        .win_out_count  (window_count[1]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[1]),
        .bist_start     (bist_start[0]),
        .bist_done      (bist_done[0]),
        .bist_fail      (bist_fail[0]),
        .bist_fail_bank (bist_fail_bank[3:0]),
        .bist_fail_addr (bist_fail_addr[7:0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[0]),
        .scan_out       (scan_link[1])
    );

    ofec_engine u_engine_1 (
        .core_clk       (core_clk),
        .core_rst_n     (window_reset_n),
        .win_in_valid   (window_valid[1]),
        .win_in_sob     (window_sob[1]),
        .win_in_data    (window_data[1]),
        .win_in_count   (window_count[1]),
        .win_out_valid  (window_valid[2]),
        .win_out_sob    (window_sob[2]),
        .win_out_data   (window_data[2]),
        .win_out_count  (window_count[2]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[1]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[2]),
        .bist_start     (bist_start[1]),
        .bist_done      (bist_done[1]),
        .bist_fail      (bist_fail[1]),
        .bist_fail_bank (bist_fail_bank[7:4]),
        .bist_fail_addr (bist_fail_addr[15:8]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[1]),
        .scan_out       (scan_link[2])
    );

    ofec_engine u_engine_2 (
        .core_clk       (core_clk),
        .core_rst_n     (window_reset_n),
        .win_in_valid   (window_valid[2]),
        .win_in_sob     (window_sob[2]),
        .win_in_data    (window_data[2]),
        .win_in_count   (window_count[2]),
        .win_out_valid  (window_valid[3]),
        .win_out_sob    (window_sob[3]),
        .win_out_data   (window_data[3]),
        .win_out_count  (window_count[3]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_data   (ring_data[2]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_data  (ring_data[3]),
        .bist_start     (bist_start[2]),
        .bist_done      (bist_done[2]),
        .bist_fail      (bist_fail[2]),
        .bist_fail_bank (bist_fail_bank[11:8]),
        .bist_fail_addr (bist_fail_addr[23:16]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[2]),
        .scan_out       (scan_link[3])
    );

    ofec_engine u_engine_3 (
        .core_clk       (core_clk),
        .core_rst_n     (window_reset_n),
        .win_in_valid   (window_valid[3]),
        .win_in_sob     (window_sob[3]),
        .win_in_data    (window_data[3]),
        .win_in_count   (window_count[3]),
        .win_out_valid  (window_valid[4]),
        .win_out_sob    (window_sob[4]),
        .win_out_data   (window_data[4]),
        .win_out_count  (window_count[4]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[3]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[4]),
        .bist_start     (bist_start[3]),
        .bist_done      (bist_done[3]),
        .bist_fail      (bist_fail[3]),
        .bist_fail_bank (bist_fail_bank[15:12]),
        .bist_fail_addr (bist_fail_addr[31:24]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[3]),
        .scan_out       (scan_link[4])
    );

    ofec_engine u_engine_4 (
        .core_clk       (core_clk),
        .core_rst_n     (window_reset_n),
        .win_in_valid   (window_valid[4]),
        .win_in_sob     (window_sob[4]),
        .win_in_data    (window_data[4]),
        .win_in_count   (window_count[4]),
        .win_out_valid  (window_valid[5]),
        .win_out_sob    (window_sob[5]),
        .win_out_data   (window_data[5]),
        .win_out_count  (window_count[5]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_data   (ring_data[4]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_data  (ring_data[5]),
        .bist_start     (bist_start[4]),
        .bist_done      (bist_done[4]),
        .bist_fail      (bist_fail[4]),
        .bist_fail_bank (bist_fail_bank[19:16]),
        .bist_fail_addr (bist_fail_addr[39:32]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[4]),
        .scan_out       (scan_link[5])
    );

    ofec_engine u_engine_5 (
        .core_clk       (core_clk),
        .core_rst_n     (window_reset_n),
        .win_in_valid   (window_valid[5]),
        .win_in_sob     (window_sob[5]),
        .win_in_data    (window_data[5]),
        .win_in_count   (window_count[5]),
        .win_out_valid  (window_valid[6]),
        .win_out_sob    (window_sob[6]),
        .win_out_data   (window_data[6]),
        .win_out_count  (window_count[6]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .ring_in_valid  (ring_valid[5]),
        .ring_in_data   (ring_data[5]),
        .ring_out_valid (ring_valid[6]),
        .ring_out_data  (ring_data[6]),
        .bist_start     (bist_start[5]),
        .bist_done      (bist_done[5]),
        .bist_fail      (bist_fail[5]),
        .bist_fail_bank (bist_fail_bank[23:20]),
        .bist_fail_addr (bist_fail_addr[47:40]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[5]),
        .scan_out       (scan_link[6])
    );

    // output stage
    ofec_output_stage u_output_stage (
        .clk            (core_clk),
        .rst_n          (window_reset_n),
        .win_valid      (window_valid[6]),
        .win_sob        (window_sob[6]),
        .win_data       (window_data[6]),
        .win_count      (window_count[6]),
        .fr_valid       (fr_valid),
        .fr_sob         (fr_sob),
        .fr_bits        (fr_bits),
        .fr_count_valid (fr_count_valid),
        .fr_count       (fr_count)
    );

    // ring tail
    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'h00;
        end else begin
            ring_out_valid <= ring_valid[6];
            if (ring_valid[6]) begin
                ring_out_data <= ring_data[6];
            end
        end
    end

    // Scan insertion replaces this tie and links the chain ends to the strips.
    assign scan_out = 16'h0000;

endmodule
