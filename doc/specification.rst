==============================
Motion estimator specification
==============================

``motion_estimator`` is a pyramid phase-correlation motion estimator, hardened
as one flat ASAP7 macro with a core clock of 909 ps (1.1 GHz at the slow
corner). It receives each camera frame as an 8-bit luma pyramid of three
levels (128x128, 64x64 and 32x32 pixels), compares it tile by tile with the
previous frame, and sends one motion vector for each of 59 tiles. A camera SoC
carries four identical instances, one per sensor, abutted in a column between
the ISP on the west and the stabilization engine on the east.

Each frame is written into one of two frame sets of pyramid SRAMs. For each
tile, the reference and the current tile are windowed and transformed by a
32x32 2-D FFT, the cross-power spectrum is formed and scaled to unit magnitude,
and its inverse transform gives a correlation surface whose peak, refined to
1/16 pixel, is the tile's motion. Coarse tiles steer the fetch of finer ones,
and a finer tile only resolves the residual. One transform engine serves all
passes. Settings, status and counters are AXI4-Lite registers on a clock of
half the core rate.

What is seen at the ports and registers is specified in the interface
specification, and what the chip must provide in the integration notes.


Operation
---------

Frames and frame sets
~~~~~~~~~~~~~~~~~~~~~

A frame arrives on the pyramid stream as 224 lines: the 128 lines of level 0,
then the 64 lines of level 1 and the 32 lines of level 2. The pyramid writer
packs four 64-bit beats into one 256-bit word and writes the frame into one of
two frame sets. Set *s* consists of ``u_pyramid_s_bank_0``, ``_1`` and ``_2``.
The first frame after a reset of the ``clk`` domain goes into set 0.

A frame that meets the stream format is a good frame. When a good frame has
been written into set *s* and set 1 - *s* holds the previous good frame,
estimation starts with set *s* as the current frame and set 1 - *s* as the
reference, provided that ``CONTROL.enable`` is 1 at that moment. Either way,
set *s* then holds the last good frame and the next frame is written into set
1 - *s*. A frame that breaks the format is damaged. It is never estimated and
never becomes the reference, and the next frame is written into the same set.
The stream rules and the error outcomes are given in the interface
specification.

Estimation start and hold-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Estimation starts when the last beat of a good frame has been accepted. The
settings (``CONTROL.enable`` and ``PEAK_THRESHOLD``) are copied from the
``axil_clk`` registers into ``clk`` shadow registers at that moment. A write
during an estimation therefore applies to the next one.

The next frame would overwrite the reference, so the stream is held off.
The stream is held off from the end of the frame until the estimation's last
record (tile 58) has been transferred on the east port, at the edges that the
interface specification gives. A frame that is offered
during hold-off waits and is counted in ``WAIT_COUNT``. Because the hold-off
lasts until the last transfer, backpressure on the east port extends it, and no
frame can start while the sequencer is busy.

Levels and tiles
~~~~~~~~~~~~~~~~

Tiles are 32x32 pixels and overlap by half. Tile (*i*, *j*) of a level has its
origin at (*x*, *y*) = (16 *j*, 16 *i*).

=====  =======  =====  ======================  ==============================================
level  image    tiles  tile index               parent
=====  =======  =====  ======================  ==============================================
2      32x32    1      0                        none (parent vector 0)
1      64x64    3x3    1 + 3 *i* + *j*          tile 0
0      128x128  7x7    10 + 7 *i* + *j*         level-1 tile (min(*i*/2, 2), min(*j*/2, 2))
=====  =======  =====  ======================  ==============================================

The divisions in the parent column are integer divisions. Tiles are processed
in index order 0 to 58, which is level 2, then level 1, then level 0, each
level in raster order. The sequencer keeps a 10-entry parent table, because
only tiles 0 to 9 are parents. Tile 1 is the only tile that directly follows
its own parent, which creates the child path described under the tile schedule.

Vectors
~~~~~~~

A vector gives the position, relative to a current tile, at which that tile's
content lies in the reference frame, in pixels of the tile's level, so that
reference(*x* + *v*) = current(*x*). For each tile, the reference tile is
fetched at the origin plus twice the parent vector, rounded to whole pixels and
clamped so that the tile stays inside the level image. The current tile is
fetched at its origin. The cross-power spectrum is the reference spectrum times
the conjugate of the current spectrum, so the inverse transform peaks at the
residual displacement, and the tile vector is the applied offset plus that
residual. A tile whose correlation peak is below the peak threshold fails and
takes twice its parent's vector, which is the parent's displacement in the
finer level's pixels. The exact formulas are given under the number formats.


Tile schedule
-------------

Passes
~~~~~~

The engine processes 1024 samples per pass, one sample per cycle on each of
``LANES`` lanes. A tile takes six passes in this order:

