make signoff in one piece (issue 10, finding 6)
===============================================

Both runs were made on a fresh clone of the repository at ``/work/fresh``
with ``build/`` an empty link to ``/var/cache/tse-fresh``, by
``make signoff`` alone (it empties ``build/`` first). Times are UTC on
2026-12-25.

First run: commit 5d79b67
-------------------------

Started 09:41. The slice ran to its second ECO round and its abstract, and
``make -j 2 signoff-slice top-build`` began. The top's floorplan then
stopped::

    make --no-print-directory top-eco2
    make[3]: *** No rule to make target '/work/fresh/build/top/results/ihp-sg13g2/tse_top/base/2_1_floorplan.sdc', needed by '/work/fresh/build/top/results/ihp-sg13g2/tse_top/base/2_floorplan.sdc'.  Stop.
    make[2]: *** [flow/top.mk:64: top-finish] Error 2
    make[1]: *** [Makefile:61: top-build] Error 2

Cause: the ``-j 2`` reached the flow's own Makefile through the jobserver.
That Makefile writes ``2_1_floorplan.sdc`` as a side file of the step that
writes ``2_1_floorplan.odb``, so under ``-j`` it looked for the ``.sdc``
before the step had run. Stage by stage, without ``-j``, the step always ran
first. Fix (commit 7b5c505): every call of the flow's Makefile runs with
``-j1`` (``flow/slice.mk``, ``flow/top.mk``); the log now shows ``-j1 forced
in submake: resetting jobserver mode``. The run was stopped at 11:24 during
the slice's sign-off.

Second run: commit 7b5c505
--------------------------

Started 11:24:37.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - slice to GDS, two ECO rounds, abstract
     - done by 12:50; the abstract LEF is the same file as build/slice's
       (sha256 6894b60b...), its GDS and Liberty views are not
   * - slice sign-off (``signoff run signoff/tse_slice.toml -j 4``)
     - SIGNOFF PASS, 30 checks: setup +0.151 ns slow, hold +0.056 ns fast,
       25.67 mW, die 1,315,500 um2 (goal met), DRC 3 of 3 in 3,988 s
   * - top to GDS
     - sign-off's slack run on the base: setup -0.833 ns slow, 17 of 17,291
       endpoints, worst ``u_l1_scan.entry_q[31]`` to
       ``u_l1_scan.possible_q[6]``; hold -0.029 ns fast at
       ``u_sb_lo.u_macro/A_ADDR[3]`` (build/top9a: -1.126 ns and -0.015 ns)
   * - top ECO round 1
     - sign-off's slack run: setup +0.055 ns, hold +0.033 ns
   * - top ECO round 2, then the top's sign-off (``signoff run
       signoff/tse_top.toml -D variant=eco2 -j 12``)
     - SIGNOFF FAIL, 29 passed; failed ``electrical`` and ``record``:
       setup +0.219 ns slow, hold +0.037 ns fast, 159.52 mW; DRC, LVS,
       antenna, levels and goals pass
   * - the whole target
     - ``make: *** [Makefile:56: signoff] Error 2`` after 247 min; the own
       checks (``signoff-own``) did not run

The failing items, one for each mode and corner::

    FAIL  electrical   13 of 19 items passed, 264 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_search_ctrl.bitmap_clk/X 16 (at most 8)

``record`` compares the run with ``runs/signoff.csv``, which holds build/top9a's
figures::

    FAIL  record       20 of 22 items passed, 0 s
            fail excepted_endpoints: 12506, recorded as 12510 (within 0.02)
            fail wire_length_um: 5.4134e+06, recorded as 5.7072e+06 (within 1.14e+05)

It fails because this top is another layout (below), not because of a
fault in it.

