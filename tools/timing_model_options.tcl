# Options of laypnr's timer for the hand-off timing models, read by scripts/write_views.tcl
# laypnr times the inputs of a gate that carry one signal as switching together
# (set_joint_inputs 1, its default), which adds 3.8 to 5.6 ps to each such gate on the
# AHB-Lite decode paths of release 1.1. Sign-off's timer, and the block's own timing in
# the model check, time those inputs one by one, so the models are written the same way
# and give the block's signed-off timing.
set_joint_inputs 0
