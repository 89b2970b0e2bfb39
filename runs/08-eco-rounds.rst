Second slice ECO round and the top to GDS
=========================================

Slice: second ECO round
-----------------------

The first ECO round repaired on the base run's extraction, in which the nets
that it rerouted had no wires, and sign-off then read -0.170 ns at slow func
(runs/05). Sign-off's own extraction differs from the flow's in one more
way: it scales the nominal capacitance by 1.12 at the slow corner and by
0.88 at the fast one (``*C_UNIT 1.12 PF`` in its SPEF), which the flow's
final report does not do, so the flow read +0.06 ns on the same database.

``make slice-eco2`` now runs ``signoff run --only slack`` on the first
round's database and repairs a copy of it on that run's SPEF, one file a
corner (commit a29d5a9). The round that was run read the SPEF of the
subset sign-off run ``signoff-eco3`` of the same database; a ``--only slack``
run of the new target produced the same file, apart from its date line.

The ECO log::

    eco: slack before the round
    worst slack max -0.180
    worst slack min 0.058
    eco: 1 scan ports buffered
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    eco: slack after repair, on the extraction read above
    worst slack max 0.210
    worst slack min 0.060
    eco: 47 nets rerouted

Detailed routing of the 47 nets ended with 0 violations and no antenna net.
The whole round, final report and GDS included, took 17 minutes at 4
threads.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first ECO round (commit 411150e)
     - second ECO round (commit cd421ec)
   * - setup, slow func
     - -0.170 ns, 6 endpoints
     - +0.290 ns
   * - ``scan_out[0]`` output budget
     - -0.121 ns
     - met
   * - hold, fast func
     - +0.055 ns
     - +0.055 ns
   * - placed cell area
     - 414,620 um2
     - 414,728 um2
   * - wire length
     - 1.252 m
     - 1.254 m
   * - power, workload
     - 14.690 mW
     - 14.690 mW
   * - IR drop
     - 0.0812 %
     - 0.0812 %
   * - DRC (kit deck)
     - not run
     - 3 of 3, 89 minutes

The full sign-off of the second round (``--record``) passed 27 checks. It
failed only slack and record, on the three pending rows that no longer
failed, so ``signoff/pending`` was emptied and the run was started again
for a clean verdict.

The slice's own checks on this database: scan chains 8 of 473 to 474
flops and shift 8 of 8; clock insertion 1.307 to 1.604 ns slow (skew
0.296 ns) and 0.604 to 0.735 ns fast; IR at 1.25 times the workload 0.102 %
on VDD and 0.097 % on VSS, worst electromigration 19.76 % of the DC limit
(Metal1).

Top: detailed routing in one round
----------------------------------

The fourth top run (601.02 um spine, commit 3880d39's floorplan) was routed
again from its global route with ``SKIP_ANTENNA_REPAIR_POST_DRT = 1``. The
global route's own antenna repair leaves no violation, and a trial of
``repair_antennas -ratio_margin 30`` on the same routes also found none, so
no repair before detailed routing can predict the nets that the router
breaks. Detailed routing took 1 h 54 min at 8 threads and ended its 64
iterations with 2 violations and 52 antenna nets (``drt_antennas.log``).
Fill, the final report and the GDS merge with the slice's second-round GDS
took another 10 minutes, so the top reached GDS.

Sign-off of that routed top (every check, ``--out`` of its own, no record)
failed these items:

.. list-table::
   :header-rows: 1

   * - check
     - routed top
     - cause
   * - structure
     - 10 constant outputs, 8 unread inputs
     - ``cand_data[29:20]``, ``apb_addr[1:0]`` and ``rec_tdata[95:90]``,
       which the interface leaves unused; now listed under ``[[allow]]``
   * - antenna
     - 52 nets, worst ratio 735 (``u_cap_pipe`` capture bus flops)
     - no antenna round after routing
   * - electrical
     - ``u_sb_hi`` ``A_DOUT[17]`` 95.06 fF against 64 fF (16 pins);
       13 spine scan ports without a buffer
     - no ECO stage at the top yet
   * - slack
     - setup -0.725 ns slow (13 endpoints, ``u_l1_scan.entry_q`` to
       ``possible_q``); hold -0.004 ns fast (1 endpoint)
     - flow repair on estimated parasitics
   * - clocks
     - slew 161.15 ps at typ against 150 ps, 2 pins of
       ``u_merger.buffer_q[1][65]``
     - a leaf buffer of the tree

LVS (11 of 11, the slices as black boxes that passed in the slice run),
crossings 10 of 10, bench, coverage, gatesim, mutants, power and IR passed.

Top: ECO stage
--------------

``flow/top/eco.tcl`` reads sign-off's SPEF of the routed top, one file a
corner, and repairs in one pass: diodes for the antenna nets, a buffer at
each spine scan port that meets logic, a buffer beside each superblock
read-data pin whose farthest gate is over 150 um away, then slew,
capacitance, hold (0.05 ns margin) and setup (0.1 ns margin). Touched nets
lose their wires and are routed again, at most 24 router iterations and two
antenna rounds::

    eco: slack before the round
    worst slack max -0.725
    worst slack min -0.004
    eco: 52 antenna nets after routing
    [INFO GRT-0015] Inserted 67 diodes.
    eco: 27 scan ports buffered
    eco: 62 SRAM outputs buffered
    eco: slack after repair, on the extraction read above
    worst slack max 0.103
    worst slack min 0.057
    eco: 551 nets rerouted
    eco: 1 antenna nets after 2 rounds

Routing ended with 0 violations after 4 iterations, and the two antenna
rounds with 0 again. The stage took 38 minutes at 8 threads, the final
report and GDS another 7.

.. image:: tse_top_6_final.png

Top: sign-off of the ECO database
---------------------------------

The full sign-off of the ECO database (``--record``, commit 07ff2ba) passed
electrical (19 of 19), crossings (10 of 10), structure, bench, coverage,
gatesim, mutants, equiv, power, IR (VDD worst 5.61 mV, 0.47 %) and grid, and
failed these:

.. list-table::
   :header-rows: 1

   * - check
     - ECO database
   * - routing, LVS, parasitics
     - ``clk_core`` open: the port at (1736.64, 0.36) um does not reach
       ``clkbuf_0_clk_core``, and the extraction has partial parasitics for it
   * - antenna
     - 1 net, ``scan_in[1]``, ratio 703.79 on Metal2 at its new port buffer
   * - slack
     - setup -0.282 ns slow, 10 of 16,982 endpoints (``u_search_ctrl``
       term hashing into ``gen_mask[0].mask_q``); hold met
   * - clocks
     - slew 159.19 ps at typ on 2 pins (``u_l1_scan.held_valid_q``)

In the routed base database ``clk_core`` runs from its port up the channel
between the south slices, 830 um on Metal2 and Metal5, to
``delaybuf_53_clk_core``. In the ECO database every wire of the net below
y = 829.5 um is gone, while both of its loads kept their places and
masters. The router reported 0 violations, since a missing run is no
spacing error, and nothing in the ECO stage checked connectivity. The
setup misses follow from the reroute: the ECO stage repaired to +0.103 ns
on the extraction of the base database, then rerouted 551 nets. Each miss
stands in ``signoff/pending``. The run's DRC (the kit's main and extra
rules, in tiles) had not ended after 1 h 43 min, and that of the routed
base database after 3 h 1 min, when this record was written, so neither run
has a verdict.

