// Unit testbench of the target front end: emulator pins at the minimum
// strobe widths, stand-ins for the queue and the crossbar, channel events
`timescale 1ns / 1ps

module fsa_target_tb;
  import fsa_pkg::*;

  localparam realtime T = 8.696;
  localparam int T_READ = 300;
  localparam int T_PROG = 200;
  localparam int T_BERS = 400;

  // Clock, reset and DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(T / 2) clk = ~clk;

  logic [7:0] dq_drive = 8'h00;
  logic       ce_n = 1'b1;
  logic       cle = 1'b0;
  logic       ale = 1'b0;
  logic       we_n = 1'b1;
  logic       re_n = 1'b1;
  logic       wp_n = 1'b1;
  logic [7:0] dq_out;
  logic       dq_oe;
  logic       rb_n;

  logic                  desc_valid;
  descriptor_t           desc;
  logic                  desc_ready = 1'b1;
  logic [8:0]            queue_free;
  logic                  xbar_req_valid;
  xbar_req_t             xbar_req;
  logic                  xbar_req_ready;
  logic                  xbar_rsp_valid;
  logic [63:0]           xbar_rsp_data;
  logic [1:0]            event_valid = '0;
  channel_event_t [1:0]  events = '0;
  logic                  abort_valid = 1'b0;
  logic                  abort_channel = 1'b0;
  channel_cmd_t          abort_cmd = '0;
  logic [NUM_BUFFERS-1:0] buffer_busy;
  logic                  bist_busy = 1'b0;
  logic                  read_fail_event;
  logic                  buffer_wait_event;
  logic                  program_fail_event;

  fsa_target dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .dq_in(dq_drive),
    .dq_out(dq_out),
    .dq_oe(dq_oe),
    .ce_n(ce_n),
    .cle(cle),
    .ale(ale),
    .we_n(we_n),
    .re_n(re_n),
    .wp_n(wp_n),
    .rb_n(rb_n),
    .t_read(32'(T_READ)),
    .t_prog(32'(T_PROG)),
    .t_bers(32'(T_BERS)),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_ready(desc_ready),
    .queue_free(queue_free),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req(xbar_req),
    .xbar_req_ready(xbar_req_ready),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_data(xbar_rsp_data),
    .event_valid(event_valid),
    .events(events),
    .abort_valid(abort_valid),
    .abort_channel(abort_channel),
    .abort_cmd(abort_cmd),
    .buffer_busy(buffer_busy),
    .bist_busy(bist_busy),
    .read_fail_event(read_fail_event),
    .buffer_wait_event(buffer_wait_event),
    .program_fail_event(program_fail_event)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL at %0t: %s", $time, what);
    end
  endtask

  // Crossbar stand-in: eight buffers, read data four cycles after the grant
  logic [63:0] memory [NUM_BUFFERS][MAIN_WORDS + SPARE_WORDS];
  int          stall_percent = 0;
  logic [3:0]  return_valid = '0;
  logic [3:0][2:0] return_buffer;
  logic [3:0][WORD_BITS-1:0] return_word;
  int          read_requests = 0;
  int          write_requests = 0;

  always @(negedge clk) begin
    xbar_req_ready <= ($urandom_range(99) >= stall_percent);
  end

  always @(posedge clk) begin
    return_valid <= {return_valid[2:0], 1'b0};
    return_buffer <= {return_buffer[2:0], xbar_req.buffer};
    return_word <= {return_word[2:0], xbar_req.word};
    if (xbar_req_valid && xbar_req_ready) begin
      if (xbar_req.write) begin
        write_requests++;
        for (int i = 0; i < 8; i++) begin
          if (xbar_req.wstrb[i]) begin
            memory[xbar_req.buffer][xbar_req.word][8 * i +: 8] <= xbar_req.wdata[8 * i +: 8];
          end
        end
      end else begin
        read_requests++;
        return_valid[0] <= 1'b1;
      end
    end
  end

  assign xbar_rsp_valid = return_valid[3];
  assign xbar_rsp_data = memory[return_buffer[3]][return_word[3]];

  // Command queue stand-in
  descriptor_t queued[$];
  int          queue_held = 0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      queued.push_back(desc);
      queue_held <= queue_held + 1;
    end
  end

  assign queue_free = 9'(256 - queue_held);

  // Four-cycle output rule: the driven byte must not change in the four
  // core cycles before the RE# rising edge that samples it
  realtime last_output_change = 0;
  int      read_cycles = 0;
  logic [8:0] output_seen = '0;

  always @(posedge clk) begin
    #0.001;
    if ({dq_oe, dq_out} != output_seen) begin
      output_seen = {dq_oe, dq_out};
      last_output_change = $realtime;
    end
  end

  always @(posedge re_n) begin
    if (!ce_n && rst_n) begin
      read_cycles++;
      check(dq_oe === 1'b1, "tgt_dq not driven at the RE# rising edge");
      check($realtime - last_output_change >= 4 * T, $sformatf("tgt_dq changed %0.2f ns before the RE# rising edge", $realtime - last_output_change));
    end
  end

  // Emulator pins; every change falls between two core clock edges
  logic writing = 1'b0;

  always @(posedge clk) begin
    if (writing && dq_oe) begin
      check(1'b0, "tgt_dq driven while the emulator drives it");
    end
  end

  task automatic cycles(input int n);
    #(n * T);
  endtask

  task automatic write_byte(input logic command, input logic address, input logic [7:0] value);
    writing = 1'b1;
    cle = command;
    ale = address;
    dq_drive = value;
    we_n = 1'b0;
    cycles(2);
    we_n = 1'b1;
    cycles(2);
    cle = 1'b0;
    ale = 1'b0;
  endtask

  task automatic command(input logic [7:0] value);
    write_byte(1'b1, 1'b0, value);
  endtask

  task automatic address(input logic [7:0] value);
    write_byte(1'b0, 1'b1, value);
  endtask

  task automatic data(input logic [7:0] value);
    write_byte(1'b0, 1'b0, value);
  endtask

  task automatic address_column(input int column);
    address(8'(column));
    address(8'(column >> 8));
  endtask

  task automatic address_row(input logic [23:0] row);
    address(row[7:0]);
    address(row[15:8]);
    address(row[23:16]);
  endtask

  function automatic logic [23:0] row_of(input int lun, input int plane, input int block, input int page);
    return {3'b000, 1'(lun), 11'(block), 2'(plane), 7'(page)};
  endfunction

  task automatic read_byte(output logic [7:0] value);
    writing = 1'b0;
    re_n = 1'b0;
    cycles(8);
    value = dq_out;
    re_n = 1'b1;
    cycles(3);
  endtask

  // Bus turnaround before the emulator drives again
  task automatic turnaround();
    cycles(1);
  endtask

  task automatic read_status(input int lun, output logic [7:0] status);
    command(8'h78);
    address_row(row_of(lun, 0, 0, 0));
    cycles(4);
    read_byte(status);
    turnaround();
  endtask

  task automatic wait_ready(input int lun);
    logic [7:0] status;
    int         tries;
    tries = 0;
    cycles(8);
    do begin
      read_status(lun, status);
      tries++;
    end while (!status[6] && tries < 20000);
    check(status[6], $sformatf("LUN %0d never became ready", lun));
  endtask

  // Program and read data pattern
  function automatic logic [7:0] pattern(input int seed, input int column);
    return 8'((column * 7) ^ (seed * 29) ^ (column >> 8));
  endfunction

  function automatic logic [7:0] stored(input int buffer, input int column);
    if (column < 4096) begin
      return memory[buffer][column / 8][8 * (column % 8) +: 8];
    end
    return memory[buffer][MAIN_WORDS + (column - 4096) / 4][8 * (column % 4) +: 8];
  endfunction

  task automatic store(input int buffer, input int column, input logic [7:0] value);
    if (column < 4096) begin
      memory[buffer][column / 8][8 * (column % 8) +: 8] = value;
    end else begin
      memory[buffer][MAIN_WORDS + (column - 4096) / 4][8 * (column % 4) +: 8] = value;
    end
  endtask

  // Channel events, one cycle each
  task automatic send_event(input int channel, input event_kind_t kind, input int die, input int buffer, input logic fail);
    @(negedge clk);
    event_valid[channel] = 1'b1;
    events[channel].kind = kind;
    events[channel].die = 1'(die);
    events[channel].planes = 2'b01;
    events[channel].buffer = 3'(buffer);
    events[channel].fail = fail;
    @(negedge clk);
    event_valid[channel] = 1'b0;
  endtask

  // Counter strobes
  int read_fails = 0;
  int buffer_waits = 0;
  int program_fails = 0;

  always @(posedge clk) begin
    read_fails += int'(read_fail_event);
    buffer_waits += int'(buffer_wait_event);
    program_fails += int'(program_fail_event);
  end

  // Busy start: R/B# low at the first allowed look, 8 cycles after the
  // confirm's WE# rising edge
  task automatic confirm(input logic [7:0] value);
    command(value);
    cycles(6);
    check(rb_n === 1'b0, $sformatf("R/B# still high 8 cycles after confirm %02h", value));
  endtask

  // Busy time as seen on R/B#
  realtime busy_start = 0;
  realtime busy_length = 0;

  always @(negedge rb_n) busy_start = $realtime;
  always @(posedge rb_n) busy_length = $realtime - busy_start;

  function automatic int busy_cycles();
    return int'(busy_length / T);
  endfunction

  task automatic program_page(input int lun, input int plane, input int block, input int page, input int first, input int count,
                              input int spare_count, input logic [7:0] confirm_value, input int seed);
    command(confirm_value == 8'h10 && plane != 0 ? 8'h81 : 8'h80);
    address_column(first);
    address_row(row_of(lun, plane, block, page));
    for (int c = first; c < first + count; c++) begin
      data(pattern(seed, c));
    end
    if (spare_count > 0) begin
      command(8'h85);
      address_column(4352 - spare_count);
      for (int c = 4352 - spare_count; c < 4352; c++) begin
        data(pattern(seed, c));
      end
    end
    confirm(confirm_value);
  endtask

  task automatic check_program_data(input int buffer, input int first, input int count, input int spare_count, input int seed);
    int mismatches;
    mismatches = 0;
    for (int c = first; c < first + count; c++) begin
      mismatches += int'(stored(buffer, c) !== pattern(seed, c));
    end
    for (int c = 4352 - spare_count; c < 4352; c++) begin
      mismatches += int'(stored(buffer, c) !== pattern(seed, c));
    end
    check(mismatches == 0, $sformatf("buffer %0d holds %0d wrong program bytes", buffer, mismatches));
  endtask

  task automatic expect_descriptor(input op_t op, input int lun, input int plane, input logic paired, input int block,
                                   input int page, input int sector, output int buffer);
    descriptor_t d;
    buffer = -1;
    check(queued.size() > 0, "descriptor missing");
    if (queued.size() > 0) begin
      d = queued.pop_front();
      buffer = d.buffer;
      check(d.op == op && d.channel == 1'(lun) && {d.die, d.plane} == 2'(plane) && d.paired == paired
            && d.block == 11'(block) && d.page == 7'(page) && d.sector == 3'(sector),
            $sformatf("descriptor op %0d lun %0d die %0d plane %0d paired %0d block %0d page %0d sector %0d", d.op, d.channel,
                      d.die, d.plane, d.paired, d.block, d.page, d.sector));
    end
  endtask

  // Tests
  logic [7:0] value;
  logic [7:0] bytes [$];
  int         buffer;
  int         buffers [4];
  int         held_buffers [8];
  int         mismatches;
  int         group;
  logic [15:0] crc;

  initial begin
    fork
      begin
        cycles(2000000);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Reset: R/B# low, tgt_dq released even with CE# and RE# low
    ce_n = 1'b0;
    re_n = 1'b0;
    cycles(10);
    check(rb_n === 1'b0 && dq_oe === 1'b0, "outputs during reset");
    re_n = 1'b1;
    cycles(2);
    #(0.3 * T);
    rst_n = 1'b1;
    cycles(1);
    check(rb_n === 1'b0, "R/B# high before the LUNs reserve");
    cycles(16);
    check(rb_n === 1'b1, "R/B# low 17 cycles after reset");

    // Status
    read_status(0, value);
    check(value == 8'hE0, $sformatf("status after reset %02h", value));
    wp_n = 1'b0;
    cycles(4);
    read_status(1, value);
    check(value == 8'h60, $sformatf("status with WP# low %02h", value));
    wp_n = 1'b1;
    cycles(4);

    // READ ID
    command(8'h90);
    address(8'h00);
    cycles(4);
    bytes.delete();
    for (int i = 0; i < 7; i++) begin
      read_byte(value);
      bytes.push_back(value);
    end
    turnaround();
    check(bytes[0] == 8'h00 && bytes[1] == 8'h46 && bytes[2] == 8'h53 && bytes[3] == 8'h41 && bytes[4] == 8'h01
          && bytes[5] == 8'h00 && bytes[6] == 8'h00, "READ ID 00h");
    command(8'h90);
    address(8'h20);
    cycles(4);
    bytes.delete();
    for (int i = 0; i < 5; i++) begin
      read_byte(value);
      bytes.push_back(value);
    end
    turnaround();
    check(bytes[0] == 8'h4F && bytes[1] == 8'h4E && bytes[2] == 8'h46 && bytes[3] == 8'h49 && bytes[4] == 8'h00, "READ ID 20h");

    // Parameter page, its CRC and the repeat
    command(8'hEC);
    address(8'h00);
    cycles(4);
    bytes.delete();
    for (int i = 0; i < 258; i++) begin
      read_byte(value);
      bytes.push_back(value);
    end
    turnaround();
    crc = 16'h4F4E;
    for (int i = 0; i < 254; i++) begin
      crc ^= {bytes[i], 8'h00};
      for (int k = 0; k < 8; k++) begin
        crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h8005 : {crc[14:0], 1'b0};
      end
    end
    check(bytes[0] == "O" && bytes[1] == "N" && bytes[2] == "F" && bytes[3] == "I", "parameter page signature");
    check(crc == {bytes[255], bytes[254]} && crc == 16'h2C89, $sformatf("parameter page CRC %04h", crc));
    check({bytes[83], bytes[82], bytes[81], bytes[80]} == 32'd4096 && {bytes[99], bytes[98], bytes[97], bytes[96]} == 32'd8192
          && bytes[100] == 8'd2 && bytes[101] == 8'h23 && {bytes[138], bytes[137]} == 16'd25, "parameter page fields");
    check(bytes[256] == bytes[0] && bytes[257] == bytes[1], "parameter page repeat");

    // Single-plane program of a whole page, with crossbar stalls
    stall_percent = 30;
    program_page(0, 0, 3, 5, 0, 4352, 0, 8'h10, 1);
    cycles(2);
    check(queued.size() == 1, "one descriptor for a single-plane program");
    expect_descriptor(OP_PROGRAM, 0, 0, 1'b0, 3, 5, 0, buffer);
    check_program_data(buffer, 0, 4352, 0, 1);
    check(buffer_busy[buffer], "program buffer not busy");
    wait_ready(0);
    check(busy_cycles() >= T_PROG && busy_cycles() <= T_PROG + 4, $sformatf("tPROG busy %0d cycles", busy_cycles()));
    read_status(0, value);
    check(value == 8'hE0, $sformatf("status after program %02h", value));
    send_event(0, EV_PROGRAM_SENT, 0, buffer, 1'b0);
    cycles(2);
    check(!buffer_busy[buffer], "program buffer not freed after its data went out");
    send_event(0, EV_OP_DONE, 0, buffer, 1'b0);
    stall_percent = 0;

    // Four-plane program on LUN 1, each member with a few main and spare bytes
    for (int p = 0; p < 4; p++) begin
      program_page(1, p, 20 + p, 9, 8 * p, 40, 12, p == 3 ? 8'h10 : 8'h11, 10 + p);
      if (p < 3) begin
        check(queued.size() == 0, "descriptor before the final confirm");
        wait_ready(1);
        check(busy_cycles() >= 16 && busy_cycles() <= 20, $sformatf("intermediate busy %0d cycles", busy_cycles()));
      end
    end
    cycles(8);
    check(queued.size() == 4, $sformatf("%0d descriptors for a four-plane program", queued.size()));
    group = queued.size() > 0 ? int'(queued[0].group) : 0;
    for (int p = 0; p < 4; p++) begin
      check(queued.size() > 0 && int'(queued[0].group) == group, "group tag differs inside one command");
      expect_descriptor(OP_PROGRAM, 1, p, 1'b1, 20 + p, 9, 0, buffers[p]);
      check_program_data(buffers[p], 8 * p, 40, 12, 10 + p);
    end
    check(buffers[0] != buffers[1] && buffers[1] != buffers[2] && buffers[2] != buffers[3] && buffers[0] != buffers[3],
          "four-plane program shares a buffer");
    wait_ready(1);
    for (int p = 0; p < 4; p++) begin
      send_event(1, EV_PROGRAM_SENT, p / 2, buffers[p], 1'b0);
    end
    send_event(1, EV_OP_DONE, 0, 0, 1'b0);
    send_event(1, EV_OP_DONE, 1, 0, 1'b0);

    // Two-plane program across the dies: members issue alone
    program_page(1, 1, 30, 2, 0, 8, 0, 8'h11, 20);
    wait_ready(1);
    program_page(1, 2, 31, 2, 0, 8, 0, 8'h10, 21);
    cycles(8);
    expect_descriptor(OP_PROGRAM, 1, 1, 1'b0, 30, 2, 0, buffers[0]);
    expect_descriptor(OP_PROGRAM, 1, 2, 1'b0, 31, 2, 0, buffers[1]);
    check(queued.size() == 0, "extra descriptors");
    wait_ready(1);
    send_event(1, EV_PROGRAM_SENT, 0, buffers[0], 1'b0);
    send_event(1, EV_PROGRAM_SENT, 1, buffers[1], 1'b0);
    send_event(1, EV_OP_DONE, 0, 0, 1'b0);
    send_event(1, EV_OP_DONE, 1, 0, 1'b0);

    // An unknown command inside data input changes nothing; WP# low drops a
    // program; a repeated plane is ignored; a member of another kind drops
    // the open group
    command(8'h80);
    address_column(0);
    address_row(row_of(0, 0, 33, 1));
    for (int c = 0; c < 8; c++) begin
      if (c == 4) begin
        command(8'h23);
      end
      data(pattern(22, c));
    end
    confirm(8'h10);
    cycles(8);
    expect_descriptor(OP_PROGRAM, 0, 0, 1'b0, 33, 1, 0, buffer);
    check_program_data(buffer, 0, 8, 0, 22);
    wait_ready(0);
    send_event(0, EV_PROGRAM_SENT, 0, buffer, 1'b0);
    send_event(0, EV_OP_DONE, 0, 0, 1'b0);
    wp_n = 1'b0;
    cycles(4);
    command(8'h80);
    address_column(0);
    address_row(row_of(0, 0, 34, 1));
    data(8'h00);
    command(8'h10);
    cycles(8);
    check(rb_n === 1'b1 && queued.size() == 0, "program accepted with WP# low");
    wp_n = 1'b1;
    cycles(4);
    program_page(0, 0, 35, 1, 0, 8, 0, 8'h11, 23);
    wait_ready(0);
    command(8'h81);
    address_column(0);
    address_row(row_of(0, 0, 36, 1));
    data(8'h00);
    command(8'h11);
    cycles(8);
    check(rb_n === 1'b1, "repeated plane accepted");
    program_page(0, 1, 37, 1, 0, 8, 0, 8'h11, 24);
    wait_ready(0);
    check($countones(buffer_busy) == 2, "open group does not hold two buffers");
    command(8'h60);
    address_row(row_of(0, 2, 38, 0));
    confirm(8'hD0);
    cycles(8);
    check(queued.size() == 1, "abandoned program members reached the queue");
    expect_descriptor(OP_ERASE, 0, 2, 1'b0, 38, 0, 0, buffer);
    check(buffer_busy == '0, "abandoned program members kept their buffers");
    wait_ready(0);
    send_event(0, EV_OP_DONE, 1, 0, 1'b0);

    // Two-plane read on one die: paired, output plane of the last member,
    // then the other plane through 06h-E0h
    command(8'h00);
    address_column(0);
    address_row(row_of(1, 0, 44, 6));
    confirm(8'h32);
    wait_ready(1);
    command(8'h00);
    address_column(600);
    address_row(row_of(1, 1, 45, 6));
    confirm(8'h30);
    cycles(8);
    expect_descriptor(OP_READ, 1, 0, 1'b1, 44, 6, 0, buffers[0]);
    expect_descriptor(OP_READ, 1, 1, 1'b1, 45, 6, 1, buffers[1]);
    for (int c = 0; c < 4352; c++) begin
      store(buffers[0], c, pattern(70, c));
      store(buffers[1], c, pattern(71, c));
    end
    send_event(1, EV_PAGE_READY, 0, buffers[0], 1'b0);
    send_event(1, EV_PAGE_READY, 0, buffers[1], 1'b0);
    send_event(1, EV_OP_DONE, 0, 0, 1'b0);
    wait_ready(1);
    read_status(1, value);
    check(value == 8'hE0, $sformatf("status after a two-plane read %02h", value));
    command(8'h00);
    cycles(16);
    for (int c = 600; c < 604; c++) begin
      read_byte(value);
      check(value == pattern(71, c), $sformatf("plane 1 column %0d gave %02h", c, value));
    end
    turnaround();
    command(8'h06);
    address_column(4095);
    address_row(row_of(1, 0, 44, 6));
    command(8'hE0);
    cycles(16);
    for (int c = 4095; c < 4099; c++) begin
      read_byte(value);
      check(value == pattern(70, c), $sformatf("plane 0 column %0d gave %02h", c, value));
    end
    turnaround();

    // Two-plane erase on one die, paired
    command(8'h60);
    address_row(row_of(0, 2, 40, 0));
    confirm(8'hD1);
    wait_ready(0);
    command(8'h60);
    address_row(row_of(0, 3, 41, 0));
    confirm(8'hD0);
    cycles(8);
    expect_descriptor(OP_ERASE, 0, 2, 1'b1, 40, 0, 0, buffer);
    expect_descriptor(OP_ERASE, 0, 3, 1'b1, 41, 0, 0, buffer);
    wait_ready(0);
    check(busy_cycles() >= T_BERS && busy_cycles() <= T_BERS + 4, $sformatf("tBERS busy %0d cycles", busy_cycles()));
    send_event(0, EV_OP_DONE, 1, 0, 1'b0);

    // Read whose page arrives in time; data across a word and into the spare area
    command(8'h00);
    address_column(1000);
    address_row(row_of(0, 2, 9, 7));
    confirm(8'h30);
    cycles(8);
    expect_descriptor(OP_READ, 0, 2, 1'b0, 9, 7, 1, buffer);
    for (int c = 0; c < 4352; c++) begin
      store(buffer, c, pattern(40, c));
    end
    cycles(100);
    send_event(0, EV_PAGE_READY, 1, buffer, 1'b0);
    send_event(0, EV_OP_DONE, 1, 0, 1'b0);
    wait_ready(0);
    check(busy_cycles() >= T_READ && busy_cycles() <= T_READ + 4, $sformatf("tR busy %0d cycles", busy_cycles()));
    read_status(0, value);
    check(value == 8'hE0, $sformatf("status after an on-time read %02h", value));
    stall_percent = 30;
    command(8'h00);
    cycles(16);
    for (int c = 1000; c < 1020; c++) begin
      read_byte(value);
      check(value == pattern(40, c), $sformatf("read column %0d gave %02h", c, value));
    end
    turnaround();
    command(8'h05);
    address_column(4090);
    command(8'hE0);
    cycles(16);
    for (int c = 4090; c < 4110; c++) begin
      read_byte(value);
      check(value == pattern(40, c), $sformatf("read column %0d gave %02h", c, value));
    end
    turnaround();
    command(8'h05);
    address_column(4350);
    command(8'hE0);
    cycles(16);
    for (int c = 4350; c < 4354; c++) begin
      read_byte(value);
      check(value == (c < 4352 ? pattern(40, c) : 8'hA5), $sformatf("read column %0d gave %02h", c, value));
    end
    turnaround();

    // The whole page at the fastest read cycle, with the crossbar refusing
    // half of the requests
    stall_percent = 50;
    command(8'h06);
    address_column(0);
    address_row(row_of(0, 2, 9, 7));
    command(8'hE0);
    cycles(16);
    mismatches = 0;
    for (int c = 0; c < 4352; c++) begin
      read_byte(value);
      mismatches += int'(value !== pattern(40, c));
    end
    turnaround();
    check(mismatches == 0, $sformatf("%0d wrong bytes in a whole-page read", mismatches));
    stall_percent = 0;
    check(read_fails == 0, "read error counted for an on-time read");

    // Read whose page is late: FAIL with RDY, pattern, one count
    command(8'h00);
    address_column(0);
    address_row(row_of(0, 1, 12, 3));
    confirm(8'h30);
    cycles(8);
    expect_descriptor(OP_READ, 0, 1, 1'b0, 12, 3, 0, buffer);
    wait_ready(0);
    read_status(0, value);
    check(value == 8'hE1, $sformatf("status after a late read %02h", value));
    check(read_fails == 1, $sformatf("%0d read errors counted", read_fails));
    command(8'h00);
    cycles(16);
    for (int i = 0; i < 4; i++) begin
      read_byte(value);
      check(value == 8'hA5, $sformatf("late read returned %02h", value));
    end
    turnaround();
    check(buffer_busy[buffer], "late read buffer freed while the channel still fills it");
    send_event(0, EV_PAGE_READY, 0, buffer, 1'b0);
    cycles(2);
    check(!buffer_busy[buffer], "late read buffer not freed after page-ready");
    send_event(0, EV_OP_DONE, 0, 0, 1'b0);

    // Real program FAIL: in time, then late
    program_page(0, 0, 50, 0, 0, 8, 0, 8'h10, 30);
    cycles(8);
    expect_descriptor(OP_PROGRAM, 0, 0, 1'b0, 50, 0, 0, buffer);
    send_event(0, EV_PROGRAM_SENT, 0, buffer, 1'b0);
    send_event(0, EV_OP_DONE, 0, 0, 1'b1);
    wait_ready(0);
    read_status(0, value);
    check(value == 8'hE1 && program_fails == 1, $sformatf("status %02h after an in-time real FAIL", value));
    program_page(0, 0, 51, 0, 0, 8, 0, 8'h10, 31);
    cycles(8);
    expect_descriptor(OP_PROGRAM, 0, 0, 1'b0, 51, 0, 0, buffer);
    wait_ready(0);
    read_status(0, value);
    check(value == 8'hE0, $sformatf("status %02h before the real status", value));
    send_event(0, EV_PROGRAM_SENT, 0, buffer, 1'b0);
    send_event(0, EV_OP_DONE, 0, 0, 1'b1);
    read_status(0, value);
    check(value == 8'hE0 && program_fails == 2, "late real FAIL shown at once");
    command(8'h60);
    address_row(row_of(0, 0, 60, 0));
    confirm(8'hD0);
    cycles(8);
    expect_descriptor(OP_ERASE, 0, 0, 1'b0, 60, 0, 0, buffer);
    wait_ready(0);
    read_status(0, value);
    check(value == 8'hE1, $sformatf("latched FAIL not shown at the next busy end (%02h)", value));

    // Reservation: programs that never leave their buffers exhaust the pool.
    // Six take the free buffers; the next two use up the reservations, so
    // both LUNs wait, LUN 0 first.
    for (int i = 0; i < 8; i++) begin
      program_page(i % 2, 0, 70 + i, 0, 0, 8, 0, 8'h10, 50 + i);
      cycles(8);
      expect_descriptor(OP_PROGRAM, i % 2, 0, 1'b0, 70 + i, 0, 0, held_buffers[i]);
      if (i < 6) begin
        wait_ready(i % 2);
      end
    end
    check(buffer_waits == 0, "wait counted while buffers were free");
    cycles(T_PROG + 40);
    check(rb_n === 1'b0 && buffer_waits == 2, $sformatf("both LUNs should wait for a buffer (%0d waits)", buffer_waits));
    send_event(1, EV_PROGRAM_SENT, 0, held_buffers[7], 1'b0);
    cycles(4);
    read_status(1, value);
    check(value[6] == 1'b0, "LUN 1 took the freed buffer ahead of LUN 0, which waited first");
    read_status(0, value);
    check(value[6] == 1'b1, "LUN 0 did not get the freed buffer");
    send_event(1, EV_PROGRAM_SENT, 0, held_buffers[5], 1'b0);
    wait_ready(1);
    check(buffer_waits == 2, "a wait was counted twice");
    for (int i = 0; i < 5; i++) begin
      send_event(i % 2, EV_PROGRAM_SENT, 0, held_buffers[i], 1'b0);
    end
    send_event(0, EV_PROGRAM_SENT, 0, held_buffers[6], 1'b0);
    send_event(0, EV_OP_DONE, 0, 0, 1'b0);
    send_event(1, EV_OP_DONE, 0, 0, 1'b0);
    cycles(2);
    check(buffer_busy == '0, "buffers still busy after every program went out");

    // Queue room: LUN 0 uses its four entries with seven free, and cannot
    // reserve again while LUN 1 holds four of the six left
    queue_held = 249;
    command(8'h60);
    address_row(row_of(0, 0, 100, 0));
    confirm(8'hD0);
    cycles(8);
    expect_descriptor(OP_ERASE, 0, 0, 1'b0, 100, 0, 0, buffer);
    cycles(T_BERS + 20);
    read_status(0, value);
    check(value[6] == 1'b0 && buffer_waits == 3, "LUN 0 ready without room for four descriptors");
    queue_held = 248;
    wait_ready(0);
    queue_held = 0;

    // First waiter: the pool runs dry again with LUN 1 waiting about 70
    // cycles before LUN 0, so the one freed buffer must go to LUN 1. A
    // fixed preference for LUN 0 would pass the case above but not this one.
    for (int i = 0; i < 8; i++) begin
      program_page(1 - i % 2, 0, 110 + i, 0, 0, 8, 0, 8'h10, 70 + i);
      cycles(8);
      expect_descriptor(OP_PROGRAM, 1 - i % 2, 0, 1'b0, 110 + i, 0, 0, held_buffers[i]);
      if (i < 6) begin
        wait_ready(1 - i % 2);
      end
    end
    cycles(T_PROG + 40);
    check(rb_n === 1'b0 && buffer_waits == 5, $sformatf("both LUNs should wait again (%0d waits)", buffer_waits));
    send_event(0, EV_PROGRAM_SENT, 0, held_buffers[1], 1'b0);
    cycles(4);
    read_status(0, value);
    check(value[6] == 1'b0, "LUN 0 took the freed buffer ahead of LUN 1, which waited first");
    read_status(1, value);
    check(value[6] == 1'b1, "LUN 1 did not get the freed buffer");
    send_event(0, EV_PROGRAM_SENT, 0, held_buffers[3], 1'b0);
    wait_ready(0);
    check(buffer_waits == 5, "a wait was counted twice");
    for (int i = 0; i < 8; i++) begin
      if (i != 1 && i != 3) begin
        send_event(1 - i % 2, EV_PROGRAM_SENT, 0, held_buffers[i], 1'b0);
      end
    end
    send_event(0, EV_OP_DONE, 0, 0, 1'b0);
    send_event(1, EV_OP_DONE, 0, 0, 1'b0);
    cycles(2);
    check(buffer_busy == '0, "buffers still busy after every program went out");

    // FFh during a busy time: both LUNs busy for 64 cycles
    command(8'h60);
    address_row(row_of(1, 0, 80, 0));
    confirm(8'hD0);
    cycles(20);
    command(8'hFF);
    cycles(2);
    check(rb_n === 1'b0, "FFh did not make the target busy");
    wait_ready(0);
    wait_ready(1);
    check(busy_length < 120 * T, "FFh did not cut the erase busy time");
    queued.delete();

    // Channel reset cuts a queued program short: buffer freed, FAIL latched
    program_page(1, 1, 90, 4, 0, 8, 0, 8'h10, 60);
    cycles(8);
    expect_descriptor(OP_PROGRAM, 1, 1, 1'b0, 90, 4, 0, buffer);
    @(negedge clk);
    abort_valid = 1'b1;
    abort_channel = 1'b1;
    abort_cmd = '0;
    abort_cmd.op = OP_PROGRAM;
    abort_cmd.die = 1'b0;
    abort_cmd.planes = 2'b10;
    abort_cmd.plane[1].buffer = 3'(buffer);
    @(negedge clk);
    abort_valid = 1'b0;
    cycles(2);
    check(!buffer_busy[buffer], "aborted program kept its buffer");
    wait_ready(1);
    read_status(1, value);
    check(value == 8'hE1, $sformatf("status %02h after a channel reset", value));

    // Arbitrary phase of the emulator against the clock
    #(0.55 * T);
    read_status(0, value);
    check(value == 8'hE0, $sformatf("status %02h at another phase", value));

    cycles(20);
    check(read_cycles > 300, "too few read cycles checked");
    $display("read cycles checked: %0d, crossbar reads %0d, writes %0d", read_cycles, read_requests, write_requests);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
