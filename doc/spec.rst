Organpipe-DCE specification
===========================

Organpipe-DCE is the beamlet defect compensation datapath of a multi-beam mask
writer. It serves a 512-column band of the blanking aperture array in ASAP7 at
1.125 GHz (889 ps at SS, 0.63 V, 100 C). Every core cycle it takes one row slot of
512 four-bit dose codes and returns it at fixed latency, with the pixels of dead
beamlets moved to spare-row beamlets that cross the same substrate spot later.

The design has two levels. The hardened partition ``dce_slice`` handles 64 columns
and is placed eight times (``u_slice_0`` to ``u_slice_7``). The top ``dce_top``
holds the input stage, one spine station per slice, the stripe sequencer, the
fault-map loader, the AXI4-Lite register port, the counters, and the clock and
reset logic. Four mirrored slice pairs sit either side of a vertical spine. Pair p
(0 at the south, 3 at the north) holds slice 2p on the west side and slice 2p+1 on
the east side. Slice k serves columns 64k to 64k+63, and its pixels are bits
256k+255:256k of ``stripe_pixels`` and ``beam_pixels``.

Shared constants are in the package ``dce_pkg``. The reroute window half-width W
is one of them. It is 13, the width whose slice came nearest 24,000 cells at the
first synthesis (23,819 cells; 24,671 without buffers at W = 16). W can lie from 8
to 24. It changes the size of the select logic and crossbar, never the throughput.

Data flow
---------

A row slot enters at the south edge on ``stripe_pixels``, ``stripe_row`` and
``stripe_valid`` and is registered in the input stage. The 2,048 pixel bits run
up the spine, and the station beside each slice registers that slice's 256 bits
together with the row, valid and start flags. The slice looks the row up in its
fault map, extracts the row's own dead pixels into the time-shift buffer, reads
the dead pixels that an earlier row left for it, grants them to usable columns,
moves them through the reorder crossbar and merges them into the row. The result
leaves on the slice's outer edge and reaches ``beam_valid``, ``beam_row`` and
``beam_pixels`` through the port buffers at the west and east die edges.

Each output slot carries per-slice status (dead, repaired and error) back through
the station to the counters. The register port on ``axi_clk`` starts stripes,
loads and reads the fault map through the loader, and reads the counters.

Function
--------

Row slots and slot numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~

A row slot is a beamlet row index R (0 to 255) and 64 pixels. Pixel c is bits
4c+3:4c of the slot, and the dose code 0 means beam off. Every slice clock cycle
is a slot. A cycle without ``in_valid`` is a slot of zero pixels with no row.

Each slice keeps a 9-bit slot number u that advances by one every slice clock
cycle and is cleared by reset. Time shifts count slots, that is cycles, including
invalid ones. The slice also keeps an elapsed count E per slot, a 10-bit value
that saturates at 512. E is 0 for a slot with ``in_start`` = 1 and for the first
slot after reset, and otherwise E = min(E of the previous slot + 1, 512).

Fault-map entry
~~~~~~~~~~~~~~~

Each slice holds one entry per beamlet row, addressed by R, in two 256 x 64 SRAMs.
The mask word M is in SRAM 8 and the field word F in SRAM 9.

.. table:: Fault-map entry

   ====  =====  ============================================================================
   word  bits   content
   ====  =====  ============================================================================
   M     63:0   dead mask, bit c set when column c of row R is dead
   F     9:0    time shift T in slots
   F     17:10  spare-row index S, the row that takes this row's carried pixels
   F     62:18  reserved, must be 0
   F     63     parity P
   ====  =====  ============================================================================

Parity is even over both words, so the XOR of all 128 bits of M and F is 0 and an
all-zero entry is good. T = 0 means that the row takes no repairs. Otherwise T must
be even and between 2 and 512. An entry has an entry error when its parity fails,
T is odd, T is above 512, or F[62:18] is not 0.

The SRAMs power up with unknown contents, so every row that a stripe uses must
have been written through the loader before. The contents are kept through both
resets.

Repair rules
~~~~~~~~~~~~

Repair is done by the receiving row, because a buffer word can be written only
whole and only once per lap. The rules below apply to a valid slot u with repair
enabled and no entry error.

1. Dead pixels. d[c] = pixel[c] when M[c] is set and pixel[c] is not 0, and 0
   otherwise. The row's own output is o[c] = 0 when M[c] is set and pixel[c]
   otherwise. The dead count of the slot is the number of nonzero d[c].
2. Buffer write. The 64 values d[] are written to ring position u mod 512.
3. Usable columns. Column c is usable when M[c] is clear and pixel[c] is 0. The
   nearest usable column near[c] is the usable column j with the smallest
   \|j - c\| over max(0, c - W) to min(63, c + W), the lower j on a tie. There is
   none when no usable column lies in that window. The window is clipped to the
   slice's 64 columns, and the fault map is computed for the clipped window.
4. Sources. When T is not 0 and T <= E, pixel c of ring position (u - T) mod 512
   is a source when it is nonzero. Otherwise the slot has no sources. The E rule
   keeps every read to a position written since the stripe started or since reset.
