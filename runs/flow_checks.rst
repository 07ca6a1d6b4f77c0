Checks of the flow on bad inputs
================================

The placement stage stops when the constraints leave an endpoint unchecked.
To see it fail, the flow was run through placement (``make place BUILD=build/bad``) with a copy of ``constraints/func.sdc`` that lacks the two output delays of the logical-layer outputs.
The stage wrote its report and stopped the build:

.. code-block:: text

   Warning: There are 138 unconstrained endpoints.
     ll_rx_ready
     ll_tx_data[0]
   Error: place.tcl, 23 placement: the constraints leave paths unchecked, see reports/placed_check_setup.rpt
   make: *** [flow/flow.mk:89: build/bad/flow/8_placed.odb] Error 1

With the committed constraints the same report is empty and the stage passes (run ``placement_repair``).

The floorplan check (``scripts/check_floorplan.py``) fails on ``tests/cases/floorplan/moved_macro.def``, a placed DEF with one transmit bank moved 2 um off the north edge, and passes on ``good.def``; ``make check-floorplan-cases`` runs both and expects that.

Not shown failing yet: the power grid check of the grid stage on a grid with an unconnected supply, and the macro checks of the floorplan check on an overlapping macro.
