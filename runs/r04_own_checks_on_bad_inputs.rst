Own checks on bad inputs
========================

Each check that the project writes was run once on an input that it must
reject, and failed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scripts/check_flow.tcl
     - the placed slice from before the supply hook, with a copy of the slice SDC
       that names ``no_such_port``
     - ``FAIL supply_pins 4902 supply pins without a net`` and ``FAIL
       sdc_matches``, ``2 failed``, exit 1
   * - scripts/check_slice_floorplan.tcl
     - a copy of the slice settings with ``MAX_ROUTING_LAYER = M7``; a missing
       database
     - ``FAIL routing_layers``, exit 1; exit 1
   * - scripts/check_top_floorplan.tcl
     - a placed top with one slice flipped, one moved up and one beam pin moved
       to the south edge; a missing file
     - ``check_top_floorplan: 11058 passed, 26 failed``, exit 1; exit 1

The first check's bad database was a real one: the supply hook was added to the
flow because of it (record r02).
