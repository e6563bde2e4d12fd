Integration notes
=================

Dabola-FSA is delivered as one flat level, ``fsa_chip``: the 88-pad ring and
the core in one layout, 2929 um square, with the core 2128.32 um wide and
2128.14 um high at (399.84, 400.68). This outline is the one fixed at RTL
freeze (specification, Floorplan), and sign-off holds the die area to it.
Release 1.2 is the same chip in a 2712 um square die (Release 1.2: the
compact level); the sections below describe both where they differ.
Whether the design is signed off, and what it still misses, is stated in the
README.

Every release described here (1.0.2, 1.1 and 1.2) carries three faults that
were found after it and are mended in the RTL and constraints since (design
review L10 to L12). A LUN whose read pages have all arrived keeps one buffer
too many, so the other LUN's multi-plane program can stop short of RDY when
eight buffers are needed (after a four-plane read, at its third member). A
NAND reset written through ``RESET`` reaches the scheduler and the channel's
core side without a synchronizer, which can leave an operation neither sent
nor aborted. Their constraints accept a release of ``tgt_dq`` up to about
57 ns after RE# rises (three synchronizer cycles and the four-cycle
exception) against the 4 core cycles promised; the release itself was not
measured on their layouts. No release of the repaired RTL has been handed
off yet.

Pad ring
--------

Each edge holds 22 pads at a pitch of 104.05 um. Position 1 is the pad
nearest the die's origin: the west end of the south and north edges and the
south end of the east and west edges. The centre of position p lies about
320 + 104.05 (p - 0.5) um from the origin along its edge. The order is that
of the pad placement script (``flow/pads.tcl``), and it is the bond-out
order: each pad's 70 um bond pad lies on the die side of its cell, on
TopMetal2.

========  ===============  ===============  ===============  =============
Position  South            East             North            West
========  ===============  ===============  ===============  =============
1         ``ch0_dq[0]``    ``ch1_dq[0]``    ``spi_sck``      ``tgt_dq[0]``
2         ``ch0_dq[1]``    ``ch1_dq[1]``    ``spi_cs_n``     ``tgt_dq[1]``
3         ``ch0_dq[2]``    ``ch1_dq[2]``    ``spi_mosi``     IOVDD
4         ``ch0_dq[3]``    ``ch1_dq[3]``    ``spi_miso``     ``tgt_dq[2]``
5         IOVDD            IOVDD            IOVDD            ``tgt_dq[3]``
6         VSS              VDD              VSS              VDD
7         ``ch0_dq[4]``    ``ch1_dq[4]``    ``core_clk``     ``tgt_dq[4]``
8         ``ch0_dq[5]``    ``ch1_dq[5]``    ``nand_clk``     ``tgt_dq[5]``
9         ``ch0_dq[6]``    ``ch1_dq[6]``    ``rst_n``        IOVSS
10        ``ch0_dq[7]``    ``ch1_dq[7]``    ``test_mode``    ``tgt_dq[6]``
11        ``ch0_ce_n[0]``  ``ch1_ce_n[0]``  ``scan_en``      ``tgt_dq[7]``
12        VDD              VSS              VDD              VSS
13        ``ch0_ce_n[1]``  ``ch1_ce_n[1]``  ``scan_in[0]``   ``tgt_ce_n``
14        ``ch0_cle``      ``ch1_cle``      ``scan_in[1]``   ``tgt_cle``
15        ``ch0_ale``      ``ch1_ale``      ``scan_in[2]``   IOVDD
16        IOVSS            IOVSS            ``scan_in[3]``   ``tgt_ale``
17        VSS              VDD              VSS              VDD
18        ``ch0_we_n``     ``ch1_we_n``     IOVSS            ``tgt_we_n``
19        ``ch0_re_n``     ``ch1_re_n``     ``scan_out[0]``  ``tgt_re_n``
20        ``ch0_wp_n``     ``ch1_wp_n``     ``scan_out[1]``  IOVSS
21        ``ch0_rb_n[0]``  ``ch1_rb_n[0]``  ``scan_out[2]``  ``tgt_wp_n``
22        ``ch0_rb_n[1]``  ``ch1_rb_n[1]``  ``scan_out[3]``  ``tgt_rb_n``
========  ===============  ===============  ===============  =============

