Organpipe-DCE interface
=======================

``dce_top`` takes one 2,048-bit stripe slot per core cycle on its south edge and
returns it on its west and east edges nine cycles later. It is controlled through
a 32-bit AXI4-Lite slave on the forwarded clock ``s_axi_aclk``. The hardened
``dce_slice`` is placed eight times inside it. Function, latency and clocking are
given in the Organpipe-DCE specification. This document gives what is seen at the
ports and registers.

Top ports
---------

All ports of ``dce_top`` are listed below. ``clk`` is ``core_clk`` in mode
``func`` and ``scan_clk`` in mode ``shift``.

.. table:: dce_top ports

   =================  ===  =====  ===============  ==========  =============================
   port               dir  width  clock            edge        meaning
   =================  ===  =====  ===============  ==========  =============================
   ``clk``            in   1                       south       core clock, enters at the
                                                               foot of the spine
   ``rst_n``          in   1      asynchronous     south       core reset, active low
   ``stripe_valid``   in   1      ``clk``          south       the slot on ``stripe_row``
                                                               and ``stripe_pixels`` is
                                                               offered
   ``stripe_ready``   out  1      ``clk``          south       a slot is accepted in a cycle
                                                               with both valid and ready
                                                               high
   ``stripe_row``     in   8      ``clk``          south       beamlet row index of the slot
   ``stripe_pixels``  in   2048   ``clk``          south       512 four-bit dose codes,
                                                               slice k on bits 256k+255:256k
   ``beam_valid``     out  8      ``clk``          west, east  bit k is slice k's output
                                                               slot valid
   ``beam_row``       out  64     ``clk``          west, east  slice k on bits 8k+7:8k, 0
                                                               when its valid is low
   ``beam_pixels``    out  2048   ``clk``          west, east  slice k on bits
                                                               256k+255:256k, 0 when its
                                                               valid is low
   ``s_axi_aclk``     out  1                       south       forwarded ``axi_clk``,
                                                               ``core_clk`` divided by 2
   ``s_axi_aresetn``  in   1      ``s_axi_aclk``   south       AXI reset, active low
   ``s_axi_awvalid``  in   1      ``s_axi_aclk``   south       write address valid
   ``s_axi_awready``  out  1      ``s_axi_aclk``   south       write address ready
   ``s_axi_awaddr``   in   8      ``s_axi_aclk``   south       write byte address
   ``s_axi_wvalid``   in   1      ``s_axi_aclk``   south       write data valid
   ``s_axi_wready``   out  1      ``s_axi_aclk``   south       write data ready
   ``s_axi_wdata``    in   32     ``s_axi_aclk``   south       write data
   ``s_axi_wstrb``    in   4      ``s_axi_aclk``   south       write byte strobes, 4'hF only
   ``s_axi_bvalid``   out  1      ``s_axi_aclk``   south       write response valid
   ``s_axi_bready``   in   1      ``s_axi_aclk``   south       write response ready
   ``s_axi_bresp``    out  2      ``s_axi_aclk``   south       OKAY (00) or SLVERR (10)
   ``s_axi_arvalid``  in   1      ``s_axi_aclk``   south       read address valid
   ``s_axi_arready``  out  1      ``s_axi_aclk``   south       read address ready
   ``s_axi_araddr``   in   8      ``s_axi_aclk``   south       read byte address
   ``s_axi_rvalid``   out  1      ``s_axi_aclk``   south       read data valid
   ``s_axi_rready``   in   1      ``s_axi_aclk``   south       read data ready
   ``s_axi_rdata``    out  32     ``s_axi_aclk``   south       read data
   ``s_axi_rresp``    out  2      ``s_axi_aclk``   south       OKAY (00) or SLVERR (10)
   ``irq``            out  1      ``s_axi_aclk``   south       level interrupt, (done and
                                                               irq_done_enable) or (error
                                                               and irq_error_enable)
   ``test_mode``      in   1      static           south       1 in shift mode, 0 in
                                                               functional mode
   ``scan_en``        in   1      ``clk`` (shift)  south       scan shift enable
   ``scan_in``        in   56     ``clk`` (shift)  south       chain 6k+m is slice k's chain
                                                               m, chains 48 to 55 are the
                                                               top's own
   ``scan_out``       out  56     ``clk`` (shift)  south       same numbering as ``scan_in``
   =================  ===  =====  ===============  ==========  =============================