5. Carry acceptance. The carry register holds the losers of slot u - 1, each at
   its source column with its pixel value. Slot u accepts them when slot u is
   valid, ``in_start`` is 0, slot u has no entry error, repair is enabled, slot
   u - 1 was valid, and R of slot u equals the S of slot u - 1. Otherwise the
   carried pixels are dropped. A row with T = 0 reads no sources but accepts
   carried pixels under the same rule.
6. Claims. An accepted carried pixel at column i claims near[i] of slot u, and a
   source at column c claims near[c]. A claimant without a nearest usable column
   gets no grant.
7. Grants. Each claimed column is granted to exactly one claimant. Carried pixels
   rank first, the lower source column first among them. New sources follow, the
   lower source column first. A claimant makes one claim only.
8. Carry update. Every new source that lost or had no usable column goes into the
   carry register for slot u + 1, at its own column with its pixel. A carried pixel
   that loses or has no usable column is dropped. The carry register holds only
   the losers of the last slot.
9. Output. Output pixel j is the granted pixel when column j was granted and o[j]
   otherwise. The repaired count of the slot is the number of granted columns.

A repaired pixel therefore appears T slots after its own slot, or T + 1 slots
after it when it was carried. The shift of a carried pixel is T + 1 because the
slot that accepts it arrives one cycle after the slot that read it.

A slot reads one source slot only, plus the carried pixels of the slot before
it. Several dead rows cannot be gathered into one spare
row, so the fault-map computation must give each dead row its own receiving row at
its own distance. The fault map must also never let two slots read the same ring
position, because the design does not check it and such a pixel could be granted
twice.

Counting
~~~~~~~~

The slice reports for each output slot the dead count (``stat_dead``), the
repaired count (``stat_repaired``) and the entry error (``stat_error``). The top
adds them over every slice and slot of a stripe into DEAD_COUNT, REPAIRED_COUNT and
ERROR_COUNT, and UNREPAIRED_COUNT reads DEAD_COUNT - REPAIRED_COUNT modulo 2^32.

The difference is exact at the end of the stripe. Every dead pixel is counted once
in DEAD_COUNT in its own slot and written once to the buffer. It can reach the beam
only by a grant, which counts it once in REPAIRED_COUNT, either in the slot that
read it or, after a carry, in the next one. A pixel that no row reads, that finds
no usable column, whose carry is not accepted, or whose receiving slot lies beyond
the end of the stripe is never granted and stays in the difference. This includes
a second dead row mapped to a spare row that already serves another and a carry
into an invalid slot. The counters
wrap at 2^32, and the difference stays exact as long as fewer than 2^32 pixels of
one stripe are lost.

Dead pixels of a row with an entry error are neither masked nor counted as dead.
Such slots are counted in ERROR_COUNT and reported in ERROR_ROW instead.

Stripe start and end
~~~~~~~~~~~~~~~~~~~~

A stripe begins with ``in_start`` on the first slot of the run, valid or not.
That slot resets E to 0 and accepts no carried pixels, so nothing from the
previous stripe is used. A row that arrives fewer than T slots after the start
takes no sources, because its source position was written before the start.

The stripe ends after SLOTS valid slots have been accepted. The sequencer then
drains the pipeline with invalid slots for 19 cycles, so every accepted slot and
its status have left the slices and passed the counter pipeline before
STATUS.done is set. A repair reaches the beam only in a valid output slot, so a
stripe must carry its spare rows' slots up to its end.

Valid gaps
~~~~~~~~~~

A cycle in which no slot is accepted is an invalid slot. It has zero pixels, a
low ``beam_valid`` and zero ``beam_row`` and ``beam_pixels``. It writes zeros to
its buffer position, reads no sources and accepts no carry, so the losers of the
slot before it are dropped, and the slot after it finds an empty carry register.
Rows on either side of a gap keep their repairs, because shifts count cycles. A
source position that falls on a gap is empty, and a spare row whose own slot falls
on a gap leaves its source pixels unrepaired and counted.

Bypass
~~~~~~

With ``ctl_repair_enable`` = 0 (CTRL.repair_enable = 0) the slot leaves unchanged.
Dead columns are not zeroed, zeros are written to the buffer, no sources are read,
carried pixels are dropped, both counts are 0 and no entry error is reported. The
enable is taken when the START command reaches the core and holds until the
stripe has drained.

Entry error
~~~~~~~~~~~

When the slot's entry has an entry error, the mask is not trusted. The slot leaves
with o[c] = pixel[c], writes zeros to the buffer, counts no dead pixels, reads no
sources, accepts no carry and raises ``stat_error``. The top sets STATUS.error,
counts the slot in ERROR_COUNT once per slice and records the slice and row of the
first such slot of the stripe in ERROR_ROW, the lowest slice when several report
one in the same cycle.

Slice pipeline
--------------

Latency is counted from the slice input port to the slice output port. A slot at
the input port in cycle u appears on ``out_`` and ``stat_`` in cycle u + 7. The
table gives the register edge of each stage relative to that cycle.

