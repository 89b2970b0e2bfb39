The top's full sign-off and its second ECO round
================================================

Full sign-off of the first ECO round
------------------------------------

With ``[decks] extra_rules = false`` in ``signoff/tse_top.toml`` the kit's
DRC deck runs its main rules only, as sign-off itself does at a release of
over 10,000 cells (``signoff help decks``). The full run of the first
round's database (``signoff run signoff/tse_top.toml -j 4 --out
build/signoff-topeco1``, commit 96edc00 plus that setting) then ended in
45 minutes, DRC included (2,540 s into the run):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 3 of 3: the GDS holds the database, 590 KLayout rules with no marker;
       the extra rules and density not run (noted by sign-off)
   * - lvs
     - 10 of 11: ``clk_core`` in 2 pieces, the smaller with its port
   * - routing
     - 5 of 6: ``clk_core`` open from its port to ``clkbuf_0_clk_core/A``
   * - parasitics
     - 0 of 3: ``clk_core`` partial at every corner
   * - slack
     - 38 of 39: setup -0.282 ns slow func, 10 endpoints
   * - antenna
     - ``scan_in[1]``, ratio 703.79 against 200 on Metal2
   * - clocks
     - 14 of 16: slew 159.19 ps against 150 ps at typ,
       ``u_l1_scan.held_valid_q`` clock pin
   * - record
     - error: ``runs/signoff.csv`` had no row for ``tse_top``, since the
       earlier ``--record`` run had been stopped in its DRC
   * - all 24 other checks
     - pass (electrical 19 of 19, crossings 10 of 10, bench, equiv, gatesim,
       mutants, coverage, power 113.03 mW, IR, macros, levels and the rest)

Every miss but the record stood in ``signoff/pending``, so this was the
first full run of the top to end with a verdict on every check.

Why ``clk_core`` was open
-------------------------

Read from the first round's database and DEF:

- The I/O placement (``flow/top/io_pins.tcl``) puts ``clk_core``,
  ``rst_core_n``, ``scan_en``, ``test_mode`` and the 98 scan ports on the
  south edge within the 40 um channel between the two southern slices:
  about 100 pins from x = 1,720.22 to 1,755.26 um at the 0.48 um minimum
  pitch, on Metal2 and Metal4.
- ``clk_core`` carries the clock tree's non-default rule ``CTS_NDR_0``
  (0.2 um wide, 0.42 um spacing). Its Metal2 pin at x = 1,736.64 um lies
  0.28 um from the pins of ``rst_core_n`` and ``scan_en`` on either side,
  so the rule can't hold at the pin. The base routing reached it with a
  via stack up to Metal5 at y = 0.42 um.
- The ECO's detailed routing reads the global routing guides of every net,
  not only of the nets whose wires the stage destroyed, and its first
  iteration reported 4,724 violations: it rerouted much more than the 551
  nets it was given. It rewired ``clk_core`` from the spine's first row
  upwards and left out the 830 um run down the channel, with no
  connectivity error. The net's guides were still whole (Metal2 column
  x = 1,735.2 to 1,742.4 um from y = 0 to 835.2 um, the same as before the
  ECO).
- By then the column was taken: ``scan_out[21]`` on Metal4 at x = 1,736.64
  um from y = 3.36 to 826.98 um and ``scan_in[13]`` on Metal2 just above the
  pin. A trial that rerouted ``clk_core`` alone stopped on the router's
  connectivity check for ``scan_out[21]`` (runs/08).

Second ECO round
----------------

``make top-eco2`` runs ``flow/top/eco.tcl`` again with ``TOP_ECO_ROUND=2``
on a copy of the first round's database, on sign-off's extraction of that
database (commit 9495f1d). Over the first round it adds:

- Scan output buffer loads. ``insert_buffer`` on an output port's net puts
  the buffer at the driver, so the first round's buffers on scan outputs
  also drove the flop's functional loads. Those loads (23) return to the
  buffer's input net and the buffer drives the port alone.
