Proof of the surviving grant-count mutant
=========================================

Mutant 104 of the sign-off's mutant check holds ``q_cont == CONT_G`` at 1 where that compare steers ``ctx_grant_count`` in ``rtl/mtl_unpacker_store.sv`` (line 408).
The mutated store then loads ``g_count`` on every pass it retires, not only on a pass that opens a grant, and no top-level run caught it (``runs/mutants_second.rst``).
``make equiv-survivor`` now proves it equivalent to the RTL with the equivalence checker, on commit 59195ba.
``tests/cases/survivor/mutate_grant_count.py`` writes the mutated store into the build folder, and the proof and its case are run by ``tools/equiv_survivor.py``.

Boundary
--------

The count is read only when a grant ends, and the mutant's count can part from the RTL's only on a grant that spans more than two passes.
Such a grant is never 8 bytes long, and every other length is reported as a grant error, so outside the store the difference reaches only ``rgrant_group`` and ``rgrant_counts`` while ``rgrant_valid`` is low.
The proof therefore needs the boundary loop of the unpacker, which decides how a grant is cut into passes, and the scheduler, which reads the grant report only under ``rgrant_valid``.
``tests/cases/survivor/grant_pair.sv`` holds ``mtl_unpacker`` and ``mtl_scheduler`` joined by the three nets of the grant report, with every other port of both free.
At the top these nets join only these two blocks, on the same clock and reset, so every behaviour of the top's pair is one of the pair's.

Smaller boundaries do not hold.
The store alone is refuted in frame 14, at ``rgrant_counts[10]``, because a free pass may continue an 8-byte grant.
The unpacker alone differs on a grant of 20 bytes that opens in dword 3. It spans three passes, the counts part in the second, and the third pass files different words into ``rgrant_counts`` with ``rgrant_valid`` low.
That case was found by reading the RTL, and the checker gave no answer on the unpacker in 300 s.
At the top the checker gave no answer in 600 s with the synthesis stages as guide, and the relation below could not be used there, because the top's proof also has to let off the reads past the end of the transmit lists (residue I4).

Proof
-----

The pair is synthesized from the unchanged RTL with its registers kept by name, and two proofs are made against that netlist, one against the unchanged RTL and one against the RTL with the mutated store.
Together they make the mutated RTL equivalent to the RTL.
Both start from one cycle of reset, with reset and every other input free afterwards and no x of the RTL let off.

The second proof needs a relation between the two designs, which the job writes and the checker verifies as part of the proof.
Every register is paired with its namesake, except the count, the first grant word, the queued and checked grant words and the reported group and counts, which are paired only while an 8-byte grant reads them.
Further lines state that an 8-byte grant opened in a pass ends in the next pass, at the decode stage, the parse stage, the pass register, the write stage and the open packet, and that the kind a pass leaves matches its continuation code.
The checker's own lines for both proofs are in ``tools/logs/survivor.txt``.

.. code-block:: text

   survivor: the mutant is equivalent to the sources
   survivor: mutant: differs at rgrant_counts[0] in frame 12
   survivor: the mutant differs, as expected

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - mutant 104, held at 1
     - equivalent by reasoning, with the sign-off's proof unfinished after its minute
     - proved at the pair in 19 s, with the netlist proved against the RTL in 11 s
   * - the same line held at 0, at the store alone
     - not run
     - refuted in frame 12 at ``rgrant_counts[0]`` in 3 s, as the target requires
   * - the same line held at 0, at the pair, with its own relation
     - not run
     - not proved in 60 s, so the job fails
   * - ``make equiv-survivor``
     - no target
     - passes in 51.0 s on four threads

Failed and unchecked
--------------------

The mutant held at 0 was not refuted at the pair, where the checker gave no answer in 900 s without the relation, so the refuting case runs at the store alone.
At the pair it fails only as an unfinished proof.
The claim that the top's pair behaves as ``grant_pair`` rests on the top's wiring and was not proved by the checker.
The target is not a step of ``make ci``.
The sign-off's mutant check still counts mutant 104 as a survivor, since it replaces only the mutants that its own proof settles within about a minute.
