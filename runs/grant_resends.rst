Grant resends behind short packets
==================================

Built at 48 paths, release 1.2 (commit 5fa8ed3) sent short packets about a quarter slower than at 24 paths for up to 4,352 cycles after its own counts changed.
The RTL was changed once and the design laid out once (run ``grant_resends``, folders outside the repository, from the working tree at commits 8f1317a and 37f6294, which differ only in a unit bench); the whole sign-off of the result is recorded in ``runs/signoff_seventh.rst``.

The fault
---------

Input, at 48 paths with link delay 0 and ``ll_tx_ready`` high throughout: 12-byte packets waiting on every path with fabric and link credit to spare; for 4,600 cycles the link partner also sends 0- to 12-byte packets on every path and the fabric takes them all, so that every count of the block steps; then the partner stops.
Transmit is measured header to header from 300 to 2,800 cycles after the block's counts last changed.

On the RTL of 5fa8ed3, in the project's simulator, the new bench phase ``short_refresh`` read 1.346 cycles a packet with 857 grant packets in the window at 48 paths, and 1.033 with 108 at 24.
The window after the start-up grants, which change every count, read the same (1.347 and 1.033).

Cause: the scheduler made a recent group due for its resend once its send age reached 256 - 18 x NUM_PATHS/4 - 16 cycles, at least 32 (132 at 24 paths, 32 at 48), an age sized so that the last of twelve due groups still leaves within 256 cycles when each must wait for a start between 256-byte packets.
Behind short packets every cycle has a start, so each of the twelve groups was resent about every 35 cycles, eight times as often as rule 2 asks, and took about a quarter of the link.
At 24 paths the same rule cost about 3%.

The repair
----------

``rtl/mtl_scheduler_grants.sv`` keeps the groups in the order in which they were last taken (a group that steps while not recent also becomes the newest, and its send age restarts) and serves pending groups and resends oldest first.
A waiting group (recent, not in the offer register) with *r* - 1 older waiting groups is due at a send age of 256 - 8 - 17 x (*r* + 1): behind 256-byte packets a start comes every 17 cycles, and the group may wait for the offer in flight and the *r* - 1 older groups.
While any group is due, the oldest waiting group is asked for.
A group is due exactly when, for some *k*, *k* waiting groups have reached the due age of rank *k*, which the RTL counts without computing ranks.
A group in the offer register that is pending again counts as the newest, since it becomes so when it is taken.
Behind short packets the resends then spread one start apart and each group goes about once in 214 cycles, while behind long packets the twelfth group still meets rule 2.
The fixed age and the scheduler's parameter for it are gone.

A first version held an urgent candidate until it was loaded and counted two offers in flight; at 48 paths it resent each group about once in 156 cycles (1.061 cycles a packet), because the twelfth group's due age fell to 10.
Counting only the offer register allows a due age of 27 for the twelfth group and gave 1.043.
A second defect showed in the unit bench at 48 paths: a group in the offer register that stepped again kept its old place in the order and was picked again ahead of older groups, which stretched gaps to 255 cycles; it now counts as the newest, and the longest gap fell to 249.

Tests and results
-----------------

All on commit 37f6294 unless named, in the project's simulator; the twelve runs at 24 and at 48 paths were run again on that commit.

.. list-table::
   :header-rows: 1

   * - test
     - before (5fa8ed3)
     - after
   * - ``short_refresh``, last phase of the bench run ``short``, 24 paths
     - 1.033 cycles a packet after the start-up grants and after received traffic, 108 grant packets
     - 1.021 and 1.022, 67 and 70 grant packets (bound 1.04)
   * - the same, 48 paths (``make bench-paths48``)
     - 1.347 and 1.346, 859 and 857 grant packets: fails
     - 1.043 and 1.043, 139 and 138 grant packets (bound 1.08)
   * - ``short_mix``, first phase of the run ``short``, 48 paths
     - 1.645 cycles a packet (release 1.2 record)
     - 1.308, fill share 0.0131 (run ``short``)
   * - unit bench ``grant_refresh_tb``, 24 and 48 paths, seeds 1 to 12
     - not run (the bench names no parameter that the old unit had)
     - longest gap between takes of a changed group 249 and 249 cycles (bound 250); behind short packets one resend a group in 214 and 217 cycles (bound 200)
   * - unit bench ``grant_rotation_tb``, seeds 1 to 10
     - longest wait 5 and 7 grant packets (unit section)
     - 4 and 6 (bound 8)
   * - unit bench ``scheduler_tb``, 32 paths
     - longest gap 227 cycles
     - 200 cycles
   * - ``make back-to-back``
     - 19.20, 16.25, 17.78, 16.25 and 17.0 cycles a packet
     - the same

The short-and-medium mix of ``short_mix`` needs 2,000 slots in which 24 or more packets wait.
At 48 paths the faster link ended its twelve rounds at 1,645 such slots, since at two credits a path the waiting count falls below 24 sooner; the phase now allows up to 24 rounds, and its checks are unchanged.

Three faults planted in scratch copies of ``rtl/mtl_scheduler_grants.sv`` made ``grant_refresh_tb`` fail (the due age without the offer in flight; the due age of the lowest rank for every rank; a group in flight keeping its place), and one made ``grant_rotation_tb`` fail (a group taken keeping its place); the lines are in the scheduler's unit section.
The third fault gave gaps of 255 cycles, which rule 2's 256 lets pass, so the unit bench holds the unit to its own bound of 250.

The sign-off's mutant check of the trial run (``runs/signoff_seventh.rst``) left a new survivor in the grant unit: ``oldest_waiting[g] = 1'b0`` stuck at 1, so that every waiting group counts as the oldest and, in the cycle that loads a resend, the next one is asked for as well.
It resends a group once in 197 cycles at 24 paths and 188 at 48, where the RTL gives 214 and 217, and passes the top-level bound of 1.04 and 1.08 cycles a packet.
The unit bench's resend count was tightened from one a group in 128 cycles to one in 200, which the oldest group's due age of 214 allows, and it now fails on that mutant (76 and 160 resends in 2,500 cycles, against at most 75 and 150) and still passes on the RTL (70 and 138).

All twelve bench runs pass at 24 paths and at 48 paths in the simulator, and ``make unit`` passes 10 of 10.

Layout
------

``make final`` with eight threads from the working tree, with the RTL of commit 8f1317a (the same in 37f6294), rebuilt synthesis and layout in about two minutes: 76,433 cells after synthesis (76,488 in release 1.2), and the flow's own final report gave setup slack +50.8 ps at SS (worst path in the receive buffer manager, not in the grant unit) and hold +32.2 ps at the same corner, at 60% utilization.
The sign-off's figures are in ``runs/signoff_seventh.rst``.
