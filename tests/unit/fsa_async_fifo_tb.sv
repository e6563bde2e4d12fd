// Unit testbench of fsa_async_fifo: unrelated clocks, random stalls, and
// resets of each side alone, long, short and at random phases

module fsa_async_fifo_tb;

  // The kit's cell models set a 1 ns unit ahead of this file. Reset edges
  // fall half a picosecond off the clock edges, so they never coincide.
  timeunit 1ps;
  timeprecision 100fs;

  localparam int WIDTH = 16;
  localparam int LANES = 3;

  // Lane 0: core to NAND, lane 1: NAND to core, lane 2: two-entry FIFO
  localparam int WRITE_HALF_PERIOD [LANES] = '{4348, 10000, 10000};
  localparam int READ_HALF_PERIOD [LANES] = '{10000, 4348, 4348};

  // Reset crossing, in edges of a side's own clock counted from the first
  // edge after the event named. A side's reset request falls with its reset
  // and rises three edges after its acknowledge. The other side takes it
  // through fsa_reset_sync, which asserts at once, and a two-flop fsa_sync,
  // so it is cleared just after its second edge. It may still transfer at
  // edges 1 and 2 and shows no flag from edge 3. Entries written at edges 1
  // and 2 after a read-side reset are dropped, and reads at edges 1 and 2
  // after a write-side reset return the oldest entries written before it.
  // Its level of the request releases at the fourth edge after the request
  // rises, so the write side is ready at edge 6 and the read side, which
  // also brings the write pointer across, may present an entry from edge 8.
  //
  // The acknowledge is the first own edge after the own release that finds
  // the other side's level of the request asserted. The write side is ready
  // at edge 4 after it and the read side may present an entry from edge 6.
  // An entry is presented at the fourth read edge after its write unless
  // the read side is held.
  //
  // These edges are checked exactly through a model of both levels. In own
  // edges alone, counted from the release of a reset, they can only be
  // given as a range, because the handshake waits for the other clock's
  // edges, whose phase is free. With T the own period and U the other's:
  //   write side ready after its own reset          5 to 5 + ceil(2U/T)
  //   write side ready after the read-side reset    6 + floor(3U/T) to 8 + ceil(4U/T)
  //   read side valid after its own reset           from 7 + floor(5U/T)
  //   read side valid after the write-side reset    from 8 + floor(3U/T)
  //   read side valid with an entry waiting         by 7 + ceil(2U/T) after its own
  //                                                 reset, 10 + ceil(4U/T) after the
  //                                                 write-side reset
  // After its own reset the read side gets no entry before the write side,
  // held by the read side's request, is released and the entry crosses, so
  // its first entry comes later than its own release. These ranges are
  // checked as well, without the model.
  localparam int CLEAR_EDGE = 3;
  localparam int READY_AFTER_ACKNOWLEDGE = 4;
  localparam int NO_VALID_AFTER_ACKNOWLEDGE = 5;
  localparam int READY_AFTER_READ_REQUEST = 6;
  localparam int NO_VALID_AFTER_WRITE_REQUEST = 7;
  localparam int VALID_AFTER_WRITE = 4;
  localparam int PENDING = -1;
  localparam int LONG_AGO = 1000000;

  // Random resets per lane, after the fixed ones
  localparam int RANDOM_RESETS = 200;
  localparam int RANDOM_START = 40000000;
  localparam int RANDOM_SLOT = 1200000;

  int errors = 0;
  int reads_total = 0;
  int resets_done = 0;
  int window_writes = 0;
  int window_reads = 0;
  bit traffic_on = 1'b1;
  bit reset_checks_on = 1'b0;

  logic test_mode = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
  end

  function automatic int ceiling(int numerator, int denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  // An edge counter stands still while PENDING and stops at LONG_AGO
  function automatic void count_edge(ref int edges);
    if (edges != PENDING && edges < LONG_AGO) edges++;
  endfunction

  function automatic string edges_after(int edges, string event_name);
    if (edges == PENDING) return $sformatf("before %s", event_name);
    return $sformatf("edge %0d after %s", edges, event_name);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             wr_clk = 1'b0;
    logic             rd_clk = 1'b0;
    logic             wr_rst_n = 1'b1;
    logic             rd_rst_n = 1'b1;
    logic             wr_valid = 1'b0;
    logic [WIDTH-1:0] wr_data = '0;
    logic             wr_ready;
    logic             rd_valid;
    logic [WIDTH-1:0] rd_data;
    logic             rd_ready = 1'b0;
    logic [WIDTH-1:0] expected [$];
    int               written_at [$];
    logic [WIDTH-1:0] sequence_number = '0;
    bit               full_rate = 1'b0;
    int               reads_after_reset = 0;
    int               window_writes = 0;
    int               window_reads = 0;
    int               stale_left = 0;
    bit               stale_pending = 1'b0;
    bit               write_held = 1'b0;
    realtime          last_write_edge = 0;
    realtime          last_read_edge = 0;
    int               read_edges = 0;

    // Own clock edges since each reset edge, since the acknowledge, and
    // since the other side withdrew its request (PENDING until it does)
    int write_edges_own_release = LONG_AGO;
    int write_edges_other_assert = LONG_AGO;
    int write_edges_other_release = LONG_AGO;
    int write_edges_acknowledge = LONG_AGO;
    int write_edges_other_withdrawn = LONG_AGO;
    int read_edges_own_release = LONG_AGO;
    int read_edges_other_assert = LONG_AGO;
    int read_edges_other_release = LONG_AGO;
    int read_edges_acknowledge = LONG_AGO;
    int read_edges_other_withdrawn = LONG_AGO;

    // Each side's level of the other side's reset request
    bit write_level_asserted = 1'b0;
    bit read_level_asserted = 1'b0;

    // Own-edge ranges from the release of each reset
    localparam int WRITE_PERIOD = 2 * WRITE_HALF_PERIOD[lane];
    localparam int READ_PERIOD = 2 * (READ_HALF_PERIOD[lane] + 13 * lane);
    localparam int WRITE_OWN_EARLIEST = 5;
    localparam int WRITE_OWN_LATEST = 5 + ceiling(2 * READ_PERIOD, WRITE_PERIOD);
    localparam int WRITE_OTHER_EARLIEST = 6 + 3 * READ_PERIOD / WRITE_PERIOD;
    localparam int WRITE_OTHER_LATEST = 8 + ceiling(4 * READ_PERIOD, WRITE_PERIOD);
    localparam int READ_OWN_EARLIEST = 7 + 5 * WRITE_PERIOD / READ_PERIOD;
    localparam int READ_OWN_LATEST = 7 + ceiling(2 * WRITE_PERIOD, READ_PERIOD);
    localparam int READ_OTHER_EARLIEST = 8 + 3 * WRITE_PERIOD / READ_PERIOD;
    localparam int READ_OTHER_LATEST = 10 + ceiling(4 * WRITE_PERIOD, READ_PERIOD);
    bit write_ready_seen = 1'b1;
    bit read_valid_seen = 1'b1;
    bit write_late_reported = 1'b0;
    bit read_late_reported = 1'b0;
    realtime write_released_at = 0;
    realtime read_released_at = 0;

    fsa_async_fifo #(
      .WIDTH(WIDTH),
      .DEPTH_BITS(lane == 2 ? 1 : 2)
    ) dut (
      .wr_clk(wr_clk),
      .wr_rst_n(wr_rst_n),
      .wr_valid(wr_valid),
      .wr_data(wr_data),
      .wr_ready(wr_ready),
      .rd_clk(rd_clk),
      .rd_rst_n(rd_rst_n),
      .rd_valid(rd_valid),
      .rd_data(rd_data),
      .rd_ready(rd_ready),
      .test_mode(test_mode),
      .scan_en(1'b0)
    );

    // Clocks with a phase offset so that edges drift against each other
    initial begin
      #(1234 * (lane + 1));
      forever #(WRITE_HALF_PERIOD[lane]) wr_clk = ~wr_clk;
    end

    initial begin
      #(777 * (lane + 1));
      forever #(READ_HALF_PERIOD[lane] + 13 * lane) rd_clk = ~rd_clk;
    end

    // Reset edges. A side's reset request falls with its reset and the
    // other side's level of it is cleared with the other side's reset.
    always @(posedge wr_rst_n) begin
      write_edges_own_release = 0;
      read_edges_other_release = 0;
      write_released_at = $realtime;
    end

    always @(posedge rd_rst_n) begin
      read_edges_own_release = 0;
      write_edges_other_release = 0;
      read_released_at = $realtime;
    end

    // The read side runs on for two edges, so the entries left now may
    // still come out until then
    always @(negedge wr_rst_n) begin
      read_edges_other_assert = 0;
      read_edges_other_withdrawn = PENDING;
      write_edges_acknowledge = PENDING;
      write_level_asserted = 1'b1;
      write_ready_seen = 1'b0;
      write_late_reported = 1'b0;
      stale_left = expected.size();
      stale_pending = 1'b1;
    end

    always @(negedge rd_rst_n) begin
      write_edges_other_assert = 0;
      write_edges_other_withdrawn = PENDING;
      read_edges_acknowledge = PENDING;
      read_level_asserted = 1'b1;
      read_valid_seen = 1'b0;
      read_late_reported = 1'b0;
      expected.delete();
      written_at.delete();
    end

    // Writer: holds an entry until it is taken, random gaps
    always @(posedge wr_clk) begin
      bit own_hold;
      bit other_hold;
      int other_since_release;

      last_write_edge = $realtime;
      count_edge(write_edges_own_release);
      count_edge(write_edges_other_assert);
      count_edge(write_edges_other_release);
      count_edge(write_edges_acknowledge);
      count_edge(write_edges_other_withdrawn);

      // Level of the read side's request, through fsa_reset_sync and fsa_sync
      if (wr_rst_n && write_edges_own_release >= 2 && write_edges_other_withdrawn >= 4) begin
        write_level_asserted = 1'b0;
      end else if (!wr_rst_n || write_edges_own_release < 2 || write_edges_other_assert == 2) begin
        write_level_asserted = 1'b1;
      end

      // Acknowledge: the first edge after the release that finds the read
      // side's level of the request asserted. The request is withdrawn three
      // edges later.
      if (write_edges_acknowledge == PENDING && wr_rst_n && read_level_asserted) begin
        write_edges_acknowledge = 0;
      end
      if (write_edges_acknowledge == 3) read_edges_other_withdrawn = 0;

      own_hold = !wr_rst_n || write_edges_acknowledge < READY_AFTER_ACKNOWLEDGE;
      other_hold = write_edges_other_assert >= CLEAR_EDGE &&
                   write_edges_other_withdrawn < READY_AFTER_READ_REQUEST;
      if (reset_checks_on && wr_ready && !wr_rst_n) begin
        $display("FAIL lane %0d: write side ready during its own reset at %0t", lane, $realtime);
        errors++;
      end else if (reset_checks_on && wr_ready && own_hold) begin
        $display("FAIL lane %0d: write side ready at edge %0d after its own reset (%s) at %0t",
                 lane, write_edges_own_release, edges_after(write_edges_acknowledge, "its acknowledge"), $realtime);
        errors++;
      end
      if (reset_checks_on && wr_ready && other_hold) begin
        $display("FAIL lane %0d: write side ready at edge %0d after the read-side reset asserted (%s) at %0t",
                 lane, write_edges_other_assert, edges_after(write_edges_other_withdrawn, "the read side withdrew its request"), $realtime);
        errors++;
      end
      if (reset_checks_on && write_held && !own_hold && !other_hold && !wr_ready) begin
        $display("FAIL lane %0d: write side not ready at the first edge after its hold at %0t",
                 lane, $realtime);
        errors++;
      end
      write_held = own_hold || other_hold;

      // Own-edge ranges, without the model of the handshake
      if (write_edges_other_assert == CLEAR_EDGE) write_ready_seen = 1'b0;
      other_since_release = rd_rst_n ? write_edges_other_release : PENDING;
      if (reset_checks_on && wr_ready && wr_rst_n && write_edges_own_release < WRITE_OWN_EARLIEST) begin
        $display("FAIL lane %0d: write side ready at edge %0d after its own reset, earliest edge %0d, at %0t",
                 lane, write_edges_own_release, WRITE_OWN_EARLIEST, $realtime);
        errors++;
      end
      if (reset_checks_on && wr_ready && write_edges_other_assert >= CLEAR_EDGE &&
          other_since_release < WRITE_OTHER_EARLIEST) begin
        $display("FAIL lane %0d: write side ready (%s), earliest edge %0d, at %0t",
                 lane, edges_after(other_since_release, "the read-side reset's release"), WRITE_OTHER_EARLIEST, $realtime);
        errors++;
      end
      if (reset_checks_on && !wr_ready && !write_ready_seen && !write_late_reported && wr_rst_n &&
          write_edges_own_release >= WRITE_OWN_LATEST && other_since_release >= WRITE_OTHER_LATEST) begin
        $display("FAIL lane %0d: write side still held at %0t, edge %0d after its own reset (%0d at most, released at %0t) and edge %0d after the read-side reset (%0d at most, released at %0t)",
                 lane, $realtime, write_edges_own_release, WRITE_OWN_LATEST, write_released_at,
                 other_since_release, WRITE_OTHER_LATEST, read_released_at);
        errors++;
        write_late_reported = 1'b1;
      end
      if (wr_ready) write_ready_seen = 1'b1;

      if (wr_valid && wr_ready) begin
        if (write_edges_other_assert < CLEAR_EDGE) begin
          window_writes++;
        end else begin
          expected.push_back(wr_data);
          written_at.push_back(read_edges);
        end
        sequence_number <= sequence_number + 1'b1;
        wr_data <= sequence_number + 1'b1;
        wr_valid <= traffic_on && (full_rate || $urandom_range(0, 9) < 7);
      end else if (!wr_valid) begin
        wr_data <= sequence_number;
        wr_valid <= traffic_on && (full_rate || $urandom_range(0, 9) < 7);
      end
    end

    // Reader: random stalls, order and content checked
    always @(posedge rd_clk) begin
      bit own_hold;
      bit other_hold;
      bit entry_waiting;
      int other_since_release;

      last_read_edge = $realtime;
      read_edges++;
      count_edge(read_edges_own_release);
      count_edge(read_edges_other_assert);
      count_edge(read_edges_other_release);
      count_edge(read_edges_acknowledge);
      count_edge(read_edges_other_withdrawn);

      // Level of the write side's request
      if (rd_rst_n && read_edges_own_release >= 2 && read_edges_other_withdrawn >= 4) begin
        read_level_asserted = 1'b0;
      end else if (!rd_rst_n || read_edges_own_release < 2 || read_edges_other_assert == 2) begin
        read_level_asserted = 1'b1;
      end

      // Acknowledge
      if (read_edges_acknowledge == PENDING && rd_rst_n && write_level_asserted) begin
        read_edges_acknowledge = 0;
      end
      if (read_edges_acknowledge == 3) write_edges_other_withdrawn = 0;

      own_hold = !rd_rst_n || read_edges_acknowledge <= NO_VALID_AFTER_ACKNOWLEDGE;
      other_hold = read_edges_other_assert >= CLEAR_EDGE &&
                   read_edges_other_withdrawn <= NO_VALID_AFTER_WRITE_REQUEST;
      entry_waiting = expected.size() > 0 && read_edges - written_at[0] >= VALID_AFTER_WRITE;
      if (reset_checks_on && rd_valid && !rd_rst_n) begin
        $display("FAIL lane %0d: read side valid during its own reset at %0t", lane, $realtime);
        errors++;
      end else if (reset_checks_on && rd_valid && own_hold) begin
        $display("FAIL lane %0d: read side valid at edge %0d after its own reset (%s) at %0t",
                 lane, read_edges_own_release, edges_after(read_edges_acknowledge, "its acknowledge"), $realtime);
        errors++;
      end
      if (reset_checks_on && rd_valid && other_hold) begin
        $display("FAIL lane %0d: read side valid at edge %0d after the write-side reset asserted (%s) at %0t",
                 lane, read_edges_other_assert, edges_after(read_edges_other_withdrawn, "the write side withdrew its request"), $realtime);
        errors++;
      end
      if (reset_checks_on && !own_hold && !other_hold && entry_waiting && !rd_valid) begin
        $display("FAIL lane %0d: read side not valid at read edge %0d after entry %0d was written, at %0t",
                 lane, read_edges - written_at[0], expected[0], $realtime);
        errors++;
      end

      // Own-edge ranges, without the model of the handshake
      if (read_edges_other_assert == CLEAR_EDGE) read_valid_seen = 1'b0;
      other_since_release = wr_rst_n ? read_edges_other_release : PENDING;
      if (reset_checks_on && rd_valid && rd_rst_n && read_edges_own_release < READ_OWN_EARLIEST) begin
        $display("FAIL lane %0d: read side valid at edge %0d after its own reset, earliest edge %0d, at %0t",
                 lane, read_edges_own_release, READ_OWN_EARLIEST, $realtime);
        errors++;
      end
      if (reset_checks_on && rd_valid && read_edges_other_assert >= CLEAR_EDGE &&
          other_since_release < READ_OTHER_EARLIEST) begin
        $display("FAIL lane %0d: read side valid (%s), earliest edge %0d, at %0t",
                 lane, edges_after(other_since_release, "the write-side reset's release"), READ_OTHER_EARLIEST, $realtime);
        errors++;
      end
      if (reset_checks_on && !rd_valid && !read_valid_seen && !read_late_reported && rd_rst_n &&
          entry_waiting && read_edges_own_release >= READ_OWN_LATEST &&
          other_since_release >= READ_OTHER_LATEST) begin
        $display("FAIL lane %0d: read side still held with an entry waiting at %0t, edge %0d after its own reset (%0d at most, released at %0t) and edge %0d after the write-side reset (%0d at most, released at %0t)",
                 lane, $realtime, read_edges_own_release, READ_OWN_LATEST, read_released_at,
                 other_since_release, READ_OTHER_LATEST, write_released_at);
        errors++;
        read_late_reported = 1'b1;
      end
      if (rd_valid) read_valid_seen = 1'b1;

      // Entries from before a write-side reset are gone from edge 3
      if (stale_pending && read_edges_other_assert >= CLEAR_EDGE) begin
        for (int entry = 0; entry < stale_left; entry++) begin
          void'(expected.pop_front());
          void'(written_at.pop_front());
        end
        stale_left = 0;
        stale_pending = 1'b0;
      end

      rd_ready <= full_rate || $urandom_range(0, 9) < 6;
      if (rd_valid && rd_ready) begin
        if (read_edges_other_assert < CLEAR_EDGE) window_reads++;
        check_read(rd_data);
        reads_after_reset++;
        reads_total++;
      end
    end

    // A read must return the oldest entry still expected. After a fault the
    // model moves on to the value read, so one fault is reported once.
    function automatic void check_read(logic [WIDTH-1:0] value);
      int position = -1;

      for (int entry = 0; entry < expected.size(); entry++) begin
        if (expected[entry] === value) begin
          position = entry;
          break;
        end
      end

      if (position == 0) begin
        void'(expected.pop_front());
        void'(written_at.pop_front());
        if (stale_left > 0) stale_left--;
      end else if (position > 0) begin
        if (stale_pending && position >= stale_left) begin
          $display("FAIL lane %0d: read %0d, written after the write-side reset, before the read side was cleared at %0t",
                   lane, value, $realtime);
        end else begin
          $display("FAIL lane %0d: read %0d, expected %0d, %0d entries lost at %0t",
                   lane, value, expected[0], position, $realtime);
        end
        errors++;
        for (int entry = 0; entry <= position; entry++) begin
          void'(expected.pop_front());
          void'(written_at.pop_front());
          if (stale_left > 0) stale_left--;
        end
      end else if (value >= sequence_number) begin
        $display("FAIL lane %0d: read %0d, a value never written, at %0t", lane, value, $realtime);
        errors++;
      end else begin
        $display("FAIL lane %0d: read %0d again or from before a reset at %0t", lane, value, $realtime);
        errors++;
      end
    endfunction

    // Flags and the presented entry change only at the side's own clock
    // edges, or at once when its own reset asserts
    always @(wr_ready) begin
      if (reset_checks_on && wr_rst_n && $realtime != last_write_edge) begin
        $display("FAIL lane %0d: write ready changed between write clock edges at %0t", lane, $realtime);
        errors++;
      end
    end

    always @(rd_valid) begin
      if (reset_checks_on && rd_rst_n && $realtime != last_read_edge) begin
        $display("FAIL lane %0d: read valid changed between read clock edges at %0t", lane, $realtime);
        errors++;
      end
    end

    always @(rd_data) begin
      if (reset_checks_on && rd_rst_n && rd_valid && $realtime != last_read_edge) begin
        $display("FAIL lane %0d: presented entry changed between read clock edges at %0t",
                 lane, $realtime);
        errors++;
      end
    end

    // Reset pulses. At full rate the writer offers and the reader takes in
    // every cycle, so both use the first cycle after the hold.
    task automatic pulse_write_reset(int width, bit at_full_rate);
      full_rate = at_full_rate;
      wr_rst_n = 1'b0;
      #(width);
      wr_rst_n = 1'b1;
      resets_done++;
      #400000;
      full_rate = 1'b0;
    endtask

    task automatic pulse_read_reset(int width, bit at_full_rate);
      full_rate = at_full_rate;
      rd_rst_n = 1'b0;
      #(width);
      rd_rst_n = 1'b1;
      resets_done++;
      #400000;
      full_rate = 1'b0;
    endtask

    // Resets: both at start, then each side alone in mid-traffic, then
    // random sides, widths and phases
    initial begin
      #100.5;
      wr_rst_n = 1'b0;
      rd_rst_n = 1'b0;
      #50000;
      wr_rst_n = 1'b1;
      #3000;
      rd_rst_n = 1'b1;

      #(10000000 + 111111 * lane);
      reads_after_reset = 0;
      pulse_write_reset(5000 + 3000 * lane, 1'b0);

      #(10000000 - 400000);
      if (reads_after_reset == 0) begin
        $display("FAIL lane %0d: no traffic after the write-side reset", lane);
        errors++;
      end
      reads_after_reset = 0;
      pulse_read_reset(3333 + 2000 * lane, 1'b0);

      #(5000000 - 400000);
      if (reads_after_reset == 0) begin
        $display("FAIL lane %0d: no traffic after the read-side reset", lane);
        errors++;
      end

      #(RANDOM_START + 0.5 - $realtime);
      for (int index = 0; index < RANDOM_RESETS; index++) begin
        int width;
        bit at_full_rate;

        width = $urandom_range(0, 4) == 0 ? $urandom_range(30000, 120000) : $urandom_range(300, 25000);
        at_full_rate = 1'($urandom_range(0, 1));
        #($urandom_range(300000, 650000));
        reads_after_reset = 0;
        if (index % 2 == 0) begin
          pulse_write_reset(width, at_full_rate);
        end else begin
          pulse_read_reset(width, at_full_rate);
        end
        if (reads_after_reset == 0) begin
          $display("FAIL lane %0d: no traffic after random reset %0d", lane, index);
          errors++;
        end
      end
    end
  end

  // Flops held in reset from time zero take it at their first clock edge
  initial begin
    #30000;
    reset_checks_on = 1'b1;
  end

  // Short reset pulses, narrower than a clock period, on lane 0
  initial begin
    #28000000.5;
    g_lane[0].pulse_read_reset(1500, 1'b0);
    #4000000;
    g_lane[0].pulse_write_reset(1500, 1'b0);
  end

  // End: stop writing, drain, check
  initial begin
    #(RANDOM_START + RANDOM_RESETS * RANDOM_SLOT);
    traffic_on = 1'b0;
    #2000000;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      int left;
      case (lane_index)
        0: left = g_lane[0].expected.size();
        1: left = g_lane[1].expected.size();
        default: left = g_lane[2].expected.size();
      endcase
      if (left != 0) begin
        $display("FAIL lane %0d: %0d entries never came out", lane_index, left);
        errors++;
      end
    end

    window_writes = g_lane[0].window_writes + g_lane[1].window_writes + g_lane[2].window_writes;
    window_reads = g_lane[0].window_reads + g_lane[1].window_reads + g_lane[2].window_reads;
    if (reads_total < 1000 || resets_done != (2 + RANDOM_RESETS) * LANES + 2) begin
      $display("FAIL: too little traffic (%0d reads, %0d resets)", reads_total, resets_done);
      errors++;
    end
    if (window_writes == 0 || window_reads == 0) begin
      $display("FAIL: no transfer at edges 1 and 2 after a reset (%0d writes, %0d reads)",
               window_writes, window_reads);
      errors++;
    end

    $display("fsa_async_fifo_tb: %0d reads, %0d side resets, %0d writes and %0d reads at edges 1 and 2 after one, %0d errors",
             reads_total, resets_done, window_writes, window_reads, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
