Slice clock tree skew
=====================

The slice's tree stage in a scratch work folder on r06's placement
(``3_place.odb``), with 4 threads, and global routing after it (``do-5_1_grt``).
Arrivals are midway between early and late at the register clock pins, as
sign-off measures ``clock_skew_ns``, at SS; SRAM clock pins are given apart.
Measured so on r06's routed slice with sign-off's SPEF, the figure is sign-off's
44.5 ps.

Cause
-----

On r06's routed slice the earliest registers are two output registers,
``u_output.out_pixels[129]`` at 178.5 ps and ``out_pixels[1]`` at 180.7 ps. Each
had no other sink within the cluster diameter, and the tree builder hung it
straight on a branch net driven by a BUFx12f, one buffer level short of every
other register. The next register is at 187.6 ps.

The latest registers sit on two kinds of leaf. An SRAM clock pin loads a net as
much as about 50 register clock pins, and on a shared leaf it added 10 to 14 ps
to the leaf buffer's delay (leaf 51: ``u_staging.staging_mask[21]`` at 221.9 ps).
Without obstruction awareness the builder also clusters registers on both sides
of an SRAM into one leaf; M4 is blocked over the SRAMs, so the router goes round
through the channel, and the far registers came about 6 ps after their leaf
(leaf 175: ``u_select.select_own[196]`` at 223.0 ps against 216.9 ps for its
near registers). 20 registers on 11 leaves were so placed. Placement parasitics
do not see these detours: the same tree spreads 43.0 ps on them, 46.2 ps on
global routes and 44.5 ps routed.

Attempts
--------

.. table:: Clock arrival at the registers at SS, ps

   ===========================  ==========  =====  =====  ======  =====  =====  ======  ===========
   tree                         parasitics  min    5%     median  95%    max    spread  SRAM pins
   ===========================  ==========  =====  =====  ======  =====  =====  ======  ===========
   r06, routed                  extracted   178.5  189.7  197.1   209.2  223.0  44.5    209.9-225.6
   r06's settings               placement   194.1  209.3  213.8   220.6  237.1  43.0    225.8-239.4
   r06's settings               global      206.2  221.1  227.5   239.5  252.4  46.2    235.9-252.7
   1                            global      218.4  221.4  228.4   240.9  252.4  34.0    233.0-250.3
   2                            global      221.3  223.0  229.2   242.3  246.7  25.4    227.1-236.0
   2, as committed              placement   206.6  209.7  213.8   219.6  222.9  16.3    214.5-223.8
   2, as committed              global      218.4  221.6  226.6   237.8  242.3  23.9    224.3-235.1
   ===========================  ==========  =====  =====  ======  =====  =====  ======  ===========

Attempt 1 gave each SRAM a BUFx8 of its own beside the nearest leaf buffer, and
each register on a branch net a leaf buffer. Attempt 2 gave the SRAM buffer the
branch buffers' cell (BUFx12f) at the SRAM's clock pin and moved the 20
straddling registers to the nearest leaf on their own side. As committed
(``flow/slice/clock_leaves.tcl``, called from ``post_cts.tcl``), the SRAM buffer
stands 4 um out from the pin, past the halo and the pin escape lane. A rerun of
the tree stage gave a byte-identical ``4_cts.odb``.

.. table:: Effects of the committed tree

   ======================================  ======================  ======================
   item                                    r06's settings          as committed
   ======================================  ======================  ======================
   tree stage: setup SS, hold SS, hold FF  +9.6, +29.0, +11.2 ps   +13.3, +29.0, +11.2 ps
   tree stage: hold buffers                2,836                   2,633
   global routing: setup SS, hold FF       +4.8, +10.8 ps          +3.7, +13.2 ps
   clock-pin slew at TT, global routing    47.2 ps                 23.0 ps
   ======================================  ======================  ======================

What limits it now: two branch segments routed round an SRAM (from
``clknet_2_3_0`` to ``clkbuf_4_14`` and ``clkbuf_4_15``, about 38 um round
SRAM (1,3)) make the upper-right quadrant's leaves about 8 ps late as a group,
and the latest registers are ``out_pixels[191]`` and ``out_pixels[195]`` on a
leaf 27 um wide.

Not run
-------

Detailed routing and extraction of the new tree: the routed figure comes from
the next build of the slice.
