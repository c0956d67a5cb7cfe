# TopMetal2 space beside wide lines
#
# The kit's recommended rule TM2.bR wants 5 um beside a TopMetal2 line wider
# than 5 um, over a parallel run of more than 50 um. The kit's deck measures
# from every line to copies of the wide ones, and a wide line's own copy
# shields it, so two wide lines side by side are never marked. Here the
# measurement is transparent.

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep
threads(($threads || 2).to_i)

# Find the wide lines
topmetal2 = polygons(134, 0).not(polygons(27, 0))
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

# Measure their space to every line
# Two wide lines are each measured against the other, so the two markers of
# a pair are merged into one.
space = topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).polygons.merged
space.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um")
