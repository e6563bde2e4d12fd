Dabola-FSA specification
========================

Dabola-FSA is a NAND flash speed adapter for an emulator daughter card. A flash
controller running in the emulator at a few MHz sees one ONFI target with two
LUNs. Behind that target the chip drives two real 8-bit asynchronous SDR NAND
channels at timing mode 5, each with two dies of two planes, so there are eight
real die-planes. The emulated target keeps its own timing, scaled to emulation
speed, and the chip moves pages between the emulator and the real dies through
eight on-chip page buffers.

The chip is one flat level, ``fsa_chip``, built in IHP SG13G2. The 88-pad
ring and the core ``fsa_core`` form one layout, with the core clock at
115 MHz. Everything seen at the pads and registers is specified in the
interface document (Ports and registers).

The RTL is frozen at commit 36f21b4. A later change to it needs a reason from
a timing or sign-off report, a review finding or a failing test. One change
has been made since: 02e4d65 holds the target's data source invalid in the
cycle of a column change, because a 06h-E0h to the other LUN returned A5h
for its first byte at the 16-cycle turnaround (the bench's ``+test=basic``
fails on 36f21b4 and passes on 02e4d65).

Operation
---------

A program arrives as command, address and data cycles on the target port. The
front end takes the page buffer that the LUN has reserved, packs the bytes into
64-bit words and writes them through the crossbar. At the last confirm of the
command it writes one descriptor per plane into the command queue and starts
the LUN's emulated tPROG. The scheduler pulls descriptors into its window and
issues one when its die is idle and no older operation on the same block
waits. The channel engine sends the command and address cycles, reads the page
buffer through the crossbar into its write FIFO, sends the data and the
confirm, and reads the die's status once R/B# rises. The buffer is freed once
the data cycles are sent, because the die's page register holds the data from
then on.

A read takes the reserved buffer at its confirm and starts the emulated tR.
The engine moves the requested sector first and then the rest of the page into
the buffer. The emulator reads the buffer after its own timer expires, and the
buffer stays with the emulated plane until the LUN's next array command. An
erase needs no buffer.

The descriptor's sector field has three bits, so the front end sends a read
whose column lies in the spare area (column 4096 or above) with sector 7. Its
page then arrives as sector 7, the spare run and sectors 0 to 6. This is the
intended behaviour. A read passes only when its whole page has arrived, and
the core does not act on the sector-ready event, so the order of the runs is
not seen at any port. The nine runs take the same bus time in any order, so
starting at sector 7 does not delay the page.

A real die runs one array operation at a time, on one plane or, as a two-plane
operation, on both. The scheduler therefore keeps its busy table per die. The
members of one multi-plane command on the same die with the same page are
paired and issue together. Every other member issues alone.

The front end writes the descriptors of a group at its last confirm, back to
back and at most one per (channel, die, plane), and marks a member paired
only when the other plane of its die is in the group with the same page. The
scheduler relies on this. If the members of two groups on the same blocks
could interleave in the queue, the late partner of the first group would
merge after the second group had arrived, and each group would wait on the
other for ever (the scheduler model's fault 4).

The emulated status, R/B# and timers follow the three timer registers and the
reservation rule only. Each case where the real side lags is decided when the
emulated timer expires, in the status update that sets RDY. The outcomes are
listed in the interface document (Outcomes).

Units
-----

=====================  =============================  ===========  ======================================================
Unit                   Modules                        Clock        Contents
=====================  =============================  ===========  ======================================================
Target front end       ``fsa_target``                 core         strobe synchronizers, decoder, status, ID and
                                                                   parameter page, a busy timer per LUN, byte packing,
                                                                   buffer reservation and ownership, descriptor writes
Command queue          ``fsa_cmd_queue``              core         descriptor FIFO on the 256x48 macro, read-ahead
                                                                   register into the scheduler
Die-plane scheduler    ``fsa_scheduler``              core         ``WINDOW`` entries, age matrix, same-block dependency
                                                                   matrix, busy table per die, pairing, one-cycle select,
                                                                   issue and mark, issue loopback
Page-buffer crossbar   ``fsa_crossbar``,              core         three masters to ten banks, fixed read latency,
                       ``fsa_bank_port`` x10                       per-master return multiplexers in each macro channel
Channel engine x2      ``fsa_channel``,               nand, core   segment sequencer, status reads, FIFOs for commands,
                       ``fsa_async_fifo``                          write data, read data and events
SPI register file      ``fsa_spi_regs``               spi, core    mode 0 slave, RESET register, handshake to the core
                                                                   registers and counters
Memory BIST            ``fsa_mbist``,                 core         March C- on the masked macros in parallel
                       ``fsa_bist_collar`` x11
Wrappers               ``fsa_sram_*``,                \            kit SRAMs, ``sg13g2_slgcp_1``, two-flop synchronizer,
                       ``fsa_clock_gate``,                         reset synchronizer
                       ``fsa_sync``,
                       ``fsa_reset_sync``
=====================  =============================  ===========  ======================================================

The plan estimated about 31,000 cells at ``WINDOW`` = 16 before pads. The
first synthesis counted 29,919 logic cells there (gates, flops and clock
gates, without buffers, ties, pads and macros), and ``WINDOW`` = 17 came
nearest with 30,871 (runs, Scheduler window size, commit aabb156). The RTL
takes 17 from commit 7716114 on. The selection, pairing and busy logic are
one-hot over the window, so an odd size needs no other change.

Scheduler rules
~~~~~~~~~~~~~~~

The scheduler works on one window of ``WINDOW`` entries for both channels.
An entry holds one descriptor, or a pair of descriptors for the two planes of
one die. Every core cycle the ready vector is formed from the busy table and
the dependency matrix, each channel picks its oldest ready entry through the
age matrix, and the picked command is written into its die's held register
while the die is marked busy. All of this uses the registers of the cycle
before, so select, issue and mark take one core cycle.

* An entry is ready when its die is not blocked and it depends on no entry
  that has not issued yet.
* Each channel issues its oldest ready entry, so up to two issues are made in
  one cycle, one per channel. ``ISSUE_COUNT`` counts both.
* A new entry depends on every older entry of the same real block (channel,
  die, plane, block) that does not issue in the cycle of the fill. An entry
  that was filled in the cycle when an older entry of its block issued would
  otherwise wait for it for ever.
* A paired descriptor waits in its entry for its partner, the member of the
  same group on the same die with the other plane. The partner merges into
  that entry when it arrives, without taking a free entry, and the two issue
  together as one two-plane command. The merged entry keeps the age of its
  first member and depends on the older entries of both its blocks. A
  descriptor that is not paired issues alone.
* The busy table is kept per die. A die is blocked from its issue until the
  engine's completion (``EV_OP_DONE``) or a reset of its channel has been
  seen, while its channel is in reset, and until the abort of its command has
  been reported.
* A completion seen in the same cycle as a reset of its channel wins, and the
  operation is not aborted. Otherwise the operation would be reported both
  done and aborted.
* Aborts after a channel reset are reported one a cycle, lowest die first.
  A die with an abort pending takes no issue, so a report never names a newer
  command.
* In issue loopback the real busy state is ignored. An issue marks its die
  busy for the next cycle only, writes no held command, and leaves the entry
  in the window with its age, while its dependants are released as at any
  issue. A channel with ready entries on both its dies therefore issues in
  every cycle.
* Entries enter the window from the queue in order, one a cycle, while the
  window has room or the descriptor merges.

The rules were decided with the scheduler's Murphi model (Protocol models
below). The model also showed that, while the front end writes each group's
descriptors back to back, the oldest-first pick per die already keeps every
block in order. The dependency matrix is kept because it still keeps block
order if that rule of the front end is broken.

