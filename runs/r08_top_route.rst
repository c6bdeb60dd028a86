Top routing
===========

``make top-final`` on the top placed with the routed slice's views (slices on
the track grid of r07), with the top's tree of r07.

The tree stage fixed hold with 52 buffers and left setup at -73.8 ps on the
enable of the input capture gate. Global routing on M2 to M7 ended without
overflow::

   Total  11084501  1756807  15.85%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1079720 um

Repair at global routing left, in the flow's two-corner session::

   final | ... |  -42.370 | -42.4 | -95.2 | 5 | u_capture_gate.u_cell/ENA
   final | ... | -297.857 | -7770.583 | u_register_port.status_q[5]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Timed one corner at a time (``scripts/report_stage.tcl`` on 5_1_grt.odb with
placement parasitics and the sign-off constraints), the misses are few:

.. table:: Top at global routing, one corner a session

   ======================  ===============================  ===============================
   figure                  SS                               FF
   ======================  ===============================  ===============================
   setup WNS / TNS         -46.6 / -130.2 ps                +146.0 / 0 ps
   hold WNS / TNS          -96.2 / -134.3 ps                -24.8 / -97.8 ps
   worst hold path         ``u_reset_stage.core_rst_n`` to  same, then AXI inputs at -15 ps
                           ``u_register_port.status_q[5]``
   register clock arrival  633-772 ps (5%-95%)              390-452 ps
   slice clock pins        435-549 ps                       274-318 ps
   instances               46,327
   ======================  ===============================  ===============================

The setup miss is the clock-gating check of ``u_capture_gate``: its enable
comes from ``stripe_valid`` with the port's 445 ps budget, counted from the
registers' mean arrival, while the gate itself is clocked about 450 ps
earlier so that its 2,056 registers meet the others. The hold misses cross
from core registers into the AXI port, whose clock the divider balance of r07
sets only to within 35 ps, and at the AXI inputs against the forwarded clock.
Each needs a few hold buffers or a later clock for the gate; neither was done
in this pass.

Detailed routing ran on 8 threads and 22 GB. It did not converge and was
stopped after the 13th pass. Violations after each pass::

   19179  8142  7468  4151  3751  3575  3470  3386  3348  3314  3266  3254  3232

The last passes took three to five minutes each and removed 20 to 50
violations. They lie almost all on M6, V6 and M7::

   Viol/Layer          M4     M5     M6     V6     M7
   CutSpcTbl            0      0      0    292      0
   Metal Spacing        2      0      0      0      0
   Rect Only            0      0    568      0      0
   Short                4      2   1647    198     55
   eolKeepOut           0      0    423      0     63

A second run of the same stage from 5_1_grt.odb, ended after its second pass
to get the marker report, was stopped too; its first pass showed where the
M6 markers start (the lower layers clear in the later passes)::

   Viol/Layer   M2    M3    M4    M5    M6    V6    M7
   Rect Only     0     0     0     0  2848     0     0
   Short       976   790   511   439  1457   764    95
   eolKeepOut 1503   920  1237   489   625     0    72

M6, V6 and M7 are where the top's M6 and M7 straps, the slices' macro
grid (M6 pins reached by V6 from M7, with the grid over the slice boundary)
and the signal wires that leave the slices' spine edges meet. The router
writes its marker report only at the end, so the places were not read, and
the cause is not settled. The Rect Only rule takes plain rectangles on M6, so its markers point at jogged signal shapes there, a second place to look. The next run should end detailed routing after a
few passes to get the marker report (DETAILED_ROUTE_END_ITERATION), and look
at the M6 straps of the top mesh that cross the spine in line with the slice
pins and at the V6 cut spacing of the macro grid. Stopped here, the top has no
GDS and no sign-off run in this pass.
