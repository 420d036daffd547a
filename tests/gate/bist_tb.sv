// Memory BIST pass through the TAP, with clean banks or one stuck cell
`timescale 1ns/1ps

module bist_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h1F0EC001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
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
  initial begin
    #0.137;
    forever #0.5 core_clk = ~core_clk;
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
  bit finished = 1'b0;
  string failure = "";
  string summary = "";

  task automatic fail(string reason);
    if (failure == "")
      failure = reason;
    $finish;
  endtask

  final begin
    if (failure != "")
      $display("BIST FAIL: %s", failure);
    else if (finished)
      $display("BIST PASS: %s", summary);
    else
      $display("BIST FAIL: the run ended without a verdict");
  end

  // Watchdog
  initial begin
    #100_000;
    fail("watchdog: no verdict within 100 us");
  end

  // TAP moves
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

  task automatic tap_dr(int width, logic [31:0] data, output logic [31:0] result);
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

  // Expected outcome from the same plusargs that place the stuck cell
  int stuck_engine = -1;
  int stuck_bank = -1;
  int stuck_row = -1;
  int expect_row = -1;

  function automatic logic [17:0] expected_status();
    if (stuck_engine < 0)
      return 18'h00002;
    return {8'(expect_row), 4'(stuck_bank), 3'(stuck_engine), 1'b1, 1'b1, 1'b0};
  endfunction

  function automatic string describe(logic [17:0] status);
    return $sformatf("%05h (busy %0d, done %0d, fail %0d, engine %0d, bank %0d, row %0d)", status,
                     status[0], status[1], status[2], status[5:3], status[9:6], status[17:10]);
  endfunction

  // Pass length seen on dm_ready
  bit watching = 1'b0;
  int ready_low_cycles = 0;

  always @(posedge core_clk)
    if (watching && dm_ready !== 1'b1)
      ready_low_cycles++;

  // Run
  initial begin
    logic [31:0] result;
    logic [17:0] status;
    int polls;
    realtime started;
    realtime ended;

    if ($value$plusargs("stuck_engine=%d", stuck_engine)) begin
      if (!$value$plusargs("stuck_bank=%d", stuck_bank) || !$value$plusargs("stuck_row=%d", stuck_row))
        fail("stuck_engine is given without stuck_bank and stuck_row");
    end
    expect_row = stuck_row;

    // The negative tests expect a clean pass or another row than the stuck cell's
    if ($test$plusargs("expect_clean"))
      stuck_engine = -1;
    void'($value$plusargs("expect_row=%d", expect_row));

    // Power-on resets, released one domain at a time
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #43.7 ring_rst_n = 1'b1;
    #6.6 core_rst_n = 1'b1;
    #10.8 trst_n = 1'b1;
    wait (dm_ready === 1'b1);

    // The TAP follows tms from the third rising edge after trst_n rises
    repeat (3)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_ir(IR_IDCODE);
    tap_dr(32, 32'h0, result);
    if (result !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h", result));

    // Pass
    watching = 1'b1;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'h1, result);
    started = $realtime;
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_dr(18, 32'h0, result);
      status = result[17:0];
      polls++;
      if (polls > 60)
        fail($sformatf("no done after %0d polls, status %s", polls, describe(status)));
    end while (!(status[1] && !status[0]));
    ended = $realtime;

    if (status !== expected_status())
      fail($sformatf("status %s, expected %s", describe(status), describe(expected_status())));

    // Request cleared, traffic may resume
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'h0, result);
    if (result[0] !== 1'b1)
      fail("the run request does not capture its value");
    repeat (20) @(posedge core_clk);
    if (dm_ready !== 1'b1)
      fail("dm_ready is low after the pass");
    watching = 1'b0;

    summary = $sformatf("status %s, dm_ready low %0d cycles, read %0.1f us after the request", describe(status),
                        ready_low_cycles, (ended - started) / 1000.0);
    finished = 1'b1;
    $finish;
  end

endmodule