VDD and VSS are the core supply pads (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``), six of each, at about a quarter, a half and three
quarters of every edge. IOVDD and IOVSS (``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``) supply the pad ring only, two pairs on the west edge
and one on each other edge. The 66 signal pads are of these kinds:

=================================  ===========================================
Pad cell                           Ports
=================================  ===========================================
``sg13g2_IOPadInOut16mA``          ``ch0_dq``, ``ch1_dq``
``sg13g2_IOPadOut16mA``            every other channel output
``sg13g2_IOPadInOut4mA``           ``tgt_dq``
``sg13g2_IOPadOut4mA``             ``tgt_rb_n``, ``spi_miso``, ``scan_out``
``sg13g2_IOPadIn``                 every other input
=================================  ===========================================

Every output is specified for an 8 pF board load. The port timing against
each clock pin is the specification's (Interface timing).

Bond pads and the pad-exit markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pad cell gets the flow platform's ``bondpad_70x70`` at an offset of
(5, -70) um, so that the bond pad's lower edge lies on the cell's pad pin, a
70 x 3 um strip on Metal2 to TopMetal2 along the cell's outer edge. The kit's
own flow setup for its I/O library places the same bond pad at the same
offset. The kit's DRC deck, with its recommended rules on, then reports
1,069 markers of the pad-exit rules (minimum exit length 7 um), all inside
the pad cells:

============  =======  ================================================
Rule          Markers  Where
============  =======  ================================================
Pad.fR_M2     596      3 to 24 per pad (more where the pin joins the
                       supply through narrow fingers)
Pad.fR_M3     88       one per pad
Pad.fR_M4     88       one per pad
Pad.fR_M5     88       one per pad
Pad.fR_TM1    88       one per pad
Pad.fR_TM2    121      one per pad, four on each VDD and IOVDD pad
============  =======  ================================================

The rules take the metal that leaves the bond pad's window and flag any part
of the next 7 um that is not metal. Inside the I/O cell the 3 um pin strip
is followed by a gap before the cell's IOVSS rails, so every pad gives them.
They come from the kit's cells, not from the placement: an I/O cell alone
gives none, and the kit's own 70 um bond-pad cell (from its PCell script)
at the same offset still gives 473 (88 on each of Metal3 to TopMetal1 and
121 on TopMetal2). The 596 Metal2 markers come from the platform bond pad's
Metal2 layer, which the kit's PCell lacks. Sign-off reads the pad cells as
black boxes and does not count these markers.

The compact level has a bond pad of its own, ``fsa_bondpad_70x77``, drawn
by ``flow/bondpad.py`` at build time. It is 70 um wide and 77 um long:
Metal2 to TopMetal2 over the whole cell, the pad (dfpad) and its
passivation opening over the outer 70 x 70 um only, 2.5 um inside the
TopMetal2, and the vias between the metals only in the 7 um strip towards
the I/O cell. That strip is the exit metal that Pad.fR asks for, no via lies
under the opening (Pad.kR), and the opening moves 7 um outwards, 15.5 um
from the I/O cell's Activ (Pad.d1R asks 11.2 um). The pad is placed at
(5, -77) um with ``IO_BONDPAD_SIZE`` 77 and ``IO_SEALRING_OFFSET`` 63, so
the I/O cells stay 140 um from the die edge; the opening is 29.1 um from
the seal ring (Pad.dR recommends 25 um, and a pad 5 um nearer the edge
breaks it).

=====================================  ==================  ==================
Layout (kit decks, recommended rules)  Platform bond pad   fsa_bondpad_70x77
                                       at (5, -70)         at (5, -77)
=====================================  ==================  ==================
each of the nine I/O cells, main       8 to 32 Pad.fR      0
deck (back end and full)
each of the nine I/O cells, maximal    Pad.kR 144,         0
deck                                   Pad.d1R 1
south-west corner cut-out, maximal     Pad.kR 864,         0
deck                                   Pad.d1R 6
whole compact pad ring with seal       Pad.fR 1,069        0
ring, main deck back end
=====================================  ==================  ==================

