Top clock tree from the spine's shape (issue 10, finding 3)
==========================================================

Finding 3 aims at no register over 150 um from the cell that drives its
clock and at a top skew under 0.35 ns at the slow corner. The closing top
(build/top9a, second ECO round, ``make clock-tree`` on sign-off's
extraction) misses both::

    insertion clk_core flops          5499    2.793    3.047    3.444    0.651
    insertion pclk     flops          2681    2.267    2.436    2.740    0.472
    reach     pclk        592 flops over 150 um from their clock driver, farthest 520 um
    reach     clk_core     61 flops over 150 um from their clock driver, farthest 330 um

Two attempts at the APB table's reach were stopped in runs/12 (a placement
region for each word; the words drawn together after global placement).
This record is the third: the tree itself is built from the spine's shape,
judged at the clock tree stage on build/top9a's placement, with one run
taken on to routing.

Cause read from the tree
------------------------

Reach. Every register over 150 um hangs below a clock gate with few
registers spread along the spine: the 32 APB table words and the term
registers on ``pclk`` (32 registers a gate), and the ten mask gates of
``u_search_ctrl`` on ``clk_core`` (128 a gate). The table word
``gen_table[24]`` spans x = 1,658 to 3,060 um (``4_1_cts.log``, CTS-0023);
the tool's H pattern stops splitting at 8 registers a region
(``CTS_CLUSTER_SIZE``), so each of its leaf buffers drives four registers
in a region of 333 by 162 um.

Skew. Grouped by the gate above them (an own probe on the sign-off
extraction), the gated groups are tight (0.01 to 0.07 ns each) and 0.1 to
0.5 ns later than the port's own registers, whose group alone spans 0.37 ns
(2.793 to 3.165 ns). The port's 2,939 registers cover 3,400 by 570 um. The
tool's H pattern turns at every level, so after six levels its leaf regions
are 425 by 71 um (``4_1_cts.log``: "Sub-region size: 22.5082 X 3.7750",
18.9 um units), and the regions' capacity-limited matching hands leaf
buffers to branch points far away: ``clkbuf_6_33_0_clk_core_regs`` at
x = 1,764 um drives leaf buffers at x = 785 to 1,410 um, and the leaf stage
behind it takes 0.58 to 0.63 ns where the others take 0.12 ns.

Runs at the clock tree stage
----------------------------

Each run is the flow's clock tree step (``do-4_1_cts``, two threads) on
build/top9a's ``3_place.odb``, measured by ``scripts/clock_tree.tcl`` on
the step's database with placement parasitics, so the figures are estimates
and lie below the routed ones. Setup and hold are the step's own metrics
after its repair. Runs at commit 6740422 with the options named.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core skew
     - pclk skew
     - reach pclk / clk_core
     - setup WNS / TNS
     - hold WNS
     - instance area
   * - committed flow
     - 0.583 ns
     - 0.281 ns
     - 603 / 66
     - -2.112 / -56.3 ns
     - -2.929 ns
     - 6,332,270 um2
   * - ``-clustering_unbalance_ratio`` 0.8 and 0.95
     - 0.583 ns
     - 0.281 ns
     - 603 / 66
     - same tree
     -
     -
   * - ``CTS_CLUSTER_SIZE`` 4 (from 8)
     - 0.521 ns
     - 0.283 ns
     - 605 / 67
     - -2.072 / -60.9 ns
     - -3.041 ns
     - 6,368,400 um2
   * - ``CTS_CLUSTER_SIZE`` 2
     - 0.576 ns
     - 0.277 ns
     - 602 / 63
     - -2.072 / -61.7 ns
     - -3.036 ns
     - 6,429,060 um2
   * - gate clones, 150 um (``TOP_GATE_REGION=150``)
     - 0.505 ns
     - 0.359 ns
     - 1 / 9
     - -9.552 / -2,502.7 ns
     - -3.406 ns
     - 6,429,970 um2
   * - gate clones, enables repaired
     - 0.505 ns
     - 0.359 ns
     - 1 / 9
     - -2.241 / -104.9 ns
     - -3.406 ns
     - 6,437,030 um2
   * - port regions, 6 of equal width (``TOP_ROOT_REGION=570``)
     - 1.038 ns
     - 0.250 ns
     - 590 / 70
     - -3.184 / -435.7 ns
     - -4.478 ns
     - 6,343,020 um2
   * - port regions, 6 of equal count
     - 1.360 ns
     - 0.249 ns
     - 592 / 58
     - -2.627 / -267.6 ns
     - -3.990 ns
     - 6,337,560 um2
   * - gate clones and port regions
     - 0.766 ns
     - 0.359 ns
     - 1 / 1
     - -8.512 / -2,400.6 ns
     - -3.780 ns
     - 6,435,420 um2
   * - port regions, balanced (3 rounds, 121 buffers)
     - 0.560 ns
     - 0.160 ns
     - 592 / 58
     - not run
     -
     -
   * - gate clones and port regions, balanced (2,315 buffers)
     - 0.573 ns
     - 0.264 ns
     - 1 / 1
     - not run
     -
     -

