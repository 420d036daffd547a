// Gate-level engine driven with engine 0's recorded inputs, dumping its activity in the recorded window
`timescale 1ns/1ps

module replay_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic win_in_valid = 1'b0;
  logic win_in_sob = 1'b0;
  logic [16:0] win_in_count = '0;
  logic [63:0] win_in_data = '0;
  logic win_out_valid;
  logic win_out_sob;
  logic [63:0] win_out_data;
  logic [16:0] win_out_count;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic bist_done;
  logic bist_fail;
  logic [3:0] bist_fail_bank;
  logic [7:0] bist_fail_addr;
  logic [15:0] scan_out;

  ofec_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .win_in_valid(win_in_valid),
    .win_in_sob(win_in_sob),
    .win_in_data(win_in_data),
    .win_in_count(win_in_count),
    .win_out_valid(win_out_valid),
    .win_out_sob(win_out_sob),
    .win_out_data(win_out_data),
    .win_out_count(win_out_count),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_bank(bist_fail_bank),
    .bist_fail_addr(bist_fail_addr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Clocks in the testbench's phases
  initial begin
    #0.137;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #3.31;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial
    #60.0 ring_rst_n = 1'b1;

  // One recorded line at each falling edge
  string path;
  string vcd;
  int file;
  int fields;
  logic window;
  bit dumping;
  realtime opened;
  longint lines;
  longint mismatches;
  logic out_valid;
  logic out_sob;
  logic [16:0] out_count;
  logic [63:0] out_data;
  logic done;
  logic failed;

  initial begin
    if (!$value$plusargs("record=%s", path) || !$value$plusargs("vcd=%s", vcd))
      $fatal(1, "replay needs +record= and +vcd=");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    dumping = 1'b0;
    lines = 0;
    mismatches = 0;
    while (!$feof(file)) begin
      @(negedge core_clk);
      fields = $fscanf(file, "%b %b %b %b %b %h %h %b %b %h %h %b %b\n", window, core_rst_n, bist_start, win_in_valid,
                       win_in_sob, win_in_count, win_in_data, out_valid, out_sob, out_count, out_data, done, failed);
      if (fields != 13)
        break;
      lines++;

      // The recorded outputs are those of the RTL engine after the same edge.
      // The data register is not reset, so it is compared only with a valid.
      if (window && ({win_out_valid, win_out_sob, win_out_count, bist_done, bist_fail}
                     !== {out_valid, out_sob, out_count, done, failed}
                     || (out_valid && win_out_data !== out_data))) begin
        mismatches++;
        if (mismatches <= 5)
          $display("REPLAY mismatch at %0.3f ns", $realtime);
      end
      if (window && !dumping) begin
        $dumpfile(vcd);
        $dumpvars(0, dut);
        dumping = 1'b1;
        opened = $realtime;
      end else if (!window && dumping) begin
        $display("REPLAY window %0.3f to %0.3f ns, %0d lines, %0d output mismatches", opened, $realtime, lines,
                 mismatches);
        $dumpflush;
        $finish;
      end
    end
    $display("REPLAY the record ended without a closed window after %0d lines", lines);
    $finish;
  end

endmodule
