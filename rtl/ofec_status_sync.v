// Status snapshot from the core domain to the ring domain. The core loads a
// hold register and flips a request toggle, and the ring copies the hold
// register once the synchronized toggle differs from its own acknowledge,
// which it then flips back across. The hold register only changes while the
// two toggles agree, so the multi-bit copy never sees it move.

module ofec_status_sync #(
    parameter WIDTH = 18
) (
    input  wire             core_clk,
    input  wire             core_rst_n,
    input  wire [WIDTH-1:0] core_value,
    input  wire             ring_clk,
    input  wire             ring_rst_n,
    output reg  [WIDTH-1:0] ring_value
);

    // A core reset can leave a ring copy pending on the old toggle while the
    // core already sees a stale acknowledge that matches. The core therefore
    // waits 64 cycles (six ring cycles at 100 MHz) before it loads again.
    localparam SETTLE_BITS = 6;

    reg [WIDTH-1:0]       core_hold;
    reg                   core_request;
    reg [SETTLE_BITS-1:0] settle_count;
    reg                   ring_acknowledge;
    wire                  core_acknowledge;
    wire                  ring_request;

    // core side
    ofec_sync_bit u_sync_acknowledge (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .data_in  (ring_acknowledge),
        .data_out (core_acknowledge)
    );

    wire settled = &settle_count;
    wire core_load = settled & (core_acknowledge == core_request);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            settle_count <= {SETTLE_BITS{1'b0}};
        end else if (!settled) begin
            settle_count <= settle_count + 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_request <= 1'b0;
        end else if (core_load) begin
            core_request <= ~core_request;
        end
    end

    // Not reset, so that a reset never moves it under a pending ring copy
    always @(posedge core_clk) begin
        if (core_load) begin
            core_hold <= core_value;
        end
    end

    // ring side
    ofec_sync_bit u_sync_request (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (core_request),
        .data_out (ring_request)
    );

    wire ring_capture = (ring_request != ring_acknowledge);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_acknowledge <= 1'b0;
            ring_value <= {WIDTH{1'b0}};
        end else if (ring_capture) begin
            ring_acknowledge <= ring_request;
            ring_value <= core_hold;
        end
    end

endmodule
