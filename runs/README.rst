Runs
====

Each run of the flow that decided something has a record beside this file,
and its placement picture and RUDY congestion map are in ``img/``. Timing is
read at the slow corner with 5% OCV and the setup uncertainty, on ideal
clocks, with scan flops and clock gates in, in a session that loads only the
slow views (setup) or only the fast views (hold). WNS is the worst over the
three clocks, and hold is read at the fast corner. Area is the standard-cell
area without fill and decap, and at synthesis without ABC's buffers.
Utilization counts cells and macros over the core less the keep-out. A dash
means that the stage was not reached or the figure was not taken.
From route6 on, a run that reached sign-off gives sign-off's figures, on
extracted wires with propagated clocks; its hold is the worst at the fast corner
in the functional mode.

================  ==========  =======  ================  =======  =========  ========  ========  =====  ==========  ===========
Run               Date        Commit   Stage reached     WNS      TNS        Hold      Overflow  DRC    Area (um2)  Utilization
================  ==========  =======  ================  =======  =========  ========  ========  =====  ==========  ===========
`synth_w16`_      2026-12-22  aabb156  synthesis         --       --         --        --        --        577,536  --
`window`_         2026-12-22  aabb156  synthesis         --       --         --        --        --             --  --
`place1`_         2026-12-22  aabb156  detailed place    -9.35    -4,305     -0.29     --        --        768,830  52.6%
`place2`_         2026-12-22  7ec7246  detailed place    +0.13    0          -0.28     0         --        775,210  52.7%
`place3`_         2026-12-22  c0fe1bd  detailed place    +0.11    0          -0.28     0         --        756,013  52.3%
`ci_flow`_        2026-12-22  9e5f4fb  early sign-off    +0.11    0          -0.28     --        --        756,013  52.3%
`place_w17`_      2026-12-22  c0fe1bd  detailed place    +0.08    0          -0.28     --        --        772,370  52.7%
`place4`_         2026-12-22  a073dda  detailed place    +0.17    0          -0.28     0         --        768,645  51.8%
`ci_flow`_ rerun  2026-12-22  a073dda  early sign-off    +0.17    0          -0.28     --        --        768,645  51.8%
`route1`_         2026-12-22  67e974a  global route      +0.01    0          +0.05     132       --        898,433  54.9%
`ci_flow`_ clone  2026-12-22  5895ee8  early sign-off    +0.01    0          --        --        --        765,971  51.7%
`route2`_         2026-12-22  002cf76  global route      --       --         --        59        --        857,870  53.9%
`route3`_         2026-12-22  0e21dfe  global route      -0.26    --         -0.31     52        --             --  51.9%
`route4`_         2026-12-22  36f21b4  global route      --       --         -4.77     2,218     --             --  --
`route5`_         2026-12-22  58169ac  global route      -0.39    -9.1       -0.19     747       --             --  52.3%
`route6`_         2026-12-22  4b55bae  sign-off          -3.75    -191.9     -0.12     0         --        894,751  52.8%
`route7`_         2026-12-23  c7f304f  sign-off          -0.49    -1.5       -0.12     0         open      900,688  53.0%
`outline8`_       2026-12-23  0e0e396  detailed place    +0.15    0          --        --        --        778,532  49.2%
`mut8`_           2026-12-23  ab0d41e  mutants           --       --         --        --        --             --  --
`route8`_         2026-12-23  f3d566e  sign-off (part)   -0.34    -0.3       -0.04     0         open      901,076  52.0%
`drc8`_           2026-12-23  f3d566e  DRC and LVS       --       --         --        --        open           --  --
`route9`_         2026-12-23  96db211  ECO, no GDS       +0.06    0          -0.13     0         --             --  --
`route10`_        2026-12-23  40b472e  sign-off          -0.34    -0.3       -0.04     0         open      901,076  52.0%
`route11`_        2026-12-23  d7b1103  sign-off          +0.17    0          +0.05     0         0         907,269  --
`route12`_        2026-12-23  5dde204  sign-off          +0.11    0          +0.05     0         0         902,738  52.0%
`eco12b`_         2026-12-24  c4c1967  ECO, no GDS       +0.14    0          +0.05     0         --             --  --
`route13`_        2026-12-24  c4c1967  sign-off          +0.10    0          +0.05     0         0         901,965  52.0%
`bench13`_        2026-12-24  2d483f9  bench, mutants    --       --         --        --        --             --  --
`sinks13`_        2026-12-24  d7df063  tree, ECO pass 1  --       --         --        --        --             --  --
`power13`_        2026-12-24  9b53cad  power, IR, goals  --       --         --        --        --             --  --
`leaves13`_       2026-12-24  e7d75fb  global route      -2.34    -223.9     -0.36     0         --        869,089  --
`route14a`_       2026-12-24  b68aa40  sign-off          +0.10    0          +0.05     0         0         901,965  52.0%
`route14b`_       2026-12-24  4b62126  fill (cut off)    --       --         --        0         --             --  --
`route14c`_       2026-12-24  b68aa40  sign-off          +0.15    0          +0.05     0         0         900,271  52.0%
`ir14c`_          2026-12-24  2e5bf13  IR maps, tree     --       --         --        --        --             --  --
`route15`_        2026-12-24  2e5bf13  sign-off          +0.15    0          +0.05     0         0         900,271  52.0%
`route16`_        2026-12-24  594252c  sign-off          +0.15    0          +0.05     0         0         900,271  52.0%
`kit16`_          2026-12-25  a3bcc29  timing, kit libs  +0.01    0          +0.01     --        --        900,271  52.0%
`eco16`_          2026-12-25  a3bcc29  sign-off, kit     +0.01    0          +0.01     0         0         900,271  52.0%
`repair16`_       2026-12-25  a3bcc29  ECO pass, case    -0.26    --         +0.04     --        --             --  --
`route17`_        2026-12-25  af58e31  sign-off          +0.15    0          +0.05     0         0         900,271  52.0%
`route17`_ ECO    2026-12-25  af58e31  sign-off, kit     +0.01    0          +0.01     0         0         900,271  52.0%
`compact1`_       2026-12-25  f890727  global route      +0.04    0          +0.05     28        --        764,621  61.0%
`compact2`_       2026-12-25  f890727  global route      +0.04    0          +0.05     0         --        764,621  61.1%
`main18`_         2026-12-25  87482da  final database    +0.15    0          +0.05     0         --        900,271  52.0%
`compact3`_       2026-12-25  87482da  sign-off, kit     +0.04    0          +0.05     0         1         900,997  65.0%
`compact4`_       2026-12-25  bbf8dda  sign-off, kit     +0.02    0          +0.05     0         0         900,998  65.0%
`main19`_         2026-12-25  9ae27f5  final GDS         +0.15    0          +0.05     0         --        900,271  52.0%
`rel12`_ start    2026-12-25  d990556  detailed route    --       --         --        --        --             --  --
`rel12`_          2026-12-25  1d9deae  sign-off, kit     +0.02    0          +0.05     0         0         900,998  65.0%
`rel13`_ start    2026-12-26  5a91711  clock tree        --       --         --        --        --             --  --
`rel13`_          2026-12-26  cd3245e  sign-off          +0.12    0          +0.05     0         0         910,992  52.3%
`rel13`_ ECO      2026-12-26  b03c67f  part sign-off     +0.03    0          +0.05     0         --             --  --
`rel13`_ compact  2026-12-26  cd3245e  global route      --       --         --        36        --             --  --
`rel13`_ compact  2026-12-26  42a109f  detailed route    +0.12    0          +0.05     0         --             --  --
`rel13`_ GRT      2026-12-26  cd3245e  global route      --       --         --        25        --             --  --
`rel13`_ GRT      2026-12-26  cd3245e  global route      --       --         --        0         --             --  --
`rel13`_ ECO try  2026-12-26  cd3245e  ECO pass, kit     -0.01    --         -0.08     --        --             --  --
`rel13`_ stitch   2026-12-26  a6eb88c  placement         --       --         --        --        --             --  --
`rel14`_ models   2026-12-26  95ed33d  protocol models   --       --         --        --        --             --  --
`rel14`_ start    2026-12-26  95ed33d  ECO pass 1 stop   --       --         --        0         --             --  --
`rel14`_ compact  2026-12-26  95ed33d  global route      --       --         --        66        --             --  --
`rel14`_ GRT      2026-12-26  95ed33d  global route      +0.12    0          +0.05     0         --             --  --
`rel14`_ GRT      2026-12-26  95ed33d  global route      -0.58    --         +0.05     0         --             --  --
`rel14`_ GRT      2026-12-26  95ed33d  global route      +0.08    0          +0.05     0         --             --  --
`rel14`_ main     2026-12-26  60c3f4b  fill (stopped)    +0.14    0          +0.05     0         --             --  --
`rel14`_ compact  2026-12-26  60c3f4b  sign-off (part)   +0.21    0          +0.05     0         --             --  --
`rel14`_ main     2026-12-26  79b051b  sign-off, no GDS  +0.14    0          +0.05     0         --             --  --
`rel14`_ CI       2026-12-26  60c3f4b  CI, with Metal5   --       --         --        --        --             --  --
`rel14`_ compact  2026-12-26  5788614  sign-off, kit     +0.21    0          +0.05     0         0              --  --
`rel15`_ main     2026-12-26  79b051b  sign-off          +0.14    0          +0.05     0         0         931,616  52.7%
`rel15`_ compact  2026-12-26  5788614  checks, hand-off  +0.21    0          +0.05     0         0         912,890  65.3%
`rel15`_ ECO try  2026-12-26  79b051b  ECO passes, kit   +0.11    --         +0.03     0         --             --  --
`rel15`_ clean    2026-12-26  5d62b4f  sign-off          +0.14    0          +0.05     0         0         931,616  52.7%
`rel15`_ CI       2026-12-26  3dc3881  CI (mutants)      --       --         --        --        --             --  --
`rel15`_ ECO      2026-12-26  ee9c4c0  sign-off, kit     +0.11    0          +0.03     0         0         938,088  --
`rel15`_ CI       2026-12-26  1b406c3  CI (mutants)      --       --         --        --        --             --  --
`rel16`_ trial    2026-12-26  1029b86  ECO pass 5 trial  --       --         --        --        --             --  --
`rel16`_ main     2026-12-26  23f6ce2  ECO stage, equal  --       --         --        --        --             --  --
`rel16`_ compact  2026-12-26  23f6ce2  ECO stage, equal  --       --         --        --        --             --  --
`rel16`_ CI       2026-12-26  23f6ce2  CI                --       --         --        --        --             --  --
`rel16`_ ECO      2026-12-26  23f6ce2  sign-off, kit     +0.09    0          +0.003    0         0         931,662  --
`rel16`_ ECO      2026-12-27  2676a3d  sign-off again    +0.09    0          +0.003    0         0         931,662  --
`rel16`_ CI       2026-12-27  8154af9  CI                --       --         --        --        --             --  --
`rel17`_ grid     2026-12-27  7f6edb7  floorplan grid    --       --         --        --        32             --  --
`rel17`_ CI       2026-12-27  b4287df  CI                --       --         --        --        --             --  --
`rel17`_ main     2026-12-28  b4287df  sign-off          +0.14    0          +0.05     0         0         931,616  52.7%
`rel17`_ compact  2026-12-28  b4287df  antennas (part)   --       --         --        --        --        912,879  65.3%
`rel18`_ compact  2026-12-28  f7bd33a  sign-off, kit     +0.17    0          +0.05     0         0         912,879  65.3%
`rel18`_ main     2026-12-28  f7bd33a  project checks    --       --         --        --        --        931,616  52.7%
`rel18`_ ECO      2026-12-28  f7bd33a  sign-off, kit     +0.09    0          +0.003    0         0         931,662  52.7%
`rel19`_ CI       2026-12-28  f7bd33a  CI                --       --         --        --        --             --  --
`rel19`_ main     2026-12-28  f7bd33a  project checks    --       --         --        --        --        931,616  52.7%
`rel19`_ ECO      2026-12-28  f7bd33a  sign-off, kit     +0.09    0          +0.003    0         0         931,662  52.7%
================  ==========  =======  ================  =======  =========  ========  ========  =====  ==========  ===========

