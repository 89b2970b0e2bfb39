Runs
====

One row for each flow run that decided something. Figures are the flow's own
reports at the slow corner (1.08 V, 125 C) with 5 % derates and the
specification's uncertainty, before parasitic extraction unless the row names
a sign-off run, so they are estimates until then. Overflow and DRC are blank
where the run stopped before global or detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - record
   * - slice, 8 terms, 190 rows
     - tse_slice
     - 3_place
     - +0.531 ns
     - 0
     - ideal clocks
     - -
     - -
     - 241,834 um2
     - 01-num-terms.rst
   * - slice ``nt10``, 190 rows
     - tse_slice
     - 3_place
     - -0.035 ns
     - -0.035 ns
     - ideal clocks
     - -
     - -
     - 345,358 um2
     - 02-slice-placement.rst
   * - slice, 10 terms, 202 rows
     - tse_slice
     - 3_place
     - +0.147 ns
     - 0
     - ideal clocks
     - -
     - -
     - 345,805 um2
     - 02-slice-placement.rst
   * - slice, 10 terms, 202 rows
     - tse_slice
     - 4_cts (trial)
     - -0.033 ns
     - -0.071 ns
     - +0.032 ns slow, +0.009 ns fast
     - -
     - -
     - 413,309 um2
     - 02-slice-placement.rst
   * - top, 10 terms, merger reading buffered slice results
     - tse_top
     - 3_place
     - +0.082 ns
     - 0
     - ideal clocks
     - -
     - -
     - 827,747 um2 (spine)
     - 04-top-placement.rst
   * - slice, base run to GDS (commit 3a2ec13)
     - tse_slice
     - 6_final
     - +0.279 ns (sign-off, slow)
     - 0
     - -0.044 ns (sign-off, fast), 1 endpoint
     - 0
     - 0 router; kit deck 202 M1.b at abutted SRAMs
     - 417,140 um2
     - 05-slice-route.rst
   * - slice, base run and first ECO round
     - tse_slice
     - eco 6_final
     - 0 (flow, worst +0.30 ns)
     - 0
     - 0 misses (flow)
     - 0
     - 0
     - 420,489 um2
     - 05-slice-route.rst
   * - slice, SRAM gap, ECO with 0.2 ns setup margin (commit 411150e)
     - tse_slice
     - eco 6_final, sign-off
     - -0.170 ns (sign-off, slow)
     - -0.69 ns (6 endpoints)
     - +0.048 ns or better (sign-off)
     - 0
     - 0 router; kit deck 3 of 3 on the first ECO round
     - 414,620 um2 (first ECO round, sign-off)
     - 05-slice-route.rst
   * - slice, second ECO round on sign-off's extraction (commit cd421ec)
     - tse_slice
     - eco2 6_final, sign-off
     - +0.290 ns (sign-off, slow)
     - 0
     - +0.055 ns (sign-off, fast)
     - 0
     - 0 router; kit deck 3 of 3
     - 414,728 um2 (sign-off)
     - 08-eco-rounds.rst
   * - top, 453.6 um spine
     - tse_top
     - 5_1_grt, stopped
     - +0.030 ns after CTS repair
     - -
     - repaired, 612 buffers
     - 29,366 to 35,340, not converging
     - -
     - -
     - 06-top-global-route.rst
   * - top, 563.22 um spine, SRAMs halfway up
     - tse_top
     - 5_1_grt
     - -0.008 ns after CTS repair
     - -
     - repaired, 689 buffers
     - 14,750, 12,665, 6,042, 5,528 at iterations 5 to 20, stopped
     - -
     - -
     - 06-top-global-route.rst
   * - top, 601.02 um spine, SRAMs on the spine's faces (commit 3880d39)
     - tse_top
     - 5_2_route
     - -0.085 ns after global-route repair
     - -0.2 ns
     - repaired, 187 buffers after global route
     - 0
     - 2 after 64 iterations (52 after 8, at Metal2 pin clusters and channel pins); antenna rounds of 67 and 5 diodes, each rerouted (4 violations after the second); third round unfinished
     - -
     - 06-top-global-route.rst
   * - top, 601.02 um spine, routed in one round (commit a29d5a9)
     - tse_top
     - base 6_final, sign-off
     - -0.725 ns (sign-off, slow)
     - -
     - -0.004 ns (sign-off, fast), 1 endpoint
     - 0
     - 2 router violations after 64 iterations; 52 antenna nets
     - -
     - 08-eco-rounds.rst
   * - top, ECO stage on sign-off's extraction (commit 07ff2ba)
     - tse_top
     - eco 6_final, sign-off
     - -0.282 ns (sign-off, slow), 10 endpoints
     - -1.92 ns
     - met (sign-off)
     - 0
     - 0 router; 1 antenna net; ``clk_core`` open
     - -
     - 08-eco-rounds.rst
   * - top, full sign-off of the ECO stage, DRC main rules (96edc00 with ``extra_rules = false``)
     - tse_top
     - eco 6_final, sign-off
     - -0.282 ns (sign-off, slow), 10 endpoints
     - -1.92 ns
     - +0.063 ns (sign-off)
     - 0
     - DRC 3 of 3; ``clk_core`` open
     - -
     - 09-top-eco-round-two.rst
   * - top, second ECO round (commit 9495f1d)
     - tse_top
     - eco2 6_final, sign-off
     - -0.016 ns (sign-off, slow), 3 endpoints
     - -0.038 ns
     - +0.037 ns (sign-off, fast)
     - 0
     - 0 router; DRC 3 of 3; LVS pass; 1 antenna net
     - 975,503 um2
     - 09-top-eco-round-two.rst
   * - top, new pin plan, merger free (build/top5, commit 107d170 flow with the pin plan of 7cf7d0c less the merger region)
     - tse_top
     - 3_place (stopped)
     - -1.624 ns
     - -129.4 ns
     - ideal clocks
     - -
     - -
     - 839,759 um2
     - 10-top-rebuild.rst
   * - top, new pin plan, merger at the east end, a clock gate per register word (build/top6, commit 7cf7d0c)
     - tse_top
     - 5_1_grt (stopped)
     - +0.070 ns (placed)
     - 0
     - -
     - about 3,400 after 10 extra iterations
     - -
     - -
     - 10-top-rebuild.rst
   * - top, one clock gate per register, gated trees on the plain rule (build/top7, commit f6727a7)
     - tse_top
     - 5_1_grt
     - +0.041 ns (after repair at global route)
     - 0
     - +0.050 ns (367 hold buffers)
     - 0 after 12 extra iterations
     - -
     - -
     - 10-top-rebuild.rst
   * - top, rebuilt, routed base (build/top7, commit f6727a7 flow)
     - tse_top
     - base 6_final, sign-off slack only
     - -1.126 ns (sign-off, slow), 5 endpoints
     - -
     - -0.015 ns (sign-off, fast)
     - 0
     - 0 router violations after 31 min
     - -
     - 10-top-rebuild.rst
   * - top7, first ECO round with no estimate on changed nets (commit d2c5bb0)
     - tse_top
     - eco 6_final, sign-off slack only
     - -0.568 ns (sign-off), 3 endpoints
     - -1.088 ns
     - +0.043 ns
     - 0
     - 0 router violations
     - -
     - 11-top-closure.rst
   * - top7, first ECO round, placement estimates (commit a2ec993)
     - tse_top
     - eco 6_final, sign-off slack only
     - -0.239 ns (sign-off), 4 endpoints
     - -0.516 ns
     - +0.041 ns
     - 0
     - 0 router violations
     - -
     - 11-top-closure.rst
   * - top7, second ECO round on the above
     - tse_top
     - eco2 6_final, sign-off slack only
     - -0.186 ns (sign-off), 2 endpoints
     - -0.191 ns
     - +0.060 ns
     - 0
     - 0 router violations
     - -
     - 11-top-closure.rst
   * - top8, first ECO round, scaled estimates (commit d003be9)
     - tse_top
     - eco 6_final, full sign-off (commit 7e5896d)
     - +0.077 ns (sign-off)
     - 0
     - +0.044 ns
     - 0
     - DRC pass; 2 antenna nets, 11 clock pins over 150 ps (typ)
     - -
     - 11-top-closure.rst
   * - top8, second ECO round (commit dc8199e)
     - tse_top
     - eco2 6_final, full sign-off, 28 checks pass
     - -0.044 ns (sign-off), 1 endpoint
     - -0.044 ns
     - +0.047 ns
     - 0
     - DRC, LVS and antenna pass
     - 999,217 um2
     - 11-top-closure.rst
   * - top9, a placement region per APB table word (a version of flow/top/regions.tcl that was not committed)
     - tse_top
     - 3_3 global placement, stopped twice: RSZ-2008 on the APB reset net, then on a port buffer's net
     - -
     - -
     - -
     - -
     - -
     - -
     - 12-top-supply-rebuild.rst
   * - top9, table words drawn to 0.1 of their spread (TOP_TABLE_CLUSTER)
     - tse_top
     - 5_1 global route, stopped: overflow after 30 extra iterations, NDRs stripped
     - +0.017 ns (after the tree)
     - -
     - -
     - overflow
     - -
     - -
     - 12-top-supply-rebuild.rst
   * - top9a, widened supply underpasses (commits 3895cd6, bd94836)
     - tse_top
     - 6_final, sign-off slack only
     - -1.126 ns (sign-off), 14 endpoints
     - -4.271 ns
     - -0.015 ns
     - 0
     - -
     - -
     - 12-top-supply-rebuild.rst
   * - top9a, first ECO round
     - tse_top
     - eco 6_final, sign-off slack only
     - +0.077 ns (sign-off)
     - 0
     - +0.044 ns
     - 0
     - -
     - -
     - 12-top-supply-rebuild.rst
   * - top9a, second ECO round (sign-off commit ed08d9a)
     - tse_top
     - eco2 6_final, full sign-off: SIGNOFF PASS, 30 checks
     - +0.194 ns (sign-off)
     - 0
     - +0.048 ns
     - 0
     - DRC, LVS and antenna pass
     - 999,410 um2
     - 12-top-supply-rebuild.rst
   * - clock tree trials on top9a's placement, eleven variants (commit 6740422)
     - tse_top
     - 4_cts each, stopped there by design
     - -2.112 to -9.552 ns
     - -56.3 to -2,502.7 ns
     - -2.929 to -4.478 ns
     - -
     - -
     - -
     - 13-clock-tree.rst
   * - top10, a clock gate for each 150 um of the spine (TOP_GATE_REGION=150)
     - tse_top
     - 5_1 global route, stopped: repair after it not converging, 12 NDRs stripped
     - -2.241 ns (after the tree)
     - -104.9 ns
     - -3.406 ns
     - 0
     - -
     - -
     - 13-clock-tree.rst
   * - make signoff, first run (commit 5d79b67, fresh clone)
     - both
     - slice abstract; top stopped in 2_1 floorplan (make -j race)
     - -
     - -
     - -
     - -
     - -
     - -
     - 14-make-signoff.rst
   * - make signoff, second run (commit 7b5c505, fresh clone, 247 min)
     - both
     - slice SIGNOFF PASS; top eco2 SIGNOFF FAIL, 29 passed: ``electrical`` (fanout 16 at a clock root), ``record``
     - +0.151 ns slice; top +0.219 ns (sign-off)
     - 0 after round 1
     - +0.056 ns slice; top +0.037 ns
     - 0
     - slice DRC, LVS pass
     - -
     - 14-make-signoff.rst
   * - make signoff, third run (commit 13b9301, fresh clone, 224 min)
     - both
     - slice SIGNOFF PASS; top eco2 SIGNOFF FAIL, 22 passed: seven checks on the guard's names, ``parasitics``, ``record``
     - +0.151 ns slice; top +0.143 ns (sign-off, two nets without parasitics)
     - 0 after round 1
     - +0.056 ns slice; top +0.045 ns
     - 0
     - slice DRC, LVS pass; top DRC, LVS pass
     - -
     - 14-make-signoff.rst
   * - third run's top, names changed (``make top-names``, variant eco2n), sign-off with ``--record``
     - tse_top
     - SIGNOFF PASS, 30 checks; own checks pass but ``grid-margin`` (VSS Metal1 83.5 %)
     - +0.143 ns (sign-off)
     - 0
     - +0.045 ns (sign-off)
     - 0
     - 0
     - 985,315 um2
     - 14-make-signoff.rst
   * - make signoff, fourth run (commit 47c6ac9, fresh clone, 142 min to the own checks)
     - both
     - slice SIGNOFF PASS, 30 checks; top eco2 SIGNOFF PASS, 31 checks (``record`` 22 of 22); ``grid-margin`` FAIL (top VSS Metal1 83.5 %), PASS at 49.35 % with the joint rule of commit 7f322d1 on the same files
     - +0.151 ns slice; top +0.143 ns (sign-off)
     - 0
     - +0.056 ns slice; top +0.045 ns (sign-off)
     - 0
     - 0 at both levels
     - top 985,315 um2
     - 14-make-signoff.rst
   * - make signoff, fifth run (commit 7f322d1, fresh clone, 140 min)
     - both
     - slice SIGNOFF PASS, 30 checks; top eco2 SIGNOFF PASS, 31 checks; every own check passes; release bar PASS at both levels
     - +0.151 ns slice; top +0.143 ns (sign-off)
     - 0
     - +0.056 ns slice; top +0.045 ns (sign-off)
     - 0
     - 0 at both levels
     - top 985,315 um2
     - 14-make-signoff.rst
   * - ECO 1.1, first database (``make top-eco1`` on the fifth run's 1.0 top, commit 8195436)
     - tse_top
     - routed; sign-off's netlist checks stopped (a cell and a net both named ``eco1_read_access``); slack run: setup -0.294 ns (``apb_addr[5]`` to ``apb_rdata[10]``), hold -0.059 ns (scan input of ``result_beat_q``)
     - -0.294 ns (sign-off slack run)
     - -0.294 ns
     - -0.059 ns (sign-off slack run)
     - 0
     - 0
     - -
     - 15-eco1.rst
   * - ECO 1.1, second database (commit fff1c8c)
     - tse_top
     - sign-off: every check but slack (hold -0.045 ns on the scan input of ``result_cycles[14]``), frozen (an unused exception) and the decks, which were stopped
     - +0.093 ns (sign-off)
     - 0
     - -0.045 ns (sign-off)
     - 0
     - 0
     - -
     - 15-eco1.rst
   * - ECO 1.1, third trial (hold repaired to 0.1 ns)
     - tse_top
     - stopped before routing: 81 endpoints within the margin, one buffer added
     - -
     - -
     - -
     - -
     - -
     - -
     - 15-eco1.rst
   * - ECO 1.1, fourth database (commit b98c4e0, ``build/top3``), sign-off ``-D work=top3 -j 6``, 172 min
     - tse_top
     - 30 checks pass, DRC with the extra rules (862 rules, 0 markers, 10,359 s) and LVS among them; ``goals`` FAIL (680 nets rerouted, at most 500) and ``record`` FAIL (no recorded figures); own checks pass
     - +0.071 ns (sign-off)
     - 0
     - +0.045 ns (sign-off)
     - 0
     - 0
     - 992,089 um2
     - 15-eco1.rst
   * - the same database, ``--release -j 4``, 29 min
     - tse_top
     - FAIL on ``goals`` and ``record``; 30 checks pass
     - +0.071 ns (sign-off)
     - 0
     - +0.045 ns (sign-off)
     - 0
     - 0
     - 992,089 um2
     - 15-eco1.rst
   * - make signoff, sixth run (commit b98c4e0, fresh clone), stopped at the ECO's sign-off after about 3 h 10 min
     - all
     - slice SIGNOFF PASS, 30 checks; top eco2 SIGNOFF PASS, 31 checks; 1.0 own checks pass, 1.0 databases equal to the byte; ECO database built (440 nets rerouted against 439)
     - +0.151 ns slice; top +0.143 ns (sign-off)
     - 0
     - +0.056 ns slice; top +0.045 ns (sign-off)
     - 0
     - 0 at both levels
     - top 985,315 um2
     - 15-eco1.rst
   * - ECO 1.1, fifth database (current stage, ``build/top4``), ``--only slack,frozen,equiv,goals``
     - tse_top
     - equal to the sixth one-piece run's ECO database to the byte; slack, frozen and equivalence pass; ``goals`` FAIL (665 nets rerouted, at most 500)
     - +0.068 ns (sign-off)
     - 0
     - +0.044 ns (sign-off)
     - 0
     - 0
     - -
     - 15-eco1.rst
   * - ECO 1.1 routing trial: every released wire FIXED (``top6``)
     - tse_top
     - routing stopped after 9 iterations at 414 violations, falling by 2 an iteration
     - -
     - -
     - -
     - -
     - 414
     - -
     - 15-eco1.rst
   * - ECO 1.1 routing trial: cells moved by a Metal2-track estimate, wires as found (``top10C``)
     - tse_top
     - routed, 0 violations in 3 iterations; 117 released wires moved (557 nets rerouted); not signed off
     - -
     - -
     - -
     - -
     - 0
     - -
     - 15-eco1.rst
   * - ECO 1.1 routing trial: the same moves, every released wire FIXED (``top7``)
     - tse_top
     - stopped after 9 iterations at 70 violations
     - -
     - -
     - -
     - -
     - 70
     - -
     - 15-eco1.rst
   * - ECO 1.1 routing trial: rounds of four iterations that clear the nets named (``top9``)
     - tse_top
     - stopped after three rounds at 89, 95 and 98 violations
     - -
     - -
     - -
     - -
     - 98
     - -
     - 15-eco1.rst
   * - ECO 1.1 routing trial: ``pin_access`` inside the incremental global route (``top11``)
     - tse_top
     - stopped by the stage's guard: 288 released nets had lost their wires
     - -
     - -
     - -
     - -
     - -
     - -
     - 15-eco1.rst
   * - ECO 1.1 routing trial: access points from ``pin_access``, wires as found (``top11``)
     - tse_top
     - routed, 102 released wires moved (542 nets rerouted); stopped by ``check_placement`` (135 overlaps after the fill)
     - -
     - -
     - -
     - -
     - 0
     - -
     - 15-eco1.rst
   * - ECO 1.1 routing trial: the same, every released wire FIXED, rounds of four iterations (``top11``, ``top12``)
     - tse_top
     - stopped at 27 violations naming 25 nets, 14 of them released
     - -
     - -
     - -
     - -
     - 27
     - -
     - 15-eco1.rst
   * - ECO 1.1, stage at commit bb1e176 (``build/top11``), ``--only slack,frozen,equiv,goals``
     - tse_top
     - routed, 0 violations in 5 iterations; 449 nets rerouted, 302 cells added, none moved; slack, frozen and equivalence pass, the size targets of ``goals`` met
     - +0.034 ns (sign-off)
     - 0
     - +0.035 ns (sign-off)
     - 0
     - 0
     - -
     - 15-eco1.rst
   * - ECO 1.1, stage at commit bb1e176 (``build/top11``), ``--release -j 4``, 29 min
     - tse_top
     - SIGNOFF PASS, 32 checks (rebuilt and faults not applicable); DRC with the main rules only, as at a release of over 10,000 cells
     - +0.034 ns (sign-off)
     - 0
     - +0.035 ns (sign-off)
     - 0
     - 0
     - 992,061 um2
     - 15-eco1.rst
   * - ECO 1.1, stage at commit bb1e176 (``build/top11``), full sign-off ``--record -j 12``, 183 min
     - tse_top
     - SIGNOFF PASS, 31 checks (rebuilt, faults and record not applicable; record wrote the figures), DRC with the main and extra rules in 11,028 s, LVS 11 of 11; own checks pass
     - +0.034 ns (sign-off)
     - 0
     - +0.035 ns (sign-off)
     - 0
     - 0
     - 992,061 um2
     - 15-eco1.rst
   * - make signoff, seventh run (commit a31eaac, fresh clone), 6 h 46 min
     - all
     - SIGNOFF PASS at ``tse_slice`` (30 checks), ``tse_top`` (31) and ``tse_top_eco1`` (32, DRC with the extra rules in 12,062 s); own checks pass on both top databases; every database equal to the byte to the one signed off before
     - +0.151 ns slice; top +0.143 ns; ECO +0.034 ns (sign-off)
     - 0
     - +0.056 ns slice; top +0.045 ns; ECO +0.035 ns (sign-off)
     - 0
     - 0 at every level
     - top 985,315 um2; ECO 992,061 um2
     - 15-eco1.rst
   * - the seventh run's ECO database, ``--release -j 4``, 31 min; its slice, ``--release -j 4``, 12 min
     - tse_top_eco1, tse_slice
     - SIGNOFF PASS, 32 checks (rebuilt and faults not applicable), DRC with the main rules; slice SIGNOFF PASS, 30 checks
     - +0.034 ns (sign-off)
     - 0
     - +0.035 ns (sign-off)
     - 0
     - 0
     - 992,061 um2
     - 15-eco1.rst
   * - make signoff, release 1.2 first run (commit 1bde3bf, fresh clone), 144 min
     - all
     - slice SIGNOFF PASS (30 checks); top SIGNOFF FAIL, 28 passed: mutants (capture_order not yet in), recovery in shift -0.099 ns (the 5 ns bound on whole cells), record (exception figures moved)
     - +0.151 ns slice; top +0.148 ns func (sign-off)
     - 0
     - +0.056 ns slice; top +0.027 ns (sign-off)
     - 0
     - 0 at every level
     - top 976,078 um2
     - 16-release-1.2.rst
   * - make signoff, release 1.2 one-piece run (commit 15f0e91, fresh clone), 164 min
     - all
     - SIGNOFF PASS at ``tse_slice`` (30 checks) and ``tse_top`` (31, record 22 of 22); stopped at the own flat-timing check (-0.318 ns inside ``u_slice0``)
     - +0.151 ns slice; top +0.148 ns (sign-off); flat -0.318 ns
     - 0
     - +0.056 ns slice; top +0.027 ns (sign-off)
     - 0
     - 0 at every level
     - top 976,078 um2
     - 16-release-1.2.rst
   * - slice ECO trials from the 15f0e91 routed slice: loads on the flop's net, a logic buffer at the port, at the loads' centroid, and a third round
     - tse_slice
     - ``signoff run --only slack`` on each; ``make flat-timing`` with the 15f0e91 top
     - +0.102, -0.256, -0.084, +0.303 ns slice (sign-off); flat +0.148 ns
     - -
     - +0.0005 ns slice (flat -0.002 ns), then +0.056 ns (flat +0.019 ns)
     - 0
     - -
     - -
     - 17-port-buffers.rst
   * - make signoff, release 1.2 one-piece run (commit 121cb9e, fresh clone), 169 min
     - all
     - SIGNOFF PASS at ``tse_slice`` (30 checks) and ``tse_top`` (31, record 22 of 22); every own check passes, flat timing among them
     - +0.303 ns slice; top +0.203 ns (sign-off); flat +0.218 ns
     - 0
     - +0.056 ns slice; top +0.037 ns (sign-off); flat +0.014 ns
     - 0
     - 0 at every level
     - top 975,792 um2
     - 17-port-buffers.rst
   * - make signoff, release 1.2 again (commit a6ace9f, fresh clone, new machine, ``signoff`` 1.6d), 311 min
     - all
     - SIGNOFF PASS at ``tse_slice`` (30 checks) and ``tse_top`` (31, record 22 of 22); every own check passes
     - +0.303 ns slice; top +0.203 ns (sign-off); flat +0.218 ns
     - 0
     - +0.056 ns slice; top +0.037 ns (sign-off); flat +0.014 ns
     - 0
     - 0 at every level
     - top 975,792 um2
     - 20-rebuild-and-port-reference.rst