Cause read from the tree (``4_1_cts.log`` of the run): the 128 registers of
``u_search_ctrl.bitmap_clk`` lie in 89 by 192 um. The H pattern's segments
at levels 1 to 3 are 1 or 2 units of 18.9 um, under the 100 um between
buffers (``CTS_BUF_DISTANCE``), so those levels got no buffer, and the root
buffer ``clkbuf_0_u_search_ctrl.bitmap_clk`` drives the 16 level-4 buffers
itself. In build/top9a the same registers were spread wider and the root
drove four level-2 buffers. The fanout limit of 8 binds the leaves
(``CTS_CLUSTER_SIZE``), not the tree's inner levels, and the ECO rounds do
not repair clock nets. The fresh top placed differently from build/top9a
because its slice's Liberty views differ by picoseconds (for example
0.30771 against 0.30956 ns on one arc).

``make signoff`` stops at this failure, so the project's own checks did not
run in this piece.

Fanout guard
------------

``flow/top/clock_fanout.tcl`` now runs first in ``post_cts.tcl``: a clock
buffer with more than ``TOP_CLOCK_FANOUT`` (8) loads gets a level of
``sg13g2_buf_16`` below it, one for each group of at most 8 loads taken
along x, at the group's centre. On this run's placement (the clock tree
step alone, four threads) it printed::

    clock_fanout: clknet_0_u_search_ctrl.bitmap_clk had 16 loads, now 2 buffers
    clock_fanout: 1 clock nets split

and no clock net of the step's database has over 8 loads. build/top9a's
tree has none either (its ``4_cts.odb`` and its second round's database
were read), so the guard leaves that tree as it is. A third one-piece run
with the guard, which must also renew ``runs/signoff.csv`` for the
``record`` check if its layout is not build/top9a's, was not made in this
session. Why the fresh slice is not build/slice's layout is told below (third
run): build/slice's ECO rounds were made with an older ``eco.tcl``.

Third run: commit 13b9301
-------------------------

Started 15:53:19 on a fresh clone, with the fanout guard (commit bed46dc).

Why a fresh slice is not build/slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's logs end each step with the first 20 digits of the sha1 of the
step's database. Between this run's slice and build/slice they are equal
at every step of the base run: synthesis (the netlists differ only in the
source paths, ``/work/fresh`` against ``/work/main``), floorplan
(``4123a690...``), placement (``c950b2c5...``), the tree (``b1c2a0f4...``),
and detailed routing (``685bb2d9...``). The global-route database's digest
differs, but its DEF, written from both, and its ``route.guide`` are the
same files, and the base run's final netlist and SPEF are the same but for
the SPEF's date. The runs part in the first ECO round: build/slice's round
was made at 00:41 on 2026-12-24, before commit a29d5a9 changed
``flow/slice/eco.tcl`` (the round now reads the extraction named for each
corner and prints the slack before and after). Its log shows 22 hold
buffers from -0.264 ns at ``u_ts.u_macro/A_DIN[33]``; this run's shows 17
from +0.040 ns. The flow repeats itself at its pinned thread counts; the
release's slice was made from an earlier script, not by another draw.

