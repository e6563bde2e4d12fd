// Asynchronous FIFO with Gray-coded pointers and storage in flops. Each
// side is reset by its own domain's reset and is held as well while the
// other side is in reset, which it sees through its own reset synchronizer
// (it catches a pulse of any width) and then only as a level through a
// two-flop fsa_sync, so a side is cleared and released at edges of its own
// clock and its flags never change between them. After its own reset a side
// waits until the other side has seen that reset, and shows itself as in
// reset until then, so neither side restarts while the other still holds
// entries of before it. Full and empty are registered and come out of reset
// set, and both pointers restart at zero. In test mode both resets act
// directly.
module fsa_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,

  input  logic             test_mode,
  input  logic             scan_en
);

  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam int POINTER_BITS = DEPTH_BITS + 1;

  // Full when the two top Gray bits differ and the rest agree
  localparam logic [POINTER_BITS-1:0] FULL_PATTERN = POINTER_BITS'(3 << (DEPTH_BITS - 1));

  // Reset crossing. A side's reset request stays low from its own reset
  // until the other side's level has shown it, so the other side never
  // misses it, and the side is released only after that.
  logic wr_live;
  logic rd_live;
  logic wr_reset_request_n;
  logic rd_reset_request_n;
  logic rd_reset_seen_n;
  logic wr_reset_seen_n;
  logic rd_running_in_wr;
  logic wr_running_in_rd;
  logic wr_seen_by_rd;
  logic rd_seen_by_wr;
  logic [1:0] wr_settle;
  logic [1:0] rd_settle;
  logic wr_waiting;
  logic rd_waiting;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  assign wr_reset_request_n = test_mode ? wr_rst_n : wr_live;
  assign rd_reset_request_n = test_mode ? rd_rst_n : rd_live;

  fsa_reset_sync u_rd_reset_to_wr (
    .clk(wr_clk),
    .arst_n(rd_reset_request_n),
    .hold(1'b0),
    .test_mode(test_mode),
    .rst_n(rd_reset_seen_n)
  );

  fsa_sync u_rd_reset_level (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_reset_seen_n),
    .q(rd_running_in_wr)
  );

  fsa_reset_sync u_wr_reset_to_rd (
    .clk(rd_clk),
    .arst_n(wr_reset_request_n),
    .hold(1'b0),
    .test_mode(test_mode),
    .rst_n(wr_reset_seen_n)
  );

  fsa_sync u_wr_reset_level (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_reset_seen_n),
    .q(wr_running_in_rd)
  );

  // The other side's level of this side's reset, back on this side's clock
  fsa_sync u_wr_acknowledge_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(wr_running_in_rd),
    .q(wr_seen_by_rd)
  );

  fsa_sync u_rd_acknowledge_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(rd_running_in_wr),
    .q(rd_seen_by_wr)
  );

  // The acknowledge is looked at only once its synchronizer has refilled
  // after the own reset, so that it shows the other side's level of now and
  // not of before the reset
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_settle <= 2'b11;
      wr_waiting <= 1'b1;
      wr_live <= 1'b0;
    end else begin
      wr_settle <= {wr_settle[0], 1'b0};
      if (!wr_settle[1] && !wr_seen_by_rd) begin
        wr_waiting <= 1'b0;
      end
      wr_live <= ~wr_waiting;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_settle <= 2'b11;
      rd_waiting <= 1'b1;
      rd_live <= 1'b0;
    end else begin
      rd_settle <= {rd_settle[0], 1'b0};
      if (!rd_settle[1] && !rd_seen_by_wr) begin
        rd_waiting <= 1'b0;
      end
      rd_live <= ~rd_waiting;
    end
  end

  assign wr_side_rst_n = wr_rst_n & (test_mode ? rd_reset_seen_n : (rd_running_in_wr & ~wr_waiting));
  assign rd_side_rst_n = rd_rst_n & (test_mode ? wr_reset_seen_n : (wr_running_in_rd & ~rd_waiting));

  // Storage and pointers
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_gray_next;
  logic [POINTER_BITS-1:0] rd_gray_in_wr;
  logic                    full;
  logic                    push;
  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_gray_next;
  logic [POINTER_BITS-1:0] wr_gray_in_rd;
  logic                    empty;
  logic                    pop;

  // Write side
  assign push = wr_valid & ~full;
  assign wr_binary_next = wr_binary + POINTER_BITS'(push);
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      full <= 1'b1;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
      full <= (wr_gray_next ^ rd_gray_in_wr) == FULL_PATTERN;
    end
  end

  // One clock gate per entry, opened by the write to that entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    fsa_clock_gate u_gate (
      .clk(wr_clk),
      .enable(push && wr_binary[DEPTH_BITS-1:0] == entry),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign storage[entry] = entry_data;
  end

  fsa_sync #(
    .WIDTH(POINTER_BITS)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_side_rst_n),
    .d(rd_gray),
    .q(rd_gray_in_wr)
  );

  assign wr_ready = ~full;

  // Read side
  assign pop = rd_ready & ~empty;
  assign rd_binary_next = rd_binary + POINTER_BITS'(pop);
  assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      empty <= 1'b1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_gray_next;
      empty <= rd_gray_next == wr_gray_in_rd;
    end
  end

  fsa_sync #(
    .WIDTH(POINTER_BITS)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_side_rst_n),
    .d(wr_gray),
    .q(wr_gray_in_rd)
  );

  assign rd_valid = ~empty;
  assign rd_data = storage[rd_binary[DEPTH_BITS-1:0]];

endmodule
