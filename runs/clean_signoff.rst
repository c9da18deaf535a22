=======================================================
Clean checkout: ``make signoff`` as one command
=======================================================

A clean clone of commit 0195055 with an empty build folder ran
``make signoff THREADS=8`` as one command: synthesis (with the gated
assertions), floorplan, placement, clock tree, routing, final, the ECO stage,
GDS, views, ``signoff run signoff/motion_estimator.toml -j 8`` and every own
script, in 178 minutes.

ECO stage::

    eco: 121 cells added, 244 nets routed again
    eco: attempt 1 stopped on u_fft_engine/g_stage\[3\]...imaginary_source_q\[2\]$_DFF_P_/SI; net u_fft_engine/_01704_ is routed again
    eco: 155 markers after routing; a second pass
    eco: 155 router markers
    eco: 58045 cells, 8281.8 um2, SLVT 2.2%, 7026 scan flops, 14 clock gates

Sign-off::

    SIGNOFF FAIL motion_estimator (not signed off): 25 passed; failed: slack,
      clocks, electrical, rebuilt, record; not applicable: lock, frozen, antenna, levels
    FAIL  slack       fail pending/hold/*: nothing fails under the pending row ...: remove the row
    FAIL  clocks      fail pending/slew/*: nothing fails under the pending row ...: remove the row
    FAIL  electrical  fail slew/func/FF: 18 pins over; worst u_tile_fetch/_1859_/A1 0.3313 ns (at most 0.32)
    FAIL  rebuilt     the committed views were the third routed database's
    FAIL  record      die_aspect not in runs/signoff.csv; hold_slack_ns 0.003826, recorded as -0.014401

Hold and clock slew passed (their pending rows, removed after this commit, were
the only failures there). The signal slew at FF on 18 pins is new and open.
The committed views were then replaced by this run's (``make
committed-views`` output copied from its build); ``rebuilt`` was not run again.

Own scripts, all PASS::

    slvt_share: PASS, 1274 of 58051 standard cells SLVT (2.2%), limit 35%
    pin_match lef: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    pin_match gds: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    clock_tree slow: PASS, axil_clk 251.9/45.4 ps, clk 344.3/68.6 ps (insertion/skew, limits 350/80 ps, SPEF)
    clock_tree fast: PASS, axil_clk 185.6/37.1 ps, clk 244.1/49.6 ps
    xcheck_reset: PASS, 0 of 19 control outputs unknown
    scan_shift: PASS, 8 of 8 chains shift in exactly their length, 7026 of 7026 scan flops on chains
    abutted_timing func slow: PASS, northward hold 185.5, southward setup 1119.2 ps
    abutted_timing func fast: PASS, northward hold 94.9 ps
    abutted_timing shift slow: PASS, northward hold 122.7 ps
    abutted_timing shift fast: PASS, northward hold 76.6 ps
    liberty_arcs: PASS, worst SS 2.1 ps, TT 1.9 ps, FF 1.9 ps (limit 5.0 ps)

clk insertion at SS is 344.3 ps of the 350 ps allowed: the ECO round and the
branch-sink buffers took most of the margin that the third run left (328.0).
