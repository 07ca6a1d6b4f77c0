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

The floorplan check (``scripts/check_floorplan.py``) passes on ``tests/cases/floorplan/good.def`` and fails on three faulty copies that ``make_cases.py`` writes beside it (five cases since ``signoff_third``, with a clock root away from the gap and an outline other than the frozen one).
``make check-floorplan-cases`` requires each failure line:

.. code-block:: text

   case floorplan_good: ok, exit 0 in 0.3 s: check_floorplan: pass
   case floorplan_moved_macro: ok, exit 1 in 0.2 s: FAIL macro g_tx_bank[1].u_bank.u_macro: top edge 217.510 um is not flush with the core's north edge 219.510 um
   case floorplan_crossed_chain: ok, exit 1 in 0.2 s: FAIL scan: chain 0 spans clock trees ['core', 'div2']
   case floorplan_overlapping_macro: ok, exit 1 in 0.2 s: FAIL macros: u_rx_queue.u_macro overlaps u_tx_queue.u_macro

Constraints and supplies
------------------------

``make check-sdc`` reads the constraints of both modes on the placed database, before and after the clock tree, and fails on any timing-engine warning or error in that read, which is how a query that matches nothing shows.
The grid and placement stages stop when a supply pin of any instance, macros included, is off VDD or VSS (``flow/supply_check.tcl``).
``make check-flow-cases`` shows both failing, on a copy of ``constraints/func.sdc`` with one line added and on the placed database with one cell's ground pin disconnected:

.. code-block:: text

   [WARNING STA-0366] port 'no_such_port' not found.
   check-sdc: build/flow/cases/unmatched.sdc has a constraint that matches nothing or fails, see build/flow/logs/check_sdc_unmatched.log
   cut supply: failed as expected, placement: 1 supply pins off VDD and VSS, first _090791_/VSS

With the committed constraints both modes read clean (``check-sdc: constraints/func.sdc clean`` and the same for ``shift.sdc``), and both stages print ``every supply pin on VDD or VSS``.
The grid stage's own ``check_power_grid`` checks only that the straps and rails of each net are joined, so a cell cut off its supply passes it, and the supply check above stands beside it.
All of these run in CI after placement.

Unconstrained endpoints as a repeated case
------------------------------------------

The constraint check of the placement stage is now a procedure (``flow/setup_check.tcl``), and ``make check-flow-cases`` reads the placed database with the same two output delays left out and requires the procedure to fail with ``ll_tx_valid`` in its report (``tests/cases/flow/unconstrained.tcl``).
On the trial build of ``signoff_third`` it printed:

.. code-block:: text

   unconstrained: failed as expected, placement: the constraints leave paths unchecked, see .../flow/cases/unconstrained.rpt
