// Memory BIST pass through the TAP with one stuck bank cell
`timescale 1ns/1ps

module ofec_bist_fault_tb;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Ports
  logic dm_valid = 1'b0;
  logic dm_sob = 1'b0;
  logic [95:0] dm_llr = '0;
  logic dm_ready;
  logic fr_valid;
  logic fr_sob;
  logic [15:0] fr_bits;
  logic fr_count_valid;
  logic [16:0] fr_count;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ofec_decoder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dm_valid(dm_valid),
    .dm_sob(dm_sob),
    .dm_llr(dm_llr),
    .dm_ready(dm_ready),
    .fr_valid(fr_valid),
    .fr_sob(fr_sob),
    .fr_bits(fr_bits),
    .fr_count_valid(fr_count_valid),
    .fr_count(fr_count),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generators
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.137;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.31;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #7.77;
    forever #20.0 tck = ~tck;
  end

  // Verdict
  bit passed = 1'b0;
  string failure = "";

  task automatic fail(string reason);
    if (failure == "")
      failure = $sformatf("%s (at %0.3f ns)", reason, $realtime);
    $finish;
  endtask

  final begin
    if (failure != "")
      $display("BENCH FAIL: %s", failure);
    else if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: the run ended without a verdict");
  end

  // Watchdog
  initial begin
    #100_000;
    fail("watchdog: no verdict within 100 us");
  end

  // TAP moves, least significant bit first
  task automatic tap_step(logic mode, logic data, output logic sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  task automatic tap_move(logic mode);
    logic unused;
    tap_step(mode, 1'b0, unused);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic unused;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], unused);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr(int width, logic [17:0] data, output logic [17:0] result);
    logic sample;
    result = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data[i], sample);
      result[i] = sample;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // BIST_STATUS read with core_rst_n falling at offset ns from the capture edge
  task automatic tap_status_across_reset(real offset, output logic [17:0] result);
    logic sample;
    result = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    @(negedge tck);
    tms = 1'b0;
    if (offset < 0.0) begin
      #(20.0 + offset) core_rst_n = 1'b0;
      @(posedge tck);
    end else begin
      @(posedge tck);
      #(offset) core_rst_n = 1'b0;
    end
    for (int i = 0; i < 18; i++) begin
      tap_step(i == 17, 1'b0, sample);
      result[i] = sample;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Release the core reset and run a pass again
  task automatic reset_and_rerun(logic [17:0] expected);
    logic [17:0] result;
    logic [17:0] status;
    int polls;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    wait (dm_ready === 1'b1);
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 18'h1, result);
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_dr(18, 18'h0, status);
      polls++;
      if (polls > 40)
        fail($sformatf("no done after %0d polls of the second pass, status %05h", polls, status));
    end while (!(status[1] && !status[0]));
    if (status !== expected)
      fail($sformatf("status %05h after the second pass, expected %05h", status, expected));
  endtask

  // Run
  initial begin
    int engine;
    int bank;
    int row;
    int polls;
    logic [17:0] result;
    logic [17:0] status;
    logic [17:0] expected;

    // The bank model places its stuck cell from the same plusargs
    if (!$value$plusargs("stuck_engine=%d", engine) || !$value$plusargs("stuck_bank=%d", bank)
        || !$value$plusargs("stuck_row=%d", row))
      fail("the run names no stuck cell");
    expected = {8'(row), 4'(bank), 3'(engine), 1'b1, 1'b1, 1'b0};

    // Resets
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #43.7 ring_rst_n = 1'b1;
    #6.6 core_rst_n = 1'b1;
    #10.8 trst_n = 1'b1;
    wait (dm_ready === 1'b1);
    repeat (3)
      tap_move(1'b1);
    tap_move(1'b0);

    // Pass
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 18'h1, result);
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_dr(18, 18'h0, status);
      polls++;
      if (polls > 40)
        fail($sformatf("no done after %0d polls, status %05h", polls, status));
    end while (!(status[1] && !status[0]));
    if (status !== expected)
      fail($sformatf("status %05h, expected %05h", status, expected));

    // The result stays once the request is cleared
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 18'h0, result);
    repeat (20) @(posedge core_clk);
    if (dm_ready !== 1'b1)
      fail("dm_ready is low after the pass");
    tap_ir(IR_BIST_STATUS);
    tap_dr(18, 18'h0, status);
    if (status !== expected)
      fail($sformatf("status %05h after the request was cleared, expected %05h", status, expected));

    // A core reset that falls within a core cycle of a BIST_STATUS capture
    // must not decide what the capture takes, since in silicon each capture
    // flop could then take the old or the new value. The same capture, with
    // the reset falling 0.9 ns before the edge and 0.3 ns after it, must read
    // the same status.
    tap_status_across_reset(-0.9, status);
    reset_and_rerun(expected);
    tap_status_across_reset(0.3, result);
    if (status !== result)
      fail($sformatf("status %05h with the core reset before the capture, %05h with it after",
                     status, result));
    if (status !== expected && status !== 18'h0)
      fail($sformatf("status %05h across a core reset, expected %05h or 00000", status, expected));

    // The status reads cleared once the reset is through
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    wait (dm_ready === 1'b1);
    tap_dr(18, 18'h0, status);
    if (status !== 18'h0)
      fail($sformatf("status %05h after a core reset, expected 00000", status));

    passed = 1'b1;
    $finish;
  end

endmodule