- Clock sinks far from their driver. A register whose clock pin lies over
  150 um from its clock buffer moves to the nearest leaf buffer of the
  same tree that has fewer than 8 sinks. ``u_l1_scan.held_valid_q`` was
  632 um from a level-6 branch of ``clk_core_regs``, which gave the slew
  miss.
- Nets routed afresh (``TOP_ECO_REROUTE_NETS=clk_core``). ``clk_core``
  loses its wire and its non-default rule, and so does every net with a
  port within 5 um of its port (20 nets); their pins are connected again
  so that global routing takes them as new nets.
- An antenna diode on a scan port's net is no longer counted as a load of
  the port, so a port behind a diode and a buffer is not buffered twice.

The round's log (``build/top/logs/ihp-sg13g2/tse_top/eco2/6_0_eco.log``)::

    eco: round 2
    eco: slack before the round
    worst slack max -0.576
    worst slack min 0.063
    eco: 1 antenna nets after routing
    eco: 2 scan ports buffered
    eco: 23 loads moved off scan output port nets
    eco: 0 SRAM outputs buffered
    eco: u_merger.buffer_q\[1\]\[65\]$_DFFE_PP_ moves from clknet_6_52_0_clk_core_regs (676 um) to clknet_leaf_360_clk_core_regs (136 um)
    eco: u_l1_scan.held_valid_q$_DFFE_PN0P_ moves from clknet_6_53_0_clk_core_regs (632 um) to clknet_leaf_360_clk_core_regs (126 um)
    eco: u_merger.buffer_q\[1\]\[37\]$_DFFE_PP_ moves from clknet_leaf_266_clk_core_regs (182 um) to clknet_leaf_268_clk_core_regs (136 um)
    eco: 3 clock sinks moved to a leaf; 656 others over 150 um from their driver have no nearer leaf with room
    [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
    eco: slack after repair, on the extraction read above
    worst slack max 0.101
    worst slack min 0.063
    eco: 69 nets rerouted
    eco: 21 nets routed afresh: clk_core rst_core_n scan_en ...
    eco: 1 antenna nets after 2 rounds

The flow's view reads -0.576 ns before the round where sign-off read
-0.282 ns on the same database: the worst path in the flow's view ends on
a scan enable pin (``hash_address_q[43]/SCE``), which sign-off's func mode
holds at 0. The two scan ports buffered in this round are ``scan_in[7]``
and ``scan_in[15]``, whose nets the first round's hold repair had given a
delay cell at the port.

The round was run as ``make top-eco2-route TOP_CORES=8`` on the
extraction described above; the routers' results are only known to repeat
at the same thread count. Detailed routing went from 1,154 violations to 0 in 5 iterations, and the
two antenna rounds each ended at 0. The round took 36 minutes at 8
threads, final report and GDS included. The wire of ``clk_core`` in the
new database reaches its port at (1,736.64, 0.42) um.

The run that made the database printed, for each net routed afresh,
whether a wire point lay within 1 um of its port. That diagnostic read
only plain wire points and missed the first point of each path, so it
printed ``no`` for 12 nets whose wires do reach their ports (``clk_core``
among them, as the database shows). It was removed from the script; the
sign-off runs below trace the wires.

Sign-off of the second round
----------------------------

``signoff run signoff/tse_top.toml -j 8 --record`` on the second round's
database (``[vars] variant = "eco2"``, commit 9495f1d), with
``signoff/pending`` still holding the first round's rows:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - 6 of 6 apart from the stale row: no open, no router marker
   * - lvs
     - 11 of 11 apart from the stale row: no open, short or port miss
   * - parasitics
     - complete at every corner (the stale row failed)
   * - clocks
     - slew within 150 ps at typ on every pin (the stale row failed)
   * - drc
     - 3 of 3, the kit's main rules, 1,600 s into the run
   * - slack
     - setup -0.016 ns slow func, 3 of 16,982 endpoints, 0.038 ns in all;
       hold +0.037 ns fast
   * - antenna
     - ``scan_in[35]``, ratio 782.29 against 200 on Metal2 at
       ``eco_port_buffer_1227459/A``
   * - all other checks
     - pass; power 113.00 mW, IR 0.467 %, 41,504 placed cells,
       975,503 um2 of cells, 345,735 vias, 5.50 m of wire

The worst setup path runs from ``u_search_ctrl.hash_address_q[45]`` through
three ``sg13g2_xnor2_1`` and an ``sg13g2_o21ai_1`` to
``gen_mask[0].mask_q[27]``; two of those cells drive 75 and 79 fF with
slews near 1.0 ns, and the round's repair left them at their size
(``makeBufferedNet failed`` for their drivers in the log). The antenna
net is the 830 um run from the ``scan_in[35]`` port up the channel to its
buffer in the spine's first row; the first round's ``scan_in[1]`` violation
of the same kind is gone.

``signoff/pending`` then lost its routing, LVS, parasitics and clock rows,
and its slack and antenna rows took the new figures. A second full run with
that list, ``--record`` and ``--out build/signoff-top-eco2b`` (-j 6, 38
minutes) ended::

    PASS  routing      6 of 6 items passed, 809 s
    PASS  clocks       16 of 16 items passed, 955 s
    PASS  lvs          11 of 11 items passed, 1570 s
    PASS  drc          3 of 3 items passed, 1690 s
    SIGNOFF OPEN tse_top (not signed off): 28 passed; open: antenna, slack; not applicable: frozen, rebuilt, faults, record

Own checks on the second round
------------------------------

On the second round's database and the SPEF of the sign-off run above:

- ``make scan-chains-top``: 17 own chains of 446 to 486 flops (8.2 %), 32
  slice chains of 473 to 474; ``make scan-shift-top``: 49 of 49 chains
  return their pattern.
- ``make clock-tree-top`` (slow / fast, ns):

  .. list-table::
     :header-rows: 1

     * - group
       - slow
       - fast
     * - ``clk_core`` flops, 5,345
       - 2.471 to 2.994 (0.523)
       - 1.079 to 1.308 (0.230)
     * - with the slices' flops
       - 2.353 to 2.994 (0.640)
       - 1.068 to 1.308
     * - ``pclk`` flops, 2,681
       - 2.040 to 2.376 (0.336)
       - 0.893 to 1.044 (0.151)
     * - slice clock pins
       - 1.046 to 1.200
       - 0.464 to 0.508

- ``make flat-timing`` (``make -i`` so that the fast sessions ran after the
  slow flat one failed):

  .. list-table::
     :header-rows: 1

     * - worst slack
       - flat
       - top alone
       - slice alone
     * - setup ``clk_core``, slow
       - -0.022 ns
       - -0.016 ns
       - +0.290 ns
     * - setup ``pclk``, slow
       - +0.353 ns
       - +0.353 ns
       - -
     * - hold ``clk_core``, fast
       - +0.043 ns
       - +0.037 ns
       - +0.055 ns
     * - hold ``pclk``, fast
       - +0.086 ns
       - +0.086 ns
       - -

  Flat setup is 6 ps worse than the top's view through the slice's timing
  view; the check fails on it, as it should.
- ``make grid-margin``: IR at 1.25 x 0.686 % VDD and 0.655 % VSS, worst EM
  63.69 % at the south tap's TopVia1 (860.08, 48.45 um), top power
  113.00 mW; the same as on the first round's database to the reported
  digits.

Left as they are
----------------

- The first round counted an antenna diode on a scan port's net as a load,
  so 10 scan inputs carry a second buffer in front of the one they had
  (``scan_in[0]``, ``[1]``, ``[10]``, ``[21]``, ``[30]``, ``[32]`` to
  ``[35]``, ``[38]``).
- ``clk_core`` now runs down the channel without the clock tree's
  non-default rule. Sign-off holds non-default nets to the LEF's spacing
  only, so it does not see the difference either way.
- The south edge's pin crowd stays until the top is placed again.