Scheduler pipeline
~~~~~~~~~~~~~~~~~~

The select, issue and mark loop above takes one cycle. On each side of it
the scheduler has one more register, added to shorten the path from the
command queue's read-ahead register into the window and the path from the
held commands to the channel engines. A descriptor therefore takes two cycles
more from the queue to its engine than the loop alone would give. With an
empty window and an idle die it moves as follows:

=====  ==========================================================  =======================
Cycle  Step                                                        Register at its end
=====  ==========================================================  =======================
n      descriptor in the queue's read-ahead register, compared     fill stage
       with the window and with the fill stage
n+1    fill stage fills the first free entry or merges into its    window entry
       partner
n+2    select, issue and mark (the earliest issue)                 held register, busy
n+3    held command copied into the channel's command register     command register
n+4    ``cmd_valid`` to the channel engine, command FIFO write     command FIFO
=====  ==========================================================  =======================

The fill stage holds one descriptor with the result of its compare. The
compare in cycle n is made against the window as it will stand after that
cycle's fill or merge, and against the descriptor already in the stage, so
the stage needs no compare of its own. When the stage is taken, its
dependency row is the registered block match less the entries that have
issued since the compare, and less those that issue in the same cycle, which
keeps the same-cycle rule for the dependency matrix above. An RTL assertion
checks that the registered compare equals a direct compare against the
window in every cycle in which the stage is full.

The stage is taken when its partner waits in the window or when a registered
free-entry flag is set. The flag is formed from the entries free in the
cycle before, less the entry being filled, so an entry freed by an issue is
filled one cycle later than it could be. This lets the queue's ready come
straight from flops. A descriptor still enters the window every cycle while
the window has room.

An issue still writes its die's held register and marks the die busy in the
cycle of its select. Each channel then copies the held commands of its two
dies, in issue order, into its own command register, once that register is
empty or its command is being taken. The engine sees a command two cycles
after its issue at the earliest, one cycle later than it would straight from
the held register. A channel reset drops a command that is still in the
command register, and its held copy is reported as aborted like any other
issued command.

The ``ISSUE_LOOPBACK`` setting is registered beside the scheduler as well, so
issue loopback starts and ends one cycle after the ``CONTROL`` register
changes. The power test asks for ``ISSUE_COUNT`` to reach only
``LOOPBACK_CYCLES`` less 2, which allows for this cycle and for the registered
issue pulse that the counter takes (interface document, Power test).

None of these registers lowers the throughput. The fill stage takes one
descriptor a cycle and each command register passes one command a cycle. The
two extra cycles from queue to engine (17.4 ns) lie within the 0.2 us given
to crossings and issue in the worst read path below.

Memories
--------

=======================  ====================================  ================  ====================================
Instances                Macro                                 Size (um)         Use
=======================  ====================================  ================  ====================================
``u_pb[0..7]``           ``RM_IHPSG13_1P_512x64_c2_bm_bist``   784.48 x 191.34   main area of one page buffer each
``u_spare[0..1]``        ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78   spare areas of buffers 4s to 4s+3
``u_cmdq``               ``RM_IHPSG13_1P_256x48_c2_bm_bist``   596.48 x 118.78   command descriptors
=======================  ====================================  ================  ====================================

The macros cover 1.37 mm2. All signal pins lie on the bottom edge on Metal2,
and the supply pins are vertical Metal4 stripes. A_DLY is tied to 1, and A_CLK
and A_BIST_CLK are tied together. While A_BIST_EN is 1 every functional access
is ignored, so the bank ports keep A_MEN and A_BIST_MEN low for one cycle on
each side of an A_BIST_EN change.

Page-buffer words are numbered 0 to 575 in each buffer. Words 0 to 511 are the
64-bit words of the main area, with byte column 8w+i in bits 8i+7:8i. Words
512 to 575 are 32-bit words of the spare area, with column 4096+4k+i in bits
8i+7:8i of word 512+k, held in spare bank s at row 64(b mod 4)+k for buffer b.

Page-buffer read pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

