# Power grid settings

# Rails, straps and taps
set rail_width 0.44
set rail_via_columns 2
# TopMetal1 straps of 12 um: with 8 um the shift workload dropped 1.758% on VDD in the
# 62% core, against 1.360% with 12 um; Metal5 straps of 4.5 um in place of 3 gave
# 1.738% (runs o3 to o5, runs/14_one_column_at_62.rst)
set strap_top_width 12.0
set strap_top_pitch 40.0
set strap_top_offset 12.0
set strap_metal5_width 3.0
set strap_metal5_pitch 22.68
set taps_per_edge 5
set tap_length 10.0