.. table:: Slice pipeline

   ====  =======================  ==========================================================
   edge  stage                    work
   ====  =======================  ==========================================================
   u+1   input stage              valid, start, row, pixels (zeroed when invalid), slot
                                  number and E. The fault-map strobes, address and data are
                                  registered here too.
   u+2   fault-map lookup         the fault-map SRAMs capture the row, or the loader's
                                  address. Pixels and control move on.
   u+3   lookup register          the raw mask word M, the pixels, T, S, the entry error, the
                                  buffer read address ((u - T) mod 512) >> 1 and the source
                                  enable
   u+4   buffer read and staging  the bank of parity u[0] captures the read address. d, o and
                                  the usable mask are formed from the lookup register. The
                                  staging register takes the pixels and the dead mask,
                                  cleared by an entry error. near[] is registered as the
                                  absolute column of the nearest usable column and a found
                                  bit. The dead count is registered in groups.
   u+5   buffer write and select  the bank of slot u writes d, formed from the staging
                                  register. The select register takes the buffer read data
                                  as sources, near[] and the carry acceptance. The dead
                                  count is summed.
   u+6   scoreboard               grants and carry update in a one-cycle loop with the carry
                                  register. The crossbar selects and the repaired count in
                                  groups are registered.
   u+7   output                   crossbar and merge into the ``out_`` and ``stat_``
                                  registers, with the repaired count summed
   ====  =======================  ==========================================================

Everything that does not depend on the last grant is computed before the
scoreboard. This covers the usable mask, near[] for every column (which serves
carried and new pixels alike) and the order among the new sources. The entry error
is registered at u+3 beside the words it is formed from. It clears the dead mask
of the staging register at u+4 and acts on the sources and carry acceptance at u+5
and on the merge, which then takes the slot's own pixels.

The carry register keeps only losers that the next slot will accept and that have
a usable column in it, which gives the same result at the ports as rules 5 to 8.
The merge is an OR of the own and the moved pixels, because a granted column is
usable and its own pixel is therefore 0. ``stat_row`` is a register of its own
with the value of ``out_row``, placed for the spine edge. A slice reset clears the
whole output slot, so ``out_valid``, ``out_row``, ``out_pixels`` and ``stat_`` are
0 from the first edge of the slice reset on.

Time-shift buffer
~~~~~~~~~~~~~~~~~

Eight 256 x 64 SRAMs form 256 words of 512 bits. The even bank (SRAMs 0 to 3)
holds the slots with u[0] = 0 and the odd bank (SRAMs 4 to 7) the others, so word k
holds slot 2k in the even bank and slot 2k+1 in the odd bank and the ring covers
512 slots. SRAM k of a bank holds pixels 16k to 16k+15 of its slot. The word address
is the ring position shifted right by one, and each bank has its own address.

The even bank is read in even cycles and written in odd cycles, and the odd bank
the other way round. Every SRAM therefore alternates between one read and one
write, and every slot gets its own read with its own T. Slot s is written alone at
edge s + 5 from the staging register, and the read for slot u is at edge u + 4.
Every write phase writes, so an invalid slot, a bypass slot and a slot with an
entry error write zeros. A bank is read only for a slot that takes sources, and
its read data are forced to 0 unless the bank was read for that slot.

.. table:: Buffer order for the bounds of T

   ========  ============================  =================================================
   T         source slot u - T written at  relation to the read at u + 4
   ========  ============================  =================================================
   2         edge u + 3                    one edge before the read
   4 to 510  edge u - T + 5                earlier still
   512       edge u - 507                  read one edge before slot u rewrites the position
                                           at u + 5
   ========  ============================  =================================================

T even keeps a source in the bank of the reading slot. T = 0 needs no read, T odd
would read the bank that is being written, and T above 512 would read a position
that has already been rewritten, so those values are entry errors.

Both fault-map SRAMs are read in every cycle in which the input stage holds a
valid slot. A loader access enables only the addressed SRAM. A loader access and a
valid slot are never presented in the same cycle, because the loader works only
while no stripe runs. If they were, the loader would get the address.
A read or write strobe at the port in cycle k is registered at edge k + 1, reaches
the SRAM at edge k + 2 and returns on ``fm_rdata`` with ``fm_rvalid`` at edge
k + 3. ``fm_rdata`` is 0 in every other cycle.

The SRAMs are ``fakeram_256x64`` behind the wrapper ``dce_sram_256x64``. Read data
appears after the capturing edge and holds until the next enabled edge, and a write
edge returns the old word. The platform's behavioural model ORs a write into the
old word, so the project's simulations use a model that overwrites.

Latency
~~~~~~~

.. table:: Latency

   ============================  ======  ===================================================
   path                          cycles  repaired pixel
   ============================  ======  ===================================================
   slice input port to ``out_``  7       plus T, or T + 1 when carried
   stripe pins to beam pins      9       plus T, or T + 1 when carried
   ============================  ======  ===================================================

The chip latency is the input stage (1), the spine station (1) and the slice (7).

