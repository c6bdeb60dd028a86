Runs
====

Each row is a run that decided something. Slack is at SS (0.63 V, 100 C) with
5% OCV, 25 ps setup and 8 ps hold uncertainty, placement parasitics and ideal
clocks unless the row says otherwise. SRAM timing rests on the typical-only
fakeram view with a 10% derate, so every slack is an estimate.

.. table::

   ====  =========  ================  ========  =======  ========  ========  ======  ===============================  ==========================
   run   level      stage reached     WNS ps    TNS ps   hold ps   overflow  DRC     area                             record
   ====  =========  ================  ========  =======  ========  ========  ======  ===============================  ==========================
   r01   dce_slice  synthesis         n/a       n/a      n/a       n/a       n/a     23,819 cells at W = 13           r01_slice_window_width
   r02   dce_slice  detailed place    +29.7     0        +8.6      not run   n/a     3,553 um2 cells, 54.0% util.     r02_slice_placement
   r03   dce_top    detailed place    +1.7      0        +18.8     not run   n/a     510 x 466 um die, 25,652 cells   r03_top_placement
   r05   dce_slice  clock tree        +9.6      0        +11.2 FF  n/a       n/a     32,173 instances                 r05_slice_clock_tree
   r06   dce_slice  GDS, sign-off     +6.4      0        +7.2 FF   0         0       55.6% util., 3,885 um2 cells     r06_slice_route_signoff
   r07   dce_top    clock tree        n/a       n/a      n/a       n/a       n/a     see record                       r07_top_clock_tree
   r08   dce_top    detailed route    -46.6     -130.2   -96.2     0         3,232   46,327 instances, stopped        r08_top_route
   r09a  dce_top    GDS, sign-off     -20.5     -32.8    -725 sh.  0         0       16,827 cells synthesized         r09_top_route_eco
   r09b  dce_top    ECO route         n/a       n/a      n/a       n/a       n/a     stopped, 978,800 markers         r09_top_route_eco
   r10   dce_slice  sign-off          +6.4      0        +7.2 FF   0         0       frozen budgets, layout of r06    r09_top_route_eco
   r11   dce_top    detailed route    +15.3     0        +10.0 FF  0         5,532   47,008 instances, stopped        r11_top_flow_repairs
   r11x  dce_top    detailed route    +15.3     0        +9.9 FF   0         21,936  20% slew margin, pass 0 only     r11_top_flow_repairs
   r11y  dce_top    detailed route    +15.3     0        +10.0 FF  0         24,102  grid of r09, pass 0 only         r11_top_flow_repairs
   r12   dce_top    GDS, sign-off     -10.1     -10.1    -16.7 FF  0         0       46,591 instances, 509.76 x 466   r12_top_input_spread
   r12t  dce_top    clock tree        n/a       n/a      n/a       n/a       n/a     trunk trial on r12's tree        r12_top_input_spread
   r13   dce_slice  sign-off          +6.4      0        +7.2 FF   0         0       layout of r06, GDS of make       r12_top_input_spread
   r12b  dce_top    sign-off          -10.1     -10.1    -16.7 FF  0         0       layout of r12, after r13         r12_top_input_spread
   r14   dce_top    GDS, sign-off     -68.7     -1,122   -1.4 FF   0         0       47,451 instances, own trunk      r14_top_clock_trunk
   r15a  dce_top    timing ECO, GDS   +5.1      0        +3.4 FF   0         0       LVS: 2 M2 shapes lost, stopped   r15_top_vt_eco
   r15   dce_top    timing ECO, GDS   +5.1      0        +3.4 FF   0         0       r14 layout, 254 cells swapped    r15_top_vt_eco
   r16a  dce_top    repair at GRT     -101.5    -1,258   +10.0 FF  0         n/a     6,264 cells added, r14's tree    r16_top_repair_sessions
   r16b  dce_top    repair at GRT     -21.2     -606     n/a       0         n/a     two corners, stopped             r16_top_repair_sessions
   r16c  dce_top    repair at GRT     +10.0     0        +10.0 FF  0         n/a     6,242 cells added, r14's tree    r16_top_repair_sessions
   r17   dce_slice  global route      +3.7      0        +13.2 FF  0         n/a     tree skew 23.9 ps at SS          r17_slice_tree_skew
   r18   dce_slice  GDS, sign-off     +10.8     0        +3.2 FF   0         0       55.5% util., skew 23.0 ps        r18_rebuild
   r18   dce_top    detailed route    +10.2     0        +10.0 FF  0         2,250   stopped after nine passes        r18_rebuild
   r18b  dce_top    timing ECO, GDS   +6.1      0        -34.6 sh  0         0       tree stage fixed, c2dd5bc        r18_rebuild
   r18c  dce_top    GDS, sign-off     +15.1     0        +0.6 FF   0         1       34,249 cells, 4 checks fail      r18_rebuild
   r18d  dce_top    ECO, sign-off     +15.1     0        +0.6 FF   0         1       slew 4 pins, 3 checks open       r18_rebuild
   r15e  dce_top    timing ECO        +5.1      0        +3.4 FF   n/a       n/a     flat skew 89.6 SS, 86.7 FF       r18_rebuild
   r19a  dce_top    detailed route    +9.7      0        +10.0 FF  0         n/a     slew session before reroute      r19_release
   r19   dce_top    GDS, release      +15.3     0        +1.1 FF   0         0       34,434 cells, both levels pass   r19_release
   r20   dce_slice  GDS, sign-off     +10.8     0        +3.2 FF   0         0       r18's layout, scan_en timed      r20_reset_repairs
   r20a  dce_top    timing ECO        -0.6      -0.6     -43.9 SS  0         n/a     AXI clock slowed, stopped        r20_reset_repairs
   r20b  dce_top    timing ECO        +12.4     0        -37.1 SS  0         n/a     divider net 131 ps, stopped      r20_reset_repairs
   r20c  dce_top    GDS, release      +15.0     0        +0.4 SS   0         0       34,861 cells, both levels pass   r20_reset_repairs
   r21   dce_top    GDS, sign-off     +15.0     0        +0.4 SS   0         0       r20c's figures, new bench test   r21_long_stripes
   ====  =========  ================  ========  =======  ========  ========  ======  ===============================  ==========================