A read from a page buffer reaches a channel FIFO write in 5 core cycles:

=====  =====================================  =====================================
Cycle  Stage                                  Placed
=====  =====================================  =====================================
1      bank request register (after grant)    bank port, under the macro's pins
2      macro access                           macro
3      DOUT register                          bank port
4      return stage (per-master multiplexer)  macro channel
5      FIFO write                             channel engine
=====  =====================================  =====================================

Data return at the master exactly 4 cycles after the granted request, with a
valid strobe. The return stage is the long wire of the pipeline: it runs from
the channel to the master along the spine, with a full cycle to itself.

SRAM clock lead
~~~~~~~~~~~~~~~

The macro clock pins hang on the core clock tree about 1 ns ahead of the
register leaves. At the slow corner the macro's clock-to-output time is 6.4 to
6.6 ns and its input hold 1.05 ns on A_DIN and A_BM (0.85 ns on the address).
The lead moves time from the input side, where there is plenty, to the read
and to hold.

=============================================  =========  =========
Slow corner, 8.695 ns period                   No lead    1.0 ns lead
=============================================  =========  =========
macro clock to DOUT register, 6.6 ns read      1.58 ns    2.58 ns
slack (0.261 ns uncertainty, 0.25 ns setup)
A_DIN hold slack, 0.15 ns clock-to-output      -0.95 ns   0.05 ns
and wire, 0.05 ns uncertainty
register to macro input setup budget           8.7 ns     7.7 ns
=============================================  =========  =========

The lead is held between 0.9 and 1.0 ns by the clock tree script. Any hold
shortfall left on A_DIN or A_BM is repaired with delay cells on those pins
alone, and the fast corner is checked as well in sign-off timing.

Clocks, resets and crossings
----------------------------

==============  ==============  ====================  ===========  ===================================================
Clock           Port            Period (func, bist)   Shift        Registers
==============  ==============  ====================  ===========  ===================================================
``core_clk``    ``core_clk``    8.695 ns (115 MHz)    40 ns        front end, queue, scheduler, crossbar, BIST, core
                                                                   side of every FIFO and handshake
``nand_clk``    ``nand_clk``    20 ns (50 MHz)        40 ns        NAND side of both channel engines
``spi_sck``     ``spi_sck``     50 ns (20 MHz),       40 ns        SPI shift register, RESET register, SPI side of
                                during transfers                   the handshake
==============  ==============  ====================  ===========  ===================================================

The three clocks are mutually asynchronous in func and bist. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps. In shift the
tester drives all three pads with one 25 MHz waveform.

There are three kinds of crossing, and no others:

* channel data, commands and events through ``fsa_async_fifo`` (Gray pointers
  through ``fsa_sync``);
* SPI register accesses through a toggle request and acknowledge handshake,
  with the address and data held stable while the request is open;
* resets through ``fsa_reset_sync``. Logic outside a domain's reset that
  must follow it, such as the core side of a channel after a NAND reset, takes
  the synchronizer's output only as a level through a two-flop ``fsa_sync``,
  so it is cleared and released at its own clock's edges.

The FIFOs work at any ratio of ``core_clk`` to ``nand_clk``, for example at
bring-up with a slow core clock. When a channel's write FIFO runs empty in the
middle of a page, the sequencer holds WE# high before the next byte and goes
on when the next word arrives. While its read FIFO is full, the sequencer
holds RE# high at the next word boundary and goes on when the core has taken
an entry. ``+test=busydie`` sends part of channel 0's program page at a 100 ns core clock, where the core delivers a word in about
600 ns against the NAND side's 320 ns, so the FIFO runs empty before every
word. The bench checks on ``ch0_we_n`` that the transfer paused at all eight
write pointer values, and its audit compares the page in the die with the
reference model.

Clock gates (``fsa_clock_gate``, test enable from ``scan_en``) stop idle
channel engines, the BIST controller and collars, the bank ports and return
stages, the command queue's read-ahead register, the SPI configuration
registers, the
scheduler's entry loads and each storage entry of the asynchronous FIFOs.

Resets
~~~~~~

``rst_n`` asserts every domain asynchronously. Each domain releases through its
own synchronizer: ``core_rst_n`` on ``core_clk``, ``nand_rst_n[0]`` and
``nand_rst_n[1]`` on ``nand_clk`` (one per channel engine) and ``spi_rst_n``
on ``spi_sck``. The RESET register holds the core domain or one channel's NAND
domain in reset alone. It lives in the SPI domain, so only ``rst_n`` clears
it. The SPI domain needs two SCK pulses after ``rst_n`` rises before its first
frame, because its synchronizer only moves with SCK.

A reset of either side of a FIFO or of the handshake resets both sides, each
side through its own synchronizer, so no stale entry is replayed and no
completion is lost. A FIFO side sees the other side's reset only as a level
on its own clock, a few of its edges late, and after its own reset it waits
until the other side has seen that reset before it restarts, so a reset
pulse of any width clears both sides before either moves again. After any reset of its own NAND domain, and after a core
reset, a channel engine ends its bus cycle legally, sends FFh to both dies and
waits for both R/B# before it takes a command. On a NAND reset of channel c
the core fails that channel's issued operations, frees their buffers and
clears the busy state of its dies. The effects at the ports are listed in the
interface document (Resets). In ``test_mode`` the synchronizers and RESET are
bypassed and ``rst_n`` drives every reset.

Modes
~~~~~

======  ======================  ===================================  ================================================
Mode    Constraints             Entry                                Notes
======  ======================  ===================================  ================================================
func    ``func.sdc``            ``test_mode`` 0, ``scan_en`` 0       all clocks at their functional periods
shift   ``shift.sdc``           ``test_mode`` 1, ``scan_en`` 1       all clocks 40 ns, scan ports timed
bist    ``bist.sdc``            ``test_mode`` 0, BIST started by     ``u_mbist.busy`` held at 1 by case analysis;
                                SPI                                  functional logic keeps running