Timing at the ports is counted in core edges, the rises of ``clk``, and
``s_axi_aclk`` rises at every second one. A transfer takes place at the edge at
which its valid and ready are both high. A register that changes at edge e holds
the new value from e on, and edge e + 1 is the first to sample it.

Stripe and beam ports
~~~~~~~~~~~~~~~~~~~~~

``stripe_ready`` is 1 only while the sequencer is in RUN. ``stripe_row`` and
``stripe_pixels`` are ignored at an edge at which no slot is accepted, and that
cycle becomes an invalid slot. A slot accepted at edge a is driven on the beam
ports from edge a + 8, so a receiver samples it at a + 9, and a repaired pixel T
edges later, or T + 1 edges later when it was carried. The eight bits of
``beam_valid`` are equal in every cycle, since every slice sees the same slots.

The sequencer leaves IDLE at edge o. That is H + 5 for a START whose write
handshake is at H (see AXI4-Lite transfers), or g + 16 when the START reached the
core while a fault-map command whose access starts at g was pending or running
(see Update timing). ``stripe_ready`` rises at o + 2, so for a START that did not
wait it rises at H + 7, one edge before ``s_axi_bvalid`` of the START write rises
at H + 8. It falls at edge L, the edge that accepts the stripe's last slot (the
SLOTS-th).

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave takes one write at a time, with address and data together, and one
read at a time.

.. table:: AXI handshakes

   ========  ===============================================================================
   transfer  behaviour
   ========  ===============================================================================
   write     ``s_axi_awready`` and ``s_axi_wready`` are asserted together for one cycle, in
             the second cycle after ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high,
             when no write response is outstanding and no earlier command is still on its
             way to the core. The handshake is at core edge H. The write takes effect at
             the next ``s_axi_aclk`` rise, H + 2, where ``s_axi_bvalid`` rises. A COMMAND
             write with all four strobes and a command bit set reaches the core at H + 4,
             and its ``s_axi_bvalid`` rises at H + 8 unless a core reset cuts it; any other
             COMMAND write is answered at H + 2. ``s_axi_bvalid`` holds with ``s_axi_bresp``
             until ``s_axi_bready``.
   read      ``s_axi_arready`` is asserted for one cycle, in the second cycle after
             ``s_axi_arvalid`` is high, when no read response is outstanding and no write
             lies between its ready cycle and its response. The value is taken at the
             edge after the handshake, at which ``s_axi_rvalid`` rises. ``s_axi_rvalid``
             holds with ``s_axi_rdata`` and ``s_axi_rresp`` until ``s_axi_rready``.
   ========  ===============================================================================

A write with ``s_axi_wstrb`` other than 4'hF gets SLVERR and has no effect. An
address outside the map, or with bits 1:0 not 0, gets SLVERR. Such a read returns
0 and such a write has no effect. A write to a read-only register gets SLVERR and
has no effect. A read of COMMAND returns 0 with OKAY.

Registers
---------

Byte addresses are on ``s_axi_awaddr`` and ``s_axi_araddr``. Bits not listed read
as 0 and are ignored on a write.