These were run on test layouts built from the compact level's own pad
placement (``flow/pads.tcl``). On the compact level's final GDS,
``scripts/pad_rules.sh`` (``make check-pad-rules``) runs the maximal deck
with its recommended rules and the main deck's pad and passivation tables
on the pad ring, cut outside the core box (the maximal deck on the whole
chip had not reached its first rule after an hour): every Pad and Pas rule
gave 0 markers on compact3's and compact4's GDS, among them Pad.kR, Pad.d1R
and Pad.fR on Metal1 to TopMetal2. Sign-off's own DRC noted no marker inside
the pad cells there. The main and ECO levels keep the platform's bond pad,
since their layout is released.

Clocks
------

==============  ========  ==================  =================================
Clock           Pad       Func and bist       Shift
==============  ========  ==================  =================================
``core_clk``    north 7   8.695 ns (115 MHz)  40 ns, one waveform on all three
``nand_clk``    north 8   20 ns (50 MHz)      40 ns
``spi_sck``     north 1   50 ns (20 MHz),     40 ns
                          during frames only
==============  ========  ==================  =================================

The three clocks are mutually asynchronous in func and bist, and each must
run from its own source. ``core_clk`` and ``nand_clk`` run continuously.
``spi_sck`` idles low (SPI mode 0) and is pulsed only for frames and for the
two pulses after reset.

Timing at the pads
------------------

The port budgets are the specification's (Interface timing). Delays are
against the clock's pin, and every output drives an 8 pF board load:

=====================  ===========  ==========  ================  ==================
Ports                  Modes        Clock       Input delay       Output delay
                                                (min, max)        (min, max)
=====================  ===========  ==========  ================  ==================
``tgt_*``              func, bist   core_clk    0, 4.0 ns         0, 3.5 ns, over
                                                                  four core cycles
``ch0_*``, ``ch1_*``   func, bist   nand_clk    2.0, 10.0 ns      0, 8.0 ns
``spi_*``              func, bist   spi_sck     0, 22.0 ns        0, 25.0 ns
every port             shift        own clock   0, 10.0 ns        0, 10.0 ns
=====================  ===========  ==========  ================  ==================

The target outputs are four-cycle paths, which rests on the emulator holding
RE# low for at least 8 core cycles (interface document, Emulated target).
The release of ``tgt_dq`` is not: the path from the output-enable register to
the pads is held to one core period (a maximum delay of the period plus the
3.5 ns output budget, which a maximum delay to a port counts), so the pads
let go within 4 core cycles after RE# or CE# rises.
``rst_n`` is asynchronous, with at most 8 ns from the pad to every reset
synchronizer in func and bist. In shift it is held at 1 by case analysis, as
the tester keeps it high while the chains shift, so it has no bound there.
``test_mode`` and ``scan_en`` are static in each mode. The SDC files of the hand-off give these budgets as
the tools read them.

Reset and bring-up
------------------

``rst_n`` (north 9, active low) resets every domain asynchronously. Each
domain leaves reset two edges of its own clock after ``rst_n`` rises, so the
SPI domain needs SCK pulses to leave it. Bring-up over SPI:

1. Hold ``rst_n`` low with ``core_clk`` and ``nand_clk`` running,
   ``test_mode`` and ``scan_en`` at 0 and ``spi_cs_n`` high.
2. Raise ``rst_n``. Both channel engines then send FFh to their dies and wait
   for R/B#.
3. Give at least two SCK pulses with ``spi_cs_n`` high.
4. Read ``ID`` (00h), which returns 4653_4101h.
5. Write ``T_READ`` (04h), ``T_PROG`` (05h) and ``T_BERS`` (06h) in core
   cycles: the real part's time times the emulator's slow-down, divided by
   8.695 ns, rounded to the nearest cycle. At a slow-down of 20, for
   example, ``T_PROG`` is 600 us x 20 / 8.695 ns = 1,380,104. Each write takes effect within 8 core
   cycles of the frame's 48th rising SCK edge.
6. Start the emulator. Both LUNs show ready once they have reserved their
   page buffer and queue entries, at most 16 core cycles after the core
   leaves reset.

The SPI frame and the register map are in the interface document (SPI
registers). Only ``rst_n`` clears the ``RESET`` register, through which
software holds the core or one channel's NAND domain in reset alone.

Keep-out
--------

