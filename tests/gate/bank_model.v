// Bank model of the gate-level runs and the BIST fault bench. By default it is the
// project's overwriting model. BANK_STUCK_BIT adds one stuck cell placed by plusargs,
// and BANK_ACCESS_COUNT counts the cycles in which a bank is enabled.

`ifdef BANK_STUCK_BIT
`define BANK_VARIANT
`endif

`ifdef BANK_ACCESS_COUNT
`define BANK_VARIANT

package bank_activity;
    bit     counting = 1'b0;
    longint accesses = 0;
    longint writes = 0;
endpackage
`endif

`ifdef BANK_VARIANT

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;
    parameter corrupt_mem_on_X_p = 1;

    output reg [BITS-1:0]       rd_out;
    input      [ADDR_WIDTH-1:0] addr_in;
    input                       we_in;
    input      [BITS-1:0]       wd_in;
    input                       clk;
    input                       ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    integer row;

    // Stuck cell, placed by plusargs
    integer stuck_engine = -1;
    integer stuck_bank = -1;
    integer stuck_row = -1;
    integer stuck_bit = 0;
    integer stuck_value = 0;
    reg     stuck_here = 1'b0;

    // The number after key in an instance path, or -1. The engine and bank
    // are read from the path (u_engine_2 ... collars[7]), so that one model
    // serves RTL and netlists alike.
    function automatic integer number_after(input string text, input string key);
        integer position;
        integer value;
        integer digits;
        begin
            number_after = -1;
            for (position = 0; position + key.len() <= text.len(); position = position + 1) begin
                if (number_after < 0 && text.substr(position, position + key.len() - 1) == key) begin
                    value = 0;
                    digits = 0;
                    while (position + key.len() + digits < text.len()
                           && text[position + key.len() + digits] >= "0"
                           && text[position + key.len() + digits] <= "9") begin
                        value = value * 10 + (text[position + key.len() + digits] - "0");
                        digits = digits + 1;
                    end
                    if (digits > 0) begin
                        number_after = value;
                    end
                end
            end
        end
    endfunction

    initial begin
        string path;
        path = $sformatf("%m");
        if ($value$plusargs("stuck_engine=%d", stuck_engine)
            && $value$plusargs("stuck_bank=%d", stuck_bank)
            && $value$plusargs("stuck_row=%d", stuck_row)
            && $value$plusargs("stuck_bit=%d", stuck_bit)
            && $value$plusargs("stuck_value=%d", stuck_value)) begin
            stuck_here = (number_after(path, "u_engine_") == stuck_engine)
                       && (number_after(path, "collars[") == stuck_bank);
            if (stuck_here) begin
                $display("stuck bit %0d at %0d in row %0d of %s", stuck_bit, stuck_value, stuck_row, path);
            end
        end
    end

    function [BITS-1:0] stored(input [ADDR_WIDTH-1:0] address, input [BITS-1:0] word);
        begin
            stored = word;
            if (stuck_here && address == stuck_row[ADDR_WIDTH-1:0]) begin
                stored[stuck_bit] = stuck_value[0];
            end
        end
    endfunction

    // As the project's model, with the stuck cell on every write
    always @(posedge clk) begin
        if (ce_in) begin
            if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
                for (row = 0; row < WORD_DEPTH; row = row + 1) begin
                    mem[row] <= {BITS{1'bx}};
                end
            end else if (we_in) begin
                mem[addr_in] <= stored(addr_in, wd_in);
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

`ifdef BANK_ACCESS_COUNT
    always @(posedge clk) begin
        if (bank_activity::counting && ce_in === 1'b1) begin
            bank_activity::accesses = bank_activity::accesses + 1;
            if (we_in === 1'b1) begin
                bank_activity::writes = bank_activity::writes + 1;
            end
        end
    end
`endif

endmodule

`else

`include "fakeram_256x64.v"

`endif