======  ======================  ===================================  ================================================

Scan has four chains. Chains 0 to 2 hold the core domain and are balanced.
Chain 3 holds the NAND domain and then the SPI domain, with a lockup latch
(``sg13g2_dllrq_1``) at the clock change. No chain ends on the first stage of
a synchronizer. Synthesis maps every register to ``sg13g2_dfrbpq_1``, which
has no Q_N, so flops are swapped to ``sg13g2_sdfrbpq_1`` (``sg13g2_sdfrbp_1``
without Q_N) and stitched by placement.

In bist mode the BIST controller's busy register stays set from the accepted
start to the verdict, so the constraints hold it at 1. The start decode and
the front end's ready paths that it blocks are timed in func.

Interface timing
----------------

These are the locked port limits, all against the clock's pin.

=====================  ===========  ==========  ================  =====================  ==========
Ports                  Modes        Clock       Input delay       Output delay           Board load
                                                (min, max)        (min, max)
=====================  ===========  ==========  ================  =====================  ==========
``tgt_*``              func, bist   core_clk    0, 4.0 ns         0, 3.5 ns, four-cycle  8 pF
                                                                  paths
``ch0_*``, ``ch1_*``   func, bist   nand_clk    2.0, 10.0 ns      0, 8.0 ns              8 pF
``spi_*``              func, bist   spi_sck     0, 22.0 ns        0, 25.0 ns             8 pF
every port             shift        own clock   0, 10.0 ns        0, 10.0 ns             8 pF
=====================  ===========  ==========  ================  =====================  ==========

The target outputs are four-cycle paths because the front end changes
``tgt_dq`` within 4 core cycles of RE# falling and the emulator may not raise
RE# until 8 cycles after it fell, so each byte is stable for at least 4 cycles
before it is sampled. The testbench asserts this on every read cycle, which is
the proof that the multicycle exception needs. ``tgt_rb_n`` is covered by the
same rule because the emulator reads it no earlier than 8 cycles after a
confirm. The exception covers the data pins and the turn-on of the ``tgt_dq``
pads. Their release is a turnaround: ``dq_oe`` falls at most 3 core cycles
after RE# or CE# rises (through the pin synchronizer), and the emulator may
drive the bus 4 cycles after the rise, so the release path from ``dq_oe``'s
clock edge to the pads is held to one core period by a maximum delay.

The channel strobes come from single-edge registers. A write byte takes two
NAND cycles and a read byte three, and DQ is captured on the edge that raises
RE#. With the output valid 12 ns after the clock, data from the die are
valid at most 12 + 16 (tREA) = 28 ns after the edge that lowers RE#, 12 ns
before the capture edge, and tRHOH (15 ns) holds them well past the 2 ns input
hold. Every timing mode 5 minimum of the part is met with at least 10 ns to
spare at the register outputs (the interface document, Bus cycles).

SPI is mode 0 with MISO launched on the rising SCK edge. The master samples
it one full period later, so the output path has 50 - 25 = 25 ns for the
clock insertion, the flop and the pad, where a falling-edge launch would have
had none. The first MISO bit of a frame follows ``spi_cs_n`` through a gate,
and the 22 ns input and 25 ns output delays leave 3 ns for that path. The
master samples MISO only in the data bits, from the 17th rising SCK edge, so
the path from ``spi_cs_n`` to ``spi_miso`` is a 16-cycle path. The rule it
rests on is stated with the SPI frame in the interface document (Frame).

``rst_n`` is asynchronous and bounded by ``set_max_delay`` of 8 ns in func
and bist. In shift it is held at 1 by case analysis, as the tester keeps it
high while the chains shift, so nothing bounds it there. ``test_mode`` and ``scan_en`` are held by case
analysis in every mode. In func and bist the scan ports get the shift budget
of 10 ns in and out on the clocks of their chains (core_clk for chains 0 to
2, nand_clk for ``scan_in[3]`` and spi_sck for ``scan_out[3]``), so that no
port is without a delay. With ``scan_en`` at 0 nothing samples the scan
outputs, so the paths to them are false paths in those modes.

Floorplan
---------

Core outline
~~~~~~~~~~~~

The core is square. Its utilization counts standard cells (without fill and
decap) plus macros over the core area less the keep-out:

.. math::

   U = \frac{A_{cells} + A_{macros}}{S^2 - 0.4^2}
   \qquad
   S = \sqrt{\frac{A_{cells} + A_{macros}}{0.52} + 0.16}

with areas in mm2 and the core side S in mm. The plan's estimate was 0.75 mm2
of cells after scan, clock tree and repair plus 1.37 mm2 of macros, which gave
S = 2.058 mm. The first outline was redone with the cell area measured after
scan, the clock trees and hold repair of route2, 0.858 mm2, which gave
S = 2.1085 mm. At RTL freeze, with the RTL of commit 36f21b4, the outline was
redone once more with the routed cell area of the first passes that reached
sign-off. Route7 ends with 0.901 mm2 of cells after scan, the clock trees,
repair at global route and antenna diodes (runs, route7):

.. math::

   S = \sqrt{\frac{0.901 + 1.371}{0.52} + 0.16} = 2.1279

The core is 2128.32 um wide (4434 sites of 0.48 um) and 2128.14 um high (563
rows of 3.78 um), with its lower corner at (399.84, 400.68) in a die of
2929 um. The outline is fixed from here on, and sign-off holds the die to it
(``die_area_um2`` at most 8,579,041 um2). Route6 and route7 ran on the
previous outline (2108.64 x 2109.24 um in a 2910 um die), at 52.84% and
52.97%.

Each side of the die holds a 320 um pad row (70 um seal-ring offset, 70 um
bond pads and 180 um pad cells), then the core ring, 50 um wide (two 20 um
rings with 5 um spacing and offset), and about 30 um of clearance to the
core. The die side is therefore S + 800 um, rounded up to the micron. Each
edge holds 22 pads at a pitch of (2929 - 640) / 22 = 104.05 um between its
corner cells, with pad filler in the gaps.