What the runs show:

- ``-balance_levels`` is obsolete in this tool version (CTS-0132) and left
  the tree unchanged; ``-clustering_unbalance_ratio`` left it unchanged too.
- Smaller clusters (``CTS_CLUSTER_SIZE`` 4 or 2) deepen the tree by a level
  but do not move its stop: the log still reads "Stop criterion found. Max
  number of sinks is 8", so the leaf regions keep their shape and the
  figures barely move.
- A clock gate for each 150 um square of the spine (``flow/top/gate_clones.tcl``)
  meets the reach aim: the clone stands at the centre of its registers'
  bounding box, so none lies over 150 um from it before legalization. It
  adds 978 clones to 101 of the 105 gates. Without a repair of the enable
  nets that now cross the spine to the clones, setup fell to -9.55 ns at a
  clone's ``GATE`` pin; with ``repair_design`` after the cloning
  (515 buffers) it is -2.24 ns, near the committed tree's -2.11 ns. It does
  not meet the skew aim.
- Splitting the port's registers into six regions of the spine gives each
  region a square tree, but the tool does not equalise the regions'
  insertion: their mean arrivals differed by 1.1 ns (3.55 to 4.69 ns), and
  its own balancing put chains of 12 to 15 delay buffers ahead of the
  ``u_sb_hi`` memory's clock pin instead.
- Delay buffers ahead of the early roots (``flow/top/clock_balance.tcl``)
  bring ``pclk`` to 0.160 ns. ``clk_core`` stays at 0.56 ns, which is the
  spread inside single regions (region 4 alone: 3.350 to 3.910 ns), and the
  balanced tree arrives 1.3 ns later on average, far after the slices'
  clock pins.

Gate clones taken to routing
----------------------------

``make top-eco2 TOP_WORK=build/top10 TOP_CORES=4 TOP_GATE_REGION=150`` at
commit 6740422, from build/top9a's placement (the stages before the tree
copied).

Its tree equals the "gate clones, enables repaired" row above (the same
step at four threads). Global routing then met what the committed flow's
top had not:

.. list-table::
   :header-rows: 1

   * - figure
     - build/top9a (committed flow)
     - build/top10 (gate clones)
   * - instances after the tree
     - 40,085
     - 43,364
   * - clock nets seen by global routing
     - 2,910
     - 5,354
   * - global route
     - 186 s, 12 extra iterations, no overflow
     - 858 s, over 30 extra iterations, no overflow at the end
   * - wire length after global routing
     - 6,639,213 um
     - 7,146,468 um
   * - clock nets whose non-default rule the router dropped
     - 0
     - 12 (``[WARNING GRT-0273] Disabled NDR (to reduce congestion)``, on
       clone nets such as ``u_apb_regs.gen_table[18].u_word.gated_clk_region8``
       and ``clknet_0_u_search_ctrl.survive_clk_region14``)
   * - repair after global routing
     - ``repair_design`` 45 s, then timing repair 141 s
     - ``repair_design`` still at net 3,000 of 44,786 after 30 minutes,
       rerouting and dropping rules as it went

The run was stopped there (11:14 UTC) as not converging. Each clone brings
its own tree and a net under the clock's non-default rule, so the clones
nearly double the clock nets in a spine whose Metal2 is already 44 % used,
and the router gives up the rule that finding 2 restored.

What stays open
---------------

Three attempts at finding 3 have now missed: a placement region for each
APB word (runs/12, stopped in global placement), the words drawn together
(runs/12, stopped in global routing) and a gate for each region of the
spine (this record, stopped after global routing). The best figures on a
database that reached sign-off stay those of build/top9a: ``clk_core``
skew 0.651 ns and ``pclk`` 0.472 ns at the slow corner, 592 ``pclk`` and
61 ``clk_core`` registers over 150 um. The gate clones meet the reach aim
at the tree stage (1 and 9 registers) at the cost of the routing above; no
run here meets the skew aim. Its cause is the tool's tree over the port's
own registers, whose spread inside one square region of the spine is
already 0.56 ns, and the lack of balancing between the trees below gates
and region buffers. The options stay in ``flow/top/config.mk`` at 0, which
builds the tree as build/top9a has it. Sign-off's timing and clock-slew
checks include the tree as built, and both pass.