====  ===================================  ==========================================================  ==============================
pass  input                                operation                                                   output
====  ===================================  ==========================================================  ==============================
1     reference tile, fetched, windowed    forward rows                                                corner-turn A
2     current tile, fetched, windowed      forward rows                                                corner-turn B
3     corner-turn A                        forward columns                                             reference spectrum R
4     corner-turn B                        forward columns, then cross-power with R                    corner-turn A
5     corner-turn A                        inverse rows                                                corner-turn B
6     corner-turn B                        inverse columns                                             peak finder, and surface to R
====  ===================================  ==========================================================  ==============================

The input of each pass is 32 rows of 32 contiguous samples, with the rows back
to back and no gap inside a pass. With two lanes, lane *k* carries row (or
column) 2 *m* + *k*, so that each pipeline transforms whole rows.

Passes 1 to 4 follow one another without a gap, because no pass reads a corner
turn that the previous pass is still writing. Passes 5 and 6 start only after
the previous pass has drained, that is after its last write. Because a pass can
enter the engine while the previous one drains, each sample carries its pass
number, lane and row index through the engine, and the direction, the
cross-power enable and the destination follow from that tag.

The reference-spectrum memory has one port, and pass 3's last writes meet pass
4's first cross-power reads there. ``corner_turn`` arbitrates the port with
writes first and prefetches the reads far enough ahead that the cross-power
never waits. The peak finder reads the peak's neighbours from the same memory
after pass 6's last write. The memory is then free until pass 3 of the next
tile. The next tile's pass 1 starts as soon as pass 6's input ends, except for
the child tile.

Child path
~~~~~~~~~~

Tile 1 (level-1 tile 0) needs tile 0's vector before its reference tile can be
fetched. Its first windowed sample must enter the engine at most 21 cycles
after tile 0's last inverse sample leaves the engine. The rows of tile 1 come
from bank 2 alone, so a row at an unaligned offset needs two reads of that
single-port bank. The budget counts both reads. The rotator starts serializing
from the first word while the second is read, because the first pixel of a row
always lies in the first word.

In the table, cycle 0 is the cycle in which tile 0's last pass-6 sample is at
the engine output. Each step's result is registered at the end of its cycle.
Cycles 1 to 12 belong to ``corner_turn``, ``peak_finder``, ``subpixel_divide``
and ``tile_sequencer``, and cycles 13 to 20 to ``tile_fetch``,
``offset_rotator`` and ``hann_window``. The y axis runs two cycles behind the x
axis and sets the total.

=====  =========================================================================
cycle  step
=====  =========================================================================
0      last inverse sample of tile 0 at the engine output
1      running maximum updated, neighbour addresses formed, last surface word
       written
2      read of neighbour x - 1
3      read of x + 1, capture of x - 1
4      read of y - 1, capture of x + 1
5      read of y + 1, capture of y - 1, numerator and denominator of x
6      capture of y + 1, divide stage 1 of x
7      numerator and denominator of y, divide stage 2 of x
8      divide stage 1 of y, divide stage 3 of x
9      divide stage 2 of y, vector component vx
10     divide stage 3 of y, fetch offset of x
11     vector component vy
12     fetch offset of y, request accepted by the fetch
13     bank 2 address of row 0
14     read of the first word
15     read of the second word, first pixel selected from the first word
16     first window multiply, *p* *w*\ [*x*]
17     rounding and saturation of *a*
18     second window multiply, *a* *w*\ [*y*]
19     rounding and saturation of *s*
20     first windowed sample registered at the engine input
21     margin
=====  =========================================================================

The fetch side takes 9 cycles from the accepted request to the first windowed
sample, margin included. The four neighbour reads take one cycle each, because
in general each neighbour lies in a different word of the surface. The divide
takes three stages. Its quotient is at most 8 in magnitude and is found by
comparing 16 \|num\| with the odd multiples of den in parallel. Units may trade
cycles between steps as long as the total holds. The fit of the SRAM read steps
in one cycle rests on the typical-only SRAM views and is an estimate until
sign-off timing.

Tile time and frame time
~~~~~~~~~~~~~~~~~~~~~~~~

The drain latency *L* is the number of cycles from a pass's last sample
entering the engine to the first sample of pass 5 or 6 entering it. It is the
engine's latency (at least 31 cycles for the delay lines of the five stages,
plus their pipeline registers), plus the cross-power latency after pass 4, plus
the corner-turn write and the next pass's first read. The longer of the two
drains is used. The formulas below also take the engine's own latency as *L*,
which makes them upper bounds.

The tile time is counted from a tile's first windowed sample at the engine
input to the next tile's, and for tile 58 to the transfer of its record. The
frame time is counted from the acceptance of the frame's last beat to the
transfer of the record of tile 58.

.. math::

   T_\mathrm{tile} = \frac{6144}{\mathrm{LANES}} + 2L

.. math::

   T_0 = \frac{6144}{\mathrm{LANES}} + 3L + 21

.. math::

   T_\mathrm{frame} = 59 \cdot \frac{6144}{\mathrm{LANES}} + 120L + 21 + F + R

*T*\ :sub:`0` is the time of tile 0, which waits for the child path. *F* is the
time from estimation start to tile 0's first sample, and *R* the time from tile
58's last inverse sample to its record's transfer. The specification's
estimate is *F* = 12 and *R* = 15 cycles, from the fetch side of the child path
and the result side plus the east port.