The analog team's process monitor and temperature sensor go into a 400 um
square at the northeast corner of the core, from (2128.16, 2128.82) to
(2528.16, 2528.82) in die coordinates. The square
holds no cells and no macros, and every routing layer below TopMetal2 is
blocked over it, so it carries no signal wires and no Metal1 to TopMetal1
straps. Only the horizontal TopMetal2 mesh crosses it, in VDD and VSS pairs
of 10 um stripes 5.0 um apart at the pad pitch. The floorplan check in CI holds the placed design
to the keep-out (no cells, no macros, routing blockages on every layer below
TopMetal2).

In release 1.1 (the ECO level) the square holds no fill on any layer below
TopMetal2. Its fill step (``flow/fill_eco.drc``) leaves the square out on
Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and fills TopMetal2 round
the mesh stripes as elsewhere. Without the square's fill the chip's Activ
density would fall to about 34.5% (the kit's global minimum is 35%), so
that step draws its Activ fill squares 4.4 um wide in place of 3.8 um.
Release 1.0.2's GDS still carries fill in the square on all nine fill
layers (from 1,686 shapes on TopMetal1 to 13,360 on GatPoly).

The process monitor and the temperature sensor are merged into the GDS as
cells placed inside the square, and they bring their own fill. The blocks
must stay inside the square on every layer below TopMetal2, because the
core's routing blockages end at its edge, and they must leave the TopMetal2
stripes in place. No pad or signal of the ring is reserved for them. The
chip's DRC, density rules included, and LVS must then be run again on the
merged layout, since the checks recorded here are on the chip without the
blocks.

Supplies and IR drop
--------------------

The core grid is fed only from the six VDD and six VSS core pads, through a
50 um core ring on TopMetal1 and TopMetal2 and a mesh on both. The limit is
24 mV (2% of 1.2 V) static drop per rail at 1.25 times the power virus's
power. The chip is one level with no hierarchy inside it, so it takes the
whole 24 mV, and the board and package drop comes on top of it. The
specification (IR budget) splits the 24 mV between the pads, ring and top
mesh (14 mV) and the vias, Metal5 straps and rails (10 mV).

On TopMetal2 the grid keeps the kit's recommended wide-line space (TM2.bR:
5.0 um beside a line wider than 5.0 um over a parallel run of more than
50 um). The two 10 um stripes of each mesh pair lie 5.0 um apart, and the
supply pads' TopMetal2 straps keep 5.0 um from every other TopMetal2 shape
beside them, slits included (``flow/pdn.tcl``, ``flow/pad_straps.tcl``).
Sign-off judges the rule with the project's own deck, and ``make checks``
on each level's final GDS (Project checks, TopMetal2 wide-line space).

Sign-off feeds each rail at its six pads, on the pads' straps where they
overlap the pad cells, so the straps from the pads to the ring are in the
path, and loads the grid with the virus's power in the virus's own window.
The project's maps use the same feed points and the same activity and give
the drop at every cell at 1.25 times that power (hand-off views). Release
1.1 is route17's ECO level (af58e31, the kit's Liberty), release 1.0.2
route16 (594252c, the platform's copies; route15 of 2e5bf13 gave the same
figures):

=========================  ============  ============  ============  ============
Figure                     VDD, 1.1      VSS, 1.1      VDD, 1.0.2    VSS, 1.0.2
=========================  ============  ============  ============  ============
sign-off, virus power      2.47 mV       2.97 mV       2.46 mV       2.96 mV
maps, virus power          2.49 mV       3.01 mV       2.48 mV       3.00 mV
maps, 1.25 times           3.11 mV       3.76 mV       3.09 mV       3.75 mV
limit, 1.25 times          24 mV         24 mV         24 mV         24 mV
=========================  ============  ============  ============  ============

Both put the worst drop at the same place, beside page buffer 4, and agree
pin by pin within 0.2 mV everywhere but at some pad cells and I/O fillers in
the ring. Until the maps took the kit's layer resistances (runs ir14c) they
read about three times sign-off's worst drop, because the final database
holds the platform's wire-estimate resistances (Metal1 ten times the kit's).
Both lie far below the limit.

Power
-----

Power is read at the typical corner on the extracted final netlist, with the
activity of the bench's runs on that netlist (``scripts/power_ratio.sh``).
Release 1.1 reads the hand-off netlist and the kit's Liberty (route17's ECO
level), release 1.0.2 the flow's netlist and the platform's copies
(route16, and route15 the same):

