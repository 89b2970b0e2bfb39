Top rebuilt with wider supply underpasses (build/top9a)
=======================================================

The top was laid out again from its floorplan for the electromigration
miss at its supply taps (issue 10, finding 1), with the second ECO round's
setup margin raised for the setup path that sign-off found after it, and
two attempts at the APB table's clock reach (finding 3). Each figure names
its run; the commits are those of this record's changes.

Supply underpasses
------------------

What showed it: the grid step of ``make handoff`` on the top's
``--release`` run of build/top8 (runs/11-grid-margin.txt)::

    top    VSS   Metal5        2.9762   2.20um    1.3528      2   67.64  (860.08, 26.49) mA/um
    top    VSS   TopVia1       1.2092     1cut    1.2092    1.4   86.38  (860.08, 48.45) mA/cut
    FAIL top VSS TopVia1: 86.4% of the DC limit, above 70%

Cause read from the database: a column of the outer rail passes under the
inner bar on Metal5 and lands on TopVia1 at both ends. ``flow/top/supply.tcl``
gave the underpass and its landings the width of the column, the slices'
2.2 um pin strap, so each landing held one file of 8 cuts and the underpass
beside the south VSS tap carried its column's whole current in 2.2 um of
Metal5.

Fix (commit 3895cd6): the underpass and both landings are 9 um wide about
the column, with a TopVia1 array of 9 by 8 cuts at each end (12,960 cuts
under the bars, from 1,440). The columns stand 37.8 um apart, so the wide
pieces keep 14 um from the next column. Placement is unchanged by it: the
rebuilt top's post-tree repair and its first sign-off slack equal build/top8's
to the picosecond (-1.125886 ns before the first ECO round in both).

Reading of the solver's via currents (commit 03df6cd): the first grid
check on the rebuilt base (``signoff run signoff/tse_top.toml -D
work=top9a -D variant=base --only power,ir -j 4 --out
build/pw-top9a-base``, then ``make grid-margin`` on it) read TopVia1 at
141.5 %. Its current file showed why: the solver lays its nodes 2.52 um
apart and joins the cuts near one node into one resistor, so a landing of
72 cuts is 9 resistors::

    Metal5,856.7200,48.4500,TopMetal1,860.0800,48.4500,3.973e-04
    Metal5,860.0800,48.4500,TopMetal1,860.0800,48.4500,1.285e-03
    Metal5,862.6000,48.4500,TopMetal1,860.0800,48.4500,8.621e-04
    (six more at y = 50.97 and 53.49)

``scripts/grid_margin.py`` had given each resistor the cut count of the
nearest via, one cut for these single-cut vias. It now gives each via of the
net to the resistor whose lower node lies nearest the via's centre and
shares the resistor's current among the cuts it gathered. The check still
fails on its bad input (``make grid-margin-bad``: slice VDD Metal1 at
284.1 %).

.. list-table::
   :header-rows: 1

   * - figure, 1.25 x the peak-search power
     - build/top8 (release run), old reading
     - build/top8 (release run), cuts gathered
     - build/top9a base, cuts gathered
   * - top power (slices at 25.66 mW)
     - 160.44 mW
     - 160.44 mW
     - 159.99 mW
   * - IR, both levels, VDD / VSS
     - 0.892 % / 0.853 %
     - 0.892 % / 0.853 %
     - 0.672 % / 0.632 %
   * - TopVia1, worst cut, VSS
     - 86.4 %
     - 43.2 %
     - 14.3 %
   * - TopVia1, worst cut, VDD
     - 75.3 %
     - 37.7 %
     - 15.7 %
   * - Metal5 underpass, VSS
     - 67.6 %
     - 67.6 %
     - 47.8 %
   * - verdict
     - FAIL
     - PASS
     - PASS

So the old figure of 86.4 % was the reading's, not the grid's: on the
gathered reading build/top8 stood at 43.2 %. Its Metal5 underpass, at
67.6 %, was the element next to the aim, and the wider underpass takes it to
47.8 % while the wider path draws more of each tap's current (8.6 mA at
1.25 x through the one beside the south VSS tap, from 3.0 mA).

APB table words
---------------

Finding 3 asks for no register over 150 um from its clock driver. On
build/top8, 592 ``pclk`` registers were, nearly all in the APB table, whose
32 words each hang from one clock gate with their registers spread up to
1,434 um along the spine (``post_global_place`` on build/top9 measured the
widest word before moving it).

Two ways were run from the same floorplan and stopped:

