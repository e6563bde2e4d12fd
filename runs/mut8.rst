Mutants after the RTL change: mut8
==================================

``signoff run signoff/fsa_chip.toml --only design,bench,mutants -j 4`` on
ab0d41e, the RTL of 02e4d65 with the new bench checks in ``+test=basic`` and
``+test=diefail``. The RTL change redrew part of the sample, so its figures
do not compare one for one with route7's.

=========  ===========================================================
Check      Result
=========  ===========================================================
design     pass (14 of 14 items)
bench      pass (17 of 17 items), the 12 runs took 106 s
mutants    open: all modules 24 of 30 caught (80%, at least 26), 2
           proved equivalent and replaced; control 19 of 20, passes
=========  ===========================================================

Survivors: 10, 15, 19, 20, 30 and 31. Each was traced on the ports through
all twelve runs and gave the same pins as the unmutated design. None can be
shown by a stimulus that the interface document allows (the reasons are in
``signoff/pending``): 10 differs only when RE# comes 7 to 10 core cycles
after E0h, inside the 16-cycle minimum, 30 is equivalent after synthesis but
its proof ran out of time, and 20 moves a clock gate's test pin, which stays
at 0 outside scan. No test was added for them.
