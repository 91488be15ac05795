# Options of laypnr's tree builder for release 2.2, read by flow/clock_tree.tcl
# Release 2.1's options, and -no_timing: the builder then sizes and clusters the tree for
# skew and slew alone, without looking at the data paths. On release 2.2's placement the
# data-path mode built 665 clock buffers and -no_timing 611, with 0.65 mW less clock power
# at TT under full clock activity, for a setup slack after the tree of +13.3 ps against
# +13.8 ps (runs/repair.rst, run R2).
set clock_tree_options [list -no_inverters -max_skew $::env(CLOCK_MAX_SKEW) \
  -max_sink_slew $::env(CLOCK_MAX_SINK_SLEW) -no_timing]