Placement
~~~~~~~~~

::

                     north pads: SPI, clocks, reset, test
   +------------------------------------------------------+-------------+
   |  [cmdq]  [spare0]  [spare1]   SPI registers, BIST    |  keep-out   |
   |  clock roots                                         |  400 x 400  |
   +------------------------------------------------------+-------------+
   |  [ PB6  R0, pins down ]  s  [ PB7  R0, pins down ]   |             |
 W |  -------------- channel C2: bank ports 4-7 --------- |   ch1       | E
 e |  [ PB4  MX, pins up   ]  p  [ PB5  MX, pins up   ]   |   engine    | a
 s |  hub: scheduler, crossbar return, master buses    i  |   and       | s
 t |  [ PB2  R0, pins down ]  n  [ PB3  R0, pins down ]   |   FIFOs     | t
   |  -------------- channel C1: bank ports 0-3 --------- |             |
   |  [ PB0  MX, pins up   ]  e  [ PB1  MX, pins up   ]   |             |
   |  ch0 engine and FIFOs                                              |
   +--------------------------------------------------------------------+
                     south pads: channel 0
   front end along the west pads, over the full height

The page buffers form two columns of four, and the rows face each other pin
edge to pin edge across the channels C1 and C2. Each bank port sits in the
channel under its macro's pins, with its banks' per-master return
multiplexers, so only one 64-bit return bus per master leaves a channel. The
hub between the backs of PB2/PB3 and PB4/PB5 holds the scheduler and the
crossbar's master-side stages. The command queue and both spare banks sit in
the north band west of the keep-out, with the SPI registers and the BIST
controller. The front end runs along the west pads, channel engine 0 along
the south pads and channel engine 1 along the east pads below the keep-out.
Macros are placed R0 or MX only, on the manufacturing grid, with halos, and
never in the keep-out.

The keep-out is a 400 um square at the northeast core corner, kept for the
process monitor and temperature sensor that are merged in later. It holds no
cells, macros, signal wires or straps below TopMetal2. Only TopMetal2 straps
cross it.

Stack height
~~~~~~~~~~~~

The macro placement script sets the columns and bands. The west column starts
140 um from the core's west edge, behind the front end's band, and the east
column ends 1,938.96 um from it, past the keep-out's west edge at 1,728.32 um.
The whole stack must therefore end below the keep-out, at 2128.14 - 400 =
1,728.14 um above the core's south edge. Every macro keeps a 20 um halo, and
the channel and hub heights below include the halos on both of their sides.
The spine between the columns is 230 um wide.

==============================================  ===========  ==========
Band, from the south                            As written   As placed
                                                (um)         (um)
==============================================  ===========  ==========
south band: channel engine 0, FIFOs, halo       120          120.96
PB0, PB1                                        191.34       191.34
channel C1: bank ports 0 to 3, two halos        200          194.22
PB2, PB3                                        191.34       191.34
hub, two halos                                  330          330.30
PB4, PB5                                        191.34       191.34
channel C2: bank ports 4 to 7, two halos        200          194.22
PB6, PB7                                        191.34       191.34
halo above PB6, PB7                             20           20
total                                           1,635.36     1,625.06
budget below the keep-out                       1,728.14     1,728.14
margin below the keep-out                       92.78        103.08
==============================================  ===========  ==========

Each row is placed on the 3.78 um row grid and then moved by up to seven rows
(and each column by up to seven sites) so that the macro's pin edge, and the
edge that faces the spine, lies on a boundary of the global router's 7.2 um
tiles or within 0.72 um past one. An edge deep inside a tile leaves that tile
only a sliver of tracks, and the first routed pass overflowed in exactly those
tiles (runs, route1 and route2). The placement script stops on a stack above
the budget, and the floorplan check in CI measures the placed one.

The hub was sized for the plan's 12,000 scheduler cells, 0.29 mm2, which at
70% local density over the 1,769 um stack width needs 234 um. At ``WINDOW`` =
17 the scheduler synthesizes to about 9,700 logic cells and 0.165 mm2, or
about 0.20 mm2 with scan flops, which needs about 160 um (runs, Scheduler
window size). Either fits in the 290 um between the hub's halos. The
placements so far have put the scheduler in the north band beside the command queue
rather than in the hub. This departs from the plan and is not yet
constrained. The worst path of that placement is the scheduler's loop, at
+0.17 ns (runs, core outline at 17).

The north band holds the command queue and both spare banks, 118.78 um high,
about 70 um below the core's north edge and west of the keep-out. With their
halo they reach down to 1,919.14 um, which leaves 294 um of rows between the
stack and the band for the SPI registers, the BIST controller and the
scheduler.

Spine
~~~~~

Over a 512x64 macro Metal1 to Metal4 are blocked and Metal5 runs horizontally,
so every vertical wire between C1, the hub and C2 runs in the spine between the
two columns. The spine is 230 um wide. With the vertical layers Metal2 and
Metal4 on the 0.48 um site pitch it has 2 x 479 = 958 tracks.

=============================================  =====
Wires in the busiest segment (hub to C1)       Count
=============================================  =====
requests, 3 masters x (64 data, 8 byte         261
enables, 10 word, 3 buffer, write, valid)
returns, 3 masters x (64 data, valid)          195
grants, 3 masters                              3
BIST command and collar results                19
clock gate enables, resets                     6
total                                          484
=============================================  =====

The segment needs 51% of its tracks, against 108% in the first plan with a
100 um spine. The global-route congestion map of each placed trial is kept
with its run record.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact level (``FLOW_VARIANT=compact``, ``flow/compact.mk``) is the
same netlist, pads, modes and keep-out in a smaller outline, at 65% in
place of 52%. Route16's final database holds 2,270,767 um2 of cells and
macros (900,121 um2 of cells), so