.. table:: Register map

   =======  ================  ======  ==========  ==========================================
   address  name              access  reset       content
   =======  ================  ======  ==========  ==========================================
   0x00     CTRL              RW      0x00000001  repair and interrupt enables
   0x04     COMMAND           W                   start, fault-map commands, flag clear
   0x08     STATUS            R       0x00000000  busy, flags and core reset state
   0x0C     SLOTS             RW      0x00000000  [23:0] stripe length in valid slots
   0x10     FM_ADDR           RW      0x00000000  [7:0] row, [8] word (0 mask, 1 field),
                                                  [11:9] slice
   0x14     FM_WDATA_LO       RW      0x00000000  fault-map write data bits 31:0
   0x18     FM_WDATA_HI       RW      0x00000000  fault-map write data bits 63:32
   0x1C     FM_RDATA_LO       R       0x00000000  bits 31:0 of the last fault-map read
   0x20     FM_RDATA_HI       R       0x00000000  bits 63:32 of the last fault-map read
   0x24     DEAD_COUNT        R       0x00000000  dead pixels of the current or last stripe
   0x28     REPAIRED_COUNT    R       0x00000000  granted pixels of the current or last
                                                  stripe
   0x2C     UNREPAIRED_COUNT  R       0x00000000  DEAD_COUNT - REPAIRED_COUNT modulo 2^32
   0x30     ERROR_COUNT       R       0x00000000  slice slots with an entry error
   0x34     ERROR_ROW         R       0x00000000  [7:0] row, [10:8] slice, [31] valid, of
                                                  the first entry error
   0x38     SLOT_COUNT        R       0x00000000  valid slots accepted in the current or
                                                  last stripe
   0x3C     ID                R       0x0DCE0001  constant
   =======  ================  ======  ==========  ==========================================

CTRL, SLOTS, FM_ADDR, FM_WDATA_LO and FM_WDATA_HI are reset by the AXI reset.
STATUS, FM_RDATA_LO, FM_RDATA_HI, the counters, ERROR_ROW and SLOT_COUNT are reset
by the core reset. The counters, ERROR_ROW and SLOT_COUNT are also cleared when a
stripe leaves IDLE. The counters wrap at 2^32 and count only while a stripe runs or
drains. ERROR_COUNT adds one for every slice that reports an entry error in an
output slot. ERROR_ROW holds the first entry error since the stripe left IDLE, and
the lowest slice when several report one in the same cycle.

.. table:: CTRL, STATUS and COMMAND fields

   ========  ===  ================  ========================================================
   register  bit  field             meaning
   ========  ===  ================  ========================================================
   CTRL      0    repair_enable     1 repairs, 0 bypasses. Taken when a START reaches the
                                    core and held to the end of its drain, so a later write
                                    acts on the next START.
   CTRL      1    irq_done_enable   ``irq`` follows STATUS.done
   CTRL      2    irq_error_enable  ``irq`` follows STATUS.error
   STATUS    0    busy              1 from a taken START until its stripe has drained,
                                    including the wait for a fault-map command
   STATUS    1    fm_busy           1 from a taken fault-map command until its access has
                                    completed, including the wait for a running stripe
   STATUS    2    done              sticky, set when a stripe has drained
   STATUS    3    error             sticky, set by a slot with an entry error
   STATUS    4    command_error     sticky, set by a refused COMMAND write
   STATUS    5    core_reset        1 while the core domain is in reset
   COMMAND   0    start             start a stripe of SLOTS valid slots
   COMMAND   1    fm_write          write FM_WDATA_HI:FM_WDATA_LO to the word, row and slice
                                    in FM_ADDR
   COMMAND   2    fm_read           read the word, row and slice in FM_ADDR into
                                    FM_RDATA_HI:FM_RDATA_LO
   COMMAND   3    clear_flags       clear STATUS.done, error and command_error
   ========  ===  ================  ========================================================

``irq`` is a register on ``s_axi_aclk``, updated one edge after the STATUS and
CTRL values that it is formed from. The flags are set and cleared in the core
domain, and a flag that is set and cleared in the same core cycle is set. COMMAND
bits 31:4 are ignored, and a COMMAND write with no bit set has no effect and gets
OKAY. STATUS.busy, fm_busy and command_error, and the effect of a taken command,
are visible to any read accepted after the command's write response has been
accepted.

Commands and their refusal
~~~~~~~~~~~~~~~~~~~~~~~~~~

A refused COMMAND write gets SLVERR, has no effect and sets STATUS.command_error.

