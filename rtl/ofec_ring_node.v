// One node of the configuration ring. Every valid byte is registered once on
// its way through. A header with hop 0 is served here and leaves with hop 7,
// and the data byte behind it is stored (write) or replaced by the register
// value (read). Other hops are decremented, and hop 7 passes unchanged.

module ofec_ring_node #(
    parameter [7:0] IDENTIFIER    = 8'h45,
    parameter [7:0] CONTROL_RESET = 8'h01,
    parameter [7:0] CONTROL_MASK  = 8'h01
) (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       in_valid,
    input  wire [7:0] in_data,
    output reg        out_valid,
    output reg  [7:0] out_data,
    output wire [7:0] control,
    input  wire [7:0] status_3,
    input  wire [7:0] status_4,
    input  wire [7:0] status_5,
    input  wire [7:0] status_6
);

    localparam [2:0] HOP_SERVED = 3'd7;

    reg       data_phase;
    reg       serve_pending;
    reg       serve_write;
    reg [3:0] serve_address;
    reg [7:0] control_register;
    reg [7:0] scratch_register;

    // header fields
    wire       header_write = in_data[7];
    wire [2:0] header_hop = in_data[6:4];
    wire [3:0] header_address = in_data[3:0];
    wire       header_here = (header_hop == 3'd0);
    wire       header_passes = (header_hop == HOP_SERVED);

    wire       header_valid = in_valid & ~data_phase;
    wire       data_valid = in_valid & data_phase;
    wire       write_here = data_valid & serve_pending & serve_write;

    // outgoing header
    wire [2:0] next_hop = (header_here | header_passes) ? HOP_SERVED : header_hop - 3'd1;
    wire [7:0] header_out = {header_write, next_hop, header_address};

    // read data
    reg [7:0] read_value;

    always @(*) begin
        case (serve_address)
            4'd0: read_value = IDENTIFIER;
            4'd1: read_value = control_register;
            4'd2: read_value = scratch_register;
            4'd3: read_value = status_3;
            4'd4: read_value = status_4;
            4'd5: read_value = status_5;
            4'd6: read_value = status_6;
            default: read_value = 8'h00;
        endcase
    end

    wire [7:0] data_out = (serve_pending & ~serve_write) ? read_value : in_data;

    // byte phase and served packet
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            data_phase <= 1'b0;
            serve_pending <= 1'b0;
            serve_write <= 1'b0;
            serve_address <= 4'd0;
        end else if (header_valid) begin
            data_phase <= 1'b1;
            serve_pending <= header_here;
            serve_write <= header_write;
            serve_address <= header_address;
        end else if (data_valid) begin
            data_phase <= 1'b0;
            serve_pending <= 1'b0;
        end
    end

    // writable registers
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            control_register <= CONTROL_RESET & CONTROL_MASK;
            scratch_register <= 8'h00;
        end else if (write_here) begin
            if (serve_address == 4'd1) begin
                control_register <= in_data & CONTROL_MASK;
            end
            if (serve_address == 4'd2) begin
                scratch_register <= in_data;
            end
        end
    end

    assign control = control_register;

    // output register
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
            out_data <= 8'h00;
        end else begin
            out_valid <= in_valid;
            if (in_valid) begin
                out_data <= data_phase ? data_out : header_out;
            end
        end
    end

endmodule