.. math::

   S = \sqrt{\frac{2.270767}{0.65} + 0.16} = 1.9114

The core is 1911.36 um wide (3982 sites) and 1912.68 um high (506 rows),
with its lower corner at (399.84, 400.68) as at the main level. The ring
keeps its depth, so the die is 2712 um square, 7,354,944 um2 against the
specification's ceiling of 7,360,369 um2 (a 2,713 um square). Each edge
holds its 22 pads at (2712 - 640) / 22 = 94.18 um, with about 14 um between
I/O cells.

The page buffers allow no rotation, so the stack keeps two columns of four,
and the budget is the space around them.

==================================================  ===========  ===========
Budget                                              Main level   Compact
==================================================  ===========  ===========
width beside the two columns (bands and spine)      559 um       342 um
height below the keep-out for the south band,       943 um       727 um
channels and hub, less the top halo
north band west of the keep-out, for 1,430 um       1,728 um     1,511 um
of queue and spare macros
row area outside macros, halos and keep-out         2.57 mm2     1.71 mm2
==================================================  ===========  ===========

The row areas are those of the placed databases. With about 0.90 mm2 of
cells once routed, the compact rows are about 53% full, against 35% at the
main level.

The split was built twice. The plan's first split, a 195 um spine between
73 um outer bands, routed globally with 28 tracks over after 20 rounds, in
the spine where it meets C2 and at the hub's west end (runs, compact1). The
second widens the spine to 235 um and narrows the bands to 54 um, which
routed without overflow (runs, compact2). The heights follow the plan; the
two-row tile move and the row snap shift them as placed.

==============================================  ===========  ==========
Band, from the south                            As written   As placed
                                                (um)         (um)
==============================================  ===========  ==========
south band                                      90           79.38
PB0, PB1                                        191.34       191.34
channel C1, two halos                           160          175.32
PB2, PB3                                        191.34       191.34
hub, two halos                                  300          284.94
PB4, PB5                                        191.34       191.34
channel C2, two halos                           160          175.32
PB6, PB7                                        191.34       191.34
halo above PB6, PB7                             20           20
total                                           1,495.36     1,500.32
budget below the keep-out                       1,512.68     1,512.68
==============================================  ===========  ==========

The west band is 54.24 um, the spine 235.52 um and the east band 52.64 um
as placed. The spine's usable tracks are counted as for the main level,
with the router's share and the via stacks under the TopMetal1 stripes:
490 tracks a layer give 490 x 60% - 65 on Metal2 and 490 x 95% - 65 on
Metal4, 629 in all, against the plan's 484 wires between the hub and C1
(30% margin). On the placed database 659 nets cross the PB2/PB3 row; 195
lie wholly west of the spine and 154 wholly east, and the outer bands have
121 and 150 usable tracks, so 388 nets need the spine (62% margin). The
floorplan check makes this count on every placed database.

The command queue and spare bank 1 stay in the north band, 40 um below the
core's north edge. Spare bank 0 sits at the west end of the hub under the
backs of PB4 and PB5, pins down, because the north band leaves only 81 um
for the halos of all three and the south band cannot take a 118.78 um bank
with its halo. In compact2's placement the front end's registers lie along
the west edge from C1 to the north band, channel engine 0 around the spine
from C1 to the hub rather than in the 79 um south band, channel engine 1 in
the hub's east half up to C2, and the scheduler, as at the main level,
between the top row and the north band rather than in the hub.

Power grid
----------

==========  ================================================================
Layer       Use
==========  ================================================================
TopMetal2   core ring (horizontal sides) and horizontal mesh over the whole
            core, the keep-out included
TopMetal1   core ring (vertical sides) and vertical mesh, outside the keep-out
Metal5      horizontal straps over every SRAM, crossing its VDD!, VDDARRAY!
            and VSS! stripes; in standard-cell areas only where the IR map
            calls for them, because Metal5 also carries signals
Metal1      standard-cell rails, joined to TopMetal1 through via stacks
==========  ================================================================

Signal and clock nets route on Metal1 to Metal5 only, so the two top metals
carry nothing but the grid and the pads. Sign-off's goals hold the signal
and clock wire on TopMetal1 and on TopMetal2 at 0 um. The pads' bond pads
are on TopMetal2, which is why the rule is written on wires and not on the
chip's ports.

The ring is fed only by the twelve core pads, six VDD and six VSS, three on
each edge at about a quarter, half and three quarters of its length.

IR budget
~~~~~~~~~

The limit is 24 mV (2% of 1.2 V) per rail at 1.25 times the virus power.
Static drop is linear in current, so sign-off checks 1.6% at the virus power
itself. The virus is estimated at 140 mW: the ten page and spare banks at 55
to 80 pJ an access and 115 MHz give about 75 mW, and logic and clock tree the
rest.

=====================================  ====================  ==================
Quantity                               At the virus power    At 1.25 times
=====================================  ====================  ==================
power                                  140 mW                175 mW
current per rail                       117 mA                146 mA
current per pad (six per rail)         19.4 mA               24.3 mA
pads, ring and TopMetal1/2 mesh        11.2 mV               14 mV
vias, Metal5 straps and Metal1 rails   8 mV                  10 mV
total per rail                         19.2 mV (1.6%)        24 mV (2%)
=====================================  ====================  ==================

TopMetal2 has 0.0145 ohm per square, so a 20 um ring has 0.73 mohm/um. Half
the current of one pad running 260 um to the midpoint between two pads drops
0.73 x 260 x 12.2 mA = 2.3 mV, which leaves most of the 14 mV for the mesh.
The straps run straight in from each pad. The hot spot to watch is channel
engine 1 beside the keep-out, where the TopMetal1 mesh is missing. It is
cleared locally with Metal5 straps, vias or clock-buffer placement, and timing
is closed again afterwards. The power figures rest on the kit's typical SRAM
model and are estimates until the virus is simulated on the final netlist.