Top assembly
------------

.. table:: Top units

   =================  ======================================================================
   unit               function
   =================  ======================================================================
   input stage        valid and start flags, loaded every cycle on the input-stage clock.
                      The row register loads on an accepted transfer and holds the last
                      accepted row in other cycles. The pixel registers are on the capture
                      clock, whose gate is enabled by ``stripe_ready`` alone, so they load
                      in every cycle of a stripe's run, accepted or not, and hold in the
                      other states. The slices ignore the row and mask the pixels while
                      ``in_valid`` is 0. No port path reaches the gate's enable.
   spine stations     ``u_station_0`` to ``u_station_7``, one register stage each for that
                      slice's ``in_``, ``fm_``, staged reset and ``ctl_repair_enable``
                      outward and its ``stat_`` inward. Each station registers its slice's
                      ``fm_rdata`` and ``fm_rvalid`` ORed with the registered chain from the
                      station above, so read data move one station per cycle toward the
                      spine foot.
   stripe sequencer   runs a stripe, counts accepted slots, drains the pipeline and enables
                      the root clock gates
   fault-map loader   performs one fault-map command (a read or write of one 64-bit word of
                      one slice) while the sequencer is idle
   register port      AXI4-Lite slave on ``axi_clk``, with control, status and counters
   counters           DEAD, REPAIRED and ERRORS in split 32-bit accumulators behind a
                      pipeline of pair, quad and slot sums, UNREPAIRED, and ERROR_ROW
   clocks and resets  the divider ``dce_clock_divider``, ten clock gates
                      ``dce_clock_gate`` (eight root gates, the input-stage gate and the
                      capture gate) and the reset synchronizer ``dce_reset_sync``
   port buffers       a buffer at every top port, in the south strip and in the west and
                      east strips opposite the slices' outer pins
   =================  ======================================================================

The stations carry one register stage only. The input stage reaches the far
pair's station, about 380 um away, in one cycle over repeaters placed by script in
the spine.

Stripe sequencer
~~~~~~~~~~~~~~~~

.. table:: Sequencer states

   =====  ================  ==========  ====================================================
   state  ``stripe_ready``  root gates  length and exit
   =====  ================  ==========  ====================================================
   IDLE   0                 closed      until a START is pending and no fault-map command
                                        is pending or running. When both are pending, the
                                        command goes first.
   OPEN   0                 open        2 cycles, so every slice clock runs before the first
                                        slot arrives
   RUN    1                 open        until SLOTS valid slots are accepted. The first RUN
                                        cycle's slot carries ``in_start``.
   DRAIN  0                 open        19 cycles (8 of station and slice, 1 of the inward
                                        station register and 10 of the counter pipeline),
                                        then IDLE with STATUS.done set
   =====  ================  ==========  ====================================================

Accepted slots are counted one cycle late, and a down-counter of the remaining
slots detects the last one. The edges of ``stripe_ready`` and of the state changes
are given in Organpipe-DCE interface, sections Stripe and beam ports and Update
timing.

The gate enables are registered, so a gate opens two cycles after the state change
that enables it. Root gate k is enabled in OPEN, RUN and DRAIN, while the loader
accesses slice k or reads from a slice above it, and from the start of a core
reset until 6 cycles after the synchronizer releases. The input-stage gate follows
the same rule without the loader term. ``test_mode`` opens every gate through the
test enable.

Fault-map loader
~~~~~~~~~~~~~~~~

The loader takes the slice, word and row from FM_ADDR and the data from FM_WDATA_HI
and FM_WDATA_LO when the command reaches the core. Its access starts at the next
edge when the sequencer is in IDLE, and otherwise at the edge after the sequencer
returns to IDLE, so a command taken while a stripe runs or drains waits until the
stripe has drained. Every access takes 15 core cycles, set by a read of slice 7. A
write to slice k opens root gate k only. A read opens the root gates of slices 0 to
k, because every station between slice k and the spine foot must be clocked to pass
the data down. The strobe leaves the loader 2 cycles after the access starts and
goes out through the station, and read data reach the loader 6 + k cycles after the
strobe, to be copied into FM_RDATA_HI and FM_RDATA_LO. A START taken while a command
is pending or running waits until the access has completed. The edges at which
STATUS.fm_busy and FM_RDATA change are given in Organpipe-DCE interface, section
Update timing. The hardware computes no parity, so software writes P.

Register port and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port holds CTRL, SLOTS and the FM registers in the AXI domain and reads
status and counters from the core domain. A START takes SLOTS and CTRL.repair_enable
when it reaches the core. A command keeps the SLOTS, CTRL.repair_enable, FM_ADDR and
FM_WDATA values of its write, even when an AXI reset clears the registers before the
command reaches the core. The counters are cleared when a stripe enters OPEN and add
the ``stat_`` values of all eight slices in RUN and DRAIN only. A slot's status
passes the inward station register and the counters' input register. Its counts then
pass the pair, quad and slot sums to the accumulators, and its entry errors pass a
pair stage and a first-error stage to the error flag and ERROR_ROW. The accumulators
are split into three parts that take the carry one cycle later each, so a read
always returns a total of whole slots, and UNREPAIRED follows DEAD and REPAIRED
through a three-part subtraction. The register port sees status and counters in the
order in which the core domain changes them, because status, counters and FM_RDATA
reach it through the same hold registers (see Clocks). ERROR_COUNT counts slice
slots with ``stat_error``, so one slot can add up to 8. The register map, every
access rule, the read timing and the edge at which each register changes are given
in Organpipe-DCE interface.

