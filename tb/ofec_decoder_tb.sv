// Self-checking testbench of the decoder pipeline top
`timescale 1ns/1ps

module ofec_decoder_tb;

  localparam int WORDS_PER_BLOCK = 1024;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F0EC001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [7:0] TOP_IDENTIFIER = 8'h54;
  localparam logic [7:0] ENGINE_IDENTIFIER = 8'h45;

  // TAP controller states
  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Demapper and framer
  logic dm_valid = 1'b0;
  logic dm_sob = 1'b0;
  logic [95:0] dm_llr = '0;
  logic dm_ready;
  logic fr_valid;
  logic fr_sob;
  logic [15:0] fr_bits;
  logic fr_count_valid;
  logic [16:0] fr_count;

  // Ring, TAP and scan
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

  // Run options
  string test_name = "workload";
  real period_ns = 1.0;
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  bit failed = 1'b0;
  bit passed = 1'b0;
  string failure = "";

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The verdict is printed from the final block, so that it is the last line
  // even when other processes print in the time step of the failure. fail
  // holds no delay, which keeps the clocked checkers plain processes.
  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      failure = $sformatf("%s (at %0.3f ns)", reason, $realtime);
    end
    $finish;
  endtask

  final begin
    if (failed)
      $display("BENCH FAIL: %s", failure);
    else if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: the run ended without a verdict");
  end

  // Clock generators
  bit tck_running = 1'b1;

  realtime half_period = 0.5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    #0.137;
    forever #(half_period) core_clk = ~core_clk;
  end

  // The clean run slows the ring clock by 0.3%. With an exact ratio of ten
  // core periods, every status snapshot would sample the core domain at the
  // same phase.
  realtime ring_half_period = 5.0;

  initial begin
    #3.31;
    forever #(ring_half_period) ring_clk = ~ring_clk;
  end

  // TCK parks low while stopped and keeps its phase when it restarts.
  initial begin
    #7.77;
    forever begin
      #20.0;
      if (tck_running)
        tck = ~tck;
      else
        tck = 1'b0;
    end
  end

  // Resets fall just after time zero, so that the asynchronous ones act on an
  // edge even while no clock runs. They start high, since a netlist run fills
  // every variable without an initial value at random.
  initial begin
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  // Watchdog
  initial begin
    #400_000;
    fail("watchdog: the run did not finish within 400 us");
  end

  //--------------------------------------------------------------------------
  // Test case files
  //--------------------------------------------------------------------------

  logic [96:0] input_0[$];
  logic [96:0] input_1[$];
  logic [34:0] expected_0[$];
  logic [34:0] expected_1[$];
  string header_text;
  string config_lines[$];

  task automatic read_hex_file(string path, ref logic [127:0] words[$], input bit keep_header);
    int file;
    int count;
    string line;
    logic [127:0] value;

    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        if (keep_header)
          header_text = {header_text, line};
        continue;
      end
      if ($sscanf(line, "%h", value) == 1)
        words.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic load_input(string path, ref logic [96:0] words[$]);
    logic [127:0] raw[$];
    read_hex_file(path, raw, 1'b1);
    words.delete();
    foreach (raw[i])
      words.push_back(raw[i][96:0]);
    if (words.size() == 0 || words[0][96] !== 1'b1)
      fail($sformatf("%s must begin with a block start", path));
    $display("loaded %s: %0d words", path, words.size());
  endtask

  task automatic load_expected(string path, ref logic [34:0] words[$]);
    logic [127:0] raw[$];
    read_hex_file(path, raw, 1'b1);
    words.delete();
    foreach (raw[i])
      words.push_back(raw[i][34:0]);
    $display("loaded %s: %0d words", path, words.size());
  endtask

  task automatic load_config(string path);
    int file;
    int count;
    string line;

    config_lines.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return;
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      config_lines.push_back(line);
    end
    $fclose(file);
  endtask

  // Number after a key in the header comments
  function automatic int header_number(string key);
    int value;
    int position;
    bit digits;

    for (int start = 0; start + key.len() <= header_text.len(); start++) begin
      if (header_text.substr(start, start + key.len() - 1) != key)
        continue;
      value = 0;
      digits = 1'b0;
      position = start + key.len();
      while (position < header_text.len()) begin
        if (header_text[position] >= "0" && header_text[position] <= "9") begin
          value = value * 10 + int'(header_text[position]) - 48;
          digits = 1'b1;
        end else if (digits || header_text[position] == "\n") begin
          break;
        end
        position++;
      end
      if (digits)
        return value;
    end
    return -1;
  endfunction

  // Framing errors and the last word position of an input file
  int framing_errors_seen;
  int framing_next_word;

  task automatic track_framing(ref logic [96:0] words[$]);
    int word_count;
    framing_errors_seen = 0;
    word_count = -1;
    foreach (words[i]) begin
      if (word_count < 0) begin
        if (words[i][96])
          word_count = 1;
      end else if (words[i][96] && word_count != 0 && word_count != WORDS_PER_BLOCK) begin
        framing_errors_seen++;
        word_count = 1;
      end else begin
        if (word_count == WORDS_PER_BLOCK) begin
          if (!words[i][96])
            framing_errors_seen++;
          word_count = 0;
        end
        word_count++;
      end
    end
    framing_next_word = word_count;
  endtask

  //--------------------------------------------------------------------------
  // Demapper side
  //--------------------------------------------------------------------------

  int segment = 0;
  bit feeding = 1'b0;
  int feed_position = 0;
  int stall_mode = 0;
  int flush_pending = 0;
  int flush_words = 0;
  bit flush_started = 1'b0;
  bit flush_sob = 1'b1;
  int offer_kind = 0;
  int gap_left = 0;
  longint accepted_words = 0;

  function automatic int input_size();
    return (segment == 0) ? input_0.size() : input_1.size();
  endfunction

  function automatic logic [96:0] input_word(int position);
    return (segment == 0) ? input_0[position] : input_1[position];
  endfunction

  // Stall patterns by block of input: random gaps, or two accepted words
  // then one gap, with the pairs starting on even or on odd words.
  function automatic void schedule_gap(int position);
    int style;
    int draw;
    style = (position / WORDS_PER_BLOCK) % 4;
    if (style == 1 || style == 3) begin
      if (((position + style / 2) % 2) == 1)
        gap_left = 1;
    end else begin
      draw = next_random() % 256;
      if (draw < 48)
        gap_left = 1;
      else if (draw < 60)
        gap_left = 2 + next_random() % 4;
      else if (draw == 60)
        gap_left = 8 + next_random() % 32;
    end
  endfunction

  // After an early start at word k, dm_ready falls within four cycles of the
  // transfer of the early start word and stays low for 1020 - k to 1024 - k
  // cycles while the top pads the short block. The exact figures depend on
  // the words that the input buffer has absorbed.
  int framing_word = -1;
  int pad_length = 0;
  longint feed_cycle = 0;
  longint pad_transfer = -1;
  longint pad_fall = -1;

  function automatic void follow_framing(logic start);
    if (framing_word < 0) begin
      if (start)
        framing_word = 1;
    end else if (start && framing_word != 0 && framing_word != WORDS_PER_BLOCK) begin
      pad_length = WORDS_PER_BLOCK - framing_word;
      pad_transfer = feed_cycle;
      pad_fall = -1;
      framing_word = 1;
    end else begin
      if (framing_word == WORDS_PER_BLOCK)
        framing_word = 0;
      framing_word++;
    end
  endfunction

  always @(posedge core_clk) begin
    feed_cycle++;

    // Padding after an early start
    if (pad_transfer >= 0) begin
      if (pad_fall < 0) begin
        if (!dm_ready)
          pad_fall = feed_cycle;
        else if (feed_cycle - pad_transfer > 16)
          fail("dm_ready does not fall after an early block start");
      end else if (dm_ready) begin
        if (pad_fall - pad_transfer > 4 || feed_cycle - pad_fall > pad_length || feed_cycle - pad_fall < pad_length - 4)
          fail($sformatf("after an early start at word %0d, dm_ready fell %0d cycles after the transfer and stayed low %0d cycles, expected at most 4 and %0d to %0d",
                         WORDS_PER_BLOCK - pad_length, pad_fall - pad_transfer, feed_cycle - pad_fall, pad_length - 4, pad_length));
        pad_transfer = -1;
      end
    end

    // Transfer at this edge
    if (dm_valid && dm_ready) begin
      accepted_words++;
      follow_framing(dm_sob);
      if (offer_kind == 2) begin
        flush_pending--;
        flush_words++;
      end else if (offer_kind == 1) begin
        if (stall_mode != 0)
          schedule_gap(feed_position);
        feed_position++;
      end
    end

    // Next offer
    offer_kind = 0;
    if (gap_left > 0) begin
      gap_left--;
    end else if (feeding && feed_position < input_size()) begin
      offer_kind = 1;
    end else if (feeding && flush_pending > 0) begin
      offer_kind = 2;
    end

    if (offer_kind == 1) begin
      dm_valid <= 1'b1;
      {dm_sob, dm_llr} <= input_word(feed_position);
    end else if (offer_kind == 2) begin
      dm_valid <= 1'b1;
      dm_sob <= (flush_words == 0) && flush_sob;
      dm_llr <= '0;
    end else begin
      // Junk on the data lines while nothing is offered
      dm_valid <= 1'b0;
      dm_sob <= 1'(next_random());
      dm_llr <= {next_random(), next_random(), next_random()};
    end
  end

  //--------------------------------------------------------------------------
  // Framer side and core-domain checks
  //--------------------------------------------------------------------------

  longint core_cycle = 0;
  bit comparing = 1'b1;
  int check_index = 0;
  int words_out = 0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  longint block_first_cycle[$];
  longint block_last_cycle[$];
  int blocks_before_flush = 0;

  // dm_ready history, kept while a BIST pass is watched
  bit ready_log_on = 1'b0;
  logic ready_log_last;
  realtime ready_change_time[$];
  logic ready_change_value[$];

  function automatic int expected_size();
    return (segment == 0) ? expected_0.size() : expected_1.size();
  endfunction

  function automatic logic [34:0] expected_word(int index);
    return (segment == 0) ? expected_0[index] : expected_1[index];
  endfunction

  function automatic string describe_word(logic [34:0] word);
    return $sformatf("%09h (sob %0d, bits %04h, count_valid %0d, count %0d)",
                     word, word[34], word[33:18], word[17], word[16:0]);
  endfunction

  always @(posedge core_clk) begin
    logic [34:0] got;
    logic [34:0] want;

    core_cycle++;

    // Core reset window
    if (!checking) begin
      core_reset_edges = 3;
    end else if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges >= 3 && (dm_ready || fr_valid || fr_sob || fr_count_valid))
        fail("dm_ready or a framer flag is high during core reset");
    end else begin
      core_release_edges++;
      if (core_reset_edges >= 3 && core_release_edges <= 4 && dm_ready)
        fail($sformatf("dm_ready is high at edge %0d after core reset", core_release_edges));
      if (core_reset_edges >= 3 && core_release_edges == 6 && !dm_ready)
        fail("dm_ready is still low at the sixth edge after core reset");
      if (core_release_edges == 6)
        core_reset_edges = 0;
    end

    if (ready_log_on && dm_ready !== ready_log_last) begin
      ready_change_time.push_back($realtime);
      ready_change_value.push_back(dm_ready);
      ready_log_last = dm_ready;
    end

    // Framer words against the expected file
    if (checking && comparing && fr_valid) begin
      got = {fr_sob, fr_bits, fr_count_valid, fr_count};
      if (check_index >= expected_size())
        fail($sformatf("segment %0d: framer word %0d is beyond the %0d expected words, got %s",
                       segment, check_index, expected_size(), describe_word(got)));
      want = expected_word(check_index);
      if (got !== want) begin
        $display("first mismatch: segment %0d, word %0d (block %0d, word %0d), cycle %0d",
                 segment, check_index, check_index / WORDS_PER_BLOCK,
                 check_index % WORDS_PER_BLOCK, core_cycle);
        $display("  expected %s", describe_word(want));
        $display("  got      %s", describe_word(got));
        fail($sformatf("framer word %0d differs from the expected file", check_index));
      end
      if (fr_sob)
        block_first_cycle.push_back(core_cycle);
      if (fr_count_valid) begin
        block_last_cycle.push_back(core_cycle);
        if (!flush_started)
          blocks_before_flush++;
      end
      check_index++;
      words_out++;
    end else if (checking && !fr_valid && (fr_sob || fr_count_valid || fr_count != 17'd0)) begin
      fail("fr_sob, fr_count_valid or fr_count is nonzero without fr_valid");
    end
  end

  //--------------------------------------------------------------------------
  // Ring
  //--------------------------------------------------------------------------

  int ring_cycle = 0;
  int ring_reset_edges = 0;
  logic [7:0] ring_received[$];
  int ring_received_cycle[$];
  int ring_sent_cycle[$];

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 5 && ring_out_valid)
        fail("ring_out_valid is high during ring reset");
    end else begin
      ring_reset_edges = 0;
    end
    if (ring_in_valid)
      ring_sent_cycle.push_back(ring_cycle);

    // Bytes count only once the ring reset has acted
    if (ring_out_valid && ring_rst_n) begin
      ring_received.push_back(ring_out_data);
      ring_received_cycle.push_back(ring_cycle);
    end
  end

  // Ring inputs change 1 ns after the ring_clk edge
  task automatic ring_drive(logic valid, logic [7:0] data);
    #1.0;
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_idle();
    ring_drive(1'b0, 8'(next_random()));
  endtask

  // Packet with gap idle cycles between its bytes
  task automatic ring_send(logic [7:0] header, logic [7:0] data, int gap);
    @(posedge ring_clk);
    ring_drive(1'b1, header);
    repeat (gap) begin
      @(posedge ring_clk);
      ring_idle();
    end
    @(posedge ring_clk);
    ring_drive(1'b1, data);
    @(posedge ring_clk);
    ring_idle();
  endtask

  // Returned bytes, each 8 ring cycles after it was sampled
  task automatic ring_collect(int count, ref logic [7:0] bytes[$]);
    int waited;
    int latency;
    waited = 0;
    while (ring_received.size() < count) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 64 + 4 * count)
        fail($sformatf("ring: %0d of %0d bytes came back", ring_received.size(), count));
    end
    if (ring_received.size() != count)
      fail($sformatf("ring: %0d bytes came back for %0d sent", ring_received.size(), count));
    if (ring_sent_cycle.size() != count)
      fail($sformatf("ring: %0d bytes sampled for %0d driven", ring_sent_cycle.size(), count));
    bytes.delete();
    for (int i = 0; i < count; i++) begin
      latency = ring_received_cycle[i] - ring_sent_cycle[i];
      if (latency != 8)
        fail($sformatf("ring: a byte took %0d ring_clk cycles around the ring, expected 8", latency));
      bytes.push_back(ring_received[i]);
    end
    ring_received.delete();
    ring_received_cycle.delete();
    ring_sent_cycle.delete();
  endtask

  task automatic ring_clear();
    if (ring_received.size() != 0)
      fail($sformatf("ring: %0d unexpected bytes on ring_out, first %02h",
                     ring_received.size(), ring_received[0]));
    ring_received_cycle.delete();
    ring_sent_cycle.delete();
  endtask

  task automatic ring_packet(logic [7:0] header, logic [7:0] data, int gap,
                             logic [7:0] return_header, output logic [7:0] return_data);
    logic [7:0] bytes[$];
    ring_clear();
    ring_send(header, data, gap);
    ring_collect(2, bytes);
    if (bytes[0] !== return_header)
      fail($sformatf("ring: packet %02h %02h came back with header %02h, expected %02h",
                     header, data, bytes[0], return_header));
    return_data = bytes[1];
  endtask

  task automatic ring_read(int hop, int address, output logic [7:0] value);
    logic [7:0] header;
    header = {1'b0, 3'(hop), 4'(address)};
    ring_packet(header, 8'(next_random()), next_random() % 3, {1'b0, 3'd7, 4'(address)}, value);
  endtask

  task automatic ring_expect(int hop, int address, logic [7:0] want, string what);
    logic [7:0] value;
    ring_read(hop, address, value);
    if (value !== want)
      fail($sformatf("ring: %s (hop %0d, register %0d) reads %02h, expected %02h",
                     what, hop, address, value, want));
  endtask

  task automatic ring_write(int hop, int address, logic [7:0] value);
    logic [7:0] header;
    logic [7:0] returned;
    header = {1'b1, 3'(hop), 4'(address)};
    ring_packet(header, value, next_random() % 3, {1'b1, 3'd7, 4'(address)}, returned);
    if (returned !== value)
      fail($sformatf("ring: write data %02h came back as %02h", value, returned));
  endtask

  // Queued packets go out back to back and are checked together. Packets
  // are served in ring order, so a read after a write sees the new value.
  logic [7:0] queued_header[$];
  logic [7:0] queued_data[$];
  logic [7:0] queued_want[$];
  bit queued_check[$];
  string queued_what[$];

  task automatic ring_queue(logic [7:0] header, logic [7:0] data, logic [7:0] want, bit check, string what);
    queued_header.push_back(header);
    queued_data.push_back(data);
    queued_want.push_back(want);
    queued_check.push_back(check);
    queued_what.push_back(what);
  endtask

  task automatic ring_queue_read(int hop, int address, logic [7:0] want, string what);
    ring_queue({1'b0, 3'(hop), 4'(address)}, 8'(next_random()), want, 1'b1, what);
  endtask

  task automatic ring_queue_write(int hop, int address, logic [7:0] value);
    ring_queue({1'b1, 3'(hop), 4'(address)}, value, value, 1'b1, "write data on its way back");
  endtask

  task automatic ring_send_queue(ref logic [7:0] returned[$]);
    logic [7:0] bytes[$];
    int count;
    count = queued_header.size();
    ring_clear();
    foreach (queued_header[i]) begin
      @(posedge ring_clk);
      ring_drive(1'b1, queued_header[i]);
      if (next_random() % 4 == 0) begin
        @(posedge ring_clk);
        ring_idle();
      end
      @(posedge ring_clk);
      ring_drive(1'b1, queued_data[i]);
    end
    @(posedge ring_clk);
    ring_idle();
    ring_collect(2 * count, bytes);
    returned.delete();
    foreach (queued_header[i]) begin
      if (bytes[2 * i] !== {queued_header[i][7], 3'd7, queued_header[i][3:0]})
        fail($sformatf("ring: packet %02h %02h came back with header %02h",
                       queued_header[i], queued_data[i], bytes[2 * i]));
      if (queued_check[i] && bytes[2 * i + 1] !== queued_want[i])
        fail($sformatf("ring: %s (header %02h) reads %02h, expected %02h",
                       queued_what[i], queued_header[i], bytes[2 * i + 1], queued_want[i]));
      returned.push_back(bytes[2 * i + 1]);
    end
    queued_header.delete();
    queued_data.delete();
    queued_want.delete();
    queued_check.delete();
    queued_what.delete();
  endtask

  task automatic ring_check_queue();
    logic [7:0] returned[$];
    ring_send_queue(returned);
  endtask

  task automatic ring_check_defaults();
    ring_queue_read(0, 0, TOP_IDENTIFIER, "top identifier");
    ring_queue_read(0, 2, 8'h00, "top scratch");
    for (int hop = 1; hop <= 6; hop++) begin
      ring_queue_read(hop, 0, ENGINE_IDENTIFIER, "engine identifier");
      ring_queue_read(hop, 1, 8'h01, "engine control");
      ring_queue_read(hop, 2, 8'h00, "engine scratch");
    end
    ring_check_queue();
  endtask

  //--------------------------------------------------------------------------
  // TAP
  //--------------------------------------------------------------------------

  int tap_state = TEST_LOGIC_RESET;
  realtime capture_time;
  realtime update_time;

  function automatic int tap_next(int state, logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Reference TAP state and the tdo check
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_state <= TEST_LOGIC_RESET;
    else
      tap_state <= tap_next(tap_state, tms);
  end

  task automatic tap_step(logic mode, logic data, output logic sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  task automatic tap_move(logic mode);
    logic unused;
    tap_step(mode, 1'(next_random()), unused);
  endtask

  // From Test-Logic-Reset or any stable state to Run-Test/Idle by TMS alone
  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // The TAP follows TMS from the third rising edge after TRST. TMS is high
  // through the reset and the first two edges, and the third moves the TAP
  // to Run-Test/Idle.
  int edges_after_trst = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      edges_after_trst <= 0;
    else
      edges_after_trst <= edges_after_trst + 1;
  end

  // tdo is judged from the second rising edge after TRST. A TAP whose reset
  // was already low at time zero has seen no reset edge in simulation, and
  // its registers take the reset at the first TCK edge.
  always @(posedge tck) begin
    if (trst_n && edges_after_trst >= 1 && tap_state != SHIFT_DR && tap_state != SHIFT_IR
        && tdo !== 1'b0)
      fail("tdo is not 0 outside Shift-IR and Shift-DR");
  end

  task automatic tap_after_trst();
    do
      @(negedge tck);
    while (edges_after_trst < 2);
    tms = 1'b0;
    @(posedge tck);
  endtask

  // TRST pulse with TMS high, released just after a rising edge of TCK
  task automatic tap_pulse_trst(realtime low_time);
    @(negedge tck);
    tms = 1'b1;
    #7.3 trst_n = 1'b0;
    #(low_time);
    @(posedge tck);
    #3.1 trst_n = 1'b1;
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [3:0] captured;
    logic sample;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], sample);
      captured[i] = sample;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0001)
      fail($sformatf("TAP: instruction register captured %04b, expected 0001", captured));
  endtask

  // Data register scan from Run-Test/Idle, through Pause-DR after pause_at bits
  task automatic tap_dr(int width, logic [63:0] data, output logic [63:0] result, input int pause_at = 0);
    logic sample;
    result = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    capture_time = $realtime + 40.0;
    tap_move(1'b0);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1 || i == pause_at - 1, data[i], sample);
      result[i] = sample;
      if (i == pause_at - 1 && i != width - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    update_time = $realtime + 20.0;
    tap_move(1'b0);
  endtask

  task automatic tap_expect_idcode(string when);
    logic [63:0] result;
    tap_dr(32, 64'(next_random()), result);
    if (result[31:0] !== IDCODE_VALUE)
      fail($sformatf("TAP: %s the ID code reads %08h", when, result[31:0]));
  endtask

  task automatic tap_expect_bypass(string what);
    logic [63:0] result;
    logic [7:0] pattern;
    pattern = 8'(next_random()) | 8'h81;
    tap_dr(9, {55'd0, 1'b1, pattern}, result);
    if (result[8:0] !== {pattern, 1'b0})
      fail($sformatf("TAP: %s shifts %03h out for %02h in, expected a one-bit delay after 0",
                     what, result[8:0], pattern));
  endtask

  task automatic tap_bist_status(output logic [17:0] status);
    logic [63:0] result;
    tap_dr(18, 64'(next_random()), result);
    status = result[17:0];
  endtask

  task automatic tap_bist_request(logic value, output logic previous);
    logic [63:0] result;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, {63'd0, value}, result);
    previous = result[0];
  endtask

  // Run request set, then TRST just after the next core clock edge, so that
  // the core side samples the request high only once
  task automatic tap_bist_abort_at_start();
    logic sample;
    tap_ir(IR_BIST_CTRL);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, 1'b1, sample);
    tap_move(1'b1);
    @(negedge tck);
    tms = 1'b1;
    @(posedge core_clk);
    #(0.3 * period_ns) trst_n = 1'b0;
  endtask

  task automatic tap_stop_clock();
    tck_running = 1'b0;
    wait (tck == 1'b0);
    #25.0;
  endtask

  task automatic tap_start_clock();
    tck_running = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Common steps
  //--------------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Outputs are judged from the end of power-on reset
  bit checking = 1'b0;

  task automatic power_on();
    #43.7 ring_rst_n = 1'b1;
    #6.6 checking = 1'b1;
    core_rst_n = 1'b1;
    #10.8 trst_n = 1'b1;
  endtask

  task automatic wait_ready(string when);
    int waited;
    waited = 0;
    while (dm_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("dm_ready stays low %s", when));
    end
  endtask

  task automatic wait_fed(int words);
    while (feed_position < words) begin
      @(posedge core_clk);
      if (!feeding)
        fail("traffic stopped early");
    end
  endtask

  task automatic start_segment(int number);
    segment = number;
    framing_word = -1;
    pad_transfer = -1;
    feed_position = 0;
    check_index = 0;
    feeding = 1'b1;
  endtask

  // Ends a segment. Output moves only while input moves, so once the
  // pipeline has settled every word still owed needs one more input word.
  // Flush words are offered for exactly those, since one more would drain
  // the next block.
  task automatic finish_traffic();
    int waited;
    int owed;
    waited = 0;
    while (feed_position < input_size()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200_000)
        fail("the input was not taken");
    end
    wait_core(150);
    flush_started = 1'b1;
    owed = expected_size() - check_index;
    while (owed > 0) begin
      if (flush_words + owed > 256)
        fail($sformatf("%0d of %0d framer words came out after %0d flush words",
                       check_index, expected_size(), flush_words));
      flush_pending = owed;
      waited = 0;
      while (flush_pending > 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > 4000)
          fail("a flush word was not taken");
      end
      wait_core(150);
      owed = expected_size() - check_index;
    end
    feeding = 1'b0;
    wait_core(300);
    if (check_index != expected_size())
      fail($sformatf("%0d framer words came out, expected %0d", check_index, expected_size()));
    $display("segment %0d: %0d framer words match (%0d blocks), %0d flush words", segment,
             check_index, check_index / WORDS_PER_BLOCK, flush_words);
  endtask

  // Throughput over the whole blocks that left before the flush
  task automatic print_throughput();
    longint span_ps;
    longint period_ps;
    longint rate;
    int blocks;
    blocks = blocks_before_flush;
    if (blocks < 1 || block_first_cycle.size() < blocks) begin
      fail("no whole output block came out before the input ended");
      return;
    end
    period_ps = longint'(period_ns * 1000.0);
    span_ps = (block_last_cycle[blocks - 1] - block_first_cycle[0] + 1) * period_ps;
    rate = (64'd16_000 * blocks * WORDS_PER_BLOCK * 1000) / span_ps;
    $display("throughput over %0d blocks: %0d words in %0d ps", blocks, blocks * WORDS_PER_BLOCK, span_ps);
    $display("FIGURE throughput_mbps %0d", rate);
  endtask

  // Register 4 is read again because the three bytes of a count are
  // separate reads. Engine 5 holds the running total that it sent with the
  // last block, which is the framer's count of that block.
  task automatic ring_check_counts(bit all_zero);
    logic [7:0] returned[$];
    logic [34:0] last;
    logic [7:0] low;
    logic [7:0] middle;
    logic [7:0] high;
    logic [7:0] again;
    logic [16:0] count;
    last = expected_word(expected_size() - 1);
    #200.0;
    for (int hop = 1; hop <= 6; hop++)
      for (int address = 4; address <= 7; address++)
        ring_queue_read(hop, address == 7 ? 4 : address, 8'h00, "");
    for (int i = 0; i < 24; i++)
      queued_check[i] = 1'b0;
    ring_send_queue(returned);
    for (int hop = 1; hop <= 6; hop++) begin
      low = returned[4 * hop - 4];
      middle = returned[4 * hop - 3];
      high = returned[4 * hop - 2];
      again = returned[4 * hop - 1];
      count = {high[0], middle, low};
      if (again !== low || high[7:1] !== 7'd0)
        fail($sformatf("ring: engine %0d flip count bytes %02h %02h %02h %02h", hop - 1, low, middle, high, again));
      if (all_zero && count != 17'd0)
        fail($sformatf("ring: engine %0d reports %0d flips in a clean channel", hop - 1, count));
      if (hop == 6 && count !== last[16:0])
        fail($sformatf("ring: engine 5 reports %0d flips, the last block's total is %0d", count, last[16:0]));
    end
  endtask

  // Every codeword of block 0 carries two values of -1 among values of +5,
  // and every later block is all +5. Engine 0 corrects both values of each
  // codeword with a reliability of 7, so it sends block 0 on with a count of
  // 256, and no later engine finds anything to change.
  localparam logic [16:0] MARKED_FLIPS = 17'd256;

  function automatic logic [96:0] marked_word(int position);
    logic [95:0] values;
    int word;
    int codeword;
    int position_a;
    int position_b;
    word = position % WORDS_PER_BLOCK;
    for (int lane = 0; lane < 16; lane++)
      values[6 * lane +: 6] = 6'd5;
    if (position < WORDS_PER_BLOCK) begin
      codeword = word / 8;
      position_a = 1 + (5 * codeword) % 127;
      position_b = 1 + (5 * codeword + 64) % 127;
      if (position_a / 16 == word % 8)
        values[6 * (position_a % 16) +: 6] = 6'h3F;
      if (position_b / 16 == word % 8)
        values[6 * (position_b % 16) +: 6] = 6'h3F;
    end
    return {word == 0, values};
  endfunction

  task automatic feed_marked(int words);
    while (input_0.size() < words)
      input_0.push_back(marked_word(input_0.size()));
    wait_fed(words);
  endtask

  // Only the engine that last drained block 0 holds its count
  task automatic ring_check_marked(int engine);
    logic [16:0] count;
    #200.0;
    for (int hop = 1; hop <= 6; hop++) begin
      count = (hop - 1 == engine) ? MARKED_FLIPS : 17'd0;
      ring_queue_read(hop, 4, count[7:0], "flip count bits 7:0 after a marked block");
      ring_queue_read(hop, 5, count[15:8], "flip count bits 15:8 after a marked block");
      ring_queue_read(hop, 6, {7'd0, count[16]}, "flip count bit 16 after a marked block");
    end
    ring_check_queue();
  endtask

  task automatic ring_check_framing(int want);
    ring_queue_read(0, 3, 8'(want), "framing error count");
    for (int hop = 1; hop <= 6; hop++)
      ring_queue_read(hop, 3, 8'h00, "engine block start flag");
    ring_check_queue();
  endtask

  task automatic load_case(string directory, bit two_segments);
    header_text = "";
    if (two_segments) begin
      load_input({directory, "/input_0.hex"}, input_0);
      load_expected({directory, "/expected_0.hex"}, expected_0);
      load_input({directory, "/input_1.hex"}, input_1);
      load_expected({directory, "/expected_1.hex"}, expected_1);
      track_framing(input_1);
    end else begin
      load_input({directory, "/input.hex"}, input_0);
      load_expected({directory, "/expected.hex"}, expected_0);
      track_framing(input_0);
    end
    flush_sob = (framing_next_word == WORDS_PER_BLOCK);
  endtask

  // Poll until done, with the capture times of the first and last busy polls
  task automatic bist_wait_done(output logic [17:0] status, output realtime first_busy,
                                output realtime last_busy);
    int polls;
    first_busy = -1.0;
    last_busy = -1.0;
    polls = 0;
    tap_ir(IR_BIST_STATUS);
    do begin
      tap_bist_status(status);
      polls++;
      if (status[0] && !status[1]) begin
        if (first_busy < 0.0)
          first_busy = capture_time;
        last_busy = capture_time;
      end
      if (polls > 120)
        fail($sformatf("BIST: no done after %0d polls, status %05h", polls, status));
    end while (!status[1]);
    if (first_busy < 0.0)
      fail("BIST: the pass never showed busy");
  endtask

  // The status reaches the TAP a few tck cycles late, so the window where
  // dm_ready must be low ends 500 ns before the last busy capture.
  task automatic check_ready_low(realtime from_time, realtime to_time);
    logic level;
    level = 1'bx;
    to_time = to_time - 500.0;
    if (to_time <= from_time)
      fail("BIST: the pass was too short to judge dm_ready");
    foreach (ready_change_time[i]) begin
      if (ready_change_time[i] <= from_time)
        level = ready_change_value[i];
      else if (ready_change_time[i] < to_time && ready_change_value[i])
        fail($sformatf("dm_ready rose at %0.3f ns while the BIST pass was busy", ready_change_time[i]));
    end
    if (level !== 1'b0)
      fail("dm_ready was not low when the BIST pass was seen busy");
  endtask

  // Pass timing seen on dm_ready. A complete pass holds dm_ready low for
  // exactly 15,441 cycles (Integration notes, Duration): 16 cycles of
  // clearing, 2,569 for each engine, 8 of clearing at the end, and 3 more
  // before dm_ready rises. The pass is synchronous to core_clk from the edge
  // on which dm_ready falls, so the count has no tolerance.
  task automatic check_bist_length(realtime requested);
    realtime fall;
    realtime rise;
    real delay;
    real length;
    fall = -1.0;
    rise = -1.0;
    foreach (ready_change_time[i]) begin
      if (ready_change_time[i] > requested && !ready_change_value[i] && fall < 0.0)
        fall = ready_change_time[i];
      if (fall >= 0.0 && ready_change_value[i] && rise < 0.0 && ready_change_time[i] > fall)
        rise = ready_change_time[i];
    end
    if (fall < 0.0 || rise < 0.0)
      fail("BIST: dm_ready did not fall and rise around the pass");
    delay = (fall - requested) / period_ns;
    length = (rise - fall) / period_ns;
    $display("BIST: dm_ready fell %0.1f cycles after Update-DR and stayed low %0.1f cycles", delay, length);
    if (delay > 8.0)
      fail("BIST: the pass started late after the run request");
    if (length < 15440.5 || length > 15441.5)
      fail($sformatf("BIST: dm_ready was low for %0.1f cycles of a complete pass, expected 15,441", length));
  endtask

  task automatic start_ready_log();
    ready_change_time.delete();
    ready_change_value.delete();
    ready_log_last = dm_ready;
    ready_change_time.push_back($realtime);
    ready_change_value.push_back(dm_ready);
    ready_log_on = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic run_traffic(string directory, int stalls);
    if (directory != "")
      load_case(directory, 1'b0);
    stall_mode = stalls;
    power_on();
    wait_ready("after power-on");
    start_segment(0);
    finish_traffic();
  endtask

  task automatic run_workload();
    run_traffic("tests/cases/workload", 0);
    print_throughput();
    ring_check_counts(1'b0);
    ring_check_framing(0);
  endtask

  task automatic run_clean();
    load_case("tests/cases/clean", 1'b0);
    foreach (expected_0[i])
      if (expected_0[i][16:0] !== 17'd0)
        fail("the clean case expects flips");
    run_traffic("", 0);
    ring_check_counts(1'b1);

    // Status after a clean channel. Reading each register 16 times in a row
    // spans more than one sweep of the snapshot phase.
    for (int hop = 0; hop <= 6; hop++)
      for (int address = 3; address <= 6; address++)
        if (hop > 0 || address == 3) begin
          repeat (16)
            ring_queue_read(hop, address, 8'h00, "status after a clean channel");
          ring_check_queue();
        end
  endtask

  task automatic run_framing();
    int want;
    run_traffic("tests/cases/framing", 0);
    want = header_number("framing_errors");
    $display("framing errors: %0d stated by the case, %0d found in its input", want, framing_errors_seen);
    if (want < 0)
      fail("the framing case does not state its framing error count");
    ring_check_framing(want);
  endtask

  task automatic run_core_reset();
    int number;
    int value;
    int engine;
    logic [7:0] enable[6];

    load_case("tests/cases/core_reset", 1'b1);
    load_config("tests/cases/core_reset/config.txt");
    foreach (enable[e])
      enable[e] = 8'h01;
    foreach (config_lines[i])
      if ($sscanf(config_lines[i], "segment %d engine %d correct_enable %d", number, engine, value) == 3)
        if (number == 1 && engine >= 0 && engine < 6)
          enable[engine] = 8'(value);
    if (config_lines.size() == 0)
      fail("tests/cases/core_reset/config.txt is missing");

    power_on();
    wait_ready("after power-on");
    start_segment(0);
    wait_fed(4 * WORDS_PER_BLOCK + 517);

    // Reset in mid-block with the demapper still offering words
    @(posedge core_clk);
    #0.29 core_rst_n = 1'b0;
    wait_core(4);
    start_segment(1);

    foreach (enable[e])
      if (enable[e] != 8'h01)
        ring_write(e + 1, 1, enable[e]);
    foreach (enable[e])
      ring_expect(e + 1, 1, enable[e], "engine control during core reset");
    wait_core(60);
    #0.41 core_rst_n = 1'b1;

    wait_fed(2 * WORDS_PER_BLOCK);
    foreach (enable[e])
      ring_expect(e + 1, 1, enable[e], "engine control after core reset");
    finish_traffic();
    ring_check_counts(1'b0);

    // The pipeline still holds the rest of segment 1, so its output is not
    // compared while segment 0 pushes it out.
    comparing = 1'b0;
    start_segment(0);
    wait_fed(4 * WORDS_PER_BLOCK + 211);

    // Reset pulse that no clock edge samples, with every engine draining.
    // Counting the first edge after it as edge 1, dm_ready is low after
    // edges 1 to 4 and high after edge 5, because the internal reset is
    // cleared together with the synchronizer.
    @(posedge core_clk);
    #(0.3 * period_ns) core_rst_n = 1'b0;
    #(0.4 * period_ns) core_rst_n = 1'b1;
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      @(posedge core_clk);
      #(0.5 * period_ns);
      if (dm_ready !== (edge_number == 5))
        fail($sformatf("dm_ready is %0b after edge %0d of a short core reset", dm_ready, edge_number));
      if (edge_number == 2)
        start_segment(1);
    end
    comparing = 1'b1;
    finish_traffic();
  endtask

  task automatic run_ring_reset();
    logic [7:0] bytes[$];

    load_case("tests/cases/ring_reset", 1'b0);
    stall_mode = 1;
    power_on();
    wait_ready("after power-on");
    start_segment(0);
    wait_fed(3 * WORDS_PER_BLOCK);

    for (int hop = 0; hop <= 6; hop++)
      ring_write(hop, 2, 8'h3C + 8'(hop * 17));
    ring_expect(3, 2, 8'h3C + 8'd51, "engine scratch");

    // Reset with a packet on its way round
    ring_clear();
    ring_send({1'b0, 3'd6, 4'd0}, 8'h00, 0);
    @(posedge ring_clk);
    #2.7 ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_send({1'b1, 3'd0, 4'd2}, 8'hEE, 0);
    repeat (6) @(posedge ring_clk);
    ring_received.delete();
    ring_received_cycle.delete();
    ring_sent_cycle.delete();

    // The internal reset ends at the second edge with ring_rst_n high, so
    // the header sampled at the third edge is the first byte accepted.
    #1.3 ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_drive(1'b1, {1'b0, 3'd1, 4'd0});
    @(posedge ring_clk);
    ring_drive(1'b1, 8'h00);
    @(posedge ring_clk);
    ring_idle();
    ring_collect(2, bytes);
    if (bytes[0] !== 8'h70 || bytes[1] !== ENGINE_IDENTIFIER)
      fail($sformatf("ring: the first packet after ring reset came back as %02h %02h", bytes[0], bytes[1]));

    ring_check_defaults();
    finish_traffic();
    ring_check_counts(1'b0);
  endtask

  task automatic run_tap_reset();
    logic previous;

    // TRST with TCK stopped from time zero
    tck_running = 1'b0;
    load_case("tests/cases/tap_reset", 1'b0);
    power_on();
    #130.0 wait_ready("after TRST with TCK stopped");
    start_segment(0);
    #400.3 tck_running = 1'b1;
    tap_after_trst();
    tap_expect_idcode("after TRST with TCK stopped");
    tap_bist_request(1'b0, previous);
    if (previous !== 1'b0)
      fail("TAP: BIST run request is set after TRST");

    // TRST with TCK running
    wait_fed(4 * WORDS_PER_BLOCK + 100);
    tap_ir(IR_BYPASS);
    tap_pulse_trst(91.0);
    tap_after_trst();
    tap_expect_idcode("after TRST in mid-traffic");

    // TRST during a stretch with TCK stopped
    wait_fed(9 * WORDS_PER_BLOCK + 333);
    tap_ir(IR_BYPASS);
    @(negedge tck);
    tms = 1'b1;
    tap_stop_clock();
    #150.0 trst_n = 1'b0;
    #200.0 trst_n = 1'b1;
    #310.0 tap_start_clock();
    tap_after_trst();
    tap_expect_idcode("after TRST with TCK stopped in mid-traffic");
    tap_bist_request(1'b0, previous);
    if (previous !== 1'b0)
      fail("TAP: BIST run request is set after TRST");

    finish_traffic();
  endtask

  task automatic run_ring();
    logic [7:0] value;
    logic [7:0] header;

    power_on();
    wait_ready("after power-on");
    repeat (4) @(posedge ring_clk);

    // Identifiers and reset values, one packet at a time
    ring_expect(0, 0, TOP_IDENTIFIER, "top identifier");
    for (int hop = 1; hop <= 6; hop++)
      ring_expect(hop, 0, ENGINE_IDENTIFIER, "engine identifier");
    ring_check_defaults();
    ring_queue_read(0, 3, 8'h00, "framing error count");
    for (int hop = 1; hop <= 6; hop++)
      for (int address = 3; address <= 6; address++)
        ring_queue_read(hop, address, 8'h00, "engine status");
    ring_check_queue();

    // Unused addresses
    ring_queue_read(0, 1, 8'h00, "unused top register");
    for (int address = 4; address < 16; address++)
      ring_queue_read(0, address, 8'h00, "unused top register");
    for (int hop = 1; hop <= 6; hop++)
      for (int address = 7; address < 16; address++)
        ring_queue_read(hop, address, 8'h00, "unused engine register");
    ring_check_queue();

    // Scratch, a distinct value per node
    for (int hop = 0; hop <= 6; hop++)
      ring_write(hop, 2, 8'hA5 ^ 8'(hop * 37));
    for (int hop = 0; hop <= 6; hop++)
      ring_expect(hop, 2, 8'hA5 ^ 8'(hop * 37), "scratch");
    for (int hop = 6; hop >= 0; hop--) begin
      ring_queue_write(hop, 2, ~(8'hA5 ^ 8'(hop * 37)));
      ring_queue_read(hop, 2, ~(8'hA5 ^ 8'(hop * 37)), "scratch after a write");
    end
    for (int hop = 0; hop <= 6; hop++)
      ring_queue_read(hop, 2, ~(8'hA5 ^ 8'(hop * 37)), "scratch");
    ring_check_queue();

    // Control register keeps bit 0 alone
    for (int hop = 1; hop <= 6; hop++) begin
      ring_queue_write(hop, 1, 8'hFE);
      ring_queue_read(hop, 1, 8'h00, "engine control");
      ring_queue_write(hop, 1, 8'hFF);
      ring_queue_read(hop, 1, 8'h01, "engine control");
    end
    ring_queue_write(2, 1, 8'h00);
    ring_queue_write(5, 1, 8'h00);
    for (int hop = 1; hop <= 6; hop++)
      ring_queue_read(hop, 1, (hop == 2 || hop == 5) ? 8'h00 : 8'h01, "engine control");
    ring_queue_write(2, 1, 8'h01);
    ring_queue_write(5, 1, 8'h01);
    ring_check_queue();

    // Writes to read-only and unused registers change nothing
    ring_queue_write(0, 0, 8'h00);
    ring_queue_write(0, 1, 8'h77);
    ring_queue_write(0, 3, 8'hFF);
    ring_queue_write(0, 9, 8'h5A);
    for (int hop = 1; hop <= 6; hop++) begin
      ring_queue_write(hop, 0, 8'h00);
      for (int address = 3; address <= 6; address++)
        ring_queue_write(hop, address, 8'hFF);
      ring_queue_write(hop, 11, 8'h5A);
    end
    ring_queue_read(0, 0, TOP_IDENTIFIER, "top identifier after a write");
    ring_queue_read(0, 1, 8'h00, "unused top register after a write");
    ring_queue_read(0, 3, 8'h00, "framing error count after a write");
    ring_queue_read(0, 9, 8'h00, "unused top register after a write");
    for (int hop = 1; hop <= 6; hop++) begin
      ring_queue_read(hop, 0, ENGINE_IDENTIFIER, "engine identifier after a write");
      for (int address = 3; address <= 6; address++)
        ring_queue_read(hop, address, 8'h00, "engine status after a write");
      ring_queue_read(hop, 11, 8'h00, "unused engine register after a write");
    end
    ring_check_queue();

    // Served packets pass unchanged
    for (int i = 0; i < 4; i++) begin
      header = {1'(i), 3'd7, 4'(next_random())};
      ring_packet(header, 8'h96 + 8'(i), i, header, value);
      if (value !== 8'h96 + 8'(i))
        fail($sformatf("ring: a served packet's data %02h came back as %02h", 8'h96 + 8'(i), value));
      ring_queue(header, 8'h69 + 8'(i), 8'h69 + 8'(i), 1'b1, "served packet's data");
    end
    ring_check_queue();

    // Flip counts of a marked block. Block 0 leaves engine 0 while block 3
    // enters and engine 1 while block 6 enters, and 64 more words cover the
    // drain pipeline.
    start_segment(0);
    feed_marked(4 * WORDS_PER_BLOCK + 64);
    ring_check_marked(0);
    feed_marked(7 * WORDS_PER_BLOCK + 64);
    ring_check_marked(1);
  endtask

  task automatic run_tap();
    logic [63:0] result;
    logic [17:0] status;
    logic previous;
    logic [3:0] unused_codes[4] = '{4'b0000, 4'b0101, 4'b1010, 4'b1110};

    power_on();
    wait_ready("after power-on");

    // ID code selected by TRST
    tap_after_trst();
    tap_expect_idcode("after TRST");
    tap_ir(IR_IDCODE);
    tap_expect_idcode("with IDCODE loaded");
    tap_dr(32, 64'h0, result, 13);
    if (result[31:0] !== IDCODE_VALUE)
      fail($sformatf("TAP: the ID code reads %08h through Pause-DR", result[31:0]));

    // Bypass and unused codes
    tap_ir(IR_BYPASS);
    tap_expect_bypass("BYPASS");
    foreach (unused_codes[i]) begin
      tap_ir(unused_codes[i]);
      tap_expect_bypass($sformatf("instruction %04b", unused_codes[i]));
    end

    // Reset by TMS selects the ID code again
    tap_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after a reset by TMS");

    // BIST registers at rest
    tap_ir(IR_BIST_STATUS);
    tap_bist_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("TAP: BIST status reads %05h before any pass", status));
    tap_bist_request(1'b0, previous);
    if (previous !== 1'b0)
      fail("TAP: BIST run request captures 1 after reset");
    if (dm_ready !== 1'b1)
      fail("dm_ready fell while the TAP was in use");
  endtask

  task automatic run_bist();
    logic [17:0] status;
    logic previous;
    realtime first_busy;
    realtime last_busy;
    realtime started;

    power_on();
    wait_ready("after power-on");
    tap_after_trst();
    wait_core(10);
    start_ready_log();
    tap_bist_request(1'b1, previous);
    started = update_time;
    bist_wait_done(status, first_busy, last_busy);
    if (status[2])
      fail($sformatf("BIST: a clean memory fails, status %05h", status));
    check_ready_low(first_busy, last_busy);
    check_bist_length(started);

    tap_bist_request(1'b0, previous);
    if (previous !== 1'b1)
      fail("TAP: BIST run request does not capture its value");
    wait_ready("after the BIST pass");
    tap_ir(IR_BIST_STATUS);
    tap_bist_status(status);
    if (status[2:0] !== 3'b010)
      fail($sformatf("BIST: status reads %05h after the run request was cleared", status));
  endtask

  task automatic run_bist_traffic();
    logic [17:0] status;
    logic previous;
    realtime first_busy;
    realtime last_busy;

    load_case("tests/cases/bist_traffic", 1'b1);
    power_on();
    wait_ready("after power-on");
    tap_after_trst();
    start_segment(0);
    wait_fed(WORDS_PER_BLOCK + 600);

    start_ready_log();
    tap_bist_request(1'b1, previous);
    tap_ir(IR_BIST_STATUS);
    do begin
      tap_bist_status(status);
      if (status[1])
        fail("BIST: done before the bench saw it busy");
    end while (!status[0]);
    start_segment(1);
    bist_wait_done(status, first_busy, last_busy);
    if (status[2])
      fail($sformatf("BIST: a clean memory fails, status %05h", status));
    check_ready_low(first_busy, last_busy);
    ready_log_on = 1'b0;
    tap_bist_request(1'b0, previous);

    finish_traffic();
    ring_check_counts(1'b0);
  endtask

  task automatic run_bist_abort();
    logic [17:0] status;
    logic previous;
    realtime first_busy;
    int polls;
    int waited;

    load_case("tests/cases/bist_abort", 1'b0);
    stall_mode = 1;
    power_on();
    wait_ready("after power-on");
    tap_after_trst();
    start_segment(0);
    wait_fed(WORDS_PER_BLOCK + 512);

    start_ready_log();
    tap_bist_request(1'b1, previous);
    tap_ir(IR_BIST_STATUS);
    do
      tap_bist_status(status);
    while (!status[0]);
    first_busy = capture_time;
    start_segment(0);
    #3000.0;
    tap_bist_status(status);
    if (!status[0] || status[1])
      fail($sformatf("BIST: status %05h 3 us into the pass", status));
    check_ready_low(first_busy, capture_time);
    ready_log_on = 1'b0;

    // TAP reset in mid-pass
    tap_pulse_trst(63.0);
    tap_after_trst();
    tap_expect_idcode("after TRST in mid-BIST");
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_bist_status(status);
      polls++;
      if (polls > 4)
        fail($sformatf("BIST: still busy after TRST, status %05h", status));
    end while (status[0]);
    if (status[2:0] !== 3'b000)
      fail($sformatf("BIST: status %05h after a pass aborted by TRST", status));

    // Pass aborted at its start, with every engine stepping and engine 0
    // draining
    wait_fed(4 * WORDS_PER_BLOCK);
    stall_mode = 0;
    wait_core(100);
    tap_bist_abort_at_start();

    // The pass still starts, and ends cleared like any other
    waited = 0;
    do begin
      @(posedge core_clk);
      #(0.5 * period_ns);
      waited++;
      if (waited > 8)
        fail("BIST: dm_ready did not fall for a pass aborted at its start");
    end while (dm_ready);
    start_segment(0);
    stall_mode = 1;
    wait_ready("after a pass aborted at its start");
    #60.0;
    @(posedge tck);
    #3.1 trst_n = 1'b1;

    tap_after_trst();
    tap_ir(IR_BIST_STATUS);
    tap_bist_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("BIST: status %05h after a pass aborted at its start", status));

    finish_traffic();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "clean")
      ring_half_period = 5.015;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "stalls": run_traffic("tests/cases/stalls", 1);
      "clean": run_clean();
      "framing": run_framing();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "tap_reset": run_tap_reset();
      "ring": run_ring();
      "tap": run_tap();
      "bist": run_bist();
      "bist_traffic": run_bist_traffic();
      "bist_abort": run_bist_abort();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // No stray bytes left on the ring
    repeat (20) @(posedge ring_clk);
    ring_clear();

    $display("%0d words accepted, %0d framer words checked, %0d core cycles", accepted_words, words_out, core_cycle);
    passed = 1'b1;
    $finish;
  end

endmodule
