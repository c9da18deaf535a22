set design motion_estimator
# make passes THREADS; a stage run by hand takes six
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set vts {L SL}
