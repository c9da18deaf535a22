set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICGx*DC*}
set setup_margin_ps 5
set slvt_share_max 0.35
set setup_target_place_ps -45
