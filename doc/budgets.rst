Slice budgets and floorplan
===========================

The slice ``dce_slice`` is timed on its own against port budgets that stand for
the top around it. Every budget counts from the mean clock arrival at the slice's
port registers, so a budget holds in each of the eight placed contexts whatever
the insertion delay of that context. The constraints are
``constraints/dce_slice.sdc`` (mode ``func``) and
``constraints/dce_slice_shift.sdc`` (mode ``shift``). Times are in ps and loads
in fF, the units of the ASAP7 Liberty.

Clocks
------

.. table:: Slice clocks

   =========  =======  ========  ======  ==============  ===========
   clock      mode     port      period  setup margin    hold margin
   =========  =======  ========  ======  ==============  ===========
   core_clk   func     ``clk``   889     25              8
   scan_clk   shift    ``clk``   10000   25              8
   =========  =======  ========  ======  ==============  ===========

A register-to-register path in ``func`` has 889 - 25 = 864 ps. Cells and nets
are derated by 5% early and late. The SRAM ``fakeram_256x64`` has only a typical
view, so its cell delays are derated by 10%. Every figure that rests on that view
is an estimate.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF,
as the top's port limits state for its own pins.

Port budgets
------------

A budget is the part of the cycle that lies outside the slice. The slice keeps
the rest, less the setup margin.

.. table:: Functional port budgets (frozen)

   ===========================================  =========  =======  =====  =====  ======
   ports                                        direction  initial  max    min    slice
   ===========================================  =========  =======  =====  =====  ======
   ``in_``                                      input      300      390    0      474
   ``fm_write``, ``fm_read``, ``fm_word``,      input      300      290    0      574
   ``fm_addr``, ``fm_wdata``
   ``ctl_``                                     input      300      280    0      584
   ``rst_n``                                    input      300      180    0      684
   ``scan_in``, ``scan_out``                    both       300      300    0      564
   ``stat_``                                    output     300      210    0      654
   ``fm_rdata``                                 output     300      420    0      444
   ``fm_rvalid``                                output     300      320    0      544
   ``out_``                                     output     550      580    0      284
   ===========================================  =========  =======  =====  =====  ======

The budgets stand in constraints/dce_slice_budgets.tcl. They were changed once
from the initial ones by the first flat timing of the routed chip with
extracted parasitics (run r09): each is the largest time that the top took at
that group of ports in any of the eight placed instances (mode ``func``, SS),
plus 25 ps, rounded up to 10 ps. The top took up to 355 ps at ``in_``, 392 ps
at ``fm_rdata`` and 552 ps at ``out_``, more than the initial budgets, and less
at the other groups. The scan ports are not sampled in ``func`` and keep the
station budget. The budgets are frozen, and the paragraphs below give the
reasoning behind the initial ones.

Station inputs
   The top's spine station registers each slice input one cycle before the
   slice. The 300 ps cover the station register's clock-to-output (about 50 ps at
   SS), its output buffer and the spine wire to the slice's west edge (about
   150 ps over 90 um with one repeater), and 100 ps of skew between the station
   and the slice's registers. The slice registers every such input in its input
   stage, so its own 564 ps hold only the wire from the pin to the first register.

Station outputs
   The station captures ``stat_``, ``fm_rdata`` and ``fm_rvalid`` in the cycle
   after the slice's output register. The 300 ps cover the wire into the spine,
   the station's setup and the same skew. Inside, 564 ps carry the status from
   the output stage near the outer edge across the 200 um slice to the spine edge.

Beam outputs
   ``out_`` leaves the chip at the beam pins with the specification's output
   delay of 400 ps. About 150 ps more go to the top's wire from the slice's outer
   edge across the 10 um side strip and to its port buffer, so the slice's budget
   is 550 ps. The output register lies at the outer edge and has 314 ps to the pin.

Scan ports in functional mode
   Nothing samples the chains in ``func``. Their ports lie on the spine edge and
   take the station budget, so that no port is left without a delay.

Static inputs
   ``test_mode`` is held by case analysis, 0 in ``func`` and 1 in ``shift``, and
   opens the clock gates only for a scan session. ``scan_en`` is held at 0 in
   ``func``, because it is low whenever functional traffic runs. In ``shift`` it
   is free, as it switches between the shift and capture edges, and is timed to
   the SE pins of the scan flops with the shift budget. The flow itself leaves
   ``scan_en`` free and times it with the station budget, so that hold repair
   also covers the shift paths from QN to SI and the SE pins.

.. table:: Shift port budgets

   =====================  =========  ====  ===  =====
   ports                  direction  max   min  slice
   =====================  =========  ====  ===  =====
   ``scan_en``            input      3000  0    6975
   ``scan_in``            input      3000  0    6975
   ``scan_out``           output     3000  0    6975
   every other port       both       3000  0    6975
   =====================  =========  ====  ===  =====

