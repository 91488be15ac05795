s/ \\u_sco_tracker\.sigma\[0\]\$_DFFE_PP_  (/ \\u_sco_tracker.sigma_lost[0]  (/