.. table:: Refused commands

   =================  ======================================================================
   COMMAND write      refused when
   =================  ======================================================================
   any                more than one bit is set
   start              STATUS.busy is 1 (a stripe runs or drains, or a start waits), or SLOTS
                      is 0
   fm_write, fm_read  STATUS.fm_busy is 1 (a command waits or runs)
   clear_flags        only in the case under any
   =================  ======================================================================

busy and fm_busy are taken from STATUS as a read handshaken at H returns it (core
values after H - 2).

A COMMAND write with a partial ``s_axi_wstrb`` gets SLVERR and has no effect, but
does not set command_error. So does a COMMAND write that a core reset cuts. A
core reset cuts the write whose handshake is at H when the core domain is in
reset (the source of STATUS.core_reset is 1) after any core edge from H - 2 to
H + 4, that is when ``rst_n`` is first sampled low at edge R no later than H + 2
and the synchronizer releases at edge s after H - 6 (R and s as in the
specification, section Resets). ``s_axi_bvalid`` of a cut write rises at H + 2
when the core domain was in reset after H - 2, and otherwise at H + 4, H + 6,
H + 8 or H + 12, because the reset also clears the command toggle. When R is
H + 3 or later, the core has taken the command at H + 4, the write gets OKAY at
H + 8, and the reset then cancels the command like any other that waits or runs.

Update timing
~~~~~~~~~~~~~

The core domain's values reach the register port through hold registers that
load at the core edges at which ``s_axi_aclk`` falls, and the register port
samples them by the hold rule of the specification, section Clocks. A read whose
value is taken at core edge r (the ``s_axi_aclk`` rise at which ``s_axi_rvalid``
rises) returns the values after core edge r - 2 for FM_RDATA_LO, FM_RDATA_HI, the
counters, ERROR_ROW and SLOT_COUNT, and after core edge r - 4 for STATUS, which
the register port samples one ``s_axi_aclk`` cycle earlier. A flag that changes
at core edge e changes ``irq`` at e + 4 when ``s_axi_aclk`` rises at e and at
e + 5 when it falls at e. Simulation and silicon give the same values.

The table gives the core edge at which each value changes in the core domain,
counted from these events:

- H, the handshake of a COMMAND write, whose command reaches the core at H + 4
- a, the edge that accepts a slot, and L, the edge that accepts the stripe's
  last slot
- o, the edge at which the sequencer leaves IDLE (see Stripe and beam ports)
- g, the start of a fault-map access, H + 5, or L + 20 when the command reached
  the core while a stripe was running or draining

.. table:: Update edges

   =======================================  =========  ==================================================
   value                                    edge       cause
   =======================================  =========  ==================================================
   STATUS.busy set                          H + 4      START taken
   STATUS.fm_busy set                       H + 4      fault-map command taken
   STATUS.command_error set                 H + 4      COMMAND write refused
   STATUS.done, error, command_error clear  H + 4      clear_flags, except a flag set at the same edge
   counters, ERROR_ROW, SLOT_COUNT clear    o          stripe leaves IDLE, UNREPAIRED_COUNT at o + 3
   SLOT_COUNT                               a + 2      counts the slot accepted at a
   STATUS.error set, ERROR_ROW              a + 13     the slot accepted at a has an entry error in a
                                                       slice
   DEAD_COUNT, REPAIRED_COUNT, ERROR_COUNT  a + 16     add the slice counts of the slot accepted at a
   UNREPAIRED_COUNT                         a + 19     includes the slot accepted at a
   STATUS.busy clear, STATUS.done set       L + 19     stripe drained
   FM_RDATA_LO, FM_RDATA_HI                 g + 8 + k  read of slice k
   STATUS.fm_busy clear                     g + 15     access complete
   =======================================  =========  ==================================================

Every counter therefore holds the stripe's final value from L + 19, the edge at
which STATUS.done is set, so a counter read accepted after a STATUS read that
returned done returns the final value. A counter read during a stripe returns a
total of whole slots. The edges at which a core reset sets STATUS.core_reset and
clears the other values are given in the specification, section Resets.

