// NAND die of a real channel: timing mode 5 asynchronous SDR, two planes
`timescale 1ns/1ps

module fsa_nand_die #(
  parameter int CHANNEL = 0,
  parameter int DIE = 0
) (
  inout  wire  [7:0] dq,
  input  wire        ce_n,
  input  wire        cle,
  input  wire        ale,
  input  wire        we_n,
  input  wire        re_n,
  input  wire        wp_n,
  output logic       rb_n
);
  import fsa_tb_pkg::*;

  typedef logic [7:0] page_t[];

  typedef enum int {
    OP_NONE,
    OP_READ,
    OP_PROGRAM,
    OP_ERASE,
    OP_DBSY,
    OP_RESET
  } op_kind_t;

  typedef enum int {
    OUT_NONE,
    OUT_STATUS,
    OUT_DATA
  } out_mode_t;

  typedef struct {
    op_kind_t kind;
    int       plane_mask;
    int       block[2];
    int       page;
    real      start_ns;
    real      end_ns;
    bit       failed;
    bit       aborted;
  } op_record_t;

  typedef struct {
    int plane;
    int block;
    int page;
  } member_t;

  // Pin driver
  logic       dq_enable = 1'b0;
  logic [7:0] dq_value = 8'h00;

  assign dq = dq_enable ? dq_value : 8'bz;

  initial rb_n = 1'b1;

  // Array and page registers
  page_t     array_pages[int];
  logic [7:0] page_register[2][PAGE_BYTES];
  real       fail_blocks[int];

  // Operation history, read by the bench
  op_record_t history[$];
  int unsigned rejected_commands = 0;
  int unsigned resets_done = 0;

  // Edge times
  real we_fall_at = -1.0e9;
  real we_rise_at = -1.0e9;
  real re_fall_at = -1.0e9;
  real re_rise_at = -1.0e9;
  real cle_change_at = -1.0e9;
  real ale_change_at = -1.0e9;
  real dq_change_at = -1.0e9;
  real ce_fall_at = -1.0e9;
  real ce_rise_at = -1.0e9;
  real rb_rise_at = -1.0e9;
  real latched_at = -1.0e9;
  real command_address_at = -1.0e9;
  real address_at = -1.0e9;
  real confirm_at = -1.0e9;
  real selected_re_rise_at = -1.0e9;
  real output_at = -1.0e9;
  int unsigned output_bytes = 0;

  // Command state
  logic [7:0] setup_command = 8'h00;
  logic [7:0] address_bytes[$];
  bit         last_was_address = 1'b0;
  bit         ignoring = 1'b0;
  member_t    group[$];
  op_kind_t   group_kind = OP_NONE;
  int         in_plane = 0;
  int         in_column = 0;
  int         in_block = 0;
  int         in_page = 0;
  bit         loading = 1'b0;
  int         out_plane = 0;
  int         out_column = 0;
  int         read_block[2];
  int         read_page = 0;
  bit         data_ready = 1'b0;
  out_mode_t  out_mode = OUT_NONE;
  bit         resume_pending = 1'b0;

  // Array state
  bit         busy = 1'b0;
  op_kind_t   busy_kind = OP_NONE;
  bit         status_fail = 1'b0;
  int unsigned operation_id = 0;
  int unsigned output_id = 0;
  op_record_t current;
  int         current_index = -1;
  member_t    active[$];

  // Die-plane busy accounting
  bit  window_open = 1'b0;
  real window_start = 0.0;
  real window_end = 0.0;
  real busy_total[2] = '{0.0, 0.0};
  bit  array_busy[2] = '{1'b0, 1'b0};
  real array_start[2] = '{0.0, 0.0};
  real data_rise_at[2] = '{-1.0e9, -1.0e9};
  int  data_last_plane = -1;

  // Program data cycles that start more than pause_ns after the one before
  // in the same burst, by column. The engine's write byte takes 40 ns.
  real pause_ns = 50.0;
  real data_fall_at = -1.0e9;
  int  paused_columns[$];

  bit trace = 1'b0;
  bit lenient = 1'b0;

  // The bench arms the die once the chip's reset has driven the channel
  // outputs, so power-up values are not taken as bus cycles.
  bit armed = 1'b0;

  initial trace = $test$plusargs("trace_dies");

  function automatic string name();
    return $sformatf("ch%0d die%0d", CHANNEL, DIE);
  endfunction

  // A reset of the channel may cut a strobe short, so the bench sets lenient
  // while it holds the channel in reset.
  function automatic void violation(string what, real measured, real limit);
    if (lenient) return;
    flag($sformatf("%s: %s is %0.3f ns, limit %0.3f ns", name(), what, measured, limit));
  endfunction

  function automatic int page_key(int plane, int block, int page);
    return (plane << 20) | (block << 8) | page;
  endfunction

  // Busy accounting
  function automatic void add_busy(int plane, real from, real to);
    real high;
    real low;
    if (window_start <= 0.0 && !window_open && window_end <= 0.0) return;
    low = (from > window_start) ? from : window_start;
    high = to;
    if (!window_open && high > window_end) high = window_end;
    if (high > low) busy_total[plane] += high - low;
  endfunction

  function automatic void open_window();
    window_open = 1'b1;
    window_start = $realtime;
    window_end = 0.0;
    busy_total = '{0.0, 0.0};
  endfunction

  function automatic void close_window();
    for (int p = 0; p < 2; p++) begin
      if (array_busy[p]) begin
        add_busy(p, array_start[p], $realtime);
        array_start[p] = $realtime;
      end
    end
    window_open = 1'b0;
    window_end = $realtime;
  endfunction

  function automatic real busy_ns(int plane);
    return busy_total[plane];
  endfunction

  function automatic void data_cycle(int plane, real fall, real rise);
    if (data_last_plane == plane && fall - data_rise_at[plane] <= 100.0) add_busy(plane, data_rise_at[plane], fall);
    add_busy(plane, fall, rise);
    data_rise_at[plane] = rise;
    data_last_plane = plane;
  endfunction

  // Fault injection and inspection
  // A failing operation ends after its full array time, or after
  // duration_ns when that is given (a part that stops at its first failed
  // verify)
  function automatic void inject_fail(int plane, int block, real duration_ns = 0.0);
    fail_blocks[(plane << 16) | block] = duration_ns;
  endfunction

  function automatic real array_time(real nominal);
    real duration;
    duration = nominal;
    foreach (group[i]) begin
      int key;
      key = (group[i].plane << 16) | group[i].block;
      if (fail_blocks.exists(key) && fail_blocks[key] > 0.0 && fail_blocks[key] < duration) duration = fail_blocks[key];
    end
    return duration;
  endfunction

  // Array operations that reached the die with this kind, planes, page and
  // block (-1 takes any)
  function automatic int count_operations(int kind, int plane_mask, int page, int block = -1);
    int count;
    count = 0;
    foreach (history[i]) begin
      if (int'(history[i].kind) == kind && history[i].plane_mask == plane_mask && (page < 0 || history[i].page == page) &&
          (block < 0 || history[i].block[0] == block || history[i].block[1] == block)) count++;
    end
    return count;
  endfunction

  function automatic void erase_times(int block, output real start_ns, output real end_ns);
    start_ns = -1.0;
    end_ns = -1.0;
    foreach (history[i]) begin
      if (history[i].kind == OP_ERASE && (history[i].block[0] == block || history[i].block[1] == block)) begin
        start_ns = history[i].start_ns;
        end_ns = history[i].end_ns;
        return;
      end
    end
  endfunction

  function automatic void written_keys(ref int keys[$]);
    keys.delete();
    foreach (array_pages[key]) keys.push_back(key);
  endfunction

  // Pages of the program in tPROG, which an FFh would abort
  function automatic void programming_keys(ref int keys[$]);
    keys.delete();
    if (busy && busy_kind == OP_PROGRAM) foreach (active[i]) keys.push_back(page_key(active[i].plane, active[i].block, active[i].page));
  endfunction

  function automatic bit page_written(int plane, int block, int page);
    return array_pages.exists(page_key(plane, block, page));
  endfunction

  function automatic logic [7:0] array_byte(int plane, int block, int page, int column);
    int key;
    key = page_key(plane, block, page);
    if (!array_pages.exists(key)) return 8'hff;
    return array_pages[key][column];
  endfunction

  function automatic logic [7:0] status_byte();
    logic [7:0] status;
    status = 8'h00;
    status[STATUS_WP_N] = wp_n;
    status[STATUS_RDY] = !busy;
    status[STATUS_ARDY] = !busy;
    status[STATUS_FAIL] = status_fail;
    return status;
  endfunction

  // Array operations
  task automatic start_operation(op_kind_t kind, real duration);
    int unsigned id;
    operation_id++;
    id = operation_id;
    busy = 1'b1;
    busy_kind = kind;
    confirm_at = $realtime;
    if (kind inside {OP_READ, OP_PROGRAM, OP_ERASE}) status_fail = 1'b0;
    current.kind = kind;
    current.plane_mask = 0;
    current.block = '{-1, -1};
    current.page = -1;
    current.start_ns = $realtime;
    current.end_ns = 0.0;
    current.failed = 1'b0;
    current.aborted = 1'b0;
    if (trace) $display("[%t] %s: %s planes %0d", $realtime, name(), kind.name(), active.size());
    foreach (active[i]) begin
      if (trace) $display("[%t] %s:   plane %0d block %0d page %0d", $realtime, name(), active[i].plane, active[i].block, active[i].page);
      current.plane_mask |= 1 << active[i].plane;
      current.block[active[i].plane] = active[i].block;
      current.page = active[i].page;
      if (kind != OP_RESET) begin
        array_busy[active[i].plane] = 1'b1;
        array_start[active[i].plane] = $realtime;
      end
    end
    if (kind inside {OP_READ, OP_PROGRAM, OP_ERASE}) begin
      history.push_back(current);
      current_index = history.size() - 1;
    end
    fork
      begin
        #(T_WB);
        if (operation_id == id && busy) rb_n = 1'b0;
      end
      begin
        #(duration);
        if (operation_id == id) finish_operation(1'b0);
      end
    join_none
  endtask

  function automatic void finish_operation(bit aborted);
    bit failed;
    failed = 1'b0;
    if (trace) $display("[%t] %s: %s ends%s", $realtime, name(), busy_kind.name(), aborted ? " (aborted)" : "");
    foreach (active[i]) begin
      int key;
      key = page_key(active[i].plane, active[i].block, active[i].page);
      if (array_busy[active[i].plane]) add_busy(active[i].plane, array_start[active[i].plane], $realtime);
      array_busy[active[i].plane] = 1'b0;
      if (fail_blocks.exists((active[i].plane << 16) | active[i].block) && busy_kind inside {OP_PROGRAM, OP_ERASE}) failed = 1'b1;
    end
    foreach (active[i]) begin
      int key;
      key = page_key(active[i].plane, active[i].block, active[i].page);
      case (busy_kind)
        OP_READ: begin
          for (int column = 0; column < PAGE_BYTES; column++) page_register[active[i].plane][column] = array_byte(active[i].plane, active[i].block, active[i].page, column);
        end
        OP_PROGRAM: begin
          if (aborted) begin
            page_t garbage;
            garbage = new[PAGE_BYTES];
            foreach (garbage[column]) garbage[column] = 8'($urandom);
            array_pages[key] = garbage;
          end
        end
        OP_ERASE: begin
          if (!failed || aborted) begin
            for (int page = 0; page < PAGES_PER_BLOCK; page++) array_pages.delete(page_key(active[i].plane, active[i].block, page));
          end
        end
        default: ;
      endcase
    end
    if (busy_kind inside {OP_READ, OP_PROGRAM, OP_ERASE}) begin
      history[current_index].end_ns = $realtime;
      history[current_index].failed = failed;
      history[current_index].aborted = aborted;
    end
    if (busy_kind == OP_READ) begin
      data_ready = !aborted;
      if (out_mode == OUT_NONE && !aborted) out_mode = OUT_DATA;
    end
    if (busy_kind inside {OP_PROGRAM, OP_ERASE}) status_fail = failed;
    if (busy_kind == OP_RESET && !aborted) resets_done++;
    busy = 1'b0;
    busy_kind = OP_NONE;
    active.delete();
    if (!aborted) begin
      if (rb_n == 1'b0) rb_rise_at = $realtime;
      rb_n = 1'b1;
    end
  endfunction

  // A program's pages enter the array at its confirm, so the bench can audit
  // them without waiting for tPROG; an abort overwrites them.
  function automatic void commit_pages();
    foreach (group[i]) begin
      int key;
      page_t data;
      if (fail_blocks.exists((group[i].plane << 16) | group[i].block)) continue;
      key = page_key(group[i].plane, group[i].block, group[i].page);
      if (array_pages.exists(key)) flag($sformatf("%s: page programmed twice without erase (plane %0d block %0d page %0d)", name(), group[i].plane, group[i].block, group[i].page));
      data = new[PAGE_BYTES];
      foreach (data[column]) data[column] = page_register[group[i].plane][column];
      array_pages[key] = data;
    end
  endfunction

  // Address decoding
  function automatic bit take_row(int first, output int plane, output int block, output int page);
    logic [23:0] row;
    row = {address_bytes[first + 2], address_bytes[first + 1], address_bytes[first]};
    page = int'(row[6:0]);
    plane = int'(row[7]);
    block = int'(row[18:8]);
    if (row[23:19] != 0) begin
      flag($sformatf("%s: row address %06h beyond the array", name(), row));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit take_column(output int column);
    column = int'({address_bytes[1], address_bytes[0]});
    if (column >= PAGE_BYTES) begin
      flag($sformatf("%s: column %0d beyond the page", name(), column));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit expect_addresses(int count, string what);
    if (address_bytes.size() != count) begin
      flag($sformatf("%s: %s with %0d address cycles, expected %0d", name(), what, address_bytes.size(), count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Program column and row after 80h, 81h or 85h
  function automatic void apply_program_address();
    int plane;
    int block;
    int page;
    int column;
    if (address_bytes.size() == 0) return;
    if (address_bytes.size() == 2) begin
      if (take_column(column)) in_column = column;
    end else if (address_bytes.size() == 5) begin
      if (take_column(column) && take_row(2, plane, block, page)) begin
        in_column = column;
        if (setup_command != 8'h85) begin
          for (int c = 0; c < PAGE_BYTES; c++) page_register[plane][c] = 8'hff;
        end
        in_plane = plane;
        in_block = block;
        in_page = page;
      end
    end else begin
      flag($sformatf("%s: program address of %0d cycles", name(), address_bytes.size()));
    end
    address_bytes.delete();
  endfunction

  function automatic bit group_check(member_t member);
    foreach (group[i]) begin
      if (group[i].plane == member.plane) begin
        flag($sformatf("%s: plane %0d twice in one multi-plane command", name(), member.plane));
        return 1'b0;
      end
      if (group_kind != OP_ERASE && group[i].page != member.page) begin
        flag($sformatf("%s: multi-plane pages differ (%0d and %0d)", name(), group[i].page, member.page));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Command cycles
  task automatic on_command(logic [7:0] code);
    member_t member;
    int column;
    real duration;

    if (busy && !(code inside {8'h70, 8'hff})) begin
      rejected_commands++;
      flag($sformatf("%s: command %02h while the die is busy", name(), code));
      ignoring = 1'b1;
      return;
    end
    ignoring = 1'b0;
    if (loading && !(code inside {8'h85, 8'h10, 8'h11, 8'h70, 8'hff})) begin
      flag($sformatf("%s: command %02h ends a program without confirm", name(), code));
      loading = 1'b0;
      group.delete();
    end
    if (setup_command == 8'h85 && loading) apply_program_address();

    case (code)
      8'hff: begin
        duration = T_RST_IDLE;
        if (busy && busy_kind == OP_PROGRAM) duration = T_RST_PROG;
        if (busy && busy_kind == OP_ERASE) duration = T_RST_BERS;
        if (busy && busy_kind != OP_RESET) finish_operation(1'b1);
        group.delete();
        address_bytes.delete();
        loading = 1'b0;
        data_ready = 1'b0;
        out_mode = OUT_NONE;
        status_fail = 1'b0;
        setup_command = code;
        active.delete();
        start_operation(OP_RESET, duration);
      end
      8'h70: begin
        out_mode = OUT_STATUS;
        resume_pending = 1'b0;
      end
      8'h00, 8'h05, 8'h06, 8'h60: begin
        setup_command = code;
        address_bytes.delete();
        resume_pending = (code == 8'h00) && data_ready;
      end
      8'h80, 8'h81: begin
        if (code == 8'h81 && group.size() == 0) flag($sformatf("%s: 81h without a preceding 11h", name()));
        if (code == 8'h80 && group.size() != 0 && group_kind != OP_PROGRAM) group.delete();
        setup_command = code;
        address_bytes.delete();
        loading = 1'b1;
        group_kind = OP_PROGRAM;
      end
      8'h85: begin
        if (!loading) flag($sformatf("%s: 85h outside a program", name()));
        setup_command = code;
        address_bytes.delete();
      end
      8'h10, 8'h11: begin
        apply_program_address();
        if (!loading) begin
          flag($sformatf("%s: %02h without a program setup", name(), code));
        end else begin
          member = '{plane: in_plane, block: in_block, page: in_page};
          void'(group_check(member));
          group.push_back(member);
          if (!wp_n) flag($sformatf("%s: program with WP# low", name()));
          loading = 1'b0;
          active = group;
          if (code == 8'h11) begin
            start_operation(OP_DBSY, T_DBSY);
          end else begin
            duration = array_time(T_PROG);
            commit_pages();
            group.delete();
            group_kind = OP_NONE;
            start_operation(OP_PROGRAM, duration);
          end
        end
        setup_command = code;
      end
      8'h30, 8'h32: begin
        int plane;
        int block;
        int page;
        if (setup_command != 8'h00 || !expect_addresses(5, "read")) begin
          flag($sformatf("%s: %02h without a read setup", name(), code));
        end else if (take_column(column) && take_row(2, plane, block, page)) begin
          if (group.size() != 0 && group_kind != OP_READ) group.delete();
          group_kind = OP_READ;
          member = '{plane: plane, block: block, page: page};
          void'(group_check(member));
          group.push_back(member);
          active = group;
          data_ready = 1'b0;
          resume_pending = 1'b0;
          out_mode = OUT_NONE;
          if (code == 8'h32) begin
            start_operation(OP_DBSY, T_DBSY);
          end else begin
            out_plane = plane;
            out_column = column;
            read_page = page;
            foreach (group[i]) read_block[group[i].plane] = group[i].block;
            group.delete();
            group_kind = OP_NONE;
            start_operation(OP_READ, T_R);
          end
        end
        setup_command = code;
        address_bytes.delete();
      end
      8'hd0, 8'hd1: begin
        int plane;
        int block;
        int page;
        if (setup_command != 8'h60 || !expect_addresses(3, "erase")) begin
          flag($sformatf("%s: %02h without an erase setup", name(), code));
        end else if (take_row(0, plane, block, page)) begin
          if (group.size() != 0 && group_kind != OP_ERASE) group.delete();
          group_kind = OP_ERASE;
          member = '{plane: plane, block: block, page: 0};
          void'(group_check(member));
          group.push_back(member);
          if (!wp_n) flag($sformatf("%s: erase with WP# low", name()));
          active = group;
          if (code == 8'hd1) begin
            start_operation(OP_DBSY, T_DBSY);
          end else begin
            duration = array_time(T_BERS);
            group.delete();
            group_kind = OP_NONE;
            start_operation(OP_ERASE, duration);
          end
        end
        setup_command = code;
        address_bytes.delete();
      end
      8'he0: begin
        int plane;
        int block;
        int page;
        if (!data_ready) begin
          flag($sformatf("%s: change read column with no page read", name()));
        end else if (setup_command == 8'h05 && expect_addresses(2, "change read column")) begin
          if (take_column(column)) out_column = column;
          out_mode = OUT_DATA;
        end else if (setup_command == 8'h06 && expect_addresses(5, "change read column enhanced")) begin
          if (take_column(column) && take_row(2, plane, block, page)) begin
            if (page != read_page || block != read_block[plane]) flag($sformatf("%s: 06h selects a page that was not read", name()));
            out_plane = plane;
            out_column = column;
          end
          out_mode = OUT_DATA;
        end else begin
          flag($sformatf("%s: E0h without 05h or 06h", name()));
        end
        setup_command = code;
        address_bytes.delete();
      end
      default: begin
        flag($sformatf("%s: unsupported command %02h", name(), code));
        setup_command = code;
      end
    endcase
  endtask

  task automatic on_address(logic [7:0] value);
    if (busy || ignoring) begin
      if (!ignoring) flag($sformatf("%s: address cycle while the die is busy", name()));
      return;
    end
    if (!(setup_command inside {8'h00, 8'h05, 8'h06, 8'h60, 8'h80, 8'h81, 8'h85})) begin
      flag($sformatf("%s: address cycle after command %02h", name(), setup_command));
      return;
    end
    resume_pending = 1'b0;
    address_bytes.push_back(value);
  endtask

  task automatic on_data(logic [7:0] value);
    if (busy || ignoring) begin
      if (!ignoring) flag($sformatf("%s: data cycle while the die is busy", name()));
      return;
    end
    if (!loading) begin
      flag($sformatf("%s: data cycle outside a program", name()));
      return;
    end
    apply_program_address();
    if (in_column >= PAGE_BYTES) begin
      flag($sformatf("%s: data beyond the page end", name()));
      return;
    end
    page_register[in_plane][in_column] = value;
    if (data_last_plane == in_plane && we_fall_at - data_fall_at > pause_ns) paused_columns.push_back(in_column);
    data_fall_at = we_fall_at;
    in_column++;
    data_cycle(in_plane, we_fall_at, $realtime);
  endtask

  // Pin watchers
  always @(cle) begin
    if (armed && $realtime - latched_at < T_CLH) violation("tCLH", $realtime - latched_at, T_CLH);
    cle_change_at = $realtime;
  end

  always @(ale) begin
    if (armed && $realtime - latched_at < T_ALH) violation("tALH", $realtime - latched_at, T_ALH);
    ale_change_at = $realtime;
  end

  always @(dq) begin
    if (armed && !dq_enable && $realtime - latched_at < T_DH) violation("tDH", $realtime - latched_at, T_DH);
    dq_change_at = $realtime;
  end

  always @(negedge ce_n) ce_fall_at = $realtime;

  always @(posedge ce_n) begin
    if (armed && $realtime - latched_at < T_CH) violation("tCH", $realtime - latched_at, T_CH);
    ce_rise_at = $realtime;
    if (dq_enable) begin
      output_id++;
      release_output(output_id, 30.0);
    end
  end

  always @(negedge we_n) begin
    if (armed && !ce_n) begin
      if ($realtime - we_fall_at < T_WC) violation("tWC", $realtime - we_fall_at, T_WC);
      if ($realtime - we_rise_at < T_WH) violation("tWH", $realtime - we_rise_at, T_WH);
      if ($realtime - selected_re_rise_at < T_RHW) violation("tRHW", $realtime - selected_re_rise_at, T_RHW);
      if (!re_n) flag($sformatf("%s: WE# falls while RE# is low", name()));
    end
    we_fall_at = $realtime;
  end

  always @(posedge we_n) begin
    logic [7:0] value;
    bit         selected;
    value = dq;
    selected = armed && (!ce_n || ce_rise_at == $realtime);
    if (selected) begin
      if (ce_n) violation("tCH", 0.0, T_CH);
      if ($realtime - we_fall_at < T_WP) violation("tWP", $realtime - we_fall_at, T_WP);
      if ($realtime - cle_change_at < T_CLS) violation("tCLS", $realtime - cle_change_at, T_CLS);
      if ($realtime - ale_change_at < T_ALS) violation("tALS", $realtime - ale_change_at, T_ALS);
      if ($realtime - ce_fall_at < T_CS) violation("tCS", $realtime - ce_fall_at, T_CS);
      if ($realtime - dq_change_at < T_DS) violation("tDS", $realtime - dq_change_at, T_DS);
      latched_at = $realtime;
      if (cle && !ale) begin
        on_command(value);
        command_address_at = $realtime;
        last_was_address = 1'b0;
        data_last_plane = -1;
      end else if (ale && !cle) begin
        on_address(value);
        command_address_at = $realtime;
        address_at = $realtime;
        last_was_address = 1'b1;
        data_last_plane = -1;
      end else if (!cle && !ale) begin
        if (last_was_address && $realtime - address_at < T_ADL) violation("tADL", $realtime - address_at, T_ADL);
        last_was_address = 1'b0;
        on_data(value);
      end else begin
        flag($sformatf("%s: CLE and ALE both high", name()));
      end
    end
    we_rise_at = $realtime;
  end

  // Data output
  task automatic release_output(int unsigned id, real after);
    fork
      begin
        #(after);
        if (output_id == id) dq_enable = 1'b0;
      end
    join_none
  endtask

  task automatic drive_after(int unsigned id, real after, logic [7:0] value);
    fork
      begin
        #(after);
        if (output_id == id) dq_value = value;
      end
    join_none
  endtask

  logic [7:0] out_byte;

  always @(negedge re_n) begin
    if (armed && !ce_n) begin
      if ($realtime - re_fall_at < T_RC) violation("tRC", $realtime - re_fall_at, T_RC);
      if ($realtime - re_rise_at < T_REH) violation("tREH", $realtime - re_rise_at, T_REH);
      if ($realtime - command_address_at < T_WHR) violation("tWHR", $realtime - command_address_at, T_WHR);
      if (rb_rise_at > re_fall_at && $realtime - rb_rise_at < T_RR) violation("tRR", $realtime - rb_rise_at, T_RR);
      if (!we_n) flag($sformatf("%s: RE# falls while WE# is low", name()));
      if (resume_pending) begin
        out_mode = OUT_DATA;
        resume_pending = 1'b0;
      end
      if (out_mode == OUT_STATUS) begin
        out_byte = status_byte();
      end else if (out_mode == OUT_DATA && !busy) begin
        if (out_column >= PAGE_BYTES) begin
          flag($sformatf("%s: data output beyond the page end", name()));
          out_byte = 8'hff;
        end else begin
          out_byte = page_register[out_plane][out_column];
        end
      end else begin
        flag($sformatf("%s: RE# with no output selected", name()));
        out_byte = 8'hff;
      end
      output_id++;
      dq_enable = 1'b1;
      dq_value = ~out_byte;
      drive_after(output_id, T_REA, out_byte);
      data_last_plane = (out_mode == OUT_DATA) ? data_last_plane : -1;
    end
    re_fall_at = $realtime;
  end

  always @(posedge re_n) begin
    if (armed && !ce_n) begin
      if ($realtime - re_fall_at < T_RP) violation("tRP", $realtime - re_fall_at, T_RP);
      selected_re_rise_at = $realtime;
      if (dq_enable) begin
        output_id++;
        drive_after(output_id, T_RHOH, ~out_byte);
        release_output(output_id, 40.0);
        if (out_mode == OUT_DATA) begin
          data_cycle(out_plane, re_fall_at, $realtime);
          out_column++;
          output_at = $realtime;
          output_bytes++;
        end
      end
    end
    re_rise_at = $realtime;
  end

endmodule
