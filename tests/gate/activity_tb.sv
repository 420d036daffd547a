// Bank accesses per core cycle in a window of the testbench's workload or BIST run
`timescale 1ns/1ps

module activity_tb;

  ofec_decoder_tb bench ();

  // The workload window holds three whole blocks at the framer, when every
  // engine decodes. The BIST window is the controller's busy time.
  localparam int WORKLOAD_CYCLES = 3 * 1024;
  localparam int ENGINE_CYCLES = 1024;

  string kind = "";
  bit counting = 1'b0;
  bit opened = 1'b0;
  bit closed = 1'b0;
  longint cycles = 0;
  longint framer_words = 0;
  longint previous = 0;
  longint peak = 0;

  initial
    void'($value$plusargs("activity=%s", kind));

  // The window changes between edges, so that the banks and this count see the same cycles
  always @(negedge bench.core_clk) begin
    if (counting && bank_activity::accesses - previous > peak)
      peak = bank_activity::accesses - previous;
    previous = bank_activity::accesses;

    if (kind == "workload") begin
      if (!opened && bench.fr_valid && bench.fr_sob)
        opened = 1'b1;
      if (opened && !closed && cycles >= WORKLOAD_CYCLES)
        closed = 1'b1;
    end else if (kind == "bist") begin
      if (bench.dut.u_bist_control.busy)
        opened = 1'b1;
      else if (opened)
        closed = 1'b1;
    end
    counting = opened && !closed;
    bank_activity::counting = counting;
  end

  always @(posedge bench.core_clk) begin
    if (counting) begin
      cycles++;
      if (bench.fr_valid)
        framer_words++;
    end
  end

  final
    $display("ACTIVITY %s window %0d closed %0d cycles %0d accesses %0d writes %0d peak %0d framer_words %0d",
             kind, opened, closed, cycles, bank_activity::accesses, bank_activity::writes, peak, framer_words);

  // Engine 0's ports in every cycle, for a gate-level replay. Its own window
  // is one block of full-rate decoding once it drains its first block, or the
  // BIST pass, in which it is tested once and idle five times.
  int record = 0;
  bit engine_opened = 1'b0;
  bit engine_closed = 1'b0;
  longint engine_cycles = 0;

  initial begin
    string path;
    if ($value$plusargs("record=%s", path))
      record = $fopen(path, "w");
  end

  always @(negedge bench.core_clk) begin
    if (record != 0 && !engine_closed) begin
      if (kind == "workload") begin
        if (!engine_opened && bench.dut.u_engine_0.win_out_sob)
          engine_opened = 1'b1;
        if (engine_opened && engine_cycles >= ENGINE_CYCLES)
          engine_closed = 1'b1;
      end else begin
        if (bench.dut.u_bist_control.busy)
          engine_opened = 1'b1;
        else if (engine_opened)
          engine_closed = 1'b1;
      end
      if (engine_opened && !engine_closed)
        engine_cycles++;
      $fdisplay(record, "%b %b %b %b %b %h %h %b %b %h %h %b %b", engine_opened && !engine_closed,
                bench.dut.u_engine_0.core_rst_n, bench.dut.u_engine_0.bist_start, bench.dut.u_engine_0.win_in_valid,
                bench.dut.u_engine_0.win_in_sob, bench.dut.u_engine_0.win_in_count, bench.dut.u_engine_0.win_in_data,
                bench.dut.u_engine_0.win_out_valid, bench.dut.u_engine_0.win_out_sob, bench.dut.u_engine_0.win_out_count,
                bench.dut.u_engine_0.win_out_data, bench.dut.u_engine_0.bist_done, bench.dut.u_engine_0.bist_fail);
      if (engine_closed) begin
        $fclose(record);
        record = 0;
      end
    end
  end

endmodule
