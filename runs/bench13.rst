Bench run time and survivors: bench13
=====================================

These runs asked whether the bench's twelve runs can come under the plan's
40 s together, and whether any surviving mutant has a legal stimulus. They
ran on a scratch copy of 2d483f9's sources with a changed bench, with 3
threads, beside route13; none of the changes was taken.

Where the time goes
-------------------

A profile of the sign-off bench binary on ``+test=workload`` puts at least
97% of the time in Verilator's evaluation of the design (the trigger and
dispatch code of some 400 gated-clock domains, and the core's sequential
logic) and 1 to 2% in the bench's own code. The bench runs about 364
evaluations per simulated microsecond, almost all on clock edges, so the
time follows the simulated traffic and not idle waits.

The change tried sent only 64 bytes for programs whose page is lost (to a
failure, a reset or a busy LUN) and trimmed emulated read and fail times to
35 to 45 us over the real path. Best of three paired runs, in CPU seconds:

==========  ======  =====
Run         before  after
==========  ======  =====
workload    9.24    9.45
basic       3.83    3.38
buffers     3.98    3.73
virus       2.02    0.20
others      17.2    17.3
total       36.3    34.1
==========  ======  =====

Bench-only sign-off runs on the loaded machine took 34.3 to 46.0 s before
and 30.7 to 37.1 s after. Twelve runs passed, coverage stayed at 98.78% of
lines and 97.48% of branches, and ``bench_dieplane_busy_pct`` stayed at 32.8.

Most of the saving was in the virus run, whose warm-up programs would then
have left most of each streamed page buffer unwritten inside the power
window, which lowers the virus's data activity; without that part the saving
is about 1%. The change was therefore not taken, and the bench-time row of
the pending list stays.

Mutants
-------

``signoff run signoff/fsa_chip.toml --only mutants -j 3`` on the changed
bench: 25 of 30 caught, 3 proved equivalent (8, 12 and 30), control 19 of
20, the same as route13's sign-off on the committed bench. For each of the
survivors 10, 15, 19, 20 and 31 the specification and the interface
document were read for a stimulus that shows it at the ports; none was
found (the reasons stand in the pending list), and no test was added.

Not run: gate simulation, the power check and the power ratio script on the
changed bench.