1. A placement region for each word (8 x 4 boxes of 75 x 123 um in the
   spine). Timing-driven global placement stopped with ``[CRITICAL RSZ-2008]
   buffering pin _32819_/X: wire step options empty`` on the APB reset net,
   whose loads lay in all 32 boxes; with that net held from the resizer it
   stopped again on a port buffer's net into the boxes (``input5256/X``).
   That version of ``flow/top/regions.tcl`` was not committed.
2. Each word's gate and registers drawn to 0.1 of their distance from the
   word's centroid after global placement (``TOP_TABLE_CLUSTER``, build/top9).
   Placement and the tree passed (post-tree setup +0.017 ns, 55 hold
   buffers against 591), but the words crowded the middle of the spine:
   legalization moved cells 7.4 um on average (3.4 um on build/top9a) and
   global routing was still in overflow after 30 extra iterations and began
   to strip the clock tree's non-default rules
   (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
   clknet_2_2_0_clk_core_regs``). The run was stopped there.

``TOP_TABLE_CLUSTER`` stays in ``flow/top/config.mk`` at 0, which leaves
the words where global placement puts them. A factor that spreads the words
over the spine's free rows, or a gate for each region of the spine, has not
been run. Finding 3 stays open.

Second ECO round
----------------

On build/top8 the second round printed +0.100 ns of setup after repair and
sign-off then read -0.044 ns on its database, through an ``sg13g2_inv_1`` on
119 fF and an ``sg13g2_buf_1`` on 203 fF. The round now repairs setup to
0.2 ns (``flow/top/eco.tcl``, commit 3895cd6); the first round stays at
0.1 ns.

The rounds on build/top9a (``make top-eco2 TOP_WORK=build/top9a``, commit
bd94836):

.. list-table::
   :header-rows: 1

   * - figure
     - base (routed)
     - round 1
     - round 2
   * - sign-off setup, slow (``--only slack``)
     - -1.126 ns, 14 endpoints
     - +0.077 ns
     - +0.194 ns
   * - sign-off hold, fast
     - -0.015 ns, 1 endpoint
     - +0.044 ns
     - +0.048 ns
   * - the round's own setup after repair
     - -
     - +0.049 ns
     - +0.097 ns (repaired towards 0.2 ns)
   * - register clock pins buffered for slew
     - -
     - -
     - 11
   * - nets rerouted
     - -
     - 1,616
     - 647

Base and round 1 equal build/top8's to the picosecond. Round 2's repair
stopped at +0.097 ns against its 0.2 ns aim, about where build/top8's
stopped (+0.100 ns), yet sign-off read +0.194 ns on its database where it
read -0.044 ns on build/top8's: the difference lies in the reroute of the
round's nets, not in the margin, which the repair did not reach. The
pending row for the setup path was removed (commit after bd94836).

Sign-off and release
--------------------

- ``signoff run signoff/tse_top.toml -D variant=eco2 -j 12 --record``
  (commit ed08d9a): SIGNOFF PASS, 30 checks, setup +0.194 ns slow, hold
  +0.048 ns fast, power 160.42 mW with each slice at 25.66 mW, IR 0.45 %
  (excerpt in ``runs/12-top-signoff.txt``).
- ``signoff run signoff/tse_top.toml -D variant=eco2 --release -j 8 --out
  build/release/tse_top`` (commit 89e6aca): SIGNOFF PASS, 31 checks,
  release bar passed, ``record`` within 2 %.
- ``make signoff-own`` (commit 89e6aca) passed every step: four-state reset,
  floorplan checks, scan chains (all 50 chains 446 to 474 flops, 5.9 %) and
  the shift simulations, clock-tree figures, flat timing (setup +0.194 ns
  ``clk_core`` and +0.326 ns ``pclk`` slow, hold +0.052 and +0.061 ns fast)
  and the grid margin (``runs/12-grid-margin.txt``: IR 0.672 % VDD and
  0.640 % VSS at 1.25 times, worst electromigration TopMetal1 50.0 %).
- ``make handoff`` on those two sign-off runs passed its GDS readback,
  grid, pin and chain steps and wrote its manifest. Its drop maps are
  ``runs/tse_top_VDD_drop.png`` and ``runs/tse_top_VSS_drop.png``.

Clock tree on the closing database (``make clock-tree``, slow corner):
``clk_core`` flops 2.793 to 3.444 ns (skew 0.651 ns), ``pclk`` 0.472 ns,
slice clock pins 1.161 to 1.653 ns, 592 ``pclk`` and 61 ``clk_core``
registers over 150 um from their driver: as on build/top8, since the
placement is the same.
