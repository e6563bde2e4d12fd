Both levels from a clean checkout: route17
==========================================

Route17 is one ``make signoff`` of af58e31, the commit that completes the
ECO level for release 1.1 (``runs/kit16.rst``). The commits after it change
records and documents, but for one clean-up after the run (below, CI). It ran as one command,
``NUM_CORES=8 make signoff``, in a fresh clone beside the locked limits,
with ``build/`` linked to an empty folder under /var/cache, early in the
session. It started at 04:00 and ended at 06:48 with exit status
0. A first start from a3bcc29 was stopped after 15 minutes, because
the ECO level's sign-off had shown in the working build that the frozen
check stops on an ECO without a change and that the level's checks wrote
into the main level's folders; af58e31 mends both.

For its first 20 minutes of sign-off the main level shared the machine
with the CI run of c777a58 (4 threads), and for all of it with the ECO
level's build, as the Makefile runs them side by side.

Stage times
-----------

From the dates of each step's log:

==========================  =======  =======================================
Stage                       Minutes  Note
==========================  =======  =======================================
synthesis                   1        from 04:00
floorplan, placement        5
tree and clock step         7
global route                14
detailed route              23       with two antenna rounds
ECO, three passes           17
finish step                 4
fill                        27       to 05:38
main level sign-off,        44       05:38 to 06:22, side by side
checks
ECO level, first step       1        05:38 to 05:39, beside the above
ECO level, finish step      4
ECO level, fill             25       to 06:08
ECO level, hand-off         1        netlist and SPEF
netlist
ECO level sign-off, checks  26       06:22 to 06:48
==========================  =======  =======================================

The main level
--------------

The tree stage's database and the final database ``6_final.odb`` are byte
for byte those of route16, and so of route15 and route14c. Sign-off, with
the locked limits beside the clone::

   SIGNOFF OPEN fsa_chip (not signed off): 28 passed; open: goals; not
   applicable: frozen, rebuilt, levels, faults, record

Every figure equals route16's (setup +0.151 ns slow, hold +0.050 ns fast,
91.55 mW, IR 2.46 / 2.96 mV, DRC 0, LVS 27 of 27), lock now among the
passes. The twelve bench runs took 45.9 s. The project's checks passed:
scan shift, four-state, power ratio 3.782 (84.91 / 22.45 mW), utilization,
clock lead 1.084 ns, IR maps 3.09 / 3.75 mV at 1.25 times, and both failing
cases.

The ECO level
-------------

The first step found 0 failing endpoints and 0 limit misses on the kit's
libraries (slow setup +0.0087 ns, fast hold +0.0126 ns), so the level's
routed database is the main level's final database, and its own
``6_final.odb`` equals it byte for byte.

``signoff run signoff/fsa_chip-eco.toml -j 8 --record --out build/signoff/eco``
(signoff 1.6d)::

   SIGNOFF OPEN fsa_chip-eco (not signed off): 28 passed; open: frozen,
   goals; not applicable: rebuilt, levels, faults, record

The open items are the busy goal (32.8) and the frozen check with the five
goals on its figures, which stop on a start equal to the final layout
(``tool:`` rows; ``make check-eco-unchanged`` stands in). Timing on the
kit's libraries:

=====  ==========  ==============  =============
Mode   Corner      Setup (ns)      Hold (ns)
=====  ==========  ==============  =============
func   slow        +0.009          +0.038
func   typical     +2.329          +0.057
func   fast        +2.822          +0.013
shift  slow        +2.478          +0.038
shift  typical     +5.060          +0.057
shift  fast        +6.477          +0.013
bist   every       as func         as func
=====  ==========  ==============  =============

TNS is 0 everywhere; electrical 28 of 28, worst clock pin 84.2 ps at
typical, port skew 0.255 ns on the core clock and 0.246 ns on the NAND
clock. IR drop VDD 0.206% (2.47 mV) and VSS 0.248% (2.97 mV); power
91.81 mW on the virus window; DRC 0 markers; LVS 27 of 27; antennas pass;
the twelve bench runs took 41.2 s.

