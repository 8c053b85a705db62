# Space beside wide TopMetal2 lines, run by the sign-off DRC as one of the project's own rules.
#
# The kit's rule TM2.bR: where at least one of two TopMetal2 lines is wider than 5.0 um and they
# run side by side for more than 50.0 um, they must be at least 5.0 um apart. The kit's deck checks
# it as a shielded separation between all TopMetal2 and its wide part; a wide line is part of both
# layers and so shields its own edge, and that form reports no marker for two wide straps 2.0 um
# apart. Here the separation is transparent, so every facing pair of edges counts. Inductor
# regions, which the kit leaves out of the rule, do not occur in this design.
#
# Inputs, as the sign-off command passes them: $input (GDS), $top_cell, $report.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

wide_width = 5.0
run_length = 50.0
min_space = 5.0

topmetal2 = input(134, 0)
# Parts of a line wider than 5.0 um: a line of 5.0 um or less vanishes when shrunk by half of it
wide = topmetal2.sized(-(wide_width / 2).um).sized((wide_width / 2).um)
# Each gap is found from both of its sides: report it once, as the merged area between the lines
pairs = topmetal2.sep(wide, min_space.um, projection_limits((run_length + 0.001).um, nil), transparent)
pairs.polygons.merged.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{wide_width} um, over a parallel run of more than #{run_length} um: #{min_space} um")