=====================================  ===========  ===========  ==========
Window                                 Core, 1.1    Core, 1.0.2  Pads
=====================================  ===========  ===========  ==========
power virus (52 us)                    85.17 mW     84.91 mW     6.91 mW
sustained workload (2.36 ms)           22.63 mW     22.45 mW     17.22 mW
=====================================  ===========  ===========  ==========

The eight 512x64 page buffers take about 6 mW each in the virus, which
reads or writes every bank in every cycle, and about half of the core's
power. The pad power is drawn from IOVDD.

Test modes
----------

Scan shift is entered with ``test_mode`` and ``scan_en`` at 1 and one 40 ns
waveform on all three clock pads. In ``test_mode`` the reset synchronizers
and the ``RESET`` register are bypassed, so ``rst_n`` drives every reset.
There are four chains from ``scan_in[k]`` to ``scan_out[k]``, and every
port has 10 ns of input or output delay on its clock. The lengths are those
that the flush of the final netlist of route16 (594252c) found, as on
route15:

=====  ==========================  ===========  =========================
Chain  Domain                      Flops        Clock at ``scan_in``,
                                                ``scan_out``
=====  ==========================  ===========  =========================
0      core                        2290            core_clk, core_clk
1      core                        2290            core_clk, core_clk
2      core                        2290            core_clk, core_clk
3      NAND, then SPI, with one    1129            nand_clk, spi_sck
       lockup latch between
=====  ==========================  ===========  =========================

The scan flop is ``sg13g2_sdfrbpq_1``. No test patterns beyond the flush of
every chain are part of the design. The flush (``scripts/scan_shift.sh``,
in ``make checks``) shifts a pattern through each chain of the final netlist
and passes on route16 (594252c) and route15 (2e5bf13).

Memory BIST runs in func mode over SPI, on any of the eleven macros:

1. Write ``BIST_MASK`` (08h): bits 7:0 select ``u_pb[7:0]``, bits 9:8
   ``u_spare[1:0]`` and bit 10 ``u_cmdq`` (7FFh for all).
2. Write 1 to ``BIST_CONTROL.START`` (09h). The start is refused
   (``BIST_STATUS.REFUSED``) unless the queue, the scheduler window and both
   channel engines are idle and the selected page buffers hold no data.
3. Poll ``BIST_STATUS`` (0Ah) until DONE (bit 1) is 1, about 45 us later
   (10 x 512 core cycles plus at most 8). FAIL bit 16 + k is 1 when macro k
   of the mask failed.
4. Set and clear ``RESET.CORE`` (01h bit 0). A core reset must follow every
   run.

This sequence is the bench's ``+test=bist`` run, which sign-off's gate
simulation repeats on the final netlist (passed on route16, 594252c, and
route15, 2e5bf13).

Hand-off views
--------------

