End report edge in the bench
============================

The interface gives the edge on which ``BUSY``, ``LOCKED`` and ``RESULT``
change after a search: the fourth ``pclk`` rising edge after the
``clk_core`` edge that takes the end beat, or the fifth if the synchronizer
resolves late. The bench read ``RESULT`` only once ``BUSY`` had cleared, so
nothing held that edge. The figures bench of runs/18 measured it on internal
signals, outside sign-off and CI.

The bench now counts ``pclk`` edges from the end beat that it sees on the
candidate stream and judges every read of ``STATUS`` and ``RESULT`` by the
edge that ends its access phase. The register block returns the register
as it stood before the edge that samples the setup phase, which the
interface now states, so:

* a read ending on edges 1 to 5 must show ``BUSY`` set, ``LOCKED`` as before
  the search and the old ``RESULT``
* a read ending on edge 7 or later must show both flags clear and the new
  word
* a read ending on edge 6 may show either state whole, for a late
  synchronizer

The window closes at either reset and at an accepted LOAD or START. A new
case, ``end_report``, runs 12 searches over two ranges with different words
and reads ``STATUS`` and ``RESULT`` back to back across each end beat,
starting one ``pclk`` cycle later every second search. It fails unless both
registers were judged on both sides and on edges 5 and 7. It runs in the
sign-off group ``+test=basic,end_report``, so the top's list keeps twelve
runs. ``basic`` also requires ``BUSY`` on both sides.

Results
-------

``make bench`` on these sources, reads by the edge that ends them (edges 1
to 7, then later):

.. list-table::
   :header-rows: 1

   * - case
     - ``STATUS`` reads
     - ``BUSY`` old / new
     - ``RESULT`` old / new
   * - end_report
     - 2 3 1 2 3 1 2 31
     - 11 / 33
     - 11 / 39
   * - basic
     - 0 3 32 0 3 32 0 4
     - 38 / 4
     - 0 / 32
   * - wrap
     - 0 6 47 0 6 47 0 6
     - 59 / 6
     - 0 / 48
   * - core_reset
     - 0 0 33 0 0 33 0 0
     - 33 / 0
     - 0 / 26
   * - capture_order
     - all 0
     - 0 / 0
     - 0 / 0

All 14 cases pass, and ``make crossing`` passes 6 of 6. The sign-off
command's function checks on the same sources:

::

    signoff run signoff/tse_top.toml --only lock,design,bench,mutants,coverage -j 4
    PASS  bench        16 of 16 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 702 s
    signoff run signoff/tse_slice.toml --only lock,design,bench,mutants,coverage -j 4
    PASS  bench        15 of 15 items passed, 59 s
    PASS  mutants      2 of 2 items passed, 203 s

Coverage stays at 100 % of lines and branches at both levels, and the
mutant figures are unchanged (top 26 of 30 and 18 of 20, slice 28 of 30
and 17 of 20). No drawn mutant touches the end report's timing.

Failing inputs
--------------

Two temporary copies of ``rtl/tse_apb_regs.sv`` and its synchronizer, run
through the whole bench and then discarded:

.. list-table::
   :header-rows: 1

   * - copy
     - cases failed
     - first lines
   * - change two edges late (two more flops after the end event)
     - 3 of 14
     - ``end_report``: read ending on edge 7, ``STATUS 0000003c, expected
       BUSY 0 and LOCKED 0``; ``RESULT 001c0006, expected the new
       001b0005``
   * - change one edge early (two synchronizer stages)
     - 10 of 14
     - ``end_report``: read ending on edge 5, ``STATUS 00000024, expected
       BUSY 1 and LOCKED 1 still``; ``RESULT 001b0005, expected the old
       001c0006``

``core_reset`` and ``both_resets`` also fail on both copies, through the
existing ``RESULT`` reset rule. The copies ran with a bench that differed
from the committed one only in how the counts are printed.

Not covered
-----------

* Only ``end_report`` requires reads on both sides, and only on edges 5
  and 7. The other cases poll on edges 2, 3, 5, 6 and later, and read
  ``RESULT`` only after the change.
* Reads of two equal words and reads that a reset overlaps are not judged.
* Simulation never resolves a synchronizer late. The bench holds the
  ``RESULT`` reset rule at its nominal second edge, which a late
  synchronizer moves to the first or the third (the interface now says so),
  and a copy with the change always one edge late fails ``core_reset`` and
  ``both_resets`` for that reason.