A trial after that sign-off (a scratch script, not part of the flow) took
the ECO database, destroyed the wire of ``clk_core``, marked the net for
incremental global routing by reconnecting its pins, and ran the router
again. It stopped in post-processing with its own connectivity check::

    Error: scan_out[21] 1 pin not visited #guides = 17
    Error: checkConnectivity break, net scan_out[21]
    [ERROR DRT-0206] checkConnectivity error.

The broken piece lies at x = 1,735 um, in the same 40 um channel between
the south slices that ``clk_core`` climbs, where the slices' scan and clock
nets run side by side. The router's ECO passes leave pieces of nets there
that they do not join again. The next round routes ``clk_core`` again from
its own guides, checks every net for opens before writing the database,
and repairs on the extraction of this database.

Own checks on the routed top
----------------------------

``make scan-chains-top`` and ``make scan-shift-top`` ran on the routed
base database: 49 chains (17 in the spine of 446 to 486 flops, 8.2 %, and
the slices' 32), each flushed with two seeds. Building that simulation took
22 minutes.

``make clock-tree-top`` and ``make flat-timing`` stop on the ECO database,
because ``clk_core`` has partial parasitics there (each reports ``FAIL 1
partial drivers``). They were run on the routed base database and its
sign-off extraction:

.. list-table::
   :header-rows: 1

   * - clock insertion, routed base top
     - slow
     - fast
   * - ``clk_core`` spine flops
     - 2.455 to 2.985 ns (0.530 ns)
     - 1.078 to 1.300 ns (0.221 ns)
   * - ``pclk`` flops
     - 2.037 to 2.375 ns (0.338 ns)
     - 0.891 to 1.044 ns (0.153 ns)
   * - slice clock pins
     - 1.043 to 1.191 ns
     - 0.474 to 0.515 ns
   * - slice flops through the slice's own tree
     - 2.350 to 2.795 ns
     - 1.078 to 1.250 ns

.. list-table::
   :header-rows: 1

   * - worst slack, routed base top
     - flat
     - top alone
     - slice alone
   * - setup ``clk_core``, slow
     - -0.725 ns
     - -0.725 ns
     - +0.290 ns
   * - setup ``pclk``, slow
     - -0.052 ns
     - -0.052 ns
     - -
   * - hold ``clk_core``, fast
     - +0.010 ns
     - -0.004 ns
     - +0.055 ns
   * - hold ``pclk``, fast
     - +0.085 ns
     - +0.085 ns
     - -

Flat timing agrees with the top's own view on setup. Hold inside the
hierarchy is 14 ps better flat than through the slice's timing view. The
own script reads ``pclk`` setup at -0.052 ns from the input ``apb_addr[6]``
where sign-off passed it on the same database. Sign-off drives each port
from the cell in its ``[[timing.port]]`` entry and the script from the SDC
alone; the difference was not examined further.

Grid margin with both levels
----------------------------

``make grid-margin`` read the slice's sign-off (second ECO round) and a
``signoff run --only power,ir`` of the top's ECO database, since the full
top run had not ended::

    rail       slice mV       top mV  sum x1.25 mV  % supply  budget %
    VDD            0.97         5.61          8.23     0.686      2.00
    VSS            0.93         5.35          7.86     0.655      2.00
    top    VDD   TopVia1       0.7736     1cut    0.7736    1.4   55.26  (595.48, 2228.71) mA/cut
    top    VSS   Metal5        2.1950   2.20um    0.9977      2   49.89  (860.08, 26.49) mA/um
    top    VSS   TopVia1       0.8916     1cut    0.8916    1.4   63.69  (860.08, 48.45) mA/cut
    grid-margin: PASS

The top's workload power is 113.03 mW, each slice counted at the 14.690 mW
of its own run. The worst electromigration figures sit at the single
TopVia1 cuts beside the north and south supply taps, 63.69 % of the DC
limit against 70 %, so the taps' via arrays are the first place to widen.