The fill leaves the keep-out empty below TopMetal2. The density rules pass
with Activ at 35.60% (AFil.g asks for 35%), GatPoly at 15.53% (15%),
Metal1 to Metal5 at 38.97% to 48.02%, and no 800 um window under its
minimum; release 1.0.2 had Activ at 35.53%. DRC ran with the kit's
recommended rules; the 1,069 pad-exit markers inside the pad cells, which
sign-off does not count, are described in the integration notes.

The level's checks passed on the hand-off netlist with its 475 antenna
diodes and on the kit's Liberty: scan shift (chains of 2290, 2290, 2290 and
1129 flops), four-state, power ratio 3.764 (85.17 / 22.63 mW of core
power), utilization 51.97%, clock lead 1.098 ns, IR maps 3.11 / 3.76 mV at
1.25 times the virus power. Its cases: the first step counted 57 failing
endpoints under the raised uncertainty, and the database comparison
passed on the level's database and rejected the main level's second ECO
pass. The power ratio and IR maps on the platform's Liberty (main level)
and the kit's (ECO level) differ by 0.3 to 0.8% in core power and by up to
0.02 mV.

The ECO level in the working build (eco16)
------------------------------------------

The level was first built and judged in a copy of route16's build, on
route16's database, with a3bcc29's scripts (``make signoff-level
FLOW_VARIANT=eco``, 8 threads, 03:17 to 03:54)::

   SIGNOFF FAIL fsa_chip-eco (not signed off): 28 passed; failed: frozen,
   goals

Every figure equals route17's ECO level. Frozen stopped with
``frozen.start is the final layout itself``, the five goals on its figures
had no figure, and the busy goal had no row of its own for the level. The
level's checks wrote scan, power and IR results into the main level's
folders, so the IR maps read no activity. af58e31 added the pending rows,
the byte comparison and the output folders; the checks then ran again in
that build (all passed, the same figures as route17), followed by the
hand-off, its read-back and the release run below. Route17's ECO level
repeats that level figure for figure.

Hand-off and release
--------------------

In route17's clone, after its sign-off, ``make handoff FLOW_VARIANT=eco``
and ``make handoff-readback FLOW_VARIANT=eco`` ran (06:49 to 06:54): every
view read back on the kit's Liberty, with no fill in the keep-out below
TopMetal2 and timing equal to the level's sign-off (setup +0.009 ns slow in
func and bist, hold +0.013 ns fast), and the broken copies and release
1.0.2's GDS were rejected. The views equal those written in the working
build byte for byte (netlist, LEF, both Liberty models, SDC, IR maps) or
but for the date line (SPEF); the two GDS files differ in their bytes and
were compared only through the read-back.

``signoff run signoff/fsa_chip-eco.toml --release`` ran once, in the
working build on the same ECO level database (af58e31's configuration and
pending list, 4 threads, 04:43 to 05:25)::

   SIGNOFF FAIL fsa_chip-eco (not signed off): 29 passed; failed: frozen,
   goals; not applicable: rebuilt, levels, faults

A release takes no pending row, so it fails on the busy goal and on the
frozen check and its figures. Release 1.1 is therefore not signed off.

CI
--

``.ci/run`` with HOME unset and ``NUM_CORES=4`` on a fresh clone of
c777a58 passed in 19 minutes (05:37 to 05:56): the ECO level's
configuration validated, the function checks, the unit benches, and the
flow through placement with its checks, failing cases and early sign-off.
After the run, one commit moved the Liberty choice of the hand-off
read-back and of ``scripts/timing_classes.tcl`` into
``scripts/liberty_dirs.tcl``, which the checks already used (one switch,
``CHECK_LIBRARIES``, in place of three), and dropped a second name for the
Makefile's stage command. It changes no flow step. The read-back ran again
with it in the working build on both levels' views: PASS, the same figures
(platform: setup +0.151 / hold +0.050 ns; kit: +0.009 / +0.013 ns), the
broken copies and release 1.0.2's GDS rejected, and an unknown
``CHECK_LIBRARIES`` value failed the liberty view. The path-class script
gave kit16's figures again. ``.ci/run`` with HOME unset and
``NUM_CORES=8`` on a fresh clone of fdf2a10 passed in 14 minutes (07:05 to
07:19).