The chains run from the top's south pins up the spine without a register, so
3,000 ps outside, as at the top's own scan pins, leave room for the route. The
other ports keep their delays in ``shift`` because the top's stations and port
buffers are clocked by ``scan_clk`` as well.

Floorplan
---------

The outline follows from the synthesized cell area, the scan swap and the SRAMs
at the utilization target of 53%, counted as cells and SRAMs over the core.

.. table:: Core area (run ``make slice-floorplan``, W = 16)

   =================================================  ==========
   item                                               area (um2)
   =================================================  ==========
   synthesized cells, 26,290 cells                    3,306
   scan swap, 4,491 flops at 0.0729 um2 each          327
   SRAMs, 10 x 16.72 x 42.0                           7,022
   total                                              10,655
   =================================================  ==========

The core is 199.584 x 99.36 um (3,696 sites of 0.054 um and 368 rows of
0.27 um), 19,831 um2, and a margin of 1.08 um on each side gives a die of
201.744 x 101.52 um. At 53% the core holds 10,511 um2, the area of a slice of
about 24,000 cells. At W = 16 the scan netlist fills 53.7% of it, and the placed
slice 55.5% (run ``make slice-place``, taps included). The clock tree, timing
repair and hold buffers add to the cell area after placement, so the routed
utilization will lie a few points higher.

.. table:: Cells against W (run ``make slice-wsweep``, synthesized netlist before scan)

   ==  ======  =======  ================  =====  ===========
   W   cells   buffers  without buffers   flops  area (um2)
   ==  ======  =======  ================  =====  ===========
   8   20,918  903      20,015            4,455  2,703
   16  26,290  1,619    24,671            4,491  3,306
   24  29,370  2,273    27,097            4,491  3,661
   ==  ======  =======  ================  =====  ===========

The SRAMs stand upright in five columns of two. Their lower edges lie on
multiples of 2.16 um, where the row grid (from 1.08 um) meets the M4 track grid,
so that every SRAM pin lies on an M4 track. Their west edges lie on the site grid.

.. table:: SRAM columns, west to east

   ==============  ============  ===========  ====================================
   column          x (um)        orientation  SRAMs (lower, upper)
   ==============  ============  ===========  ====================================
   fault map       13.08         MY           mask, field
   buffer A        53.80         MY           bank 0 group 0, bank 0 group 2
   buffer B        82.52         R0           bank 1 group 0, bank 1 group 2
   buffer C        109.24        MY           bank 0 group 1, bank 0 group 3
   buffer D        137.96        R0           bank 1 group 1, bank 1 group 3
   ==============  ============  ===========  ====================================

The lower row starts at y = 2.16 um and the upper row at y = 58.32 um, which
leaves a 14 um channel across the slice between them. The fault-map column
faces east, toward the lookup and nearest-column logic in the 24 um channel
beside it, and the 12 um west of it hold the input stage. Buffer columns A and B
face each other across a 12 um channel, as do C and D. The two SRAMs of a pixel
group (bank 0 and bank 1 of group k, pixels 16k to 16k + 15) share a channel, in
which the staging register writes both and the read data of both is merged.
Groups 0 and 1 (columns 0 to 31) lie in the lower row, as do their pixel pins.
The select, scoreboard, crossbar and output stage take the 46 um between
column D and the outer edge.

Every standard-cell row stops 1.08 um from an SRAM. A soft blockage covers the
next 2.16 um beyond each pin edge, so that the 141 M4 pins of each SRAM can reach
the lower layers, while buffers can still be placed there.

Pins are spread evenly over the core height, alternately on M4 and M6, on the
tracks of their layer and clear of the M6 power straps. On the west edge the pixel
bits follow their column from south to north, with the fault-map data bits beside
them and the single controls and ``clk`` at the middle. The east edge carries
``out_`` in the same column order, so that a column's input and output lie at
the same height.

The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um, each
in VDD and VSS pairs on a 5.4 um pitch, and its pins on M6, where the top joins
it from M7. The M5 straps pass over the SRAMs and take vias to their M4 supply
bars. Signals are routed on M2 to M6.

Scan
----

Every flop is swapped to the ``SDFH`` flop of the same drive and flavour after
the floorplan, with SE on ``scan_en``. After global placement the flops are
split by height into six bands of equal count, one a chain. A chain runs east
through the upper half of its band and back west through the lower half, so that
both of its ends are at the spine edge. The flow has buffered the ports by then,
so each chain's ``scan_in`` and ``scan_out`` get a port buffer of the same kind
as they are stitched. ``SDFH`` has only a QN output, so every stage inverts the
shifted data.