Throughput
----------

Rates
~~~~~

=======================================  ==========================================
Path                                     Rate
=======================================  ==========================================
target write, fastest strobes            4 core cycles a byte, 34.8 ns (28.75 MB/s);
                                         a page member with its command and address
                                         cycles takes 151.6 us
target read, fastest strobes             11 core cycles a byte, 95.7 ns; a 512-byte
                                         sector takes 49.1 us
channel write byte                       2 NAND cycles, 40 ns (25 MB/s)
channel read byte                        3 NAND cycles, 60 ns (16.7 MB/s)
channel, one program plane segment       8,721 cycles, 174.4 us
channel, one page read out               nine output runs, 13,272 cycles, 265.4 us
page-buffer port                         one 64-bit word a core cycle, 4 KiB in 512
                                         cycles
real array times (bench die model)       tR 25 us, tPROG 600 us, tBERS 3 ms,
                                         tDBSY 0.5 us
=======================================  ==========================================

Die-plane busy share
~~~~~~~~~~~~~~~~~~~~

``dieplane_busy_pct`` is the least, over the eight die-planes, of the share of
cycles in the measurement window during which the die-plane takes part in its
die's array operation or in its data cycles on the channel. Waiting in a queue
or a FIFO does not count. The bench may count ``nand_clk`` cycles or add up
time, which gives the same share. A die-plane is
busy in a cycle when its die's R/B# is low for an array operation that
includes that plane (the tDBSY after its own intermediate confirm included,
the busy time after FFh excluded), or when a data byte of a page of that plane
is on the channel. The figure is printed as ``FIGURE dieplane_busy_pct N`` by
the ``+test=workload`` run only, and its locked goal is at least 90.

Each kind of operation keeps a die-plane busy for a different share of the
time that it occupies its die:

==========================  ==============  ===================  ===============
Operation on one die        Die occupied    Busy per plane       Share
==========================  ==============  ===================  ===============
two-plane program           949.9 us        774.1 us             81.5%
two-plane erase             3,001 us        3,000 us             100%
single-plane read           291 us          286.1 us on one      49% on average
                                            plane, 0 on the
                                            other
==========================  ==============  ===================  ===============

A two-plane program occupies its die for both planes' data (348.9 us) and
tPROG, but each plane is busy only for its own data and tPROG, since the first
plane's page waits in its register while the second loads. A single-plane read
leaves the die's other plane idle for the whole read.

Workload
~~~~~~~~

We take the mix from the way a flash translation layer (FTL) keeps a drive
busy under sustained random writes, the usual steady-state condition.

* Host data are striped across the planes of a LUN, so every write is a
  four-plane program of one page in each plane of an open superblock.
* A superblock (one block per plane) is erased once before its 128 pages are
  programmed, so there is one four-plane erase per 128 four-plane programs.
* Before a write the FTL looks up the old location of the data to invalidate
  it. Under random writes the lookup misses its map cache, and the FTL fetches
  one 512-byte map sector with a single-plane read. We count one such read per
  four-plane program, which is the lowest a page-mapped FTL with a demand-paged
  map can have under random writes.
* Both LUNs run at once, and the emulator follows each by READ STATUS
  ENHANCED.

The emulator drives the fastest strobes allowed. ``T_PROG`` and ``T_BERS``
are set to 16 core cycles, well below the real times, so that the emulator
is never held back by them and the real side runs behind it. ``T_READ`` must
cover the worst real read path, because a read whose page has not arrived
fails. In this mix a read follows its LUN's four-plane program at once, and
the worst case is a read on the die whose pair goes second on the channel:

==========================================  ===========
Worst real read path, after the last        us
confirm of the preceding program
==========================================  ===========
die 0 pair on the bus, with tDBSY           349.7
die 1 pair on the bus, with tDBSY           349.7
die 1 tPROG and status read                 600.3
crossings and issue                         0.2
read plane segment, tWB, tR                 25.4
nine output runs                            265.6
page-ready event to the core                0.2
total                                       1,591.1
``T_READ`` (195,500 core cycles)            1,700.0
margin                                      108.9
==========================================  ===========

Each LUN then repeats a loop of one four-plane program and one read, with
period

==========================================  ===========
Loop of one LUN                             us
==========================================  ===========
four-plane program, 4 x 17,436 core         606.5
cycles of command, address and data
intermediate and final busy, status polls   2.4
read command                                0.2
``T_READ`` and detection of RDY             1,700.4
00h, gap and 512 bytes out                  49.1
period L                                    2,358.6
==========================================  ===========

LUN 1 starts half a period after LUN 0, so that each LUN's program data
fall in the other's read time and the target port is never contended. The
page buffers in use then peak at six of the eight, so no LUN waits for its
reservation. Each channel is busy for about 966 us (41%) of every period.

In one period every die-plane takes part in one two-plane program, 774.1 us
busy, and one of the four planes of each LUN is also read, 286.1 us. The
least busy die-plane is one that is not read in the window:

.. math::

   \text{dieplane\_busy\_pct} = \frac{774.1}{2358.6} = 32.8

Over the FTL's full cycle the erases add 3,000 us to every plane once per 128
periods, or 1.0 point, which the window does not reach.

The expected figure is 32.8, well below the goal of 90. The gap comes from the
architecture, not from this mix, as these bounds show.

