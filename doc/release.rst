Release notes
=============

Release 1.2
-----------

Release 1.2 mends three faults of release 1.1 and is built as a new run of
both levels from their sources, with the slice's RTL unchanged.

- ``SEQ_ERR`` could reach ``CAPTURE`` beside the index from before the
  restart that it reports, or with ``VALID`` at 0 just after one, because
  the bit was set when the out-of-order close was taken and the index
  changed only when its summary was committed, some cycles later. The
  bit is now set by that commit, or with ``OVERFLOW`` and the emptied index
  when an overflow drops the close first (interface specification, The
  index).
- A core reset could tear the ``CAPTURE`` copy. The core's status word was
  cleared through the reset tree while ``pclk`` might still take it on the
  acknowledge event, and the ``pclk`` side blocks that event only two edges
  after the reset. The status word now has no reset, as the search result
  word already had (Clocking and resets, Crossings).
- Both reset pins were bounded by one ``clk_core`` period, where the
  clocking notes require 5 ns to the reset synchronizer of each domain.
  The constraints now give that bound, and the integration notes and the
  hand-off constraints state it.
- The slice's ECO round gave each scan output a port buffer that also drove
  the chain's last flop's functional loads, on 8 of its 30 outputs. Inside
  the slice those paths then followed the top's load on the pin, far above
  the slice's 10 fF port load, and the flat run of the first 1.2 layout
  missed setup by 0.318 ns. The loads now move to a logic buffer of their
  own, and a third ECO round closes the slice (runs/17).

``RESULT`` (release 1.1) is now part of the sources, so ``make signoff``
builds it with the rest of the top, and no ECO stage follows. The release
1.1 ECO scripts and patch stay in ``eco/`` and run at commit 1986cee.
Port budgets, outline, macros, supply grid and the edge, layers and group
of every pin are those of release 1.1, while the pins' positions along
their edges come from the new run, so the 1.2 LEF replaces the earlier
ones. The function, search time and register map are unchanged apart from
the three mends.

Release 1.2 is the layout that ``make signoff`` rebuilds at commit 121cb9e.
One ``make signoff`` in a fresh clone at that commit, with ``build/`` an
empty link under /var/cache, ran for 169 min and gave SIGNOFF PASS at
``tse_slice`` (30 checks) and ``tse_top`` (31 checks, ``record`` 22 of 22),
and every own check passed, flat timing among them (runs/17). In the same
clone ``signoff run --release`` gave SIGNOFF PASS on the top (31 checks,
``record`` 22 of 22, 24 min) and the slice (30 checks, 14 min), and
``make handoff`` built the 1.2 views (72 files, 15 of 15 inputs as sign-off read them, both
sign-offs PASS, GDS readback, grid margin, pins and chains pass, manifest
PASS, in 5 min).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, ``func``, slow, top alone
     - +0.034 ns
     - +0.203 ns
   * - hold slack, ``func``, fast, top alone
     - +0.035 ns
     - +0.037 ns
   * - slice setup and hold slack
     - +0.151 and +0.056 ns
     - +0.303 and +0.056 ns
   * - flat setup slack, ``clk_core``, slow
     - +0.034 ns
     - +0.218 ns
   * - power at the peak-workload search
     - 160.12 mW
     - 159.33 mW
   * - IR drop, VDD
     - 5.28 mV (0.44 %)
     - 5.85 mV (0.487 %)
   * - grid margin at 1.25 x, worst electromigration
     - 0.660 % VDD, 51.14 %
     - 0.694 % VDD and 0.728 % VSS, 65.58 % (top VSS Metal1)
   * - cell area, wire length
     - 992,061 um2, 5,460,097 um
     - 975,792 um2, 5,356,539 um
   * - ``clk_core`` skew over the top's registers, slow
     - 0.674 ns
     - 0.323 ns
   * - reset pins to the reset synchronizers
     - 7.5 ns bound
     - 5 ns bound, met with 3.85 ns to spare

Release 1.1
-----------