With one lane, the worst tile is tile 0, and the limit of 6,500 cycles gives
*L* at most 111. The frame limit of 384,000 cycles (349 µs at 909 ps) gives *L*
at most 178, and the tile limit binds. The design target is *L* at most 100,
which keeps 35 cycles of margin on tile 0.

=====  ===================  ==================  ===================  ===================
*L*    *T*\ :sub:`tile`     *T*\ :sub:`0`       *T*\ :sub:`frame`    margin to 384,000
=====  ===================  ==================  ===================  ===================
50     6,244                6,315               368,544              15,456
80     6,304                6,405               372,144              11,856
100    6,344                6,465               374,544              9,456
111    6,366                6,498               375,864              8,136
=====  ===================  ==================  ===================  ===================

With two lanes a pass takes 512 cycles, and the tile time is 3,072 + 2 *L*.
The figures assume that ``vec_tready`` is high. Backpressure on the east port
stops the sequencer and lengthens the frame.


Number formats
--------------

The formats are normative. The reference model defines them bit for bit, and
the RTL follows them.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every narrowing rounds to the nearest integer with ties to even, then
saturates.

.. math::

   \mathrm{rne}(x) = \text{nearest integer to } x \text{, ties to even}

.. math::

   \mathrm{sat}_{16}(x) = \min(32767, \max(-32768, x)),
   \qquad
   \mathrm{sat}_{12}(x) = \min(2047, \max(-2048, x))

Constants (window, twiddles and the root table) are computed in IEEE double
precision and rounded with ties to even, as Python's ``round()`` does.

Window
~~~~~~

The coefficient ROM holds 32 unsigned 16-bit values.

.. math::

   w[n] = \min\left(65535,\ \mathrm{rne}\left(65536 \cdot \tfrac{1}{2}
   \left(1 - \cos\tfrac{2 \pi n}{32}\right)\right)\right),
   \qquad n = 0 \ldots 31

The sample of pixel *p* (unsigned 8-bit) at tile column *x* and tile row *y* is
formed in two steps. Its imaginary part is 0.

.. math::

   a = \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{p \, w[x]}{2^{9}}\right)\right),
   \qquad
   s = \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{a \, w[y]}{2^{16}}\right)\right)

Transform
~~~~~~~~~

The transform is a 32-point radix-2 decimation in frequency in a single-path
delay feedback pipeline. Stage *σ* = 1 to 5 has the span *D* = 32 >> *σ*.
Within each block of 2 *D* positions, for *j* < *D*, the stage takes
*a* = *x*\ [*j*] and *b* = *x*\ [*j* + *D*] and forms, per component and in 17
bits, *u* = *a* + *b* and *v* = *a* - *b*. The twiddle exponent is
*k* = *j* · 16 / *D*.

.. math::

   x'[j] = \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{u}{2}\right)\right)

.. math::

   x'[j+D] =
   \begin{cases}
   \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{v}{2}\right)\right) & k = 0 \\[4pt]
   \left(\mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{v_r W_r - v_i W_i}{2^{16}}\right)\right),\
   \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{v_r W_i + v_i W_r}{2^{16}}\right)\right)\right) & k \neq 0
   \end{cases}

The rounding and saturation apply to each component. The twiddles are 16-bit.

.. math::

   W_r(k) = \mathrm{sat}_{16}\left(\mathrm{rne}\left(32768 \cos\tfrac{2 \pi k}{32}\right)\right),
   \qquad
   W_i(k) = \mathrm{sat}_{16}\left(\mathrm{rne}\left(\mp 32768 \sin\tfrac{2 \pi k}{32}\right)\right)

The minus sign gives the forward twiddles and the plus sign the inverse ones.
The input is in natural order, and output position *p* holds frequency
bitrev5(*p*), where bitrev5 reverses the five bits of its argument. A 2-D
transform is the 1-D transform on all rows, then on all columns. The inverse
uses the inverse twiddles and has no extra scaling. Each stage halves, and a
1-D transform scales by 1/32 and a 2-D transform by 1/1024.

Cross-power and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 4 combines, per bin, the reference spectrum *R* and the current spectrum
*C* (16-bit components). The product is exact, in 33 bits signed, and equals
*R* times the conjugate of *C*.

.. math::

   p_r = R_r C_r + R_i C_i,
   \qquad
   p_i = R_i C_r - R_r C_i

If *p*\ :sub:`r` = *p*\ :sub:`i` = 0 the output is (0, 0). Otherwise the
product is brought to 15 significant bits.

.. math::

   m = \max(|p_r|, |p_i|), \qquad n = \lfloor \log_2 m \rfloor, \qquad h = n - 14

.. math::

   x_r =
   \begin{cases}
   \mathrm{sat}_{16}\left(\mathrm{rne}\left(p_r / 2^{h}\right)\right) & h > 0 \\
   p_r \cdot 2^{-h} & h \le 0
   \end{cases}

and likewise *x*\ :sub:`i`. The squared magnitude lies in [2\ :sup:`28`,
2\ :sup:`31`].

