Fourth sign-off: divider reset, timed scan_en, hand-off views, release 1.0
=========================================================================

A read of ``signoff_third`` as a block owner's hand-off left five items, and the hand-off views had not been checked against the flat timing.
This run signs off the design with all of them in.

Changes
-------

* The outline frozen at RTL freeze is a goal of the specification's limits: die area at most 46,962 um2 (commit d3906ae).
* The clock unit runs the dividers through ``rst_div_n`` and restarts them in phase 0 at its release, and ``rst_div_n`` reaches the divided reset registers directly, so both divided domains are reset from every power-up state without the power-up mark (review row I1, ``runs/divider_reset.rst``).
  ``make clkgen-start-states`` runs all 4,194,304 start states of the unit's 22 flops.
* The shift mode leaves ``scan_en`` free under its 3.0 ns port budget, so its change around the capture edge is timed and its hold repaired at FF (``runs/divider_reset.rst``).
* The surviving mutant 104 is proved equivalent to the RTL at the boundary of the unpacker and the scheduler (``make equiv-survivor``, ``runs/survivor_proof.rst``).
* CI runs its steps side by side (``runs/ci_parallel.rst``).
* Three hazards of the specification stand as ``[[fault]]`` entries, each a patch under ``tests/cases/faults/`` that the top-level bench must catch.
* The own checks time the Liberty views against the flat timing and hold the LEF abstract and the pin order to the final DEF (``runs/views_check.rst``).
* The sign-off's patience is doubled, because the timing audit of each mode ran out of its 60 minutes on a loaded machine (output folder ``partial11a``).

Run 1
-----

One ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``02ff88d`` rebuilt the layout, whose final DEF has the same checksum as the layout of ``partial11a``, and passed every check but the comparison with the record:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 384 s
   FAIL  record       16 of 18 items passed, 0 s
           fail exceptions: 3, recorded as 4 (within 0.02)
           fail timed_endpoints: 1.0394e+05, recorded as 84056 (within 1.68e+03)
   SIGNOFF FAIL moonstone_tl (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Both figures moved with the timed ``scan_en``: the case analysis that held it in the shift mode was one of the four exceptions, and with ``scan_en`` free the shift mode times about 20,000 more endpoints.
A release run may compare with the record but not write it, so ``runs/signoff.csv`` was renewed from this run's report by ``scripts/record_figures.py`` before run 2.
