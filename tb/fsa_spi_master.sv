// SPI mode 0 master for the register file
`timescale 1ns/1ps

module fsa_spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);
  import fsa_tb_pkg::*;

  real half_ns = 25.0;
  bit  busy = 1'b0;
  bit  check_marker = 1'b1;
  real cs_fall_at = -1.0e9;
  real sck_rise_at = -1.0e9;
  int unsigned transfers = 0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // MISO may change only at spi_cs_n falling or in the high phase after a
  // rising SCK edge; a change in the low phase means the slave shifted on
  // the falling edge.
  real miso_change_at = -1.0e9;

  always @(miso) begin
    if (!cs_n && $realtime != cs_fall_at && !(sck && $realtime - sck_rise_at < half_ns))
      flag($sformatf("spi: MISO changed %0.3f ns after the rising SCK edge, outside the high phase", $realtime - sck_rise_at));
    miso_change_at = $realtime;
  end

  // Rising SCK edges of the frame, counted at the pins
  int unsigned frame_edges = 0;

  always @(negedge cs_n) frame_edges = 0;
  always @(posedge sck) if (!cs_n) frame_edges++;

  // The constraints give the path from spi_cs_n to spi_miso 16 SCK periods
  // because the master takes data only from the 17th rising edge on. Every
  // data sample checks that rule, and that MISO has been stable for the
  // output delay before the edge, in the frame's own SCK periods.
  function automatic void check_data_sample(int bit_index);
    int edge_number;
    edge_number = frame_edges + 1;
    if (edge_number < SPI_FIRST_DATA_EDGE || edge_number != SPI_FRAME_EDGES - bit_index)
      flag($sformatf("spi: data bit %0d taken at rising SCK edge %0d, data start at edge %0d", bit_index, edge_number, SPI_FIRST_DATA_EDGE));
    if ($realtime - cs_fall_at < (SPI_FIRST_DATA_EDGE - 1) * SPI_SCK_NS)
      flag($sformatf("spi: data bit %0d taken %0.1f ns after spi_cs_n fell, under 16 SCK periods", bit_index, $realtime - cs_fall_at));
    if ($realtime - miso_change_at < SPI_MISO_OUTPUT_NS)
      flag($sformatf("spi: data bit %0d taken %0.1f ns after MISO changed, under the %0.0f ns output delay", bit_index, $realtime - miso_change_at, SPI_MISO_OUTPUT_NS));
  endfunction

  // Frame cut after a number of pulses, which must write nothing
  task automatic partial(logic [6:0] register, logic [31:0] write_data, int count);
    logic [47:0] frame;
    while (busy) wait (!busy);
    busy = 1'b1;
    frame = {1'b0, register, 8'h00, write_data};
    cs_n = 1'b0;
    cs_fall_at = $realtime;
    for (int bit_index = 47; bit_index >= 48 - count; bit_index--) begin
      mosi = frame[bit_index];
      #(half_ns);
      sck = 1'b1;
      sck_rise_at = $realtime;
      #(half_ns);
      sck = 1'b0;
    end
    #(half_ns);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(half_ns);
    busy = 1'b0;
  endtask

  task automatic pulses(int count);
    for (int i = 0; i < count; i++) begin
      #(half_ns);
      sck = 1'b1;
      sck_rise_at = $realtime;
      #(half_ns);
      sck = 1'b0;
    end
  endtask

  // One 48-bit frame: R/W, address, turnaround byte, data
  task automatic transfer(bit read, logic [6:0] register, logic [31:0] write_data, output logic [31:0] read_data, input int extra_pulses = 0);
    logic [47:0] frame;
    logic [47:0] captured;
    while (busy) wait (!busy);
    busy = 1'b1;
    frame = {read, register, 8'h00, write_data};
    captured = '0;
    cs_n = 1'b0;
    cs_fall_at = $realtime;
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      mosi = frame[bit_index];
      #(half_ns);
      if (bit_index < 32) check_data_sample(bit_index);
      captured[bit_index] = miso;
      sck = 1'b1;
      sck_rise_at = $realtime;
      #(half_ns);
      sck = 1'b0;
    end
    mosi = 1'b0;
    pulses(extra_pulses);
    #(half_ns);
    if (frame_edges < SPI_FRAME_EDGES) flag($sformatf("spi: spi_cs_n rises after %0d rising SCK edges of a full frame", frame_edges));
    cs_n = 1'b1;
    #(half_ns);
    read_data = captured[31:0];
    transfers++;
    if (check_marker && captured[47:32] !== {SPI_MARKER, 8'h00})
      flag($sformatf("spi: frame to %02h returned %04h before the data, expected %02h00", register, captured[47:32], SPI_MARKER));
    busy = 1'b0;
  endtask

  // Keeps every other frame off the bus until release
  task automatic hold();
    while (busy) wait (!busy);
    busy = 1'b1;
  endtask

  function automatic void release_bus();
    busy = 1'b0;
  endfunction

  task automatic write(logic [6:0] register, logic [31:0] value);
    logic [31:0] unused;
    transfer(1'b0, register, value, unused);
  endtask

  task automatic read(logic [6:0] register, output logic [31:0] value);
    transfer(1'b1, register, 32'h0, value);
  endtask

endmodule
