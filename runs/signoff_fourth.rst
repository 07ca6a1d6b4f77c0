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

Run 2
-----

One ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``b2e157b``, which carries the renewed record, rebuilt the same layout (its final DEF has the same checksum as run 1's) and passed every check, in about 86 minutes from the start of the sign-off command:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 239 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals include the frozen outline, at 46,961.2 um2 against 46,962.
The faults check caught each planted fault with the top-level bench: ``packer_slot_offset_early`` and ``gearbox_tx_beat_late`` in the workload run, ``unpacker_hec_accepted`` in the hec run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_third`` run 2
     - ``signoff_fourth`` run 2
   * - setup slack, func SS
     - +114 ps
     - +99.5 ps
   * - setup slack, shift SS
     - +6.19 ns
     - +4.88 ns, on ``scan_en`` to a clock gate enable
   * - hold slack, func FF and shift FF
     - +12.8, +13.9 ps
     - +13.4, +13.8 ps
   * - timed endpoints, exceptions
     - 84,056, 4
     - 103,937, 3
   * - cells after synthesis
     - 84,295
     - 84,414
   * - placed cells, cell area
     - 102,944, 15,316 um2
     - 103,463, 15,405 um2
   * - utilization at the end
     - 59.48%
     - 59.67%
   * - wire length
     - 699,036 um
     - 702,669 um
   * - insertion at SS, clk_core, clk_div2, clk_div4
     - 303, 261, 338 ps
     - 287, 262, 330 ps
   * - skew at SS within each domain, at the crossings to clk_div2 and clk_div4
     - 58, 4, 11; 11, 69 ps
     - 40, 2, 8; 7, 71 ps
   * - insertion at FF
     - 195, 166, 217 ps
     - 181, 169, 211 ps
   * - static IR drop, VDD and VSS
     - 1.78%, 1.74%
     - 1.79%, 1.74%
   * - power at TT
     - 127.2 mW
     - 127.1 mW
   * - SLVT share
     - 3.39%
     - 3.09%
   * - ``scan_en`` tree
     - 1,231 cells in 26 levels
     - 880 cells in 17 levels
   * - coverage, lines and branches
     - 99.2%, 98.5%
     - 99.2%, 98.5%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - planted faults caught
     - none listed
     - 3 of 3

Own checks
----------

The own checks of run 1, on the same final layout, ended ``own checks: 12 passed, 0 failed, 1 open``: utilization 57.12%, SLVT 3.09%, packer latency 5 cycles, scan shift through 16 chains of 113 to 1,327 flops, four-state outputs known from cycle 7, clock skew and insertion at SS and FF as in the table, the floorplan targets with the root cells at the gap, the netlist and timing cases, and the pins of the views.
The own checks of run 2 had passed up to ``check-floorplan-cases`` when the machine that ran them was shut down, so ``check-views`` and ``check-pins`` did not run for run 2, and its output was lost; runs 3 and 4 below ran all own checks on the same layout.

In run 1 the timing views missed their agreement with the flat timing at 14 of 48 group checks, which stood open under ``check-views`` in ``signoff/pending``.
Twelve misses were at the divided-clock inputs, where the view is the more pessimistic by the clock pessimism that the flat timing takes back.
Two were at the setup of ``rst_div_n`` at TT and FF, where the view was 31 and 39 ps more optimistic than the flat timing; the check compared different registers there, which runs 3 and 4 trace and mend (``runs/views_check.rst``).

Runs 3 and 4
------------

The build folders of runs 1 and 2 were lost with the machine that held them, and the own checks of run 2 had not ended, so the release was run again on commit ``ffe8349``, which splits the views check's ``rst_div_n`` rows by the clock of its registers (``runs/views_check.rst``) and changes nothing that the layout reads.

Run 3, one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of ``ffe8349``, rebuilt the same final layout (DEF checksum ``8a7536...``, as in runs 1 and 2), and the sign-off ran in 5,531 s beside a CI run and, for part of the time, DRC draws with further seeds, which were stopped when the machine's memory ran short:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 473 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The clone stood in a folder beside which the sign-off command found no locked limits, so it took the lock check as not applicable; every other check passed, and all 16 figures of ``runs/signoff.csv`` came out equal to the record.
Its own checks ended ``own checks: 12 passed, 0 failed, 1 open``, the open one being ``check-views`` with 19 of 66 group checks missing, all with the view the more pessimistic (``doc/integration.rst``, *Hand-off views*); the failing case of the views check missed at 22 of 22 group checks, and ``check-pins`` agreed in all 1,748 signal pins.

Run 4, the same command from a clean clone of ``ffe8349`` in the project's workspace, where the lock is compared, rebuilt the same final layout (DEF checksum ``8a7536...``) and passed every check, the lock included; its last timing check ended 3,978 s after the sign-off command began, on a machine shared with the end of run 3's own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 322 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures are those of run 2 in the table above, all 16 figures of ``runs/signoff.csv`` equal to the record to its rounding.
Its own checks ended ``own checks: 12 passed, 0 failed, 1 open``, with all 27 failing cases giving their expected verdicts, and the views check's table is the same as run 3's line for line.
The open check is ``check-views``; the run printed the ``signoff/pending`` row of commit ``ffe8349``, which still described run 1's misses, and the row was renewed from run 3's table in a later commit (19 of 66 group checks, all with the view the more pessimistic).
Run 4 is the release run of release 1.0.

DRC beyond one draw
-------------------

Each draw checks 100 of the die's 500 windows.
Beside the release runs, the DRC ran on the same layout with the seeds 3 to 9 (output folders ``drc_seed3`` to ``drc_seed9``), and ``make drc-windows`` counted the windows over those draws and run 2's own draw.
Those draws' output folders were lost with the machine that held them, so the count below stands as it was recorded then; runs 3 and 4 drew the same default windows as runs 1 and 2 and passed.

.. code-block:: text

   drc_windows: 319 distinct windows of 500 over 9 draws
   drc_windows: pass, no marker in a judged rule in any draw

The nine draws are run 2's, run 1's (the same windows), and the seeds 3 to 9.
Each draw also reported about 50,000 markers in 12 to 15 rules that stock blocks break too, which the sign-off does not judge.

CI
--

CI (``.ci/run`` from a fresh clone of commit ``02ff88d`` with an empty HOME) passed all 14 steps in 14.2 minutes, beside run 1 on the same machine, within the 20 minutes that it aims at.
The longest chain, the placement followed by the early sign-off (113 s and 738 s), sets the total, and the mutant step took 692 s beside it.
CI on the release commit ``ffe8349``, from a fresh clone with an empty HOME beside run 3, passed all 14 steps in 797 s (13.3 minutes, 13 min 27 s with the package installation): place 81 s, then early 716 s, mutants 581 s, equiv 319 s, bench 136 s, coverage 112 s, clkgen-start-states 104 s, own-check-cases 82 s, and the rest under 20 s each.
CI on commit ``74fca4a``, which adds only documents and records to the release commit, passed all 14 steps in 803 s from a fresh clone with an empty HOME, alone on the machine: place 101 s, then early 702 s, mutants 591 s and equiv 339 s.

Not checked
-----------

* Metal density, since the kit's set-up has no fill rules.
* ATPG or a fault coverage figure for the scan chains.
* The shift mode's views, the hand-off SPEF and the written SDC copies are not compared with anything.
* DRC ran on the windows counted above, not on the whole die.
* The proof of mutant 104 rests on the top's wiring of the grant report between the unpacker and the scheduler, which the checker did not prove.
