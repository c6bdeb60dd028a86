Top repair sessions after global routing
========================================

Three trials of the repair after global routing, each on r14's clock tree
database (``4_cts.odb`` of commit 9ac28dd's flow) in a scratch work folder, with
8 threads: global routing with ``SKIP_INCREMENTAL_REPAIR = 1``, then the
sessions of ``flow/top/hold_eco.tcl`` in the order given. Detailed routing was
not run on them. Slack is that of each session's own estimate on the global
routes.

Why
---

Sign-off of r14 found setup 68.7 ps short at SS on the stripe control inputs.
The repair sessions had left +22.5 ps after the SS session, and the FF session
that followed put hold cells on the same paths, whose setup at SS it cannot
see. The timing ECO after detailed routing (r15) mended that with 251 swaps and
a clock leaf. The sessions also read the constraints before the parasitics, so
the port budgets counted from another register than sign-off's. The flow's own
repair in global routing, with both corners loaded, took an hour for hold alone
in r14 and left hold misses on the AXI paths that the sessions then repaired.

Trials
------

All three read the parasitics before the constraints. Global routing without
the flow's repair took 817 s (r14: about 90 minutes with it).

r16a, the old order with a setup session added (one corner a session)::

   hold_eco func slow full after: setup WNS 6.0 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps
   hold_eco func fast hold: 2600 instances added
   hold_eco func slow setup before: setup WNS -102.5 ps TNS -655.2 ps, hold WNS 12.7 ps TNS 0.0 ps
   hold_eco func slow setup after: setup WNS 10.0 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps
   hold_eco func fast hold: 6 instances added
   hold_eco func slow report before: setup WNS -101.5 ps TNS -1258.2 ps, hold WNS 12.7 ps TNS 0.0 ps

The setup session mended the SS paths by sizing cells that are also on the FF
hold paths, and six hold cells of the next FF session took them back to
-101.5 ps (``u_sequencer.timer_q[2]``, ``u_input_stage.slot_row[7]``). One
corner a session cannot settle paths whose FF hold and SS setup windows are
this narrow. The SS session also put 2,395 hold cells on paths that the FF
session then had to repair again (2,600 more).

r16b loaded both corners in the hold session. The divided clock's latency mixes
the corners there, and the AXI registers' inputs read hold misses of up to
177 ps that no one-corner session sees; the session spent three rounds and
30 minutes on them and left setup at -21.2 ps. It was stopped, when the
session script was edited while the next session read it.

r16c, the order now in ``flow/top_backend.mk``: the two-corner hold session
leaves the paths of the AXI clocks out (a false path from and to
``axi_clk`` and ``axi_clk_fwd`` in that session alone, with its reason in the
script), and the one-corner sessions after it repair those::

   hold_eco func slow design after: setup WNS 8.9 ps TNS 0.0 ps, hold WNS -130.2 ps TNS -115221.8 ps
   hold_eco func both hold after: setup WNS 5.4 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps
   hold_eco shift slow hold after: setup WNS 835.6 ps TNS 0.0 ps, hold WNS 11.8 ps TNS 0.0 ps
   hold_eco shift fast hold after: setup WNS 862.2 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   hold_eco func fast hold: 340 instances added
   hold_eco func slow setup after: setup WNS 10.0 ps TNS 0.0 ps, hold WNS 13.4 ps TNS 0.0 ps
   hold_eco func both hold: 0 instances added
   hold_eco func fast hold: 0 instances added
   hold_eco func slow report after: setup WNS 10.0 ps TNS 0.0 ps, hold WNS 13.4 ps TNS 0.0 ps

.. table:: Repair after global routing on r14's tree

   ====================  ===================  =======  ============  ===========
   run                   setup SS at the end  hold FF  cells added   time
   ====================  ===================  =======  ============  ===========
   r14, flow's repair    +22.5 (sign-off      +8.6     about 3,400   about 100
   and four sessions     -68.7)                                      minutes
   r16a                  -101.5               +10.0    6,264         40 minutes
   r16c                  +10.0                +10.0    6,242         39 minutes
   ====================  ===================  =======  ============  ===========

Cells count every instance that the stage added, the design repair's 1,011
buffers included; time includes global routing. r16c ends as detailed routing
takes it, with the setup margin at SS after every hold cell. It adds about
2,800 cells more than r14's repair, most of them delay cells on the stripe
pixel inputs in the south strip, where r14's detailed routing already took two
hours.

Not run
-------

Detailed routing, extraction and sign-off of r16c, and the ECO stage after it:
the flow runs these on the next build of the top, with the new RTL.