Release 1.1 adds the read-only register ``RESULT`` at 0x01C (interface
specification, Search result), which gives the candidates and the core
cycles of the last search, so that the analyzer's software can size its
candidate buffer and show how selective a search was. Nothing else in the
function changes, and search time is as in release 1.0 (526 cycles on the
workload's full search). The pins, their order, the outline, the macros,
the supply grid and the port budgets are those of release 1.0.

The change was made as an ECO on release 1.0's routed top, which ``make
signoff`` rebuilds to the byte. The RTL, model and bench changes are the
patch ``eco/release-1.1.patch``, applied by make to a copy of the sources.
The ECO stage (``eco/top/eco1.tcl``, ``make top-eco1``) copies the new
registers and their cones from the patched netlist, adds one AND-OR gate
ahead of each of the 27 ``apb_rdata`` registers for the read path, gives
the new registers leaf clock buffers of their own, stitches them into
their clock's chains, moves each new cell whose pins' access points lie
under released wires to a free place, and routes the nets that it touched
with the released wires held in place (runs/15).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
   * - ECO database
     - ``build/top/results/ihp-sg13g2/tse_top/eco1/6_final.odb``, built on
       release 1.0's ``eco2`` database
   * - sign-off configuration
     - ``signoff/tse_top_eco1.toml``: the top's locked limits, a frozen
       table against the 1.0 routed top, equivalence with the patched
       netlist, the patched bench, mutants and coverage, and the kit's extra
       DRC rules
   * - cells added, moved, resized
     - 302 added (56 registers), none of the released cells moved, resized
       or removed
   * - nets rerouted
     - 449 (302 new, 138 whose pins changed, 9 released wires moved); 680
       on the fourth database (commit b98c4e0), whose stage left new cells
       under released wires

Release 1.1 is the layout that ``make signoff`` rebuilds at commit
a31eaac. One ``make signoff`` in a fresh clone at that commit, with
``build/`` an empty link under /var/cache, ran for 6 h 46 min (runs/15,
Seventh one-piece run). It rebuilt release 1.0's databases to the byte and
gave SIGNOFF PASS at ``tse_slice`` (30 checks) and ``tse_top`` (31 checks),
the 1.0 own checks passed, the ECO stage built its database (sha256
6ef811d86a6be5a4..., the database that ``build/top11`` had signed off on
its own), ``signoff run signoff/tse_top_eco1.toml -j 12`` gave SIGNOFF
PASS (32 checks, DRC with the kit's main and extra rules in 12,062 s and
LVS among them), and the own checks passed on the ECO database. In the
same clone ``signoff run --release`` gave SIGNOFF PASS on the ECO database
(32 checks, 31 min) and on the slice (30 checks, 12 min), and ``make
handoff`` built the 1.1 views (72 files, 15 of 15 inputs as sign-off read
them, the ``tse_slice`` and ``tse_top_eco1`` sign-offs PASS, GDS readback,
grid margin, pins and chains pass, manifest PASS, in 5 min).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, ``func``, slow
     - +0.143 ns
     - +0.034 ns
   * - hold slack, ``func``, fast
     - +0.045 ns
     - +0.035 ns
   * - power at the peak-workload search
     - 159.55 mW
     - 160.12 mW
   * - IR drop, VDD
     - 5.28 mV (0.44 %)
     - 5.28 mV (0.44 %)
   * - cell area, wire length
     - 985,315 um2, 5,410,658 um
     - 992,061 um2, 5,460,097 um
   * - mutants, coverage
     - 26 of 30 and 18 of 20, 100 %
     - 26 of 30 and 18 of 20, 100 % (patched copy)
   * - grid margin at 1.25 x, worst electromigration
     - 0.661 % VDD, 50.08 %
     - 0.660 % VDD, 51.14 % (top VSS Metal1)
   * - ``clk_core`` skew over the top's registers, slow
     - 0.473 ns
     - 0.674 ns

The own checks (``make eco1-own``) passed on the ECO database: the
floorplan check, scan chains and shift (50 of 50 chains, two seeds),
clock-tree figures, flat timing and the grid margin. ``make
eco1-compare`` gives the figures beside release 1.0's
(``runs/15-eco1-compare.txt``).

Open for release 1.1: the ``clk_core`` skew over the top's registers
(0.674 ns against the aim of 0.35 ns), and the bench, which checks
``RESULT`` against ``BUSY`` only to within one APB read (README, Open
items).

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- ``RESULT`` at 0x01C, which read 0 in release 1.0.
- ``clk_core`` and ``pclk`` each have new leaf buffers (6 and 4) for the
  new registers. Four of the ``clk_core`` leaves hang, two each, from two
  nets whose loads lie 450 to 600 um from their drivers, which made the
  93 released registers under those nets 0.14 to 0.20 ns later
  (``cfg_data[4]`` at 3.512 ns against 3.310 ns for the latest register
  in 1.0), so the ``clk_core`` skew over the top's registers grew from
  0.473 to 0.674 ns (runs/15, Why the released clk_core registers came
  later).
- The 12 ``clk_core`` chains hold 460 or 461 registers and the 6 ``pclk``
  chains 451 or 452 (446 to 459 before). Scan ports and chain order at the
  ports are unchanged.
- Setup slack of ``clk_core`` at the top fell from +0.143 to +0.034 ns on
  the same released path (``load_word_q[2]`` to ``cfg_data[6]``). Its cells
  are unchanged. Both of its clocks come later, the launch by 0.147 ns and
  the capture by 0.159 ns (their leaves hang from the two nets above),
  which gains 0.012 ns; its data path is 0.122 ns slower, 0.082 ns of it
  at the ``sg13g2_a22oi_1`` that drives ``_20972_``, a wire that the stage
  did not reroute and that carries 0.011 pF more beside the ECO's wires
  (``report_checks`` on both databases with their sign-off extractions,
  ``runs/15-setup-path.txt``).

Release 1.0
-----------

Release 1.0 hands ``tse_top`` to the analyzer's chip team. The block is the
indexed trace search engine in IHP SG13G2, one top level with four copies of
the hardened slice ``tse_slice``, at 133.33 MHz on ``clk_core`` and 50 MHz on
``pclk``. The views, pins, budgets and supply taps are described in the
Integration notes. This note records which databases and sign-off runs the
release was built from and what they reported.

Release 1.0 is signed off at both levels. One ``make signoff`` from a clean
checkout at commit 7f322d1 rebuilt both levels to GDS, with their ECO
rounds, and gave SIGNOFF PASS at ``tse_slice`` (30 checks) and at
``tse_top`` (31 checks, the record among them), and the project's own
checks passed (runs/14, fifth run). The release bar (``signoff run
--release``) passes at both levels on that run's databases. The commits
after 7f322d1 change only documents, run records and the rounding of the
hand-off's tap table, so ``make signoff`` at the release's commit rebuilds
the same layout.

Identification
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - repository commit of the flow, constraints and checks
     - 7f322d1
   * - top database
     - ``build/top/results/ihp-sg13g2/tse_top/eco2/6_final.odb`` (sha256
       8baf10e40fbc71bc...)
   * - slice database
     - ``build/slice/results/ihp-sg13g2/tse_slice/eco2/6_final.odb`` (sha256
       762fd1db6551fa2b...)
   * - sign-off runs
     - ``signoff run signoff/tse_slice.toml -j 4`` and ``signoff run
       signoff/tse_top.toml -D variant=eco2 -j 12``, both inside ``make
       signoff`` (``build/signoff/tse_slice``, ``build/signoff/tse_top``)
   * - release runs
     - ``signoff run signoff/tse_slice.toml --release -j 4 --out
       build/release/tse_slice``: SIGNOFF PASS, 30 checks, ``record`` 21 of
       21. ``signoff run signoff/tse_top.toml -D variant=eco2 --release -j 8
       --out build/release/tse_top``: SIGNOFF PASS, 31 checks, ``record``
       22 of 22, release bar passed.

The fourth run (commit 47c6ac9) built both databases to the byte and the
same sign-off figures. It stopped at the grid-margin check, whose reading
of a cell's supply pin changed in commit 7f322d1 (below).

The hand-off was built with ``make handoff`` from ``build/signoff/tse_top``
and ``build/signoff/tse_slice`` with ``HANDOFF_VERDICTS`` at its default,
PASS (since release 1.1, ``make handoff HANDOFF_RELEASE=1.0`` into
``build/handoff/1.0``). The GDS readback (four slices and three SRAM kinds placed), the
grid margin, pin and chain steps passed, and the manifest, at commit
0d7acc1, lists 72 files and finds all 15 inputs as sign-off read them.
``make handoff-readback-bad`` still sees the readback fail on a copy
without a slice layout.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``tse_slice``
     - ``tse_top``
   * - verdict
     - PASS (release bar passed)
     - PASS (release bar passed)
   * - setup slack, ``func``, slow corner
     - +0.151 ns
     - +0.143 ns
   * - hold slack, ``func``, fast corner
     - +0.056 ns
     - +0.045 ns
   * - setup and hold slack, ``shift``
     - +32.65 ns and +0.056 ns
     - +20.29 ns and +0.045 ns
   * - DRC violations
     - 0 of 862 rules, main and extra, in the sign-off run (the release
       run ran the 590 main rules)
     - 0 of the 590 main rules
   * - power over the peak-workload search
     - 25.67 mW
     - 159.55 mW, each slice at 25.67 mW
   * - static IR drop
     - 0.10 % (1.17 mV)
     - 0.44 % (5.28 mV)
   * - placed cells and cell area
     - 18,107, 414,721 um2
     - 41,830, 985,315 um2
   * - die
     - 1,705.92 x 771.12 um
     - 3,476.16 x 2,256.66 um

Project checks
~~~~~~~~~~~~~~

All from ``make signoff-own`` inside the same ``make signoff`` run.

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
       shift simulation (two seeds)
   * - flat timing across the hierarchy
     - setup +0.143 ns ``clk_core`` and +0.293 ns ``pclk`` at the slow
       corner; hold +0.052 ns ``clk_core`` and +0.081 ns ``pclk`` at the
       fast corner
   * - clock tree
     - ``clk_core`` skew 0.473 ns slow over the top's flops, ``pclk``
       0.235 ns; 16 ``clk_core`` and 511 ``pclk`` flops over 150 um from
       their driver (aims 0.35 ns and none: missed, reported)
   * - grid margin at 1.25 times the peak-search power, both levels
     - IR VDD 0.661 %, VSS 0.615 % (budget 2 %); worst electromigration
       TopMetal1 50.08 %, Metal1 49.35 %, Metal5 47.85 %, TopVia1 15.79 % of
       the LEF DC limit (aim 70 %)

Open items at release
~~~~~~~~~~~~~~~~~~~~~

- The clock tree misses its skew and reach aims (above) after three
  attempts (runs/12, runs/13). Sign-off's timing and clock-slew checks
  include the tree as built and pass.
- The grid-margin check's reading of a cell's supply pin changed in commit
  7f322d1 (runs/14). Where a pin covers the Metal1 rail, the solver's file
  sends the rail's current through the pin's node, and the check read that
  current on a 0.26 um finger: 83.5 % of the DC limit at one VSS pin of the
  top. It now reads the cell's own current on the finger and the whole
  current on the 0.44 um rail (49.35 %). The solver's source was not read.
- The grid-margin check's reading of the solver's via currents changed in
  an earlier commit (runs/12): a resistor's current is shared by the cuts
  that it gathers.
- The top's DRC ran the kit's main rules only, as sign-off does at a release
  over 10,000 cells.
- Mutant survivors of both levels are listed in their sign-off reports and
  in the run records (top 26 of 30 and 18 of 20 in control, slice 28 of 30
  and 17 of 20).
- The TopMetal2 widths in the tap table were rounded to the nearest 0.1 um
  before commit 0d7acc1, some of them below the current's need; they are
  now rounded up.

Changes
~~~~~~~

This is the first release, so there is no earlier hand-off to compare with.
Release 1.0 was first named at commit 13b9301 on databases built stage by
stage (build/slice and build/top9a). It now names the one-piece run's
databases. Their top has the clock fanout guard and its own ECO rounds, and
gives setup +0.143 ns and 159.55 mW against +0.194 ns and 160.42 mW on
build/top9a. The slice is the layout of the current ``flow/slice/eco.tcl``
(runs/14, third run).
