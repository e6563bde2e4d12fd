Second routed pass: route7
==========================

This run took commit c7f304f from an empty placement folder (synthesis ran
again, because the flow constraints changed) through the clock trees, global
and detailed routing, fill and the GDS with its seal ring, on the same
outline as route6 (core 2108.64 x 2109.24 um, die 2910 um), with 8 threads.
Sign-off ran from a clean clone at 26fcf44, whose sign-off configuration,
constraints, bench and RTL are those of c7f304f.

Why route6's extracted wires missed
-----------------------------------

Route6 met setup at global route and missed it by 3.75 ns on the extracted
wires. We fitted sign-off's typical-corner SPEF of route6, net by net,
against each net's routed length per layer and its via count
(``scripts/rc_fit.tcl`` and ``scripts/rc_fit.py``, 41,120 signal nets)::

   layer       fF/um   ohm/um
   Metal2     0.1380   0.4364
   Metal3     0.1622   0.4408
   Metal4     0.1837   0.4387
   Metal5     0.1878   0.4392
   via        0.1801  20.0926  (per cut)

The platform's table, which the flow had used for every estimate, gives
Metal5 0.086 fF/um, Metal4 0.166, and 2 ohm a via, and sign-off scales
capacitance by 1.12 at the slow corner. Long nets run mostly on Metal4 and
Metal5, so global route saw them at about half their capacitance, and repair
left 0.3 to 0.6 pF nets on one- and two-drive cells. The average over all
wire (0.178 fF/um) had hidden this in route6's record. The flow now reads
the fitted figures, scaled per corner (``flow/layer_rc.tcl``).

Other changes in c7f304f:

- Repair keeps 0.1 ns of setup margin.
- After the tree, register and SRAM clock pins over 0.17 ns of slew at the
  slow corner get a buffer beside them (``flow/clock_slew.tcl``, 47 buffers).
- The flow SDC gives the channel inputs the shift mode's zero hold budget,
  so hold repair covers scan shift too.

Stages
------

==================  ==========  =================================================
Stage               Time        Result
==================  ==========  =================================================
synthesis to tree   12 min      after the tree's repair setup +0.115 ns (margin
                                0.1), 616 hold buffers; no delay cells needed
                                behind the input pads
global route        36 min      0 overflow; repair_design 371 buffers for 169 slew
                                and 204 capacitance misses (route6: 174 buffers);
                                repair_timing left setup -0.194 ns on 7 clock-gate
                                enables and hold -0.065 ns; 290 antenna diodes
detailed route      55 min      34,926, 10,217, 9,463, 539, 6, 1, 0 violations;
                                two antenna rounds (56 diodes), 0 left
finish and fill     47 min      6_report 6 min, density fill 41 min
==================  ==========  =================================================

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          523863        140438           26.81%             0 /  0 /  0
   Metal3          568100        190186           33.48%             0 /  0 /  0
   Metal4          831711        132357           15.91%             0 /  0 /  0
   Metal5          966155        187064           19.36%             0 /  0 /  0
   Total          2889829        650045           22.49%             0 /  0 /  0

   Total wire length = 4783961 um.
   Total number of vias = 380985.

Utilization is 52.97% (``scripts/utilization.tcl``: 44,211 cells,
900,688 um2, and the macros' 1,370,646 um2 over 4,287,628 um2), which gives a
square core side of 2127.90 um for 52%.

Sign-off
--------

``signoff run signoff/fsa_chip.toml -j 8 --record`` on this database, with
every check in the three modes at the three corners (the lock check had
nothing to compare in the clean clone; the limits are the same file). The
run was stopped in its DRC, so it wrote no report file and no record of its
figures:

===================================  ===================================================
Check                                Result
===================================  ===================================================
design, size, rtl, corners, sdc,     pass
constrained, exceptions, structure,
crossings, parasitics
bench, coverage, gatesim, equiv      pass (17 of 17, 3 of 3, 24 of 24, 6 of 6 items);
                                     the 12 bench runs took 99 s
placement, macros, grid, antenna     pass
power, ir                            pass: virus 23.3 mW of core power; static drop
                                     VDD 0.12% (1.50 mV), VSS 0.17% (2.00 mV), limit
                                     1.6%
lvs                                  pass (27 of 27 items)
drc                                  no verdict: two of the six extra decks (one with
                                     the latch-up rule LU.c) had not finished after
                                     106 minutes on one thread each, and the run was
                                     stopped there. Front-end and well decks and
                                     three extra decks clean;
                                     density fails global Activ (AFil.g) and GatPoly
                                     (GFil.g) and Metal2, Metal3 and Metal5 in 8, 5
                                     and 3 windows of 800 um; TM2.b 8 and Slt.c 10 at
                                     the pad straps; pad exit lengths (Pad.fR,
                                     recommended) at every pad
slack                                open: setup -0.490 ns slow in func and bist (5
                                     endpoints, TNS -1.54 ns); hold -0.073 / -0.118 ns
                                     typical / fast in func, bist and shift (2 to 8
                                     endpoints); recovery and slow-corner hold met
electrical                           open: 67 pins over slew (4.06 ns, limit 2.507),
                                     40 over capacitance (615 fF, limit 300), fanout
                                     16 on three clock buffers
clocks                               open: clock-pin slew over 150 ps on 42 of 8,000
                                     pins (660 ps), port skew 0.524 ns on one core_clk
                                     port register (limit 0.5)
routing                              open: top_layer counts the pads' bond pads (tool
                                     row, tried again with signoff 1.6d)
mutants                              open: 25 of 30 (3 proved equivalent, 83.3%,
                                     at least 85), control passes
===================================  ===================================================

The project's own checks (``make checks``) all pass on this run: scan shift
through the four chains, the four-state reset check behind the routed trees,
the power ratio (1.78), utilization (52.97%), and the clock skew and IR map
measurements (``doc/checks.rst`` has the figures).

The worst setup path runs from the scheduler's window into a held-command
register. A nand4 of drive 1 drives 160 fF to a buffer that placement put
far from it::

   u_core.u_scheduler.valid[16]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)      0.59    4.06
   _35919_/Y (sg13g2_nand4_1)                 160 fF   2.84 slew      2.28   10.93
   u_core.u_scheduler.g_busy[1].stored_cmd[28]$_DFF_P_/D                      11.55
                                                              -0.490   slack (VIOLATED)

Against route6, setup went from -3.747 ns on 233 endpoints to -0.490 ns on
5, the shift-mode hold misses on the NAND inputs are gone, and the clock
pins over 150 ps fell from 174 to 42. What remains:

- Setup: the scheduler's issue decision into the held-command registers and
  their clock gates. Both sit behind the same clock gates, so a later clock
  on those gates helps both (``flow/gate_skew.tcl``, after this run).
- Slew and capacitance: 67 and 40 pins at the slow corner, on nets that the
  extraction reads above what global route estimated. These are the ECO's
  work.
- Fanout: the tree builder gave three branch buffers of the return path
  gates 16 loads each; the tree step now splits such nets
  (``flow/clock_slew.tcl``, after this run).
- Clock pins: 42 over 150 ps at the typical corner, worst 660 ps on a mid-level
  buffer of the core register tree that drives seven registers directly, and
  445 ps on an SRAM clock pin behind three chained slew buffers, whose
  placement could not come nearer than the macro's halo.

Not run in this record: an ECO on the routed database. The ECO stage's
detailed route stopped in route6 (DRT-1010 on wires of untouched nets), and
a new round of it would cost another full detailed route and fill, about two
hours.
