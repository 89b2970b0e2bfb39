Closing the rebuilt top: ECO estimates, rounds and sign-off
==========================================================

This record follows the rebuilt top (runs/10) from its routed base to
sign-off. The base is ``build/top7`` (flow of commit f6727a7, 8 threads),
whose detailed routing ended with no violation and on which sign-off's slack
check gave -1.126 ns of setup in the level-1 scan and -0.015 ns of hold.

The first round's estimate against sign-off
-------------------------------------------

The first ECO round (``flow/top/eco.tcl`` as of commit d2c5bb0) printed
+0.106 ns of setup and +0.051 ns of hold after its repair, and its routing
ended with no violation and no antenna net. Sign-off's slack check on its
database (``--only slack -D variant=eco``) read::

    fail setup/func/slow_1p08V_125C: -0.56773 ns (at least 0),
      u_l1_scan.entry_q[49]$_DFF_P_/Q to u_l1_scan.possible_q[3]$_DFFE_PP_/D;
      3 of 17292 endpoints miss, by 1.088 ns in all
    figures: period_ns=7.5 setup_slack_ns=-0.56773 hold_slack_ns=0.042843

The worst path ran through ``fanout27765``, an ``sg13g2_buf_1`` that the
round's ``repair_design`` had added, on 222 fF at 1.15 ns of slew. The round
read sign-off's extraction and nothing else: with no source of estimates set,
the resizer gives the nets that it makes or changes no wire at all, so each
new buffer looked free. A probe on the round's database, with the same
extraction, gave the same -0.568 ns path as sign-off, so the extraction is
read correctly; only the changed nets are wrong.

Two changes followed (commits d505515 and a2ec993):

- ``estimate_parasitics -placement`` first, then sign-off's extraction on
  top of it, so that unchanged nets keep their extracted wires and changed
  nets get placement estimates. The resizer refuses to start while edits
  made outside it wait for new estimates (EST-0104 at the first port
  buffer), so the pair is repeated after the antenna diodes and, in round 2,
  after the moved loads.
- Setup is repaired in the functional mode, with ``scan_en`` and
  ``test_mode`` held at 0 as sign-off's ``func`` mode holds them. Left free,
  the scan enable's path into the clock gates' enables (-1.128 ns at 7.5 ns,
  a shift-mode path with 40 ns) stood first among the misses.

With both, the first round printed +0.102 ns after repair, and sign-off
read -0.239 ns (4 endpoints, 0.516 ns in all), again in the level-1 scan:
an ``sg13g2_buf_2`` on 344 fF and an ``sg13g2_a22oi_1`` on 106 fF, whose
nets the round had rerouted after resizing cells on them. The second round
on that database (``make top-eco2-route``) printed +0.108 ns and sign-off
read -0.186 ns (2 endpoints, 0.191 ns in all), hold +0.060 ns.

Placement estimates against the extraction
------------------------------------------

``scripts/wire_rc_probe.tcl`` sampled every 23rd signal net of the first
round's database (1,665 nets) and compared the wire capacitance of sign-off's
slow extraction with the placement estimate of the platform's wire RC, and
``scripts/wire_rc_ratio.py`` summed them by size (``PROBE_ODB`` the first
round's ``6_final.odb``, ``PROBE_SPEF`` sign-off's slow SPEF of it, then
again with ``PROBE_C_SCALE=1.35`` and ``PROBE_R_SCALE=1.205``). The ratio
script fails on a line it can't read; on a copy with one figure spoiled it
did (``unread line``).

.. list-table::
   :header-rows: 1

   * - extracted wire capacitance
     - nets
     - extracted over estimated, platform RC
     - the same, RC scaled
   * - under 5 fF
     - 704
     - 1.108
     - 0.821
   * - 5 to 20 fF
     - 461
     - 1.230
     - 0.911
   * - 20 to 50 fF
     - 251
     - 1.257
     - 0.931
   * - 50 to 100 fF
     - 117
     - 1.320
     - 0.978
   * - 100 fF and over
     - 132
     - 1.355
     - 1.003
   * - all
     - 1,665
     - 1.310
     - 0.970

Routes run longer than their Steiner trees, and sign-off scales capacitance
by 1.12 at the slow corner, so the estimate fell short by a third on the long
nets where the repairs' cells sit. The ECO now scales the platform's signal
wire RC by 1.35 on capacitance and 1.35/1.12 on resistance (commit d003be9),
which brings the long nets to within 3 %.

