Interface figures measured on the RTL
=====================================

The interface specification gave the search time as a bound that no run had
tried with dense or clustered candidates, and left several figures open
(the edges after a reset, the close window, the summary queue, the
``CAPTURE`` lag, the LOAD time and the STATUS latency). We measured each
one on ``tse_top`` with a bench of its own and wrote the figures that the
design meets into the specification.

Bench
-----

``runs/18-figures/figures_tb.sv`` drives ``tse_top`` directly in Verilator
(``clk_core`` 7.5 ns, ``pclk`` 20 ns, inputs on falling edges, internal
events sampled 0.1 ns before each rising edge, so that "edge N" is the edge
that samples it). For the search figures it closes blocks 0 to 1023, 8
cycles apart, each with one record whose timestamp makes it a candidate or
not; term 0 has no fields and a window of ``[0, 1000]`` and the truth table
holds only entry 0x3FF, so every superblock survives level 1. ``CYCLES`` is
read from ``RESULT`` and agreed with the bench's own count in every run.
``runs/18-figures/build.sh`` builds it (and, with an argument, a copy with
another ``NUM_TERMS``), ``runs/18-figures/run.sh`` runs every measurement
into ``build/figures/results`` with at most four simulations at once, and
``runs/18-figures/fit.py`` checks bound forms against the searches. At
commit 5d70545, in a fresh clone, ``run.sh`` ran for 17 min 44 s with
every simulation ending cleanly.

Search time
-----------

``RESULT.CYCLES`` for a search of ``[0, 1023]``, 1,024 blocks held,
``cand_ready`` high:

.. list-table::
   :header-rows: 1

   * - candidates
     - placement
     - ``CYCLES``
   * - 0
     - none
     - 528
   * - 256
     - one in each slice of every superblock
     - 531
   * - 256
     - every block of one slice, or of slices 0 and 1
     - 532
   * - 256
     - slice 2, a close every 8 cycles during the search
     - 532
   * - 16
     - blocks 0 to 15, the superblock read last
     - 538
   * - 448
     - blocks 16k to 16k+6 of every superblock
     - 534
   * - 256
     - blocks 768 to 1023
     - 648
   * - 256
     - blocks 0 to 255
     - 673
   * - 1,024
     - every block
     - 1,105

With at most four candidates in each superblock the worst was 532 over 101
placements without closes. Over 4,967 searches with closes it was 533 for
closes every 8 to 16 cycles from the START write (1,760 searches) and 534
for closes that begin before it (slice 0, two closes 13 and 2 cycles before
the START edge, among 2,784 searches with closes before START or in random
patterns around it). A superblock-entry write
during the first level-1 read delays the first survivor by a cycle, and a
summary write in a slice's idle read slot just before its first read shifts
that slice's reads by one. Later in the search the survivor FIFOs hide both.

Each slice reads a superblock's four blocks in 8 cycles and the merger
spends ``c + 1`` cycles on a superblock of ``c`` candidates. Between the
walker and the merger each slice holds about 11 results (the 8-entry result
FIFO, the output register and the merger's 2-entry buffer), so a cluster
stalls the walker and every superblock with more than 7 candidates adds
``c - 7``: 528 + 16 x 9 + 1 = 673 for blocks 0 to 255, 528 + 64 x 9 + 1 =
1,105 for every block. ``fit.py`` over 203 searches (23 fixed placements
and 180 random ones, up to every block a candidate)::

    529 + sum max(0,c-7)                          failures  30 of 203, least slack -6
    544 + sum max(0,c-7)                          failures   0 of 203, least slack 9
    532 + C                                       failures   0 of 203, least slack 4

The specification gives 544 + the sum of ``max(0, c - 7)``. The design
review's earlier estimate of about C + 64 + 18 cycles gives 338 for blocks
0 to 255, against 673.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - item
     - measured
   * - records and closes after ``rst_core_n`` rises
     - ignored at edges 1 and 2, taken from edge 3
   * - APB setup phase after ``presetn`` rises
     - at edge 1 or 2 never answered in 12 cycles, from edge 3 answered at
       the next edge
   * - writes to ``ID``, ``PARAM``, ``STATUS``, ``CAPTURE``, ``RESULT``
     - ``apb_slverr`` low, values unchanged
   * - core reset between a block's records and its close
     - the block is not returned (returned without the reset)
   * - ``rst_core_n`` alone, 24 phases
     - the writable registers keep their values, and ``CAPTURE`` reads 0 at
       every edge after the first at which ``CORE_RESET`` reads 1
   * - latest close in a search
     - 14 cycles before the START edge with no summary ahead, 22 at worst
       with one being written ahead (57 patterns)
   * - summary queue
     - a third close 2 to 7 cycles after two others is dropped with
       ``OVERFLOW`` alone, whatever its number; with a restarting close
       still waiting ``SEQ_ERR`` is set too
   * - ``CAPTURE`` lag at 50 MHz, 16 ``pclk`` offsets, 100 trials each
     - 347.45 ns with no close ahead, 402.45 ns with one a cycle ahead
       (to the edge that ends the read's access phase)
   * - LOAD
     - 94, 58 and 40 cycles at 10, 8 and 6 terms, as 2 + 6 x ``NUM_TERMS``
       + ``TABLE_SIZE`` / 32
   * - STATUS after the load report or the end beat
     - the fourth ``pclk`` edge in all 72 trials over three builds

Not measured
------------

RTL simulation does not resolve a synchronizer late, so the "fourth edge"
after a reset and the "fifth edge" of STATUS come from the synchronizer
depths in the RTL. The ``CAPTURE`` lag from the RTL's timing is about
412.5 ns at worst, and 27.5 ns more if both toggle synchronizers resolve
late. The search bound with closes was tried only with at most four
candidates in each superblock, and searches with a link only through
``test=workload``.
