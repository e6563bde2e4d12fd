// Target front end: the ONFI target with two LUNs that the emulator sees.
// The pins are synchronized to the core clock and decoded into commands.
// Each LUN runs its own busy timer and status, program and read data move
// between the byte stream and the page buffers through crossbar master 0,
// and the descriptors of a command go to the queue at its last confirm.
module fsa_target
  import fsa_pkg::*;
  import fsa_target_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Emulator pins, asynchronous to clk
  input  logic [7:0]            dq_in,
  output logic [7:0]            dq_out,
  output logic                  dq_oe,
  input  logic                  ce_n,
  input  logic                  cle,
  input  logic                  ale,
  input  logic                  we_n,
  input  logic                  re_n,
  input  logic                  wp_n,
  output logic                  rb_n,

  // Emulated array times in core cycles
  input  logic [TIMER_BITS-1:0] t_read,
  input  logic [TIMER_BITS-1:0] t_prog,
  input  logic [TIMER_BITS-1:0] t_bers,

  // Command queue
  output logic                  desc_valid,
  output descriptor_t           desc,
  input  logic                  desc_ready,
  input  logic [8:0]            queue_free,

  // Crossbar master 0
  output logic                  xbar_req_valid,
  output xbar_req_t             xbar_req,
  input  logic                  xbar_req_ready,
  input  logic                  xbar_rsp_valid,
  input  logic [63:0]           xbar_rsp_data,

  // Channel engine reports, one per channel
  input  logic [1:0]            event_valid,
  input  channel_event_t [1:0]  events,

  // Issued operations that a channel reset cut short
  input  logic                  abort_valid,
  input  logic                  abort_channel,
  input  channel_cmd_t          abort_cmd,

  // Buffers held by anyone, for the BIST start rule
  output logic [NUM_BUFFERS-1:0] buffer_busy,

  // An accepted BIST run; both LUNs stay busy until the next core reset
  input  logic                  bist_busy,

  // Counter strobes
  output logic                  read_fail_event,
  output logic                  buffer_wait_event,
  output logic                  program_fail_event
);

  // Pins
  logic       byte_valid;
  logic       byte_command;
  logic       byte_address;
  logic [7:0] byte_value;
  logic       read_strobe;
  logic       read_active;
  logic       write_protect_n;

  fsa_target_strobe u_strobe (
    .clk(clk),
    .rst_n(rst_n),
    .dq_in(dq_in),
    .ce_n(ce_n),
    .cle(cle),
    .ale(ale),
    .we_n(we_n),
    .re_n(re_n),
    .wp_n(wp_n),
    .byte_valid(byte_valid),
    .byte_command(byte_command),
    .byte_address(byte_address),
    .byte_value(byte_value),
    .read_strobe(read_strobe),
    .read_active(read_active),
    .write_protect_n(write_protect_n)
  );

  // BIST lock
  logic bist_lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_lock <= 1'b0;
    end else if (bist_busy) begin
      bist_lock <= 1'b1;
    end
  end

  // Decoder
  logic [1:0]             lun_busy;
  logic [1:0]             lun_ready;
  logic [1:0]             group_open;
  op_t  [1:0]             group_op;
  logic [1:0][3:0]        group_valid;

  logic                   command_seen;
  logic                   reset_request;
  logic                   output_start;
  output_mode_t           output_mode;
  logic                   selected_lun;
  logic                   column_change;
  logic                   column_plane_change;
  logic [COLUMN_BITS-1:0] column_value;
  logic [1:0]             column_plane;
  logic                   sequence_open;
  op_t                    sequence_op;
  logic                   sequence_lun;
  logic                   write_open;
  logic                   write_column_change;
  logic [COLUMN_BITS-1:0] write_column;
  logic                   write_lun;
  logic                   data_valid;
  logic [7:0]             data_value;
  logic                   confirm_valid;
  op_t                    confirm_op;
  logic                   confirm_final;
  logic                   confirm_read_final;
  logic                   confirm_lun;
  logic [1:0]             confirm_plane;
  logic [10:0]            confirm_block;
  logic [6:0]             confirm_page;
  logic [COLUMN_BITS-1:0] confirm_column;

  assign lun_ready = ~lun_busy & {2{~bist_lock}};

  fsa_target_decode u_decode (
    .clk(clk),
    .rst_n(rst_n),
    .byte_valid(byte_valid),
    .byte_command(byte_command),
    .byte_address(byte_address),
    .byte_value(byte_value),
    .lun_ready(lun_ready),
    .write_protect_n(write_protect_n),
    .open_valid(group_open),
    .open_op(group_op),
    .open_planes(group_valid),
    .command_seen(command_seen),
    .reset_request(reset_request),
    .output_start(output_start),
    .output_mode(output_mode),
    .selected_lun(selected_lun),
    .column_change(column_change),
    .column_plane_change(column_plane_change),
    .column_value(column_value),
    .column_plane(column_plane),
    .sequence_open(sequence_open),
    .sequence_op(sequence_op),
    .sequence_lun(sequence_lun),
    .write_open(write_open),
    .write_column_change(write_column_change),
    .write_column(write_column),
    .write_lun(write_lun),
    .data_valid(data_valid),
    .data_value(data_value),
    .confirm_valid(confirm_valid),
    .confirm_op(confirm_op),
    .confirm_final(confirm_final),
    .confirm_read_final(confirm_read_final),
    .confirm_lun(confirm_lun),
    .confirm_plane(confirm_plane),
    .confirm_block(confirm_block),
    .confirm_page(confirm_page),
    .confirm_column(confirm_column)
  );

  // LUNs
  logic [1:0]                        buffer_reserved;
  logic [1:0][2:0]                   reserved_buffer;
  logic [1:0]                        queue_reserved;
  logic [NUM_BUFFERS-1:0]            read_ok;
  logic [1:0]                        buffer_request;
  logic [1:0]                        queue_request;
  logic [1:0]                        waiting;
  logic [1:0]                        discard;
  logic [1:0]                        fill;
  logic [1:0]                        take;
  logic [1:0]                        queue_program;
  logic [1:0]                        queue_read;
  logic [1:0]                        abandon;
  logic [1:0]                        group_pending;
  plane_entry_t [1:0][3:0]           group_entries;
  logic [1:0][3:0]                   group_number;
  logic [1:0]                        group_written;
  logic [1:0]                        real_fail;
  logic [1:0]                        status_fail;
  logic [1:0]                        source_valid;
  logic [1:0][2:0]                   source_buffer;
  logic [1:0][COLUMN_BITS-1:0]       read_column;
  logic [1:0]                        read_advance;
  logic [1:0]                        lun_read_fail;
  logic [1:0]                        lun_buffer_wait;
  logic [1:0]                        lun_program_fail;

  for (genvar l = 0; l < 2; l++) begin : g_lun
    // A real FAIL: a failed program or erase status, or one cut short by a
    // reset of the channel's NAND domain
    assign real_fail[l] = (event_valid[l] & (events[l].kind == EV_OP_DONE) & events[l].fail)
                        | (abort_valid & (abort_channel == l[0]) & (abort_cmd.op != OP_READ));

    fsa_target_lun #(
      .LUN(l[0])
    ) u_lun (
      .clk(clk),
      .rst_n(rst_n),
      .t_read(t_read),
      .t_prog(t_prog),
      .t_bers(t_bers),
      .reset_request(reset_request),
      .sequence_open(sequence_open),
      .sequence_op(sequence_op),
      .sequence_lun(sequence_lun),
      .confirm_valid(confirm_valid),
      .confirm_op(confirm_op),
      .confirm_final(confirm_final),
      .confirm_read_final(confirm_read_final),
      .confirm_lun(confirm_lun),
      .confirm_plane(confirm_plane),
      .confirm_block(confirm_block),
      .confirm_page(confirm_page),
      .confirm_column(confirm_column),
      .column_change(column_change),
      .column_plane_change(column_plane_change),
      .column_value(column_value),
      .column_plane(column_plane),
      .selected_lun(selected_lun),
      .read_advance(read_advance[l]),
      .buffer_reserved(buffer_reserved[l]),
      .reserved_buffer(reserved_buffer[l]),
      .queue_reserved(queue_reserved[l]),
      .read_ok(read_ok),
      .buffer_request(buffer_request[l]),
      .queue_request(queue_request[l]),
      .waiting(waiting[l]),
      .discard(discard[l]),
      .fill(fill[l]),
      .take(take[l]),
      .queue_program(queue_program[l]),
      .queue_read(queue_read[l]),
      .abandon(abandon[l]),
      .group_open(group_open[l]),
      .group_pending(group_pending[l]),
      .group_op(group_op[l]),
      .group_valid(group_valid[l]),
      .group_entries(group_entries[l]),
      .group_number(group_number[l]),
      .group_written(group_written[l]),
      .real_fail(real_fail[l]),
      .busy(lun_busy[l]),
      .status_fail(status_fail[l]),
      .source_valid(source_valid[l]),
      .source_buffer(source_buffer[l]),
      .read_column(read_column[l]),
      .read_fail_event(lun_read_fail[l]),
      .buffer_wait_event(lun_buffer_wait[l]),
      .program_fail_event(lun_program_fail[l])
    );
  end

  // Page buffer ownership and reservations
  fsa_target_buffers u_buffers (
    .clk(clk),
    .rst_n(rst_n),
    .buffer_request(buffer_request),
    .queue_request(queue_request),
    .waiting(waiting),
    .queue_free(queue_free),
    .group_written(group_written),
    .buffer_reserved(buffer_reserved),
    .reserved_buffer(reserved_buffer),
    .queue_reserved(queue_reserved),
    .discard(discard),
    .fill(fill),
    .take(take),
    .take_plane({confirm_plane, confirm_plane}),
    .queue_program(queue_program),
    .queue_read(queue_read),
    .abandon(abandon),
    .event_valid(event_valid),
    .events(events),
    .abort_valid(abort_valid),
    .abort_channel(abort_channel),
    .abort_cmd(abort_cmd),
    .read_ok(read_ok),
    .buffer_busy(buffer_busy)
  );

  // Page data
  logic       write_idle;
  logic       cache_clear;
  logic       data_hit;
  logic [7:0] data_byte;

  assign cache_clear = reset_request | sequence_open | confirm_valid;

  // Data source of the selected LUN, registered to keep the LUN select off
  // the cache lookup path. A column change moves the LUN select a cycle
  // ahead of that LUN's read column and plane, so the source reads as
  // invalid for that cycle. Otherwise the cache would start a fetch for the
  // stale column and delay the new column's first word past the RE# turnaround.
  logic                   source_valid_selected;
  logic [2:0]             source_buffer_selected;
  logic [COLUMN_BITS-1:0] source_column_selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid_selected <= 1'b0;
      source_buffer_selected <= '0;
      source_column_selected <= '0;
    end else begin
      source_valid_selected <= source_valid[selected_lun] & ~column_change;
      source_buffer_selected <= source_buffer[selected_lun];
      source_column_selected <= read_column[selected_lun];
    end
  end

  fsa_target_data u_data (
    .clk(clk),
    .rst_n(rst_n),
    .write_open(write_open),
    .write_column_change(write_column_change),
    .write_column(write_column),
    .write_buffer(reserved_buffer[write_lun]),
    .data_valid(data_valid),
    .data_value(data_value),
    .flush(command_seen),
    .write_idle(write_idle),
    .cache_clear(cache_clear),
    .source_valid(source_valid_selected),
    .source_buffer(source_buffer_selected),
    .source_column(source_column_selected),
    .byte_hit(data_hit),
    .byte_data(data_byte),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req(xbar_req),
    .xbar_req_ready(xbar_req_ready),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_data(xbar_rsp_data)
  );

  // Output byte
  logic [7:0] output_pointer;
  logic [7:0] rom_data;
  logic [7:0] status_byte;
  logic       selected_busy;
  logic [7:0] output_byte;
  logic [7:0] next_byte;
  logic       pointer_mode;

  fsa_target_rom u_rom (
    .mode(output_mode),
    .address(output_pointer),
    .data(rom_data)
  );

  assign selected_busy = lun_busy[selected_lun] | bist_lock;
  assign status_byte = {write_protect_n, ~selected_busy, ~selected_busy, 4'b0000, status_fail[selected_lun]};

  always_comb begin
    case (output_mode)
      OUTPUT_STATUS: output_byte = status_byte;
      OUTPUT_DATA: output_byte = (selected_busy | ~data_hit) ? FAIL_PATTERN : data_byte;
      default: output_byte = rom_data;
    endcase
  end

  assign pointer_mode = (output_mode == OUTPUT_PARAMETER) | (output_pointer != 8'hFF);
  assign read_advance[0] = read_strobe & (output_mode == OUTPUT_DATA) & ~selected_lun;
  assign read_advance[1] = read_strobe & (output_mode == OUTPUT_DATA) & selected_lun;

  // The byte is prepared a cycle ahead so that the pad register loads from
  // a register at the RE# falling edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pointer <= '0;
      next_byte <= '0;
      dq_out <= '0;
      dq_oe <= 1'b0;
      rb_n <= 1'b0;
    end else begin
      next_byte <= output_byte;
      dq_oe <= read_active;
      rb_n <= ~(|lun_busy) & ~bist_lock;
      if (read_strobe) begin
        dq_out <= next_byte;
      end
      if (output_start) begin
        output_pointer <= '0;
      end else if (read_strobe && output_mode != OUTPUT_STATUS && output_mode != OUTPUT_DATA && pointer_mode) begin
        output_pointer <= output_pointer + 8'd1;
      end
    end
  end

  // Descriptor writer: the members of a final command, lowest plane first
  logic       writer_active;
  logic       writer_finishing;
  logic       writer_lun;
  logic [1:0] writer_plane;
  logic       writer_member;
  logic       writer_load;
  logic       output_free;
  logic [3:0] member_valid;
  plane_entry_t member;
  logic [6:0] partner_page;

  // As on the crossbar port, the queue's ready only clears the valid flop
  assign output_free = ~desc_valid;
  assign member_valid = group_valid[writer_lun];
  assign member = group_entries[writer_lun][writer_plane];
  assign partner_page = group_entries[writer_lun][writer_plane ^ 2'd1].page;
  assign writer_member = writer_active & member_valid[writer_plane];
  assign writer_load = writer_member & output_free;

  always_comb begin
    group_written = '0;
    group_written[writer_lun] = writer_finishing & output_free;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      writer_finishing <= 1'b0;
      writer_lun <= 1'b0;
      writer_plane <= '0;
      desc_valid <= 1'b0;
      desc <= '0;
    end else begin
      if (!writer_active && !writer_finishing && write_idle && |group_pending) begin
        writer_active <= 1'b1;
        writer_lun <= ~group_pending[0];
        writer_plane <= '0;
      end else if (writer_active && (writer_load || !writer_member)) begin
        writer_plane <= writer_plane + 2'd1;
        if (writer_plane == 2'd3) begin
          writer_active <= 1'b0;
          writer_finishing <= 1'b1;
        end
      end else if (writer_finishing && output_free) begin
        writer_finishing <= 1'b0;
      end

      if (writer_load) begin
        desc_valid <= 1'b1;
        desc.reserved <= '0;
        desc.op <= group_op[writer_lun];
        desc.channel <= writer_lun;
        desc.die <= writer_plane[1];
        desc.plane <= writer_plane[0];
        desc.paired <= member_valid[writer_plane ^ 2'd1] & (partner_page == member.page);
        desc.group <= group_number[writer_lun];
        desc.block <= member.block;
        desc.page <= member.page;
        desc.buffer <= member.buffer;
        desc.sector <= member.sector;
      end else begin
        desc_valid <= desc_valid & ~desc_ready;
      end
    end
  end

  // Counter strobes, one event a cycle
  logic [1:0] read_fail_pending;
  logic [1:0] buffer_wait_pending;
  logic [1:0] program_fail_pending;
  logic [1:0] read_fail_next;
  logic [1:0] buffer_wait_next;
  logic [1:0] program_fail_next;

  assign read_fail_next = read_fail_pending | lun_read_fail;
  assign buffer_wait_next = buffer_wait_pending | lun_buffer_wait;
  assign program_fail_next = program_fail_pending | lun_program_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fail_pending <= '0;
      buffer_wait_pending <= '0;
      program_fail_pending <= '0;
      read_fail_event <= 1'b0;
      buffer_wait_event <= 1'b0;
      program_fail_event <= 1'b0;
    end else begin
      read_fail_event <= |read_fail_next;
      buffer_wait_event <= |buffer_wait_next;
      program_fail_event <= |program_fail_next;
      read_fail_pending <= {read_fail_next[1] & read_fail_next[0], 1'b0};
      buffer_wait_pending <= {buffer_wait_next[1] & buffer_wait_next[0], 1'b0};
      program_fail_pending <= {program_fail_next[1] & program_fail_next[0], 1'b0};
    end
  end

endmodule
