// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST run
// and status registers. Every flop takes the synchronized TAP reset
// asynchronously, so trst_n works with tck stopped. As the standard has it,
// the instruction and the run bit are updated and tdo is launched on the
// falling edge of tck.

module ofec_tap (
    input  wire       tck,
    input  wire       rst_n,
    input  wire       tms,
    input  wire       tdi,
    output reg        tdo,
    output reg        run_request,
    input  wire       bist_busy,
    input  wire       bist_valid,
    input  wire       bist_done,
    input  wire       bist_fail,
    input  wire [2:0] bist_engine,
    input  wire [3:0] bist_bank,
    input  wire [7:0] bist_address
);

    // controller states, IEEE 1149.1 codes
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    // instructions
    localparam [3:0] IDCODE      = 4'b0001;
    localparam [3:0] BIST_CTRL   = 4'b1000;
    localparam [3:0] BIST_STATUS = 4'b1001;

    localparam [31:0] IDCODE_VALUE = 32'h1F0EC001;

    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register
    reg [3:0] instruction_shift;
    reg [3:0] instruction;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            instruction_shift <= IDCODE;
        end else if (state == CAPTURE_IR) begin
            instruction_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    always @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

    wire select_idcode = (instruction == IDCODE);
    wire select_control = (instruction == BIST_CTRL);
    wire select_status = (instruction == BIST_STATUS);

    // BIST status from the core domain
    // The result changes only as a pass starts and while busy is high, and a
    // core reset clears only its valid flag. It is read directly only while
    // the synchronized busy is low and the synchronized valid flag is high.
    wire busy_synchronized;
    wire valid_synchronized;

    ofec_sync_bit u_sync_busy (
        .clk      (tck),
        .rst_n    (1'b1),
        .data_in  (bist_busy),
        .data_out (busy_synchronized)
    );

    ofec_sync_bit u_sync_valid (
        .clk      (tck),
        .rst_n    (1'b1),
        .data_in  (bist_valid),
        .data_out (valid_synchronized)
    );

    wire [16:0] result = {bist_address, bist_bank, bist_engine, bist_fail, bist_done};
    wire        result_readable = valid_synchronized & ~busy_synchronized;
    wire [17:0] status = {result_readable ? result : 17'd0, busy_synchronized};

    // data registers
    reg [31:0] data_shift;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            data_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                data_shift <= IDCODE_VALUE;
            end else if (select_status) begin
                data_shift <= {14'd0, status};
            end else if (select_control) begin
                data_shift <= {31'd0, run_request};
            end else begin
                data_shift <= 32'd0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                data_shift <= {tdi, data_shift[31:1]};
            end else if (select_status) begin
                data_shift <= {14'd0, tdi, data_shift[17:1]};
            end else begin
                data_shift <= {31'd0, tdi};
            end
        end
    end

    // BIST run request
    always @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            run_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            run_request <= 1'b0;
        end else if (state == UPDATE_DR && select_control) begin
            run_request <= data_shift[0];
        end
    end

    // test data out
    always @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