Clocks
------

.. table:: Clocks

   ===============  =========================  ========  =========  ========================
   clock            source                     period    mode       use
   ===============  =========================  ========  =========  ========================
   ``core_clk``     port ``clk``               889 ps    ``func``   every register and SRAM
                                                                    except the register port
   ``axi_clk``      ``core_clk`` divided by 2  1,778 ps  ``func``   register port
   ``axi_clk_fwd``  port ``s_axi_aclk``        1,778 ps  ``func``   forwarded ``axi_clk``,
                                                                    reference of the AXI
                                                                    port delays
   ``scan_clk``     port ``clk``               10 ns     ``shift``  every register during
                                                                    scan shift
   ===============  =========================  ========  =========  ========================

The core clock enters at the south end of the spine. ``axi_clk`` is made in the
top by a toggle flop in ``dce_clock_divider`` and is forwarded on ``s_axi_aclk``,
so the AXI master runs on the same phase. The AXI input and output delays (710 ps)
count from that pin, which leaves 1,778 - 710 - 25 = 1,043 ps for each path
inside the die. The stripe inputs (445 ps) and beam outputs (400 ps) count from
the mean clock arrival at their port registers.

There are no asynchronous domains. Crossings between ``core_clk`` and ``axi_clk``
are timed synchronous paths without synchronizers, and commands from the AXI
domain are toggles that the core domain edge-detects. Every signal from the core
domain to the AXI domain is taken from a hold register in the core domain
(``dce_status_hold``) that loads at the core edges at which ``axi_clk`` falls and
never at one where it rises. A value that a core register takes at core edge e is
therefore sampled by the register port at the first ``axi_clk`` rise at least two
core edges after e, that is at e + 2 when ``axi_clk`` rises at e and at e + 3 when
it falls at e. The register port, ``irq`` included, sees the same value in
zero-delay simulation, in timing analysis and in silicon. The load enable is a
phase register of its own beside the divider, set by the divider's clear, because
the divider's register drives ``axi_clk`` and takes no data loads. A low phase
that the clear stretches has no load.

The divider runs from power-up and through every reset. It is forced to 0 for
exactly one core cycle when the core reset ends, in the cycle in which the
synchronizer output deasserts. This fixes the phase of ``axi_clk`` to the core
domain. The clear can stretch one low phase of ``axi_clk`` to two core cycles and
never shortens a phase. An AXI reset changes nothing in the divider. In shift mode
the divider is bypassed and ``axi_clk`` is ``clk``. ``irq`` is a register on
``axi_clk`` and is timed with the AXI output delay.

Resets
------

``rst_n`` resets the core domain. It is asynchronous and passes through the
two-flop synchronizer ``dce_reset_sync`` in the top. ``s_axi_aresetn`` resets the
AXI domain and is synchronous to ``s_axi_aclk``, timed as an AXI input. Both are
active low. The ASAP7 scan flops have no reset pin, so every reset inside is
synchronous and needs clock edges. Only control state has a reset (valid bits,
state machines, counters, pointers and handshake flags), and wide datapath
registers are cleared by flushing zero slots through them. No port accepts a
transfer while the logic behind it is in reset.

.. table:: Effect of each reset

   ================  =======================================================================
   reset             effect
   ================  =======================================================================
   core reset alone  resets the sequencer, loader, counters, flags and, through the staged
                     reset in the stations, the slices. ``stripe_ready`` is 0. A running
                     stripe and a pending command are abandoned. The root gates are forced
                     open. The AXI domain keeps running and answering, COMMAND writes get
                     SLVERR and STATUS.core_reset reads 1. The divider runs on and is
                     cleared for one cycle at the end. The command toggle of the register
                     port is reset with the core domain. The fault map is kept.
   AXI reset alone   holds ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
                     ``s_axi_bvalid`` and ``s_axi_rvalid`` low and returns CTRL, SLOTS,
                     FM_ADDR and the FM_WDATA registers to their reset values. The core
                     domain keeps running, FM_RDATA included,
                     and a running stripe or a command already taken is completed. The
                     command toggle has no AXI reset, so no command is created or lost.
   both together     both domains are reset. The divider keeps running, so the AXI reset
                     sees ``s_axi_aclk`` edges throughout.
   ================  =======================================================================

Minimum lengths
~~~~~~~~~~~~~~~

The top's own reset logic needs ``rst_n`` low for only 2 core cycles. The longer
minimum comes from the registers without a reset behind the root gates, which
must be flushed with zeros while the gates are forced open.

