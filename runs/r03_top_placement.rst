Top placement with the placed slice's views
===========================================

``make slice-views top-place top-check top-report``. The slice is a macro with a
LEF abstract and Liberty views written from the placed slice of r02, one corner
to a session, from the slice SDC without a driving cell on the clock. The views
hold no clock tree, so the slice's clock latency is 0 in them; the top's hold
and balance figures are therefore estimates until the routed slice's views
replace them.

Five trial placements came before this one. They showed two causes of negative
slack, both fixed before this run:

.. table:: Trial placements (previous RTL, same floorplan)

   =============================================  ========  =========
   change                                         WNS ps    TNS ps
   =============================================  ========  =========
   stations pulled beside their slices            -19.5     -70
   small nets follow each station                 -9.5      -9.5
   control units pulled by name                   -430      -69,743
   input stage alone in the south strip           -28.8     -95.7
   plus test_mode buffering                       -57.2     -133.4
   =============================================  ========  =========

The last trial failed in the first-error select of the counters, whose eight-way
priority chain had spread up the spine behind the station outputs. The select is
now split by pair with a register between the pair and the final choice. This
run then reached +1.7 ps with TNS 0. The worst paths now run from the
``stripe_valid`` pin (445 ps input budget) into the sequencer's drain timer, so
that input is the next one to register before the timer logic. The stripe bus to
pair 3 has more than 200 ps of slack in the trials.

.. table:: Placed top

   ======================  ==============================================
   item                    result
   ======================  ==============================================
   setup WNS / TNS at SS   +1.7 ps / 0
   hold WNS at SS          +18.8 ps (ideal clocks)
   synthesized cells       16,817 (planned 16,000)
   placed cells            25,652, with port buffers and repeaters
   floorplan check         11,084 items passed
   ======================  ==============================================

Not run: clock tree, routing, and flat timing with the slices' own netlists.
