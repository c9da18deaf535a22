# The ECO round repairs slew and capacitance to this share below their limits
# (percent): in the clean-checkout run of commit 0195055, sign-off read
# 0.3313 ns at the fast corner on 18 pins, against the limit of 0.32 ns.
set eco_slew_margin 10
