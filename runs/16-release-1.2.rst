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

Runs
----

First run, commit 1bde3bf
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone, ``build/`` an empty link under
/var/cache, 09:05 to 11:30 (144 min). It stopped at the top's sign-off, as
expected for a change that moves recorded figures, and showed two faults
of its own commit.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slice, two ECO rounds, abstract, sign-off
     - SIGNOFF PASS, 30 checks
   * - top base, sign-off's slack run
     - setup -1.021 ns (``load_term_q[0]`` to the ``gen_mask[6]`` clock
       gate's ``GATE``), 13 endpoints; hold -0.010 ns; recovery in
       ``shift`` -0.038 ns from ``rst_core_n`` to
       ``u_presetn_sync.stage_q[1]``'s ``RESET_B``
   * - top ECO round 1
     - setup -0.230 ns (``u_l1_scan.entry_q[42]`` to ``possible_q[7]``),
       3 endpoints; hold +0.025 ns
   * - top ECO round 2, sign-off
     - SIGNOFF FAIL, 28 passed. Setup +0.148 ns and hold +0.027 ns in
       ``func``, 159.37 mW, 976,080 um2, 5,369,400 um of wire. Failed:
       ``mutants`` (25 of 30, the commit had no ``capture_order``),
       ``slack`` (recovery in ``shift`` -0.099 ns at the same pin) and
       ``record`` (the exception figures that the 5 ns bound moves)

The recovery miss came from the constraint. It named the synchronizer
cells, so the bound covered every pin of them. In ``shift`` the reset
synchronizers pass the pins through, and ``rst_core_n`` then reaches
``u_presetn_sync``'s ``RESET_B`` through the whole core reset tree, about
5 ns. The bound now names the six pins that the reset pins drive directly
(commit 15f0e91), and sign-off's slack run on the same routed base no
longer reports it. The second fault was in the RTL. ``tse_sum_builder``
read ``commit_stage_q`` and ``commit_now`` above their declarations, which
Verilator and Yosys accept and Icarus rejects, so ``make fourstate`` failed
to elaborate. The declarations moved up (commit
36a62b1), and the synthesized netlist is the same apart from source lines.

The exception figures (9 exceptions, 72.5 ns of maximum delays, 12,646
excepted and 43,294 timed endpoints) were recorded by ``signoff run
--only sdc,constrained,exceptions --record`` on this run's routed base,
with the constraints of commit 15f0e91. ``make clock-tree`` on its final
database gave a ``clk_core`` skew of 0.440 ns over the top's registers at
the slow corner (release 1.1: 0.674 ns, 1.0: 0.473 ns), and ``make
scan-chains-top`` own chains of 451 to 461 flops (2.2 %).

One-piece run, commit 15f0e91
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone, ``build/`` an empty link under
/var/cache, 10:48 to 13:32 (164 min, with CI and the first run's last
checks on the machine for part of it). The slice's and the top's base
layouts gave the first run's slack figures to the digit. It stopped in the
own checks at ``flat-timing``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slice, two ECO rounds, abstract, sign-off
     - SIGNOFF PASS, 30 checks: setup +0.151 ns, hold +0.056 ns, 25.67 mW
   * - top, two ECO rounds, sign-off
     - SIGNOFF PASS, 31 checks, ``record`` 22 of 22: setup +0.148 ns
       (``u_l1_scan.entry_q[33]`` to ``possible_q[1]``), hold +0.027 ns,
       159.37 mW, IR 0.485 %, mutants 26 of 30 and 18 of 20, crossings 11
       of 11
   * - own checks
     - four-state, crossing (6 of 6), both floorplan checks, scan chains
       (own 451 to 461, 2.2 %), shift (8 and 50 chains, two seeds), clock
       tree and grid margin (0.716 % of VDD, 0.672 % of VSS, worst
       electromigration 61.02 % on the top's VDD Metal1) pass;
       ``flat-timing`` fails at the slow corner

The reset bound on the closing top, with sign-off's slow extraction
(``runs/16-reset-bound.tcl``, output in ``runs/16-reset-bound.txt``)::

    u_search_ctrl.u_presetn_sync.stage_q[1]$_DFF_PN0_/D    4.62    0.84    3.78 (MET)
    u_core_reset_sync.first_q$_DFF_PN0_/RESET_B            4.63    0.60    4.02 (MET)

Flat timing
~~~~~~~~~~~

``make flat-timing`` reads both levels' netlists and extractions as one
design. Each level alone meets setup, and the flat design misses it inside
two slices::

    slack setup  clk_core    -0.318        0.148        0.151
         -0.318  clk_core  u_slice0/read_pointers_q[14]$_DFFE_PN0P_/Q u_slice0/u_bm_lo.u_macro/A_MEN
         -0.050  clk_core  u_slice3/read_pointers_q[14]$_DFFE_PN0P_/Q u_slice3/u_bm_lo.u_macro/A_MEN

``read_pointers_q[14]`` is the last flop of the slice's chain 4, and the
slice's ECO round gave its ``scan_out[4]`` port a buffer
(``eco_port_buffer_1310562``, ``sg13g2_buf_2``) that drives the flop's
functional loads as well as the port. The slice's sign-off loads the port
with 10 fF. At the top the port's net runs 980 um (1,051 um from
``u_slice3``) to the first repeater on its way to the west edge, so the
buffer takes 1.306 ns where the slice's own run gave it far less, and the
walker's single-cycle step into the SRAM misses. Of the 120 slice output
pins, 108 have their nearest load over 200 um away at the top, which only
matters where the driver inside the slice also feeds logic. Sign-off's
``levels`` check does not judge whether the levels' budgets match, so only
the flat run shows it. Release 1.0 had +0.143 ns flat with the same slice.
Its top's repeaters on that net were not examined.

The budget is broken at every slice output, not only there.
``runs/16-slice-port-loads.tcl`` reads the closing top with sign-off's slow
extraction and a run-time copy of the slice's slow view whose outputs carry
a ``max_capacitance`` of 10 fF. All 120 slice output pins exceed it, from
0.01 to 0.41 pF (``u_slice1/scan_out[7]``, 0.41 pF; ``u_slice0/scan_out[4]``,
0.40 pF; ``runs/16-slice-port-loads.txt``). Where a registered output's
driver feeds nothing else, the top times the larger load through the
slice's view. Only a driver that also feeds logic inside the slice breaks
a path that neither level sees.

One trial ran on the one-piece run's top after it, with no committed
change: the slice's three views in that clone were given the 10 fF
``max_capacitance`` on every output, and ``make top-eco3-route`` ran a
third ECO round on the ``eco2`` database. Its ``repair_design`` repaired
the 120 nets with 2,728 buffers, its setup repair stopped at -2.053 ns on
``scan_out[33]``, and sign-off's slack run on that database read
``output_setup`` -2.333 ns from ``u_slice1/scan_out[7]`` to
``scan_out[33]`` (9 endpoints). The flat run on it did not judge, since
105 drivers had partial parasitics with the flow's netlist. A limit on the
views alone therefore overshoots. Two fixes are left: one buffer placed
beside each slice output pin at the top, which holds the slice's port load
and leaves the slice as signed off, or the slice's ECO round keeping the
functional loads on the flop's own net, as the top's second round already
does for its own scan outputs. The miss stands in ``signoff/pending``. The fast-corner flat
run did not start after the slow one failed, so flat hold is unchecked on
this layout.

In the same clone after the run, ``signoff run --release`` on the top and
the slice, and ``make handoff``, gave the results that the README lists.