.. math::

   m_2 = x_r^2 + x_i^2, \qquad
   e = \begin{cases} 15 & m_2 \ge 2^{30} \\ 14 & \text{otherwise} \end{cases}, \qquad
   U_q = \mathrm{rne}\left(\frac{m_2}{2^{2e - 15}}\right)

*U*\ :sub:`q` lies in [2\ :sup:`15`, 2\ :sup:`17`]. It selects a table entry
and an interpolation argument.

.. math::

   i = (U_q \gg 12) - 8 \quad (0 \ldots 24), \qquad u = U_q \ \mathrm{mod}\ 4096

The reciprocal root and the output follow. Unit magnitude is 16384.

.. math::

   t_1 = C_1[i] + \mathrm{rne}\left(\frac{C_2[i] \, u}{2^{12}}\right), \qquad
   y = C_0[i] + \mathrm{rne}\left(\frac{t_1 \, u}{2^{12}}\right)

.. math::

   y_{14} = \min\left(16383,\ \max\left(0,\ \mathrm{rne}\left(\frac{y}{2^{3}}\right)\right)\right)

.. math::

   o_r = \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{x_r \, y_{14}}{2^{e - 1}}\right)\right),
   \qquad
   o_i = \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{x_i \, y_{14}}{2^{e - 1}}\right)\right)

*y*\ :sub:`14` is unsigned Q1.13, about 4096 to 8192.

Reciprocal root table
~~~~~~~~~~~~~~~~~~~~~

The table has 25 entries (*C*\ :sub:`0`, *C*\ :sub:`1`, *C*\ :sub:`2`). Entry
*i* covers *f* = *f*\ :sub:`0` + *t*/8 with *f*\ :sub:`0` = 1 + *i*/8 and *t*
in [0, 1], and approximates *g*\ (*t*) = 1 / sqrt(*f*\ :sub:`0` + *t*/8) by the
quadratic *a*\ :sub:`0` + *a*\ :sub:`1` *t* + *a*\ :sub:`2` *t*\ :sup:`2` that
passes through *g* at the three Chebyshev nodes.

.. math::

   t_\kappa = \tfrac{1}{2} - \tfrac{1}{2} \cos\frac{(2\kappa + 1)\pi}{6}, \qquad \kappa = 0, 1, 2

.. math::

   C_0 = \mathrm{rne}(a_0 \cdot 2^{16}), \qquad
   C_1 = \mathrm{rne}(a_1 \cdot 2^{16}), \qquad
   C_2 = \mathrm{rne}(a_2 \cdot 2^{16})

Entry 24 (*f*\ :sub:`0` = 4) is used only with *u* = 0. The reference model
computes the table, and the RTL's ROM is generated from the model's table by a
script in the repository.

Peak and sub-pixel fit
~~~~~~~~~~~~~~~~~~~~~~

The correlation surface *c*\ (*y*, *x*) is the real part of the 2-D inverse
transform (16-bit signed). The peak is the maximum of *c*. A tie goes to the
smallest *y* · 32 + *x*. The surface does not arrive in raster order, so a tie
is decided by that spatial index and not by arrival. Neighbours wrap modulo 32.

For each axis, with *l* the value before the peak, *m* the peak and *r* the
value after it, the fit gives the sub-pixel offset *d* in 1/16 pixel.

.. math::

   \mathrm{num} = r - l, \qquad \mathrm{den} = 2m - l - r

.. math::

   d = \begin{cases}
   0 & \mathrm{den} = 0 \\
   \mathrm{clamp}\left(\mathrm{rne}\left(\frac{8 \, \mathrm{num}}{\mathrm{den}}\right), -8, 8\right) & \text{otherwise}
   \end{cases}

The division is exact rational with ties to even. Since den ≥ 0 and
\|num\| ≤ den, *d* is at most one half pixel. The integer peak is
*p*\ :sub:`x` = *x* if *x* < 16, else *x* - 32, and likewise *p*\ :sub:`y`.

A tile fails when *c*\ (peak) < ``PEAK_THRESHOLD``, compared as signed 16-bit
values. The threshold is the shadowed value, 2048 after reset.

Fetch offsets and tile vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Vectors are 12-bit signed with 4 fraction bits (Q7.4), with components
*v*\ :sub:`x` (columns) and *v*\ :sub:`y` (rows). With *pv* the parent vector
(0 for tile 0), the reference tile's offset per component is

.. math::

   \delta = \mathrm{rne}\left(\frac{pv}{8}\right), \qquad
   X = \mathrm{clamp}(x_0 + \delta,\ 0,\ W - 32), \qquad
   o = X - x_0

where *x*\ :sub:`0` is the tile origin and *W* the level width (128, 64 or
32). δ is twice the parent vector in whole pixels, and *o* is the applied
offset. The same holds for *y*. The current tile is fetched at its origin.

.. math::

   v = \begin{cases}
   \mathrm{sat}_{12}(16 (o + p) + d) & \text{tile passes} \\
   \mathrm{sat}_{12}(2 \, pv) & \text{tile fails}
   \end{cases}

