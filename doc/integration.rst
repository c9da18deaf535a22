=================
Integration notes
=================

The SoC carries four instances of ``motion_estimator``, one per sensor,
abutted in a column on the strip between the ISP on the west and the
stabilization engine on the east. Instance 0 is the southern one. All four are
placed in orientation R0 at the same x, each one die height above the one
below, so that each north pin lands on the matching south pin of the next
instance.


Column
------

Abutment
~~~~~~~~

North and south pins pair by name and sit at identical x offsets on M5, so the
seam needs no routing. The core is inset from the north and south edges and
the supply straps stop short of them. The seam then holds only the pin shapes.
The hand-off is checked by abutting copies of the macro, for pin match, for the
seam, and for flat timing across the boundary.

Connections
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - signal
     - south end (instance 0)
     - between instances
     - north end (instance 3)
   * - column bus
     - the SoC's AXI4-Lite master to ``south_axil_*``
     - ``north_axil_*`` to ``south_axil_*``
     - inputs of ``north_axil_*`` tied to 0, outputs left open
   * - column-bus reset
     - the SoC's reset of the ``axil_clk`` domain to ``south_axil_reset_n``
     - ``north_axil_reset_n`` to ``south_axil_reset_n``
     - left open
   * - strap
     - ``south_strap`` tied to 0
     - ``north_strap`` to ``south_strap``
     - left open
   * - frame sync
     - the SoC's frame sync to ``south_frame_sync``
     - ``north_frame_sync`` to ``south_frame_sync``
     - left open
   * - scan
     - the chip's scan inputs to ``south_scan_in``
     - ``north_scan_out`` to ``south_scan_in``
     - ``north_scan_out`` to the chip's scan outputs

Each instance also has its own pyramid stream from the ISP on the west edge,
its own vector stream to the stabilization engine on the east edge, and its own
``reset_n``.

Column bus
~~~~~~~~~~

The column occupies a 4 KB window of the SoC's AXI4-Lite space, and address
bits 11:10 select the instance. Instance *k* sees its registers at 0x400 *k*
plus the offset. A request for instance *k* passes through the slices of
instances 0 to *k* - 1, each of which adds its latency and holds at most one
read and one write. Since each value of bits 11:10 selects one of the four
instances, instance 3 never forwards, and its north inputs are tied to 0.

The strap of instance 0 is tied to 0. Each instance takes its registered
``south_strap`` as its number and drives ``north_strap`` with that number plus
one. The instances are thus numbered 0 to 3 from south to north.

The column-bus reset enters instance 0 and is passed north, reaching each
instance three ``axil_clk`` edges after its southern neighbour. A request sent
while an instance further north is still in reset waits in the slice below it,
so the SoC can start as soon as instance 0 accepts.

Frame sync
~~~~~~~~~~

``south_frame_sync`` of instance 0 is a level from an ``axil_clk`` flop of the
SoC, held high and low for at least one cycle each. Each instance counts its
rising edges and passes it north one ``axil_clk`` edge later.

Streams
~~~~~~~

The pyramid stream pins sit in the middle of the west edge and the vector pins
at the north end of the east edge. The macro leaves 320 ps of the 909 ps cycle
to the ISP on each pyramid-stream pin, in and out, and 410 ps to the
stabilization engine on each vector pin, in and out.


Clocks
------

Both clocks enter in the middle of the west edge. They come from one source,
``axil_clk`` at half the rate of ``clk``, with their rising edges aligned,
since the paths between them are timed as synchronous paths. In shift mode both
run at 200 MHz.

=========================================================  ==========
what the chip must provide                                 limit
=========================================================  ==========
skew between the ``clk`` and ``axil_clk`` pins of one      20 ps
instance
skew between the ``axil_clk`` pins of neighbouring         80 ps
instances
=========================================================  ==========

The macro's constraints add the 20 ps pin skew to the setup and hold
uncertainty of all paths between the two clocks. Inside the macro, insertion
is at most 350 ps and skew within 80 ps on both clocks, SRAM clock pins
included, and all four instances are identical, so the chip balances the
column by balancing the clock pins. A seam path has 538 ps of its 1818 ps
cycle left for uncertainty and skew between the two instances. Its hold margin
is reported by flat timing of two abutted instances. The 80 ps limit between
neighbours gives a seam path no more skew than a path inside one macro.

``reset_n`` and ``south_axil_reset_n`` are asynchronous inputs that each
instance synchronizes. Each must stay low for at least four cycles of its
clock, and either can be asserted alone.


Scan
----

Each instance has eight chains. Chain *i* enters at ``south_scan_in[i]`` and
leaves at ``north_scan_out[i]``. In the column, each chain runs through all
four instances from south to north. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``axil_clk``. ``scan_enable`` and ``test_mode`` enter each instance
in the middle of the west edge and are registered once on ``clk`` inside, so
they must be stable one ``clk`` edge before a shift or a capture. With
``test_mode`` at 1, the clock gates are open and the resets follow their pins.


Power
-----

The ``VDD`` and ``VSS`` pins are the macro's M7 straps, which run north to
south over the core. The macro uses no metal above M7. The chip's grid on M8
and M9 crosses the M7 straps and connects to them at each crossing, and the
macro's IR-drop analysis assumes that, with each strap at the rail
voltage where the M8 grid meets it.

Static IR drop is limited to 3% per rail from the chip's supply to any cell.
The drops of the two levels add, so the limit is shared. The macro takes 1.5%,
from its M7 pins to each cell and SRAM supply pin. The chip's grid takes the
other 1.5%, down to the M7 pins, for four instances side by side on a narrow
strip. The macro's analysis assumes 6 mW for each fakeram7_256x256 and 4 mW
for each fakeram_256x128, 48 mW for the nine macros, plus the logic's power
from the activity of the sustained workload run.


Hand-off views
--------------

=========  =====================================================================================
view       content
=========  =====================================================================================
GDS        the layout
LEF        the abstract: outline, signal pins on M4, M5 and M6, supply pins on M7, obstructions
           on M1 to M7
Liberty    the timing of all ports at the SS, TT and FF corners, whose arcs agree with the
           macro's extracted timing within 5 ps
netlist    the signed-off netlist with its scan chains
SPEF       the extracted parasitics for each corner
SDC        the macro's constraints for the functional and shift modes
=========  =====================================================================================

All views are built by the repository's Makefile. The SRAM macros have
typical-only Liberty views. The arcs of the macro's Liberty that pass through
an SRAM, at SS and FF alike, are estimates.