* With no reads at all, the target port carries at most 6.57 pages per ms
  (152.2 us a page), while the dies could take 8.4. Each plane then sees 0.82
  pages per ms at 774 us, which is 63.6% (65.5% with the FTL's erases).
* A two-plane program keeps a plane busy for 81.5% of its die's time at best,
  so reaching 90 needs erases for at least 46% of every die's time. That is
  one four-plane erase per 3.7 four-plane programs, 35 times the FTL's rate.
* Every read holds its LUN busy for the whole ``T_READ``, which must cover
  the worst real path, so each read added to the mix lowers the figure.

The goal therefore cannot be met by a mix argued from an FTL, and it is not
met. ``bench_dieplane_busy_pct`` is a pending item with this derivation as
its cause. Raising it needs a change to one of the limits above (the target's
byte rate, the two-plane program's idle plane, or the read's fixed emulated
time), and such a change gets the same review as the plan.

Measurement
~~~~~~~~~~~

The pattern repeats exactly with period L from each LUN's first program,
because the emulated timers, not the real dies, pace the emulator, and all
real work of one loop ends within the loop. The bench therefore needs no long
warm-up.

1. Write ``T_READ`` = 195,500, ``T_PROG`` = ``T_BERS`` = 16.
2. LUN 0 starts its loop at once, and LUN 1 half a period (1.18 ms) later.
   Loop k writes page k of an open superblock in every plane, then reads
   sector k mod 8 of emulated plane k mod 4 of that page, so the scoreboard
   can check the data.
3. The window opens at the final confirm of LUN 1's first four-plane program
   and closes at the final confirm of its second, one period later.
4. After the window each LUN finishes its read and issues the four-plane
   erase of its next superblock, which must reach each die as a two-plane
   erase. The run ends then, after about 4.8 ms of simulated time.

The run prints the figure once. A measured value outside 32.8 plus or minus 2
means that the design or the bench differs from this derivation, and is
investigated before the figure is recorded.

The testbench measured 32.8 on ``+test=workload`` at commit a58f085, over a
window of 2,359.9 us against the derived period of 2,358.6 us:

=====================  ===========  ===========  ===========  ===========
Busy share (%)         Die 0,       Die 0,       Die 1,       Die 1,
                       plane 0      plane 1      plane 0      plane 1
=====================  ===========  ===========  ===========  ===========
channel 0              35.3         42.4         32.8         32.8
channel 1              44.9         32.8         32.8         32.8
=====================  ===========  ===========  ===========  ===========

Five die-planes sit exactly at the derived 32.8, the least of the eight,
which is the figure. It comes from the run's own log. The runs table records
the flow and does not carry it.

Protocol models
---------------

Two Murphi models check the protocols at the smallest size at which requests
collide, and ``make model`` runs them outside CI.

``model/fsa_scheduler.m`` models the scheduler's select, issue and mark
pipeline cycle by cycle, with its window, age, dependency and per-die busy
tables, pairing by merge, a channel reset and issue loopback. It checks
R1, R7 and S5, per-block order, loss and double issue, the busy table, the
abort report, an issue every cycle in loopback, and liveness. As written it
ends without error after 3,000,731 states, and the loopback run after
352,526. The scheduler rules above are the rules it decided. The model fills
the window straight from the queue's read-ahead register and starts the die
at issue, so it does not describe the fill stage, the registered free-entry
flag, the command registers or the registered loopback setting (Scheduler
pipeline above). Its tables, planted faults, counterexamples and what it
leaves out (the second channel among them) are in the scheduler model
document.

``model/fsa_operation.m`` models the operation and page-buffer ownership
protocol between front end, queue, scheduler and channel engines, with domain
resets, discarded reads and the reservation rule. It checks one owner per
buffer, that a passing read returns current data, that no array command goes
to a busy die, that nothing is replayed after a reset, that every message
matches its receiver's state, and deadlock freedom with RDY reachable. Its
three runs (one-plane with a core or NAND reset, two planes on one die, one
plane on each die, each with three page buffers) end without error, and each
check fails on at least one of the planted faults, whose counterexamples
became bench cases. The operation rules above are the rules it decided; its
runs, faults and what it leaves out (LUN 1 only reads or holds its
reservation, one block of one page per plane) are in the models document.

Verification
------------

The top-level testbench drives ``fsa_chip`` with an emulator model, an SPI
master and four NAND die models that check the timing mode 5 figures and
reject an array command while their die is busy. A reference model in
SystemVerilog is its scoreboard. The runs are:

=====================  ==================================================================
Run                    Shows
=====================  ==================================================================
``+test=basic``        ID, parameter page, status, single-plane program, read and erase
                       through to the dies and back, change read and write column;
                       05h-E0h and 06h-E0h across LUNs and planes at the 16-cycle
                       minimum turnaround and at 17
``+test=workload``     the sustained mixed workload above; prints the figure and gives
                       the activity for the workload's power
``+test=virus``        the power test; BIST verdict and an issue every cycle
``+test=bist``         March C- on every macro, a refused start during traffic, the
                       enable-change rule
``+test=resets``       each domain reset alone in mid-traffic, an access in the first
                       cycle after each, the first SPI frame after the two SCK pulses
``+test=spi``          every register read and written, MISO timing
``+test=multiplane``   four-plane commands as two two-plane commands; unpaired members
                       of two- and three-plane commands issued alone
``+test=busydie``      single-plane operations on both planes of one die never meet a
                       busy die; part of a channel 0 program at a 100 ns core clock,
                       its write FIFO empty at every pointer value
``+test=buffers``      buffer exhaustion, the reservation rule, reuse after a discard;
                       then, after ``rst_n``, a read of one to four planes whose
                       pages have arrived, after which the other LUN's multi-plane
                       program is served up to exactly 8 - k buffers and waits at
                       the next (design review L10)
``+test=lateread``     FAIL with the pattern when ``T_READ`` is short; no stale data
                       after a change of read column to the spare area
``+test=diefail``      a real FAIL in time and latched, and its count; a full scheduler
                       window refilled while an older entry waits
``+test=collisions``   two masters on a spare bank, a read behind a queued program to
                       its page, a command to a busy LUN
=====================  ==================================================================

All twelve runs together must take under 40 s on RTL. The design review
document maps every fault found in the plan, and every later one that changed
the design, to the run, model or check that covers it.