Rounds with scaled estimates
----------------------------

The same base was copied to ``build/top8`` and the first round ran again
with the scaled estimates (commit d003be9, 8 threads). It printed +0.049 ns
of setup after repair, short of its 0.1 ns margin, and sign-off's slack
check on its database read::

    figures: period_ns=7.5 setup_slack_ns=0.076922 hold_slack_ns=0.043843

the first time that a round's database met setup and hold in sign-off's
view. Its routing needed a second antenna round and left 2 antenna nets.

.. list-table::
   :header-rows: 1

   * - round, estimates on changed nets
     - own figure after repair
     - sign-off setup, slow
     - sign-off hold, fast
   * - 1, none (top7, commit d2c5bb0)
     - +0.106 ns
     - -0.568 ns, 3 endpoints
     - +0.043 ns
   * - 1, platform RC (top7, commit a2ec993)
     - +0.102 ns
     - -0.239 ns, 4 endpoints
     - +0.041 ns
   * - 2 on the above, platform RC (top7)
     - +0.108 ns
     - -0.186 ns, 2 endpoints
     - +0.060 ns
   * - 1, scaled RC (top8, commit d003be9)
     - +0.049 ns
     - +0.077 ns
     - +0.044 ns

The full sign-off of that database (``signoff run signoff/tse_top.toml -j 12
--record``, commit 7e5896d, kept in ``build/signoff-top8-eco1``) passed 27
checks, DRC and LVS among them, and failed three:

- ``antenna``: net26527 on Metal3 at ``_46567_/A`` (ratio 492.43) and
  net22220 on Metal4 at ``place22220/A`` (254.76), the two that the round's
  own check had left.
- ``clocks``: 11 of 8,180 register clock pins over 150 ps of slew at the
  typical corner, worst 181.46 ps at
  ``u_apb_regs.gen_table[5].u_word.value[27]``. That register's gated clock
  net (a level-3 buffer of the word's gate tree, ``sg13g2_buf_16``) drives 4
  registers spread from x = 2,017 to 2,657 um: the APB table's words hang
  from one gate each and their registers lie along the spine, as finding 3
  of issue 10 describes.
- ``levels``: the slice's report in ``build/signoff/tse_slice`` predates the
  RTL change of commit f6727a7 (``tse_gated_reg.sv``, ``tse_apb_regs.sv``,
  ``tse_search_ctrl.sv``, all in the top), so the slice's full sign-off runs
  again at the current RTL.

Round 2 (commit dc8199e) repairs the antennas first, as before, moves far
register clock pins to a nearer leaf of their tree where one has room, and
now also gives each register clock pin over 0.16 ns of slow-corner slew a
buffer of its own beside it. The 11 failing pins read 0.187 to 0.240 ns at
the slow corner, and every pin under the limit at most 0.175 ns.

Second round and sign-off
-------------------------

Round 2 (``make top-eco2-route TOP_WORK=build/top8``, commit dc8199e)
repaired the 2 antenna nets, moved 8 far register clock pins to a leaf,
buffered the 11 slow clock pins, printed +0.100 ns of setup after repair and
rerouted 493 nets. Two more antenna rounds left no antenna net and no router
violation. The full sign-off of its database (``signoff run
signoff/tse_top.toml -j 10 --record``, kept in
``build/signoff-top8-eco2-first``) passed 28 checks::

    FAIL  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.044 ns (at least 0),
      u_l1_scan.entry_q[58]$_DFF_P_/Q to u_l1_scan.possible_q[0]$_DFFE_PP_/D;
      1 of 17292 endpoints miss, by 0.044 ns in all
    PASS  antenna      1 of 1 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

Its ``levels`` check also failed, because the slice's own sign-off was
running again beside it and had emptied ``build/signoff/tse_slice``. The
antenna and clock-slew misses of round 1 are gone, and hold is +0.047 ns at
the fast corner.

The setup miss sits in the same structure as every miss since the rebuild:
the level-1 scan's compare logic lies strung along the spine's south edge
(the orange cells of ``runs/tse_top_units.png``), so its small cells drive
long wires (an ``sg13g2_buf_1`` on 203 fF, ``sg13g2_nand4_1`` cells on 54
and 56 fF). Round 1 had left this path positive; round 2's reroutes of the
nets around it took 0.12 ns back. Two ways remain and neither has been run:
a third round with the same estimates, or a placement region that keeps
``u_l1_scan`` together, which needs the top laid out again. The miss is
listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - round 1 (build/top8 eco)
     - round 2 (build/top8 eco2)
   * - setup, slow
     - +0.077 ns
     - -0.044 ns, 1 endpoint
   * - hold, fast
     - +0.044 ns
     - +0.047 ns
   * - antenna nets (sign-off)
     - 2
     - 0
   * - register clock pins over 150 ps at typ
     - 11
     - 0
   * - DRC, LVS
     - pass, pass
     - pass, pass

Clock tree
----------

``make clock-tree-top`` on round 2 with sign-off's extraction (slow corner;
``build/runlogs/clock_tree_top8.log``):

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - first pass, second ECO round
     - rebuilt top, second ECO round
   * - ``clk_core`` flop insertion and skew
     - 2.471 to 2.994 ns, 0.523 ns
     - 2.794 to 3.443 ns, 0.650 ns
   * - ``pclk`` skew
     - 0.336 ns
     - 0.460 ns
   * - slice clock pins
     - 1.046 to 1.200 ns
     - 1.161 to 1.653 ns
   * - flops over 150 um, ``clk_core`` and ``pclk``
     - 15 and 641
     - 61 and 592

