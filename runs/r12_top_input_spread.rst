Top with the input stage spread over the south strip
=====================================================

``make top-final`` from placement on (flow of commit 44ab71e, slice views of
r06), then ``signoff run signoff/dce_top.toml --record`` and the project's own
checks on the routed chip.

Why r11 did not converge
------------------------

The cell density at the spine's foot was the same in r09 and r11. Cell area and
pin count per 10 um bin after the tree stage (``4_cts.odb``), bins at y = 20 to
30 um, x from 210 to 230 and from 280 to 310 um::

   r09   90% / 1,767   92% / 2,359   |   39% / 1,069   91% / 2,242   88% / 1,740
   r11   91% / 1,761   89% / 2,321   |   36% / 1,025   90% / 2,234   88% / 1,692

Drawn from the database, the input stage's registers stood in two solid wedges
at y = 12 to 27 um, one at each spine edge, in both runs. The placement hook
(flow/top/guides.tcl) pulls every cell of the input stage below the slices
(y at most 26.95 um), so that the stripe pins reach their registers within the
strip; the global placer had left 5,005 of those 6,175 cells in the spine,
beside the stations that the registers feed. The pull set each of them on the
strip's top edge at its own x, that is, in two narrow columns under the spine
edges, and legalisation packed them downwards into the wedges. r09 routed
through them at the edge of convergence; r11 added, in the same region
(x = 170 to 340 um, y below 70 um), 1,746 wire buffers against 836 and 3,119
hold buffers against 2,810, and its router stalled there (run record r11).

The fix
-------

The hook now spreads the pulled cells over the strip instead of stacking them:
each cell, the lowest first in the placer's order, takes its pulled location if
its 5 um bin stays below 45% cell area with every other cell counted, and
otherwise the nearest point of the nearest bin with room. The placement log::

   guides: input stage, 5005 of 6175 cells pulled below 26.952 um, 3650 of them spread to bins below 45.0% cell area

Legalisation and the later buffers raise the busiest bins again, but not to
the wedges' level. Busiest 10 um bins of the spine's foot:

.. table:: Cell area of the busiest 10 um bin at the spine's foot

   =================  =====  =====
   stage              r11    r12
   =================  =====  =====
   tree (4_cts)       91%    75%
   global routing     91%    76%
   =================  =====  =====

Results
-------

Global routing ended without overflow (1,030,896 um against 1,077,134 in
r11). Its repair with the 40% slew margin inserted 4,656 buffers in 1,831 nets
(r11: 1,479 in 777); the routed database holds 5,371 wire buffers in all, 4,995
of them in the spine (r09: 4,444). The repair sessions after global routing
(global-route parasitics, one mode and corner a session)::

   hold_eco func slow after: setup WNS 13.0 ps TNS 0.0 ps, hold WNS 17.3 ps TNS 0.0 ps
   hold_eco shift slow after: setup WNS 835.6 ps TNS 0.0 ps, hold WNS 12.6 ps TNS 0.0 ps   (2 delay cells before s_axi_aclk)
   hold_eco shift fast after: setup WNS 862.2 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps   (4 delay cells)
   hold_eco func fast after: setup WNS 210.2 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps

Detailed routing converged in eight passes and 65 minutes on 12 threads (peak
26.9 GB):

.. table:: Markers after each pass of detailed routing

   ======  ======  ======  ======  ======  ======  ======  =======  =======
   run     pass 0  pass 1  pass 2  pass 3  pass 4  pass 5  pass 6   last
   ======  ======  ======  ======  ======  ======  ======  =======  =======
   r09     12,946  3,441   2,959   297     94      18      10       0
   r11     23,974  11,445  11,229  7,126   6,219   5,532   stopped
   r12     10,602  1,737   1,221   48      5       4       4        0
   ======  ======  ======  ======  ======  ======  ======  =======  =======

Filling, finishing and GDS followed without a change to the stage. The layout
picture, ``doc/images/dce_top_routed.png``, is the flow's own final report
picture (``final_all.webp.png``) scaled to 640 pixels wide with ImageMagick
(``convert -resize 640x -colors 256``); ``doc/images/dce_top_placed.png`` is
drawn by ``make top-report`` from the placed database.

Sign-off of r12
---------------

``signoff run signoff/dce_top.toml --record`` on the routed top. Against
r09a, slew and capacitance (``electrical``), the clocks' checks and the static
drop (``ir``: 0.94% on VDD and 0.89% on VSS against 1.5%, the grid of
flow/top/pdn.tcl now on a routed layout) pass, and the sign-off asked for their
pending rows to go. What stays open is slack, by a few ps:

.. table:: Misses of the slack check in r12 (extracted parasitics)

   ============  ======  ==========  =========  ====================================================
   check         mode    corner      worst      endpoints and path
   ============  ======  ==========  =========  ====================================================
   setup         func    SS          -10.1 ps   1: u_loader.data[54] to u_station_7.slice_fm_wdata[54]
   hold          func    SS          -0.2 ps    2: station statistics to u_counters
   hold          func    TT          -7.3 ps    4: the same
   hold          func    FF          -16.7 ps   37: the same
   hold          shift   SS, TT, FF  the same   2, 4 and 35: the same
   output hold   func    SS          -4.9 ps    1: s_axi_rdata[9]
   ============  ======  ==========  =========  ====================================================

