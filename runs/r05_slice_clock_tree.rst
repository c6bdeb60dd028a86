Slice clock tree
================

``make slice-cts`` on the placement of r02, then ``make slice-stage-report
SLICE_STAGE=4_cts``. The SRAM clock pins are taken off the clock net before the
tree is built and joined to the nearest leaf net afterwards
(flow/common/sram_clocks.tcl). Clock wires are estimated on M5 and the tree
uses SLVT buffers of sizes 4, 8 and 12.

With the builder's default obstruction handling, registers in the channels
between the SRAM columns were hung on branch buffers up to 125 um away, on the
far side of the SRAMs. The tree report of that first run::

   [INFO CTS-0206] Best clustering solution was found from clustering size of 20 and clustering diameter of 50.
   [INFO CTS-0101]  Average sink wire length 232.58 um
   [INFO CTS-0102]  Path depth 5 - 6

   clkbuf_leaf_164_clk   BUFx8_ASAP7_75t_SL   in=247.9 at (101.6,98.3)
   clkbuf_5_26__f_clk    BUFx8_ASAP7_75t_SL   in=170.6 at (187.1,58.0)

Trees were then built in scratch sessions from the same placement with four
settings, each followed by detailed placement and the SRAM attachment, and
timed at SS with placement parasitics (register and SRAM clock pins, 4,465):

.. table:: Clock arrival at SS, ps

   =============================================  =====  =====  ======  =====  =====  =========
   setting                                        min    5%     median  95%    max    SRAM pins
   =============================================  =====  =====  ======  =====  =====  =========
   default (clusters of 20 within 50 um)          225    227    238     259    289    247-294
   clusters of 10 within 20 um                    208    223    229     252    269    241-271
   no obstruction awareness                       226    229    236     243    261    246-266
   no obstruction awareness, clusters 10 / 20 um  207    223    228     236    253    241-255
   =============================================  =====  =====  ======  =====  =====  =========

Balancing the levels changed nothing. Moving each leaf buffer to its nearest
branch with a cap of 15 leaves a branch reached 222 to 265 ps and was dropped.
The last setting went into flow/slice/backend.mk. Buffers placed over the SRAMs
by the builder are moved into the channels by detailed placement.

.. table:: Slice after the tree (4_cts.odb, placement parasitics)

   ======================  ===========  ===========
   item                    SS           FF
   ======================  ===========  ===========
   setup WNS / TNS         +9.6 / 0     +170.1 / 0
   hold WNS                +29.0        +11.2
   clock arrival           207-255      131-161
   instances               32,173
   hold buffers            2,836 (mostly on scan-in pins)
   ======================  ===========  ===========

The spread at SS is 48 ps over all pins, against the 40 ps of the
specification. Two output registers on a small leaf arrive at 207 ps; without
them the spread is 32 ps. The report's own timing views of this stage first
showed an insertion delay of 125 ps: the clock had been set propagated after
the parasitic estimate, which skips the nets of an ideal clock. The view script
now sets it first, and gives 151 to 204 ps from the clock pin with an ideal
input transition.
