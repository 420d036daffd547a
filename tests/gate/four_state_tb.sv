// Four-state run of the top: no control output may be unknown once the resets have acted
`timescale 1ns/1ps

module four_state_tb;

  localparam int WORDS_PER_BLOCK = 1024;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F0EC001;

  // Outputs are judged from the fourth rising edge of their clock inside the
  // reset, which is when the output stage has taken the core reset.
  localparam int RESET_EDGES = 4;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Ports
  logic dm_valid = 1'b0;
  logic dm_sob = 1'bx;
  logic [95:0] dm_llr = 'x;
  logic dm_ready;
  logic fr_valid;
  logic fr_sob;
  logic [15:0] fr_bits;
  logic fr_count_valid;
  logic [16:0] fr_count;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic tms = 1'b1;
  logic tdi = 1'bx;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 'x;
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
  int failures = 0;
  int samples = 0;
  string first_failure = "";
  bit finished = 1'b0;

  task automatic report_failure(string line);
    failures++;
    if (failures == 1)
      first_failure = line;
    if (failures <= 20)
      $display("failure: %s", line);
  endtask

  task automatic report_unknown(string name, string value);
    report_failure($sformatf("%s is %s at %0.3f ns", name, value, $realtime));
  endtask

  final begin
    if (finished && failures == 0 && samples > 0)
      $display("FOUR-STATE PASS: %0d samples, no unknown control output after reset", samples);
    else if (!finished)
      $display("FOUR-STATE FAIL: the run ended early, %0d failures, first: %s", failures, first_failure);
    else
      $display("FOUR-STATE FAIL: %0d failures, first: %s", failures, first_failure);
  end

  // Reset edges seen per domain
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  int tap_reset_edges = 0;

  always @(posedge core_clk)
    if (!core_rst_n)
      core_reset_edges++;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_reset_edges++;

  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_reset_edges++;

  // Core outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (core_reset_edges >= RESET_EDGES) begin
      samples++;
      if ($isunknown(dm_ready))
        report_unknown("dm_ready", $sformatf("%b", dm_ready));
      if ($isunknown(fr_valid))
        report_unknown("fr_valid", $sformatf("%b", fr_valid));
      if ($isunknown(fr_sob))
        report_unknown("fr_sob", $sformatf("%b", fr_sob));
      if ($isunknown(fr_count_valid))
        report_unknown("fr_count_valid", $sformatf("%b", fr_count_valid));
      if ($isunknown(fr_count))
        report_unknown("fr_count", $sformatf("%b", fr_count));
      if (fr_valid === 1'b1 && $isunknown(fr_bits))
        report_unknown("fr_bits with fr_valid", $sformatf("%b", fr_bits));
    end
  end

  // Ring output
  always @(negedge ring_clk) begin
    if (ring_reset_edges >= RESET_EDGES) begin
      samples++;
      if ($isunknown(ring_out_valid))
        report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        report_unknown("ring_out_data with ring_out_valid", $sformatf("%b", ring_out_data));
    end
  end

  // TDO is launched on the falling edge and read on the rising edge
  always @(posedge tck) begin
    if (tap_reset_edges >= RESET_EDGES) begin
      samples++;
      if ($isunknown(tdo))
        report_unknown("tdo", $sformatf("%b", tdo));
    end
  end

  // Demapper words from the workload case
  logic [96:0] words[$];
  int words_wanted = 6 * WORDS_PER_BLOCK;
  int fed = 0;
  bit feeding = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic load_words(string path);
    int file;
    string line;
    logic [127:0] value;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(file) && words.size() < words_wanted) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        words.push_back(value[96:0]);
    end
    $fclose(file);
    if (words.size() < words_wanted)
      $fatal(1, "%s holds %0d words, %0d wanted", path, words.size(), words_wanted);
  endtask

  // Data lines carry x while nothing is offered
  always @(posedge core_clk) begin
    if (dm_valid && dm_ready)
      fed++;
    if (feeding && fed < words.size() && next_random() % 8 != 0) begin
      dm_valid <= 1'b1;
      {dm_sob, dm_llr} <= words[fed];
    end else begin
      dm_valid <= 1'b0;
      dm_sob <= 1'bx;
      dm_llr <= 'x;
    end
  end

  // Ring packets
  int ring_sent = 0;
  int ring_returned = 0;

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_returned++;

  task automatic ring_byte(logic [7:0] value);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data = value;
    ring_sent++;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  task automatic ring_traffic();
    for (int hop = 0; hop <= 6; hop++) begin
      ring_byte({1'b0, 3'(hop), 4'd0});
      ring_byte(8'h00);
      ring_byte({1'b1, 3'(hop), 4'd2});
      ring_byte(8'h5A ^ 8'(hop));
    end
  endtask

  // TAP moves, with tdi unknown outside the shift states
  task automatic tap_step(logic mode, logic data, output logic sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  task automatic tap_move(logic mode);
    logic unused;
    tap_step(mode, 1'bx, unused);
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

  task automatic tap_dr(int width, output logic [31:0] result);
    logic sample;
    result = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, 1'b0, sample);
      result[i] = sample;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_traffic();
    logic [31:0] result;

    // The TAP follows tms from the third rising edge after trst_n rises
    repeat (3)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_ir(4'b0001);
    tap_dr(32, result);
    if (result !== IDCODE_VALUE)
      report_failure($sformatf("IDCODE reads %08h", result));
    tap_ir(4'b1001);
    tap_dr(18, result);
    tap_ir(4'b1111);
    tap_dr(4, result);
  endtask

  // Run
  initial begin
    string path;
    void'($value$plusargs("words=%d", words_wanted));
    if (!$value$plusargs("case=%s", path))
      path = "tests/cases/workload/input.hex";
    load_words(path);

    // Resets fall just after time zero and are released one domain at a
    // time, each after at least eight edges of its clock.
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #90.3 ring_rst_n = 1'b1;
    #41.2 core_rst_n = 1'b1;
    #240.9 trst_n = 1'b1;

    fork
      begin
        int waited;
        waited = 0;
        while (dm_ready !== 1'b1 && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        if (dm_ready === 1'b1) begin
          feeding = 1'b1;
          wait (fed >= words.size());
          feeding = 1'b0;
        end else begin
          report_failure("dm_ready did not rise within 2,000 cycles of the core reset");
        end
      end
      ring_traffic();
      tap_traffic();
    join
    repeat (200) @(posedge core_clk);
    repeat (20) @(posedge ring_clk);

    $display("%0d words fed, %0d ring bytes sent, %0d returned", fed, ring_sent, ring_returned);
    if (ring_returned != ring_sent)
      report_failure("ring bytes returned differ from those sent");
    finished = 1'b1;
    $finish;
  end

  // Watchdog, four times the time the words need at full rate
  initial begin
    #1000;
    #(4 * words_wanted);
    $display("watchdog: the run did not end");
    $finish;
  end

endmodule