per component, with *p* the integer peak and *d* the sub-pixel offset.

Records
~~~~~~~

Each tile yields one 32-bit record on the east port.

======  =========================================================
bits    field
======  =========================================================
11:0    *v*\ :sub:`x`, Q7.4
23:12   *v*\ :sub:`y`, Q7.4
29:24   tile index, 0 to 58
30      failed
31      frame parity
======  =========================================================

Good frames are numbered 0, 1, 2 and so on from a reset of the ``clk`` domain.
The estimation started by good frame *n* has parity *n* mod 2. The first
estimation after reset therefore has parity 1. ``vec_tlast`` is set on the
record of tile 58.


Corner-turn layouts
-------------------

Each corner-turn word holds four complex samples. Sample *k* of a word is in
bits [32 *k* + 31 : 32 *k*], with the real part in the low 16 bits and the
imaginary part in the high 16 bits. The positions are named after the engine
output that produced them. After a row transform, position *p* holds frequency
bitrev5(*p*) along *x*. After a column transform, position *q* holds frequency
bitrev5(*q*) along *y*. After the inverse row and column transforms, positions
*t* and *s* hold the spatial points *x* = bitrev5(*t*) and *y* = bitrev5(*s*).

With one lane, the layouts are:

======  =========  ==================================  ====================  ==========
memory  written    sample                              address               slot
======  =========  ==================================  ====================  ==========
A       pass 1     row *y*, position *p*               8 *y* + *p* / 4       *p* mod 4
B       pass 2     row *y*, position *p*               8 *y* + *p* / 4       *p* mod 4
R       pass 3     column position *p*, row position   8 *p* + *q* / 4       *q* mod 4
                   *q*
A       pass 4     column position *p*, row position   8 *p* + *q* / 4       *q* mod 4
                   *q*
B       pass 5     row position *q*, column position   8 *q* + *t* / 4       *t* mod 4
                   *t*
R       pass 6     column position *t*, row position   8 *t* + *s* / 4       *s* mod 4
                   *s*
======  =========  ==================================  ====================  ==========

A write collects four consecutive outputs of one transform into one word. The
reads of passes 3 to 6 feed the engine one sample per cycle:

====  ======  ====================  ===============================================
pass  memory  outer index           inner index
====  ======  ====================  ===============================================
3     A       *p* = 0 to 31         *y* = 0 to 31
4     B       *p* = 0 to 31         *y* = 0 to 31
5     A       *q* = 0 to 31         *f* = 0 to 31, at *p* = bitrev5(*f*)
6     B       *t* = 0 to 31         *g* = 0 to 31, at *q* = bitrev5(*g*)
====  ======  ====================  ===============================================

Passes 5 and 6 read in natural frequency order, because the inverse transform
takes its input in natural order. The surface in R after pass 6 is read by the
peak finder with (*y*, *x*) mapped to (*s*, *t*) = (bitrev5(*y*),
bitrev5(*x*)).

With two lanes, a word holds a 2x2 block, two rows (one from each lane) by two
consecutive positions, and is written every second cycle. ``corner_turn``
fixes the exact map. It is not visible at the ports, and the bit-exact results
do not depend on it.


Units
-----

Each unit is one module in one file. SRAMs, clock gates and reset
synchronizers sit behind wrappers.

==================  ======================================================================  =========
module              function                                                                clock
==================  ======================================================================  =========
motion_estimator    top: port and test-control registers, units, the nine SRAMs             both
reset_sync          three-flop reset synchronizer, one per domain                           either
clock_gate          wrapper of the ICGx1_ASAP7_75t_L cell                                   either
pyramid_ram         wrapper of fakeram7_256x256                                             clk
spectrum_ram        wrapper of fakeram_256x128                                              clk
pyramid_writer      checks the frame format, packs beats into words, writes the frame       clk
                    set, holds the stream off, counts frames, damaged frames and waits
tile_fetch          reads a tile row as one or two words (both level-0 banks in one         clk
                    cycle), queues one request, assigns rows 2 *m* + *k* to lane *k*
offset_rotator      selects 32 pixels at any offset and serializes them                     clk
hann_window         two multiplies by the coefficient ROM, rounding and saturation          clk
fft_engine          ``LANES`` single-path delay feedback pipelines, direction by tag        clk
corner_turn         addressing, packing and arbitration of A, B and R, input stream of      clk
                    passes 3 to 6, peak neighbour reads
cross_power         reference times conjugate current, leading-one normalization, unit      clk
                    magnitude, one per lane
rsqrt_table         25-entry table and quadratic, 14-bit result                             clk
peak_finder         running maximum of pass 6, neighbour reads, parabola fit, peak gate     clk
subpixel_divide     rne(8 num / den) in three stages                                        clk
tile_sequencer      tile walk, pass control, parent table (10 entries), vectors, records,   clk
                    shadowed settings, estimation start and end
vector_out          four-record FIFO and the east port registers                            clk
column_slice        south slave, north master, decode by instance, strap and frame-sync     axil_clk
                    pipeline
