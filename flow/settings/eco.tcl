# The ECO round repairs slew and capacitance to this share below their limits
# (percent): in the clean-checkout run of commit 0195055, sign-off read
# 0.3313 ns at the fast corner on 18 pins, against the limit of 0.32 ns.
set eco_slew_margin 10

# Nets whose wires are destroyed before the ECO round's first routing
# attempt, beside the nets whose pins changed or moved. In every run of this
# database (commits 0195055, bac1fce, c6ff2ec, fc64e59) the router stopped in
# its third iteration on the scan input of an untouched flop on this net
# (DRT-1231, no access point). Routing it again in the same session then held
# 155 markers; destroyed before the first attempt, on the sixth routed run's
# final database, the router ended at 0 markers with the same 135 new cells
# and worst hold (runs/sixth_route.rst).
set eco_reroute_nets {u_fft_engine/_01704_}