Course of the run
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage (times from the results' dates)
     - result
   * - slice base run to GDS (16:32), two ECO rounds and the abstract (17:03)
     - the abstract LEF is build/slice's file again (sha256 6894b60b...)
   * - slice sign-off (``signoff run signoff/tse_slice.toml -j 4``), 18:13
     - SIGNOFF PASS, 30 checks: setup +0.15065 ns slow, hold +0.055606 ns
       fast, 25.667 mW, wire 1.2534e6 um, DRC 3 of 3 in 4,188 s; the
       second run's figures to the digits printed there
   * - top synthesis (17:04), tree (17:28), GDS (18:07)
     - the guard printed ``clock_fanout: clknet_0_u_search_ctrl.bitmap_clk
       had 16 loads, now 2 buffers``; sign-off's slack run on the base:
       setup -0.661 ns, hold -0.015 ns
   * - top ECO round 1 (18:35), round 2 (19:14)
     - round 1 slack run: setup +0.054 ns, hold +0.050 ns
   * - top sign-off (``signoff run signoff/tse_top.toml -D variant=eco2
       -j 12``), 19:36
     - SIGNOFF FAIL, 22 passed; failed ``gatesim``, ``equiv``, ``rtl``,
       ``structure``, ``crossings``, ``power``, ``ir``, ``parasitics``
       and ``record``; slack, electrical (fanout included), clocks, DRC,
       LVS, antenna, routing, levels and goals pass
   * - the whole target
     - ``make: *** [Makefile:56: signoff] Error 2`` after 223.6 min
       (``real 223m34s``); the own checks did not run

Every failure but ``record`` has one cause, the guard's names: each new
buffer was named after the net that it drives. Seven checks stopped on
the final netlist::

    ERROR rtl          0 of 1 items passed, 20 s
            error run: yosys exited with 1: .../layout/final.v:110129: ERROR: Cannot add cell `\clkfanout_0_clknet_0_u_search_ctrl_bitmap_clk' because a signal with the same name was already created at .../layout/final.v:39506.7-39506.52!

and sign-off's extraction of those two nets could not be read back::

    FAIL  parasitics   0 of 3 items passed, 183 s
            fail slow_1p08V_125C: 2 of 41384 loaded nets have no or partial parasitics (unrouted or open?): clkfanout_0_clknet_0_u_search_ctrl_bitmap_clk, clkfanout_1_clknet_0_u_search_ctrl_bitmap_clk

    [WARNING STA-1652] .../parasitics/fast_1p32V_m40C.spef line 427589, pin clkfanout_0_clknet_0_u_search_ctrl_bitmap_clk:25 not found.

A SPEF node ``NET:25`` reads as pin 25 of an instance called ``NET`` when
there is one. The flow's own final report of the ECO rounds shows the same
warning 288 times (``6_report.log`` of ``eco2``), and the ECO rounds read
those extractions, so the two nets were repaired without their wires.
``record`` failed as in the second run (wire length 5.4107e6 against
5.7072e6 um, excepted endpoints 12506 against 12510), and ``power_mw`` was
not measured.

Fix: the guard names its buffer ``clkfanout_buf_STEM`` and its net
``clkfanout_net_STEM``, and stops if either name exists. For this run's
database, ``make top-names`` (``flow/top/names.tcl``) gives the two
buffers and nets those names on the routed top and writes variant
``eco2n``: no cell, pin, wire or placement changes. Its final report reads
the flow's extraction with no STA-1652 warning (288 on ``eco2``).

After the run, on its databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step ran from the run's clone (``/work/fresh``, commit 13b9301, with
``flow/top.mk`` and ``flow/top/names.tcl`` as in commit bee5b1b) or from a
second clone on the same ``build/`` folder, each sign-off run with its own
``--out``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make top-names`` (variant ``eco2n``)
     - 2 buffers and nets renamed; final report without STA-1652
   * - ``signoff run signoff/tse_slice.toml -j 3 --record --out
       build/signoff-record/tse_slice`` (commit 13b9301)
     - SIGNOFF PASS, 29 checks; slice rows of ``runs/signoff.csv`` renewed
       (commit 0c90682)
   * - ``signoff run signoff/tse_top.toml -D variant=eco2n -j 12 --record``
     - SIGNOFF PASS, 30 checks: setup +0.143 ns slow, hold +0.045 ns fast,
       159.55 mW, IR 5.28 mV (0.44 %), wire 5.41e6 um, DRC, LVS, antenna,
       parasitics 3 of 3, electrical 19 of 19, clocks 16 of 16, crossings
       10 of 10; top rows renewed (commit 3635922)
   * - ``signoff run signoff/tse_slice.toml --release -j 4 --out
       build/release/tse_slice`` (commit 0c90682)
     - SIGNOFF PASS, 30 checks, ``record`` 21 of 21
   * - ``signoff run signoff/tse_top.toml -D variant=eco2n --release -j 8
       --out build/release/tse_top`` (commit 3635922)
     - SIGNOFF PASS, 31 checks, ``record`` 22 of 22
   * - own checks (``fourstate``, both floorplan checks, scan chains and
       shift at both levels, ``clock-tree``, ``flat-timing``), on ``eco2n``
     - all pass. Flat timing: setup +0.143 ns ``clk_core``, +0.293 ns
       ``pclk`` slow; hold +0.052 ns ``clk_core``, +0.081 ns ``pclk`` fast.
       Scan: own chains 446 to 459 flops, whole chip 50 of 50 chains shift
   * - ``make grid-margin``
     - **FAIL**: ``top VSS Metal1: 83.5% of the DC limit, above 70%``; IR at
       1.25 x 0.661 % VDD and 0.615 % VSS (limit 2 %); the other layers
       pass (TopMetal1 50.1 %, Metal5 47.9 %, TopVia1 15.8 %)
   * - ``make handoff TOP_FINAL_VARIANT=eco2n``
     - manifest PASS (15 of 15 inputs as sign-off read them), GDS readback
       PASS, then stops at its grid step on the same failure

Clock tree of this top (``make clock-tree``, slow corner): ``clk_core``
skew 0.473 ns over 5,499 flops, ``pclk`` 0.235 ns; 511 ``pclk`` and 16
``clk_core`` flops over 150 um from their driver (build/top9a: 0.651 ns,
0.472 ns, 592 and 61). The aims (0.35 ns, none over 150 um) are still
missed.

The Metal1 reading. The worst segment runs from the VSS rail at
(2464.555, 1334.34) to (2464.600, 1333.845) um, 0.1737 mA at 1 x, inside
``wire26348`` (``sg13g2_buf_4``, a repeater of ``u_sb_hi.read_data[12]``
on a 58.6 fF net). Its middle lies 0.03 um below the 0.44 um rail, so the
check takes the width of the cell's VSS finger there (0.26 um). The cell's
own power in sign-off's ``power/instances.tsv`` is 0.64 uW, about 0.5 uA.
The rows of ``ir/VSS.current.csv`` along that rail (y 1334.34) give:

.. list-table::
   :header-rows: 1

   * - resistor (um)
     - current at 1 x
   * - rail 2463.42 to 2464.555 (fed by 71 uA from the west and 103 uA
       down the via stack from the TopMetal1 strap at x 2464.4)
     - 173.7 uA
   * - finger 1: 2464.555, 1334.34 to 2464.600, 1333.845
     - 173.7 uA
   * - on from that node: to 2464.815, 1334.61, and the rail to 2465.575
     - 0.12 uA
   * - rail 2465.835 to 2466.865, and finger 2 (2466.865 to 2467.125 at
       y 1333.6)
     - 94.3 and 78.9 uA
   * - rail 2467.125 to 2467.39, where both join
     - 173.1 uA

The file has no rail resistor between x 2464.555 and 2464.86, where the
first finger's shape covers the rail. What enters finger 1 (173.7 uA)
equals, within 0.6 uA, what leaves by finger 2 and the rail beside it
(173.1 uA), and no listed resistor joins them; the path between is not in
the file, and is taken to be the solver's connection of the cell's pin
shapes to one node of the instance. Read so, the rail's current crosses
the cell through its pin node, and the check divides it by a finger's
width where the metal that carries it is the 0.44 um rail with the finger
over it (0.217 mA at 1.25 x on 0.44 um would be 49 %). This was read from
the current file; the solver's source was not read. build/top9a has a rail
segment beside it with 0.156 mA (x 2465.7 to 2467.9), which the check read
at the rail's width. The check is left as written this session; its
failure stands, open, and how a segment that joins a rail to a pin node
is to be measured is the next step.

Fourth run: commit 47c6ac9
--------------------------

Started 20:59:51 on a fresh clone of a new machine, with the guard's
names apart (commit bee5b1b). The machine was faster than the third run's:
the whole target took 142 minutes to the own checks.

.. list-table::
   :header-rows: 1

   * - stage (times from the results' dates)
     - result
   * - slice base run, two ECO rounds and the abstract (21:47)
     - the four views written, each corner in its own session
   * - slice sign-off, 22:31
     - SIGNOFF PASS, 30 checks: setup +0.150647 ns slow, hold +0.055606 ns
       fast, 25.667 mW, IR 0.097 %; the second and third runs' figures to
       the digit
   * - top synthesis (21:47), GDS (22:28), ECO round 1 (22:46), round 2
       (23:09)
     -
   * - top sign-off (``signoff run signoff/tse_top.toml -D variant=eco2
       -j 12``), 23:21
     - SIGNOFF PASS, 31 checks, ``record`` 22 of 22: setup +0.143226 ns
       slow, hold +0.045237 ns fast, 159.546 mW, IR 5.28 mV (0.44 %),
       wire 5,410,658 um, cell area 985,315 um2. These are the figures of
       the third run's top renamed by ``make top-names`` (variant
       ``eco2n``) to the digit
   * - own checks (``make signoff-own``), 23:22
     - ``grid-margin`` FAIL at the same place and figure as on ``eco2n``:
       ``top VSS Metal1: 83.5% of the DC limit, above 70%``. The target
       stopped there, with the other checks that had not yet started left
       out

The new names change nothing in the layout: the ECO rounds that now read
the two nets' wires made the same edits as those of the third run.

Grid margin at a cell's supply pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's current files show the same pattern as the top's finger of
``wire26348``, at a small current. On the VDD rail at y 173.88 um of the
slice, 41.6 uA comes along the rail from x 732.67 to 734.25, where the
rail resistors stop under the pin of ``_13261_`` (``sg13g2_inv_1``,
82 pW in sign-off's ``power/instances.tsv``). The whole 41.6 uA goes
into that pin's finger (to 734.32, 174.542), and the rail goes on from
734.58 with 16.3 uA::

    Metal1,732.6700,173.8800,Metal1,734.2500,173.8800,4.159e-05
    Metal1,734.2500,173.8800,Metal1,734.3200,174.5420,4.159e-05
    Metal1,734.3200,174.5420,Metal1,734.5100,173.2100,1.857e-08
    Metal1,734.5100,173.2100,Metal1,734.5800,173.8800,1.857e-08
    Metal1,734.5800,173.8800,Metal1,736.0200,173.8800,1.628e-05

Here no listed resistor takes the current out of the pin again. The
path from the pin's node back to the rail is not in the file, so the
joints of one pin do not add up to the cell's own current, and the
cell's current has to come from sign-off's power instead. The rail under
the cell's pin is whole in the layout (the pin's own bar,
733.92 to 735.36 um by 173.66 to 174.10 um, lies inside the 0.44 um
rail), and an inverter of 82 pW draws under 0.1 nA.

The check now treats a resistor with one end on a wire and the other on
the shapes of exactly one cell pin as such a joint. It divides the cell's
own current (total power over the supply, at most the joint's current)
by the finger's width, and the joint's whole current by the rail's width.
Every other resistor is measured as before. Commit 7f322d1.

.. list-table::
   :header-rows: 1

   * - figure at 1.25 x (fourth run's databases)
     - before
     - after
   * - top VSS Metal1
     - 83.5 % (0.2171 mA on 0.26 um, ``wire26348``)
     - 49.35 % (the same current on the 0.44 um rail beside it)
   * - top VDD Metal1
     - 47.2 %
     - 47.2 %
   * - slice VDD Metal1
     - 20.0 % (0.052 mA on 0.26 um, ``_13261_``)
     - 18.2 %
   * - slice VSS Metal1
     - 22.9 %
     - 18.5 %
   * - joints read (top VDD, VSS)
     - -
     - 23,098 and 23,165; 9,870 and 9,673 carry current past the cell
   * - verdict
     - FAIL
     - PASS

Every instance that a joint touches was found in the power file. Two
failing cases come with it. ``make grid-margin-bad`` (1 mA on the first
Metal1 resistor) still fails, at 284.1 %. ``make grid-margin-joint-bad``
gives 0.2 mA to the first upright resistor from a rail's line into a
finger (x 40.715, y 150.477 to 151.2 in the slice): at the cells' sign-off
power the check passes with that joint at 56.8 % on the rail, and with
every cell at 1 W it fails at 96.2 % on the finger. A pin-to-pin resistor
across a rail (one cell's finger to the next row's) has neither end on a
wire and is still measured on the pin's width at its middle. The solver's
source was not read. ``make handoff`` on the fourth run's databases, from
the same clone moved to commit 7f322d1, passed every step (grid, pins,
chains, GDS readback, manifest) in 3.7 minutes.

Fifth run: commit 7f322d1
-------------------------

Started 22:38:17 on a fresh clone with the grid-margin rule of commit
7f322d1, beside the fourth run's last hour. ``make signoff`` ended with
``MAKE_RC=0`` after 140 minutes (``real 140m3s``): both levels signed off
and every own check passed.

.. list-table::
   :header-rows: 1

   * - stage (times from the results' dates)
     - result
   * - slice to the abstract (23:19)
     - slice ``eco2/6_final.odb`` equal to the fourth run's (sha256
       762fd1db...)
   * - slice sign-off, 23:57
     - SIGNOFF PASS, 30 checks; every figure equal to the fourth run's but
       the bench's run time
   * - top GDS (23:55), ECO round 1 (00:11), round 2 (00:34)
     - top ``eco2/6_final.odb`` equal to the fourth run's (sha256
       8baf10e4...)
   * - top sign-off, 00:48
     - SIGNOFF PASS, 31 checks, ``record`` 22 of 22: setup +0.143226 ns
       slow, hold +0.045237 ns fast, 159.546 mW, IR 5.28 mV
   * - own checks (``make signoff-own``), 00:58
     - all pass (table below)

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``fourstate``
     - FOURSTATE PASS
   * - floorplan, slice and top
     - every item passes (pin sides, channels 39.84 um, orientations,
       ``clk_core`` 8.16 um clear)
   * - scan chains
     - slice 473 to 474 flops (0.2 %); top own chains 446 to 459 (2.8 %),
       all 50 chains 5.9 %, 32 of 32 slice chains reach the top's ports
   * - scan shift
     - slice 8 chains and whole chip 50 chains, seeds 1 and 2 pass
   * - clock tree, slow corner
     - ``clk_core`` 0.473 ns over 5,499 flops, 0.769 ns with the slices'
       own insertion; ``pclk`` 0.235 ns; 16 ``clk_core`` and 511 ``pclk``
       flops over 150 um (aims missed, reported)
   * - flat timing
     - setup +0.143 ns ``clk_core``, +0.293 ns ``pclk`` slow; hold
       +0.052 ns ``clk_core``, +0.081 ns ``pclk`` fast
   * - grid margin at 1.25 x
     - IR 0.661 % VDD, 0.615 % VSS; worst TopMetal1 50.08 %, Metal1
       49.35 %, Metal5 47.85 %, TopVia1 15.79 %; PASS

After the run, from the same clone moved to commit 0d7acc1 (documents and
the tap table's rounding only), the release bar ran on its databases, each
with its own ``--out``:

- ``signoff run signoff/tse_slice.toml --release -j 4 --out
  build/release/tse_slice``: SIGNOFF PASS, 30 checks, ``record`` 21 of 21,
  in 8 minutes.
- ``signoff run signoff/tse_top.toml -D variant=eco2 --release -j 8 --out
  build/release/tse_top``: SIGNOFF PASS, 31 checks, ``record`` 22 of 22, release bar passed, in 17 minutes.
- ``make handoff``: the GDS readback (four slices and three SRAM kinds placed), the grid margin, pin and chain steps passed, and the manifest, at commit 0d7acc1, lists 72 files and finds all 15 inputs as sign-off read them (4 minutes).