control_regs        registers: settings in axil_clk, status and counters in clk, the        both
                    clear crossing
==================  ======================================================================  =========

``LANES`` (1 or 2) on the top module is the only sizing parameter. It is set
after the first synthesis to the value whose cell count is nearest 50,000.
With two lanes, the engine and the cross-power unit are doubled, and the
floorplan bands are redrawn from the synthesized unit areas.


Memories
--------

All nine memories are single-port with full-word writes and registered read
data of latency 1. Read data is valid only in the cycle right after a read
access, and is undefined after a write or an idle cycle, so consumers capture
it in that cycle.

========================  =================  ===========  ===========================================
instance                  macro              size (um)    use
========================  =================  ===========  ===========================================
u_pyramid_0_bank_0        fakeram7_256x256   33.25 x 84   set 0, level 0, even word columns
u_pyramid_0_bank_1        fakeram7_256x256   33.25 x 84   set 0, level 0, odd word columns
u_pyramid_0_bank_2        fakeram7_256x256   33.25 x 84   set 0, levels 1 and 2
u_pyramid_1_bank_0        fakeram7_256x256   33.25 x 84   set 1, level 0, even word columns
u_pyramid_1_bank_1        fakeram7_256x256   33.25 x 84   set 1, level 0, odd word columns
u_pyramid_1_bank_2        fakeram7_256x256   33.25 x 84   set 1, levels 1 and 2
u_corner_turn_a           fakeram_256x128    16.72 x 84   corner turn A
u_corner_turn_b           fakeram_256x128    16.72 x 84   corner turn B
u_reference_spectrum      fakeram_256x128    16.72 x 84   reference spectrum, then correlation surface
========================  =================  ===========  ===========================================

Within a set, pixel *x* of a row lies in word column *c* = *x* / 32 at bits
[8 (*x* mod 32) + 7 : 8 (*x* mod 32)].

=====  ========  ============  ===========  ====================
level  rows *r*  word columns  bank         address
=====  ========  ============  ===========  ====================
0      0 to 127  0 to 3        *c* mod 2    2 *r* + *c* / 2
1      0 to 63   0 to 1        2            2 *r* + *c*
2      0 to 31   0             2            128 + *r*
=====  ========  ============  ===========  ====================