The tree's aims (under 0.35 ns of skew, no register over 150 um from its
driver) are missed, and the rebuilt top's tree is worse than the first
pass's. The far ``pclk`` registers are the APB table's words, each behind
one clock gate with its registers along the spine. Placing each word beside
its gate, or a gate per region, needs the top laid out again and has not been
run.

Hand-off and grid
-----------------

``make handoff`` ran on the second round's database with
``HANDOFF_TOP_SIGNOFF=build/signoff-top8-eco2-first``,
``HANDOFF_SLICE_SIGNOFF=build/release/tse_slice`` and ``HANDOFF_VERDICTS``
widened to ``PASS OPEN FAIL``, since the top is not signed off. The manifest
found all 15 inputs as sign-off read them and recorded the top's verdict as
FAIL (slack, levels). The GDS readback passed, and ``make
handoff-readback-bad`` failed the readback on the emptied and the
abstract-only slice copies as it must. The grid step's excerpt is
``runs/11-grid-margin.txt``, and the top's drop maps from that first
hand-off are ``runs/tse_top_VDD_drop.png`` and ``runs/tse_top_VSS_drop.png``
(their shape holds; their scale is that of 116.56 mW; both files now hold the maps of runs/12).

Flat timing on the same extraction gave, in ns::

    slow  flat   setup clk_core -0.044  pclk +0.300  (fails: the path above)
    fast  slice  hold  clk_core +0.055
    fast  top    hold  clk_core +0.047  pclk +0.060
    fast  flat   hold  clk_core +0.052  pclk +0.060

The target stops at its first failure, so it was run with ``make -i`` to
reach the fast corner after the slow flat session failed.

Power at the peak search
------------------------

The full sign-off of round 2 counted each slice at 14.69 mW, the slice's
whole-run power, because it ran while the slice's own sign-off was being
redone and had emptied ``build/signoff/tse_slice``. It read 116.56 mW and
0.53 % of IR drop for the top. The top's ``--release`` run on the same
database, after the slice's run had ended (SIGNOFF PASS, 30 checks, power
25.66 mW over the window), counted the slices at 25.66 mW::

    note: each tse_slice counts with the 25.66 mW of its own run
    FAIL  record       21 of 22 items passed
      fail power_mw: 160.44, recorded as 116.56 (within 2.33)

Its other checks but setup passed, ``levels`` among them. The power and IR
figures were recorded again from the release run's database (``--only
power,ir --record --out build/pw-top8``), and the hand-off's grid step and
tap currents were rebuilt on ``build/release/tse_top``.

With the slices at 25.66 mW the grid step fails::

    VDD            1.06         7.51         10.71     0.892      2.00
    VSS            1.15         7.03         10.23     0.853      2.00
    FAIL top VDD TopVia1: 75.3% of the DC limit, above 70%
    FAIL top VSS TopVia1: 86.4% of the DC limit, above 70%

IR stays well inside its budget, but the single-cut TopVia1 arrays where the
Metal5 bars meet the TopMetal1 taps carry 1.21 mA a cut on VSS. Finding 1
of issue 10 asked whether these arrays needed widening; at the true peak
power they do. ``flow/top/supply.tcl`` must give them more cuts in the next
layout of the top. The hand-off therefore stopped at its grid step, and its
manifest was not written in that run.
