// Top-level testbench of fsa_chip
`timescale 1ns/1ps

module fsa_tb;
  import fsa_tb_pkg::*;

  // Clocks and reset
  real  period_ns = 8.695;
  logic core_clk = 1'b0;
  logic nand_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;

  // The core clock takes period_ns afresh at every rising edge
  initial begin
    longint unsigned high_ps;
    longint unsigned low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.37;
    forever begin
      high_ps = longint'(period_ns * 500.0);
      low_ps = longint'(period_ns * 1000.0) - high_ps;
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(low_ps) / 1000.0);
    end
  end

  initial begin
    #3.91;
    forever begin
      nand_clk = 1'b1;
      #10.0;
      nand_clk = 1'b0;
      #10.0;
    end
  end

  // Pins
  wire [7:0] tgt_dq;
  wire       tgt_ce_n;
  wire       tgt_cle;
  wire       tgt_ale;
  wire       tgt_we_n;
  wire       tgt_re_n;
  wire       tgt_wp_n;
  wire       tgt_rb_n;
  wire [7:0] ch0_dq;
  wire [1:0] ch0_ce_n;
  wire       ch0_cle;
  wire       ch0_ale;
  wire       ch0_we_n;
  wire       ch0_re_n;
  wire       ch0_wp_n;
  wire [1:0] ch0_rb_n;
  wire [7:0] ch1_dq;
  wire [1:0] ch1_ce_n;
  wire       ch1_cle;
  wire       ch1_ale;
  wire       ch1_we_n;
  wire       ch1_re_n;
  wire       ch1_wp_n;
  wire [1:0] ch1_rb_n;
  wire       spi_sck;
  wire       spi_cs_n;
  wire       spi_mosi;
  wire       spi_miso;

  // Undriven buses read as FFh
  pullup tgt_pull[7:0] (tgt_dq);
  pullup ch0_pull[7:0] (ch0_dq);
  pullup ch1_pull[7:0] (ch1_dq);

  fsa_chip dut (
    .tgt_dq(tgt_dq),
    .tgt_ce_n(tgt_ce_n),
    .tgt_cle(tgt_cle),
    .tgt_ale(tgt_ale),
    .tgt_we_n(tgt_we_n),
    .tgt_re_n(tgt_re_n),
    .tgt_wp_n(tgt_wp_n),
    .tgt_rb_n(tgt_rb_n),
    .ch0_dq(ch0_dq),
    .ch0_ce_n(ch0_ce_n),
    .ch0_cle(ch0_cle),
    .ch0_ale(ch0_ale),
    .ch0_we_n(ch0_we_n),
    .ch0_re_n(ch0_re_n),
    .ch0_wp_n(ch0_wp_n),
    .ch0_rb_n(ch0_rb_n),
    .ch1_dq(ch1_dq),
    .ch1_ce_n(ch1_ce_n),
    .ch1_cle(ch1_cle),
    .ch1_ale(ch1_ale),
    .ch1_we_n(ch1_we_n),
    .ch1_re_n(ch1_re_n),
    .ch1_wp_n(ch1_wp_n),
    .ch1_rb_n(ch1_rb_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .core_clk(core_clk),
    .nand_clk(nand_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Real dies, two per channel
  fsa_nand_die #(.CHANNEL(0), .DIE(0)) die00 (.dq(ch0_dq), .ce_n(ch0_ce_n[0]), .cle(ch0_cle), .ale(ch0_ale), .we_n(ch0_we_n), .re_n(ch0_re_n), .wp_n(ch0_wp_n), .rb_n(ch0_rb_n[0]));
  fsa_nand_die #(.CHANNEL(0), .DIE(1)) die01 (.dq(ch0_dq), .ce_n(ch0_ce_n[1]), .cle(ch0_cle), .ale(ch0_ale), .we_n(ch0_we_n), .re_n(ch0_re_n), .wp_n(ch0_wp_n), .rb_n(ch0_rb_n[1]));
  fsa_nand_die #(.CHANNEL(1), .DIE(0)) die10 (.dq(ch1_dq), .ce_n(ch1_ce_n[0]), .cle(ch1_cle), .ale(ch1_ale), .we_n(ch1_we_n), .re_n(ch1_re_n), .wp_n(ch1_wp_n), .rb_n(ch1_rb_n[0]));
  fsa_nand_die #(.CHANNEL(1), .DIE(1)) die11 (.dq(ch1_dq), .ce_n(ch1_ce_n[1]), .cle(ch1_cle), .ale(ch1_ale), .we_n(ch1_we_n), .re_n(ch1_re_n), .wp_n(ch1_wp_n), .rb_n(ch1_rb_n[1]));

  fsa_emulator emu (
    .dq(tgt_dq),
    .ce_n(tgt_ce_n),
    .cle(tgt_cle),
    .ale(tgt_ale),
    .we_n(tgt_we_n),
    .re_n(tgt_re_n),
    .wp_n(tgt_wp_n),
    .rb_n(tgt_rb_n)
  );

  fsa_spi_master spi (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  fsa_ref_model ref_model ();

  // Shared channel buses
  always @(negedge ch0_we_n) if (die00.dq_enable || die01.dq_enable) flag("ch0: WE# falls while a die drives DQ");
  always @(negedge ch1_we_n) if (die10.dq_enable || die11.dq_enable) flag("ch1: WE# falls while a die drives DQ");
  always @(negedge ch0_re_n) if (die00.armed && !ch0_ce_n[0] && !ch0_ce_n[1]) flag("ch0: RE# with both dies selected");
  always @(negedge ch1_re_n) if (die10.armed && !ch1_ce_n[0] && !ch1_ce_n[1]) flag("ch1: RE# with both dies selected");

  // Run state
  string test_name = "basic";
  bit    verbose = 1'b0;
  bit    timers_locked = 1'b0;

  function automatic void note(string message);
    if (verbose) $display("[%t] %s", $realtime, message);
  endfunction

  function automatic int cycles_of(real ns);
    return int'($ceil(ns / period_ns));
  endfunction

  // Target R/B# edges
  real rb_fall_at = -1.0e9;
  real rb_rise_at = -1.0e9;

  always @(negedge tgt_rb_n) rb_fall_at = $realtime;
  always @(posedge tgt_rb_n) rb_rise_at = $realtime;

  // Die access by channel and die number
  function automatic logic [7:0] die_array_byte(int channel, int die, int plane, int block, int page, int column);
    case ({channel[0], die[0]})
      2'b00: return die00.array_byte(plane, block, page, column);
      2'b01: return die01.array_byte(plane, block, page, column);
      2'b10: return die10.array_byte(plane, block, page, column);
      default: return die11.array_byte(plane, block, page, column);
    endcase
  endfunction

  function automatic bit die_page_written(int channel, int die, int plane, int block, int page);
    case ({channel[0], die[0]})
      2'b00: return die00.page_written(plane, block, page);
      2'b01: return die01.page_written(plane, block, page);
      2'b10: return die10.page_written(plane, block, page);
      default: return die11.page_written(plane, block, page);
    endcase
  endfunction

  function automatic void die_written_keys(int channel, int die, ref int keys[$]);
    case ({channel[0], die[0]})
      2'b00: die00.written_keys(keys);
      2'b01: die01.written_keys(keys);
      2'b10: die10.written_keys(keys);
      default: die11.written_keys(keys);
    endcase
  endfunction

  function automatic void die_programming_keys(int channel, int die, ref int keys[$]);
    case ({channel[0], die[0]})
      2'b00: die00.programming_keys(keys);
      2'b01: die01.programming_keys(keys);
      2'b10: die10.programming_keys(keys);
      default: die11.programming_keys(keys);
    endcase
  endfunction

  function automatic int die_operations(int channel, int die, int kind, int plane_mask, int page, int block = -1);
    case ({channel[0], die[0]})
      2'b00: return die00.count_operations(kind, plane_mask, page, block);
      2'b01: return die01.count_operations(kind, plane_mask, page, block);
      2'b10: return die10.count_operations(kind, plane_mask, page, block);
      default: return die11.count_operations(kind, plane_mask, page, block);
    endcase
  endfunction

  // Start and end of the first erase of a block on a die, -1 if none
  function automatic void die_erase_times(int channel, int die, int block, output real start_ns, output real end_ns);
    case ({channel[0], die[0]})
      2'b00: die00.erase_times(block, start_ns, end_ns);
      2'b01: die01.erase_times(block, start_ns, end_ns);
      2'b10: die10.erase_times(block, start_ns, end_ns);
      default: die11.erase_times(block, start_ns, end_ns);
    endcase
  endfunction

  // Emulated plane p of LUN n is die p[1], plane p[0] of channel n
  function automatic void inject_fail(int lun, int plane, int block, real duration_ns = 0.0);
    case ({lun[0], plane[1]})
      2'b00: die00.inject_fail(plane & 1, block, duration_ns);
      2'b01: die01.inject_fail(plane & 1, block, duration_ns);
      2'b10: die10.inject_fail(plane & 1, block, duration_ns);
      default: die11.inject_fail(plane & 1, block, duration_ns);
    endcase
  endfunction

  function automatic void expect_operations(int channel, int die, int kind, int plane_mask, int page, int count, string what, input int block = -1);
    int seen;
    seen = die_operations(channel, die, kind, plane_mask, page, block);
    if (seen != count) flag($sformatf("%s: ch%0d die%0d saw %0d operations of kind %0d on planes %0b page %0d, expected %0d", what, channel, die, seen, kind, plane_mask, page, count));
  endfunction

  // Audit: every page the reference model expects sits in its die, and no
  // die holds a page that the reference model does not know of
  task automatic wait_pages_landed(real timeout_ns);
    real started;
    bit  missing;
    started = $realtime;
    forever begin
      missing = 1'b0;
      foreach (ref_model.pages[page_key]) begin
        int plane;
        plane = ref_model.plane_of(page_key);
        if (!die_page_written(ref_model.lun_of(page_key), plane >> 1, plane & 1, ref_model.block_of(page_key), ref_model.page_of(page_key))) missing = 1'b1;
      end
      if (!missing || $realtime - started > timeout_ns) break;
      #20000.0;
    end
  endtask

  function automatic void audit_page(int lun, int plane, int block, int page);
    int mismatches;
    int page_key;
    page_key = ref_model.key(lun, plane, block, page);
    mismatches = 0;
    if (!die_page_written(lun, plane >> 1, plane & 1, block, page)) begin
      flag($sformatf("audit: LUN %0d plane %0d block %0d page %0d never reached its die", lun, plane, block, page));
      return;
    end
    for (int column = 0; column < PAGE_BYTES; column++) begin
      logic [8:0] want;
      want = ref_model.expected(lun, plane, block, page, column);
      if (want[8] && die_array_byte(lun, plane >> 1, plane & 1, block, page, column) !== want[7:0]) mismatches++;
    end
    if (mismatches != 0) flag($sformatf("audit: LUN %0d plane %0d block %0d page %0d differs in its die at %0d bytes", lun, plane, block, page, mismatches));
  endfunction

  // The engines' FFh after a reset of their domain aborts a program in tPROG
  // and leaves its pages undefined. The die holds the data from the confirm
  // on, so we audit the pages before the reset and then mark them lost.
  function automatic void lose_programs_in_flight(int channel);
    for (int die = 0; die < 2; die++) begin
      int keys[$];
      die_programming_keys(channel, die, keys);
      foreach (keys[i]) begin
        int plane;
        int block;
        int page;
        plane = (die << 1) | ((keys[i] >> 20) & 1);
        block = (keys[i] >> 8) & 12'hfff;
        page = keys[i] & 8'hff;
        audit_page(channel, plane, block, page);
        ref_model.program_lost(channel, plane, block, page);
        note($sformatf("LUN %0d plane %0d block %0d page %0d aborted in tPROG", channel, plane, block, page));
      end
    end
  endfunction

  task automatic audit_arrays();
    int checked;
    checked = 0;
    foreach (ref_model.pages[page_key]) begin
      int lun;
      int plane;
      int block;
      int page;
      int mismatches;
      lun = ref_model.lun_of(page_key);
      plane = ref_model.plane_of(page_key);
      block = ref_model.block_of(page_key);
      page = ref_model.page_of(page_key);
      mismatches = 0;
      if (!die_page_written(lun, plane >> 1, plane & 1, block, page)) begin
        flag($sformatf("audit: LUN %0d plane %0d block %0d page %0d never reached its die", lun, plane, block, page));
        continue;
      end
      for (int column = 0; column < PAGE_BYTES; column++) begin
        logic [8:0] want;
        want = ref_model.pages[page_key][column];
        if (want[8] && die_array_byte(lun, plane >> 1, plane & 1, block, page, column) !== want[7:0]) mismatches++;
      end
      if (mismatches != 0) begin
        string bytes_seen;
        bytes_seen = "";
        for (int column = 0; column < 8; column++) bytes_seen = {bytes_seen, $sformatf(" %02h/%02h", die_array_byte(lun, plane >> 1, plane & 1, block, page, column), ref_model.pages[page_key][column][7:0])};
        flag($sformatf("audit: LUN %0d plane %0d block %0d page %0d differs in its die at %0d bytes (die/expected:%s)", lun, plane, block, page, mismatches, bytes_seen));
      end
      checked++;
    end
    for (int index = 0; index < 4; index++) begin
      int keys[$];
      die_written_keys(index >> 1, index & 1, keys);
      foreach (keys[i]) begin
        int plane;
        int block;
        int page;
        int page_key;
        plane = ((index & 1) << 1) | ((keys[i] >> 20) & 1);
        block = (keys[i] >> 8) & 12'hfff;
        page = keys[i] & 8'hff;
        page_key = ref_model.key(index >> 1, plane, block, page);
        if (!ref_model.pages.exists(page_key) && !ref_model.unknown.exists(page_key))
          flag($sformatf("audit: ch%0d die%0d holds block %0d page %0d of plane %0d that was never programmed", index >> 1, index & 1, block, page, keys[i] >> 20));
      end
    end
    $display("audit: %0d pages match their dies", checked);
  endtask

  // SPI helpers
  task automatic spi_expect(logic [6:0] register, logic [31:0] want, string what);
    logic [31:0] value;
    spi.read(register, value);
    if (value !== want) flag($sformatf("spi: %s reads %08h, expected %08h", what, value, want));
  endtask

  task automatic lock_timers();
    while (timers_locked) wait (!timers_locked);
    timers_locked = 1'b1;
  endtask

  task automatic unlock_timers();
    timers_locked = 1'b0;
  endtask

  task automatic set_timers(int t_read, int t_prog, int t_bers);
    spi.write(REG_T_READ, t_read);
    spi.write(REG_T_PROG, t_prog);
    spi.write(REG_T_BERS, t_bers);
  endtask

  task automatic check_counter(logic [6:0] register, int unsigned want, string what);
    logic [31:0] value;
    spi.read(register, value);
    if (value != want) flag($sformatf("%s is %0d, expected %0d", what, value, want));
  endtask

  task automatic check_fail_counters();
    check_counter(REG_READ_FAIL_COUNT, ref_model.read_fails_expected, "READ_FAIL_COUNT");
    check_counter(REG_PROGRAM_FAIL_COUNT, ref_model.program_fails_expected, "PROGRAM_FAIL_COUNT");
    check_counter(REG_BUFFER_WAIT_COUNT, ref_model.buffer_waits_expected, "BUFFER_WAIT_COUNT");
  endtask

  // Resets
  task automatic snapshot_resets(output int unsigned counts[4]);
    counts = '{die00.resets_done, die01.resets_done, die10.resets_done, die11.resets_done};
  endtask

  task automatic wait_dies_reset(int unsigned counts[4], int channel_mask = 3);
    while (!((!channel_mask[0] || (die00.resets_done > counts[0] && die01.resets_done > counts[1])) &&
             (!channel_mask[1] || (die10.resets_done > counts[2] && die11.resets_done > counts[3])))) #(500.0);
  endtask

  task automatic power_on();
    int unsigned counts[4];
    logic [7:0] status;
    logic [31:0] value;
    snapshot_resets(counts);

    // A two-state simulation starts every flop at 0, so the reset
    // synchronizers already read as in reset and the flops behind them,
    // whose clocks are gated in reset, never see their asynchronous reset.
    // The clocks and two SCK pulses (spi_cs_n high) first take every domain
    // out of that state, so that rst_n falling is an edge in each of them.
    fork
      repeat (4) @(posedge core_clk);
      repeat (4) @(posedge nand_clk);
      spi.pulses(2);
    join
    rst_n = 1'b0;

    // ten NAND cycles in reset
    #100.0;
    arm_dies();
    #100.0;
    rst_n = 1'b1;
    spi.pulses(2);
    spi.read(REG_ID, value);
    if (value !== CHIP_ID) flag($sformatf("spi: first frame after rst_n reads ID %08h", value));
    note("waiting for the channel engines to reset their dies");
    wait_dies_reset(counts);
    emu.wait_ready(0, status);
    if (status !== 8'he0) flag($sformatf("LUN 0 status %02h after power-on", status));
    emu.wait_ready(1, status);
    if (status !== 8'he0) flag($sformatf("LUN 1 status %02h after power-on", status));
    note("ready");
  endtask

  function automatic void arm_dies();
    die00.armed = 1'b1;
    die01.armed = 1'b1;
    die10.armed = 1'b1;
    die11.armed = 1'b1;
  endfunction

  task automatic core_reset();
    spi.write(REG_RESET, 32'h1);
    spi.write(REG_RESET, 32'h0);
    ref_model.read_fails_expected = 0;
    ref_model.program_fails_expected = 0;
    ref_model.buffer_waits_expected = 0;
  endtask

  // Busy time of a LUN seen on tgt_rb_n while the other LUN is idle
  task automatic check_busy_time(int busy_cycles, string what);
    real confirm_at;
    real started;
    confirm_at = emu.confirm_at;
    started = $realtime;

    // already busy: the new busy time runs from the confirm
    if (rb_fall_at < confirm_at && rb_rise_at < rb_fall_at) begin
      while (rb_rise_at < confirm_at && $realtime - started < (busy_cycles + 200) * period_ns) #(period_ns);
      if (rb_rise_at - confirm_at < busy_cycles * period_ns - 0.01 || rb_rise_at - confirm_at > (busy_cycles + TGT_BUSY_START + TGT_BUSY_SPREAD) * period_ns + 0.01)
        flag($sformatf("%s: ready %0.1f core cycles after the confirm, expected %0d to %0d", what, (rb_rise_at - confirm_at) / period_ns, busy_cycles, busy_cycles + TGT_BUSY_START + TGT_BUSY_SPREAD));
      return;
    end

    while (!(rb_fall_at > confirm_at && rb_rise_at > rb_fall_at) && $realtime - started < (busy_cycles + 200) * period_ns) #(period_ns);
    if (!(rb_fall_at > confirm_at && rb_rise_at > rb_fall_at)) begin
      flag($sformatf("%s: tgt_rb_n did not pulse low after the confirm", what));
      return;
    end
    if (rb_fall_at - confirm_at > TGT_BUSY_START * period_ns + 0.01)
      flag($sformatf("%s: busy %0.3f ns after the confirm, allowed %0d core cycles", what, rb_fall_at - confirm_at, TGT_BUSY_START));
    if (rb_rise_at - rb_fall_at < busy_cycles * period_ns - 0.01 || rb_rise_at - rb_fall_at > (busy_cycles + TGT_BUSY_SPREAD) * period_ns + 0.01)
      flag($sformatf("%s: busy for %0.1f core cycles, expected %0d to %0d", what, (rb_rise_at - rb_fall_at) / period_ns, busy_cycles, busy_cycles + TGT_BUSY_SPREAD));
  endtask

  // LUN operations checked against the reference model. A timer value of
  // -1 leaves the register alone; a lock keeps the value in place until
  // the confirm has started the busy time.
  task automatic program_group(int lun, int plane_mask, int block, int page, int version, output logic [7:0] status, input int t_prog = -1, input bit wait_done = 1'b1);
    int planes[$];
    logic [7:0] middle;
    for (int p = 0; p < 4; p++) if (plane_mask[p]) planes.push_back(p);
    foreach (planes[i]) begin
      bit last;
      int unsigned seed;
      last = (i == planes.size() - 1);
      seed = page_seed(lun, planes[i], block, page, version);
      if (last && t_prog >= 0) begin
        lock_timers();
        spi.write(REG_T_PROG, t_prog);
      end
      emu.acquire();
      emu.program_page(lun, planes[i], block, page, seed, (i == 0) ? 8'h80 : 8'h81, last ? 8'h10 : 8'h11);
      emu.deselect();
      emu.release_port();
      if (last && t_prog >= 0) unlock_timers();
      ref_model.program_begin(lun, planes[i], block, page);
      ref_model.program_data(lun, planes[i], block, page, 0, seed, PAGE_BYTES);
      if (!last) begin
        emu.wait_ready(lun, middle);
        if (middle !== 8'he0) flag($sformatf("LUN %0d status %02h between program members", lun, middle));
      end
    end
    foreach (planes[i]) ref_model.program_commit(lun, planes[i], block, page);
    status = 8'h00;
    if (wait_done) emu.wait_ready(lun, status);
  endtask

  task automatic erase_group(int lun, int plane_mask, int block, output logic [7:0] status, input int t_bers = -1, input bit wait_done = 1'b1);
    int planes[$];
    logic [7:0] middle;
    for (int p = 0; p < 4; p++) if (plane_mask[p]) planes.push_back(p);
    foreach (planes[i]) begin
      bit last;
      last = (i == planes.size() - 1);
      if (last && t_bers >= 0) begin
        lock_timers();
        spi.write(REG_T_BERS, t_bers);
      end
      emu.acquire();
      emu.erase_setup(lun, planes[i], block, last ? 8'hd0 : 8'hd1);
      emu.deselect();
      emu.release_port();
      if (last && t_bers >= 0) unlock_timers();
      if (!last) begin
        emu.wait_ready(lun, middle);
        if (middle !== 8'he0) flag($sformatf("LUN %0d status %02h between erase members", lun, middle));
      end
    end
    foreach (planes[i]) ref_model.erase_block(lun, planes[i], block);
    status = 8'h00;
    if (wait_done) emu.wait_ready(lun, status);
  endtask

  // Members of a read; the last one confirms with 30h
  task automatic read_group(int lun, int plane_mask, int block, int page, int column, output logic [7:0] status, input int t_read = -1);
    int planes[$];
    logic [7:0] middle;
    for (int p = 0; p < 4; p++) if (plane_mask[p]) planes.push_back(p);
    foreach (planes[i]) begin
      bit last;
      last = (i == planes.size() - 1);
      if (last && t_read >= 0) begin
        lock_timers();
        spi.write(REG_T_READ, t_read);
      end
      emu.acquire();
      emu.read_setup(lun, planes[i], block, page, column, last ? 8'h30 : 8'h32);
      emu.deselect();
      emu.release_port();
      if (last && t_read >= 0) unlock_timers();
      if (!last) begin
        emu.wait_ready(lun, middle);
        if (middle !== 8'he0) flag($sformatf("LUN %0d status %02h between read members", lun, middle));
      end
    end
    emu.wait_ready(lun, status);
  endtask

  // Data output of one plane through 06h-E0h
  task automatic read_plane(int lun, int plane, int block, int page, int column, int count, bit failed);
    logic [7:0] values[$];
    emu.acquire();
    emu.change_read_column_enhanced(lun, plane, block, page, column);
    emu.read_bytes(count, values);
    emu.deselect();
    emu.release_port();
    ref_model.check_read(lun, plane, block, page, column, values, failed, TGT_FILL);
  endtask

  // Single-plane read with its data output; want_fail -1 takes either outcome
  task automatic read_page(int lun, int plane, int block, int page, int column, int count, int want_fail, input int t_read = -1, output logic [7:0] status, input int spare_count = 0, input real first_poll_ns = 0.0);
    logic [7:0] values[$];
    real confirmed_at;
    if (t_read >= 0) begin
      lock_timers();
      spi.write(REG_T_READ, t_read);
    end
    emu.acquire();
    emu.read_setup(lun, plane, block, page, column, 8'h30);
    confirmed_at = emu.confirm_at;
    emu.deselect();
    emu.release_port();
    if (t_read >= 0) unlock_timers();
    emu.wait_ready(lun, status, 1'b1, 3.0e6, first_poll_ns);
    note($sformatf("read of LUN %0d plane %0d block %0d page %0d ready with %02h, %0.1f us after its confirm", lun, plane, block, page, status, ($realtime - confirmed_at) / 1000.0));
    if (want_fail >= 0) ref_model.check_status(lun, status, want_fail[0], "read");
    if (status[STATUS_FAIL]) ref_model.read_fails_expected++;
    emu.resume_data();
    emu.read_bytes(count, values);
    ref_model.check_read(lun, plane, block, page, column, values, status[STATUS_FAIL], TGT_FILL);
    if (spare_count > 0) read_more(lun, plane, block, page, MAIN_BYTES, spare_count, status[STATUS_FAIL]);
    emu.deselect();
    emu.release_port();
  endtask

  // Whole-byte checks of ID and parameter page
  function automatic void expect_bytes(ref logic [7:0] values[$], input logic [7:0] want[], input string what);
    if (values.size() < want.size()) begin
      flag($sformatf("%s: %0d bytes read, expected %0d", what, values.size(), want.size()));
      return;
    end
    foreach (want[i]) begin
      if (values[i] !== want[i]) begin
        flag($sformatf("%s: byte %0d is %02h, expected %02h", what, i, values[i], want[i]));
        return;
      end
    end
  endfunction

  function automatic void put_field(ref logic [7:0] page[], input int first, input int count, input longint value);
    for (int i = 0; i < count; i++) page[first + i] = 8'(value >> (8 * i));
  endfunction

  function automatic void put_text(ref logic [7:0] page[], input int first, input int count, input string text);
    for (int i = 0; i < count; i++) page[first + i] = (i < text.len()) ? text[i] : 8'h20;
  endfunction

  function automatic logic [15:0] onfi_crc(ref logic [7:0] page[], input int count);
    logic [15:0] crc;
    crc = 16'h4f4e;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {page[i], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h8005) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic void parameter_page(ref logic [7:0] page[]);
    page = new[256];
    foreach (page[i]) page[i] = 8'h00;
    put_text(page, 0, 4, "ONFI");
    put_field(page, 4, 2, 16'h0006);
    put_field(page, 6, 2, 16'h004a);
    put_field(page, 8, 2, 16'h0048);
    page[14] = 8'd3;
    put_text(page, 32, 12, "FSA");
    put_text(page, 44, 20, "DABOLA-FSA");
    put_field(page, 80, 4, 4096);
    put_field(page, 84, 2, 256);
    put_field(page, 92, 4, 128);
    put_field(page, 96, 4, 8192);
    page[100] = 8'd2;
    page[101] = 8'h23;
    page[102] = 8'd1;
    page[110] = 8'd1;
    page[113] = 8'd2;
    page[114] = 8'h02;
    put_field(page, 129, 2, 16'h0001);
    put_field(page, 133, 2, 600);
    put_field(page, 135, 2, 3000);
    put_field(page, 137, 2, 25);
    put_field(page, 139, 2, 100);
    put_field(page, 254, 2, 16'h2c89);
  endfunction

  // Data output helpers on a held port
  task automatic read_more(int lun, int plane, int block, int page, int column, int count, bit failed);
    logic [7:0] values[$];
    emu.change_read_column(column);
    emu.read_bytes(count, values);
    ref_model.check_read(lun, plane, block, page, column, values, failed, TGT_FILL);
  endtask

  // One column change and its first bytes, checked against the reference
  // model. The bench also checks that the turnaround it drove is exact.
  localparam int TURNAROUND_BYTES = 8;

  task automatic turnaround_read(int lun, int plane, int block, int page, int column, bit enhanced, int cycles, string what);
    logic [7:0] first[$];
    logic [7:0] values[$];
    real gap_ns;
    if (enhanced) emu.change_read_column_enhanced(lun, plane, block, page, column, cycles);
    else emu.change_read_column(column, cycles);
    emu.read_bytes(1, first);
    gap_ns = emu.re_fall_at - emu.we_rise_at;
    emu.read_bytes(TURNAROUND_BYTES - 1, values);
    values.push_front(first[0]);
    if (gap_ns < cycles * period_ns - 0.001 || gap_ns > cycles * period_ns + 0.001)
      flag($sformatf("bench: %s drove %0.3f ns from E0h to RE#, wanted %0d core cycles", what, gap_ns, cycles));
    ref_model.check_read(lun, plane, block, page, column, values, 1'b0, TGT_FILL, $sformatf("%s at a %0d-cycle turnaround", what, cycles));
  endtask

  // Column changes across LUNs, across planes and within a plane, at one
  // E0h to RE# turnaround, from LUN 0 back to LUN 0. The emulator's jitter
  // is switched off so that every gap is exactly that many core cycles, and
  // the strobes start a quarter period after a clock edge to stay clear of it.
  task automatic column_change_turnaround(int cycles);
    int jitter;
    jitter = emu.jitter_ps;
    emu.jitter_ps = 0;
    emu.acquire();
    @(posedge core_clk);
    #(period_ns / 4.0);
    turnaround_read(1, 2, 2, 1, 0, 1'b1, cycles, "06h-E0h from LUN 0 to LUN 1");
    turnaround_read(0, 0, 2, 0, 16, 1'b1, cycles, "06h-E0h from LUN 1 to LUN 0");
    turnaround_read(0, 1, 2, 0, 24, 1'b1, cycles, "06h-E0h from plane 0 to plane 1");
    turnaround_read(0, 0, 2, 0, 32, 1'b1, cycles, "06h-E0h from plane 1 to plane 0");
    turnaround_read(0, 0, 2, 0, 48, 1'b0, cycles, "05h-E0h on LUN 0");
    turnaround_read(1, 2, 2, 1, 64, 1'b1, cycles, "06h-E0h from LUN 0 to LUN 1");
    turnaround_read(1, 2, 2, 1, 88, 1'b0, cycles, "05h-E0h on LUN 1");
    turnaround_read(0, 0, 2, 0, 96, 1'b1, cycles, "06h-E0h from LUN 1 to LUN 0");
    emu.deselect();
    emu.release_port();
    emu.jitter_ps = jitter;
  endtask

  task automatic read_id(logic [7:0] address, int count, ref logic [7:0] values[$]);
    emu.acquire();
    emu.command(8'h90);
    emu.address(address);
    emu.turnaround(TGT_WHR_STATUS);
    emu.read_bytes(count, values);
    emu.deselect();
    emu.release_port();
  endtask

  task automatic expect_lun_status(int lun, logic [7:0] want, string what);
    logic [7:0] status;
    emu.acquire();
    emu.status_enhanced(lun, status);
    emu.deselect();
    emu.release_port();
    if (status !== want) flag($sformatf("%s: LUN %0d status %02h, expected %02h", what, lun, status, want));
  endtask

  // Basic commands
  task automatic run_basic();
    logic [7:0] values[$];
    logic [7:0] more_values[$];
    logic [7:0] want[];
    logic [7:0] table_bytes[];
    logic [7:0] status;
    int unsigned seeds[2];

    read_id(8'h00, 6, values);
    want = '{8'h00, 8'h46, 8'h53, 8'h41, 8'h01, 8'h00};
    expect_bytes(values, want, "READ ID 00h");
    read_id(8'h20, 5, values);
    want = '{8'h4f, 8'h4e, 8'h46, 8'h49, 8'h00};
    expect_bytes(values, want, "READ ID 20h");

    // parameter page, read past its end to see it repeat. BFh is no command
    // of the target, so the byte after it is the next one of the page.
    parameter_page(table_bytes);
    if (onfi_crc(table_bytes, 254) !== 16'h2c89) flag("bench: parameter page table does not give CRC 2C89h");
    emu.acquire();
    emu.command(8'hec);
    emu.address(8'h00);
    emu.turnaround(TGT_WHR_STATUS);
    emu.read_bytes(130, values);
    emu.command(8'hbf);
    emu.turnaround(TGT_WHR_STATUS);
    emu.read_bytes(130, more_values);
    emu.deselect();
    emu.release_port();
    values = {values, more_values};
    want = new[260];
    foreach (want[i]) want[i] = table_bytes[i % 256];
    expect_bytes(values, want, "parameter page");

    emu.acquire();
    emu.status_plain(status);
    emu.deselect();
    emu.release_port();
    if (status !== 8'he0) flag($sformatf("basic: 70h gives %02h at idle", status));
    expect_lun_status(0, 8'he0, "basic");
    expect_lun_status(1, 8'he0, "basic");

    // busy times on LUN 1 alone: a two-plane erase, then FFh
    spi.write(REG_T_BERS, 300);
    emu.acquire();
    emu.erase_setup(1, 0, 12, 8'hd1);
    emu.deselect();
    emu.release_port();
    check_busy_time(TGT_SHORT_BUSY, "busy after D1h");
    expect_lun_status(1, 8'he0, "basic after D1h");
    emu.acquire();
    emu.erase_setup(1, 1, 12, 8'hd0);
    emu.deselect();
    emu.release_port();
    check_busy_time(300, "busy after D0h");
    expect_lun_status(1, 8'he0, "basic after D0h");
    ref_model.erase_block(1, 0, 12);
    ref_model.erase_block(1, 1, 12);

    emu.acquire();
    emu.confirm(8'hff);
    emu.deselect();
    emu.release_port();
    check_busy_time(TGT_RESET_BUSY, "busy after FFh");
    expect_lun_status(0, 8'he0, "basic after FFh");
    expect_lun_status(1, 8'he0, "basic after FFh");

    fork
      begin
        // program, whole page back from the die, change read column
        program_group(0, 4'b0001, 2, 0, 0, status, 300);
        ref_model.check_status(0, status, 1'b0, "program");
        read_page(0, 0, 2, 0, 0, 2 * SECTOR_BYTES, 0, cycles_of(1.15e6), status);
        emu.acquire();
        emu.status_enhanced(0, status);
        emu.resume_data();
        read_more(0, 0, 2, 0, 4096, 256, 1'b0);
        read_more(0, 0, 2, 0, 4350, 4, 1'b0);
        emu.deselect();
        emu.release_port();
        read_plane(0, 1, 2, 0, 0, 16, 1'b1);
        read_plane(0, 0, 2, 0, 1000, 16, 1'b0);
        erase_group(0, 4'b1000, 12, status, 300);
        ref_model.check_status(0, status, 1'b0, "erase");
      end
      begin
        int unsigned seed;

        // change write column
        seed = page_seed(1, 2, 2, 1, 0);
        emu.acquire();
        emu.program_setup(8'h80, 1, 2, 2, 1, 0);
        emu.data_pattern(seed, 0, 100);
        emu.change_write_column(4000);
        emu.data_pattern(seed, 4000, 352);
        emu.confirm(8'h10);
        emu.deselect();
        emu.release_port();
        ref_model.program_begin(1, 2, 2, 1);
        ref_model.program_data(1, 2, 2, 1, 0, seed, 100);
        ref_model.program_data(1, 2, 2, 1, 4000, seed, 352);
        ref_model.program_commit(1, 2, 2, 1);
        emu.wait_ready(1, status);
        ref_model.check_status(1, status, 1'b0, "program with 85h");
        read_page(1, 2, 2, 1, 0, 100, 0, cycles_of(1.0e6), status);

        // plane 0 holds no read buffer, then back to the page of plane 2
        read_plane(1, 0, 2, 1, 0, 8, 1'b1);
        read_plane(1, 2, 2, 1, 4000, 352, 1'b0);
      end
    join

    // change read column at the minimum turnaround and one cycle more. LUN 0
    // reads a two-plane pair on die 0, whose plane 1 page is erased, while
    // LUN 1 keeps its plane 2 page.
    read_group(0, 4'b0011, 2, 0, 0, status, cycles_of(650e3));
    ref_model.check_status(0, status, 1'b0, "two-plane read");
    column_change_turnaround(TGT_WHR_DATA);
    column_change_turnaround(TGT_WHR_DATA + 1);

    // The erase confirm of LUN 0 clears the front end's read cache; page data
    // of LUN 1 right after it must still be there after the 16-cycle turnaround
    emu.acquire();
    emu.erase_setup(0, 0, 13, 8'hd0);
    emu.change_read_column_enhanced(1, 2, 2, 1, 40);
    emu.read_bytes(16, values);
    emu.deselect();
    emu.release_port();
    ref_model.erase_block(0, 0, 13);
    ref_model.check_read(1, 2, 2, 1, 40, values, 1'b0, TGT_FILL);

    expect_operations(1, 0, DIE_ERASE, 2'b11, -1, 1, "two-plane erase");
    expect_operations(0, 1, DIE_ERASE, 2'b10, -1, 1, "single-plane erase");
    expect_operations(0, 0, DIE_PROGRAM, 2'b01, 0, 1, "single-plane program");
    expect_operations(0, 0, DIE_READ, 2'b11, 0, 1, "two-plane read");
  endtask

  // Sustained mixed workload of the specification
  localparam int WORKLOAD_T_READ = 195_500;
  localparam int WORKLOAD_BLOCK = 200;

  real workload_open_at = 0.0;
  real workload_close_at = 0.0;
  int  lun1_programs = 0;

  task automatic open_busy_window();
    die00.open_window();
    die01.open_window();
    die10.open_window();
    die11.open_window();
    workload_open_at = $realtime;
  endtask

  task automatic close_busy_window();
    die00.close_window();
    die01.close_window();
    die10.close_window();
    die11.close_window();
    workload_close_at = $realtime;
  endtask

  task automatic workload_lun(int lun);
    logic [7:0] status;
    for (int loop = 0; loop < 2; loop++) begin
      int plane;
      plane = loop % 4;
      program_group(lun, 4'b1111, WORKLOAD_BLOCK, loop, 0, status, -1, 1'b0);
      if (lun == 1) begin
        lun1_programs++;
        if (lun1_programs == 1) open_busy_window();
        if (lun1_programs == 2) close_busy_window();
      end
      emu.wait_ready(lun, status);
      ref_model.check_status(lun, status, 1'b0, "workload program");

      // the window closes on LUN 1's second program, which needs no read
      if (lun == 1 && loop == 1) break;
      read_page(lun, plane, WORKLOAD_BLOCK, loop, (loop % 8) * SECTOR_BYTES, SECTOR_BYTES, 0, -1, status, 0, WORKLOAD_T_READ * period_ns);
    end
    erase_group(lun, 4'b1111, WORKLOAD_BLOCK + 1, status, -1, 1'b1);
    ref_model.check_status(lun, status, 1'b0, "workload erase");
  endtask

  task automatic run_workload();
    real least;
    real period_ns_measured;
    set_timers(WORKLOAD_T_READ, TGT_SHORT_BUSY, TGT_SHORT_BUSY);
    emu.poll_ns = 2000.0;
    fork
      workload_lun(0);
      begin
        #1.18e6;
        workload_lun(1);
      end
    join

    // the erases must reach every die as two-plane erases
    for (int index = 0; index < 4; index++) begin
      real started;
      started = $realtime;
      while (die_operations(index >> 1, index & 1, DIE_ERASE, 2'b11, -1) == 0 && $realtime - started < 2.0e6) #(2000.0);
      expect_operations(index >> 1, index & 1, DIE_ERASE, 2'b11, -1, 1, "workload erase");
    end

    least = 100.0;
    period_ns_measured = workload_close_at - workload_open_at;
    for (int index = 0; index < 4; index++) begin
      for (int plane = 0; plane < 2; plane++) begin
        real share;
        case (index)
          0: share = die00.busy_ns(plane);
          1: share = die01.busy_ns(plane);
          2: share = die10.busy_ns(plane);
          default: share = die11.busy_ns(plane);
        endcase
        share = 100.0 * share / period_ns_measured;
        $display("workload: ch%0d die%0d plane %0d busy %0.1f%%", index >> 1, index & 1, plane, share);
        if (share < least) least = share;
      end
    end
    $display("workload: window %0.1f us from %0.1f us", period_ns_measured / 1000.0, workload_open_at / 1000.0);
    $display("FIGURE workload_start_ns %0.0f", workload_open_at);
    $display("FIGURE workload_end_ns %0.0f", workload_close_at);
    $display("FIGURE dieplane_busy_pct %0.1f", least);
  endtask

  // Power test
  task automatic run_virus();
    logic [7:0] status[2];
    logic [7:0] erase_status;
    logic [31:0] value;
    logic [31:0] issues;
    logic [31:0] cycles;
    real started;

    // Both dies of both channels get an erase that waits behind a program,
    // so each channel issues in every loopback cycle
    set_timers(cycles_of(400e3), TGT_SHORT_BUSY, TGT_SHORT_BUSY);
    fork
      program_group(0, 4'b0111, 50, 0, 0, status[0], -1, 1'b1);
      program_group(1, 4'b0111, 50, 0, 0, status[1], -1, 1'b1);
    join
    for (int lun = 0; lun < 2; lun++) begin
      erase_group(lun, 4'b0001, 51, erase_status);
      erase_group(lun, 4'b0100, 51, erase_status);
    end
    if (!((die00.loading || die01.loading) && (die10.loading || die11.loading))) flag("virus: both channels must stream when BIST starts");

    spi.write(REG_CONTROL, 32'h1);
    spi.write(REG_BIST_MASK, 32'h3ff);
    spi.write(REG_BIST_CONTROL, 32'h1);
    started = $realtime;
    $display("FIGURE virus_start_ns %0.0f", started);
    do begin
      #(5000.0);
      spi.read(REG_BIST_STATUS, value);
    end while (!value[1] && $realtime - started < 300e3);
    $display("FIGURE virus_end_ns %0.0f", $realtime);
    if (!value[1]) flag("virus: BIST did not finish");
    if (value[26:16] != 0) flag($sformatf("virus: BIST failed on macros %03h", value[26:16]));
    if (!((die00.loading || die01.loading) && (die10.loading || die11.loading))) flag("virus: both channels must still stream when BIST ends");

    spi.write(REG_CONTROL, 32'h0);
    spi.read(REG_ISSUE_COUNT, issues);
    spi.read(REG_LOOPBACK_CYCLES, cycles);
    $display("virus: %0d issues in %0d loopback cycles", issues, cycles);
    if (cycles < 5120) flag($sformatf("virus: loopback lasted only %0d cycles", cycles));
    if (issues + 4 < 2 * cycles) flag($sformatf("virus: %0d issues in %0d cycles, expected two a cycle", issues, cycles));

    // the core reset drops every operation; the pages are not valid
    core_reset();
    for (int lun = 0; lun < 2; lun++)
      for (int plane = 0; plane < 3; plane++) ref_model.program_lost(lun, plane, 50, 0);
    emu.wait_ready(0, status[0]);
    emu.wait_ready(1, status[1]);
    if (status[0] !== 8'he0 || status[1] !== 8'he0) flag("virus: LUNs not ready and passing after the core reset");
    spi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after the core reset");
  endtask

  // Channel pins while its NAND domain is held in reset
  task automatic set_lenient(int channel, bit value);
    if (channel == 0) begin
      die00.lenient = value;
      die01.lenient = value;
    end else begin
      die10.lenient = value;
      die11.lenient = value;
    end
  endtask

  task automatic check_channel_in_reset(int channel);
    #(200.0);
    if (channel == 0) begin
      if (ch0_ce_n !== 2'b11 || ch0_we_n !== 1'b1 || ch0_re_n !== 1'b1 || ch0_wp_n !== 1'b0 || ch0_dq !== 8'hff)
        flag($sformatf("ch0 in reset: CE# %b WE# %b RE# %b WP# %b DQ %02h", ch0_ce_n, ch0_we_n, ch0_re_n, ch0_wp_n, ch0_dq));
    end else begin
      if (ch1_ce_n !== 2'b11 || ch1_we_n !== 1'b1 || ch1_re_n !== 1'b1 || ch1_wp_n !== 1'b0 || ch1_dq !== 8'hff)
        flag($sformatf("ch1 in reset: CE# %b WE# %b RE# %b WP# %b DQ %02h", ch1_ce_n, ch1_we_n, ch1_re_n, ch1_wp_n, ch1_dq));
    end
  endtask

  // BIST
  task automatic wait_bist_done(output logic [31:0] value, input real timeout_ns = 200e3);
    real started;
    started = $realtime;
    do begin
      #(2000.0);
      spi.read(REG_BIST_STATUS, value);
    end while (!value[1] && $realtime - started < timeout_ns);
    if (!value[1]) flag("BIST did not finish");
  endtask

  task automatic expect_bist_refused(logic [31:0] mask, string what);
    logic [31:0] value;
    logic [7:0] status;
    spi.write(REG_BIST_MASK, mask);
    spi.write(REG_BIST_CONTROL, 32'h1);
    spi.read(REG_BIST_STATUS, value);
    if (value !== 32'h4) begin
      flag($sformatf("BIST_STATUS %08h after a start on %s, expected a refused start", value, what));
      if (value[0]) begin
        wait_bist_done(value);
        core_reset();
        emu.wait_ready(0, status);
        emu.wait_ready(1, status);
      end
    end
  endtask

  task automatic run_bist();
    logic [31:0] value;
    logic [7:0] status;
    logic [7:0] values[$];
    real started;

    spi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS at reset");

    // LUN 1 meanwhile programs plane 3, whose die fails the program right
    // after its data, and then reads that plane until a reset of channel 1
    // cuts the read. Both buffers must be back in the pool for the accepted
    // start further down.
    inject_fail(1, 3, 43, 2000.0);
    fork
      begin
        // a start during a read is refused
        lock_timers();
        spi.write(REG_T_READ, cycles_of(400e3));
        emu.acquire();
        emu.read_setup(0, 0, 40, 0, 0, 8'h30);
        emu.deselect();
        emu.release_port();
        unlock_timers();
        spi.write(REG_BIST_CONTROL, 32'h1);
        spi_expect(REG_BIST_STATUS, 32'h4, "BIST_STATUS after a start during traffic");
        emu.wait_ready(0, status, 1'b1);
        ref_model.check_status(0, status, 1'b0, "read during a refused BIST start");
        emu.resume_data();
        emu.read_bytes(64, values);
        emu.deselect();
        emu.release_port();
        ref_model.check_read(0, 0, 40, 0, 0, values, 1'b0, TGT_FILL);
      end
      begin
        logic [7:0] status1;
        int unsigned counts[4];
        program_group(1, 4'b1000, 43, 0, 0, status1, TGT_SHORT_BUSY);
        ref_model.check_status(1, status1, 1'b0, "program ahead of its real FAIL");
        ref_model.program_lost(1, 3, 43, 0);
        ref_model.program_fails_expected++;
        while (die_operations(1, 1, DIE_PROGRAM, 2'b10, 0, 43) == 0 || die11.busy) #(2000.0);
        fork
          read_page(1, 3, 43, 1, 0, 16, 1, cycles_of(60e3), status1);
          begin
            while (die_operations(1, 1, DIE_READ, 2'b10, 1, 43) == 0) #(1000.0);
            #(5000.0);
            snapshot_resets(counts);
            set_lenient(1, 1'b1);
            spi.write(REG_RESET, 32'h4);
            check_channel_in_reset(1);
            spi.write(REG_RESET, 32'h0);
            wait_dies_reset(counts, 2);
            set_lenient(1, 1'b0);
          end
        join
      end
    join

    // the read buffer still holds its page
    spi.write(REG_BIST_CONTROL, 32'h1);
    spi.read(REG_BIST_STATUS, value);
    if (value !== 32'h4) begin
      flag($sformatf("BIST_STATUS %08h with a read buffer holding data, expected a refused start", value));

      // a wrongly accepted run is let finish so the rest of the run can go on
      if (value[0]) begin
        wait_bist_done(value);
        core_reset();
        emu.wait_ready(0, status);
        emu.wait_ready(1, status);
      end
    end

    // Five program members with data, three on LUN 0 and two on LUN 1, hold
    // five buffers, so each spare bank serves a buffer that is neither free
    // nor reserved without data
    for (int member = 0; member < 5; member++) begin
      int lun;
      int plane;
      lun = (member < 3) ? 0 : 1;
      plane = (member < 3) ? member : member - 3;
      emu.acquire();
      emu.program_setup((plane == 0) ? 8'h80 : 8'h81, lun, plane, 42, 0, 0);
      emu.data_pattern(page_seed(lun, plane, 42, 0, 0), 0, 16);
      emu.confirm(8'h11);
      emu.deselect();
      emu.release_port();
      emu.wait_ready(lun, status);
    end
    expect_bist_refused(32'h100, "spare bank 0 with open program members");
    expect_bist_refused(32'h200, "spare bank 1 with open program members");
    spi.write(REG_BIST_MASK, 32'h7ff);

    // FFh drops the open members and discards the read; then every macro runs
    emu.acquire();
    emu.confirm(8'hff);
    emu.deselect();
    emu.release_port();
    emu.wait_ready(0, status);
    emu.wait_ready(1, status);
    spi.write(REG_BIST_CONTROL, 32'h1);
    started = $realtime;
    spi.read(REG_BIST_STATUS, value);
    if (value[2:0] !== 3'b001) flag($sformatf("BIST_STATUS %08h after an accepted start", value));
    expect_lun_status(0, 8'h80, "during BIST");
    expect_lun_status(1, 8'h80, "during BIST");
    spi.write(REG_BIST_CONTROL, 32'h1);
    spi.read(REG_BIST_STATUS, value);
    if (value[2:0] !== 3'b101) flag($sformatf("BIST_STATUS %08h after a start during a run", value));
    #(started + 4600.0 * period_ns - $realtime);
    spi.read(REG_BIST_STATUS, value);
    if (value[1]) flag($sformatf("BIST done after %0.0f cycles, a run takes 5120", ($realtime - started) / period_ns));
    wait_bist_done(value);
    if ($realtime - started > (5128 + 400) * period_ns) flag($sformatf("BIST took %0.0f cycles", ($realtime - started) / period_ns));
    if (value[26:16] !== 11'h0) flag($sformatf("BIST failed on macros %03h", value[26:16]));
    expect_lun_status(0, 8'h80, "after BIST, before the core reset");
    note("core reset after a finished run");
    core_reset();
    spi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after the core reset");
    emu.wait_ready(0, status);
    emu.wait_ready(1, status);

    // a core reset stops a run
    spi.write(REG_BIST_MASK, 32'h0ff);
    spi.write(REG_BIST_CONTROL, 32'h1);
    spi.read(REG_BIST_STATUS, value);
    if (value[0] !== 1'b1) flag($sformatf("BIST_STATUS %08h after a start on the page banks", value));
    #(10000.0);
    note("core reset during a run");
    core_reset();
    spi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset during a run");
    spi_expect(REG_BIST_MASK, 32'h7ff, "BIST_MASK after a core reset");
    emu.wait_ready(0, status);
    emu.wait_ready(1, status);

    // a subset of macros
    note("subset run");
    spi.write(REG_BIST_MASK, 32'h501);
    spi.write(REG_BIST_CONTROL, 32'h1);
    wait_bist_done(value);
    if (value[26:16] !== 11'h0) flag($sformatf("BIST failed on macros %03h", value[26:16]));
    core_reset();
    emu.wait_ready(0, status);
    emu.wait_ready(1, status);

    // the page buffers carry data after BIST
    program_group(1, 4'b0001, 41, 0, 0, status, 300);
    ref_model.check_status(1, status, 1'b0, "program after BIST");
  endtask

  // Domain resets
  task automatic run_resets();
    logic [7:0] status;
    logic [7:0] status1;
    logic [7:0] values[$];
    int unsigned counts[4];
    int unsigned channel_counts[2][4];

    set_timers(cycles_of(400e3), 300, 300);

    // core reset while die 0 of channel 0 is in tPROG
    program_group(0, 4'b0001, 30, 0, 0, status, 300);
    while (!(die00.busy && die00.history.size() > 0)) #(500.0);
    #(20000.0);
    snapshot_resets(counts);
    spi.write(REG_RESET, 32'h1);
    if (tgt_rb_n !== 1'b0) flag("tgt_rb_n must be low while the core is in reset");
    spi_expect(REG_RESET, 32'h101, "RESET with the core held");
    spi_expect(REG_T_PROG, 32'h0, "a core register while the core is in reset");
    spi.write(REG_T_PROG, 5000);
    spi.write(REG_RESET, 32'h0);
    ref_model.program_lost(0, 0, 30, 0);
    ref_model.read_fails_expected = 0;
    ref_model.program_fails_expected = 0;
    ref_model.buffer_waits_expected = 0;

    // the first access, as soon as the write can have taken effect
    #(2.0 * period_ns);
    emu.acquire();
    emu.status_enhanced(0, status);
    emu.deselect();
    emu.release_port();
    if (status !== 8'he0 && status !== 8'h80) flag($sformatf("first access after the core reset reads %02h", status));
    wait_dies_reset(counts, 3);
    emu.wait_ready(0, status);
    emu.wait_ready(1, status1);
    if (status !== 8'he0 || status1 !== 8'he0) flag("LUNs not ready and passing after the core reset");
    spi_expect(REG_T_PROG, T_PROG_RESET, "T_PROG after a write during the core reset");

    // the die that the engine's FFh aborted takes a program at once
    program_group(0, 4'b0001, 31, 0, 0, status, 300);
    ref_model.check_status(0, status, 1'b0, "program after the core reset");
    check_fail_counters();

    fork
      begin
        // NAND reset of channel 1 while it reads a page out
        lock_timers();
        spi.write(REG_T_READ, cycles_of(400e3));
        emu.acquire();
        emu.read_setup(1, 0, 32, 0, 0, 8'h30);
        emu.deselect();
        emu.release_port();
        unlock_timers();
        while (die10.output_bytes < 1000) #(500.0);
        snapshot_resets(channel_counts[1]);
        set_lenient(1, 1'b1);
        spi.write(REG_RESET, 32'h4);
        check_channel_in_reset(1);
        #(2000.0);
        spi.write(REG_RESET, 32'h0);
        ref_model.read_fails_expected++;
        emu.wait_ready(1, status1, 1'b1);
        ref_model.check_status(1, status1, 1'b1, "read cut by the channel 1 reset");
        emu.resume_data();
        emu.read_bytes(16, values);
        emu.deselect();
        emu.release_port();
        ref_model.check_read(1, 0, 32, 0, 0, values, 1'b1, TGT_FILL);
        while (die10.resets_done <= channel_counts[1][2] || die11.resets_done <= channel_counts[1][3]) #(500.0);
        set_lenient(1, 1'b0);
        note("channel 1 reset done, reading again");
        read_page(1, 0, 32, 0, 0, 64, 0, cycles_of(330e3), status1, 64);
        note("channel 1 read done");
      end
      begin
        // NAND reset of channel 0 while die 1 loads a page and die 0 is in tPROG
        program_group(0, 4'b0100, 33, 0, 0, status, 300);
        while (!die01.loading) #(500.0);
        #(30000.0);
        audit_page(0, 0, 31, 0);
        snapshot_resets(channel_counts[0]);
        set_lenient(0, 1'b1);
        spi.write(REG_RESET, 32'h2);
        check_channel_in_reset(0);
        spi_expect(REG_RESET, 32'h2, "RESET with channel 0 held");
        ref_model.program_lost(0, 2, 33, 0);
        ref_model.program_fails_expected++;
        if (die00.busy) begin
          ref_model.program_lost(0, 0, 31, 0);
          ref_model.program_fails_expected++;
        end
        #(2000.0);
        spi.write(REG_RESET, 32'h0);
        while (die00.resets_done <= channel_counts[0][0] || die01.resets_done <= channel_counts[0][1]) #(500.0);
        set_lenient(0, 1'b0);
        note("channel 0 reset done");
        program_group(0, 4'b1000, 33, 0, 0, status, 300);
        ref_model.check_status(0, status, 1'b1, "first program after the channel 0 reset (latched FAIL)");
        program_group(0, 4'b0010, 33, 0, 0, status, 300);
        ref_model.check_status(0, status, 1'b0, "second program after the channel 0 reset");
        note("channel 0 programs done");
      end
    join
    note("channel resets done");
    check_fail_counters();

    // rst_n while channel 1 reads and channel 0 is in tPROG, then the first SPI
    // frame right after the two pulses
    lock_timers();
    spi.write(REG_T_READ, cycles_of(400e3));
    emu.acquire();
    emu.read_setup(1, 2, 36, 0, 0, 8'h30);
    emu.deselect();
    emu.release_port();
    unlock_timers();
    while (die11.output_bytes < 1000) #(500.0);
    snapshot_resets(counts);
    lose_programs_in_flight(0);
    lose_programs_in_flight(1);
    set_lenient(0, 1'b1);
    set_lenient(1, 1'b1);
    rst_n = 1'b0;
    #(100.0);
    if (tgt_rb_n !== 1'b0 || spi_miso !== 1'b0) flag("tgt_rb_n and spi_miso must be low during rst_n");
    check_channel_in_reset(0);
    check_channel_in_reset(1);
    rst_n = 1'b1;
    ref_model.read_fails_expected = 0;
    ref_model.program_fails_expected = 0;
    ref_model.buffer_waits_expected = 0;
    spi.pulses(2);
    spi_expect(REG_ID, CHIP_ID, "first frame after rst_n");
    spi_expect(REG_T_READ, T_READ_RESET, "T_READ after rst_n");
    wait_dies_reset(counts, 3);
    set_lenient(0, 1'b0);
    set_lenient(1, 1'b0);
    emu.wait_ready(0, status);
    emu.wait_ready(1, status1);
    if (status !== 8'he0 || status1 !== 8'he0) flag("LUNs not ready and passing after rst_n");
  endtask

  // SPI registers
  task automatic run_spi();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] patterns[5];
    logic [6:0]  timers[3];
    int          timer_resets[3];
    logic [6:0]  read_only[7];
    logic [31:0] read_only_values[7];
    logic [6:0]  unlisted[9];
    int unsigned counts[4];
    logic [7:0]  status;
    logic [7:0]  status1;

    spi_expect(REG_ID, CHIP_ID, "ID");
    spi_expect(REG_RESET, 32'h0, "RESET");
    spi_expect(REG_CONTROL, 32'h0, "CONTROL");
    spi_expect(REG_T_READ, T_READ_RESET, "T_READ");
    spi_expect(REG_T_PROG, T_PROG_RESET, "T_PROG");
    spi_expect(REG_T_BERS, T_BERS_RESET, "T_BERS");
    spi_expect(REG_BIST_MASK, 32'h7ff, "BIST_MASK");
    spi_expect(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL");
    spi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS");
    spi_expect(REG_READ_FAIL_COUNT, 32'h0, "READ_FAIL_COUNT");
    spi_expect(REG_PROGRAM_FAIL_COUNT, 32'h0, "PROGRAM_FAIL_COUNT");
    spi_expect(REG_BUFFER_WAIT_COUNT, 32'h0, "BUFFER_WAIT_COUNT");
    spi_expect(REG_ISSUE_COUNT, 32'h0, "ISSUE_COUNT");
    spi_expect(REG_LOOPBACK_CYCLES, 32'h0, "LOOPBACK_CYCLES");

    // timers, each write frame returning the value before it
    timers = '{REG_T_READ, REG_T_PROG, REG_T_BERS};
    timer_resets = '{T_READ_RESET, T_PROG_RESET, T_BERS_RESET};
    foreach (timers[t]) begin
      patterns = '{32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'h0000_0010, 32'hffff_ffff, timer_resets[t]};
      previous = timer_resets[t];
      foreach (patterns[i]) begin
        spi.transfer(1'b0, timers[t], patterns[i], value);
        if (value !== previous) flag($sformatf("spi: write frame to %02h returned %08h, expected %08h", timers[t], value, previous));
        previous = patterns[i];
      end
      spi_expect(timers[t], timer_resets[t], "timer after its pattern writes");
    end

    spi.transfer(1'b0, REG_CONTROL, 32'h1, value);
    spi.read(REG_CONTROL, value);
    if (value[0] !== 1'b1) flag("CONTROL.ISSUE_LOOPBACK does not read back 1");
    spi.transfer(1'b0, REG_CONTROL, 32'h0, value);
    if (value[0] !== 1'b1) flag("CONTROL write frame does not return the old ISSUE_LOOPBACK");
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after clearing");

    patterns = '{32'h155, 32'h2aa, 32'h001, 32'h400, 32'h7ff};
    previous = 32'h7ff;
    foreach (patterns[i]) begin
      spi.transfer(1'b0, REG_BIST_MASK, patterns[i], value);
      if (value[10:0] !== previous[10:0]) flag($sformatf("spi: BIST_MASK write frame returned %08h, expected %03h", value, previous[10:0]));
      previous = patterns[i];
    end
    spi.read(REG_BIST_MASK, value);
    if (value[10:0] !== 11'h7ff) flag($sformatf("BIST_MASK reads %08h", value));

    // read-only registers keep their values
    read_only = '{REG_ID, REG_BIST_STATUS, REG_READ_FAIL_COUNT, REG_PROGRAM_FAIL_COUNT, REG_BUFFER_WAIT_COUNT, REG_ISSUE_COUNT, REG_LOOPBACK_CYCLES};
    foreach (read_only[i]) begin
      spi.read(read_only[i], read_only_values[i]);
      spi.write(read_only[i], 32'hffff_ffff);
      spi_expect(read_only[i], read_only_values[i], $sformatf("read-only register %02h after a write", read_only[i]));
    end

    // unlisted addresses read 0 and keep nothing
    unlisted = '{7'h03, 7'h07, 7'h0b, 7'h0c, 7'h0f, 7'h15, 7'h20, 7'h40, 7'h7f};
    foreach (unlisted[i]) begin
      spi.transfer(1'b0, unlisted[i], 32'hffff_ffff, value);
      if (value !== 32'h0) flag($sformatf("spi: unlisted address %02h returned %08h", unlisted[i], value));
      spi_expect(unlisted[i], 32'h0, "unlisted address after a write");
    end

    // short frames write nothing, pulses past the 48th are ignored
    spi.partial(REG_T_PROG, 32'h1234, 47);
    spi_expect(REG_T_PROG, T_PROG_RESET, "T_PROG after a 47-pulse frame");
    spi.partial(REG_T_PROG, 32'h1234, 20);
    spi_expect(REG_T_PROG, T_PROG_RESET, "T_PROG after a 20-pulse frame");
    spi.transfer(1'b0, REG_T_PROG, 32'h4321, value, 5);
    spi_expect(REG_T_PROG, 32'h4321, "T_PROG after a 53-pulse frame");
    spi.write(REG_T_PROG, T_PROG_RESET);
    if (spi_miso !== 1'b0) flag("spi_miso must be 0 while spi_cs_n is high");

    // core domain held in reset
    spi.write(REG_RESET, 32'h1);
    spi_expect(REG_RESET, 32'h101, "RESET with the core held");
    spi_expect(REG_T_READ, 32'h0, "T_READ while the core is in reset");
    spi.transfer(1'b0, REG_T_READ, 32'h777, value);
    if (value !== 32'h0) flag($sformatf("spi: write frame during core reset returned %08h", value));
    if (tgt_rb_n !== 1'b0) flag("tgt_rb_n must be low while the core is in reset");
    spi.write(REG_RESET, 32'h0);
    spi_expect(REG_RESET, 32'h0, "RESET after the core leaves reset");
    spi_expect(REG_T_READ, T_READ_RESET, "T_READ after a write during core reset");
    emu.wait_ready(0, status);
    emu.wait_ready(1, status);

    // each NAND domain held in reset
    for (int channel = 0; channel < 2; channel++) begin
      snapshot_resets(counts);
      spi.write(REG_RESET, 32'h2 << channel);
      spi_expect(REG_RESET, 32'h2 << channel, "RESET with a channel held");
      check_channel_in_reset(channel);
      spi.write(REG_RESET, 32'h0);
      wait_dies_reset(counts, 1 << channel);
      if ((channel == 0 ? ch0_wp_n : ch1_wp_n) !== 1'b1) flag($sformatf("ch%0d WP# stays low after its reset", channel));
    end
  endtask

  // Multi-plane pairing
  task automatic read_member(int lun, int plane, int block, int page, logic [7:0] code, int t_read = -1);
    logic [7:0] status;
    if (t_read >= 0) begin
      lock_timers();
      spi.write(REG_T_READ, t_read);
    end
    emu.acquire();
    emu.read_setup(lun, plane, block, page, 0, code);
    emu.deselect();
    emu.release_port();
    if (t_read >= 0) unlock_timers();
    if (code == 8'h32) begin
      emu.wait_ready(lun, status);
      if (status !== 8'he0) flag($sformatf("LUN %0d status %02h between read members", lun, status));
    end
  endtask

  task automatic run_multiplane();
    logic [7:0] status;
    logic [7:0] status1;
    bit group_dropped;

    set_timers(cycles_of(400e3), TGT_SHORT_BUSY, TGT_SHORT_BUSY);

    // two read members on die 0 with different pages, plane 0 sent twice;
    // they hold two buffers, which leaves LUN 0 the five its program needs
    read_member(1, 0, 60, 5, 8'h32);
    read_member(1, 0, 60, 5, 8'h32);
    read_member(1, 1, 60, 6, 8'h30, cycles_of(650e3));
    fork
      begin
        program_group(0, 4'b1111, 60, 5, 0, status);
        ref_model.check_status(0, status, 1'b0, "four-plane program");

        // an erase member abandons an open program group of two members.
        // Channel 0 still holds the program's four buffers and LUN 1 its two
        // read buffers, so the first member's reservation is the eighth
        // buffer. The second member's data leaves none to reserve, and it
        // waits until channel 0 has sent a page.
        for (int member = 0; member < 2; member++) begin
          int plane;
          plane = 3 - member;
          emu.acquire();
          emu.program_setup((member == 0) ? 8'h80 : 8'h81, 0, plane, 62, 0, 0);
          emu.data_pattern(page_seed(0, plane, 62, 0, 0), 0, 16);
          emu.confirm(8'h11);
          emu.deselect();
          emu.release_port();
          if (member == 1) ref_model.buffer_waits_expected++;
          emu.wait_ready(0, status);
          if (status !== 8'he0) flag($sformatf("LUN 0 status %02h after abandoned program member %0d", status, member + 1));
          check_counter(REG_BUFFER_WAIT_COUNT, ref_model.buffer_waits_expected, $sformatf("abandoned program member %0d, %0d buffers needed of 8: BUFFER_WAIT_COUNT", member + 1, member + 8));
        end
        erase_group(0, 4'b0001, 64, status);
        ref_model.check_status(0, status, 1'b0, "erase after an abandoned program group");
        group_dropped = 1'b1;
      end
      begin
        emu.wait_ready(1, status1);
        ref_model.check_status(1, status1, 1'b0, "two read members with different pages");
        read_plane(1, 0, 60, 5, 0, 32, 1'b0);
        read_plane(1, 1, 60, 6, MAIN_BYTES, 32, 1'b0);

        // LUN 1's next read would free one of its read buffers, so it waits
        // until LUN 0's waiting member has been served by channel 0 alone
        while (!group_dropped) #(1000.0);

        // a two-plane read across the dies
        read_member(1, 1, 60, 7, 8'h32);
        read_member(1, 2, 60, 7, 8'h30, cycles_of(600e3));
        emu.wait_ready(1, status1);
        ref_model.check_status(1, status1, 1'b0, "two-plane read across dies");
        read_plane(1, 1, 60, 7, 0, 32, 1'b0);
        read_plane(1, 2, 60, 7, 0, 32, 1'b0);

        // a three-plane erase: a pair on die 0 and one member on die 1
        erase_group(1, 4'b1011, 61, status1);
        ref_model.check_status(1, status1, 1'b0, "three-plane erase");
      end
    join

    wait_pages_landed(2.0e6);
    for (int index = 0; index < 500 && die_operations(1, 1, DIE_ERASE, 2'b10, -1, 61) == 0; index++) #(1000.0);
    expect_operations(0, 0, DIE_PROGRAM, 2'b11, 5, 1, "four-plane program");
    expect_operations(0, 1, DIE_PROGRAM, 2'b11, 5, 1, "four-plane program");
    expect_operations(0, 0, DIE_PROGRAM, 2'b01, 5, 0, "four-plane program");
    expect_operations(0, 1, DIE_PROGRAM, 2'b01, 5, 0, "four-plane program");
    expect_operations(0, 1, DIE_PROGRAM, 2'b10, 0, 0, "abandoned program member", 62);
    expect_operations(0, 1, DIE_PROGRAM, 2'b01, 0, 0, "abandoned program member", 62);
    expect_operations(0, 1, DIE_PROGRAM, 2'b11, 0, 0, "abandoned program members", 62);
    expect_operations(1, 0, DIE_READ, 2'b01, 5, 1, "read members with different pages");
    expect_operations(1, 0, DIE_READ, 2'b10, 6, 1, "read members with different pages");
    expect_operations(1, 0, DIE_READ, 2'b11, -1, 0, "read members with different pages");
    expect_operations(1, 0, DIE_READ, 2'b10, 7, 1, "two-plane read across dies");
    expect_operations(1, 1, DIE_READ, 2'b01, 7, 1, "two-plane read across dies");
    expect_operations(1, 0, DIE_ERASE, 2'b11, -1, 1, "three-plane erase", 61);
    expect_operations(1, 1, DIE_ERASE, 2'b10, -1, 1, "three-plane erase", 61);
  endtask

  // Core clock period. The new period starts at the next rising edge, and the
  // emulator's strobe times follow it, so the caller holds the target port.
  task automatic set_core_period(real ns);
    @(negedge core_clk);
    period_ns = ns;
    emu.cycle_ns = ns;
  endtask

  // Write FIFO word of a page column: 64-bit words in the main area, 32-bit
  // words in the spare area, -1 inside a word
  function automatic int write_word(int column);
    if (column < MAIN_BYTES) return (column % 8 == 0) ? column / 8 : -1;
    return ((column - MAIN_BYTES) % 4 == 0) ? MAIN_BYTES / 8 + (column - MAIN_BYTES) / 4 : -1;
  endfunction

  // Channel 0 program data at a slow core clock. The mover then takes six
  // core cycles a word (600 ns) against the 320 ns that the NAND side takes to
  // send one, so the write FIFO runs empty before every word and WE# pauses.
  // A page is 576 words, a multiple of the eight pointer values, so word w
  // of a page waits at pointer w mod 8. The stretch holds the target port,
  // the SPI bus and the timers, so that no strobe, frame or timer value
  // spans a change of period.
  localparam real SLOW_CORE_NS = 100.0;
  localparam real SLOW_STRETCH_NS = 40e3;

  task automatic slow_core_stretch();
    real nominal_ns;
    real started;
    int  first;
    int  words;
    bit [7:0] pointers;

    while (!(die00.loading && die00.in_column >= SECTOR_BYTES)) #(500.0);
    lock_timers();
    spi.hold();
    emu.acquire();
    nominal_ns = period_ns;
    first = die00.paused_columns.size();
    set_core_period(SLOW_CORE_NS);
    started = $realtime;
    pointers = '0;
    words = 0;
    while (pointers != 8'hff && die00.loading && $realtime - started < SLOW_STRETCH_NS) begin
      #(1000.0);
      for (int i = first; i < die00.paused_columns.size(); i++) begin
        int word;
        word = write_word(die00.paused_columns[i]);
        if (word >= 0) pointers[word % 8] = 1'b1;
      end
    end
    for (int i = first; i < die00.paused_columns.size(); i++) if (write_word(die00.paused_columns[i]) >= 0) words++;
    set_core_period(nominal_ns);
    emu.release_port();
    spi.release_bus();
    unlock_timers();
    $display("busydie: %0.1f us at a %0.0f ns core clock, ch0 paused before %0d words, write FIFO empty at pointers %08b",
             ($realtime - started) / 1000.0, SLOW_CORE_NS, words, pointers);
    if (pointers != 8'hff) flag($sformatf("busydie: channel 0 write FIFO ran empty only at pointers %08b at a %0.0f ns core clock", pointers, SLOW_CORE_NS));
  endtask

  // Single-plane operations on both planes of one die. Channel 0 sends part
  // of its program at a slow core clock.
  task automatic run_busydie();
    logic [7:0] status;
    logic [7:0] status1;

    set_timers(cycles_of(400e3), TGT_SHORT_BUSY, TGT_SHORT_BUSY);
    fork
      begin
        program_group(0, 4'b0001, 70, 0, 0, status);
        read_page(0, 1, 71, 0, 0, 64, 0, cycles_of(1.1e6), status);
      end
      begin
        read_page(1, 2, 74, 0, 0, 64, 0, cycles_of(330e3), status1);
        program_group(1, 4'b1000, 75, 0, 0, status1);
      end
      slow_core_stretch();
    join
    expect_operations(0, 0, DIE_PROGRAM, 2'b11, -1, 0, "busydie");
    expect_operations(0, 0, DIE_PROGRAM, 2'b01, 0, 1, "busydie");
    expect_operations(0, 0, DIE_READ, 2'b10, 0, 1, "busydie");
    expect_operations(1, 1, DIE_READ, 2'b01, 0, 1, "busydie");
    expect_operations(1, 1, DIE_PROGRAM, 2'b10, 0, 1, "busydie");
  endtask

  // Page buffer exhaustion and the reservation rule
  task automatic buffers_exhaustion();
    logic [7:0] status;
    logic [7:0] status1;
    real ready_at;
    int unsigned counts[4];
    int unsigned output_before[2];

    set_timers(cycles_of(400e3), TGT_SHORT_BUSY, TGT_SHORT_BUSY);

    // Channel 0 writes the seventh buffer too. Six open program members first
    // leave data in six buffers, the seventh among them, and a core reset
    // drops them. Then LUN 1 holds an open read group of four members and
    // LUN 0 a program member, so LUN 0's next read gets the seventh buffer,
    // and its erased page must read back as FFh over the old data.
    for (int member = 0; member < 6; member++) begin
      int lun;
      int plane;
      lun = (member < 4) ? 1 : 0;
      plane = (member < 4) ? member : member - 4;
      emu.acquire();
      emu.program_setup((plane == 0) ? 8'h80 : 8'h81, lun, plane, 98, 0, 0);
      emu.data_pattern(page_seed(lun, plane, 98, 0, 0), 0, 64);
      emu.confirm(8'h11);
      emu.deselect();
      emu.release_port();
      emu.wait_ready(lun, status);
    end
    snapshot_resets(counts);
    core_reset();
    wait_dies_reset(counts, 3);
    emu.wait_ready(0, status);
    emu.wait_ready(1, status1);

    for (int plane = 0; plane < 4; plane++) read_member(1, plane, 95, 0, 8'h32);
    emu.acquire();
    emu.program_setup(8'h80, 0, 0, 97, 1, 0);
    emu.data_pattern(page_seed(0, 0, 97, 1, 0), 0, 16);
    emu.confirm(8'h11);
    emu.deselect();
    emu.release_port();
    emu.wait_ready(0, status);
    read_page(0, 0, 97, 0, 0, 64, 0, cycles_of(330e3), status, 0, 300e3);
    emu.acquire();
    emu.confirm(8'hff);
    emu.deselect();
    emu.release_port();
    emu.wait_ready(0, status);
    emu.wait_ready(1, status1);

    // LUN 1 holds three members of a read group and LUN 0 the four of a read,
    // so LUN 0 has no reservation after its last member and LUN 1's fourth
    // member finds the pool dry and waits. The first page of LUN 0's read
    // then counts as LUN 0's reservation, so LUN 0 ends its busy time (with
    // FAIL, the other pages being late) without waiting, although LUN 1
    // waits.
    for (int plane = 0; plane < 3; plane++) read_member(1, plane, 95, 0, 8'h32);
    for (int plane = 0; plane < 3; plane++) read_member(0, plane, 96, 0, 8'h32);
    read_member(0, 3, 96, 0, 8'h30, cycles_of(330e3));
    emu.acquire();
    emu.read_setup(1, 3, 95, 0, 0, 8'h32);
    emu.deselect();
    emu.release_port();
    ref_model.buffer_waits_expected++;
    emu.wait_ready(0, status, 1'b0, 3.0e6, 300e3);
    ref_model.check_status(0, status, 1'b1, "four-plane read with one page in");
    ref_model.read_fails_expected++;
    expect_lun_status(1, 8'h80, "LUN 1 waiting for a buffer");
    check_fail_counters();

    // a core reset drops LUN 1's open group and the rest of LUN 0's read
    snapshot_resets(counts);
    core_reset();
    wait_dies_reset(counts, 3);
    emu.wait_ready(0, status);
    emu.wait_ready(1, status1);
    output_before = '{die00.output_bytes, die10.output_bytes};

    // LUN 1's four-plane read fails while channel 1 still fills its buffers
    read_group(1, 4'b1111, 91, 0, 0, status1, cycles_of(100e3));
    ref_model.check_status(1, status1, 1'b1, "four-plane read cut short by T_READ");
    ref_model.read_fails_expected++;

    // LUN 0's three-plane read then finds no buffer to reserve after its last
    // member, and waits until a channel has written the last word of a read
    // buffer
    read_member(0, 0, 91, 0, 8'h32);
    read_member(0, 1, 91, 0, 8'h32);
    read_member(0, 2, 91, 0, 8'h30, cycles_of(100e3));
    emu.wait_ready(0, status);
    ready_at = $realtime;
    ref_model.check_status(0, status, 1'b1, "three-plane read with the pool dry");
    ref_model.read_fails_expected++;
    if (ready_at < emu.confirm_at + 100e3 + 100.0 * period_ns) flag("buffers: LUN 0 did not wait for a buffer");
    if (die00.output_bytes - output_before[0] < PAGE_BYTES && die10.output_bytes - output_before[1] < PAGE_BYTES)
      flag("buffers: LUN 0 reserved a buffer before any channel finished writing a discarded one");
    check_counter(REG_BUFFER_WAIT_COUNT, 1, "BUFFER_WAIT_COUNT");
    ref_model.buffer_waits_expected = 1;
    read_plane(0, 0, 91, 0, 0, 8, 1'b1);
    read_plane(1, 3, 91, 0, 0, 8, 1'b1);

    // programs into buffers that were just given back carry only their own data
    fork
      program_group(0, 4'b0001, 94, 0, 0, status);
      program_group(1, 4'b0001, 92, 0, 0, status1);
    join
    ref_model.check_status(0, status, 1'b0, "program after the discarded reads");
    ref_model.check_status(1, status1, 1'b0, "program after the discarded reads");
  endtask

  // Reads whose emulated time ends before the page arrives
  task automatic run_lateread();
    logic [7:0] status;
    logic [7:0] status1;

    set_timers(cycles_of(400e3), TGT_SHORT_BUSY, TGT_SHORT_BUSY);
    fork
      begin
        // a read behind its page's program, in time
        program_group(0, 4'b0001, 100, 0, 0, status);
        read_page(0, 0, 100, 0, 0, 64, 0, cycles_of(1.15e6), status, 64);
      end
      begin
        // the emulated tR ends before the page is in: FAIL, the pattern, also
        // after a change of read column to the spare area
        read_page(1, 0, 101, 0, 0, 64, 1, cycles_of(120e3), status1, 64);

        // the failed read gave up its buffer, so the plane still reads A5h
        // once the page is in
        while (die10.output_bytes < PAGE_BYTES) #(1000.0);
        #(2000.0);
        read_plane(1, 0, 101, 0, 0, 16, 1'b1);
        read_page(1, 0, 101, 0, MAIN_BYTES, 64, 0, cycles_of(650e3), status1);
        read_page(1, 0, 101, 0, MAIN_BYTES, 64, 1, cycles_of(20e3), status1);
      end
    join
  endtask

  // Real program and erase failures
  task automatic run_diefail();
    logic [7:0] status;
    logic [7:0] status1;

    window_refill();

    // failing operations stop early, so the run needs no full tBERS
    inject_fail(1, 0, 112, 300e3);
    inject_fail(1, 2, 110, 100e3);
    inject_fail(0, 2, 113, 300e3);
    inject_fail(0, 2, 111, 100e3);
    set_timers(cycles_of(400e3), TGT_SHORT_BUSY, TGT_SHORT_BUSY);
    fork
      begin
        // failures in time
        erase_group(1, 4'b0001, 112, status1, cycles_of(400e3));
        ref_model.check_status(1, status1, 1'b1, "erase failing in time");
        ref_model.block_lost(1, 0, 112);
        ref_model.program_fails_expected++;
        program_group(1, 4'b0100, 110, 0, 0, status1, cycles_of(400e3));
        ref_model.check_status(1, status1, 1'b1, "program failing in time");
        ref_model.program_lost(1, 2, 110, 0);
        ref_model.program_fails_expected++;
      end
      begin
        // an erase failing late, shown at the end of the next busy time
        erase_group(0, 4'b0100, 113, status, TGT_SHORT_BUSY);
        ref_model.check_status(0, status, 1'b0, "erase failing late, before its real status");
        ref_model.block_lost(0, 2, 113);
        ref_model.program_fails_expected++;
        begin
          real erase_start;
          real erase_end;
          do begin
            #(2000.0);
            die_erase_times(0, 1, 113, erase_start, erase_end);
          end while (erase_end <= 0.0);
        end
        #(20000.0);
        program_group(0, 4'b0010, 115, 0, 0, status, TGT_SHORT_BUSY);
        ref_model.check_status(0, status, 1'b1, "program after a late erase FAIL");

        // a program failing late, then the latch clears
        program_group(0, 4'b0100, 111, 0, 0, status, TGT_SHORT_BUSY);
        ref_model.check_status(0, status, 1'b0, "program failing late, before its real status");
        ref_model.program_lost(0, 2, 111, 0);
        ref_model.program_fails_expected++;
        while (die_operations(0, 1, DIE_PROGRAM, 2'b01, 0, 111) == 0 || die01.busy) #(2000.0);
        #(20000.0);
        program_group(0, 4'b1000, 116, 0, 0, status, TGT_SHORT_BUSY);
        ref_model.check_status(0, status, 1'b1, "program after a late program FAIL");
        program_group(0, 4'b0001, 117, 0, 0, status, TGT_SHORT_BUSY);
        ref_model.check_status(0, status, 1'b0, "program after the latch cleared");
      end
    join
    erase_burst();
  endtask

  // Single-plane erases on both dies of channel 1, queued while each die is
  // held by a first erase of 100 us, fill the scheduler window and leave more
  // than 32 descriptors in the command queue. Every erase must still reach its
  // die, once and on its own block. The blocks fail at once, so the burst
  // drains quickly, and the LUN's status is not checked because its latched
  // FAIL moves with the real side.
  localparam int BURST_ERASES = 62;
  localparam int BURST_BLOCK = 140;

  task automatic erase_burst();
    logic [7:0] status;
    real started;
    bit missing;

    lock_timers();
    spi.write(REG_T_BERS, TGT_SHORT_BUSY);
    for (int i = 0; i < BURST_ERASES; i++) begin
      inject_fail(1, 2 * (i % 2), BURST_BLOCK + i, (i < 2) ? 100e3 : 1000.0);
      emu.acquire();
      emu.erase_setup(1, 2 * (i % 2), BURST_BLOCK + i, 8'hd0);
      emu.deselect();
      emu.release_port();
      emu.wait_ready(1, status);
      ref_model.block_lost(1, 2 * (i % 2), BURST_BLOCK + i);
      ref_model.program_fails_expected++;
    end
    unlock_timers();

    started = $realtime;
    do begin
      #(5000.0);
      missing = die10.busy || die11.busy;
      for (int i = 0; i < BURST_ERASES; i++) if (die_operations(1, i % 2, DIE_ERASE, 2'b01, -1, BURST_BLOCK + i) == 0) missing = 1'b1;
    end while (missing && $realtime - started < 400e3);
    #(5000.0);
    for (int i = 0; i < BURST_ERASES; i++) expect_operations(1, i % 2, DIE_ERASE, 2'b01, -1, 1, "erase burst", BURST_BLOCK + i);
  endtask

  // A full window refilled while an older entry waits. Channel 0's dies are
  // held long, so fifteen erases of LUN 0 stay in the window, and channel 1
  // adds a waiting erase for each of its dies. Die 1 frees first, and the
  // erase that was held back in the queue takes the entry it leaves. When
  // die 0 frees, its two erases are the only ready ones on channel 1 and the
  // older one was in the window first. Each must reach the die once, on its
  // own block, the older first.
  localparam int REFILL_BLOCK = 220;

  task automatic erase_member(int lun, int plane, int block, real fail_ns);
    logic [7:0] status;
    inject_fail(lun, plane, block, fail_ns);
    emu.acquire();
    emu.erase_setup(lun, plane, block, 8'hd0);
    emu.deselect();
    emu.release_port();
    emu.wait_ready(lun, status);
    ref_model.block_lost(lun, plane, block);
    ref_model.program_fails_expected++;
  endtask

  task automatic window_refill();
    logic [7:0] status;
    bit missing;
    int fillers;
    int older_block;
    int newer_block;
    real started;
    real older_start;
    real older_end;
    real newer_start;
    real newer_end;
    real holder_start;
    real holder_end;
    real freed_start;
    real freed_end;

    fillers = SCHEDULER_WINDOW - 2;
    older_block = REFILL_BLOCK + fillers + 6;
    newer_block = REFILL_BLOCK + fillers + 7;
    lock_timers();
    spi.write(REG_T_BERS, TGT_SHORT_BUSY);

    // channel 0 held, its erases fill all but two entries
    erase_member(0, 0, REFILL_BLOCK, 100e3);
    erase_member(0, 2, REFILL_BLOCK + 1, 100e3);
    for (int i = 0; i < fillers; i++) erase_member(0, 2 * (i % 2), REFILL_BLOCK + 2 + i, 1000.0);

    // channel 1: die 0 held longer than die 1, then one erase for die 1 and
    // two for die 0, the last of which waits for a free entry
    erase_member(1, 0, REFILL_BLOCK + fillers + 2, 45e3);
    erase_member(1, 2, REFILL_BLOCK + fillers + 3, 15e3);
    erase_member(1, 2, REFILL_BLOCK + fillers + 4, 1000.0);
    erase_member(1, 0, older_block, 1000.0);
    erase_member(1, 0, newer_block, 1000.0);
    unlock_timers();

    started = $realtime;
    do begin
      #(2000.0);
      missing = die00.busy || die01.busy || die10.busy || die11.busy || die_operations(1, 0, DIE_ERASE, 2'b01, -1, newer_block) == 0;
      for (int i = 0; i < fillers; i++) if (die_operations(0, i % 2, DIE_ERASE, 2'b01, -1, REFILL_BLOCK + 2 + i) == 0) missing = 1'b1;
    end while (missing && $realtime - started < 200e3);
    expect_operations(1, 0, DIE_ERASE, 2'b01, -1, 1, "window refill, older erase", older_block);
    expect_operations(1, 0, DIE_ERASE, 2'b01, -1, 1, "window refill, newer erase", newer_block);
    die_erase_times(1, 0, older_block, older_start, older_end);
    die_erase_times(1, 0, newer_block, newer_start, newer_end);
    if (older_start >= 0.0 && newer_start >= 0.0 && newer_start < older_start) flag("window refill: the newer erase reached die 0 before the older one");
    for (int i = 0; i < fillers; i++) expect_operations(0, i % 2, DIE_ERASE, 2'b01, -1, 1, "window refill, waiting erase", REFILL_BLOCK + 2 + i);

    // the arrangement held: die 1 of channel 1 freed while die 0 and channel 0 were busy
    die_erase_times(1, 1, REFILL_BLOCK + fillers + 4, freed_start, freed_end);
    die_erase_times(1, 0, REFILL_BLOCK + fillers + 2, holder_start, holder_end);
    if (freed_start < 0.0 || holder_end < 0.0 || freed_start > holder_end) flag("window refill: channel 1 die 1 did not free while die 0 was held");
    die_erase_times(0, 0, REFILL_BLOCK, holder_start, holder_end);
    if (older_start < 0.0 || holder_end < 0.0 || older_start > holder_end) flag("window refill: channel 0 freed before the refilled entry issued");

    // The last real FAILs came after their LUN's busy time, so each LUN has
    // one latched. An erase that fails within its own busy time shows it and
    // clears it, which leaves both LUNs clean for the rest of the run.
    for (int lun = 0; lun < 2; lun++) begin
      inject_fail(lun, 0, REFILL_BLOCK + fillers + 8 + lun, 1000.0);
      erase_group(lun, 4'b0001, REFILL_BLOCK + fillers + 8 + lun, status, cycles_of(20e3));
      ref_model.check_status(lun, status, 1'b1, "erase after the window refill");
      ref_model.block_lost(lun, 0, REFILL_BLOCK + fillers + 8 + lun);
      ref_model.program_fails_expected++;
    end
  endtask

  // Requests that meet on one resource
  task automatic run_collisions();
    logic [7:0] status;
    logic [7:0] status1;
    logic [7:0] values[$];

    set_timers(cycles_of(400e3), TGT_SHORT_BUSY, TGT_SHORT_BUSY);

    // FFh during a busy time restarts 64 cycles on both LUNs; queued work runs on
    erase_group(0, 4'b0001, 125, status, cycles_of(300e3), 1'b0);
    emu.acquire();
    emu.confirm(8'hff);
    emu.deselect();
    emu.release_port();
    check_busy_time(TGT_RESET_BUSY, "FFh during a busy time");
    for (int index = 0; index < 200 && die_operations(0, 0, DIE_ERASE, 2'b01, -1, 125) == 0; index++) #(1000.0);
    expect_operations(0, 0, DIE_ERASE, 2'b01, -1, 1, "erase queued before FFh", 125);

    fork
      begin
        // a read of a page whose program is still queued
        program_group(0, 4'b0100, 121, 0, 0, status);
        read_page(0, 2, 121, 0, 0, 64, 1, cycles_of(100e3), status, 64);
        read_page(0, 2, 121, 0, 0, 64, 0, cycles_of(1.3e6), status, 64);
      end
      begin
        // LUN 1 starts once LUN 0's reads hold their busy times, then its
        // page data meet channel 0 on the spare banks
        #(290e3);
        program_group(1, 4'b0011, 120, 0, 0, status1);
        ref_model.check_status(1, status1, 1'b0, "two-plane program");

        // a busy LUN ignores array commands and change read column
        erase_group(1, 4'b1000, 122, status1, cycles_of(300e3), 1'b0);
        emu.acquire();
        emu.read_setup(1, 1, 123, 0, 0, 8'h30);
        emu.program_page(1, 1, 123, 1, page_seed(1, 1, 123, 1, 0), 8'h80, 8'h10);
        emu.erase_setup(1, 0, 120, 8'hd0);
        emu.change_read_column(0);
        emu.read_bytes(4, values);
        emu.deselect();
        emu.release_port();
        ref_model.check_read(1, 1, 123, 0, 0, values, 1'b1, TGT_FILL);
        expect_lun_status(1, 8'h80, "LUN 1 busy after ignored commands");
        read_id(8'h20, 4, values);
        if (values[0] !== 8'h4f) flag("READ ID refused while a LUN is busy");
        emu.wait_ready(1, status1);
        ref_model.check_status(1, status1, 1'b0, "erase with ignored commands behind it");

        // a timer write during a busy time leaves it running
        begin
          real started;
          lock_timers();
          spi.write(REG_T_BERS, cycles_of(100e3));
          emu.acquire();
          emu.erase_setup(1, 2, 124, 8'hd0);
          started = emu.confirm_at;
          emu.deselect();
          emu.release_port();
          spi.write(REG_T_BERS, TGT_SHORT_BUSY);
          unlock_timers();
          ref_model.erase_block(1, 2, 124);
          emu.wait_ready(1, status1);
          if ($realtime - started < 100e3) flag("a timer write shortened a running busy time");
        end
      end
    join


    expect_operations(1, 0, DIE_READ, 2'b10, 0, 0, "read to a busy LUN", 123);
    expect_operations(1, 0, DIE_PROGRAM, 2'b10, 1, 0, "program to a busy LUN", 123);
    expect_operations(1, 0, DIE_ERASE, 2'b01, -1, 0, "erase to a busy LUN", 120);
  endtask

  // Buffer reservation rule. LUN 0 reads k planes and keeps them. Each
  // program member of LUN 1 then leaves LUN 1 needing one buffer more (its
  // data and a new reservation). The member that brings the total to 8 is
  // served within its busy time only if LUN 0 holds no more than its k read
  // buffers, and the next one must wait for the real side. LUN 0's pages
  // still read out afterwards, so it holds exactly k. LUN 1 can need at most
  // 5 buffers with one group, which reaches 8 only for k of 3 and 4, so for
  // smaller k it first programs 5 - k planes, whose buffers stay held while
  // channel 1 sends the first page (174 us), and then leaves a second group
  // open after three members.
  localparam int RESERVATION_BYTES = 16;
  localparam int RESERVATION_LOOK = 100;
  localparam int RESERVATION_T_READ = 150_000;

  // The freed buffer's event crosses from the NAND clock before RDY rises
  localparam int RESERVATION_FREED_CYCLES = 20;

  // Program confirms at the channel 1 pins
  real ch1_confirms[$];

  always @(posedge ch1_we_n) begin
    if (ch1_ce_n != 2'b11 && ch1_cle && !ch1_ale && (ch1_dq === 8'h10 || ch1_dq === 8'h11)) ch1_confirms.push_back($realtime);
  end

  // Emulated tR for a read of a group on channel 0: the die's tR, then
  // 265.4 us of output runs a page, with some 2% to spare
  function automatic int reservation_t_read(int reads);
    return cycles_of(30e3 + reads * 270e3);
  endfunction

  task automatic program_member(int lun, int plane, int block, int page, logic [7:0] confirm_code);
    int unsigned seed;
    seed = page_seed(lun, plane, block, page, 0);
    emu.acquire();
    emu.program_setup(8'h80, lun, plane, block, page, 0);
    emu.data_pattern(seed, 0, RESERVATION_BYTES);
    emu.confirm(confirm_code);
    emu.deselect();
    emu.release_port();
    ref_model.program_begin(lun, plane, block, page);
    ref_model.program_data(lun, plane, block, page, 0, seed, RESERVATION_BYTES);
  endtask

  // Busy time after the last confirm, seen on tgt_rb_n while the other LUN
  // is ready: core cycles from the busy start to RDY, or -1 while RDY is
  // still low look_cycles after the busy start
  task automatic busy_after_confirm(int look_cycles, string what, output real busy_cycles);
    real confirm_at;
    confirm_at = emu.confirm_at;
    busy_cycles = -1.0;
    while (rb_fall_at < confirm_at && $realtime - confirm_at < (TGT_BUSY_START + 2) * period_ns) #(period_ns);
    if (rb_fall_at < confirm_at) begin
      flag($sformatf("%s: tgt_rb_n did not fall after the confirm", what));
      return;
    end
    if (rb_fall_at - confirm_at > TGT_BUSY_START * period_ns + 0.01)
      flag($sformatf("%s: busy %0.1f core cycles after the confirm, allowed %0d", what, (rb_fall_at - confirm_at) / period_ns, TGT_BUSY_START));
    while (rb_rise_at < rb_fall_at && $realtime - rb_fall_at < look_cycles * period_ns) #(period_ns);
    if (rb_rise_at > rb_fall_at) busy_cycles = (rb_rise_at - rb_fall_at) / period_ns;
  endtask

  // One step of LUN 1 after which it needs `need` buffers beside LUN 0's
  // `reads`. Up to 8 in all it must be ready after the short busy time, above
  // 8 it must wait. Gives 1 when LUN 1 waits.
  task automatic reservation_step(int reads, int need, string step, output bit waited);
    real busy_cycles;
    logic [7:0] status;
    logic [31:0] waits;
    string what;
    what = $sformatf("reservation after a %0d-plane read, %s (LUN 1 needs %0d buffers, %0d of 8 with LUN 0's read buffers)", reads, step, need, reads + need);
    busy_after_confirm(RESERVATION_LOOK, what, busy_cycles);
    waited = (busy_cycles < 0.0);
    if (reads + need <= 8) begin
      if (waited) begin
        emu.acquire();
        emu.status_enhanced(1, status);
        emu.deselect();
        emu.release_port();
        spi.read(REG_BUFFER_WAIT_COUNT, waits);
        flag($sformatf("%s: LUN 1 still busy %0d core cycles after its busy start (status %02h, BUFFER_WAIT_COUNT %0d), expected ready after %0d to %0d; LUN 0 holds more than its %0d read buffers",
                       what, RESERVATION_LOOK, status, waits, TGT_SHORT_BUSY, TGT_SHORT_BUSY + TGT_BUSY_SPREAD, reads));
        return;
      end
      if (busy_cycles < TGT_SHORT_BUSY - 0.01 || busy_cycles > TGT_SHORT_BUSY + TGT_BUSY_SPREAD + 0.01)
        flag($sformatf("%s: busy for %0.1f core cycles, expected %0d to %0d", what, busy_cycles, TGT_SHORT_BUSY, TGT_SHORT_BUSY + TGT_BUSY_SPREAD));
      emu.wait_ready(1, status);
      if (status !== 8'he0) flag($sformatf("%s: LUN 1 status %02h, expected E0h", what, status));
      return;
    end
    if (!waited) begin
      flag($sformatf("%s: LUN 1 ready %0.1f core cycles after its busy start, expected a wait for the real side to free a buffer", what, busy_cycles));
      return;
    end
    ref_model.buffer_waits_expected++;
    expect_lun_status(1, 8'h80, what);
    check_counter(REG_BUFFER_WAIT_COUNT, ref_model.buffer_waits_expected, $sformatf("%s: BUFFER_WAIT_COUNT", what));
  endtask

  // LUN 0 reads page 1 of one block a plane on emulated planes 0 up, and
  // every page arrives within the emulated tR
  task automatic reservation_read(int reads, int block, int t_read);
    logic [7:0] status;
    real confirmed_at;
    for (int plane = 0; plane < reads; plane++) begin
      bit last;
      last = (plane == reads - 1);
      read_member(0, plane, block + plane, 1, last ? 8'h30 : 8'h32, last ? t_read : -1);
    end
    confirmed_at = emu.confirm_at;
    emu.wait_ready(0, status, 1'b0, 3.0e6, t_read * period_ns - 10e3);
    if (status !== 8'he0) flag($sformatf("reservation: LUN 0 status %02h after its %0d-plane read, expected E0h with every page in", status, reads));
    note($sformatf("reservation: %0d-plane read ready %0.1f us after its confirm", reads, ($realtime - confirmed_at) / 1000.0));
  endtask

  // Each plane of LUN 0's read still returns its page across the end of the
  // main area
  task automatic reservation_check_reads(int reads, int block);
    for (int plane = 0; plane < reads; plane++) read_plane(0, plane, block + plane, 1, MAIN_BYTES - 8, 24, 1'b0);
  endtask

  // Until both channels have been quiet for 3 us
  task automatic wait_channels_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 3) begin
      #(1000.0);
      if (ch0_ce_n == 2'b11 && ch1_ce_n == 2'b11 && ch0_rb_n == 2'b11 && ch1_rb_n == 2'b11) quiet++;
      else quiet = 0;
    end
  endtask

  // Until every page that LUN 1 has programmed is in its die, so that no
  // program buffer is held any more
  task automatic wait_programs_sent();
    bit missing;
    do begin
      missing = 1'b0;
      foreach (ref_model.pages[page_key]) begin
        int plane;
        plane = ref_model.plane_of(page_key);
        if (ref_model.lun_of(page_key) == 1 && !die_page_written(1, plane >> 1, plane & 1, ref_model.block_of(page_key), ref_model.page_of(page_key))) missing = 1'b1;
      end
      if (missing) #(2000.0);
    end while (missing);
    #(1000.0);
  endtask

  // FFh drops LUN 1's open group and both LUNs' reads
  task automatic reservation_drop();
    logic [7:0] status;
    emu.acquire();
    emu.confirm(8'hff);
    emu.deselect();
    emu.release_port();
    emu.wait_ready(0, status);
    if (status !== 8'he0) flag($sformatf("reservation: LUN 0 status %02h after FFh", status));
    emu.wait_ready(1, status);
    if (status !== 8'he0) flag($sformatf("reservation: LUN 1 status %02h after FFh", status));
  endtask

  // A four-plane read, then a four-plane program on LUN 1 that takes the
  // eight buffers with its third member and waits at its end until channel 1
  // has sent a page
  task automatic reservation_four(int read_block, int program_block);
    logic [7:0] status;
    real first_sent;
    int sent_before;
    bit waited;

    reservation_read(4, read_block, RESERVATION_T_READ);
    wait_channels_quiet();
    sent_before = ch1_confirms.size();
    for (int plane = 0; plane < 4; plane++) begin
      bit last;
      last = (plane == 3);
      program_member(1, plane, program_block + plane, 1, last ? 8'h10 : 8'h11);
      if (last) for (int member = 0; member < 4; member++) ref_model.program_commit(1, member, program_block + member, 1);
      reservation_step(4, plane + 2, $sformatf("program member %0d of 4 (%s)", plane + 1, last ? "10h" : "11h"), waited);
      if (waited && !last) begin
        reservation_drop();
        return;
      end
    end

    if (waited) begin
      while (rb_rise_at < rb_fall_at && $realtime - rb_fall_at < 500e3) #(100.0);
      if (rb_rise_at < rb_fall_at) begin
        flag("reservation after a 4-plane read: LUN 1 not ready 500 us after its last member although channel 1 sends its pages");
      end else if (ch1_confirms.size() == sent_before || ch1_confirms[sent_before] > rb_rise_at) begin
        flag("reservation after a 4-plane read: LUN 1 ready after its last member before channel 1 had sent a page");
      end else begin
        first_sent = ch1_confirms[sent_before];
        $display("reservation: after a 4-plane read LUN 1 ready at 2 to 4 buffers, waited at 5 until %0.1f core cycles after channel 1 sent its first page (%0.1f us after its confirm)",
                 (rb_rise_at - first_sent) / period_ns, (rb_rise_at - emu.confirm_at) / 1000.0);
        if (rb_rise_at - first_sent > RESERVATION_FREED_CYCLES * period_ns)
          flag($sformatf("reservation after a 4-plane read: LUN 1 ready %0.1f core cycles after channel 1 sent its first page, allowed %0d", (rb_rise_at - first_sent) / period_ns, RESERVATION_FREED_CYCLES));
      end
    end
    emu.wait_ready(1, status);
    ref_model.check_status(1, status, 1'b0, "four-plane program beside a four-plane read");
    reservation_check_reads(4, read_block);
  endtask

  // A read of `reads` planes below four, then a first program of 5 - reads
  // planes and three members of a second group, which need 9 - reads
  // buffers. The group is dropped by FFh, or LUN 1's work by a core reset.
  task automatic reservation_small(int reads, int read_block, int program_block, bit reset_after);
    int members;
    int unsigned errors;
    bit waited;
    int unsigned counts[4];
    logic [7:0] status;

    errors = error_count;
    members = 5 - reads;
    reservation_read(reads, read_block, reservation_t_read(reads));
    wait_programs_sent();
    for (int plane = 0; plane < members; plane++) begin
      bit last;
      last = (plane == members - 1);
      program_member(1, plane, program_block + plane, 0, last ? 8'h10 : 8'h11);
      if (last) for (int member = 0; member < members; member++) ref_model.program_commit(1, member, program_block + member, 0);
      reservation_step(reads, plane + 2, $sformatf("first program, member %0d of %0d (%s)", plane + 1, members, last ? "10h" : "11h"), waited);
      if (waited) break;
    end
    if (!waited) begin
      for (int plane = 0; plane < 3; plane++) begin
        program_member(1, plane, program_block + plane, 1, 8'h11);
        reservation_step(reads, members + plane + 2, $sformatf("second program, open member %0d (11h)", plane + 1), waited);
        if (waited) break;
      end
    end
    reservation_check_reads(reads, read_block);
    if (error_count == errors) $display("reservation: after a %0d-plane read LUN 1 ready at 2 to %0d buffers, waited at %0d", reads, 8 - reads, 9 - reads);

    if (!reset_after) begin
      reservation_drop();
      return;
    end

    // the core reset aborts the first program; pages in tPROG are audited first
    lose_programs_in_flight(1);
    snapshot_resets(counts);
    core_reset();
    wait_dies_reset(counts, 3);
    for (int plane = 0; plane < members; plane++) ref_model.program_lost(1, plane, program_block + plane, 0);
    set_timers(T_READ_RESET, TGT_SHORT_BUSY, TGT_SHORT_BUSY);
    emu.wait_ready(0, status);
    emu.wait_ready(1, status);
  endtask

  task automatic buffers_reservation();
    set_timers(RESERVATION_T_READ, TGT_SHORT_BUSY, TGT_SHORT_BUSY);
    reservation_four(1, 10);
    reservation_small(3, 20, 30, 1'b0);
    reservation_small(2, 24, 34, 1'b1);
    reservation_small(1, 28, 38, 1'b1);
  endtask

  // The exhaustion part gets a run's closing checks, and rst_n then gives the
  // reservation part the chip as power-on leaves it, with its own timers and
  // counters at zero. Its blocks are apart from the exhaustion part's. The
  // last programs are audited and written off rather than waited for, since
  // their 600 us of tPROG would lengthen the run by a tenth.
  task automatic run_buffers();
    buffers_exhaustion();
    wait_pages_landed(3.0e6);
    audit_arrays();
    check_fail_counters();
    lose_programs_in_flight(0);
    lose_programs_in_flight(1);
    set_lenient(0, 1'b1);
    set_lenient(1, 1'b1);
    power_on();
    set_lenient(0, 1'b0);
    set_lenient(1, 1'b0);
    ref_model.read_fails_expected = 0;
    ref_model.program_fails_expected = 0;
    ref_model.buffer_waits_expected = 0;
    spi_expect(REG_T_READ, T_READ_RESET, "T_READ after rst_n");
    check_fail_counters();
    buffers_reservation();
  endtask

  // Run dispatch
  task automatic run_test();
    logic [7:0] status;
    power_on();
    case (test_name)
      "basic": run_basic();
      "workload": run_workload();
      "virus": run_virus();
      "bist": run_bist();
      "resets": run_resets();
      "spi": run_spi();
      "multiplane": run_multiplane();
      "busydie": run_busydie();
      "buffers": run_buffers();
      "lateread": run_lateread();
      "diefail": run_diefail();
      "collisions": run_collisions();
      default: flag($sformatf("unknown test %s", test_name));
    endcase
    note("run done, waiting for pages to land");
    wait_pages_landed(3.0e6);
    note("pages landed");
    audit_arrays();
    check_fail_counters();
  endtask

  // Twice each run's length
  function automatic real watchdog_limit(string name);
    case (name)
      "workload": return 11.0e6;
      "spi": return 1.0e6;
      "virus": return 2.0e6;
      "bist": return 2.0e6;
      "buffers": return 11.0e6;
      default: return 4.0e6;
    endcase
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    emu.cycle_ns = period_ns;
    run_test();
    finish_run();
  end

  // Watchdog
  initial begin
    string name;
    name = "basic";
    void'($value$plusargs("test=%s", name));
    #(watchdog_limit(name));
    flag($sformatf("watchdog: %s still running at %0.1f us", name, $realtime / 1000.0));
    finish_run();
  end

  function automatic void finish_run();
    $display("%s: %0d errors, %0d reads and %0d bytes checked, %0d SPI frames, at %0.1f us", test_name, error_count, ref_model.reads_checked, ref_model.bytes_checked, spi.transfers, $realtime / 1000.0);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