.. table:: Core reset

   ======  ============================================================================
   cycles  step
   ======  ============================================================================
   2       two-flop synchronizer and the top's control reset, which forces the gates
           open
   1       slice reset staging behind the station
   13      flush of the station and slice pipeline, the read data chain and the counter
           pipeline, which have no reset
   16      total
   ======  ============================================================================

``rst_n`` must therefore be low for at least 16 core cycles. The 6 cycles for
which the gates stay open after the synchronizer releases are margin.

The core reset takes effect from edge R, the first core edge that samples
``rst_n`` low, in the steps below.

.. table:: Core reset assertion

   =====  =========================================================================
   edge   step
   =====  =========================================================================
   R      ``rst_n`` sampled low by the synchronizer
   R + 1  synchronizer output low
   R + 2  control reset asserted (STATUS.core_reset in the core domain), root gate
          enables set, ``stripe_ready`` falls
   R + 3  sequencer, loader, counters and flags reset. STATUS bits 0 to 4,
          FM_RDATA, the counters, ERROR_ROW and SLOT_COUNT are 0, and the slice
          ``rst_n`` pins fall.
   R + 4  slice reset staging register low
   R + 5  slice output registers cleared, so the beam ports read 0
   =====  =========================================================================

After ``rst_n`` rises, the synchronizer releases at a core edge s, one edge after
the first core edge that samples ``rst_n`` high, and the steps below follow.

.. table:: Core reset release

   =====  =========================================================================
   edge   step
   =====  =========================================================================
   s      the divider is cleared for one cycle
   s + 2  first ``s_axi_aclk`` rise after the clear
   s + 4  control logic of the top out of reset
   s + 5  slice ``rst_n`` pins released, core reset 0 in the hold register
   s + 6  STATUS.core_reset is 0 in the register port
   s + 7  root gates closed unless enabled
   s + 8  first edge at which a read returns STATUS.core_reset 0 and a COMMAND
          write can take effect
   =====  =========================================================================

COMMAND writes are accepted from about 10 core cycles after ``rst_n`` rises.

The AXI reset clears the register port at the first ``s_axi_aclk`` edge that
samples ``s_axi_aresetn`` low. A registered copy of the pin keeps the port in
reset for one more edge after the release, so the first access is accepted from
the second edge that samples the pin high. CTRL, SLOTS, FM_ADDR and the FM_WDATA
registers are reset from that copy, one edge after the rest of the port, so a
COMMAND write taken before the reset still finds the values of its write when it
reaches the core. A COMMAND write whose handshake is complete is sent to the core
even when the edge at which it takes effect samples the pin low.

.. table:: AXI reset

   ======  ============================================================================
   cycles  step
   ======  ============================================================================
   1       port cleared at the first edge that samples ``s_axi_aresetn`` low
   1       registered copy of the pin
   2       margin for the master's own reset
   4       total
   ======  ============================================================================

``s_axi_aresetn`` must therefore be low for at least 4 ``s_axi_aclk`` cycles,
although the logic needs 1. When both resets are applied together each must meet
its own minimum.

The divider has no reset and runs from power-up in silicon. The resets that a
four-state simulation needs at power-up are given in Organpipe-DCE interface,
section Resets at the ports.

Test
----

Every register is an ASAP7 ``SDFH`` scan flop, whose output is inverted, and the
design is full scan. Clock gates are ``ICGx4_ASAP7_75t_R`` behind
``dce_clock_gate``, with the test enable on ``test_mode``. In shift mode
``test_mode`` is 1, ``scan_clk`` clocks every register, the divider is bypassed,
the root gates are open and the reset synchronizer outputs are held deasserted so
that shifting does not reset. ``scan_en`` selects the shift path in the flops. In
the RTL ``scan_en`` and ``scan_in`` are unread and ``scan_out`` is tied low. The
flow inserts and stitches the chains.

.. table:: Scan chains

   ==========  ======  =====================================================================
   level       chains  pins
   ==========  ======  =====================================================================
   each slice  6       slice chain m of slice k on ``scan_in[6k+m]`` and ``scan_out[6k+m]``
   top         8       ``scan_in[55:48]`` and ``scan_out[55:48]``
   chip        56      every chain on its own pins on the south edge
   ==========  ======  =====================================================================

A chain holds at most 1,000 flops, and the chains are stitched by location. The
counts are fixed at the first synthesis, before the slice's ports are frozen.

Floorplan
---------

Slice
~~~~~

In its own frame (R0, as placed on the east side) the slice is about 200 um wide
and 100 um tall. The west edge (x = 0, 100 um long) is the spine edge and carries
every port but ``out_``. The east edge is the outer edge and carries ``out_``. West
slices are placed mirrored about the y axis (MY), so the outline is 1:2 with its
short edge on the spine in every placement.

