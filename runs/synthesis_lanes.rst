======================================
First synthesis and the lane count
======================================

The sizing parameter ``LANES`` was set from the first synthesis of the full
RTL, as the specification requires: the value whose cell count is nearest the
planned 50,000 cells. Both values were synthesized with the project flow
(``make count``: Yosys with read_slang, flops kept off DFFHQx4, LVT first,
speed-mapped at 909 ps), and the counts come from ``synth_stat.txt`` of each
build.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, LANES = 1
     - cells, LANES = 2
   * - ``fft_engine``
     - 17,898
     - 34,610
   * - ``cross_power`` (per lane, with ``rsqrt_table``)
     - 11,941
     - 12,055 and 12,022
   * - ``tile_fetch`` (with ``hann_window`` and ``offset_rotator``)
     - 5,573
     - 9,338
   * - ``corner_turn``
     - 3,537
     - 5,029
   * - ``tile_sequencer``
     - 3,043
     - 3,184
   * - ``pyramid_writer``
     - 2,524
     - 2,524
   * - ``peak_finder`` (with two ``subpixel_divide``)
     - 1,545
     - 1,699
   * - ``column_slice`` and ``control_regs``
     - 2,034
     - 2,031
   * - ``vector_out``
     - 914
     - 914
   * - total
     - 52,637
     - 89,022
   * - standard-cell area (um2)
     - 6,559
     - 11,492

LANES = 1 lies 2,637 cells from 50,000 and LANES = 2 lies 39,022 away, so the
design is built with one lane. The plan's estimate (40,000 cells at one lane)
was low mainly in the transform engine and the normalizer, whose multipliers
are pipelined for 909 ps. With one lane the bench measures 6,352 cycles for the
longest tile and 370,019 for a frame (``signoff run --only bench``, run
test=workload), inside 6,500 and 384,000.

The bands of the floorplan were drawn for one lane, so they stand as planned.
