Release 1.0
===========

Release 1.0 hands ``tse_top`` to the analyzer's chip team. The block is the
indexed trace search engine in IHP SG13G2, one top level with four copies of
the hardened slice ``tse_slice``, at 133.33 MHz on ``clk_core`` and 50 MHz on
``pclk``. The views, pins, budgets and supply taps are described in the
Integration notes. This note records which databases and sign-off runs the
release was built from and what they reported.

Release 1.0 is signed off at both levels. ``signoff run`` gives SIGNOFF
PASS at ``tse_slice`` and at ``tse_top``, and the project's own checks pass.
The release bar (``signoff run --release``) passes at both levels. ``make signoff`` has not passed in one piece; both levels
were built and signed off stage by stage. The slice's ECO rounds in
build/slice ran ``flow/slice/eco.tcl`` as it was before commit a29d5a9, so
``make signoff`` now rebuilds another slice layout (runs/14, third run).

Identification
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - repository commit of the flow and constraints
     - bd94836 for the top's layout and ECO rounds (build/top9a, runs/12);
       ed08d9a for its sign-off
   * - top database
     - ``build/top9a/results/ihp-sg13g2/tse_top/eco2/6_final.odb`` (sha256
       c3b368cb506a9221...)
   * - slice database
     - ``build/slice/results/ihp-sg13g2/tse_slice/eco2/6_final.odb`` (sha256
       7e983f8571d90294...)
   * - top sign-off run
     - ``signoff run signoff/tse_top.toml -D variant=eco2 -j 12 --record``,
       SIGNOFF PASS, 30 checks (``build/signoff/tse_top``,
       runs/12-top-signoff.txt)
   * - top release run
     - ``signoff run signoff/tse_top.toml -D variant=eco2 --release -j 8
       --out build/release/tse_top``: SIGNOFF PASS, 31 checks, release bar passed
   * - slice sign-off runs
     - ``signoff run signoff/tse_slice.toml -j 4`` (``build/signoff/tse_slice``,
       SIGNOFF PASS, 30 checks) and ``--release -j 4 --out
       build/release/tse_slice``, SIGNOFF PASS, release bar passed

The hand-off is built with ``make handoff`` from ``build/signoff/tse_top``
and ``build/signoff/tse_slice`` with ``HANDOFF_VERDICTS`` at its default,
PASS: the GDS readback (four slices and three SRAM kinds placed), the
grid margin, pin and chain steps passed, and at commit 3a1ab15, with a clean
work tree, the manifest lists 72 files and finds all 15 inputs as sign-off
read them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tse_slice``
     - ``tse_top``
   * - verdict
     - PASS (release bar passed)
     - PASS (release bar passed)
   * - setup slack, ``func``, slow corner
     - +0.290 ns
     - +0.194 ns
   * - hold slack, ``func``, fast corner
     - +0.055 ns
     - +0.048 ns
   * - setup and hold slack, ``shift``
     - +32.79 ns and +0.055 ns
     - +20.33 ns and +0.048 ns
   * - DRC violations
     - 0, main and extra rules
     - 0, main rules
   * - power over the peak-workload search
     - 25.66 mW
     - 160.42 mW, each slice at 25.66 mW
   * - static IR drop
     - 0.10 %
     - 0.45 % (5.39 mV)
   * - die
     - 1,705.92 x 771.12 um
     - 3,476.16 x 2,256.66 um

Project checks
--------------

All from ``make signoff-own`` on the two sign-off runs above (commit
89e6aca, log kept as ``build/runlogs/signoff_own_top9a.keep``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - pass (``make fourstate``)
   * - floorplan checks
     - slice and top pass, and each fails on its spoiled copy
   * - scan chains and shift
     - 50 chains, own chains 446 to 459 flops (2.8 %), all chains 5.9 %;
       every chain returns its pattern in the slice's and the whole chip's
       shift simulation
   * - flat timing across the hierarchy
     - setup +0.194 ns ``clk_core`` and +0.326 ns ``pclk`` at the slow
       corner; hold +0.052 ns ``clk_core`` and +0.061 ns ``pclk`` at the
       fast corner
   * - clock tree
     - ``clk_core`` skew 0.651 ns slow over the top's flops, ``pclk``
       0.472 ns; 61 ``clk_core`` and 592 ``pclk`` registers over 150 um from
       their driver (aims 0.35 ns and none: missed, reported)
   * - grid margin at 1.25 times the peak-search power, both levels
     - IR VDD 0.672 %, VSS 0.640 % (budget 2 %); worst electromigration
       TopMetal1 50.0 %, Metal5 47.9 %, TopVia1 15.7 % of the LEF DC limit
       (aim 70 %)

Open items at release
---------------------

- ``make signoff`` in one piece from a clean checkout has not given
  SIGNOFF PASS at both levels (runs/14). Its first run (commit 5d79b67)
  stopped in the top's floorplan on a ``make -j`` race (fixed, commit
  7b5c505); the second failed the top's ``electrical`` check on a clock
  root with 16 loads (guard added, commit bed46dc); the third (commit
  13b9301) signed the slice off and failed the top on the guard's names,
  a buffer named as its net (fixed, commit bee5b1b). That third layout,
  with the names changed by ``make top-names``, passes sign-off at the
  top and the release bar at both levels, and ``runs/signoff.csv`` holds
  its figures from commit 3635922 on, so the released build/top9a no
  longer matches the record after this release's commit. On that layout
  the project's grid-margin check fails at one Metal1 finger of a VSS pin
  (83.5 % of the DC limit at 1.25 x, aim 70 %), where the solver's model
  routes the rail's current through the cell's pin node (runs/14). The released databases are
  those of the stage-by-stage build, which pass.
- The clock tree misses its skew and reach aims (above) after three
  attempts (runs/12, runs/13). Sign-off's timing and clock-slew checks
  include the tree as built and pass.
- The grid-margin check's reading of the solver's via currents changed in
  this release (runs/12): a resistor's current is shared by the cuts it
  gathers. Read as before, build/top8's tap vias stood at 86.4 %, and the
  widened underpasses would read 141.5 %; both are the old reading's, not
  the grid's.
- The top's DRC ran the kit's main rules only, as sign-off does at a release
  over 10,000 cells.
- Mutant survivors of both levels are listed in their sign-off reports and
  in the run records.

Changes
-------

This is the first release, so there is no earlier hand-off to compare with.
