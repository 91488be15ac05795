# Setup repair on placed wires, after the flow's electrical repair
# At 800 ps the scan output of a chain whose last flop lies far from its pin, and a few
# deep cones in the CORDICs and the channel estimator, miss before the tree. They are
# repaired here, so that the tree and the repair after it start from a placement that
# meets the period on the estimate.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
report_worst_slack -max
