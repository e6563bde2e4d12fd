power13: new limits, the power window and the IR feeds on route13's database
============================================================================

Route13's routed and filled database (make route at 2d483f9, make
signoff-build at c4c1967) was judged again with the limits, the sign-off
configuration and the project scripts of 0dc06d9 and 9b53cad, without a new
layout. Sign-off ran as ``--only placement,routing,goals``, then twice as
``--only power,ir`` (first with the power window alone, then with the feed
points on the pads), each with its own ``--out`` and 3 to 4 threads.

Limits
------

The locked limits now give the specification's signal-layer rule as two
goals on wire, and hold the die to the frozen outline. All three pass on
route13, and placement and routing pass as before:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 27 s
   PASS  routing      5 of 5 items passed, 192 s
   wire_length_TopMetal1_um  pass  0 (at most 0)
   wire_length_TopMetal2_um  pass  0 (at most 0)
   die_area_um2              pass  8.579e+06 (at most 8.579e+06)

Power window
------------

Sign-off had read the whole virus run (1,013 us, most of it reset, set-up
over SPI and drain), so its 36.20 mW held 12.86 mW of pads and only 23.3 mW
of core. With ``from_ns = "virus_start_ns"`` and ``to_ns = "virus_end_ns"``
it reads the 52.15 us in which the virus streams every page buffer:

.. code-block:: text

   note: activity is counted from 938442 to 990592 ns of the run's 1.01316e+06

That reading also showed why the project's core power for the same window,
39.10 mW, was low. Its script cut Verilator's SAIF to the window by scaling
each net's time at 0 and at 1 by the window's share. But the simulator
counts time at 1 only from the start of the dump and puts all the time
before it at 0, so the scaling gave each net its duty over the whole run.
The SRAMs' clocks and BIST enables, high for 50% and 85% of the window, then
read as 2.6% and 4.5%, and the macros' conditional clock energy nearly
vanished. The script now takes the time before the window off the time at 0
and keeps the time at 1. The two figures then agree within 0.3%:

=========================================  ==========  ==========  ==========
Virus window, typical corner               Sign-off,   Sign-off,   Project,
                                           whole run   window      window
=========================================  ==========  ==========  ==========
total (mW)                                 36.20       91.41       91.69
pads (mW)                                  12.86       6.88        6.91
core (mW)                                  23.34       84.53       84.78
macros (mW)                                0.56        52.92       52.9
clock (mW)                                 11.06       14.95       15.1
=========================================  ==========  ==========  ==========

The power ratio moves from 39.10 / 22.26 = 1.757 to 84.78 / 22.38 = 3.788
(the workload's window changes little, since its SRAMs are seldom enabled).
The specification's estimate of the virus, 140 mW with about 75 mW in the
banks, is of the same order as the corrected figure.

IR feed points
--------------

Sign-off's sources sat where each pad's strap crosses the core ring, so the
straps were left out. ``scripts/ir_sources.tcl`` now writes one point for each
strap piece over a pad, in the middle of its overlap with the pad (14 points a
rail, from ``scripts/pad_feeds.tcl``, which the IR maps use as well). The
project's maps had two more differences from sign-off, which are mended: they
sourced the platform's ``setRC.tcl``, which also rewrites the layers'
resistance in the database (Metal1 1.367 ohm a square against the kit's
0.135, Metal2 0.507 against 0.103, the vias a tenth of the kit's), and they
loaded the grid with the pad cells' own power.

==============================  =========  =========  =========  =========
Run (sign-off at the virus      VDD (mV)   VSS (mV)   VDD (%)    VSS (%)
power, maps at 1.25 times)
==============================  =========  =========  =========  =========
sign-off, whole run, ring       1.33       1.60       0.111      0.133
sign-off, window, ring          2.44       2.70       0.203      0.225
sign-off, window, pads          2.54       2.87       0.212      0.239
maps, old script                9.20       6.58       --         --
maps, pads and kit resistances  9.05       6.61       --         --
maps, and the mended SAIF       9.93       7.53       --         --
==============================  =========  =========  =========  =========

The limit is 1.6% at the virus power (24 mV at 1.25 times). Moving the feeds
from the ring to the pads adds about 0.1 mV, which is the straps' share.

Reconciliation
--------------

At the same power and the same feed points the two solutions agree on the
mean drop (VDD 1.09 mV in the maps against 1.21 mV in sign-off, at the virus
power) and over most of the core, but not at a few spots. On a 400 um grid the
maps' worst drop per tile, divided by 1.25, is within 0.2 mV of sign-off's in
most tiles. The maps read 7.94 mV in the spine between page buffers 4 and 5,
at the SRAM clock root buffers (``clkbuf_0_clknet_macro_root`` and its
neighbours near 1351, 1531 um), where sign-off reads 2.40 mV at the same
cells, and 3.68 against 2.47 mV under page buffer 4. The instance powers there
agree (23.5 uW for the root buffer in both), so the load is not the cause.
Sign-off's VSS worst (2.87 mV) and the maps' (7.53 / 1.25 = 6.02 mV) lie at
the same place, beside page buffer 4. The remaining difference lies in the
two solves, which we did not trace further. Both figures are far below the
limit.

Failing inputs
--------------

``tests/cases/ir_unfed.tcl`` removed the two VDD strap pieces over
``u_pad_vdd_e0`` from route13's final database. On that copy both
``scripts/ir_sources.tcl`` and ``scripts/ir_maps.tcl`` stop with ``pad
u_pad_vdd_e0 has no VDD strap``. The power ratio script's new stop, on a net
at 0 for less than the time before the window, was not run on a bad input.

Not run
-------

Timing, DRC, LVS and the other checks were not repeated, since the layout is
route13's. The new figures enter the README from the clean ``make signoff``.

Correction
----------

The maps did not read the kit's resistances after this change. Taking them
off the platform's ``setRC.tcl`` was not enough, since the flow's detailed
placement script runs it too and the final database keeps the figures that
it writes into the layers; the rows "maps, pads and kit resistances" and "and the mended
SAIF" were solved with them. That, and not the solve, made the remaining
difference at the SRAM clock root buffers. Runs ir14c found it and mended
the maps.