The kit's Liberty views of both macros are typical only. They give a
clock-to-output delay of 218 ps and a setup and hold time of 50 ps on each
input. The figures that depend on them (the SRAM read and write paths, the hold
delay cells at the pin faces, the child path's read steps) are estimates. The
macros obstruct M1 to M4, and all their signal pins lie on one vertical edge
(the west edge in orientation R0). Their supply pins are M4 straps across the
macro.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

=========  =============  ==========  ========  ======================================
clock      pin            functional  shift     contents
=========  =============  ==========  ========  ======================================
clk        clk, mid-west  909 ps      5000 ps   everything but the column bus
axil_clk   axil_clk,      1818 ps     5000 ps   column_slice, the settings,
           mid-west                             ``FRAME_SYNC_COUNT``
=========  =============  ==========  ========  ======================================

The two clocks come from one source and their rising edges are aligned, so the
paths between them are timed as synchronous paths, with no asynchronous
crossing. The column-bus ports are constrained against ``axil_clk`` itself,
which enters on its own pin. Setup uncertainty is 30 ps and hold uncertainty 10
ps. For paths between the two clocks, the constraints add the 20 ps allowed
between the two clock pins, which gives 50 ps for setup and 30 ps for hold.

Resets
~~~~~~

``reset_n`` resets the ``clk`` domain and ``south_axil_reset_n`` the
``axil_clk`` domain. Each enters a ``reset_sync`` of its own domain, three
non-scan flops in a row with no asynchronous clear, so both assertion and
release are synchronous. The synchronizer has two active-high outputs:
``rst_port`` from stage 2 and ``rst`` from stage 3, one edge later.

Every reset is synchronous and active high. Data registers, which are loaded
before they are read, the strap, frame-sync and ``north_axil_reset_n``
registers, which follow their inputs, and the two test-control registers have
none. There is no asynchronous reset in the design, because ASAP7
has no scan flop with an asynchronous reset and because an asynchronous
assertion would reach the neighbours' setup windows. The handshake outputs
(``pyr_tready``, ``vec_tvalid``, the south ready and response-valid outputs,
the north valid outputs, and ``north_axil_bready`` and ``north_axil_rready``)
are plain flops with no gate after them. They are cleared by ``rst_port`` or
``rst``, so they fall one edge before the logic behind them is reset and rise
together with it.

With A0 the first edge at which the pin is sampled low and B0 the first edge at
which it is sampled high again, a reset runs as follows:

=====  ======================  ===============  =========================================
edge   synchronizer            handshake flops  logic
=====  ======================  ===============  =========================================
A0     stage 1 set             running          running
A1     ``rst_port`` set        running          running
A2     ``rst`` set             cleared          running, last transfer can complete
A3                             cleared          reset
B0     stage 1 cleared         cleared          reset
B1     ``rst_port`` cleared    cleared          reset
B2     ``rst`` cleared         cleared          reset
B3                             running          running
B4                                              first transfer can complete
=====  ======================  ===============  =========================================

A transfer completed at A2 is taken by the logic normally and then abandoned by
the reset at A3. The port outcomes of each reset are given in the interface
specification. With ``test_mode`` high, both synchronizer outputs follow the
pin directly, so that scan capture controls the resets.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``clock_gate`` instance of ICGx1_ASAP7_75t_L. Its enable
is the unit's enable or the domain's ``rst``, which lets gated flops see their
reset. Its test enable is the registered ``test_mode``, which opens the gate
for scan. Gates are used only on large register groups that are idle most of
the time and whose gating condition is simple: the engine pipelines, the
cross-power unit, the writer's packing registers, the corner-turn output
registers, the parent table and the settings.

Modes
~~~~~

``scan_enable`` and ``test_mode`` are each registered once on ``clk``
(``scan_enable_q`` and ``test_mode_q``, non-scan). ``test_mode_q`` drives the
clock gates' test enable and the reset bypass, and ``scan_enable_q`` drives the
scan-enable pins that the flow inserts.

=====  ===============  =============  ==========  ============
mode   ``scan_enable``  ``test_mode``  ``clk``     ``axil_clk``
=====  ===============  =============  ==========  ============
func   0                0              909 ps      1818 ps
shift  1                1              5000 ps     5000 ps
=====  ===============  =============  ==========  ============

Every flop except the reset synchronizers and the two test-control registers
is a scan flop. The flow stitches eight chains, each entering at the south edge
(``south_scan_in[i]``) and leaving at the north edge (``north_scan_out[i]``).
Chains 0 to 6 hold ``clk`` flops and chain 7 holds ``axil_clk`` flops. The RTL
carries only the scan ports and ties ``north_scan_out`` to 0.


Floorplan
---------

Bands
~~~~~

The outline is 3:1 with the long edges west and east. The floorplan is drawn
from the data flow. The column bus enters south and leaves north, the pyramid
stream enters in the middle of the west edge, and the vectors leave at the
north end of the east edge. From south to north:

=============  ================================  =========================================  ===============================
band           west edge                         centre                                     east edge
=============  ================================  =========================================  ===============================
south pins                                       south slice registers, scan entry
row 1          set 0 bank 0 (mirrored, pins      tile_fetch read side                       set 1 bank 0 (pins west)
               east)
row 2          set 0 bank 1 (mirrored)           offset_rotator, tile_sequencer             set 1 bank 1
middle         clock, reset, test and stream     pyramid_writer, clock roots
               pins
row 3          set 0 bank 2 (mirrored)           hann_window, fft_engine                    set 1 bank 2
row 4          corner-turn A (mirrored)          corner_turn, reference spectrum,           corner-turn B (pins west),
                                                 cross_power, peak_finder, vector_out       vector pins
north pins                                       north slice registers, control_regs,
                                                 scan exit
=============  ================================  =========================================  ===============================

The pins of each macro face the logic. The macros on the west edge are mirrored
about the vertical axis (MY) so that their pins face east, and the macros on
the east edge are in R0 with their pins facing west. The reference spectrum
sits in the centre of row 4 in R0, with its pins facing ``corner_turn`` on its
west. Rows 1 and 2 hold the level-0 banks of both sets, which the fetch reads
together, one word from each bank, in one cycle. Row 3 holds the banks of
levels 1 and 2 of both sets, on either side of the engine.

Pins
~~~~

=======================  =====  ============================================================  =====
edge                     layer  pins                                                          count
=======================  =====  ============================================================  =====
south                    M5     ``south_axil_*``, ``south_axil_reset_n``,                     118
                                ``south_frame_sync``, ``south_strap``, ``south_scan_in``
north                    M5     the same with ``north_`` names, at identical x offsets        118
west, middle band        M4     ``pyr_*``, ``clk``, ``axil_clk``, ``reset_n``,                73
                                ``scan_enable``, ``test_mode``
east, row 4              M6     ``vec_*``                                                     35
=======================  =====  ============================================================  =====

North and south pins pair by name and sit at identical x offsets, so abutted
instances connect pin to pin. The west pins sit in the middle band, where no
macro obstructs M4. The east pins use M6, which passes over corner-turn B's
M1 to M4 obstruction to ``vector_out``. The slice registers sit next to their
pins.

Power and rows
~~~~~~~~~~~~~~

Signals use M1 to M7. The macro's grid uses follow-pin rails on M1 and M2,
straps on M5 and M6, and straps on M7 that run north to south and carry the
``VDD`` and ``VSS`` pins. The M5 straps cross the SRAMs and connect to their
M4 supply straps. M8 and M9 are left to the chip's grid. The M7 straps stop
short of the north and south edges, so the seam between two instances carries
no supply metal.

The core has an even number of rows, which puts the same rail at its south and
north ends, and is inset from the north and south edges. Abutted instances then
meet cleanly. Each macro has a keep-out ring, and each pin face keeps a channel
for the hold delay cells.

Clock structure
~~~~~~~~~~~~~~~

Each clock has a designed trunk from its mid-west pin to a root in the middle
band, and from there north and south along the centre channel, with branches
into each band. The SRAM clock pins are balanced with the flops and counted in
the skew. A forwarded request crosses the full height in one ``axil_clk``
cycle, from the south slice registers to the north ones.


Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

================  =====  ===============  ===========
item              count  area each (um²)  area (um²)
================  =====  ===============  ===========
fakeram7_256x256  6      2,793.0          16,758.0
fakeram_256x128   3      1,404.5          4,213.4
macros            9                       20,971.4
================  =====  ===============  ===========

The standard-cell area is an estimate until the first synthesis. It is taken
as *N* · *ā*, with *N* the cell count including the hold delay cells and *ā* =
0.175 um² the estimated mean cell area (7,000 um² for 40,000 cells). The
utilization of 52% counts standard cells and macros over the core, and the
outline is 3:1.

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{macro} + N \bar{a}}{0.52}, \qquad
   W = \sqrt{A_\mathrm{core} / 3}, \qquad H = 3W

