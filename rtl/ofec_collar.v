// Registers, BIST mux and compare around one bank. The access register takes
// the step's access for this bank (or a BIST operation) and the read register
// takes the bank's word on the next step. In a cycle without a step the bank
// repeats the last step's address as a read, so its output still holds the
// word when the read register finally loads.

module ofec_collar #(
    parameter [3:0] INDEX = 4'd0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step,
    input  wire [7:0]  access_valid,
    input  wire [31:0] access_bank,
    input  wire [63:0] access_row,
    input  wire [63:0] fill_data,
    input  wire [63:0] update_new,
    input  wire [63:0] update_old,
    input  wire        bist_valid,
    input  wire        bist_write,
    input  wire [7:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_compare,
    input  wire        bist_expect,
    output reg  [63:0] read_data,
    output reg         mismatch
);

    localparam FILL = 1;
    localparam WRITE_NEW = 6;
    localparam WRITE_OLD = 7;

    // Accesses that land here
    wire [7:0] hit;

    genvar access;

    generate
        for (access = 0; access < 8; access = access + 1) begin : hits
            assign hit[access] = access_valid[access] & (access_bank[4*access +: 4] == INDEX);
        end
    endgenerate

    wire any_hit = |hit;
    wire write_hit = hit[FILL] | hit[WRITE_NEW] | hit[WRITE_OLD];

    reg [7:0] row;
    integer   source;

    always @(*) begin
        row = 8'd0;
        for (source = 0; source < 8; source = source + 1) begin
            row = row | ({8{hit[source]}} & access_row[8*source +: 8]);
        end
    end

    wire [63:0] step_data = ({64{hit[FILL]}} & fill_data)
                          | ({64{hit[WRITE_NEW]}} & update_new)
                          | ({64{hit[WRITE_OLD]}} & update_old);

    // Access register
    reg        access_enable;
    reg        access_write;
    reg [7:0]  access_address;
    reg [63:0] access_data;
    reg        bist_access;

    always @(posedge clk) begin
        if (bist_valid) begin
            access_enable <= 1'b1;
            access_write <= bist_write;
            access_address <= bist_address;
            bist_access <= 1'b1;
        end else if (!rst_n) begin
            access_enable <= 1'b0;
            access_write <= 1'b0;
            bist_access <= 1'b0;
        end else if (step) begin
            access_enable <= any_hit;
            access_write <= write_hit;
            access_address <= row;
            bist_access <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (bist_valid && bist_write) begin
            access_data <= {64{bist_data}};
        end else if (step && write_hit) begin
            access_data <= step_data;
        end
    end

    // Last step's access, repeated as a read while the engine stalls
    reg       held_enable;
    reg       held_write;
    reg [7:0] held_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_enable <= 1'b0;
            held_write <= 1'b0;
        end else if (step) begin
            held_enable <= access_enable;
            held_write <= access_write;
            held_address <= access_address;
        end
    end

    // Bank pins
    wire       live = step | bist_access;
    wire       bank_enable = live ? access_enable : held_enable;
    wire       bank_write = live & access_write;
    wire [7:0] bank_address = live ? access_address : held_address;
    wire [63:0] bank_read;

    ofec_bank bank (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (access_data),
        .read_data  (bank_read)
    );

    // Read register
    reg bist_sampled;

    always @(posedge clk) begin
        bist_sampled <= bist_access & ~access_write;
    end

    wire capture = (step & held_enable & ~held_write) | bist_sampled;

    always @(posedge clk) begin
        if (capture) begin
            read_data <= bank_read;
        end
    end

    // BIST compare against an all-zero or all-one word
    always @(posedge clk) begin
        mismatch <= bist_compare & (bist_expect ? ~&read_data : |read_data);
    end

endmodule
