==================
Surviving mutants
==================

The whole sign-off run on the third routed database caught 27 of the 30
mutants drawn over all modules and 18 of the 20 drawn in control logic. Both
draws passed their bars, but three mutants of the first draw survived every
run of the bench::

    survivor 7 (all): rtl/cross_power.sv:39: bit 0 of 'sum ^ carry ^ ((sum | carry) << 1)'
      inverted in 'return 1'b0;', in the logic of g_cross[0].u_cross_power.out_re
    survivor 8 (all): rtl/octant_multiplier.sv:140: u_fft_engine.g_stage[3].u_stage.g_octant.
      u_multiplier.imaginary_part_q[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 8)
    survivor 15 (all): rtl/control_regs.sv:130: u_control_regs.estimate_count[14] stuck at 0

One of them now has a test. The other two cannot be caught by a run of the
bench, for the reasons given below. The control draw's survivors (92 in
``tile_fetch``, 100 in ``corner_turn``) were not examined here.

Rounding tie in the normalizer
------------------------------

Survivor 7 is in the final rounding of the real part when the squared
magnitude is at least 2^30 (e = 15). Bit 0 of the tie test is inverted, so a
product whose 14 low bits are exactly one half (0x2000) is rounded up instead
of to even, and one at 0x2001 is rounded to even. The normalized bin then
differs by one LSB. The inverse transform halves that difference at each of
its ten stages, so it almost never reaches the surface. A copy of the model
with this rounding changed no record of the committed cases, although the
textured cases hold 91 to 470 such bins each.

The threshold edge case now has a fourth frame. It is the level-2 image of the
zero-motion frame plus noise of -3 to +3, which gives 11 bins of tile 0 with
an exact tie at e = 15. Over such a sparse reference the ties add up at the
peak. The peak height of tile 0 is 8191, and the third estimation runs at
threshold 8192, so tile 0 fails by one LSB. With the mutant the peak is 8192,
tile 0 passes, and in the model copy 59 records of that estimation change.
``tests/cases/gen_cases.py`` checks that the tie bins exist and that tile 0
fails, and the run ``test=threshold_edge`` writes the third threshold while
the second estimation runs.

The run now takes 1,120,979 cycles instead of 748,339. In the bench check of
this change (``--only design,bench``) it took 4.2 s of the 21 s of all twelve
runs.

Octant multiplier digit
-----------------------

Survivor 8 sets the sign flag of radix-4 digit 3 of the imaginary constant in
the octant multiplier of the fourth transform stage (``g_stage[3]``, span 2).
In that stage the octant is ``(position & 1) << 1``, so only octants 0 and 2
occur. Their constants are 2^15, 2^15 - 1 and the unity bypass, and digit 3 is
zero in all of them, with its sign flag clear. A zero digit with its sign flag
set inverts its empty row and adds the one of the two's complement in the
correction row. Row 3 then holds (2^18 - 1) * 2^6 and the correction 2^6, which
sum to the 2^24 that row 3 holds without the mutant. The sum of the rows, the
tie test (``low_bits_zero`` is exact for any pair) and the saturation are
unchanged, so no output differs for any input.

The only values that would show the mutant are octant 1 or 3 in this stage,
whose diagonal constant has digit 3 at +2. The octant comes from the stage's
own position counter and not from a port, so no input reaches them. The
mutant is equivalent, and the check's proof did not finish within its time.

Estimate counter bit 14
-----------------------

Survivor 15 holds bit 14 of ``ESTIMATE_COUNT`` at 0. The counter is only
loaded with 0 or 1 (by a ``clk`` reset or ``COUNTER_CLEAR``) and counts one
per transfer of the record of tile 58, so bit 14 first rises after 16,384
estimations. An estimation takes at least 370,019 cycles (the bench figure
``frame_cycles``), so that is 6.06e9 cycles or 5.5 s at 909 ps. At the bench's
speed of about 270 us of simulated time per second this is about 5.7 hours,
far beyond a bench run. The mutant is visible at the ports, but not in a
short run. The wrap of a counter is tested on ``LINE_ERROR_COUNT``, whose
events can come in every cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - third routed run
     - this change
   * - all modules
     - 27 of 30
     - 28 of 30
   * - control logic
     - 18 of 20
     - 18 of 20

The new figures come from ``signoff run signoff/motion_estimator.toml --only
mutants -j 4`` on this change, which caught survivor 7 in the run
``test=threshold_edge``::

    PASS  mutants      2 of 2 items passed, 471 s
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Survivors 8 and 15 stay, as do 92 and 100 of the control draw. The bars allow
for them. Coverage of the same change is 99.59 % of lines and 97.71 % of
branches (``--only coverage``).
