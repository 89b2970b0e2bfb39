Release 1.2: SEQ_ERR order, the status word's reset and the reset bound
=======================================================================

Release 1.1 had three faults against the interface specification and the
clocking notes. Two were in the RTL of the spine and one in the top's
constraints. We mended them in the sources, moved release 1.1's patch into
the sources with them, and built the top as a new run. The slice's sources
and scripts did not change.

Causes and fixes
----------------

``SEQ_ERR`` before its restart
   ``tse_sum_builder`` set ``seq_err`` on the edge that took the
   out-of-order close, while ``newest``, ``oldest`` and ``index_valid``
   changed only when that close's summary was committed, six cycles after
   its pointer beat. A status request between the two edges copied the
   sticky bit beside the old index, or beside an empty one just after a
   core reset. The close now carries a flag through the summary queue and
   the commit pipeline, and ``seq_err`` is set by the commit that restarts
   the index. An overflow that drops the close before its commit sets
   ``seq_err`` with ``overflow`` and the emptied index.

Torn ``CAPTURE`` copy
   ``status_word`` in ``tse_search_ctrl`` was cleared by ``rst_core_n``
   through the reset tree while ``pclk`` could still take it on the
   acknowledge event, which the ``pclk`` side blocks only two edges after
   the reset through its synchronizer. The word now has no reset and
   changes only on a status request, which ``pclk`` sends after it has
   taken the last word, so a core reset leaves it whole. ``RESULT``'s core
   word already had no reset. The ``pclk`` registers that the core copies
   (terms, table, ``RANGE``, ``LINK``) keep their reset, which the register
   map requires, and a copy that ``presetn`` disturbs is never used
   (Clocking and resets, Crossings).

Reset bound
   ``constraints/tse_top.sdc`` bounded every path from both reset pins by
   one ``clk_core`` period. It now adds ``set_max_delay 5.0`` from the pins
   to the four reset synchronizers, the reset trees keeping one period. On
   the placed top of the first run the six synchronizer endpoints had a
   required time of 4.64 ns (first stage of a cross-domain synchronizer,
   ``D``) and 4.78 ns (``RESET_B``) against 0.03 ns of ideal-wire delay.

Tests before and after
----------------------

The bench case ``capture_order`` reads ``CAPTURE`` every two ``pclk``
cycles through 48 restarts after a core reset each, 48 restarts in one
run, 24 pairs of a first close and an out-of-order one 8 to 11 cycles
later, and 36 overflows that drop a restart. Each read must be a state
that the model's index passed through, in order. ``make crossing`` plays
six bench cases with a monitor bound into the RTL that fails when a
qualified-data source changes while its transfer is in flight.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 sources with the new tests
     - release 1.2 sources
   * - ``bash tests/run_bench.sh capture_order``
     - FAIL: ``CAPTURE read 160e0217 after state 10 of 18 (060e0216)``,
       209 stray reads of 3,279 over 83 of 109 watches when run to its end
     - PASS
   * - ``bash tests/crossing/run.sh``
     - FAIL in ``core_reset`` (34 status-word changes in flight, 23 taken
       by ``pclk``), ``both_resets``, ``closes``, ``test_mode`` and
       ``capture_order``: ``status source changed from 06580261 to
       00000000 in a window opened at 16136250 ps``
     - PASS, 6 of 6 cases; ``presetn`` changed the LOAD or START source in
       24 windows of ``apb_reset`` and ``both_resets``, and each such LOAD
       left ``LOADED`` clear and each such search gave no candidate
   * - the twelve earlier bench cases
     - PASS
     - PASS
   * - sign-off mutants, ``--only lock,design,bench,mutants,coverage``
     - not run
     - PASS, 26 of 30 and 18 of 20 in control; before ``capture_order``
       the draw's ``slot_valid_q[0]`` mutant of the new overflow term
       survived (25 of 30)

The ``capture_order`` overflow segment catches the overflow rule in 13 of
its 36 trials, since the window is a few cycles wide. The crossing
monitor's window ends are read from the RTL's internal names and are our
reading where the specification gives no timing.

@@RUNS@@
