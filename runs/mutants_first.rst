First mutant run
================

``signoff run signoff/moonstone_tl.toml --only mutants`` was run once on the commit "Bench: every run passes".
Before it draws a mutant, the check runs every bench run on the RTL as its mutant tool reads it, and there eight of the eleven runs failed, while all eleven pass on the sources in Verilator:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 130 s
           error run: with no mutant on, run test=workload of moonstone_tl_tb does not pass on the RTL as Yosys reads it
   ERROR cycle 22839 [rx_cycles_per_packet_256]: fab_rx path 0 packet 109: payload dword 16 is 0xb78c7307, expected 0xfee1d5a3
   ERROR cycle 2687 [68 bytes]: fab_rx path 0 packet 1259: payload dword 16 is 0x34122acb, expected 0x51c29649

.. list-table::
   :header-rows: 1

   * - runs
     - result on the RTL as the mutant tool reads it
   * - axil, grants, short
     - pass
   * - workload, sizes, stalls, resets, fab_reset, hec, realloc, banks
     - fail, each on receive packets

Every failure seen is on the receive side, and most are payload dword 16, the first dword of a packet's second block, starting after about a hundred packets, when the free blocks have gone round once.
The fault sits between the unpacker's block take and the receive buffer manager's free-block offers or its early block free, but the cause was not found in this session.
It may be a real fault that Verilator's reading of the sources hides, so it is listed open in ``signoff/pending``, and mutants, coverage and gate-level simulation wait for it.

Random start states
-------------------

To look for the cause, the bench was run in the simulator from random start states of the block (two-state, six seeds, runs sizes and banks).
The receive fault above did not show there.
Another fault did: in two of six starts the bench reported ``control port active in divider reset`` from cycle 17, because the divider sequencer can start in a state in which its eight running cycles look finished, so the divided clocks stop before the clk_div2 domain has been reset.
The sign-off's gate-level check starts from random states too, so this is listed open under it.
