The top rebuilt with a new pin plan, a registered term hash and a qualified RANGE crossing
=========================================================================================

The top was synthesized and laid out again from commit 107d170 on, with the
slice abstract and the slice database of its second ECO round unchanged.
This record follows the six findings raised against the top of the second
ECO round (runs/09) and gives the runs that were tried, failed ones
included.

Peak-workload power window
--------------------------

Neither sign-off configuration had a ``[power]`` window, so power was the
average over the whole ``test=workload`` run, LOADs and idle time included.
Both now take the unpruned ten-term search of that run alone, from the
bench's ``FIGURE search_start_ns`` to ``search_end_ns``, while the capture
bus carries a random word in every cycle. The workload search uses all ten
terms. Sign-off printed for the top::

    note: activity is counted from 62152.5 to 66101.2 ns of the run's 170922
    note: each tse_slice counts with the 14.69 mW of its own run

.. list-table::
   :header-rows: 1

   * - level, database
     - whole run
     - search window
     - run
   * - slice, second ECO round
     - 14.69 mW
     - 25.66 mW
     - ``signoff run signoff/tse_slice.toml -j 4 --record``, SIGNOFF PASS
   * - top, second ECO round, slices at 14.69 mW
     - 113.00 mW
     - 114.83 mW
     - ``--only power,ir --out build/pw-top``
   * - slice grid at 1.25 x 25.66 mW
     - -
     - VDD 1.32 mV, VSS 1.44 mV, worst via 3.69 % of its limit
     - ``make grid-margin-slice``

Both runs annotated every pin that the check counts (power 3 of 3). The
top's figure with the slices at their window power, and the grid margin of
both levels at it, come from the rebuilt top below.

Pin plan
--------

``flow/top/io_pins.tcl`` had put ``clk_core``, ``rst_core_n``, the test
controls and all 98 scan ports in the 40 um south channel, about 100 pins at
0.48 um, so the clock's non-default rule could not hold at its pin. The scan
ports now lie on the spine's west and east edges beside their chains' ends.
A slice's 16 ports are on its own side, and each of the top's own chains
takes a band of an edge, whose flops the stitching gives it. The south
channel keeps four pins, with ``clk_core`` on Metal4 in its middle and 8 um
free on either side. ``make top-check-floorplan`` (new) holds the placed top
to the plan and failed on the previous top (24 items) and on a spoiled copy
of the new one (``make top-check-floorplan-bad``).

.. list-table::
   :header-rows: 1

   * - figure
     - second ECO round
     - rebuilt top (build/top6 placement)
   * - south pins
     - 102
     - 4
   * - ``clk_core`` to the nearest pin
     - 0.48 um
     - 8.16 um
   * - west, east pins
     - 428, 322
     - 478, 372
   * - top's own chains (flops)
     - 17 (446 to 486)
     - 18 (446 to 459)

The new ``clk_core`` flops (the bitmap register and the START copies)
would have put eleven ``clk_core`` chains 10.8 % from the ``pclk`` ones, so
``CORE_CHAINS`` is 12.

The first placement of the new plan (build/top5) missed setup by 1.624 ns
after placement, from ``cand_ready`` to ``u_merger.buffer_q[1][1]``. Left
free, the merger had settled beside the slices' pins (median x = 1,593 um,
against 3,106 um before), so ``cand_ready`` crossed the spine to the
merger's control and back to the output buffer at x = 3,115 um::

     1    0.25    0.73    0.69    7.85 ^ _45766_/X (sg13g2_mux2_2)
     1    0.00    0.07    0.71    8.56 ^ place19237/X (sg13g2_buf_8)
                                 -1.62   slack (VIOLATED)

The whole merger now joins the east end region, and the next placement
(build/top6) ended at +0.070 ns.

Clock gates per spine region
----------------------------

The tree of the previous top (``make clock-tree`` on its sign-off SPEF) had
0.523 ns of ``clk_core`` skew at the slow corner, and 641 ``pclk`` flops over
150 um from their clock driver, nearly all under the 32 APB table words'
gates, each of whose 32 flops followed its survive bits along the spine. A
gate per mask word, per 64 survive bits and per table byte was tried
(commit 107d170). Read from the clocked databases with placement
parasitics, it made the tree worse:

.. list-table::
   :header-rows: 1

   * - figure, slow corner, placement parasitics
     - previous top (top4 4_cts)
     - gate per word (top6 4_cts)
   * - ``clk_core`` flop insertion
     - 2.760 to 3.342 ns
     - 3.314 to 3.972 ns
   * - ``clk_core`` skew
     - 0.583 ns
     - 0.658 ns
   * - ``clk_core`` flops over 150 um
     - 18
     - 758 (655 under mask-word gates)
   * - ``pclk`` flops over 150 um
     - 641
     - 313
   * - clock nets, with a non-default rule
     - 2,794, 361
     - 3,628, 647

The small gated trees had no leaf buffers, and global routing then held
about 4,000 overflows over the survive table (x = 2,000 to 2,750 um, y over
the whole spine) after ten of its 30 extra iterations, against 4 iterations
to none before. The table bytes, grouped by their gates, had pulled their
wires away from the survive bits. The run was stopped, and the gates are
one per register again (commit f6727a7). The gated trees' upper levels now
take the plain routing rule before global routing. The main trees keep
their rule from the ports to the gates.

Hash path and RANGE crossing in the RTL
---------------------------------------