Record r04 shows each of the project's own checks failing once on a bad input.
From r05 on the clocks are propagated; r05 uses placement parasitics, r06 the
sign-off's own extraction at every corner. The slack of r11 is that of its
last repair session after global routing (global-route parasitics, one corner
a session), and its DRC figure the router's markers after its sixth pass,
where it was stopped; r11x and r11y were stopped after their first pass. The slack of r12 is
sign-off's, with its own extraction, in both modes at every corner; r12t is a
trial on r12's tree database outside the flow, with placement parasitics. The
slack of r14 is sign-off's; three attempts before it, stopped at the tree stage
or at global routing, are in its record. r15 is r14's routed layout through the
timing ECO stage, with sign-off's slack; its first attempt, r15a, wrote the
database after the extraction and was stopped in sign-off at LVS. r16a to r16c
are trials of the repair after global routing on r14's tree, and r17 of the
slice's tree on r06's placement, with the slack of their last session on the
global routes; neither was routed in detail. r18 is the rebuild of both levels
from an empty build folder: its slice row is sign-off's, its top row the last
repair session's slack on the global routes and the router's markers after its
ninth pass, where it was stopped; r18b is its top run again from the tree
stage at commits c2dd5bc and 02b824c, with the ECO's check sessions' slack
(not signed off: hold in shift at FF), and r18c its top from the route stage
at commit 0a34ff0 and from the ECO stage at 21e6b06, with sign-off's slack;
r18d is the same route through the ECO stage and finishing of commit 4a84a46
(the slew step added), with sign-off's slack and its one marker.
r15e is r15's routed top through the ECO
stage of commit ca6cffd, with the ECO's own check sessions' slack; it was not
finished or signed off. r19a is r18's top from the route stage at commit
7e140ba, with the last repair session's slack on the global routes, stopped in
detailed routing; r19 is the top from the route stage at commit 62cf25d and
the release run at commit fb183f1 on it, with sign-off's slack. r20 rebuilds
both levels from an empty build folder after the reset repairs: its slice row
is sign-off's; r20a and r20b are the top's first two routes, with the ECO's
own check sessions' slack, stopped there; r20c is the third route and the
release run at commit d3cd793, with sign-off's slack (its worst hold is at SS;
at FF +3.6 ps). r21 rebuilds both levels at commit 93ed8c0 (release
1.1's design, the bench with ``test=long_stripes``), with sign-off's slack; its
slice passed too, with r20's figures.

Global routing was not run on the placements of r02 and r03. Earlier placements
of the same floorplans (before W was set to 13 and before the counter change)
were routed globally: the slice with one M4 overflow in the channel between the
two SRAM rows, the top with none. Those runs were not kept as records.
