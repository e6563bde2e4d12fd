# Input of an ECO pass: the routed original, then the pass before
set pass $::env(ECO_PASS)
set input [expr {$pass == 1 ? "5_3_fillcell" : "5_4_eco[expr {$pass - 1}]"}]
set input_sdc [expr {$pass == 1 ? "5_1_grt" : $input}]
