// Memory BIST controller. A rising run request clears the engines and the
// framing, then starts each engine's March test in turn, 0 to 5, and keeps the
// first failure of the pass. A falling run request aborts the pass. Done or
// aborted, the engines and framing are cleared again before traffic resumes.
// The result of the last pass is kept through a core reset, which clears only
// result_valid, so the result never moves while the TAP may read it.

module ofec_bist_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    output reg  [5:0]  bist_start,
    input  wire [5:0]  bist_done,
    input  wire [5:0]  bist_fail,
    input  wire [23:0] bist_fail_bank,
    input  wire [47:0] bist_fail_addr,
    output wire        pass_start,
    output reg         clear,
    output reg         busy,
    output reg         result_valid,
    output reg         done,
    output reg         fail,
    output reg  [2:0]  fail_engine,
    output reg  [3:0]  fail_bank,
    output reg  [7:0]  fail_address
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] CLEAR_START = 2'd1;
    localparam [1:0] TEST = 2'd2;
    localparam [1:0] CLEAR_END = 2'd3;

    // Clear for 8 cycles, then wait 8 more so that the engines have left reset
    // before their start is raised.
    localparam [3:0] CLEAR_CYCLES = 4'd8;
    localparam [3:0] LAST_COUNT = 4'd15;

    // Results of a newly started engine are ignored for this many cycles,
    // because the selected-result register still shows the previous engine.
    localparam [3:0] RESULT_HOLDOFF = 4'd4;

    reg [1:0] state;
    reg [3:0] count;
    reg [2:0] engine;
    reg       run_previous;

    // run request edges
    wire run_rise = run & ~run_previous;

    assign pass_start = (state == IDLE) & run_rise;

    always @(posedge clk) begin
        if (!rst_n) begin
            run_previous <= 1'b1;
        end else begin
            run_previous <= run;
        end
    end

    // selected engine result
    reg       selected_done;
    reg       selected_fail;
    reg [3:0] selected_bank;
    reg [7:0] selected_address;

    always @(posedge clk) begin
        selected_done <= bist_done[engine];
        selected_fail <= bist_fail[engine];
        selected_bank <= bist_fail_bank[4 * engine +: 4];
        selected_address <= bist_fail_addr[8 * engine +: 8];
    end

    wire result_ready = (state == TEST) & selected_done & (count >= RESULT_HOLDOFF);
    wire last_engine = (engine == 3'd5);

    // sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 4'd0;
            engine <= 3'd0;
            clear <= 1'b0;
            busy <= 1'b0;
            bist_start <= 6'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (pass_start) begin
                        state <= CLEAR_START;
                        count <= 4'd0;
                        engine <= 3'd0;
                        clear <= 1'b1;
                        busy <= 1'b1;
                    end
                end
                CLEAR_START: begin
                    count <= count + 4'd1;
                    if (count == CLEAR_CYCLES - 4'd1) begin
                        clear <= 1'b0;
                    end
                    if (!run) begin
                        state <= CLEAR_END;
                        count <= 4'd0;
                        clear <= 1'b1;
                    end else if (count == LAST_COUNT) begin
                        state <= TEST;
                        count <= 4'd0;
                        bist_start <= 6'd1;
                    end
                end
                TEST: begin
                    if (count != LAST_COUNT) begin
                        count <= count + 4'd1;
                    end
                    if (!run) begin
                        state <= CLEAR_END;
                        count <= 4'd0;
                        clear <= 1'b1;
                        bist_start <= 6'd0;
                    end else if (result_ready && last_engine) begin
                        state <= CLEAR_END;
                        count <= 4'd0;
                        clear <= 1'b1;
                        bist_start <= 6'd0;
                    end else if (result_ready) begin
                        count <= 4'd0;
                        engine <= engine + 3'd1;
                        bist_start <= {bist_start[4:0], 1'b0};
                    end
                end
                default: begin
                    count <= count + 4'd1;
                    if (count == CLEAR_CYCLES - 4'd1) begin
                        state <= IDLE;
                        clear <= 1'b0;
                        busy <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Status. A core reset clears only result_valid, which a pass's start
    // sets. The result has no reset and changes only as a pass starts, with
    // busy rising, and while busy is high, so a core reset never moves it
    // under a TAP capture.
    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else if (pass_start) begin
            result_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (pass_start) begin
                done <= 1'b0;
                fail <= 1'b0;
                fail_engine <= 3'd0;
                fail_bank <= 4'd0;
                fail_address <= 8'd0;
            end else if (result_ready && run) begin
                if (last_engine) begin
                    done <= 1'b1;
                end
                if (selected_fail && !fail) begin
                    fail <= 1'b1;
                    fail_engine <= engine;
                    fail_bank <= selected_bank;
                    fail_address <= selected_address;
                end
            end
        end
    end

endmodule
