Top clock tree
==============

``make top-cts`` on the top placed with the slice's views, first from the slice's
tree stage (4_cts) and then from the routed slice. The tree builder's default
runs were timed at SS and FF in sessions of one corner each
(``scripts/report_stage.tcl``, placement parasitics). Four causes were found and
fixed in turn.

Scan chains across clocks. Chains stitched by location mixed AXI registers
(``axi_clk``) with core registers. With ``scan_en`` free in the flow's
constraints, shift paths between the two clocks were timed in functional mode,
and hold repair stopped on one of them::

   final |  0 |  8177 |  0 | +0.4% | -700.514 | -320182.500 | u_register_port.fm_wdata[36]$_SDFFE_PN0P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The top's stitching (flow/top/scan_stitch.tcl) now gives the 222 AXI registers
chain 55 of their own. The other seven chains hold 926 registers each.

Divided clock one insertion delay late. The divider's register is an ordinary
sink of the core tree, so the AXI registers were clocked after the whole core
tree, the divider and the AXI tree::

   clock balance: core 753.7 ps, AXI 1202.8 ps, divider clock 727.3 ps, target 278.2 ps
   clock balance: divider on the net of delaybuf_80_core_clk, core 763.8 ps, AXI 796.9 ps

After the tree, flow/top/clock_balance.tcl moves the divider's clock pin to the
core tree net whose driver switches early enough that the mean arrival at the
AXI registers meets the core registers' mean. The divider register, now
clocked early, goes last in the AXI chain, where only ``scan_out[55]`` follows
it; elsewhere its shift path needed 364 ps of hold.

Forwarded clock in a two-corner session. Hold repair chased misses of up to
380 ps on the AXI inputs, which a session with one corner showed at -7.9 ps:
with both corners loaded, the latency of ``axi_clk_fwd`` mixes them. In the
flow's constraints only (flow/top/flow.sdc), the AXI ports count from the mean
arrival at the AXI registers. The sign-off constraints keep the forwarded
clock.

Slice clock pins without access. Global routing stopped on all eight slices::

   [ERROR DRT-0073] No access point for u_slice_0/clk (dce_slice).

The slices had been placed on the row grid alone, 18 nm off the top's M4
tracks; the 24 nm clock pin was the one pin that then had no access point. The
slices are now placed on 2.16 um in y and 0.432 um in x, which is both the
row and site grid and the M4 and M5 track grid.

.. table:: Core clock at SS after the tree, placement parasitics (ps)

   ==========================  =========  =========  ==========
   group                       default    balanced   final flow
   ==========================  =========  =========  ==========
   core registers, median      658        664        764
   core registers, 5% to 95%   645-715    648-713
   AXI registers, mean         1,099      700        797
   slice clock pins            420-475
   ==========================  =========  =========  ==========

The tree builder clocks the eight root gates at about 300 ps through a trunk
that zig-zags up the spine (one leaf at y = 326 um feeds a gate at y = 188
um), and balances each station against its slice's clock pin plus the
slice's insertion delay from its timing view. The registers therefore arrive
at 650 to 770 ps at SS, above the specification's 595 ps of insertion delay.
An own trunk up the spine, with the gates at equal delay, is the fix and was
not built in this pass.