The repair sessions had left the worst setup slack at +13.0 ps and the worst
hold slack at FF at +8.8 ps on the global routes; extracted, they are -10.1 and
-16.7 ps (the worst paths need not be the same ones). The
hold misses rest on the clock: at FF the worst one launches from
``u_station_4.stat_dead[3]`` at 286.3 ps and is captured at
``u_counters.dead_q[31]`` at 343.9 ps, against a data path of 49 ps
(sign-off's hold report). The setup miss runs through a 145 ps hold buffer
(HB4xp67) that the FF session put on the loader's data bit.

Two ways to mend them were weighed and not taken in this run:

- the sessions' margin raised from 10 to 30 ps: on the global routes at FF,
  7,179 endpoints have less than 30 ps of hold and 4,157 less than 20 ps, so
  the margin would have bought thousands of hold buffers, many of them on the
  stripe inputs in the strip that this run had just relieved;
- an ECO on the routed database that only changes threshold voltages, since in
  ASAP7 the LVT, RVT and SLVT forms of a cell differ only in their implant
  layers (the LEF of BUFx2 in the L and R forms differs in the LVTN/RVTN and
  LVTP/RVTP layers alone). A trial on the r12 database read the sign-off's
  figures back exactly (setup -10.1 ps at SS, hold -16.7 ps and -229.0 ps TNS
  at FF), but the cells on the failing hold paths are RVT already, the slowest
  form in the kit, so it could only have mended the setup miss.

The counters' late clock is a property of the tree, and the tree is what the
next run changes (see the trial below).

Flat timing (``make flat-timing``, the sign-off's parasitics, each slice
instance on its own SPEF): all eight instances pass in both modes at SS and FF
(inside a slice +6.4 ps setup at SS and +7.2 ps hold at FF; slice to top at
least +144.4 ps setup and +11.7 ps hold). The top's own misses are those
above. The core clock::

   FAIL insertion delay SS: 681.5 ps (limit 595) at u_counters.row_q[17]$_DFF_P_/CLK
   FAIL clock skew SS: 490.0 ps (limit 100) between u_clock_divider.divide_q$_DFF_P_/CLK and u_counters.row_q[17]$_DFF_P_/CLK
   PASS insertion delay FF: 431.9 ps (limit 595) at u_counters.row_q[17]$_DFF_P_/CLK
   FAIL clock skew FF: 314.2 ps (limit 100) between u_clock_divider.divide_q$_DFF_P_/CLK and u_counters.row_q[17]$_DFF_P_/CLK

Own checks on the routed chip: the floorplan check with routed nets
(``TOP_ROUTED=1 make top-check``) passed 167,746 checks (pairs mirrored, no
top signal on M8 or M9, 37,401 routed signal nets read); the scan shift flushed
every chain of the slice and of the chip; the four-state reset simulation
passed; the SLVT share is 0% at the top (32,928 cells: 24,078 RVT, 8,850 LVT)
and 12.74% in the slice; idle power, from the routed netlists with the
sign-off's typical parasitics, is 1.93% of full load (4.256 of 220.783 mW,
standard cells). The static drops of both levels add to 1.068% on VDD and
1.030% on VSS against 2.5% (``make ir-sum``: slice 0.129% and 0.135%, top
0.938% and 0.895%).

The first sign-off run ended ``SIGNOFF FAIL`` with ``ir``, ``clocks`` and
``electrical`` failing only on their pending rows, which no longer had
anything to cover, and ``levels`` failing with "dce_slice: no run of its own has
judged this GDS". The slice's GDS had been written again when ``make
slice-final`` rebuilt the slice in r11: the database came out identical, but
the GDS's sha256 is no longer the one that r10's report names (the cause of the
difference was not traced), so the slice's sign-off of r10 no longer matched
it. Without a passing slice run, the top's power figure counted
only the top's own cells (8.16 mW, against 202.5 mW in r09a). The slice was
signed off again on the GDS that make builds (r13), the three rows were
removed, and the top's sign-off was run again (r12b).

The second run (r12b, the same layout, ``--record``)::

   SIGNOFF OPEN dce_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

with ``levels`` passing on the slice's run r13 (``SIGNOFF PASS dce_slice: 28
passed``), the power figure back at 202.2 mW with the eight slices counted, the
drop, the clocks' checks and slew passing, the DRC check passing on its 480
windows (339,257 markers lie in the 20 rules that the sign-off does not judge),
and slack open with the figures of the first run.

Trial r12t: an own trunk on r12's tree
--------------------------------------

On r12's tree database (``4_cts.odb``, placement parasitics, SS), a script
outside the flow tried the trunk that the specification's clock plan asks for:
a chain of BUFx16f from the clock pin up the spine's middle every 125 um, a
north and a south branch, one buffer for each pair of root gates, the slices'
clock pins straight on their gates' outputs, the delay chains of the register
trees shortened to the slices' mean sink arrival (pin plus the mean of the
Liberty's 146 and 200 ps), the input stage's and the input capture's gates
moved earlier, and the register tree's late leaf buffers moved to earlier
nets. Arrivals at SS:

.. table:: Clock arrivals of trial r12t (placement parasitics, SS)

   =========================  ============  ============
   pins                       r12 tree      trial
   =========================  ============  ============
   root gates' clock inputs   296 to 318    290 to 293
   slices' clock pins         417 to 448    358 to 362
   top registers, 5% to max   613 to 736    529 to 604
   =========================  ============  ============

With the slices' own 146 to 200 ps the sinks would span 504 to 604 ps, against
595 ps and a 100 ps skew, before routing; the divider's register is not
counted there. Buffers at SS cost 30 to 45 ps a stage whatever their size, so
the trunk's gain comes from dropping the two buffers behind each root gate and
the detour through the die's middle, not from stronger buffers. This goes into
the flow's tree stage next.
