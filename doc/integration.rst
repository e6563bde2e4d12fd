Integration notes
=================

Dabola-FSA is delivered as one flat level, ``fsa_chip``: the 88-pad ring and
the core in one layout, 2929 um square, with the core 2128.32 um wide and
2128.14 um high at (399.84, 400.68). This outline is the one fixed at RTL
freeze (specification, Floorplan); the routed runs so far (route6, route7)
used the previous one, 2108.64 x 2109.24 um in a 2910 um die. The design is not signed off: the
routed runs and what they still miss are listed in the README.

Pad ring
--------

Each edge holds 22 pads at a pitch of 104.05 um. Position 1 is the pad
nearest the die's origin: the west end of the south and north edges and the
south end of the east and west edges. The centre of position p lies about
320 + 104.05 (p - 0.5) um from the origin along its edge. The order is that
of the pad placement script (``flow/pads.tcl``).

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
of 10 um stripes at the pad pitch. The floorplan check in CI holds the placed design
to the keep-out (no cells, no macros, routing blockages on every layer below
TopMetal2).

Supplies and IR drop
--------------------

The core grid is fed only from the six VDD and six VSS core pads, through a
50 um core ring on TopMetal1 and TopMetal2 and a mesh on both. The limit is
24 mV (2% of 1.2 V) static drop per rail at 1.25 times the power virus's
power. The chip is one level with no hierarchy inside it, so it takes the
whole 24 mV, and the board and package drop comes on top of it. The
specification (IR budget) splits the 24 mV between the pads, ring and top
mesh (14 mV) and the vias, Metal5 straps and rails (10 mV). No IR figure of
the chip exists yet, because there is no routed database.

Test modes
----------

Scan shift is entered with ``test_mode`` and ``scan_en`` at 1 and one 40 ns
waveform on all three clock pads. In ``test_mode`` the reset synchronizers
and the ``RESET`` register are bypassed, so ``rst_n`` drives every reset.
There are four chains from ``scan_in[k]`` to ``scan_out[k]``, and every
port has 10 ns of input or output delay on its clock. The lengths are those of
the chain report of the placement at commit a073dda:

=====  ==========================  ===========  =========================
Chain  Domain                      Flops        Clock at ``scan_in``,
                                                ``scan_out``
=====  ==========================  ===========  =========================
0      core                        2,221        core_clk, core_clk
1      core                        2,222        core_clk, core_clk
2      core                        2,222        core_clk, core_clk
3      NAND, then SPI, with one    1,129        nand_clk, spi_sck
       lockup latch between
=====  ==========================  ===========  =========================

The scan flop is ``sg13g2_sdfrbpq_1``. No test patterns beyond the flush of
every chain (``scripts/scan_shift.sh``) are part of the design, and that
flush has run only on the trial netlist so far (the project checks
document).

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

Hand-off views
--------------

The integrator receives these views of ``fsa_chip``:

* the GDS with the seal ring and metal fill,
* the LEF abstract,
* Liberty timing models at the slow (1.08 V, 125 C) and fast (1.32 V,
  -55 C) corners,
* the scan- and BIST-inserted netlist,
* the SPEF of the final routing,
* the SDC of each mode (``func``, ``shift``, ``bist``),
* the static IR drop map per rail at 1.25 times the virus power, which
  ``scripts/ir_maps.tcl`` writes.

They are built by ``make handoff`` into ``build/handoff/``. Each Liberty
view is written in a session of its own, because with both corners loaded
the fast view takes the slow corner's clock-to-output times.

===========================  ==================================================
File                         View
===========================  ==================================================
``fsa_chip.gds``             GDS with seal ring and fill
``fsa_chip.lef``             LEF abstract
``fsa_chip_slow.lib``        Liberty model, 1.08 V, 125 C
``fsa_chip_fast.lib``        Liberty model at the fast corner
``fsa_chip.v``               final netlist with scan and BIST
``fsa_chip.spef``            the flow's SPEF of the routed database (typical)
``sdc/``                     the mode SDC files with their sourced scripts,
                             and the flow's own SDC (``fsa_chip_flow.sdc``)
===========================  ==================================================

The IR maps stay where ``make checks`` writes them
(``build/checks/ir/VDD.csv`` and ``VSS.csv``). The views were last built on
route13's results (the flow of c4c1967); they were not read back into
another tool. On route12 ``make handoff`` also merged the GDS and ran the
fill again, because the flow's finish step remakes its stream on every call
(a phony prerequisite) and copies it over the filled GDS. The finish step
now runs only when the routed database or the seal ring changes in content,
and on route13 ``make handoff`` left the GDS alone.