The integrator receives these views of ``fsa_chip``, all written from the
final database by ``make handoff`` into ``build/handoff/``, and for release
1.1 by ``make handoff FLOW_VARIANT=eco`` into ``build/handoff-eco/`` from
the ECO level's database. Release 1.1's Liberty models are timed on the
kit's libraries, its GDS carries no fill in the keep-out below TopMetal2,
and its IR maps are solved with the kit's Liberty; its netlist and SPEF
files are those of release 1.0.2, since the database is the same. The views of
release 1.0.2 are those that ``make handoff`` wrote from the database of
route16, the clean ``make signoff`` of 594252c, in the same clone after its
sign-off, and read back there. They equal the views of release 1.0.1
(route15's database, ``make handoff`` of 4c3d479) byte for byte, but for the
date line of each SPEF file and the order of shapes in the GDS:

==============================  ===============================================
File                            View
==============================  ===============================================
``fsa_chip.gds``                GDS with seal ring and fill
``fsa_chip.lef``                LEF abstract
``fsa_chip_slow.lib``           Liberty model, 1.08 V, 125 C
``fsa_chip_fast.lib``           Liberty model, 1.32 V, -40 C (SRAMs at -55 C)
``fsa_chip.v``                  final netlist with scan, BIST and antenna diodes
``fsa_chip_slow.spef``          parasitics at the slow corner
``fsa_chip_typ.spef``           parasitics at the typical corner
``fsa_chip_fast.spef``          parasitics at the fast corner
``sdc/fsa_chip_MODE.sdc``       constraints of one mode (func, shift, bist)
``sdc/fsa_chip_flow.sdc``       the flow's own constraints, as written by it
``ir/fsa_chip_RAIL.csv``        static IR drop in mV at every cell's supply
                                pin at 1.25 times the virus power (RAIL is
                                VDD or VSS)
``ir/fsa_chip_RAIL.png``        picture of that map in 10 um tiles
==============================  ===============================================

Each Liberty view is written in a session of its own
(``flow/handoff_lib.tcl``), because with both corners loaded the fast view
takes the slow corner's clock-to-output times, and each is timed on its own
corner's SPEF below. The views carry the clock's insertion delay and no
source latency. Two sessions write the same timing groups in different
orders (route14c's trial against route15); route15's and route16's are
byte for byte equal.

The netlist and the three SPEF files come from one session on the final
database (``flow/handoff.tcl``). The netlist keeps the antenna diodes (475 on route16)
(``sg13g2_antennanp``), which the flow's own ``6_final.v`` leaves out as
physical-only cells. The extracted nets run through the diodes' pins, so
that netlist does not match the SPEF. The typical SPEF is the extraction
with the platform's rules, as in the flow's finish step. The slow and fast
files are the same extraction with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``,
which is the capacitance scale that sign-off applies at those corners and
that the ECO times with, so a reader must take the unit line into account.

The mode files are ``constraints/func.sdc``, ``shift.sdc`` and ``bist.sdc``
with every constraint script that they source written out in place, so they
read from any folder. They are Tcl, as the project's own files are, and use
OpenSTA's object queries (``get_full_name``, ``all_registers``).

The IR tables are those that ``scripts/ir_maps.tcl`` writes in ``make
checks`` (``build/checks/ir/``), on the virus activity of the power ratio
check. ``make handoff`` copies them and draws a picture of each, and stops
unless they are of the final database by content (the hash of
``6_final.odb`` that the maps script writes beside them).

Read-back
~~~~~~~~~

``make handoff-readback`` reads the views again with other tools and in
other sessions than the ones that wrote them (``scripts/handoff_readback.sh``),
from an empty folder. It fails on a missing or empty view, and on any line
of the tools that it does not understand. KLayout checks the GDS
(``scripts/handoff_gds.py``): one top cell ``fsa_chip`` with the die as its
bounding box, no placed master without shapes, the seal ring on every layer
that the kit's ``sealring.py`` draws, with one EdgeSeal ring (39/0) round the
core and the EdgeSeal boundary (39/4) on the die, and fill shapes inside the
ring on each layer that ``flow/fill.drc`` fills (datatype 22 on Activ,
GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2).

Python reads the two Liberty models as text (``scripts/handoff_liberty.py``):
each must name its corner's voltage and temperature and hold the one cell
``fsa_chip`` with numbers in every table, both must hold the same arcs, and
on every delay arc the fast model's mean delay must lie below the slow one's,
which a fast view written with the slow corner loaded would not.

OpenSTA then reads, once for each mode, the netlist, the three SPEF files and
the mode's SDC with the platform's Liberty of each corner (standard cells,
pads and SRAMs, as the flow and sign-off read them). Any warning while
reading fails the view, which covers names in the SPEF that the netlist does
not have and SDC queries that match nothing. A driver without parasitics
fails its SPEF, except an unconnected output (the clock tree's dummy loads)
and the net between a port and its pad cell's pad pin, which is the bond pad
itself and has no wire. The worst setup and hold slack of each corner is
printed beside the verdicts, for comparison with sign-off.

The same target then breaks four views (``tests/cases/handoff_cases.sh``: the
GDS without fill, the slow SPEF without one net, the func SDC with a port
that does not exist, and a fast Liberty model that is the slow one under the
fast corner's conditions) and requires the read-back to fail on exactly
those.

On route16's final database (594252c), every view read back, as it had on
route15's with the views of 4c3d479:

=============  =================================================================
View           Result
=============  =================================================================
GDS            one top cell ``fsa_chip``, 2929 x 2929 um, 125 masters placed;
               seal ring on 19 of 19 layers; fill shapes on all 9 layers
               (Metal2 531,898, TopMetal1 35,240 at the extremes)
netlist        44,250 cells (7,999 scan flops, 11 SRAMs, 475 antenna
               diodes), 43,943 nets, 66 ports, no warning
SPEF           43,877 nets at each corner, no warning; 559 drivers without
               parasitics, all of them exempt (469 dummy loads, 90 on the 66
               port to pad nets); wire capacitance 940.7, 839.9 and 739.1 pF
               at slow, typical and fast
SDC            func, shift and bist with 3 clocks each, no warning
Liberty        slow at 1.08 V and 125 C, fast at 1.32 V and -40 C, one cell
               with 167 tables each; the fast model faster on all 54 delay
               arcs (at most 0.54 of the slow mean)
timing         setup +0.151 ns slow in func and bist, +2.518 ns in shift;
               hold +0.083 ns slow, +0.093 ns typical and +0.050 ns fast in
               every mode, equal to sign-off's figures on that database
=============  =================================================================

Release 1.1's views, written by ``make handoff FLOW_VARIANT=eco`` from the
ECO level's database and read back with the kit's Liberty, passed in the
same way: the same netlist, LEF, SDC and SPEF files as 1.0.2 (the SPEF but
for its date line), fill on all 9 layers (from 33,554 shapes on TopMetal1
to 522,583 on Metal2) and none in the keep-out below TopMetal2, the fast
Liberty model faster on all 54 delay arcs, and timing on the kit's
libraries equal to the ECO level's sign-off: setup +0.009 ns slow in func
and bist and +2.478 ns in shift, hold +0.038, +0.057 and +0.013 ns at slow,
typical and fast. The read-back also rejects release 1.0.2's GDS as a view
of the ECO level, for its fill in the keep-out.

On route13's views the flow's ``6_final.v`` read against the same kind of
SPEF gave 2,311 warnings on the 418 diodes and 32 drivers with loads cut off
from their parasitics, and fast hold read +0.026 ns instead of +0.050 ns.
That is why the hand-off writes its own netlist. The broken
copies failed on the GDS (no fill on any of the 9 layers), on the slow SPEF
(one driver without parasitics, ``_42522_/Y``) and on the func SDC
(``port 'tgt_busy_n' not found``) and on the corners of the Liberty models
(54 of 54 delay arcs not faster in the fast model), and passed on every other
view. The LEF and the IR maps are checked only for being present and not
empty.

Release 1.2: the compact level
------------------------------

Release 1.2 is the same netlist, pads, pin order, modes and constraints in
a 2712 um square die (7,354,944 um2), with the core 1911.36 um wide and
1912.68 um high at (399.84, 400.68) and the keep-out at the northeast core
corner as before, now at (1911.20, 1913.36) to (2311.20, 2313.36) um. The
pads keep their order at a pitch of 94.18 um, the I/O cells stay 140 um
from the die edge, and the bond pads are the level's own (Bond pads and the
pad-exit markers). It was laid out and is timed on the kit's own Liberty
(``libs.ref``: cells 0.1.4, pads and SRAMs), and its fill, like release
1.1's, leaves the keep-out empty below TopMetal2 (Keep-out), with a wider
GatPoly bar over each Activ fill square (2.0 um in place of 1.4 um), since
the smaller die gives the empty keep-out and the ring a larger share of the
chip: GatPoly reads 15.75% (the global minimum is 15%) and Activ 35.68%.

``make handoff FLOW_VARIANT=compact`` writes its views to
``build/handoff-compact/``, the same files as in the table above, and
``make handoff-readback FLOW_VARIANT=compact`` reads them back on the kit's
Liberty. On rel12, the clean build of 1d9deae, every view read back:

=============  =================================================================
View           Result
=============  =================================================================
GDS            one top cell ``fsa_chip``, 2712 x 2712 um, 114 masters placed;
               seal ring on 19 of 19 layers; fill on all 9 layers (from
               26,755 shapes on TopMetal1 to 401,637 on Metal2), none in the
               keep-out below TopMetal2
netlist        44,131 cells (7,999 scan flops, 11 SRAMs, 380 antenna
               diodes), 43,934 nets, 66 ports, no warning
SPEF           43,868 nets at each corner, no warning; 544 drivers without
               parasitics, all of them exempt (454 dummy loads, 90 on the
               port to pad nets); wire capacitance 931.3, 831.5 and 731.8 pF
               at slow, typical and fast
SDC            func, shift and bist with 3 clocks each, no warning
Liberty        slow at 1.08 V and 125 C, fast at 1.32 V and -40 C, one cell
               with 167 tables each; the fast model faster on all 54 delay
               arcs (at most 0.54 of the slow mean)
timing         setup +0.024 ns slow in func and bist, +3.898 ns in shift;
               hold +0.177 ns slow, +0.085 ns typical and +0.050 ns fast in
               every mode, equal to sign-off's figures on that database
=============  =================================================================

The broken copies failed as at the other levels, and the keep-out case is a
copy of the level's own GDS with one Metal1 fill square in the keep-out.

IR drop and power of release 1.2 (rel12; the IR maps and the power ratio
on the hand-off netlist and the kit's Liberty):

=================================  ============  ============
Figure                             VDD           VSS
=================================  ============  ============
sign-off, virus power              2.16 mV       2.69 mV
maps, 1.25 times the virus power   2.73 mV       3.43 mV
limit, 1.25 times                  24 mV         24 mV
=================================  ============  ============

The worst drop lies at a spare bank's gated clock root in the hub (VDD) and
at the SRAM clock root (VSS). Core power is 84.65 mW in the virus window
and 22.16 mW on the sustained workload (ratio 3.820); sign-off reads
91.32 mW on the virus window with the pads. Scan chains, test modes, clocks,
reset and the port timing constraints are those of the other levels; the chain lengths on
the hand-off netlist are 2290, 2290, 2290 and 1129 flops.

Known limits
------------

* ``fsa_chip:drc:rule/TM2.bR`` (the kit's recommended TopMetal2 wide-line
  space, which sign-off's run of the kit's deck leaves out): every release
  (1.0 to 1.2) breaks it. Their grid draws the TopMetal2 mesh pairs 4.0 um
  apart across the core and the supply pads' TopMetal2 straps 3.0 um from
  the shapes beside them. From a clean checkout of 7f6edb7, whose grid is
  theirs, the main level's final GDS had 32 markers; on the floorplan
  grids of the main and compact levels at 7f6edb7 the project's deck finds
  32 places each (runs rel17). The releases' own GDS files were not
  checked again. The grid of rel17 on keeps 5.0 um there (Supplies and IR
  drop); no release has been made of it.
* The die-plane busy share on the sustained workload is 32.8% against the
  plan's 90%. The specification (Throughput) derives this figure: the target
  port's 4 core cycles a byte and the mix of a flash translation layer cap
  the share far below 90%. An emulator at a few MHz strobes far slower than
  the bench's fastest legal strobes, so the share in use will be lower still.
* The twelve bench runs took 41.2 s together in route17's ECO level, 45.9 s
  in its main level, 44 s in rel12's compact level and 59.3 s in route16
  on the same RTL and bench,
  depending on what else ran beside them, against the plan's 40 s, which
  only slows the gate simulation and mutant checks.
* The slow and fast SPEF files, and so the Liberty models, are the typical
  extraction with sign-off's capacitance scale; the kit's extraction rules
  give only the nominal corner.
* Release 1.0.2's figures come from the flow platform's Liberty copies
  (standard cells revision 0.1.3). Release 1.1 is signed off on the kit's
  own ``libs.ref`` views (revision 0.1.4), which give 240 input pins a
  capacitance range. On the same layout they leave 0.009 ns of setup at the
  slow corner and 0.013 ns of hold at the fast corner, against 0.151 and
  0.050 ns on the platform's copies (runs kit16). Time the chip on the
  kit's views.
* The flow's own netlist (``6_final.v``) leaves out the antenna diodes that
  its SPEF runs through. Use the hand-off netlist with the SPEF files.
* Release 1.0.2's GDS holds density fill in the keep-out, which must be
  removed before the analog blocks are merged; release 1.1's holds none
  below TopMetal2 (Keep-out).
* The pad-exit markers of the kit's recommended rules (1,069, inside the pad
  cells) come with the kit's I/O cells and bond pad placement in releases
  1.0.2 and 1.1; release 1.2's own bond pads leave none (Bond pads and the
  pad-exit markers).
* Release 1.2 passes with 24 ps of setup at the slow corner and 50 ps of
  hold at the fast corner on the kit's views, uncertainty and OCV included;
  its fourth ECO pass gave 13 ps of the worst setup path to mend one net's
  capacitance and slew.