The ten SRAMs take 10 x 16.72 x 42.0 = 7,022 um2. The slice's standard cells are
estimated at about 3,500 um2 after scan, clock tree and repair, from about 24,000
cells and about 3,500 registers (an ``SDFHx1`` cell is 1.35 x 0.27 = 0.365 um2, so
the registers alone are about 1,280 um2). At the 53% utilization target, counted
as cell and SRAM area over the slice area, the outline must be about
(7,022 + 3,500) / 0.53 = 19,850 um2, which 200 x 100 um gives at 52.6%. These
figures are estimates and are recomputed from the first synthesis.

.. table:: Slice floorplan

   =========  ==============================================================================
   item       arrangement
   =========  ==============================================================================
   SRAMs      upright, in five columns of two. Two SRAMs stacked take 84 of the 100 um, and
              five columns take 83.6 of the 200 um, which leaves 116 um for logic columns
              and channels. The fault-map pair is the column nearest the spine edge, and the
              buffer's four columns are in the middle.
   pin edges  every SRAM pin is on one long edge on M4. Each column faces the logic that
              uses it, with a channel at each pin edge.
   logic      input stage and lookup between the spine edge and the fault-map column, select
              and scoreboard beside the buffer, crossbar and merge between the buffer and
              the outer edge
   pins       446 on the spine edge (352 in, 94 out) and 265 on the outer edge, on M4 (pitch
              48 nm, 2,083 tracks over 100 um) and M6 (pitch 64 nm, 1,562 tracks), so the
              spine edge uses about one M4 or M6 track in eight
   layers     signals on M1 to M6. The grid has M1 and M2 rails and M5 and M6 straps, with
              its pins on M6.
   =========  ==============================================================================

Die
~~~

The die is 509.76 x 466 um. Its width is two slices, the spine and two side
strips, about 10 + 202 + 86 + 202 + 10 um. The slices stand on a 0.432 um grid in x
(their pins' tracks), and 509.76 um is 1,180 steps of it, so that each east slice
is the exact mirror image of its west partner about the die's middle. Its height is
the south strip, four slice rows and three channels, 30 + 4 x 100 + 3 x 12 = 466 um.

.. table:: Die floorplan

   =================  ======================================================================
   item               arrangement
   =================  ======================================================================
   south strip        30 um. Top ports, the input stage, register port, sequencer, loader,
                      counters, divider and reset synchronizer. It also turns the stripe bus
                      into the spine.
   side strips        10 um along the west and east edges, holding the ``beam_`` port
                      buffers opposite each slice's outer pins
   spine              90 um between the slice columns, holding the stations beside their
                      slices, the root gates at the slices' clock pins, the repeater banks
                      of the stripe bus and the clock trunk
   channels           plain channels of at most 12 um between the slice rows
   slice orientation  east slices R0, west slices MY
   pin sides          ``stripe_``, ``s_axi_``, ``scan_``, ``test_mode``, ``clk``, ``rst_n``
                      and ``irq`` on the south edge, ``beam_`` on the west (even slices) and
                      east (odd slices) edges
   layers             top signals on M1 to M7, power on M8 and M9 above the slice grid
   =================  ======================================================================

The south edge carries 2,275 pins over 510 um on M5 and M7. The 2,058 ``stripe_``
pins are placed across about 250 um centred on the spine, with the slices' scan
pins beside them. About 660 stripe wires and 48 scan wires on each side then turn
horizontally into the spine's foot. The 30 um strip offers 625 M4 and 468 M6
tracks, about 820 after the global router's layer adjustment of 0.25, so the turn
uses about 86% of them. Spread over the whole edge, the stripe wires alone would
need about 850. Each side edge carries 1,060 ``beam_`` pins, 265 opposite each
slice.

Spine width
~~~~~~~~~~~

South of pair 0 the spine carries every wire between the south strip and the
stations.

.. table:: Spine wires south of pair 0

   =====  ===============================================================
   wires  group
   =====  ===============================================================
   2,048  pixels, 256 per slice
   10     valid, start and row, shared by the stations
   16     fault-map strobes, two per slice
   73     fault-map word select, address and write data
   65     fault-map read data and strobe, registered chain along the stations
   184    status, 23 per slice
   10     root gate enables, staged reset and repair enable
   98     scan chains of the slices, ``scan_en`` and ``test_mode``
   2,504  total
   =====  ===============================================================

The technology LEF gives a vertical pitch of 48 nm on M5 and 64 nm on M7, that is
20.8 and 15.6 tracks per um, or 36.5 together. The top grid is assumed to take
one VDD and one VSS strap of 0.12 um on a 5.4 um pitch on each layer, as the slice
grid does on M5. With their spacing that blocks 0.36 um in 5.4 um, about 7% of the tracks. The
global router's layer adjustment of 0.25 (the platform's setting) then leaves
36.5 x 0.93 x 0.75 = 25.5 usable tracks per um. All 2,504 wires would need about
98 um.

A 90 um spine gives about 2,300 usable tracks. The 512 pixel bits of pair 3 ride
M7 over the inner halves of the slices below it instead, 256 on each side, and
drop into the spine through the channel below pair 3. That leaves about 1,990
wires in the spine, 87% of its tracks. Over a slice's inner half, 100 um of M7
gives about 1,100 usable tracks for 256 wires. In the 12 um channel the turn onto
M4 and M6 has 437 tracks, about 328 after the adjustment, for 256 wires (78%).
Repeaters are placed only in the spine and the channels.

