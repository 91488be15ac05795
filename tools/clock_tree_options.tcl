# Options of laypnr's tree builder, read by flow/clock_tree.tcl
# -max_skew bounds the skew that the builder would otherwise spend on timing, and the
# sink slew aim keeps the clock pins under sign-off's limit at the typical corner. No
# inverters, so that the register tree and the SRAM branches are built alike.
set clock_tree_options [list -no_inverters -max_skew $::env(CLOCK_MAX_SKEW) \
  -max_sink_slew $::env(CLOCK_MAX_SINK_SLEW)]
