Organpipe-DCE design review
===========================

The architecture was reviewed against the requirements before any design work.
Concrete cases were worked through it cycle by cycle, and its area, pin, track,
timing and clock budgets were recomputed. Each row is a fault shown by a failing
case, with the fix that the specification now carries and the bench run, sign-off
check or script of the project that covers it. Bench runs are named by their
``test=`` argument.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - buffer bank phase
     - With every buffer SRAM written in odd cycles and read in even ones, odd slots had no read of their own. Slot 107 with T = 6 needs slot 101, but its read cycle was taken by the write of slot 106's word, and the even read used slot 106's shift.
     - serious
     - Even bank (SRAMs 0 to 3) and odd bank (4 to 7) have their own addresses and run in opposite phase. Each slot is written alone at s + 5 and read at u + 4 with its own T.
     - ``test=shifts`` (T = 2, 4 and 512 reading odd and even slots, beside rows with other T), ``test=workload`` (T = 2, 4, 510 and 512 at full rate). The reference model fails the run when a ring read does not find the slot written T slots earlier.
   * - reset behind the root gates
     - The scan flops have no reset pin, so every reset is synchronous. A root gate whose enable powers up at 0 never opens, the slice never sees its reset, and ``beam_valid`` keeps its power-up value.
     - serious
     - The root gates are forced open from the start of a core reset until 6 cycles after the synchronizer releases. The slice reset is staged, and the minimum reset length covers synchronizer, staging and the flush of the registers without reset.
     - ``test=resets`` (core reset alone in mid-stripe), ``test=transfer_resets`` (both resets at minimum length), ``make reset-routed`` (the routed chip from eight random starts, all ones and all zeros through both resets at their minimum lengths and one stripe, against the reference model; run r20's netlists), ``make reset-four-state`` (the RTL from unknown registers), sign-off's gate-level runs of each level from random and all-ones starts.
   * - divider reset
     - Reset by ``rst_n`` the divide-by-2 flop stops ``axi_clk`` during a core reset. Reset by the AXI reset it stops the clock that must release that reset. Left without a reset it stays unknown in simulation.
     - serious
     - The divider runs from power-up and through every reset and is cleared for one core cycle when the core reset ends. Either reset alone leaves ``axi_clk`` running.
     - ``test=resets`` (each reset alone in mid-stripe and during a loader write, with an access in the first cycle after each reset), ``test=transfer_resets``, ``make reset-four-state`` (no control output unknown after reset, with the divider unknown at power-up).
   * - scan chain count
     - Sixteen chains of at most 1,000 flops hold 16,000 flops, while the pixel path alone holds 18,432 and the chip about 32,000.
     - serious
     - Six chains per slice and eight in the top, 56 in all, each at most 1,000 flops and on its own south-edge pins, fixed at the first synthesis.
     - the CI floorplan check of chain count and length, ``make scan-shift`` (every chain of the slice and of the chip flushed on the routed netlists, run r20: 56 chains of 223 to 959 flops).
   * - AXI clock phase
     - ``axi_clk`` was divided inside with no pin carrying it. A master on ``clk`` cannot tell which edge is an AXI edge, and an input launched on the wrong edge has 154 ps instead of 1,043 ps.
     - serious
     - ``axi_clk`` is forwarded on ``s_axi_aclk`` (SDC clock ``axi_clk_fwd``), and the AXI port delays count from that pin.
     - sign-off timing in ``func``, ``test=commands``
   * - beam port buffers
     - With the slices' outer edges on the die edges, the 1,060 beam ports of each side had no top area for their buffers, and pair 3's outputs would have left through a 12 um channel at 91% of its tracks.
     - serious
     - Strips of about 10 um along the west and east die edges hold the port buffers opposite the slices' outer pins. The die is about 510 um wide.
     - the sign-off electrical check of the top, the CI floorplan check of pin sides
   * - spine width
     - A 70 um spine gives about 1,750 usable vertical tracks for about 2,200 wires south of pair 0.
     - minor
     - A spine of about 90 um, with the far pair's pixel bits on M7 over the slices, entering the spine through the channel below that pair.
     - the top's global-route overflow and congestion in the full flow
   * - balance to the slice model
     - Top registers balanced to the slice's timing model pick up the clock port's driving cell (25 ps) and an early abstract's latency (40 ps), which misjudges hold on the station-to-slice bits.
     - minor
     - Balance to the routed slice's measured insertion delay, write the views one corner to a session without a driving cell, and check in flat timing.
     - ``make flat-timing`` (each placed instance on its own sign-off parasitics in both modes at SS and FF, run r20)
   * - root gate delay
     - The root gate was budgeted at 30 ps, but an ICG at SS takes 40 to 55 ps.
     - minor
     - The gate is budgeted at about 50 ps, and the insertion budget is 520 ps against the limit of 595.
     - ``make flat-timing`` (insertion delay 519.9 ps at SS through the root gates, run r20)
   * - parity error timing
     - A parity error cannot gate the stage-3 search, because SRAM data (240 ps), parity tree (about 300 ps) and search (about 400 ps) exceed the cycle.
     - minor
     - The search has a stage of its own, and the entry error acts on the buffer write and on the claims at stage 5.
     - ``test=errors``
   * - sources in invalid slots
     - Sources and carries were taken in invalid slots, so pixels were granted into slots with ``beam_valid`` low and never counted. A carry left at the end of a stripe ranked first in the next one.
     - minor
     - Sources are read and carries accepted only in valid slots. Every other pending pixel counts as unrepaired, and a start slot accepts no carry.
     - ``test=gaps`` (valid gaps, start slots without a valid slot, back-to-back stripes), ``test=collisions`` (carried pixels)
   * - ports on the outer edge
     - Status, readback and scan ports on the outer edge would have had to detour through a channel to reach their stations.
     - minor
     - Only ``out_`` is on the outer edge.
     - the CI pin-side check
   * - window at the slice edge
     - The reroute window reached into the neighbouring slice, which has no lateral port.
     - minor
     - The window is clipped to the slice's 64 columns, and the fault map is computed for the clipped window.
     - ``test=shifts`` (dead columns 0, 1, 62 and 63 with usable columns at the clipped window bounds and across the slice edge)
   * - carried pixel latency
     - A carried pixel leaves 8 + T cycles after it enters, against 7 plus the shift.
     - minor
     - The shift of a carried pixel is stated as T + 1.
     - ``test=workload`` (latency figure over carried pixels), ``test=collisions``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - beam port budget against insertion
     - With an ideal clock at the ``clk`` pin, beam data must arrive 889 - 400 - 25 = 464 ps after the pin edge, while the slices' output registers are clocked up to 520 ps after it. The stripe inputs would need the same lag as hold delay.
     - none
     - The case does not hold, because port budgets count from the mean clock arrival at the port registers, as the sign-off tool measures them. The receive logic and the serializers share the die's clock distribution, so insertion delay does not reduce the budget, and the 595 ps limit stays.
     - sign-off timing of ``beam_`` and ``stripe_`` in ``func`` at SS and FF, the sign-off check of port registers around the mean arrival
   * - joint reset
     - Clearing the divider while both resets were asserted stopped ``axi_clk``, so the AXI domain could not reset and a master counting ``s_axi_aclk`` cycles would hang.
     - serious
     - The divider runs through every reset and is cleared for one core cycle at the end of the core reset, which can only stretch one low phase.
     - ``test=transfer_resets`` (both resets fall in one core cycle at their minimum lengths, at every offset of a START, fault-map write or fault-map read transfer, from random settings; ``s_axi_aclk`` edges are counted while both are low, and an access follows in the first cycle after each reset). ``make reset-routed`` (random, all-ones and all-zeros starts on the routed chip) and ``make reset-four-state``.
   * - two dead rows on one spare row
     - Rows 10 and 20 mapped to spare row 30 at shifts 20 and 10. Row 30 has one T and reads only row 10's slot, and row 20's dead pixel was neither repaired nor counted.
     - minor
     - A contract of the fault map, not an open item. A slot reads one source slot (Organpipe-DCE specification, section Repair rules), so the fault-map computation gives each dead row its own receiving row at its own distance. A dead pixel that no row reads is counted, because DEAD counts every dead pixel and REPAIRED every grant, so it stays in UNREPAIRED.
     - ``test=collisions`` (rows 10 and 20 with dead columns 5 and 40 on spare row 30: DEAD 2, REPAIRED 1 and UNREPAIRED 1; random sharing of spare rows against the reference model).
   * - stripe start
     - The slice had no port marking a stripe start, so it could neither clear its carry register nor ignore the previous stripe's buffer positions, and a start inferred from ``in_valid`` would misread a valid gap.
     - serious
     - Slice port ``in_start`` comes with the first slot of each stripe. An elapsed count, cleared at the start and saturating at 512, allows a source only when T <= E, and a start slot accepts no carry.
     - ``test=gaps`` (back-to-back stripes whose early rows would read the first stripe's positions, a start slot that refuses a carry, a one-cycle valid gap that keeps a T = 4 repair)
