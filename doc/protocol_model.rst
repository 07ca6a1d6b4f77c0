Credit protocol models
======================

The link credit protocol and the scheduler's grant pipeline are model-checked in Murphi with rumur.
The models were written after the first versions of the scheduler and the buffer managers, not before them, and their findings changed those units afterwards (see Findings).
``model/murphi/credit.m`` holds the credit and grant messages between the two ends of one link direction.
``model/murphi/sched_pipe.m`` holds the scheduler's grant pipeline cycle by cycle.
``make model`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it, and fails on any error or on a run longer than five minutes.
It is not part of CI.

The rules checked are those of the Moonstone-TL interface, sections Credit-grant packet, Link credit, Register map and Requests that meet, with the changes listed under Findings.

Credit model
------------

The model has one sending end and one receiving end of two paths.
Data packets travel on an in-order link that holds two packets, and grant packets travel back on an in-order link that holds one.
Either link can lose a packet in flight, which the receiver sees as a failed HEC or check code.
Every counter and every message of the protocol is in the model, and the words of a message that a state does not expect are errors.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - block
   * - paths
     - 2, one group
     - NUM_PATHS, groups of 4
   * - receive pool
     - 2 credits
     - 128 credits
   * - allocation after reset
     - 1 and 1
     - floor(128/NUM_PATHS)
   * - count modulus
     - 4
     - 256
   * - packet cost
     - 1 or 2 on path 0, 1 on path 1
     - 1 or 2
   * - packets in flight
     - 2 data, 1 grant
     - set by the link delay
   * - rule 2 resends
     - 1
     - 16 in 4,096 cycles

The receiving end grants one credit at a time under the withholding rule, keeps its own count *G* and outstanding *O* per path, and stores packets in one pool that drains to the fabric in arrival order at any time.
The sending end keeps *U* and the last received *G* per path and sends the head packet when ``(G - U) mod 4`` covers its cost.
Software can move one credit of allocation between the paths at any time, and can take path 0 through the count reset procedure while path 1 carries traffic.
A ghost switch ends all losses and allocation moves, so that the liveness property can ask what happens once faults stop.
Sequence numbers modulo 2 and the credit lost to failed packets are kept as ghost state.

The grant link carries no fill in the model, so grant packets are sent only by rules 1 and 2 and by the slow refresh added below.
This is the worst case for grant delivery, because rule 3 can only add grant packets.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - the sum of *O* over paths and the stored credit each stay within the pool
     - invariant
   * - a packet arrives within the credit granted to its path and within the pool
     - assertion on arrival
   * - packets of a path arrive in order, lost ones included
     - assertion on arrival
   * - *O* equals the unspent granted credit, plus the credit in flight, stored and lost
     - invariant
   * - the sending end never holds more credit than was granted
     - invariant
   * - a received count never runs backwards or behind *U*
     - assertion on arrival
   * - once faults stop, a path with a waiting packet always can reach credit for it, unless its allocation is below the packet's cost
     - liveness
   * - a packet is lost, and a count reset completes
     - cover

Liveness in rumur means that from every reachable state a state with the property is reachable.
It assumes no fairness, so it shows that no state is stuck, not that a given schedule makes progress.

Scheduler pipeline model
------------------------

One rule firing is one core cycle, and its parameters are that cycle's inputs: a grant-count update from the unpacker for one path or none, and a descriptor arriving in one path's prefetch or none.
The model has two paths, each with its table entries *U* and *G* modulo 4, a two-deep descriptor prefetch (head and next), and one grant register between the read and the write of the tables.
Eligibility compares ``(G - U) mod 4`` with the head's cost, and a round-robin arbiter picks one path a cycle.
For the path in the grant register, the read takes *U* plus the cost in flight and the next descriptor as head.
A grant-count update is written at the end of its cycle and used from the next, as the Moonstone-TL interface, section Requests that meet, states.
A path's credit never exceeds 3 in the model.

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - a granted path holds the credit for its head packet
     - assertion
   * - each descriptor is granted once and in order
     - assertion
   * - a path that stays eligible is granted within NUM_PATHS cycles
     - assertion
   * - the tables agree with the ghost credit, counting the write in flight
     - invariant
   * - one path is granted in consecutive cycles
     - cover
   * - a grant-count update and the write of the same path fall in one cycle
     - cover

Runs
----

All runs used rumur 2025.02.02 on 15 threads.
Times are wall-clock and varied with the load on the machine, so two runs of each model are given.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``credit.m``
     - 3,997,440
     - 21,846,912
     - 35 s, 58 s
     - no error, both covers hit
   * - ``sched_pipe.m``
     - 317,568
     - 12,096,000
     - 6 s, 16 s
     - no error, both covers hit

Earlier forms of ``credit.m`` were cut down because they ran past five minutes.
With a count modulus of 8, a pool of 3 credits and two grant packets in flight, the search passed 150 million states in 10 minutes.
With modulus 4 and a pool of 3 it passed 58 million states in 5 minutes.
With a pool of 2 and both paths free to lose packets and send 2-credit packets, the state search ended at about 33 million states in 132 s, but the liveness pass had not ended at 5 minutes.
Without rule 3 it was about 12 million states, with the same result.
The committed form keeps losses and 2-credit packets on path 0 only.
``sched_pipe.m`` with three paths was stopped after 5 minutes with more than 14 million states explored, so round-robin fairness is checked for two paths only.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* More than one group of paths, and so the order of rules 1 to 3 between groups.
* Rule 3 (grants in place of fill). Only rules 1 and 2 and the slow refresh send grants.
* Timing. The 256 and 4,096-cycle intervals of rule 2 and the 10 us wait of the count reset are steps, and rule 2 gives one resend.
* The count reset on path 1, losses of path 1 data packets, and 2-credit packets on path 1.
* The transmit (fabric) allocation and fabric credit, CTRL, and the resets of the Resets section.
* In the pipeline model, disabled paths, the descriptor lists behind the prefetch, and three or more paths.

Checks that the models can fail
-------------------------------

Each fault below was put into a scratch copy of a model, and rumur reported the violation shown.
The committed models were not changed for these runs.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - rumur report
     - states
   * - ``credit.m``
     - no pool term in the withholding rule (grant while *O* is below the allocation alone)
     - invariant "granted plus stored within the pool" failed
     - 280
   * - ``credit.m``
     - count reset at the two ends in either order, with no wait after the receiving end's reset
     - invariant "sender holds only granted credit" failed
     - 1,989
   * - ``credit.m``
     - count reset clears *O* to 0 with a packet of the path still stored
     - assertion "freed more than outstanding" failed
     - 19,542
   * - ``credit.m``
     - rule 2 alone, without the slow refresh
     - liveness "waiting path gets credit" violated
     - 3,997,440
   * - ``credit.m``
     - liveness without the exemption for an allocation below the head packet's cost
     - liveness "waiting path gets credit" violated
     - 3,997,440
   * - ``sched_pipe.m``
     - no bypass of *U* for the path granted last
     - assertion "path spends credit it does not hold" failed
     - 238
   * - ``sched_pipe.m``
     - no bypass of the head for the path granted last
     - assertion "descriptor granted twice or out of order" failed
     - 113
   * - ``sched_pipe.m``
     - no bypass at all
     - assertion "descriptor granted twice or out of order" failed
     - 215

Findings
--------

Each counterexample below has a test case in ``tests/cases/credit_counterexamples.txt`` under the same number.
Cases 2, 3 and 4 run in the top-level testbench at the block's sizes, with the count reset procedure's two waits of 10 us.

Confirmed rules
~~~~~~~~~~~~~~~

The withholding rule needs both its terms.
With only the per-path term, an allocation moved back from path 1 to path 0 while path 1 still held its credit let path 0 be granted too, and the sum of *O* passed the pool (case 1).

A failed data packet costs exactly its credit, which stays in *O* until the count reset, and a lost grant packet costs nothing once a later copy arrives.
The accounting invariant holds in every state with no term for grant packets.

The pipeline needs the bypass of both *U* and the head for the path granted last.
Without the *U* bypass the path is granted again on its stale count and spends credit it does not have (case 5).
Without the head bypass the descriptor just granted is granted a second time (case 6).
With both, a path is granted in consecutive cycles, and a grant-count update in the same cycle as the write of that path takes effect beside it.

Changes to the interface
~~~~~~~~~~~~~~~~~~~~~~~~

The first form of the interface rules differed from the models in the points below.
The Moonstone-TL interface now states the rules as the last column says.

.. list-table::
   :header-rows: 1

   * - point
     - counterexample
     - rule now
   * - count reset order
     - If the sending end's count reset is written while a grant packet sent before the receiving end's reset is still on the link, that packet sets the old count again, and the sending end holds credit that the receiving end no longer counts (case 2).
     - The receiving end is reset first, and the sending end 10 us later.
   * - count reset with stored packets
     - Packets of the path can still be in the receive pool when the count reset is written, because the fabric can stall. If *O* is cleared to 0, the receiving end grants the whole allocation again while they occupy the pool (case 3).
     - The procedure waits 10 us with the fabric taking packets before the count reset, so no packet of the path is stored and clearing *O* to 0 is right. The model's alternative, setting *O* to the stored credit, is not built.
   * - wait condition
     - *O* includes granted and unspent credit, so it stays at the allocation and "O equal to 0" is met only with an allocation of 0. This follows from the rules and was not a separate run.
     - The waits are 10 us of idle time.
   * - slow refresh
     - With no fill on the link, rule 2 stops resending a count 4,096 cycles after it changed. If every one of its 16 copies is lost, the credit stays outstanding at a sending end that does not know of it, and because the pool term of the withholding rule counts it, the other path is never granted again (case 4).
     - Not adopted. A refresh of every group beside data at least every 4,096 cycles costs 18 dwords in 4,096 cycles at 24 paths, which moves the 256-byte figure from 16.25 to about 16.27 cycles a packet, above the specification's goal. The residual case stays open in the design review, and it ends with the next fill slot on the link.

Decisions
~~~~~~~~~

The model frees the cost of a data packet that arrives with a good header for a disabled path.
The block does not: it drops the packet and leaves its credit outstanding, and the count reset that follows the disabling restores it.

A receive allocation below a packet's cost holds the path at that packet for good.
An allocation of 0 stops the path by intent, and an allocation of 1 stops it at the first packet of more than 128 bytes.
The liveness property exempts such a path.
The run without the exemption reported two traces, one of path 1 after its allocation had moved to 0, and one of path 0 with an allocation of 1 and a 2-credit packet at its head.
The Register map section states that an enabled path's receive allocation is 0 or at least 2.
The testbench's grants run shows the same hold at the block, with one credit granted and a 200-byte packet waiting until the allocation is raised to 2.

While the sending end is between the two count resets, it takes grant packets for the path as usual but sends nothing, since the path is disabled, and the model accepts any count in that window.
