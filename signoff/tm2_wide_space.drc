# TopMetal2 wide-line space: the kit's recommended rule TM2.bR
#
# At least TM2_bR (5.0 um) of space beside a TopMetal2 line wider than
# TM2_bR_w (5.0 um) where the two run side by side for more than TM2_bR_cr
# (50.0 um), not checked within IND regions; the values are read from the
# kit's rule table (sg13g2_tech_default.json of its KLayout DRC).
#
# Sign-off runs the kit's main deck without its recommended rules, so it
# does not judge this rule, and sign-off runs this script as one of its own
# decks. The kit's deck does have the rule, but in KLayout 0.30.8 its
# separation check between the TopMetal2 layer and its own wide lines finds
# nothing even on two 10 um lines 4 um apart: each line shields the other
# with its own copy. This script measures the same rule without shielding
# ('transparent'), which finds that pair (tests/cases/tm2_rules_case.sh).
#
# Inputs, as sign-off gives them to its own decks: $input (GDS), $top_cell,
# $report; $threads is optional.
require 'json'

source($input, $top_cell)
report("TopMetal2 wide-line space (TM2.bR)", $report)
deep
threads(($threads || 4).to_i)

table = File.join(ENV.fetch('PDK_ROOT'), 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech', 'drc',
                  'rule_decks', 'sg13g2_tech_default.json')
rules = JSON.parse(File.read(table))
rules = rules['drc_rules'] || rules
space = rules.fetch('TM2_bR').to_f
width = rules.fetch('TM2_bR_w').to_f
run = rules.fetch('TM2_bR_cr').to_f

topmetal2 = input(134, 0)
# A layout without TopMetal2 (a wrong top cell or layer map) is not a pass
raise "no TopMetal2 (134/0) shape in #{$top_cell}" if topmetal2.is_empty?
puts "TopMetal2 polygons: #{topmetal2.count}"
inductor = input(27, 0)
wide = topmetal2.not(inductor).sized(-0.5 * width.um).sized(0.5 * width.um)
markers = topmetal2.sep(wide, space.um, transparent, projection_limits(run.um + 0.001.um, nil))
markers.output('TM2.bR',
               "Min. space beside a TopMetal2 line wider than #{width} um over a parallel run of more than #{run} um is #{space} um")
