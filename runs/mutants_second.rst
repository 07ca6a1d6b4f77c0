Second mutant run
=================

The sign-off's mutant check now draws and judges mutants, and its coverage check passes.
The first run had stopped before drawing one, because eight bench runs failed on the RTL as its mutant tool reads it (``runs/mutants_first.rst``).
The cause was the way one line of the unpacker's store is written out for the mutants, and not a fault of the design.
The final runs read commit ff9ec3c.

Cause
-----

The mutant tool reads the RTL with Yosys, writes the mutated design as one flat Verilog module and builds the bench on it in Verilator.
Yosys reads the block-byte write of the descriptor table in ``mtl_unpacker_store``

.. code-block:: systemverilog

   table_desc[ctx_tag][D_BLOCK0 + 8*c_block_index +: 8] <= blk_id[0];

as a shift of the 8-bit block number into a 64-bit field, and writes that shift out as a part-select whose offset is minus eight times the block index.
Verilator warns on that line and takes every such offset as zero, so the block number always lands in bits 7:0 and the masked byte is written with zeros.

.. code-block:: text

   %Warning-SELRANGE: mutated.v:20629:27: Extracting 64 bits from only 8 bit number
   20629 |   assign _10496_ = _30917_[$signed(_10495_) +: 64];

Every block after a packet's first was therefore recorded as block 0.
The descriptors written into the receive queue in the failing workload run show it (length, then the four block bytes):

.. code-block:: text

   packet 109: length 256, blocks 0, 0, 0, 0
   packet 110: length 256, blocks 4, 0, 0, 0
   packet 111: length 256, blocks 8, 0, 0, 0

The first 109 receive packets of that run fit in one block, so the fault showed from the first longer packet on, and not after the free blocks had gone round once.
Icarus reads the same form of select as the standard defines it, with the byte at the shifted position.
With that one line of the written netlist changed to a left shift, all eleven runs passed.

Fix
---

``rtl/mtl_unpacker_store.sv`` (lines 624 to 630) writes each of the four block bytes under its own compare of ``c_block_index``, with a constant select.
Yosys then writes no shift for the line, Verilator's lint of its output gives no SELRANGE, and every run passes with no mutant on.
The sources behave as before, so no run on the sources fails without the fix. The mutant check does.

Results
-------

.. list-table::
   :header-rows: 1

   * - state
     - runs passing with no mutant on
     - mutants caught, all draws (bar 85%)
     - mutants caught, control (bar 70%)
     - lines covered (bar 90%)
     - branches covered (bar 90%)
   * - first run
     - 3 of 11
     - none drawn
     - none drawn
     - not run
     - not run
   * - after the fix
     - 11 of 11
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 99.02% (2,131 of 2,152)
     - 97.85% (864 of 883)
   * - after the new tests
     - 12 of 12
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 99.21% (2,126 of 2,143)
     - 98.52% (865 of 878)

The coverage after the fix was measured on the work tree, which held edits to the clock unit, so its totals differ a little from those of the commit.
One mutant was proved equivalent and one set aside as a RAM write enable seen only in scan mode, and 21 more were set aside and redrawn by the tool's rule.
The twelve runs take 5.3 s in Verilator, against 40 s.

.. code-block:: text

   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivors and the tests added
-----------------------------

Two of the seven survivors after the fix are now caught by the bench.
The others are answered in unit testbenches, which the sign-off does not count, so they stay survivors in its figures.
Each new check was seen to fail on a scratch copy of the RTL with the mutant in it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 90
     - ``count[path] >= 8'd4`` stuck at 1 in ``fill`` of the transmit lists (path 11)
     - caught by the new run ``paths``, which drives each path alone at full rate
   * - 105
     - ``state == WAIT_ACK`` stuck at 1 in the enable of ``axil_bresp``
     - caught by ``resets``, which now resets the core while a write response waits, and by the new check that a waiting response keeps its value
   * - 9
     - ``free_map[241]`` stuck at 0 in the lowest-block search of the receive free list
     - ``tests/unit/rx_freelist_tb.sv`` fails with "block 247 offered while it is held". In the block it needs blocks 0 to 240 and 242 to 245 held while 241 and 246 are free
   * - 14
     - ``load`` inverted in the enable of the urgent rotation mask
     - ``tests/unit/grant_rotation_tb.sv`` sees a group wait 291 urgent grant packets against a bound of 8. In the block at most one group steps a cycle, and two paths alternating at full rate left the longest refresh gap at 220 cycles against 272
   * - 31
     - ``!lane_valid`` stuck at 0 in ``lane_load`` of the receive buffer manager
     - ``tests/unit/bufmgr_rx_tb.sv`` checks that a complete lane enters an empty lane register at once. The mutant only delays such a lane by a cycle while the gearbox is full, which moves no bench figure
   * - 107
     - ``table_count[2] | ~desc_room`` stuck at 0 in the store's table stall
     - ``tests/unit/unpacker_tb.sv`` withholds ``desc_room`` in traffic and fails when descriptors go on. With one descriptor and two blocks for each credit the stall cannot arise in legal traffic
   * - 103
     - ``q_cont == CONT_G`` stuck at 1 for ``ctx_grant_count``
     - none, because the mutant changes no output: the count is read only when a grant ends in the pass after the one that starts it, and an 8-byte grant always ends there, while any other length is a grant error whatever the count. The tool's proof did not finish in its minute

Cut packets
-----------

No top-level run had sent a truncated packet, so the truncated paths of the buffer manager and the store were reached only by unit testbenches.
The ``hec`` run now cuts four packets of 96 bytes or more after half their payload, and checks that none is delivered, that HEC_ERRORS counts them and that POOL reads every receive block free afterwards.
A copy of the buffer manager that frees no block of a truncated packet fails it.

.. code-block:: text

   ERROR cycle 4431 [cut packets]: POOL reads 251 free receive blocks after cut packets, expected 256

Open
----

The pending row ``moonstone_tl:mutants`` now fails the check ("nothing fails under the pending row"), so ``make mutants`` fails until it is removed.
The bank queues' second entry, a stall of the store and a slot with a third packet start are still not reached by any top-level run (``coverage/uncovered.txt``).
The sign-off's gate-level simulation has not been run.