The last setup miss of the previous top ran from ``u_search_ctrl.hash_address_q``
through the term hash into ``gen_mask[0].mask_q``, where an
``sg13g2_xnor2_1`` and an ``sg13g2_o21ai_1`` drove 75 and 79 fF that repair
left at their size (-0.016 ns, runs/09). LOAD takes at least 56 beats and
bounds no search, so the hash bitmap is now registered once more
(``bitmap_q``) before it fans out to the hash register and the ten mask
registers. LOAD gains one prologue cycle.

RANGE and LINK had been listed as scheme ``other``, which sign-off takes on
the reason alone. The synchronized START event now copies them into
``clk_core`` registers, and the level-1 scan is launched two cycles later,
once the clipped range reads the copies (design review case 16). The
crossing is listed as ``qualified``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 9495f1d RTL)
     - after (commit f6727a7 RTL)
   * - ``search_cycles``, limit 530
     - 524
     - 526
   * - ``linked_search_cycles``
     - 523
     - 524
   * - ``pruned_search_cycles``, limit 100
     - 74
     - 77
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - coverage, lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20

The mutant figures are from ``signoff run signoff/tse_top.toml --only
lock,design,bench,mutants,coverage -j 3 --out build/sf-top2``. The RTL
change moved the draw, and its first draw (on the gate-per-word RTL)
caught 25 of 30. The ``basic`` case gained a section with one superblock per
term that only that term passes at level 1, which caught a mask-word gate's
inverted enable. The survivors of the last draw are these:

- ``'!load_prologue'`` stuck at 1 in ``cfg_valid``: an extra beat in LOAD's
  prologue repeats the previous beat, which the LOAD then writes again.
- ``u_slice1.u_survivors.count_q[1]`` stuck at 0 in ``second_valid``: it
  only disables a one-cycle shortcut (linked search 524 to 526 cycles with
  the mutant in a copy of the RTL), within the limit.
- ``u_slice2.u_walker.block_last_q`` (two mutants): in a plain walk the
  merger ends on any slice's last flag, so slice 2's flag is redundant.
- ``u_l1_scan.read_valid_q`` without reset: it clears at the first clock
  edge, since no read is issued in reset.
- ``u_search_ctrl.load_word_q[4]`` inverted: the table words are still each
  sent once, in another order, ending on the same cycle.

Rebuilt top to global routing
-----------------------------

With one gate per register again (build/top7, commit f6727a7), the top
placed with no setup violation at the slow corner (ideal clocks), and the
floorplan check passed all 70 items (four south pins, ``clk_core`` 8.16 um
from the nearest). At the clocked database, with placement parasitics, the
tree is as before the rebuild:

.. list-table::
   :header-rows: 1

   * - figure, slow corner, placement parasitics
     - previous top (top4 4_cts)
     - rebuilt top (top7 4_cts)
   * - ``clk_core`` flop insertion
     - 2.760 to 3.342 ns
     - 3.143 to 3.725 ns
   * - ``clk_core`` skew
     - 0.583 ns
     - 0.583 ns
   * - slice clock pins
     - 1.419 to 1.471 ns
     - 1.653 to 1.921 ns
   * - ``pclk`` skew
     - 0.299 ns
     - 0.281 ns
   * - flops over 150 um, ``clk_core`` and ``pclk``
     - 18 and 641
     - 66 and 603

The tree's aims (under 0.35 ns of skew, no flop over 150 um from its clock
driver) are not met, and the insertion grew by about 0.38 ns. Global
routing ended with no overflow after 12 extra iterations, and after its
repair the slow corner had +0.041 ns of setup slack and hold was met with
0.05 ns of margin (367 hold buffers).

Detailed routing and sign-off's slack
-------------------------------------

Detailed routing ended with no violation after 31 minutes at 8 threads,
against 1 h 58 min and two violations left on the first pass's south-channel
plan. From its 7th iteration one violation had stayed, Metal4 spacing on
``pclk`` at its north pin among the APB pins, and the last iterations
cleared it. Sign-off's slack check on the routed base (``--only slack -D
variant=base``, the extraction that the ECO round reads) then gave::

    figures: period_ns=7.5 setup_slack_ns=-1.1259 hold_slack_ns=-0.014759

The five setup misses at the slow corner all lie in the level-1 scan, from
``u_l1_scan.entry_q`` to ``possible_q`` and ``found_q``, through cells left
at their smallest size on long wires (an ``sg13g2_buf_2`` on 345 fF at
1.10 ns of slew, an ``sg13g2_inv_1`` on 123 fF, an ``sg13g2_a22oi_1`` on
106 fF). Global routing's estimate had put the same database at +0.041 ns.
The ECO round repairs on that extraction.

ECO round on the rebuilt top
----------------------------

The first ECO round (``flow/top/eco.tcl``, round 1, on the extraction of
``build/top7/eco-signoff``) printed::

    eco: slack before the round
    worst slack max -1.126
    worst slack min -0.015
    eco: 76 antenna nets after routing
    eco: slack after repair, on the extraction read above
    worst slack max 0.106
    worst slack min 0.051
    eco: 1475 nets rerouted
    eco: 0 antenna nets after 1 rounds

Its detailed routing ended with no violation. The figures after repair are
the round's own estimate on the extraction that it read, not sign-off's. At
the time of this record the round's final report, its GDS and sign-off's
runs on the round's database had not ended.