Meeting requests
----------------

.. list-table:: Outcome where requests meet on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - fault-map write or read taken while a stripe runs or drains
     - waits until the stripe has drained, then runs. The running stripe uses
       the old map, and fm_busy stays 1 until the access completes.
   * - START taken while a fault-map command waits or runs
     - waits until the command completes, then the stripe starts
   * - START and a fault-map command written one after the other while idle
     - carried out in the order of their writes
   * - read and write of one register accepted in the same cycle
     - the read returns the value before the write
   * - read arriving after a write's handshake
     - held until the write's response, then returns the written value (for a
       command, see the visibility rule above)
   * - write to SLOTS while STATUS.busy is 1
     - accepted. The running or waiting stripe keeps the length that its START
       took, and the new value acts on the next START.
   * - write to FM_ADDR, FM_WDATA_LO or FM_WDATA_HI while STATUS.fm_busy is 1
     - accepted. The waiting or running command keeps the address and data that
       it took, and the new values act on the next command.
   * - write to CTRL during a stripe
     - accepted. The interrupt enables act on ``irq`` one edge after the write
       takes effect, and repair_enable acts from the next START.
   * - clear_flags in the core cycle in which a flag is set
     - the flag is set
   * - several slices report an entry error in the first error slot
     - ERROR_ROW names the lowest slice, and ERROR_COUNT adds one per slice
   * - read of FM_RDATA while a fault-map read runs
     - returns the previous read's data until the new read completes, then the
       new data in both halves
   * - counter read during a stripe
     - a total of whole slots, lagging as given under Update timing

Resets at the ports
-------------------

.. list-table:: Port behaviour around resets
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - access while ``s_axi_aresetn`` is low
     - no ready is asserted and no response is given. The port is cleared at
       the first ``s_axi_aclk`` edge that samples the pin low. The core domain
       keeps running, and a stripe or command already taken completes.
   * - access in the first ``s_axi_aclk`` cycle after ``s_axi_aresetn`` rises
     - accepted by the handshake rules, with ready from the second edge that
       samples the pin high, and completed normally with the registers at their
       reset values
   * - response outstanding when the AXI reset asserts
     - dropped, ``s_axi_bvalid`` and ``s_axi_rvalid`` fall. A write whose
       handshake was complete has taken effect.
   * - fault-map read that completes while ``s_axi_aresetn`` is low
     - its data is kept in FM_RDATA_LO and FM_RDATA_HI, which only the core
       reset clears
   * - ``irq`` during and after an AXI reset
     - low from the first ``s_axi_aclk`` edge that samples ``s_axi_aresetn``
       low. The reset returns the enables to 0.
   * - read while the core domain is in reset
     - OKAY. STATUS reads 0x00000020 from the core values after R + 3 on
       (after R + 2 it shows core_reset with the flags before the reset), and
       FM_RDATA, the counters, ERROR_ROW and SLOT_COUNT read 0.
   * - COMMAND write while the core domain is in reset
     - SLVERR, no effect, command_error not set
   * - COMMAND write after ``rst_n`` rises
     - SLVERR with no effect until STATUS.core_reset reads 0, about 10 core
       cycles after ``rst_n`` rises, then normal. It is never accepted with
       OKAY and then lost.
   * - stripe in progress when the core reset asserts
     - abandoned. ``stripe_ready`` falls and the beam ports read 0 at the
       edges given in the specification, section Resets, and STATUS.done is
       not set.
   * - command waiting or running when the core reset asserts
     - cancelled, busy and fm_busy read 0. A fault-map write cut by the reset
       leaves the old or the new word.
   * - fault-map contents
     - kept through both resets
   * - ``s_axi_aclk`` during either reset
     - keeps running. At the end of a core reset one low phase can last two core
       cycles instead of one.
   * - ``s_axi_aclk`` in a four-state simulation before the first core reset ends
     - unknown, because the divider has no reset. ``s_axi_aresetn`` must still be
       low at the first ``s_axi_aclk`` rise after the first core reset ends. A
       four-state simulation of the netlist needs a second core reset after the
       first one ends.