Power
~~~~~

Static IR drop is shared as 1.0% for the slice and 1.5% for the top, because the
drops of the two levels add, with 2.0 mW for each active SRAM. Cells are RVT, LVT
and SLVT, with SLVT at most 25% of cells on each level and as placed. Each slice's
root gate stops it while the sequencer and loader are idle, to keep idle cell
power within 15% of full load.

Clock tree
----------

A trunk runs up the spine from the ``clk`` pin and splits in a balanced tree to
the eight root gates, one at each slice's clock pin, and to the top's own
registers. The top's registers are balanced to the routed slice's measured
insertion delay. The slice's timing views are written one corner to a session,
from an SDC without a driving cell on the clock, and flat timing checks the
balance in all eight placed contexts.

The sinks of the core clock are the clock pins of every register and SRAM that
``clk`` reaches in ``func``, directly or through the divider. The divider's
register makes ``axi_clk``, so its clock pin is a point on the core clock's path
to the AXI registers, like a clock gate's, and is not a sink. It is clocked from
a tree net chosen so that the AXI registers' mean arrival at SS lies halfway
between the mean and the latest arrival of the core registers. The AXI path is
mostly cells and shrinks more at FF than the core trunk's wires do, so AXI
registers set to the core mean at SS come before every core register at FF.
After detailed routing the top's ECO stage therefore measures, at SS and at FF
apart, how far each LVT cell on the clock path that all AXI registers share
would move them as RVT, and swaps those cells, in order from the divider, while
each swap lowers the larger of the two corners' spans. An RVT cell is later by
about 2.8 times as much at SS as at FF, so the swaps stop where the AXI
registers would pass the latest core register at SS. The
AXI registers are sinks, because they capture core data, and
their arrival includes the path through the divider. Skew is the spread of the
arrivals over all sinks, taken for the late and for the early arrivals at SS and
at FF, timed flat on the sign-off parasitics. Insertion delay is the latest
arrival from the ``clk`` pin.

.. table:: Clock budget

   ======================================  =======================================  ======
   segment                                 budget                                   limit
   ======================================  =======================================  ======
   ``clk`` pin to each root gate           at most 250 ps, equal within 20 ps
   root gate (ICG at SS)                   about 50 ps
   slice clock pin to registers and SRAMs  at most 220 ps, skew at most 40 ps
   ``clk`` pin to the divider's register   a point on the path, not a sink
   AXI registers, through the divider      between the core registers' mean and
                                           latest arrival at SS
   insertion delay, pin to any sink        at most 520 ps                           595 ps
   skew through the hierarchy              at most 80 ps                            100 ps
   ======================================  =======================================  ======

The insertion budget is 250 + 50 + 220 = 520 ps, which leaves 75 ps to the
limit. The skew budget is 20 ps between root gates, 40 ps inside a slice and 20 ps
for balancing the top's registers to the slice, the AXI registers among them, 80 ps
in all, which leaves 20 ps. Insertion delay does not reduce the port budgets,
because they count from the registers' own clock (see the section on slice port
budgets).

Pipeline stage budgets
----------------------

Each stage has 864 ps, the 889 ps period less 25 ps of setup uncertainty. The
delays below are hand estimates at SS from the Liberty tables and the platform's
RC values. No run has confirmed them.

.. table:: Stage budgets

   ============================  ========  ======  ==================================================
   stage                         estimate  margin  path
   ============================  ========  ======  ==================================================
   lookup (u+2 to u+3)           540 ps    324 ps  SRAM data 218 ps (240 ps with the 10% derate of a
                                                   typical-only view) and a parity tree of about
                                                   300 ps
   nearest column (u+3 to u+4)   400 ps    464 ps  search over 2W + 1 columns at W = 13
   scoreboard loop (u+5 to u+6)  520 ps    344 ps  carried pixels, claims, grants and carry update
   crossbar (u+6 to u+7)         610 ps    254 ps  reorder crossbar and merge
   stripe bus                    540 ps    324 ps  input stage to the far pair's station, about
                                                   380 um with strong buffers every 150 um
   ============================  ========  ======  ==================================================

In one stage, lookup and search would take about 814 ps with LVT cells and about
990 ps with RVT, and at W = 24 the LVT margin would fall to about 25 ps, so the
search has a stage of its own. The scoreboard and crossbar fit only because the
order among new sources is formed a stage earlier.

Slice port budgets
------------------

Port budgets count from the mean clock arrival at the slice's port registers, as
the sign-off tool measures them. The constraints set them with ``at_mean_arrival``
after the clock tree is built. The slice's registers on port paths must then lie
close to that mean, and a budget is met relative to the registers' own clock,
whatever the insertion delay of the context. The values and their derivation are
given in Slice budgets and floorplan, section Port budgets. They
are the initial budget, to be rebudgeted once from the first flat timing with
extracted parasitics and then frozen.