*W* is rounded up to a multiple of the 0.054 um site and *H* to an even number
of 0.27 um rows. The insets at the die edges are small and left out of the
estimate.

===========================  ============  ============  ========  ========  ====
*N*                          cells (um²)   core (um²)    *W* (um)  *H* (um)  rows
===========================  ============  ============  ========  ========  ====
40,000 (estimate, 1 lane)    7,000         53,791        133.9     401.8     1488
50,000 (requirements)        8,750         57,157        138.1     414.2     1534
61,000 (estimate, 2 lanes)   10,675        60,859        142.5     427.7     1584
===========================  ============  ============  ========  ========  ====

The outline is fixed at RTL freeze from the synthesized cell count. For the
first row of the table, the four macro rows take 4 x 88 = 352 um, assuming a 2
um keep-out above and below each macro, which leaves about 50 um for the south,
middle and north bands. The centre channel of rows 1 to 3 is 133.9 - 2 x 33.25
- 2 x 2 = 63.4 um wide.

The hold delay cells are estimated at 4,000 to 6,000. At about 0.07 um² each,
6,000 cells over the nine pin faces need about 1.1 um of an 84 um face at 50%
density. A face channel of 2 um leaves room for them. This figure rests on the
typical-only SRAM hold time and is an estimate.

Port budgets
~~~~~~~~~~~~

The outside share is the part of the cycle that the macro's constraints leave
to the neighbour, in and out. The inside share is the period less the outside
share and the 30 ps setup uncertainty.

===============  ======================  ========  ========  =======  =============  =========
interface        ports                   clock     period    outside  inside         load
===============  ======================  ========  ========  =======  =============  =========
pyramid stream   ``pyr_*``               clk       909 ps    320 ps   559 ps         10 fF
vectors          ``vec_*``               clk       909 ps    410 ps   469 ps         10 fF
column bus       ``south_*``,            axil_clk  1818 ps   640 ps   1148 ps        4 fF
                 ``north_*``
all, shift mode  every port              both      5000 ps   640 ps   4330 ps
===============  ======================  ========  ========  =======  =============  =========

Inputs are driven by BUFx2_ASAP7_75t_L. Every port is registered.

A column-bus path across the seam starts at a north-side register of one
instance and ends at a south-side register of the next, within one ``axil_clk``
cycle of 1818 ps. Each instance assumes 640 ps on the other side of its pins.
For that assumption to hold on both sides, each side's inside part must stay
within 640 ps, although each macro alone is checked only to 1148 ps. The two
inside parts then take at most 1280 ps of the cycle, which leaves 538 ps for
the setup uncertainty and the skew between the two instances' clock pins. With
the slice registers next to their pins, the output side's inside part is the
clock insertion (at most 350 ps) plus one flop and a short wire. Flat timing of
two abutted instances checks the sum.

Clock limits
~~~~~~~~~~~~

=======================================================  ========
limit                                                    value
=======================================================  ========
insertion delay, each clock, pin to every sink           350 ps
skew, each clock, over every sink with SRAM clock pins   80 ps
skew between the ``clk`` and ``axil_clk`` pins           20 ps
setup and hold uncertainty within a clock                30, 10 ps
setup and hold uncertainty between the clocks            50, 30 ps
=======================================================  ========

The insertion limit lets the chip balance four identical instances. The
macros' 50 ps hold time is not met by clocking the SRAMs early, since that
lead would take most of the skew limit at the slow corner, and is met by delay
cells at the pin faces instead.

Supply
~~~~~~

The static IR drop is at most 3% per rail, shared between the macro and the
chip's grid because their drops add. The macro's share is 1.5%, from its M7
pins to each cell and SRAM supply pin, and the chip's grid on M8 and M9 has
the other 1.5% down to those pins. The analysis assumes 6 mW for each
fakeram7_256x256 and 4 mW for each fakeram_256x128, 48 mW for the nine macros,
plus the logic's power from the activity of the sustained workload run.
