// Reference model of the emulated target: page contents and status outcomes
`timescale 1ns/1ps

module fsa_ref_model;
  import fsa_tb_pkg::*;

  // Bit 8 of a byte marks it known. A column that a program leaves unwritten
  // takes whatever its page buffer held, so it is not checked.
  typedef logic [8:0] page_t[];

  // Expected contents of programmed pages; a page that is absent is erased
  page_t       pages[int];
  bit          unknown[int];
  page_t       pending[int];

  // Expected outcomes and counters
  int unsigned reads_checked = 0;
  int unsigned bytes_checked = 0;
  int unsigned read_fails_expected = 0;
  int unsigned program_fails_expected = 0;
  int unsigned buffer_waits_expected = 0;

  function automatic int key(int lun, int plane, int block, int page);
    return (lun << 24) | (plane << 20) | (block << 8) | page;
  endfunction

  function automatic int lun_of(int page_key);
    return (page_key >> 24) & 1;
  endfunction

  function automatic int plane_of(int page_key);
    return (page_key >> 20) & 3;
  endfunction

  function automatic int block_of(int page_key);
    return (page_key >> 8) & 12'hfff;
  endfunction

  function automatic int page_of(int page_key);
    return page_key & 8'h7f;
  endfunction

  // Program: the page register starts erased, bytes land at their columns
  function automatic void program_begin(int lun, int plane, int block, int page);
    page_t image;
    image = new[PAGE_BYTES];
    foreach (image[column]) image[column] = 9'h0ff;
    pending[key(lun, plane, block, page)] = image;
  endfunction

  function automatic void program_data(int lun, int plane, int block, int page, int column, int unsigned seed, int count);
    int page_key;
    page_key = key(lun, plane, block, page);
    if (!pending.exists(page_key)) begin
      flag($sformatf("reference model: data for LUN %0d plane %0d block %0d page %0d without a program", lun, plane, block, page));
      return;
    end
    for (int i = 0; i < count && column + i < PAGE_BYTES; i++) pending[page_key][column + i] = {1'b1, pattern_byte(seed, column + i)};
  endfunction

  function automatic void program_commit(int lun, int plane, int block, int page);
    int page_key;
    page_key = key(lun, plane, block, page);
    if (!pending.exists(page_key)) return;
    pages[page_key] = pending[page_key];
    pending.delete(page_key);
    unknown.delete(page_key);
  endfunction

  // A failed or aborted program leaves the page undefined
  function automatic void program_lost(int lun, int plane, int block, int page);
    int page_key;
    page_key = key(lun, plane, block, page);
    pending.delete(page_key);
    pages.delete(page_key);
    unknown[page_key] = 1'b1;
  endfunction

  function automatic void program_page(int lun, int plane, int block, int page, int unsigned seed);
    program_begin(lun, plane, block, page);
    program_data(lun, plane, block, page, 0, seed, PAGE_BYTES);
    program_commit(lun, plane, block, page);
  endfunction

  function automatic void erase_block(int lun, int plane, int block);
    for (int page = 0; page < PAGES_PER_BLOCK; page++) begin
      pages.delete(key(lun, plane, block, page));
      unknown.delete(key(lun, plane, block, page));
    end
  endfunction

  function automatic void block_lost(int lun, int plane, int block);
    for (int page = 0; page < PAGES_PER_BLOCK; page++) begin
      pages.delete(key(lun, plane, block, page));
      unknown[key(lun, plane, block, page)] = 1'b1;
    end
  endfunction

  function automatic bit is_known(int lun, int plane, int block, int page);
    return !unknown.exists(key(lun, plane, block, page));
  endfunction

  function automatic logic [8:0] expected(int lun, int plane, int block, int page, int column);
    int page_key;
    page_key = key(lun, plane, block, page);
    if (column >= PAGE_BYTES) return {1'b1, TGT_FILL};
    if (!pages.exists(page_key)) return 9'h1ff;
    return pages[page_key][column];
  endfunction

  // Scoreboard for one read burst
  function automatic void check_read(int lun, int plane, int block, int page, int column, ref logic [7:0] values[$], input bit failed, input logic [7:0] fail_pattern, input string what = "");
    int mismatches;
    string lead;
    mismatches = 0;
    lead = (what == "") ? "" : {what, ", "};
    reads_checked++;
    if (!failed && !is_known(lun, plane, block, page)) return;
    foreach (values[i]) begin
      logic [8:0] want;
      want = failed ? {1'b1, fail_pattern} : expected(lun, plane, block, page, column + i);
      if (!want[8]) continue;
      bytes_checked++;
      if (values[i] !== want[7:0]) begin
        mismatches++;
        if (mismatches <= 4)
          flag($sformatf("scoreboard: %sLUN %0d plane %0d block %0d page %0d column %0d read %02h, expected %02h%s", lead, lun, plane, block, page, column + i, values[i], want[7:0], failed ? " (fail pattern)" : ""));
      end
    end
    if (mismatches > 4) flag($sformatf("scoreboard: %s%0d mismatching bytes in that read", lead, mismatches));
  endfunction

  // Status outcome of a completed operation
  function automatic void check_status(int lun, logic [7:0] status, bit want_fail, string what);
    if (!status[STATUS_RDY]) flag($sformatf("scoreboard: %s on LUN %0d completed without RDY (status %02h)", what, lun, status));
    if (status[STATUS_FAIL] !== want_fail)
      flag($sformatf("scoreboard: %s on LUN %0d gave FAIL=%0b, expected %0b (status %02h)", what, lun, status[STATUS_FAIL], want_fail, status));
  endfunction

endmodule
