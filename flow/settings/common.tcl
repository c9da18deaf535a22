set design motion_estimator
set threads 6
set vts {L SL}
