IR maps against sign-off, and two other reads of route14c's database
====================================================================

These runs used route14c's final database (the clean ``make signoff`` of
b68aa40) and its checks folder, without a new layout. They found why the
project's IR maps read about three times sign-off's drop at one spot, mended
the maps (5b3f93b), tried the clock-leaf step's new way of finding clock
nets on the same tree database (2e5bf13), and looked at the NAND clock's
register spread. Each ran in a session of its own with 2 to 4 threads.

The IR maps' hot spot
---------------------

Before the change, route14c's maps read 9.92 mV (VDD) and 8.31 mV (VSS) at
1.25 times the virus power, that is 7.94 and 6.65 mV at the virus power,
against sign-off's 2.46 and 2.96 mV on the same database. Both solves are
OpenROAD's ``analyze_power_grid`` on the same grid, with the same 14 feed
points a rail (``scripts/pad_feeds.tcl``), so the difference lay in the load
or in the grid's resistances.

Load. The power of each of the 44,162 instances that carry power, read in the
maps' own session (the virus SAIF of ``make checks``, the final SPEF, the
typical corner), was set beside the power that sign-off's IR step gives each
instance. The eleven SRAMs (6.05 mW for each page buffer, 2.26 mW for each
spare bank) and every cell near the hot spot agree; the largest difference is
0.0029 mW on the SPI clock's buffers. The maps carry 84.91 mW of core power,
sign-off 84.67 mW. The load is not the cause.

Resistances. The maps' log printed the layers' resistances as the database
holds them: Metal1 1.367 ohm a square, Metal2 0.507, Metal3 0.309, Metal4
0.126, Metal5 0.137, each via 2 ohm a cut, TopVia1 0.4 and TopVia2 0.22.
The kit's technology LEF gives Metal1 0.135, Metal2 to Metal5 0.103, each via
20 ohm a cut, TopVia1 4.0 and TopVia2 2.2. The flow's detailed placement
script (``detail_place.tcl``) sources the platform's ``setRC.tcl`` whatever
``LAYER_PARASITICS_FILE`` names, its ``set_layer_rc`` writes its
wire-estimate figures into the database's layers, and every later stage
keeps them (the project's ``flow/layer_rc.tcl`` sets its figures per corner,
which leaves the layers alone).
Runs power13 had taken the maps off that script and believed them to read
the kit's figures; they did not. With Metal1 ten times too resistive, a
rail segment between two via stacks drops ten times as much, which is what
the spot showed: the spine between page buffers 4 and 5 at the SRAM clock
root buffers (1351, 1530 um), where the rails run far between vias, read
7.94 mV against sign-off's 2.41 mV, while vias ten times too conductive put
the maps' mean below sign-off's (1.10 against 1.21 mV on VDD, each the
solver's average).

The maps now set each routing and cut layer's resistance from the kit's
technology LEF before the solve, and stop if a layer has none or one that does
not read as a number. Solved again on route14c's database:

====================================  ==========  ==========  ==========
At the virus power (mV)               maps,       maps,       sign-off
                                      before      after
====================================  ==========  ==========  ==========
VDD worst                             7.94        2.48        2.46
VDD average (the solver's report)     1.10        1.23        1.21
VSS worst                             6.65        3.00        2.96
VSS average (the solver's report)     1.25        1.46        1.41
VDD at 1.25 times (the maps' figure)  9.92        3.09        --
VSS at 1.25 times                     8.31        3.75        --
====================================  ==========  ==========  ==========

Pin by pin, against sign-off's voltage file, the maps now read 0.02 mV
(VDD) and 0.05 mV (VSS) more on average, and at most 0.58 mV (VDD) and
0.26 mV (VSS) more. Every pin more than 0.2 mV apart is a pad cell or an I/O
filler in the ring (39 on VDD along the south side, 7 on VSS on the east),
not a core cell. The worst drop of both solves lies at the same place, beside
page buffer 4 (908 to 925, 1640 to 1645 um). What remains is the 0.3% more
core power that the maps carry, and the ring's pins, which were not traced
further. The solve took 3 minutes for both rails.

``tests/cases/ir_lef_case.sh`` wrote two broken copies of the kit's LEF, one
without Metal1's resistance and one with Via2's given as a word, and on
route14c's database the maps stopped on each with their message (``IR MAPS
FAIL: no resistance for Metal1``, ``IR MAPS FAIL: unparsed resistance of
Via2``), 29 s for both.

The clock-leaf step by query
----------------------------

The step had found leaf buffers by the name prefix ``clkbuf_`` and counted a
sink as a register unless its name began with ``clkbuf_`` or ``clkload``. It
now takes the clock nets that the timer traces from the clock sources, and
tells buffers and inverters by their Liberty function. Both versions of the
tree stage's second session (``flow/cts.tcl``) ran on route14c's
``4_1_cts.odb`` at 4 threads: both reported 44 clock buffers for sinks
across a macro and 23 drivers sized up, with the same per-net lines, and
both wrote a ``4_cts.odb`` byte for byte equal to route14c's own (which ran
at 8 threads).

The NAND clock's register spread
--------------------------------

Route14c's NAND clock registers spread over 1.211 ns at the slow corner,
against 1.088 ns in route14a (the same commit without the clock-leaf step).
The arrival at each of the 1,001 register clock pins, read in both final
databases with their SPEF: in route14c the median register arrives 0.166 ns
earlier, and the earliest (channel 0's sequencer, 1.833 against 2.185 ns)
0.35 ns earlier, while the latest, the entries of channel 0's read FIFO
behind their clock gates (about 1,050 to 1,120, 1,126 to 1,180 um), keep
their arrival (3.044 against 3.010 ns). The tree as a whole came earlier,
the gated branch did not, so the spread grew by the gain. The port
registers' spread fell from 0.263 to 0.226 ns, and the NAND port skew that
sign-off judges is 0.246 ns (limit 0.6 ns). No change was made for it.

Liberty models on their own corner's SPEF
-----------------------------------------

``flow/handoff_lib.tcl`` (08d2cd8) wrote the slow and fast models of
route14c's database, one corner a session, each on that corner's hand-off
SPEF, into a scratch folder. Against release 1.0's models, written by the
flow's abstract step on the typical extraction, the slow model's table
values moved by -0.17 to +0.53 ns and the fast model's by -0.21 to
+0.06 ns; the LEF came out equal. The read-back's new Liberty check passed
on both pairs, and on route14c's other views with the new models the whole
read-back passed; a fast model made from the slow one under fast conditions
failed it (54 of 54 delay arcs not faster).

Not run
-------

Sign-off itself, timing, DRC, LVS and the project's other checks were not
run here; the new maps enter the README from the next clean ``make signoff``.
