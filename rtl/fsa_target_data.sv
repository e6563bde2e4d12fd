// Page data between the emulator's byte stream and the page buffers. Program
// bytes are packed into a word and written with byte strobes as soon as the
// word is complete or a command ends it. Read bytes come from a two-word
// cache that is kept filled with the current and the next word, so the RE#
// stream never waits for the crossbar's four-cycle read.
module fsa_target_data
  import fsa_pkg::*;
  import fsa_target_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Program data
  input  logic                   write_open,
  input  logic                   write_column_change,
  input  logic [COLUMN_BITS-1:0] write_column,
  input  logic [2:0]             write_buffer,
  input  logic                   data_valid,
  input  logic [7:0]             data_value,
  input  logic                   flush,
  output logic                   write_idle,

  // Read data
  input  logic                   cache_clear,
  input  logic                   source_valid,
  input  logic [2:0]             source_buffer,
  input  logic [COLUMN_BITS-1:0] source_column,
  output logic                   byte_hit,
  output logic [7:0]             byte_data,

  // Crossbar master 0
  output logic                   xbar_req_valid,
  output xbar_req_t              xbar_req,
  input  logic                   xbar_req_ready,
  input  logic                   xbar_rsp_valid,
  input  logic [63:0]            xbar_rsp_data
);

  // Column to word and byte lane: main bytes 8 to a word, spare bytes 4
  function automatic logic in_page(input logic [COLUMN_BITS-1:0] column);
    return column <= COLUMN_BITS'(LAST_COLUMN);
  endfunction

  function automatic logic [WORD_BITS-1:0] word_of(input logic [COLUMN_BITS-1:0] column);
    return column[12] ? {4'b1000, column[7:2]} : {1'b0, column[11:3]};
  endfunction

  function automatic logic [2:0] lane_of(input logic [COLUMN_BITS-1:0] column);
    return column[12] ? {1'b0, column[1:0]} : column[2:0];
  endfunction

  // Request register, shared by writes and read prefetch. A new request
  // loads only into an empty register, a cycle after the last grant, so the
  // ready from across the die drives nothing but the valid flop.
  logic request_free;

  assign request_free = ~xbar_req_valid;

  // Write packing
  logic [COLUMN_BITS-1:0] write_pointer;
  logic                   pack_valid;
  logic                   pack_full;
  logic [2:0]             pack_buffer;
  logic [WORD_BITS-1:0]   pack_word;
  logic [63:0]            pack_data;
  logic [7:0]             pack_strobe;
  logic                   pack_send;

  logic                   byte_in_page;
  logic [2:0]             byte_lane;
  logic                   byte_last;

  assign byte_in_page = data_valid & in_page(write_pointer);
  assign byte_lane = lane_of(write_pointer);
  assign byte_last = write_pointer[12] ? write_pointer[1:0] == 2'd3 : write_pointer[2:0] == 3'd7;
  assign pack_send = pack_valid & (pack_full | flush) & request_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      pack_valid <= 1'b0;
      pack_full <= 1'b0;
      pack_buffer <= '0;
      pack_word <= '0;
      pack_data <= '0;
      pack_strobe <= '0;
    end else begin
      if (write_open || write_column_change) begin
        write_pointer <= write_column;
      end else if (data_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pack_send) begin
        pack_valid <= 1'b0;
        pack_full <= 1'b0;
        pack_strobe <= '0;
      end else if (flush && pack_valid) begin
        pack_full <= 1'b1;
      end

      if (byte_in_page) begin
        pack_valid <= 1'b1;
        pack_full <= byte_last;
        pack_buffer <= write_buffer;
        pack_word <= word_of(write_pointer);
        // A loop over the lanes rather than an indexed part-select: Yosys
        // writes the latter as a partly out-of-range select, which Verilator
        // reads wrongly in the mutants model
        for (int lane = 0; lane < 8; lane++) begin
          if (byte_lane == 3'(lane)) begin
            pack_data[8 * lane +: 8] <= data_value;
          end
        end
        pack_strobe[byte_lane] <= 1'b1;
      end
    end
  end

  // A full word waits at most a few cycles for the crossbar, well inside the
  // four cycles to the next byte
  always @(posedge clk) begin
    if (byte_in_page && pack_full) begin
      assert (pack_send);
    end
  end

  // Read cache, one entry per word parity
  logic [1:0]                  entry_valid;
  logic [1:0][2:0]             entry_buffer;
  logic [1:0][WORD_BITS-1:0]   entry_word;
  logic [1:0][63:0]            entry_data;
  logic                        fetch_busy;
  logic                        fetch_drop;
  logic [2:0]                  fetch_buffer;
  logic [WORD_BITS-1:0]        fetch_word;

  logic                        read_in_page;
  logic [WORD_BITS-1:0]        current_word;
  logic [WORD_BITS-1:0]        next_word;
  logic                        next_in_page;
  logic                        current_hit;
  logic                        next_hit;
  logic                        fetch_start;
  logic [WORD_BITS-1:0]        fetch_target;
  logic [63:0]                 current_data;
  logic [2:0]                  current_lane;

  assign read_in_page = source_valid & in_page(source_column);
  assign current_word = word_of(source_column);
  assign next_word = current_word + 1'b1;
  assign next_in_page = current_word != WORD_BITS'(MAIN_WORDS + SPARE_WORDS - 1);
  assign current_hit = entry_valid[current_word[0]] & (entry_buffer[current_word[0]] == source_buffer) & (entry_word[current_word[0]] == current_word);
  assign next_hit = entry_valid[next_word[0]] & (entry_buffer[next_word[0]] == source_buffer) & (entry_word[next_word[0]] == next_word);

  // The fetch decision works from last cycle's lookup, which keeps the tag
  // compare off the request register's load path. A lookup taken while a
  // word was landing is stale, so no fetch starts in the cycle after it.
  logic                 want_current;
  logic                 want_next;
  logic                 fetch_landed;
  logic [2:0]           want_buffer;
  logic [WORD_BITS-1:0] want_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_current <= 1'b0;
      want_next <= 1'b0;
      fetch_landed <= 1'b0;
      want_buffer <= '0;
      want_word <= '0;
    end else begin
      want_current <= read_in_page & ~current_hit;
      want_next <= read_in_page & next_in_page & ~next_hit;
      fetch_landed <= xbar_rsp_valid;
      want_buffer <= source_buffer;
      want_word <= current_hit ? next_word : current_word;
    end
  end

  assign fetch_start = (want_current | want_next) & ~fetch_busy & ~fetch_landed & ~pack_send & request_free & ~cache_clear;
  assign fetch_target = want_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_buffer <= '0;
      entry_word <= '0;
      fetch_busy <= 1'b0;
      fetch_drop <= 1'b0;
      fetch_buffer <= '0;
      fetch_word <= '0;
    end else begin
      if (fetch_start) begin
        fetch_busy <= 1'b1;
        fetch_buffer <= want_buffer;
        fetch_word <= fetch_target;
      end else if (xbar_rsp_valid && fetch_busy) begin
        fetch_busy <= 1'b0;
        fetch_drop <= 1'b0;
        if (!fetch_drop) begin
          entry_valid[fetch_word[0]] <= 1'b1;
          entry_buffer[fetch_word[0]] <= fetch_buffer;
          entry_word[fetch_word[0]] <= fetch_word;
        end
      end

      // A word in flight across a clear may come from the old contents
      if (cache_clear) begin
        entry_valid <= '0;
        fetch_drop <= fetch_busy & ~xbar_rsp_valid;
      end
    end
  end

  // Read data storage needs no reset
  always_ff @(posedge clk) begin
    if (xbar_rsp_valid && fetch_busy && !fetch_drop) begin
      entry_data[fetch_word[0]] <= xbar_rsp_data;
    end
  end

  assign current_data = entry_data[current_word[0]];
  assign current_lane = lane_of(source_column);
  assign byte_hit = read_in_page & current_hit;
  assign byte_data = current_data[8 * current_lane +: 8];

  // Crossbar request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_req_valid <= 1'b0;
      xbar_req <= '0;
    end else begin
      xbar_req_valid <= (xbar_req_valid & ~xbar_req_ready) | pack_send | fetch_start;
      if (pack_send) begin
        xbar_req.write <= 1'b1;
        xbar_req.buffer <= pack_buffer;
        xbar_req.word <= pack_word;
        xbar_req.wdata <= pack_data;
        xbar_req.wstrb <= pack_strobe;
      end else if (fetch_start) begin
        xbar_req.write <= 1'b0;
        xbar_req.buffer <= want_buffer;
        xbar_req.word <= fetch_target;
        xbar_req.wstrb <= '0;
      end
    end
  end

  assign write_idle = ~pack_valid & ~(xbar_req_valid & xbar_req.write);

endmodule
