// Read side of the bank crossbar. The bank of each read access travels with
// it for three steps (access register, bank, read register) and then selects
// that bank's read register for the drain output or one of the decoder's four
// inputs. A decoder input whose access was dropped reads as strong zeros.

module ofec_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         step,
    input  wire [4:0]   read_valid,
    input  wire [19:0]  read_bank,
    input  wire [2:0]   first_beat_next,
    input  wire [2:0]   second_beat_next,
    input  wire         drain_first_next,
    input  wire         drain_last_next,
    input  wire [767:0] bank_data,
    output wire [63:0]  drain_data,
    output wire         drain_valid,
    output wire         drain_first,
    output wire         drain_last,
    output wire [63:0]  first_new,
    output wire [63:0]  first_old,
    output wire [2:0]   first_beat,
    output wire [63:0]  second_new,
    output wire [63:0]  second_old,
    output wire [2:0]   second_beat
);

    localparam PORTS = 5;
    localparam [63:0] STRONG_ZEROS = {16{4'b0111}};

    // Ports: drain, first new, first old, second new, second old
    reg [PORTS-1:0] valid_issued;
    reg [19:0]      bank_issued;
    reg [PORTS-1:0] valid_accessed;
    reg [19:0]      bank_accessed;
    reg [PORTS-1:0] valid_read;
    reg [59:0]      select_read;

    reg [7:0] tags_issued;
    reg [7:0] tags_accessed;
    reg [7:0] tags_read;

    integer port;
    integer bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_issued <= {PORTS{1'b0}};
            valid_accessed <= {PORTS{1'b0}};
            valid_read <= {PORTS{1'b0}};
            select_read <= 60'd0;
        end else if (step) begin
            valid_issued <= read_valid;
            bank_issued <= read_bank;
            valid_accessed <= valid_issued;
            bank_accessed <= bank_issued;
            valid_read <= valid_accessed;
            for (port = 0; port < PORTS; port = port + 1) begin
                for (bank = 0; bank < 12; bank = bank + 1) begin
                    select_read[12*port + bank] <= valid_accessed[port] & (bank_accessed[4*port +: 4] == bank[3:0]);
                end
            end
        end
    end

    // Beats and drain word flags. The reset values are the beats of accesses
    // 0, -1 and -2, so the decoder sees an unbroken beat sequence after reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            tags_issued <= {2'd0, 3'd6, 3'd7};
            tags_accessed <= {2'd0, 3'd5, 3'd6};
            tags_read <= {2'd0, 3'd4, 3'd5};
        end else if (step) begin
            tags_issued <= {drain_last_next, drain_first_next, second_beat_next, first_beat_next};
            tags_accessed <= tags_issued;
            tags_read <= tags_accessed;
        end
    end

    assign first_beat = tags_read[2:0];
    assign second_beat = tags_read[5:3];
    assign drain_first = tags_read[6];
    assign drain_last = tags_read[7];
    assign drain_valid = valid_read[0];

    // AND-OR selectors
    reg [63:0] port_data [0:PORTS-1];
    integer    output_port;
    integer    source;

    always @(*) begin
        for (output_port = 0; output_port < PORTS; output_port = output_port + 1) begin
            port_data[output_port] = 64'd0;
            for (source = 0; source < 12; source = source + 1) begin
                port_data[output_port] = port_data[output_port] | ({64{select_read[12*output_port + source]}} & bank_data[64*source +: 64]);
            end
        end
    end

    assign drain_data = port_data[0];
    // With no select the AND-OR gives zero, so the magnitudes are simply set
    assign first_new = port_data[1] | ({64{~valid_read[1]}} & STRONG_ZEROS);
    assign first_old = port_data[2] | ({64{~valid_read[2]}} & STRONG_ZEROS);
    assign second_new = port_data[3] | ({64{~valid_read[3]}} & STRONG_ZEROS);
    assign second_old = port_data[4] | ({64{~valid_read[4]}} & STRONG_ZEROS);

endmodule