The command toggle is reset by the core reset and never by the AXI reset, so
neither reset alone creates a command. Reset lengths are the specification's
minimums, 16 core cycles for ``rst_n`` and 4 ``s_axi_aclk`` cycles for
``s_axi_aresetn``.

Slice ports
-----------

The slice's ``clk`` comes from its root clock gate in the spine. Every port but
``out_`` is on the spine edge. In the slice's own frame that is the west edge, and
``out_`` is on the east edge.

.. table:: dce_slice ports

   =====================  ===  =====  ===============  =====  ==============================
   port                   dir  width  clock            edge   meaning
   =====================  ===  =====  ===============  =====  ==============================
   ``clk``                in   1                       spine  slice clock from the root gate
   ``rst_n``              in   1      ``clk``          spine  synchronous reset, active low,
                                                              staged by the station
   ``test_mode``          in   1      static           spine  shift-mode test enable
   ``scan_en``            in   1      ``clk`` (shift)  spine  scan shift enable
   ``scan_in``            in   6      ``clk`` (shift)  spine  scan chain inputs
   ``scan_out``           out  6      ``clk`` (shift)  spine  scan chain outputs, tied to 0
                                                              in the RTL
   ``in_valid``           in   1      ``clk``          spine  the slot carries pixels
   ``in_start``           in   1      ``clk``          spine  first slot of a stripe, valid
                                                              or not
   ``in_row``             in   8      ``clk``          spine  beamlet row index R of the
                                                              slot
   ``in_pixels``          in   256    ``clk``          spine  64 dose codes, column c on
                                                              bits 4c+3:4c, ignored when
                                                              ``in_valid`` is 0
   ``fm_write``           in   1      ``clk``          spine  one-cycle fault-map write
                                                              strobe
   ``fm_read``            in   1      ``clk``          spine  one-cycle fault-map read
                                                              strobe
   ``fm_word``            in   1      ``clk``          spine  0 mask SRAM, 1 field SRAM
   ``fm_addr``            in   8      ``clk``          spine  fault-map row
   ``fm_wdata``           in   64     ``clk``          spine  write data
   ``fm_rdata``           out  64     ``clk``          spine  read data with ``fm_rvalid``,
                                                              0 in every other cycle
   ``fm_rvalid``          out  1      ``clk``          spine  one-cycle strobe, 3 cycles
                                                              after ``fm_read`` at the port
   ``ctl_repair_enable``  in   1      ``clk``          spine  0 bypasses, static during a
                                                              stripe
   ``stat_dead``          out  7      ``clk``          spine  dead pixels of the output
                                                              slot, 0 to 64
   ``stat_repaired``      out  7      ``clk``          spine  pixels granted into the output
                                                              slot, 0 to 64
   ``stat_error``         out  1      ``clk``          spine  the output slot's fault-map
                                                              entry had an entry error
   ``stat_row``           out  8      ``clk``          spine  row of the output slot, equal
                                                              to ``out_row``
   ``out_valid``          out  1      ``clk``          outer  the output slot is valid
   ``out_row``            out  8      ``clk``          outer  row of the output slot, 0 when
                                                              ``out_valid`` is 0
   ``out_pixels``         out  256    ``clk``          outer  output pixels, 0 when
                                                              ``out_valid`` is 0
   =====================  ===  =====  ===============  =====  ==============================

A slot at the input ports in cycle u appears on ``out_`` in cycle u + 7. The
``stat_`` outputs belong to the same slot as ``out_`` in the same cycle and are 0
when ``out_valid`` is 0. The slice reset clears ``out_`` and ``stat_`` from its
first edge on. A fault-map strobe is never given in a cycle in which a
valid slot is at the input ports, and ``fm_write`` and ``fm_read`` are never high
together. The top keeps to both rules, because the loader works only while the
sequencer is idle.
