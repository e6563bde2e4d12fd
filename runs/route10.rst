The whole chain from a clean checkout: route10
==============================================

``make signoff NUM_CORES=8`` on a clean clone of 40b472e (RTL of 02e4d65,
the flow of route8 with the fill and pad-strap fixes of 96db211), with
``build/`` linked to an empty folder. It rebuilt the chip from synthesis to
the filled GDS, then ran sign-off (with ``--record``) and the project's
checks side by side. The ECO stage was not yet in the ``gds`` chain at this
commit. The run took 125 minutes and ended SIGNOFF OPEN.

Stages
------

==================  ==========  =================================================
Stage               Time        Result
==================  ==========  =================================================
synthesis to tree   11 min      52 delay cells behind the input pads, 52 buffers
                                ahead of clock gates with a late enable, the same
                                figures as route8
global route        17 min      0 overflow; setup -0.324 ns and hold -0.077 ns
                                after the second repair, as in route8
detailed route      27 min      0 violations, 0 antenna nets
finish and fill     30 min      6_report 3 min, density fill 27 min
sign-off            36 min      beside the project's checks
==================  ==========  =================================================

Placement, global and detailed routing gave route8's figures to the last
digit (Metal2 to Metal5 demand 643,461, 4,734,389 um of wire), since only the
pad straps above the core changed before routing.

Sign-off
--------

``signoff run signoff/fsa_chip.toml -j 8 --record --out build/signoff/full``::

   SIGNOFF OPEN fsa_chip (not signed off): 21 passed; open: mutants, routing,
   drc, slack, clocks, electrical, goals; not applicable: lock, frozen,
   rebuilt, levels, faults, record

``lock`` reads N/A here, because the clone had no locked limits beside it to
compare against. The figures went to ``runs/signoff.csv``.

===========  =====================================================================
Check        Result
===========  =====================================================================
slack        open: setup -0.336 ns (TNS -0.336 ns, 1 of 18,195 endpoints) at the
             slow corner in func and bist, the held-command clock gate enable;
             hold -0.054 ns slow (2 endpoints) and -0.038 ns fast (3) on scan
             inputs, in func, shift and bist
electrical   open: 11 pins over slew at the slow corner (the nand_clk pad's core
             pin 1.449 ns against 1.2, a register input 2.579 ns against
             2.507) and 9 over capacitance (338 fF against 300)
clocks       open: 56 of 8,000 clock pins over 150 ps at the typical corner,
             worst 249.8 ps
drc          open, 3 of 4 items: Metal2 and Metal3 density now pass in every
             window, and the pad-strap TopVia2 cuts are on the grid; 2,248
             Metal3 fill squares in the four corners of the seal ring are off
             the 5 nm grid (metal3_filler_Offgrid)
lvs          pass, 27 of 27
mutants      open: 25 of 30 caught (83.3%, 85% needed), 3 proved equivalent;
             control passes
routing      open: the tool: row on the pads' bond pads on TopMetal2
goals        open: dieplane_busy_pct 32.8 against 90
ir           pass: VDD 0.126% (1.51 mV), VSS 0.117% (1.41 mV) at the virus power
power        pass: 36.43 mW on the virus (typical corner, func)
coverage     pass: lines 98.8%, branches 97.5%
bench,       pass (17 of 17, 24 of 24)
gatesim
others       pass: design, size, structure, crossings, equiv, antenna,
             placement, grid, parasitics, corners, macros, rtl, sdc,
             constrained, exceptions
===========  =====================================================================

The off-grid fill comes from the fill change of 96db211: the 1 um Metal3
squares that take their own origin in each gap were also laid along the
seal ring's 45 degree corners, where the origins fell between grid points.
b24854e keeps that fill 400 um inside the fill area's box. The Metal2 squares
were laid the same way and drew no marker.

The project's checks
--------------------

All pass (``make checks``, beside sign-off):

================  ==============================================================
Check             Result
================  ==============================================================
scan shift        4 chains of 2,290, 2,290, 2,290 and 1,129 flops flushed
four-state reset  1,173 samples over 10 us after reset, no unknown control output
power ratio       virus 39.31 mW, workload 22.43 mW, ratio 1.753 (1.3 needed)
utilization       51.99% (target 52%)
IR maps           8.01 mV (VDD) and 5.50 mV (VSS) at 1.25 times the virus power
clock skew        core_clk registers 2.629 to 4.229 ns, SRAM lead 1.187 ns
================  ==============================================================

The routed layout picture is ``img/route10_routed.png`` (the GDS before fill).
The ECOs on this database are route11 and route12.
