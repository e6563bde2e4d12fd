// Page buffer ownership and the LUNs' reservations. A buffer is free,
// reserved for a LUN, filled with program data, collected into an open
// command, queued for a program until its data has gone to the die, or
// holding a read. A read buffer returns to the pool only when the engine has
// finished writing it and its LUN has given it up. One buffer and one set of
// four queue entries are granted a cycle, first to a waiting LUN (the one
// that began waiting first, LUN 0 on a tie), then to a busy one.
module fsa_target_buffers
  import fsa_pkg::*;
  import fsa_target_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Reservations
  input  logic [1:0]                  buffer_request,
  input  logic [1:0]                  queue_request,
  input  logic [1:0]                  waiting,
  input  logic [8:0]                  queue_free,
  input  logic [1:0]                  group_written,
  output logic [1:0]                  buffer_reserved,
  output logic [1:0][2:0]             reserved_buffer,
  output logic [1:0]                  queue_reserved,

  // LUN actions
  input  logic [1:0]                  discard,
  input  logic [1:0]                  fill,
  input  logic [1:0]                  take,
  input  logic [1:0][1:0]             take_plane,
  input  logic [1:0]                  queue_program,
  input  logic [1:0]                  queue_read,
  input  logic [1:0]                  abandon,

  // Real side
  input  logic [1:0]                  event_valid,
  input  channel_event_t [1:0]        events,
  input  logic                        abort_valid,
  input  logic                        abort_channel,
  input  channel_cmd_t                abort_cmd,

  output logic [NUM_BUFFERS-1:0]      read_ok,
  output logic [NUM_BUFFERS-1:0]      buffer_busy
);

  buffer_state_t [NUM_BUFFERS-1:0] state;
  logic [NUM_BUFFERS-1:0]          owner;
  logic [NUM_BUFFERS-1:0][1:0]     location;
  logic [NUM_BUFFERS-1:0]          inflight;
  logic [NUM_BUFFERS-1:0]          held;
  logic [NUM_BUFFERS-1:0]          failed;
  logic [1:0]                      reserved_own;

  // Grant order
  logic first_waiter;
  logic priority_lun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_waiter <= 1'b0;
    end else if (!(waiting[0] && waiting[1])) begin
      first_waiter <= ~waiting[0] & waiting[1];
    end
  end

  assign priority_lun = (waiting[0] & waiting[1]) ? first_waiter : (~waiting[0] & waiting[1]);

  // Buffer candidates: the LUN's own completed read buffer first, as its next
  // array command discards it anyway, then the lowest free buffer
  logic [NUM_BUFFERS-1:0]      free_mask;
  logic [1:0][NUM_BUFFERS-1:0] own_mask;
  logic [2:0]                  free_pick;
  logic [1:0][2:0]             own_pick;
  logic [1:0]                  buffer_candidate;
  logic [1:0]                  buffer_grant;

  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      free_mask[b] = state[b] == BUFFER_FREE;
      for (int l = 0; l < 2; l++) begin
        own_mask[l][b] = (state[b] == BUFFER_READ) & (owner[b] == l[0]) & held[b] & ~inflight[b];
      end
    end
  end

  always_comb begin
    free_pick = '0;
    for (int b = NUM_BUFFERS - 1; b >= 0; b--) begin
      if (free_mask[b]) begin
        free_pick = 3'(b);
      end
    end
    for (int l = 0; l < 2; l++) begin
      own_pick[l] = '0;
      for (int b = NUM_BUFFERS - 1; b >= 0; b--) begin
        if (own_mask[l][b]) begin
          own_pick[l] = 3'(b);
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      buffer_candidate[l] = buffer_request[l] & ((|free_mask) | (|own_mask[l]));
    end
    buffer_grant = '0;
    if (buffer_candidate[priority_lun]) begin
      buffer_grant[priority_lun] = 1'b1;
    end else begin
      buffer_grant[~priority_lun] = buffer_candidate[~priority_lun];
    end
  end

  // Queue entries. A reservation is dropped two cycles after the LUN's
  // descriptors have gone, so that the other LUN never counts entries that
  // the queue has not yet taken off its free count.
  logic [1:0]       queue_held;
  logic [1:0][1:0]  release_delay;
  logic [1:0]       queue_candidate;
  logic [1:0]       queue_grant;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      queue_candidate[l] = queue_request[l] & ~queue_held[l] & (release_delay[l] == 2'd0)
                         & (queue_free >= (queue_held[1 - l] ? 9'd8 : 9'd4));
    end
    queue_grant = '0;
    if (queue_candidate[priority_lun]) begin
      queue_grant[priority_lun] = 1'b1;
    end else begin
      queue_grant[~priority_lun] = queue_candidate[~priority_lun];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_held <= '0;
      release_delay <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (queue_grant[l]) begin
          queue_held[l] <= 1'b1;
        end
        if (group_written[l]) begin
          release_delay[l] <= 2'd2;
        end else if (release_delay[l] != 2'd0) begin
          release_delay[l] <= release_delay[l] - 2'd1;
          if (release_delay[l] == 2'd1) begin
            queue_held[l] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      queue_reserved[l] = queue_held[l] & (release_delay[l] == 2'd0);
    end
  end

  // Channel reports and aborts, decoded per buffer
  logic [1:0][1:0][1:0]   settled;
  logic [NUM_BUFFERS-1:0] sent_hit;
  logic [NUM_BUFFERS-1:0] ready_hit;
  logic [NUM_BUFFERS-1:0] abort_program_hit;
  logic [NUM_BUFFERS-1:0] abort_read_hit;

  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      sent_hit[b] = 1'b0;
      ready_hit[b] = 1'b0;
      abort_program_hit[b] = 1'b0;
      abort_read_hit[b] = 1'b0;
      for (int c = 0; c < 2; c++) begin
        if (event_valid[c] && events[c].buffer == 3'(b) && owner[b] == c[0]) begin
          sent_hit[b] |= (events[c].kind == EV_PROGRAM_SENT) & (state[b] == BUFFER_PROGRAM);
          ready_hit[b] |= (events[c].kind == EV_PAGE_READY) & (state[b] == BUFFER_READ) & inflight[b];
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (abort_valid && abort_cmd.planes[p] && abort_cmd.plane[p].buffer == 3'(b) && owner[b] == abort_channel
            && !settled[abort_channel][abort_cmd.die][p]) begin
          abort_program_hit[b] |= (abort_cmd.op == OP_PROGRAM) & (state[b] == BUFFER_PROGRAM);
          abort_read_hit[b] |= (abort_cmd.op == OP_READ) & (state[b] == BUFFER_READ) & inflight[b];
        end
      end
    end
  end

  // A set bit means that the die's current operation has released that real
  // plane's buffer. An abort of the operation must then leave the buffer
  // alone, because it may already serve a newer command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= '0;
    end else begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        if (sent_hit[b] || ready_hit[b]) begin
          settled[owner[b]][location[b][1]][location[b][0]] <= 1'b1;
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (event_valid[c] && events[c].kind == EV_OP_DONE) begin
          settled[c][events[c].die] <= '0;
        end
      end
      if (abort_valid) begin
        settled[abort_channel][abort_cmd.die] <= '0;
      end
    end
  end

  // A reservation granted from the free pool while the LUN's read was in
  // flight moves onto the LUN's own read buffer once that buffer's page has
  // arrived, and the free buffer returns to the pool, so that a LUN whose
  // read pages have arrived holds no buffer beside them
  logic [1:0] move_own;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      move_own[l] = buffer_reserved[l] & ~reserved_own[l] & (state[reserved_buffer[l]] == BUFFER_RESERVED)
                  & (|own_mask[l]) & ~take[l] & ~fill[l] & ~discard[l];
    end
  end

  // Reservation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_reserved <= '0;
      reserved_buffer <= '0;
      reserved_own <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (buffer_grant[l]) begin
          buffer_reserved[l] <= 1'b1;
          reserved_own[l] <= |own_mask[l];
          reserved_buffer[l] <= |own_mask[l] ? own_pick[l] : free_pick;
        end else if (take[l]) begin
          buffer_reserved[l] <= 1'b0;
          reserved_own[l] <= 1'b0;
        end else if (move_own[l]) begin
          reserved_own[l] <= 1'b1;
          reserved_buffer[l] <= own_pick[l];
        end else if (discard[l] || fill[l]) begin
          reserved_own[l] <= 1'b0;
        end
      end
    end
  end

  // Buffer states
  logic [NUM_BUFFERS-1:0] mine;
  logic [NUM_BUFFERS-1:0] inflight_next;
  logic [NUM_BUFFERS-1:0] held_next;

  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      mine[b] = buffer_reserved[owner[b]] & (reserved_buffer[owner[b]] == 3'(b));
      inflight_next[b] = inflight[b] & ~ready_hit[b] & ~abort_read_hit[b];
      held_next[b] = held[b] & ~discard[owner[b]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '{default: BUFFER_FREE};
      owner <= '0;
      location <= '0;
      inflight <= '0;
      held <= '0;
      failed <= '0;
    end else begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        case (state[b])
          BUFFER_FREE: begin
            for (int l = 0; l < 2; l++) begin
              if (buffer_grant[l] && !(|own_mask[l]) && free_pick == 3'(b)) begin
                state[b] <= BUFFER_RESERVED;
                owner[b] <= l[0];
              end
            end
          end
          BUFFER_RESERVED: begin
            if (take[owner[b]] && mine[b]) begin
              state[b] <= BUFFER_COLLECTED;
              location[b] <= take_plane[owner[b]];
            end else if (fill[owner[b]] && mine[b]) begin
              state[b] <= BUFFER_FILLING;
            end else if (move_own[owner[b]] && mine[b]) begin
              state[b] <= BUFFER_FREE;
            end
          end
          BUFFER_FILLING: begin
            if (take[owner[b]] && mine[b]) begin
              state[b] <= BUFFER_COLLECTED;
              location[b] <= take_plane[owner[b]];
            end else if (discard[owner[b]] && !fill[owner[b]]) begin
              state[b] <= BUFFER_RESERVED;
            end
          end
          BUFFER_COLLECTED: begin
            if (abandon[owner[b]]) begin
              state[b] <= BUFFER_FREE;
            end else if (queue_program[owner[b]]) begin
              state[b] <= BUFFER_PROGRAM;
            end else if (queue_read[owner[b]]) begin
              state[b] <= BUFFER_READ;
              inflight[b] <= 1'b1;
              held[b] <= 1'b1;
              failed[b] <= 1'b0;
            end
          end
          BUFFER_PROGRAM: begin
            if (sent_hit[b] || abort_program_hit[b]) begin
              state[b] <= BUFFER_FREE;
            end
          end
          default: begin
            inflight[b] <= inflight_next[b];
            held[b] <= held_next[b];
            failed[b] <= failed[b] | abort_read_hit[b];
            if (reserved_own[owner[b]] && mine[b] && (take[owner[b]] || fill[owner[b]] || discard[owner[b]])) begin
              held[b] <= 1'b0;
              if (take[owner[b]]) begin
                state[b] <= BUFFER_COLLECTED;
                location[b] <= take_plane[owner[b]];
              end else if (fill[owner[b]]) begin
                state[b] <= BUFFER_FILLING;
              end else begin
                state[b] <= BUFFER_RESERVED;
              end
            end else if (!inflight_next[b] && !held_next[b]) begin
              state[b] <= BUFFER_FREE;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      read_ok[b] = (state[b] == BUFFER_READ) & ~inflight[b] & ~failed[b];
      buffer_busy[b] = (state[b] != BUFFER_FREE) & (state[b] != BUFFER_RESERVED);
    end
  end

endmodule
