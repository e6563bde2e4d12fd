// Unit testbench of fsa_channel: two NAND die stand-ins with timing mode 5
// checks, a page-buffer model behind the crossbar port, and directed cases

// NAND die stand-in: timing checks, array times, R/B#, status and page data
module fsa_channel_tb_die #(
  parameter int DIE = 0,
  parameter real T_READ = 25000.0,
  parameter real T_PROG = 150000.0,
  parameter real T_BERS = 300000.0,
  parameter real T_DBSY = 500.0,
  parameter real T_RST = 5000.0
) (
  input  logic       ce_n,
  input  logic       cle,
  input  logic       ale,
  input  logic       we_n,
  input  logic       re_n,
  input  logic       wp_n,
  input  logic [7:0] dq_engine,
  input  logic       dq_engine_oe,
  output logic [7:0] dq_drive,
  output logic       drive,
  output logic       rb_n
);

  localparam int PAGE = 4352;

  typedef enum {
    MODE_NONE,
    MODE_READ_ADDRESS,
    MODE_COLUMN_ADDRESS,
    MODE_COLUMN_ENHANCED,
    MODE_PROGRAM_ADDRESS,
    MODE_PROGRAM_DATA,
    MODE_ERASE_ADDRESS,
    MODE_STATUS,
    MODE_DATA_OUT
  } mode_t;

  int errors = 0;
  int resets = 0;
  int fail_block = -1;
  int programs = 0;
  int erases = 0;
  int reads = 0;
  int data_stalls = 0;
  int read_stalls = 0;
  realtime busy_since = 0;
  realtime last_ready_rise = 0;
  realtime first_data_in = 0;
  realtime program_start = 0;
  bit      intermediate = 1'b0;

  byte unsigned pages [int][PAGE];
  byte unsigned page_register [2][PAGE];
  bit  [1:0]    program_planes;
  bit  [1:0]    erase_planes;
  bit  [1:0]    read_planes;
  int           plane_row [2];

  mode_t        mode = MODE_NONE;
  bit           busy = 1'b0;
  bit           status_fail = 1'b0;
  int           generation = 0;
  int           address_count = 0;
  int           column = 0;
  int           row = 0;
  int           output_plane = 0;
  int           output_column = 0;
  int           program_plane = 0;

  realtime t_we_fall = 0;
  realtime t_we_rise = -1000;
  realtime t_re_fall = -1000;
  realtime t_re_rise = -1000;
  realtime t_ce_fall = 0;
  realtime t_latch_change = 0;
  realtime t_dq_change = 0;
  realtime t_address_rise = 0;
  realtime t_status_command = -1000;
  realtime t_last_data = 0;
  realtime t_last_output = 0;

  initial begin
    dq_drive = 8'h00;
    drive = 1'b0;
    rb_n = 1'b1;
  end

  function automatic int key(input int plane, input int block, input int page);
    return (block << 8) | (plane << 7) | page;
  endfunction

  function automatic byte unsigned pattern(input int plane, input int block, input int page, input int column_index);
    return byte'((column_index * 7) ^ (page * 13) ^ (block * 3) ^ (plane * 101) ^ (DIE * 59) ^ (column_index >> 8));
  endfunction

  // The pins settle from their power-up values in the first nanoseconds
  bit watching = 1'b0;

  initial begin
    #100;
    watching = 1'b1;
  end

  task automatic check(input bit condition, input string what);
    if (watching && !condition) begin
      $display("FAIL die %0d: %s at %0t", DIE, what, $realtime);
      errors++;
    end
  endtask

  // An array operation: R/B# falls within tWB and rises when it is done
  task automatic start_busy(input real duration, input int kind);
    int my_generation;
    busy = 1'b1;
    busy_since = $realtime;
    generation++;
    my_generation = generation;
    fork
      begin
        #100;
        if (generation == my_generation) begin
          rb_n = 1'b0;
        end
        #(duration - 100.0);
        if (generation == my_generation) begin
          finish_operation(kind);
          busy = 1'b0;
          rb_n = 1'b1;
          last_ready_rise = $realtime;
        end
      end
    join_none
  endtask

  byte unsigned erased [PAGE];

  initial begin
    for (int index = 0; index < PAGE; index++) begin
      erased[index] = 8'hFF;
    end
  end

  task automatic finish_operation(input int kind);
    int block;
    int page;
    case (kind)
      1: begin
        for (int plane = 0; plane < 2; plane++) begin
          if (read_planes[plane]) begin
            block = plane_row[plane] >> 8;
            page = plane_row[plane] & 127;
            for (int index = 0; index < PAGE; index++) begin
              if (pages.exists(key(plane, block, page))) begin
                page_register[plane][index] = pages[key(plane, block, page)][index];
              end else begin
                page_register[plane][index] = pattern(plane, block, page, index);
              end
            end
          end
        end
        read_planes = '0;
        reads++;
      end
      2: begin
        status_fail = 1'b0;
        for (int plane = 0; plane < 2; plane++) begin
          if (program_planes[plane]) begin
            block = plane_row[plane] >> 8;
            page = plane_row[plane] & 127;
            if (block == fail_block) begin
              status_fail = 1'b1;
            end else begin
              pages[key(plane, block, page)] = page_register[plane];
            end
          end
        end
        program_planes = '0;
        programs++;
      end
      3: begin
        status_fail = 1'b0;
        for (int plane = 0; plane < 2; plane++) begin
          if (erase_planes[plane]) begin
            block = plane_row[plane] >> 8;
            if (block == fail_block) begin
              status_fail = 1'b1;
            end
            for (int page_index = 0; page_index < 128; page_index++) begin
              pages[key(plane, block, page_index)] = erased;
            end
          end
        end
        erase_planes = '0;
        erases++;
      end
      default: begin
      end
    endcase
  endtask

  // Setup and hold of the latched signals
  always @(cle or ale) begin
    if (!ce_n) begin
      check($realtime - t_we_rise >= 5.0, "tCLH/tALH");
    end
    t_latch_change = $realtime;
  end

  always @(dq_engine or dq_engine_oe) begin
    if (!ce_n && dq_engine_oe) begin
      check($realtime - t_we_rise >= 5.0, "tDH");
    end
    t_dq_change = $realtime;
  end

  always @(negedge ce_n) begin
    t_ce_fall = $realtime;
    intermediate = 1'b0;
  end

  always @(posedge ce_n) begin
    check($realtime - t_we_rise >= 5.0, "tCH");
  end

  always @(negedge we_n) begin
    if (!ce_n) begin
      check($realtime - t_we_rise >= 7.0, "tWH");
      check($realtime - t_re_rise >= 100.0, "tRHW");
    end
    t_we_fall = $realtime;
  end

  always @(posedge we_n) begin
    if (!ce_n) begin
      check($realtime - t_we_fall >= 10.0, "tWP");
      check($realtime - t_we_rise >= 20.0, "tWC");
      check($realtime - t_ce_fall >= 15.0, "tCS");
      check($realtime - t_latch_change >= 10.0, "tCLS/tALS");
      check($realtime - t_dq_change >= 7.0, "tDS");
      check(dq_engine_oe, "write byte with DQ not driven");
      check(wp_n, "write with WP# low");
      if (watching) begin
        latch_byte(dq_engine);
      end
    end
    t_we_rise = $realtime;
  end

  task automatic latch_byte(input byte unsigned value);
    if (cle && !ale) begin
      command(value);
    end else if (ale && !cle) begin
      address(value);
    end else if (!cle && !ale) begin
      data_in(value);
    end else begin
      check(1'b0, "CLE and ALE both high");
    end
  endtask

  task automatic command(input byte unsigned value);
    if (value == 8'hFF) begin
      generation++;
      resets++;
      mode = MODE_NONE;
      program_planes = '0;
      erase_planes = '0;
      read_planes = '0;
      start_busy(T_RST, 0);
      return;
    end
    if (value == 8'h70) begin
      mode = MODE_STATUS;
      t_status_command = $realtime;
      return;
    end
    if (busy) begin
      check(1'b0, $sformatf("command %02h while busy", value));
      return;
    end
    case (value)
      8'h00: begin
        mode = MODE_READ_ADDRESS;
        address_count = 0;
      end
      8'h30, 8'h32: begin
        check(mode == MODE_READ_ADDRESS && address_count == 5, "read confirm without address");
        read_planes[(row >> 7) & 1] = 1'b1;
        plane_row[(row >> 7) & 1] = row;
        output_plane = (row >> 7) & 1;
        output_column = column;
        if (value == 8'h30) begin
          start_busy(T_READ, 1);
        end else begin
          start_busy(T_DBSY, 0);
          intermediate = 1'b1;
        end
        mode = (value == 8'h30) ? MODE_DATA_OUT : MODE_NONE;
      end
      8'h05: begin
        mode = MODE_COLUMN_ADDRESS;
        address_count = 0;
      end
      8'h06: begin
        mode = MODE_COLUMN_ENHANCED;
        address_count = 0;
      end
      8'hE0: begin
        check((mode == MODE_COLUMN_ADDRESS && address_count == 2) || (mode == MODE_COLUMN_ENHANCED && address_count == 5), "E0h without address");
        if (mode == MODE_COLUMN_ENHANCED) begin
          output_plane = (row >> 7) & 1;
        end
        output_column = column;
        mode = MODE_DATA_OUT;
        t_status_command = $realtime;
      end
      8'h80, 8'h81: begin
        mode = MODE_PROGRAM_ADDRESS;
        address_count = 0;
        if (value == 8'h80) begin
          program_planes = '0;
          program_start = $realtime;
        end
      end
      8'h10, 8'h11: begin
        check(mode == MODE_PROGRAM_DATA, "program confirm without data");
        check(column == PAGE, $sformatf("program of %0d bytes", column));
        if (value == 8'h10) begin
          start_busy(T_PROG, 2);
        end else begin
          start_busy(T_DBSY, 0);
          intermediate = 1'b1;
        end
        mode = MODE_NONE;
      end
      8'h60: begin
        mode = MODE_ERASE_ADDRESS;
        address_count = 0;
      end
      8'hD0, 8'hD1: begin
        check(mode == MODE_ERASE_ADDRESS && address_count == 3, "erase confirm without address");
        erase_planes[(row >> 7) & 1] = 1'b1;
        plane_row[(row >> 7) & 1] = row;
        if (value == 8'hD0) begin
          start_busy(T_BERS, 3);
        end else begin
          start_busy(T_DBSY, 0);
          intermediate = 1'b1;
        end
        mode = MODE_NONE;
      end
      default: check(1'b0, $sformatf("unknown command %02h", value));
    endcase
  endtask

  task automatic address(input byte unsigned value);
    case (mode)
      MODE_READ_ADDRESS, MODE_PROGRAM_ADDRESS, MODE_COLUMN_ENHANCED: begin
        case (address_count)
          0: column = value;
          1: column = column | (int'(value) << 8);
          2: row = value;
          3: row = row | (int'(value) << 8);
          default: row = row | (int'(value) << 16);
        endcase
      end
      MODE_COLUMN_ADDRESS: begin
        if (address_count == 0) begin
          column = value;
        end else begin
          column = column | (int'(value) << 8);
        end
      end
      MODE_ERASE_ADDRESS: begin
        case (address_count)
          0: row = value;
          1: row = row | (int'(value) << 8);
          default: row = row | (int'(value) << 16);
        endcase
      end
      default: check(1'b0, "unexpected address cycle");
    endcase
    address_count++;
    if (mode == MODE_PROGRAM_ADDRESS && address_count == 5) begin
      check(column == 0, "program column not 0");
      program_plane = (row >> 7) & 1;
      program_planes[program_plane] = 1'b1;
      plane_row[program_plane] = row;
      mode = MODE_PROGRAM_DATA;
      column = 0;
      t_address_rise = $realtime;
    end
  endtask

  task automatic data_in(input byte unsigned value);
    check(mode == MODE_PROGRAM_DATA, "data byte outside a program");
    if (column == 0) begin
      check($realtime - t_address_rise >= 70.0, "tADL");
      first_data_in = $realtime;
    end else if ($realtime - t_last_data > 40.5) begin
      data_stalls++;
    end
    t_last_data = $realtime;
    if (column < PAGE) begin
      page_register[program_plane][column] = value;
    end
    column++;
  endtask

  // Data and status output
  always @(negedge re_n) begin
    if (!ce_n) begin
      automatic byte unsigned value;
      check($realtime - t_re_rise >= 7.0, "tREH");
      check($realtime - t_re_fall >= 20.0, "tRC");
      check($realtime - last_ready_rise >= 20.0, "tRR");
      check($realtime - t_we_rise >= 10.0, "tCLR/tAR");
      if (mode == MODE_STATUS) begin
        check($realtime - t_status_command >= 80.0, "tWHR after 70h");
        value = {1'b1, ~busy, ~busy, 4'b0000, status_fail};
      end else begin
        check(mode == MODE_DATA_OUT, "RE# outside data output");
        check(!busy, "data output while busy");
        check($realtime - t_status_command >= 80.0, "tWHR after E0h");
        if ($realtime - t_last_output > 60.5 && $realtime - t_last_output < 200.0) begin
          read_stalls++;
        end
        t_last_output = $realtime;
        value = (output_column < PAGE) ? page_register[output_plane][output_column] : 8'h00;
        output_column++;
      end
      t_re_fall = $realtime;
      fork
        begin
          #16;
          dq_drive = value;
          drive = 1'b1;
        end
      join_none
    end
  end

  // After RE# rises the byte holds for tRHOH, then the bus is garbage until
  // the die lets go
  always @(posedge re_n) begin
    if (!ce_n) begin
      automatic realtime rise;
      check($realtime - t_re_fall >= 10.0, "tRP");
      rise = $realtime;
      t_re_rise = rise;
      fork
        begin
          #15;
          dq_drive = ~dq_drive;
          #85;
          if (t_re_rise == rise) begin
            drive = 1'b0;
          end
        end
      join_none
    end
  end

endmodule

module fsa_channel_tb;
  import fsa_pkg::*;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic nand_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic nand_rst_n = 1'b1;
  logic test_mode = 1'b0;

  always #4.348 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #10 nand_clk = ~nand_clk;
  end

  // Engine
  logic           cmd_valid = 1'b0;
  channel_cmd_t   cmd = '0;
  logic           cmd_ready;
  logic           event_valid;
  channel_event_t event_data;
  logic           in_reset;
  logic           idle;
  logic           xbar_req_valid;
  xbar_req_t      xbar_req;
  logic           xbar_req_ready = 1'b0;
  logic           xbar_rsp_valid = 1'b0;
  logic [63:0]    xbar_rsp_data = '0;
  logic [7:0]     dq_in;
  logic [7:0]     dq_out;
  logic           dq_oe;
  logic [1:0]     ce_n;
  logic           cle;
  logic           ale;
  logic           we_n;
  logic           re_n;
  logic           wp_n;
  logic [1:0]     rb_n;

  fsa_channel dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .nand_clk(nand_clk),
    .nand_rst_n(nand_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .cmd_ready(cmd_ready),
    .event_valid(event_valid),
    .event_data(event_data),
    .in_reset(in_reset),
    .idle(idle),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req(xbar_req),
    .xbar_req_ready(xbar_req_ready),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_data(xbar_rsp_data),
    .dq_in(dq_in),
    .dq_out(dq_out),
    .dq_oe(dq_oe),
    .ce_n(ce_n),
    .cle(cle),
    .ale(ale),
    .we_n(we_n),
    .re_n(re_n),
    .wp_n(wp_n),
    .rb_n(rb_n)
  );

  // Board: strobes reach the dies after 3 ns, the other pins after 5 ns,
  // and read data reach the engine 2 ns after the die drives them
  logic [1:0] board_ce_n;
  logic       board_cle;
  logic       board_ale;
  logic       board_we_n;
  logic       board_re_n;
  logic [7:0] board_dq;
  logic       board_dq_oe;
  logic [1:0][7:0] die_dq;
  logic [1:0] die_drive;

  assign #5 board_ce_n = ce_n;
  assign #5 board_cle = cle;
  assign #5 board_ale = ale;
  assign #3 board_we_n = we_n;
  assign #3 board_re_n = re_n;
  assign #5 board_dq = dq_out;
  assign #5 board_dq_oe = dq_oe;
  assign #2 dq_in = die_drive[0] ? die_dq[0] : (die_drive[1] ? die_dq[1] : 8'h00);

  for (genvar die = 0; die < 2; die++) begin : g_die
    fsa_channel_tb_die #(
      .DIE(die)
    ) model (
      .ce_n(board_ce_n[die]),
      .cle(board_cle),
      .ale(board_ale),
      .we_n(board_we_n),
      .re_n(board_re_n),
      .wp_n(wp_n),
      .dq_engine(board_dq),
      .dq_engine_oe(board_dq_oe),
      .dq_drive(die_dq[die]),
      .drive(die_drive[die]),
      .rb_n(rb_n[die])
    );
  end

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL: %s at %0t", what, $realtime);
      errors++;
    end
  endtask

  // Bus checks: one die selected, no contention, pins at rest in reset
  always @(posedge nand_clk) begin
    check(ce_n != 2'b00, "both CE# low");
    check(!(board_dq_oe && (die_drive[0] || die_drive[1])), "DQ driven by the engine and a die");
    if (!nand_rst_n) begin
      check(ce_n == 2'b11 && we_n && re_n && !cle && !ale && !dq_oe && !wp_n, "pins not at rest during NAND reset");
    end
  end

  // The planes of a pair follow each other: no other die in their tDBSY
  always @(negedge board_ce_n[0]) begin
    check(!g_die[1].model.intermediate, "die 0 served inside die 1's tDBSY");
  end

  always @(negedge board_ce_n[1]) begin
    check(!g_die[0].model.intermediate, "die 1 served inside die 0's tDBSY");
  end

  // Page buffers behind the crossbar: random grants, data 4 cycles later
  logic [63:0] buffers [8][576];
  logic [3:0]  response_valid = '0;
  logic [3:0][63:0] response_data;
  int          first_word [8];
  bit          word_written [8][576];
  int          grant_percent = 70;
  logic [63:0] merged;

  always @(posedge core_clk) begin
    xbar_req_ready <= $urandom_range(0, 99) < grant_percent;
    response_valid <= {response_valid[2:0], 1'b0};
    response_data <= {response_data[2:0], 64'd0};
    if (xbar_req_valid && xbar_req_ready) begin
      if (xbar_req.write) begin
        merged = buffers[xbar_req.buffer][xbar_req.word];
        for (int lane = 0; lane < 8; lane++) begin
          if (xbar_req.wstrb[lane]) begin
            merged[8 * lane +: 8] = xbar_req.wdata[8 * lane +: 8];
          end
        end
        buffers[xbar_req.buffer][xbar_req.word] = merged;
        check(xbar_req.wstrb == (xbar_req.word >= 512 ? 8'h0F : 8'hFF), "write strobes");
        if (first_word[xbar_req.buffer] < 0) begin
          first_word[xbar_req.buffer] = xbar_req.word;
        end
        word_written[xbar_req.buffer][xbar_req.word] = 1'b1;
      end else begin
        response_valid[0] <= 1'b1;
        response_data[0] <= (xbar_req.word >= 512) ? {32'hDEAD0000 | 32'(xbar_req.word), buffers[xbar_req.buffer][xbar_req.word][31:0]} : buffers[xbar_req.buffer][xbar_req.word];
      end
    end
  end

  assign xbar_rsp_valid = response_valid[3];
  assign xbar_rsp_data = response_data[3];

  // Events. A read's completion must follow the page-ready event of each
  // of its planes, because the die counts as busy until then.
  int             sector_of [8];
  channel_event_t events [$];
  realtime        event_times [$];
  bit             read_open [2];
  bit [1:0]       pages_due [2];

  always @(posedge core_clk) begin
    if (event_valid) begin
      events.push_back(event_data);
      event_times.push_back($realtime);
      if (event_data.kind == EV_PAGE_READY) begin
        pages_due[event_data.die] &= ~event_data.planes;
      end
      if (event_data.kind == EV_OP_DONE && read_open[event_data.die]) begin
        check(pages_due[event_data.die] == 2'b00, $sformatf("die %0d read done before its page-ready", event_data.die));
        read_open[event_data.die] = 1'b0;
      end
      if (event_data.kind == EV_SECTOR_READY) begin
        for (int word = 0; word < 64; word++) begin
          check(word_written[event_data.buffer][sector_of[event_data.buffer] * 64 + word], "sector ready before its words");
        end
      end
      if (event_data.kind == EV_PAGE_READY) begin
        for (int word = 0; word < 576; word++) begin
          check(word_written[event_data.buffer][word], "page ready before its words");
        end
      end
    end
  end

  function automatic bit find_event(input event_kind_t kind, input int die, input int buffer, output channel_event_t found, output realtime at);
    for (int index = 0; index < events.size(); index++) begin
      if (events[index].kind == kind && events[index].die == die && (buffer < 0 || events[index].buffer == buffer)) begin
        found = events[index];
        at = event_times[index];
        events.delete(index);
        event_times.delete(index);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_event(input event_kind_t kind, input int die, input int buffer, input realtime timeout, output channel_event_t found, output realtime at);
    realtime limit;
    limit = $realtime + timeout;
    while (!find_event(kind, die, buffer, found, at)) begin
      if ($realtime > limit) begin
        check(1'b0, $sformatf("no %s event for die %0d buffer %0d", kind.name(), die, buffer));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Scheduler stand-in
  task automatic issue(input op_t op, input int die, input logic [1:0] planes, input int block, input int page, input int buffer0, input int buffer1, input int sector0, input int sector1);
    channel_cmd_t next;
    next = '0;
    next.op = op;
    next.die = 1'(die);
    next.planes = planes;
    next.plane[0].block = 11'(block);
    next.plane[0].page = 7'(page);
    next.plane[0].buffer = 3'(buffer0);
    next.plane[0].sector = 3'(sector0);
    next.plane[1].block = 11'(block);
    next.plane[1].page = 7'(page);
    next.plane[1].buffer = 3'(buffer1);
    next.plane[1].sector = 3'(sector1);
    read_open[die] = op == OP_READ;
    pages_due[die] = (op == OP_READ) ? planes : 2'b00;
    if (op == OP_READ) begin
      if (planes[0]) begin
        first_word[buffer0] = -1;
        sector_of[buffer0] = sector0;
        for (int word = 0; word < 576; word++) begin
          word_written[buffer0][word] = 1'b0;
        end
      end
      if (planes[1]) begin
        first_word[buffer1] = -1;
        sector_of[buffer1] = sector1;
        for (int word = 0; word < 576; word++) begin
          word_written[buffer1][word] = 1'b0;
        end
      end
    end
    @(posedge core_clk);
    cmd <= next;
    cmd_valid <= 1'b1;
    do begin
      @(posedge core_clk);
    end while (!cmd_ready);
    cmd_valid <= 1'b0;
  endtask

  task automatic fill_buffer(input int buffer, input int seed);
    for (int word = 0; word < 576; word++) begin
      buffers[buffer][word] = {32'(seed * 977 + word * 31), 32'(word * 32'h01010101 + seed)};
    end
  endtask

  function automatic byte unsigned buffer_byte(input int buffer, input int column);
    if (column < 4096) begin
      return buffers[buffer][column / 8][8 * (column % 8) +: 8];
    end
    return buffers[buffer][512 + (column - 4096) / 4][8 * ((column - 4096) % 4) +: 8];
  endfunction

  task automatic check_programmed(input int die, input int plane, input int block, input int page, input int buffer);
    int mismatches;
    int page_key;
    mismatches = 0;
    page_key = (block << 8) | (plane << 7) | page;
    if (die == 0) begin
      if (!g_die[0].model.pages.exists(page_key)) begin
        check(1'b0, $sformatf("die %0d plane %0d page not programmed", die, plane));
        return;
      end
      for (int column = 0; column < 4352; column++) begin
        if (g_die[0].model.pages[page_key][column] != buffer_byte(buffer, column)) begin
          if (mismatches == 0) begin
            $display("first wrong column %0d: %02h, expected %02h", column, g_die[0].model.pages[page_key][column], buffer_byte(buffer, column));
          end
          mismatches++;
        end
      end
    end else begin
      if (!g_die[1].model.pages.exists(page_key)) begin
        check(1'b0, $sformatf("die %0d plane %0d page not programmed", die, plane));
        return;
      end
      for (int column = 0; column < 4352; column++) begin
        if (g_die[1].model.pages[page_key][column] != buffer_byte(buffer, column)) begin
          mismatches++;
        end
      end
    end
    check(mismatches == 0, $sformatf("die %0d plane %0d: %0d bytes programmed wrong", die, plane, mismatches));
  endtask

  task automatic check_read(input int die, input int plane, input int block, input int page, input int buffer);
    int mismatches;
    byte unsigned expected;
    mismatches = 0;
    for (int column = 0; column < 4352; column++) begin
      if (die == 0) begin
        expected = g_die[0].model.pattern(plane, block, page, column);
      end else begin
        expected = g_die[1].model.pattern(plane, block, page, column);
      end
      if (buffer_byte(buffer, column) != expected) begin
        if (mismatches == 0) begin
          $display("first wrong column %0d: %02h, expected %02h", column, buffer_byte(buffer, column), expected);
        end
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("read into buffer %0d: %0d bytes wrong", buffer, mismatches));
    check(first_word[buffer] == sector_of[buffer] * 64, $sformatf("buffer %0d: first word %0d, not the requested sector", buffer, first_word[buffer]));
  endtask

  task automatic wait_idle(input realtime timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (!idle && $realtime < limit) begin
      @(posedge core_clk);
    end
    check(idle, "engine not idle");
  endtask

  // Directed cases
  channel_event_t found;
  realtime        at;
  realtime        at_sent;
  realtime        at_done;
  realtime        die0_busy_from;
  int             resets_before;

  initial begin
    #1;
    core_rst_n = 1'b0;
    nand_rst_n = 1'b0;
    for (int buffer = 0; buffer < 8; buffer++) begin
      fill_buffer(buffer, buffer + 1);
    end
    #200;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge nand_clk);
    nand_rst_n <= 1'b1;

    // Reset sequence: FFh to both dies before any command
    wait (g_die[0].model.resets == 1 && g_die[1].model.resets == 1);
    $display("reset sequence done at %0t", $realtime);

    // Two-plane program on die 0, then a read on die 1 during its tPROG
    issue(OP_PROGRAM, 0, 2'b11, 5, 3, 0, 1, 0, 0);
    issue(OP_READ, 1, 2'b10, 9, 4, 0, 2, 0, 3);
    expect_event(EV_PROGRAM_SENT, 0, 0, 400000, found, at);
    expect_event(EV_PROGRAM_SENT, 0, 1, 400000, found, at_sent);
    check(found.planes == 2'b10, "program sent planes");
    die0_busy_from = at_sent;
    expect_event(EV_SECTOR_READY, 1, 2, 400000, found, at);
    expect_event(EV_PAGE_READY, 1, 2, 400000, found, at);
    expect_event(EV_OP_DONE, 1, -1, 400000, found, at_done);
    check(at_done >= at, "read done before its page ready");
    check(found.planes == 2'b10 && !found.fail, "read done fields");
    expect_event(EV_OP_DONE, 0, -1, 400000, found, at_done);
    check(found.planes == 2'b11 && !found.fail, "program done fields");
    check(g_die[1].model.busy_since > g_die[0].model.program_start && g_die[1].model.busy_since < at_done, "the read on die 1 did not start during the program on die 0");
    check_programmed(0, 0, 5, 3, 0);
    check_programmed(0, 1, 5, 3, 1);
    check_read(1, 1, 9, 4, 2);
    $display("two-plane program and overlapped read done at %0t", $realtime);

    // Two-plane erase on die 1 and a FAIL program on die 0 at once
    g_die[0].model.fail_block = 44;
    issue(OP_ERASE, 1, 2'b11, 6, 0, 0, 0, 0, 0);
    issue(OP_PROGRAM, 0, 2'b01, 44, 1, 3, 0, 0, 0);
    expect_event(EV_PROGRAM_SENT, 0, 3, 400000, found, at);
    expect_event(EV_OP_DONE, 0, -1, 800000, found, at);
    check(found.fail, "FAIL status not reported");
    expect_event(EV_OP_DONE, 1, -1, 800000, found, at);
    check(!found.fail && found.planes == 2'b11, "erase done fields");
    check(g_die[1].model.pages.exists((6 << 8) | (1 << 7) | 0) && g_die[1].model.pages[(6 << 8) | (1 << 7) | 0][100] == 8'hFF, "erase not done on plane 1");
    g_die[0].model.fail_block = -1;
    $display("erase and FAIL program done at %0t", $realtime);

    // Two-plane reads on both dies at once, sectors 0, 5, 7 and 2
    issue(OP_READ, 0, 2'b11, 12, 9, 4, 5, 0, 5);
    issue(OP_READ, 1, 2'b11, 13, 10, 6, 7, 7, 2);
    expect_event(EV_OP_DONE, 0, -1, 1500000, found, at);
    expect_event(EV_OP_DONE, 1, -1, 1500000, found, at);
    for (int buffer = 4; buffer < 8; buffer++) begin
      expect_event(EV_SECTOR_READY, buffer / 6, buffer, 1000, found, at);
      expect_event(EV_PAGE_READY, buffer / 6, buffer, 1000, found, at);
    end
    check_read(0, 0, 12, 9, 4);
    check_read(0, 1, 12, 9, 5);
    check_read(1, 0, 13, 10, 6);
    check_read(1, 1, 13, 10, 7);
    wait_idle(1000);
    $display("two-plane reads on both dies done at %0t", $realtime);

    // Programs on both dies overlap: die 1 loads while die 0 is in tPROG
    fill_buffer(0, 40);
    fill_buffer(1, 41);
    fill_buffer(2, 42);
    fill_buffer(3, 43);
    issue(OP_PROGRAM, 0, 2'b11, 20, 1, 0, 1, 0, 0);
    issue(OP_PROGRAM, 1, 2'b11, 21, 2, 2, 3, 0, 0);
    expect_event(EV_OP_DONE, 0, -1, 2000000, found, at);
    expect_event(EV_OP_DONE, 1, -1, 2000000, found, at_done);
    check(g_die[1].model.program_start > g_die[0].model.busy_since && g_die[1].model.program_start < g_die[0].model.busy_since + 150000.0, "die 1 was not loaded during die 0's tPROG");
    check_programmed(0, 0, 20, 1, 0);
    check_programmed(0, 1, 20, 1, 1);
    check_programmed(1, 0, 21, 2, 2);
    check_programmed(1, 1, 21, 2, 3);
    for (int buffer = 0; buffer < 4; buffer++) begin
      expect_event(EV_PROGRAM_SENT, buffer / 2, buffer, 1000, found, at);
    end
    $display("overlapped programs done at %0t", $realtime);

    // NAND reset in mid-page, then a program in the first cycles after it
    resets_before = g_die[0].model.resets;
    fill_buffer(0, 50);
    issue(OP_PROGRAM, 0, 2'b01, 30, 5, 0, 0, 0, 0);
    wait (g_die[0].model.column == 1000);
    #1;
    nand_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    check(in_reset, "in_reset not seen on the core side");
    check(!cmd_ready, "command accepted during a NAND reset");
    repeat (10) @(posedge nand_clk);
    nand_rst_n <= 1'b1;
    while (in_reset) begin
      @(posedge core_clk);
    end
    events.delete();
    event_times.delete();
    issue(OP_PROGRAM, 0, 2'b01, 31, 6, 0, 0, 0, 0);
    expect_event(EV_OP_DONE, 0, -1, 800000, found, at);
    check(g_die[0].model.resets == resets_before + 1 && g_die[1].model.resets == resets_before + 1, "FFh not sent to both dies after the NAND reset");
    check(!g_die[0].model.pages.exists((30 << 8) | 5), "cut program was stored");
    check_programmed(0, 0, 31, 6, 0);
    $display("NAND reset in mid-page done at %0t", $realtime);

    // Core reset in mid-read, then a read in the first cycles after it
    resets_before = g_die[1].model.resets;
    issue(OP_READ, 1, 2'b01, 33, 3, 5, 0, 4, 0);
    wait (g_die[1].model.output_column == 2500);
    #1;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    events.delete();
    event_times.delete();
    issue(OP_READ, 1, 2'b01, 34, 8, 5, 0, 6, 0);
    expect_event(EV_OP_DONE, 1, -1, 800000, found, at);
    check(g_die[1].model.resets == resets_before + 1, "FFh not sent after the core reset");
    expect_event(EV_PAGE_READY, 1, 5, 1000, found, at);
    check_read(1, 0, 34, 8, 5);
    wait_idle(1000);
    $display("core reset in mid-read done at %0t", $realtime);

    // Read whose last words wait at the crossbar. Its completion reaches the
    // core side meanwhile and must wait for the page-ready event, and must
    // still go out after it.
    issue(OP_READ, 0, 2'b01, 40, 2, 1, 0, 0, 0);
    wait (g_die[0].model.output_column == 4352);
    grant_percent = 0;
    #1000;
    grant_percent = 70;
    expect_event(EV_SECTOR_READY, 0, 1, 1000, found, at);
    expect_event(EV_PAGE_READY, 0, 1, 1000, found, at);
    expect_event(EV_OP_DONE, 0, -1, 1000, found, at_done);
    check(at_done > at, "read done before its page ready");
    check_read(0, 0, 40, 2, 1);
    wait_idle(1000);
    $display("read held at the crossbar done at %0t", $realtime);

    // Results
    for (int die = 0; die < 2; die++) begin
      int die_errors;
      int stalls;
      die_errors = (die == 0) ? g_die[0].model.errors : g_die[1].model.errors;
      stalls = (die == 0) ? g_die[0].model.data_stalls + g_die[0].model.read_stalls : g_die[1].model.data_stalls + g_die[1].model.read_stalls;
      errors += die_errors;
      check(stalls == 0, $sformatf("die %0d: %0d gaps between page bytes", die, stalls));
    end
    $display("fsa_channel_tb: %0d programs, %0d erases, %0d reads, %0d errors", g_die[0].model.programs + g_die[1].model.programs, g_die[0].model.erases + g_die[1].model.erases, g_die[0].model.reads + g_die[1].model.reads, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
