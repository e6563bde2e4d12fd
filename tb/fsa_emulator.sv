// Flash controller in the emulator, driving the emulated target port
`timescale 1ns/1ps

module fsa_emulator (
  inout  wire  [7:0] dq,
  output logic       ce_n,
  output logic       cle,
  output logic       ale,
  output logic       we_n,
  output logic       re_n,
  output logic       wp_n,
  input  wire        rb_n
);
  import fsa_tb_pkg::*;

  // Strobe settings, in core cycles of cycle_ns
  real cycle_ns = 8.695;
  int  we_low = TGT_WE_LOW;
  int  we_high = TGT_WE_HIGH;
  int  re_low = TGT_RE_LOW;
  int  re_high = TGT_RE_HIGH;
  int  jitter_ps = 150;
  real poll_ns = 1000.0;

  logic       dq_enable = 1'b0;
  logic [7:0] dq_value = 8'h00;

  assign dq = dq_enable ? dq_value : 8'bz;

  initial begin
    ce_n = 1'b1;
    cle = 1'b0;
    ale = 1'b0;
    we_n = 1'b1;
    re_n = 1'b1;
    wp_n = 1'b1;
  end

  // Port ownership between LUN threads
  bit          port_locked = 1'b0;
  int unsigned bytes_written = 0;
  int unsigned bytes_read = 0;
  int unsigned read_cycles = 0;

  task automatic acquire();
    while (port_locked) wait (!port_locked);
    port_locked = 1'b1;
  endtask

  task automatic release_port();
    port_locked = 1'b0;
  endtask

  // Waits are whole core cycles plus a small random slack, so the strobes
  // never sit at a fixed phase of core_clk.
  task automatic wait_cycles(int cycles);
    if (cycles > 0) #(cycles * cycle_ns + real'($urandom_range(jitter_ps, 0)) / 1000.0);
  endtask

  // Target output checks: the byte sampled at RE# rising must have settled
  // within 4 core cycles of RE# falling and at least 4 before RE# rising,
  // and must hold 2 after it.
  real ce_fall_at = -1.0e9;
  real we_rise_at = -1.0e9;
  real re_fall_at = -1.0e9;
  real re_rise_at = -1.0e9;
  real dq_change_at = -1.0e9;
  bit  sampled = 1'b0;

  always @(dq) begin
    if (!dq_enable) begin
      if (sampled && $realtime - re_rise_at < TGT_OUT_HOLD * cycle_ns - 0.001)
        flag($sformatf("emulator: tgt_dq changed %0.3f ns after RE# rose, hold is %0d core cycles", $realtime - re_rise_at, TGT_OUT_HOLD));
      dq_change_at = $realtime;
    end
  end

  // Bus cycles
  task automatic select();
    ce_n = 1'b0;
    ce_fall_at = $realtime;
  endtask

  task automatic deselect();
    cle = 1'b0;
    ale = 1'b0;
    dq_enable = 1'b0;
    ce_n = 1'b1;
  endtask

  task automatic write_cycle(bit command_latch, bit address_latch, logic [7:0] value);
    if (ce_n) select();
    if (!dq_enable) begin
      while ($realtime - re_rise_at < TGT_RE_TO_DRIVE * cycle_ns) wait_cycles(1);
      if (sampled && dq !== 8'hff) flag($sformatf("emulator: tgt_dq still driven (%02h) %0.3f ns after RE# rose", dq, $realtime - re_rise_at));
    end
    sampled = 1'b0;
    cle = command_latch;
    ale = address_latch;
    dq_enable = 1'b1;
    dq_value = value;
    we_n = 1'b0;
    wait_cycles(we_low);
    we_n = 1'b1;
    we_rise_at = $realtime;
    wait_cycles(we_high);
  endtask

  task automatic command(logic [7:0] code);
    write_cycle(1'b1, 1'b0, code);
  endtask

  // A confirm is followed by the wait before the first look at status
  real confirm_at = -1.0e9;

  task automatic confirm(logic [7:0] code);
    command(code);
    confirm_at = we_rise_at;
    wait_cycles(TGT_CONFIRM_TO_LOOK - we_high);
  endtask

  task automatic address(logic [7:0] value);
    write_cycle(1'b0, 1'b1, value);
  endtask

  task automatic column_address(int column);
    address(column[7:0]);
    address(column[15:8]);
  endtask

  task automatic row_address(logic [23:0] row);
    address(row[7:0]);
    address(row[15:8]);
    address(row[23:16]);
  endtask

  task automatic data_pattern(int unsigned seed, int column, int count);
    for (int i = 0; i < count; i++) begin
      write_cycle(1'b0, 1'b0, pattern_byte(seed, column + i));
    end
    bytes_written += count;
  endtask

  // Turn the bus round before the first read cycle
  task automatic turnaround(int cycles = TGT_WHR_STATUS);
    cle = 1'b0;
    ale = 1'b0;
    dq_enable = 1'b0;
    wait_cycles(cycles - we_high);
  endtask

  task automatic read_cycle(output logic [7:0] value);
    if (ce_n) select();
    dq_enable = 1'b0;
    if ($realtime - ce_fall_at < TGT_CE_TO_RE * cycle_ns) wait_cycles(TGT_CE_TO_RE);
    re_n = 1'b0;
    re_fall_at = $realtime;
    wait_cycles(re_low);
    if ($realtime - dq_change_at < TGT_OUT_VALID * cycle_ns - 0.001)
      flag($sformatf("emulator: tgt_dq stable only %0.3f ns before RE# rose, needs %0d core cycles", $realtime - dq_change_at, TGT_OUT_VALID));
    if (dq_change_at - re_fall_at > TGT_OUT_VALID * cycle_ns + 0.001)
      flag($sformatf("emulator: tgt_dq settled %0.3f ns after RE# fell, allowed %0d core cycles", dq_change_at - re_fall_at, TGT_OUT_VALID));
    value = dq;
    re_n = 1'b1;
    re_rise_at = $realtime;
    sampled = 1'b1;
    read_cycles++;
    wait_cycles(re_high);
  endtask

  task automatic read_bytes(int count, ref logic [7:0] values[$]);
    logic [7:0] value;
    values.delete();
    for (int i = 0; i < count; i++) begin
      read_cycle(value);
      values.push_back(value);
    end
    bytes_read += count;
  endtask

  // Addresses
  function automatic logic [23:0] row_of(int lun, int plane, int block, int page);
    logic [23:0] row;
    row = '0;
    row[6:0] = page[6:0];
    row[8:7] = plane[1:0];
    row[19:9] = block[10:0];
    row[20] = lun[0];
    return row;
  endfunction

  // Status
  task automatic status_enhanced(int lun, output logic [7:0] status);
    command(8'h78);
    row_address(row_of(lun, 0, 0, 0));
    turnaround(TGT_WHR_STATUS);
    read_cycle(status);
  endtask

  task automatic status_plain(output logic [7:0] status);
    command(8'h70);
    turnaround(TGT_WHR_STATUS);
    read_cycle(status);
  endtask

  // Poll one LUN by 78h until RDY, giving the port up between polls; with
  // hold set the port stays selected and held once the LUN is ready.
  task automatic wait_ready(int lun, output logic [7:0] status, input bit hold = 1'b0, input real timeout_ns = 3.0e6, input real first_poll_ns = 0.0);
    real started;
    started = $realtime;
    if (first_poll_ns > 0.0) #(first_poll_ns);
    forever begin
      acquire();
      status_enhanced(lun, status);
      if (hold && status[STATUS_RDY]) break;
      deselect();
      release_port();
      if (status[STATUS_RDY]) break;
      if ($realtime - started > timeout_ns) begin
        flag($sformatf("emulator: LUN %0d not ready after %0.1f us", lun, timeout_ns / 1000.0));
        break;
      end
      #(poll_ns);
    end
  endtask

  // Operation sequences; the caller holds the port
  task automatic program_setup(logic [7:0] code, int lun, int plane, int block, int page, int column);
    command(code);
    column_address(column);
    row_address(row_of(lun, plane, block, page));
  endtask

  task automatic program_page(int lun, int plane, int block, int page, int unsigned seed, logic [7:0] setup, logic [7:0] confirm_code);
    program_setup(setup, lun, plane, block, page, 0);
    data_pattern(seed, 0, PAGE_BYTES);
    confirm(confirm_code);
  endtask

  task automatic change_write_column(int column);
    command(8'h85);
    column_address(column);
  endtask

  task automatic read_setup(int lun, int plane, int block, int page, int column, logic [7:0] confirm_code);
    command(8'h00);
    column_address(column);
    row_address(row_of(lun, plane, block, page));
    confirm(confirm_code);
  endtask

  task automatic erase_setup(int lun, int plane, int block, logic [7:0] confirm_code);
    command(8'h60);
    row_address(row_of(lun, plane, block, 0));
    confirm(confirm_code);
  endtask

  // Back to data output of the selected LUN
  task automatic resume_data();
    command(8'h00);
    turnaround(TGT_WHR_DATA);
  endtask

  task automatic change_read_column(int column, int turnaround_cycles = TGT_WHR_DATA);
    command(8'h05);
    column_address(column);
    command(8'he0);
    turnaround(turnaround_cycles);
  endtask

  task automatic change_read_column_enhanced(int lun, int plane, int block, int page, int column, int turnaround_cycles = TGT_WHR_DATA);
    command(8'h06);
    column_address(column);
    row_address(row_of(lun, plane, block, page));
    command(8'he0);
    turnaround(turnaround_cycles);
  endtask

endmodule