.. _synth_w16: synth_w16.rst
.. _window: window.rst
.. _place1: place1.rst
.. _place2: place2.rst
.. _place3: place3.rst
.. _ci_flow: ci_flow.rst
.. _place_w17: place_w17.rst
.. _place4: place4.rst
.. _route1: route1.rst
.. _route2: route2.rst
.. _route3: route5.rst
.. _route4: route5.rst
.. _route5: route5.rst
.. _route6: route6.rst
.. _route7: route7.rst
.. _outline8: outline8.rst
.. _mut8: mut8.rst
.. _route8: route8.rst
.. _drc8: route8.rst#drc-and-lvs-drc8
.. _route9: route9.rst
.. _route10: route10.rst
.. _route11: route11.rst
.. _route12: route12.rst
.. _eco12b: route13.rst#what-changed-and-why
.. _route13: route13.rst
.. _bench13: bench13.rst
.. _sinks13: route13.rst#shared-clock-sink-code
.. _power13: power13.rst
.. _leaves13: leaves13.rst
.. _route14a: route14c.rst
.. _route14b: route14c.rst
.. _route14c: route14c.rst
.. _ir14c: ir14c.rst
.. _route15: route15.rst
.. _route16: route16.rst
.. _kit16: kit16.rst
.. _eco16: route17.rst#the-eco-level-in-the-working-build-eco16
.. _repair16: kit16.rst#the-main-level-s-eco-passes-as-the-repair-a-trial
.. _route17: route17.rst
.. _compact1: compact1.rst
.. _compact2: compact1.rst#compact2-a-wider-spine
.. _main18: main18.rst
.. _compact3: compact3.rst
.. _compact4: compact3.rst#compact4-the-fixes-judged
.. _main19: main18.rst#after-the-eco-passes-and-the-fill-became-settings-main19
.. _rel12: rel12.rst
.. _rel13: rel13.rst
.. _rel14: rel14.rst
.. _rel15: rel15.rst
.. _rel16: rel16.rst
.. _rel17: rel17.rst
.. _rel18: rel18.rst
.. _rel19: rel19.rst
