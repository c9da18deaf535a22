==========================
First routed run
==========================

The first run through detailed routing used the planned floorplan at 52%
utilization (die 136.8 um by 410.4 um, core 134.622 um by 406.080 um), the
designed clock trunks from the mid-west pins, eight scan chains stitched by
location, and the grid ending on M7.

Global routing had no overflow (16.8% of the M2 to M7 resources in use). The
detailed router started at 13,911 markers after its first pass, with no
congestion behind them, and reached 0 markers after its later passes, so
local pin access and not congestion set the router's time. The flow's own
report after routing gave +3.7 ps setup and +2.2 ps hold.

Sign-off timing (``signoff run --only placement,grid,parasitics,electrical,
slack,corners,macros,clocks,constrained,exceptions,sdc,routing``) on the
extracted layout::

    FAIL  slack        30 of 36 items passed
        fail hold/func/FF: -0.019922 ns (at least 0), south_scan_in[2] to
             u_tile_fetch/bank_addr_q[0]$_DFF_P_/SI; 188 of 16074 endpoints miss
    FAIL  clocks       11 of 16 items passed
        fail port_skew/func/SS/clk: 0.088303 ns (at most 0.04545)
        fail slew/func/TT: 143.56 ps (at most 60)
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 78 pins over; worst u_tile_fetch/_0978_/B2 0.3768 ns
    FAIL  parasitics   0 of 3 items passed
        fail SS: 2 of 60935 loaded nets have no or partial parasitics: axil_clk_trunk, clk_trunk
    PASS  routing, corners, macros, constrained, exceptions, sdc, placement, grid
    figures: setup_slack_ns=0.012952 hold_slack_ns=-0.019922 clock_latency_ns=0.3506
             clock_skew_ns=0.133065 port_skew_ns=0.0883 clock_slew_ps=143.557

Setup is met at every corner in both modes (+13.0 ps at SS in func). The
misses have separate causes:

- Hold: the worst endpoints are scan inputs (SI pins) fed straight from the
  previous flop of a chain or from a scan-in port, where the clock arrives
  late at the capturing flop. The flow's hold repair ran with the estimate
  of the tree before routing and left 20 ps at FF.
- Clock skew, port skew and clock slew: the tree builder balanced the gated
  branches against the free ones coarsely (133 ps of skew, 80 ps allowed)
  and left a few long leaf nets in ``hann_window`` (144 ps at TT, 60 ps
  allowed).
- Slew: 78 data pins over 320 ps in ``tile_fetch``, from high-fanout nets that
  repair_design had not rebuffered after global routing.
- Parasitics: the two trunk nets were named after their root buffers and
  missed by the extractor's net matching.

These are the next work: the trunk nets renamed, repair_design after global
routing, a post-route hold round, and the tree rebuilt with the gated
branches balanced. Nothing in this run was checked by DRC, LVS, power or IR.
