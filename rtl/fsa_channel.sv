// Channel engine: the core-side mover and the NAND-side sequencer joined by
// four asynchronous FIFOs (commands, program data, read data, events). Each
// side also sees the other side's reset, as a level synchronized to its own
// clock: the core side is held while the NAND domain is in reset, and the
// sequencer restarts with FFh on both dies when the core domain is reset.
module fsa_channel
  import fsa_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           nand_clk,
  input  logic           nand_rst_n,
  input  logic           test_mode,
  input  logic           scan_en,

  // Core side
  input  logic           cmd_valid,
  input  channel_cmd_t   cmd,
  output logic           cmd_ready,
  output logic           event_valid,
  output channel_event_t event_data,
  output logic           in_reset,
  output logic           idle,

  // Crossbar master, core clock
  output logic           xbar_req_valid,
  output xbar_req_t      xbar_req,
  input  logic           xbar_req_ready,
  input  logic           xbar_rsp_valid,
  input  logic [63:0]    xbar_rsp_data,

  // NAND pins, nand_clk
  input  logic [7:0]     dq_in,
  output logic [7:0]     dq_out,
  output logic           dq_oe,
  output logic [1:0]     ce_n,
  output logic           cle,
  output logic           ale,
  output logic           we_n,
  output logic           re_n,
  output logic           wp_n,
  input  logic [1:0]     rb_n
);

  // Read FIFO entry: the data and the page-buffer word they go to
  typedef struct packed {
    logic                 die;
    logic                 plane;
    logic                 sector_end;
    logic                 page_end;
    logic [2:0]           buffer;
    logic [WORD_BITS-1:0] word;
    logic [63:0]          data;
  } read_entry_t;

  // Reset crossing. The core side (the mover and the scheduler's view of
  // the channel) takes the NAND domain's reset through its reset
  // synchronizer and then only as a level through a two-flop fsa_sync, so it
  // is cleared and released at core_clk edges and the channel's outputs to
  // the core change only on them. The FIFOs hold their sides the same way.
  logic nand_reset_seen_n;
  logic nand_running;
  logic core_reset_seen_n;
  logic core_side_rst_n;
  logic core_in_reset;

  fsa_reset_sync u_nand_reset_to_core (
    .clk(core_clk),
    .arst_n(nand_rst_n),
    .hold(1'b0),
    .test_mode(test_mode),
    .rst_n(nand_reset_seen_n)
  );

  fsa_sync u_nand_reset_level (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(nand_reset_seen_n),
    .q(nand_running)
  );

  assign core_side_rst_n = core_rst_n & (test_mode ? nand_reset_seen_n : nand_running);
  assign in_reset = ~nand_running;

  fsa_reset_sync u_core_reset_to_nand (
    .clk(nand_clk),
    .arst_n(core_rst_n),
    .hold(1'b0),
    .test_mode(test_mode),
    .rst_n(core_reset_seen_n)
  );

  // The sequencer keeps running through a core reset, so it takes the reset
  // as a synchronized level and ends its bus cycle before it acts
  fsa_sync u_core_reset_level (
    .clk(nand_clk),
    .rst_n(nand_rst_n),
    .d(~core_reset_seen_n),
    .q(core_in_reset)
  );

  // Commands
  logic         cmd_room;
  logic         cmd_accept;
  logic         nand_cmd_valid;
  channel_cmd_t nand_cmd;
  logic         nand_cmd_pop;
  logic         cmd_fifo_ready;

  assign cmd_ready = cmd_fifo_ready & cmd_room;
  assign cmd_accept = cmd_valid & cmd_ready;

  fsa_async_fifo #(
    .WIDTH($bits(channel_cmd_t)),
    .DEPTH_BITS(1)
  ) u_cmd_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_valid(cmd_valid & cmd_room),
    .wr_data(cmd),
    .wr_ready(cmd_fifo_ready),
    .rd_clk(nand_clk),
    .rd_rst_n(nand_rst_n),
    .rd_valid(nand_cmd_valid),
    .rd_data(nand_cmd),
    .rd_ready(nand_cmd_pop),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // Program data: four words cover the refill loop (read pointer across,
  // crossbar grant and read latency, write pointer back) of about 150 ns,
  // against a word every 320 ns on the bus
  logic        core_write_valid;
  logic [63:0] core_write_data;
  logic        core_write_ready;
  logic        nand_write_valid;
  logic [63:0] nand_write_data;
  logic        nand_write_pop;

  fsa_async_fifo #(
    .WIDTH(64),
    .DEPTH_BITS(2)
  ) u_write_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_valid(core_write_valid),
    .wr_data(core_write_data),
    .wr_ready(core_write_ready),
    .rd_clk(nand_clk),
    .rd_rst_n(nand_rst_n),
    .rd_valid(nand_write_valid),
    .rd_data(nand_write_data),
    .rd_ready(nand_write_pop),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // Read data: a word every 480 ns is stored within a few core cycles, so
  // two entries never fill
  read_entry_t nand_read_entry;
  logic        nand_read_push;
  logic        nand_read_ready;
  read_entry_t core_read_entry;
  logic        core_read_valid;
  logic        core_read_pop;

  fsa_async_fifo #(
    .WIDTH($bits(read_entry_t)),
    .DEPTH_BITS(1)
  ) u_read_fifo (
    .wr_clk(nand_clk),
    .wr_rst_n(nand_rst_n),
    .wr_valid(nand_read_push),
    .wr_data(nand_read_entry),
    .wr_ready(nand_read_ready),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_valid(core_read_valid),
    .rd_data(core_read_entry),
    .rd_ready(core_read_pop),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // Events from the NAND side
  logic           nand_event_push;
  channel_event_t nand_event;
  logic           nand_event_ready;
  logic           core_event_valid;
  channel_event_t core_event;
  logic           core_event_pop;

  fsa_async_fifo #(
    .WIDTH($bits(channel_event_t)),
    .DEPTH_BITS(1)
  ) u_event_fifo (
    .wr_clk(nand_clk),
    .wr_rst_n(nand_rst_n),
    .wr_valid(nand_event_push),
    .wr_data(nand_event),
    .wr_ready(nand_event_ready),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_valid(core_event_valid),
    .rd_data(core_event),
    .rd_ready(core_event_pop),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // Core side
  fsa_channel_mover u_mover (
    .clk(core_clk),
    .rst_n(core_side_rst_n),
    .scan_en(scan_en),
    .program_accept(cmd_accept && cmd.op == OP_PROGRAM),
    .program_planes(cmd.planes),
    .program_buffer({cmd.plane[1].buffer, cmd.plane[0].buffer}),
    .cmd_accept(cmd_accept),
    .cmd_room(cmd_room),
    .write_valid(core_write_valid),
    .write_data(core_write_data),
    .write_ready(core_write_ready),
    .read_valid(core_read_valid),
    .read_data(core_read_entry.data),
    .read_buffer(core_read_entry.buffer),
    .read_word(core_read_entry.word),
    .read_die(core_read_entry.die),
    .read_plane(core_read_entry.plane),
    .read_sector_end(core_read_entry.sector_end),
    .read_page_end(core_read_entry.page_end),
    .read_pop(core_read_pop),
    .nand_event_valid(core_event_valid),
    .nand_event(core_event),
    .nand_event_pop(core_event_pop),
    .event_valid(event_valid),
    .event_data(event_data),
    .idle(idle),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req(xbar_req),
    .xbar_req_ready(xbar_req_ready),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_data(xbar_rsp_data)
  );

  // NAND side
  fsa_channel_sequencer u_sequencer (
    .clk(nand_clk),
    .rst_n(nand_rst_n),
    .scan_en(scan_en),
    .core_in_reset(core_in_reset),
    .cmd_valid(nand_cmd_valid),
    .cmd(nand_cmd),
    .cmd_pop(nand_cmd_pop),
    .write_valid(nand_write_valid),
    .write_data(nand_write_data),
    .write_pop(nand_write_pop),
    .read_push(nand_read_push),
    .read_data(nand_read_entry.data),
    .read_buffer(nand_read_entry.buffer),
    .read_word(nand_read_entry.word),
    .read_die(nand_read_entry.die),
    .read_plane(nand_read_entry.plane),
    .read_sector_end(nand_read_entry.sector_end),
    .read_page_end(nand_read_entry.page_end),
    .read_ready(nand_read_ready),
    .event_push(nand_event_push),
    .event_data(nand_event),
    .event_ready(nand_event_ready),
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

endmodule
