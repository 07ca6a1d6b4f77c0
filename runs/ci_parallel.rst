CI steps side by side
=====================

``make ci`` hands its steps to ``scripts/ci_steps.py``, which runs each as its own make call with its log in ``build/ci/STEP.log``.
The driver shares out ``CI_JOBS`` cores (15 unless given) by CPU affinity.
Place, mutants, early, equiv, coverage and bench get four cores each, and the other steps one.
Steps start in the order of ``CI_STEPS`` as soon as their cores are free, and the steps on the placed layout (equiv, early, check-sdc, check-flow-cases, check-floorplan, own-check-cases) wait until place has passed.
A step that waits for a failed step is counted failed without being run.
The rules for results are those of the sequential CI: every step runs, a failing step whose name stands in ``signoff/pending`` is reported open with its row, a failed step prints the last 40 lines of its log, and the last line counts passed, failed and open steps.
CI fails on any failed step, and also when a step cannot start or has no rule.

Thread counts are pinned as follows.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - set by
   * - place, check-sdc, check-flow-cases
     - 4
     - ``SYNTH_THREADS`` and ``FLOW_THREADS``, exported by the ``ci`` target
   * - mutants, coverage
     - 4
     - ``-j 4`` of their targets
   * - bench, early
     - 4
     - the sign-off's default ``-j``, which is the number of cores the step may use
   * - equiv
     - 4
     - ``EQUIV_THREADS``
   * - unit, own-check-cases
     - 1
     - ``SIM_FLAGS``

No two steps write the same file.
Each sign-off step has its own ``--out`` folder, the equivalence work stays in ``build/equiv``, the netlist cases in ``build/netsim/cases``, and the two constraint checks write logs of different names.
The simulator keeps no work folder between runs.
The steps on the layout are run with ``--assume-old=build/flow/8_placed.odb`` so that their make calls do not revisit the stage stamps at the same moment.

Four threads give the same layout as eight.
The synthesized netlist and the DEF of every stage from the floorplan to ``8_placed.def`` are byte for byte those of the CI run on ``01858d0``, which synthesized and placed with eight threads from the same inputs.

Times
-----

CI ran from a fresh clone with the build folder linked to an empty folder, as ``env -i PATH=... HOME=<empty folder> FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... CI=true bash .ci/run``.
The timed run is on ``d3906ae`` with the two files of ``7e946cb`` applied, because the benches fail on the later clock unit change (see below).
Other work shared the machine throughout, so the one-minute load average, the CI's own steps included, was between 15 and 32 on 15 cores (27 on average), and all times are inflated.
The sequential figures are those of CI on ``01858d0`` (``runs/signoff_third.rst``), which also ran beside other work.
The row ``ci_parallel`` of ``runs/runs.csv`` gives the placed layout of the timed run, with no negative setup slack, a worst hold slack of 5.9 ps with ideal clocks, a final overflow of 0.100 and a design area of 26,293 um2.

.. code-block:: text

   ci step place: passed in 139 s
   ci step early: started on cores 0,1,2,3
   ci step equiv: passed in 289 s
   ci step mutants: passed in 765 s
   ci step early: passed in 694 s
   ci: all steps in 834 s on 15 cores
   ci: 13 passed, 0 failed, 0 open
   real	14m1.048s

.. list-table::
   :header-rows: 1

   * - step
     - cores
     - sequential (s)
     - side by side (s)
     - started at (s)
   * - place
     - 4
     - 105
     - 139
     - 0
   * - early
     - 4
     - 457
     - 694
     - 139
   * - mutants
     - 4
     - 753
     - 765
     - 0
   * - coverage
     - 4
     - 202
     - 194
     - 0
   * - equiv
     - 4
     - 244
     - 289
     - 194
   * - bench
     - 4
     - 115
     - 155
     - 483
   * - own-check-cases
     - 1
     - 76
     - 102
     - 139
   * - check-sdc
     - 1
     - 8
     - 24
     - 139
   * - check-flow-cases
     - 1
     - 9
     - 22
     - 139
   * - check-floorplan
     - 1
     - 15
     - 13
     - 161
   * - check-floorplan-cases
     - 1
     - 4
     - 3
     - 0
   * - unit
     - 1
     - 8
     - 8
     - 0
   * - model-tests
     - 1
     - 3
     - 1
     - 0
   * - ``make ci``
     -
     - 1999
     - 834
     -
   * - ``.ci/run``
     -
     - 2010 (33.5 min)
     - 841 (14.0 min)
     -

The total is set by place followed by early, 833 s, and mutants ends 68 s before it.
Early took 457 s when it could use all 15 cores and 694 s on its four, so the critical path is now the early sign-off's own work.
More cores for early and mutants are the only way to shorten the run further, and this was not tried, because runs here are held to four threads a tool.
Cores 12 to 14 are idle from 8 s to 139 s and after 241 s, and cores 8 to 11 after 638 s, which the longest chain leaves room for.

What failed and what was not checked
------------------------------------

The same CI on ``7e946cb``, the head at the time, took 834 s as well and ended ``9 passed, 4 failed, 0 open``.
The steps on the layout passed (place 141 s, early 692 s, equiv 343 s).
Unit, bench, coverage and mutants failed on the clock unit change of ``94d9315``, and ``make unit-clkgen`` fails on that commit alone as well:

.. code-block:: text

   FATAL: tests/unit/clkgen_tb.sv:327: clkgen_tb: 117 checks failed
   fail run/test=workload: BENCH FAIL: 14 errors in test workload, after: ERROR cycle 18 [bring-up]: div_phase is not 0 in divider reset

A run with failures forced shows that no step is skipped silently.
In a clone holding the two files before commit, a row ``unit  the unit benches are forced to fail for this run`` was added to ``signoff/pending``, and the following was run:

.. code-block:: text

   make ci CI_STEPS="model-tests unit place check-floorplan check-floorplan-cases no-such-step" SYNTH=false SIM=false

   ci step unit: open in 1 s, unit  the unit benches are forced to fail for this run
   ci step place: FAILED in 1 s
       make[1]: *** [flow/flow.mk:55: build/synth/moonstone_tl.v] Error 1
   ci step no-such-step: FAILED in 1 s
       make[1]: *** No rule to make target 'no-such-step'.  Stop.
   ci step check-floorplan: FAILED in 0 s, not run because place did not pass
   ci step model-tests: passed in 2 s
   ci step check-floorplan-cases: passed in 3 s
   ci: 2 passed, 3 failed, 1 open
   make: *** [Makefile:74: ci] Error 1

A SIGTERM sent to the driver while coverage ran stopped the coverage run and its children, and ``make ci`` ended with status 143.
The split was measured only on a loaded machine and only with ``CI_JOBS=15``.
