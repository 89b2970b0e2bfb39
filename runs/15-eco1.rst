Release 1.1 ECO: the RESULT register
====================================

Release 1.1 adds ``RESULT`` at 0x01C (interface specification, Search
result) as an ECO on the routed 1.0 top. The patch in ``eco/`` adds 56
registers: the 16-bit ``CYCLES`` and 11-bit ``CANDIDATES`` counters, a beat
flag and a counting flag in ``u_search_ctrl`` on ``clk_core``, and the 27-bit
``RESULT`` register in ``u_apb_regs`` on ``pclk``. ``make top-eco1`` copies
their cones from the patched netlist (``eco/cone.py``), adds the read path
as one AND-OR gate ahead of each of the 27 ``apb_rdata`` registers, places
the new cells beside their logic with every released cell locked, gives
the new registers leaf clock buffers of their own and stitches them into
their clock's chains, repairs the new nets, reroutes the nets that the ECO
touched, fills and writes the GDS (``eco/top/eco1.tcl``).

The trials below ran on the fifth one-piece run's 1.0 databases (runs/14),
which ``make signoff`` rebuilds to the byte. Each ECO database took about
30 minutes with 8 threads: 17 for the stage and its reroute, the rest for
the flow's report and the GDS.

Stops in the stage
------------------

The first trials stopped inside the stage, each on its own check:

- ``[ERROR ODB-0370] Attempt to disconnect term D of dont_touch instance``:
  the released cells were made dont_touch before the edits. They now are
  only for the repair.
- ``no scan chain of pclk`` and then ``of clk_core``: the chain trace
  stopped at clock gates and at the hold delay cells that the 1.0 rounds
  put on scan hops. It now walks through both and finds the 18 own chains
  of 446 to 459 registers that the scan check reports.
- ``scan_start has 9 sinks without the new loads``: the counting enable
  read ``start_wait_q[1]`` (net ``scan_start``), whose net and buffer tree
  already hold 8 sinks each. The patch now keeps a counting flag of its own
  (``result_counting_q``, set with the START take and cleared by the end
  beat), so the cones read only registers with room.
- ``[ERROR RSZ-3006] Failed to insert buffer before loads``: repair tried
  to buffer released nets through dont_touch loads. Released nets are now
  dont_touch too, and repair works on the new nets alone.

First and second ECO databases
------------------------------

The first routed database stopped sign-off's netlist checks: a decode gate
and its output net were both named ``eco1_read_access``, which Yosys
refuses (``Cannot add cell ... a signal with the same name``). Its slack
run found two misses::

    fail setup/func/slow_1p08V_125C: -0.29389 ns, apb_addr[5] to u_apb_regs.apb_rdata[10]$_DFFE_PN0P_/D
    fail hold/func/fast_1p32V_m40C: -0.058772 ns, u_search_ctrl.survive[362]$_DFF_P_/Q to u_search_ctrl.result_beat_q$_DFF_PN0_/SCD

The AND-OR gate of bit 10 sat at the mean of its pins, so it drove the
read multiplexer's 52 fF wire with an ``sg13g2_a21o_1`` (0.476 ns). The
gates now sit at their registers and the multiplexer's last cell drives
the wire as in 1.0. The hold miss came from ``result_beat_q``, about 500 um east
of the other counters on the same leaf, whose clock wire (190 fF) made it
0.38 ns later than its scan source. Leaves now take up to 8 registers
within 150 um of the group's first.

The second database passed every check of ``signoff/tse_top_eco1.toml``
that ran except two. Slack missed hold once, from ``survive[532]`` on the
gated survive leaf to ``result_cycles[14]/SCD``, by 0.045 ns at the fast
corner. Frozen failed on the exception ``FILLER_*``, which matched no
change, since no fill cell counted as one. The run was stopped in its
DRC. A third trial repaired hold to 0.1 ns on the stage's estimates and
found 81 endpoints there, all but one of them released and untouchable, and
still added one buffer. It was stopped. The stage now puts a delay cell
(``sg13g2_dlygate4sd3_1``) ahead of SCD on each new register whose scan
input comes from a released register (33 of 56), because shift runs at
40 ns and the stage can't see this margin on its estimates.

Fourth ECO database
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells copied from the patched netlist (56 registers)
     - 184
   * - read path: AND-OR gates and address decode
     - 27 and 5
   * - constants for the counters' unused resets
     - 27
   * - leaf clock buffers (6 ``clk_core``, 4 ``pclk``; 1 to 8 registers each)
     - 10
   * - buffers that keep a released net within the fanout limit
     - 1 (28 loads of ``start_wait_q[0]``)
   * - scan delay cells
     - 33
   * - cells added by repair
     - 15
   * - cells added in all (``eco1_cells.txt``)
     - 302
   * - released cells moved, resized or removed
     - 0
   * - nets rerouted
     - 439

The new registers joined the shortest chain of their clock: the 12
``clk_core`` chains went from 458 or 459 registers to 460 or 461, and the 6
``pclk`` chains from 446 or 447 to 451 or 452.

Sign-off of the fourth database
-------------------------------

``signoff run signoff/tse_top_eco1.toml -D work=top3 -j 6`` on this
database (the fourth, built in a work folder of its own beside the fifth
run's) passed every check that had ended at the time of writing, among
them equivalence with the patched netlist (6 of 6), frozen (6 of 6, with
66 clock-tree changes allowed by the exceptions), crossings (11 of 11, the
``RESULT`` entry qualified), electrical (19 of 19), gatesim (24 of 24),
LVS (11 of 11) and the mutants. The run took 172 min, 10,359 s of it in
DRC, whose 862 rules (the kit's main and extra ones) found no marker. It
failed two checks::

    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 680 (at most 500)
    FAIL  record       20 of 21 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The stage unrouted 439 nets, and sign-off counts 241 more whose wires
differ after the stage's routing and antenna rounds. The target counted
only the first kind, so it stands missed in ``signoff/pending``. The
figures were then recorded with ``--record --only``, and ``signoff run
--release`` on the same database failed on the same two checks in 29 min.

The frozen check's line, with its items and figures from report.json::

    PASS  frozen       6 of 6 items passed, 308 s
            note: clock_tree: frozen.except allows 66 changes
    pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes,
    clock_tree 0 changes, listed 0 frozen.except names that match no change
    cells_added 302, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 680

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (fifth run)
     - ECO database
   * - setup slack, ``func``, slow: ``clk_core`` and ``pclk``
     - +0.143 and +0.293 ns
     - +0.071 and +0.173 ns
   * - hold slack, ``func``, fast: ``clk_core`` and ``pclk``
     - +0.045 and +0.081 ns
     - +0.045 and +0.081 ns
   * - ``clk_core`` insertion over the top's registers, slow (min, max, skew)
     - 2.836, 3.310, 0.473 ns (5,499 registers)
     - 2.837, 3.466, 0.629 ns (5,528 registers)
   * - ``pclk`` insertion, slow (min, max, skew)
     - 2.119, 2.353, 0.235 ns (2,681 registers)
     - 2.119, 2.352, 0.233 ns (2,708 registers)
   * - registers over 150 um from their clock driver
     - 16 ``clk_core``, 511 ``pclk``
     - 16 ``clk_core``, 511 ``pclk``
   * - own chains, all 50 chains
     - 446 to 459 (2.8 %), 5.9 %
     - 451 to 461 (2.2 %), 4.9 %
   * - shift simulation
     - 50 of 50, two seeds
     - 50 of 50, two seeds
   * - IR drop at the peak-workload search, VDD
     - 5.28 mV (0.44 %)
     - 5.28 mV (0.44 %)

The setup and hold figures are those of ``make eco1-own``'s flat timing,
which agree with sign-off's. The ``pclk`` setup loss is the AND-OR gate on
the read path. The ``clk_core`` loss is on a released path
(``load_word_q[2]`` to ``cfg_data[6]``) with unchanged cells: its data
path is 0.065 ns slower on the new extraction beside the ECO's wires and
its clocks about 0.13 ns later at both ends. The latest ``clk_core``
register is now ``cfg_data[4]``, a released one, at 3.466 ns. Every new
leaf hangs from the net above a released leaf (two of them from
``clknet_6_50_0_clk_core_regs``), and a ``sg13g2_buf_16`` input and the
parent wire's extension, up to 289 um, load that net; a smaller leaf buffer
beside the parent's route would load it less, which was not tried.

``runs/15-eco1-compare-top3.txt`` is ``make eco1-compare``'s table of the own
checks on both databases. ``runs/tse_top_eco1.png`` (``make eco1-picture``)
shows the spine around the ECO, routing hidden, with the ECO's added cells
in green and the new registers in yellow; it is now the picture of the
database that the committed stage builds (``build/top11``, below), in which
the pin access step moved new cells 172 times near their first places. The
read path's gates lie within 38 um of their ``apb_rdata`` registers, and
``result_beat_q`` with its own leaf lies about 620 um east of the other
counters.

.. image:: tse_top_eco1.png

One-piece run
-------------

``make signoff`` in a fresh clone at commit b98c4e0, ``build/`` an empty
link under /var/cache, gave SIGNOFF PASS at ``tse_slice`` (30 checks) and
``tse_top`` (31 checks), passed the 1.0 own checks, and rebuilt both 1.0
databases to the byte (top 8baf10e4..., slice 762fd1db...). Its ECO stage
printed the same lines as the fourth database's but one: 440 nets
rerouted instead of 439, with equal inputs (the cone file and the
released extraction differ only in a path and a date). The run could not
have passed ``goals`` or ``record``, so it was stopped at the ECO's
sign-off after about 3 h 10 min.

The stage's one list ordered by object handle, the scan enable candidates
whose order breaks ties, was then ordered by name. Run again on the fifth
run's databases (``build/top4``, and again in ``build/top5``), the stage
built the one-piece run's ECO database to the byte both times (sha256
8dff983af1c778e7...; the GDS files differ in their header), so the ordering was
not what made the fourth database differ, and the cause is not known. On
that database ``--only slack,frozen,equiv,goals`` passed slack (setup
+0.068 ns, hold +0.044 ns), frozen (302 cells added, none moved, resized
or removed) and equivalence, and counted 665 nets rerouted against the
target of 500.

Nets rerouted
-------------

The frozen check's start and final DEFs of the reproducible database
(``8dff983a``) differ in 665 nets: the 302 nets of the new cells, 138
released nets that gained or lost a pin, and 225 released nets whose pins
are as before and whose wires the router moved. The stage had unrouted the
first two kinds (440 nets); the target of 500 was set from that count and
left the third out.

The router's first iteration found 2,138 violations, 1,983 of them shorts
(Metal2 489, Metal3 475, Metal5 360, Metal4 160). In a trial run to three
iterations with every released wire held, 432 of the 564 violations left
were Metal2 shorts between a net that the stage had unrouted and a released
wire, and 169 pins of new cells lay at them: the new cells sat where the
fill had been, under released Metal2 wires, so the Via1 landing at a pin's
access point touched a released wire.
The normal run cleared them in its fourth iteration, which rips up every
net in the windows around the violations, and so moved the 225 released
wires.

The stage now places and routes the new cells so that released wires stay
where they are:

- ``eco/top/access.tcl`` takes each new pin's preferred access point from
  ``pin_access``, run in an OpenROAD session of its own on a copy of the
  database, and counts a pin as reachable where the Via1 landing there keeps
  Metal2 spacing from every released shape and can leave along its track or
  up to Metal3. A new cell with a pin that can't be reached moves to the
  nearest free place in its rows from which all can be: within 40 sites and
  3 rows, then, with the access points found again, within 120 sites and 8
  rows. Legalization afterwards moved no new cell.
- ``eco/top/route.tcl`` marks every released wire FIXED while it routes
  (``eco/top/wires.tcl`` re-encodes a wire with another wire type; its round
  trip to FIXED and back on every net of the 1.0 top gave the 1.0 DEF
  again), but the released wires over pins that are still blocked, which
  stay movable, and marks them ROUTED again afterwards.

Trials on the fifth run's 1.0 databases, in work folders of their own
(``/var/cache/eco-dev/top6`` to ``top12``; each stopped or failed, as
listed):

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - every released wire FIXED, cells where the first stage put them
     - 414 violations after 9 iterations, falling by 2 an iteration; stopped
   * - cells moved by an estimate on Metal2 tracks over the Metal1 pin
       shapes (106 and 29 moved), released wires as found
     - 0 violations in 3 iterations, 117 released wires moved: 557 nets
       rerouted
   * - the same moves, every released wire FIXED
     - 70 violations after 9 iterations, one of which worked on one tile
       for over 15 minutes; stopped
   * - the same, with runs of four iterations, clearing the nets that the
       violations name and making released ones among them ROUTED
     - 89, 95 and 98 violations after three rounds; after the second, 36 of
       the nets named had no wires, so the cleared released nets were not
       routed again, which fits a router that keeps a net's FIXED state from
       its first run in the session; stopped
   * - ``pin_access`` inside the incremental global route
     - the global route took the wires off every net (off 288 nets when
       ``pin_access`` ran between two incremental rounds); the stage now
       runs it in a session of its own and stops if the global route takes
       the wires off more than 20 released nets
   * - access points from ``pin_access`` (119 and 53 cells moved), released
       wires as found
     - stopped by ``check_placement`` after the fill (135 overlaps, placed
       as if the moved cells were still at their old places); 102 released
       wires moved: 542 nets rerouted. A legalization after the moves, which
       moves none of them, now renews the placer's grid
   * - the same with the grid renewed, every released wire FIXED, runs of
       four iterations
     - 27 violations naming 25 nets (14 released); clearing them left 27;
       stopped
   * - the same, the 28 released wires over the 10 cells with blocked pins
       left movable (the stage as committed)
     - 0 violations in 5 iterations; 9 released wires changed, one of them
       taken off by the global route: 449 nets rerouted

The database of the last trial (``build/top11``, sha256 6ef811d86a6be5a4...,
which a second run of the stage in ``build/top13`` built again to the byte)
was signed off in part with ``--only slack,frozen,equiv,goals`` (``-D
work=top11``):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 82 s
    PASS  frozen       6 of 6 items passed, 85 s
            note: clock_tree: frozen.except allows 66 changes
    PASS  slack        39 of 39 items passed, 141 s
    cells_added 302, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 449

``goals`` passed its size targets there (302 cells added, none moved or
resized, 449 nets rerouted against 500) and could not judge the bench's
search time and the die area, which that run does not measure. Setup slack
fell to +0.034 ns at the slow corner on the released path
``load_word_q[2]`` to ``cfg_data[6]``, whose wire (``cfg_data[6]``) was one
of the 28 left movable and one of the 9 that changed; hold is +0.035 ns at
the fast corner on the new scan hop ``result_cycles[7]`` to
``result_candidates[1]/SCD``.

``signoff run signoff/tse_top_eco1.toml -D work=top11 --release -j 4`` on
this database gave SIGNOFF PASS in 29 min: 32 checks passed, ``rebuilt``
and ``faults`` had nothing to judge, ``goals`` passed all 6 items and
``record`` found the figures within 2 % of ``runs/signoff.csv``. Its DRC
ran the kit's main rules only, since a release of over 10,000 cells leaves
the extra ones out.

The full sign-off of this database, ``signoff run
signoff/tse_top_eco1.toml -D work=top11 --record -j 12``, gave SIGNOFF
PASS in 183 min: 31 checks passed, DRC with the kit's main and extra rules
(11,028 s) and LVS (11 of 11) among them; ``rebuilt`` and ``faults`` had
nothing to judge, and ``record`` wrote the figures to ``runs/signoff.csv``
(setup +0.034 ns, hold +0.035 ns, power 160.12 mW, cell area 992,061 um2,
wire length 5,460,097 um).

The own checks (``make eco1-own`` with ``ECO_TOP_SIGNOFF`` a folder that
holds the extraction and layout of that partial run and the power and IR
results of ``--only power,ir -D work=top11``, both on this database) passed
the floorplan check, the scan chains (own chains 451 to 461, 2.2 %; all 50
chains 4.9 %), the shift simulation (50 of 50 chains, two seeds), the clock
tree and flat timing (setup +0.034 ns ``clk_core`` and +0.197 ns ``pclk``
slow, hold +0.035 ns and +0.082 ns fast). The grid margin failed there,
since that folder's ``report.json``, the partial run's, holds no IR
figures; run again on the full sign-off's folder (``make
eco1-grid-margin``) it passed: IR 0.660 % of VDD at 1.25 times the
peak-search power, electromigration 51.14 % of the DC limit at worst (top,
VSS Metal1). ``runs/15-eco1-compare-top11.txt`` is
``make eco1-compare``'s table for this database. Its latest ``clk_core``
register arrives at 3.512 ns at the slow corner (3.466 ns on the fourth
database, 3.310 ns in 1.0), so the skew over the top's registers is 0.674
ns (0.629 and 0.473 ns), and 17 ``clk_core`` registers lie over 150 um
from their clock driver (16). A copy of ``scripts/clock_tree.tcl`` that
lists the latest ``clk_core`` registers (run by hand, not committed) names
``cfg_data[4]`` at 3.512 ns and ``sum_valid[1]`` at 3.459 ns, each behind
a ``sg13g2_buf_4`` that the 1.0 closing round put on its clock
(``eco_clock_buffer_327397``, ``eco_clock_buffer_527399``), then registers
on ``clkbuf_leaf_340_clk_core_regs`` and on the new leaves
``eco1_clock_leaf_2`` and ``_3`` at 3.36 ns.

Why the released clk_core registers came later
----------------------------------------------

``runs/15-clock-shift.tcl`` lists the clock arrival at every register of a
routed top at the slow corner, and ``runs/15-clock-shift.py`` compares two
such lists. Run on the 1.0 top (the fifth one-piece run) and on the ECO
database ``build/top11``, each with its sign-off's extraction, it gives
``runs/15-clock-shift.txt``: of 8,285 released registers, 114 came later by
more than 0.05 ns and none earlier. They are the 93 registers under the
two nets ``clknet_6_48_0_clk_core_regs`` (+0.139 to +0.151 ns) and
``clknet_6_50_0_clk_core_regs`` (+0.175 to +0.203 ns; ``cfg_data[4]`` is
the +0.203), and the 27 ``pclk`` registers of ``clknet_2_2_0_pclk_regs``
(+0.04 to +0.05 ns). Each of the two ``clk_core`` nets is driven by a
``sg13g2_buf_16`` at about (2,250, 1,265) um whose six released leaves lie
450 to 600 um west of it, and the stage hung two new leaves on each
(``eco1_clock_leaf_2`` and ``_3``, ``_4`` and ``_5``), each a
``sg13g2_buf_16`` like its sibling. Two more input pins of 0.016 pF and
their branches (0.036 and 0.027 pF of wire) on those long nets took the
slew at the released leaves' inputs from 0.19 to 0.23 ns to 0.35 to 0.46
ns and their arrival from 2.93 to 2.95 ns to 3.02 to 3.08 ns, and the
leaves' own delay grew with the slower input, so that their registers
came 0.14 to 0.20 ns later. Two of the four new leaves carry 1 and 3
registers.

So the skew comes from where the stage hangs its leaves, not from the
routing of released wires. The stage picks the nearest released leaf whose
parent has fewer than 8 sinks and copies its cell. A leaf chosen by the
delay that it adds to its parent's other loads, a smaller cell for a leaf
of one to three registers, or new registers hung on a released leaf with
room would each load these nets less; none was tried, since the stage is
the one that ``make signoff`` runs for release 1.1.

Seventh one-piece run: commit a31eaac
-------------------------------------

One ``make signoff`` in a fresh clone of commit a31eaac, with ``build/`` an
empty link to ``/var/cache/tse-fresh7``, started at 17:50 and ended at
00:37 the next day (6 h 46 min). It stops at the first failure, and it ran to its end:

.. list-table::
   :header-rows: 1

   * - step (time at its end)
     - result
   * - slice to GDS with its two ECO rounds (18:40), views (``slice-abstract``)
     - database equal to the fifth and sixth runs' to the byte (sha256
       762fd1db6551fa2b...)
   * - slice sign-off beside the top's layout (19:43)
     - SIGNOFF PASS, 30 checks: setup +0.151 ns, hold +0.056 ns, power
       25.67 mW
   * - top to GDS with its two ECO rounds (20:24)
     - ``eco2`` database equal to the fifth run's to the byte (sha256
       8baf10e40fbc71bc...)
   * - top sign-off beside the patched copy's synthesis (20:44)
     - SIGNOFF PASS, 31 checks: setup +0.143 ns, hold +0.045 ns, power
       159.55 mW, record 22 of 22
   * - the 1.0 own checks beside the ECO stage (21:02)
     - four-state reset, both floorplan checks, scan chains and shift at
       both levels, clock tree, flat timing and the grid margin (0.661 % of
       VDD, 0.615 % of VSS at 1.25 times the peak-search power) pass; the
       ECO database (written 20:57, GDS 21:01) equals ``build/top11``'s to
       the byte (sha256 6ef811d86a6be5a4...): 302 cells added, 449 nets
       rerouted
   * - ECO sign-off, ``signoff run signoff/tse_top_eco1.toml -j 12`` (00:23)
     - SIGNOFF PASS in 200 min, 32 checks (``rebuilt`` and ``faults`` not
       applicable): DRC with the kit's main and extra rules in 12,062 s,
       LVS 11 of 11, equivalence 6 of 6, frozen 6 of 6, bench 16 of 16,
       ``goals`` 6 of 6, ``record`` 22 of 22; setup +0.034 ns, hold +0.035
       ns, 160.12 mW
   * - own checks on the ECO database, ``make eco1-own`` (00:37)
     - the floorplan check, scan chains (own chains 451 to 461, 2.2 %; all
       50 chains 4.9 %), shift (50 of 50 chains, two seeds), clock tree
       (``clk_core`` skew 0.674 ns slow against the aim of 0.35 ns, which
       the check reports), flat timing (setup +0.034 ns ``clk_core`` and
       +0.197 ns ``pclk`` slow, hold +0.035 and +0.082 ns fast) and the grid
       margin (0.660 % of VDD and 0.616 % of VSS at 1.25 times the
       peak-search power, electromigration 51.14 % of the DC limit at
       worst, top VSS Metal1) pass

Beside its ECO sign-off, in the same clone and on the same databases:

- ``signoff run signoff/tse_top_eco1.toml --release -j 4 --out`` a folder of
  its own: SIGNOFF PASS, 32 checks (``rebuilt`` and ``faults`` not
  applicable), ``goals`` 6 of 6 and ``record`` 22 of 22, DRC with the kit's
  main rules (a release of over 10,000 cells leaves the extra ones out), in
  31 min.
- ``signoff run signoff/tse_slice.toml --release -j 4 --out`` a folder of its
  own: SIGNOFF PASS, 30 checks, in 12 min.
- ``make handoff HANDOFF_RELEASE=1.0``: 72 files, 15 of 15 inputs as
  sign-off read them, both 1.0 sign-offs PASS, GDS readback, grid margin, pins
  and chains pass, manifest PASS, in 4 min.

After it, ``make handoff`` (release 1.1) built 72 files, 15 of 15 inputs as
sign-off read them, the ``tse_slice`` and ``tse_top_eco1`` sign-offs PASS,
GDS readback, grid margin, pins and chains pass, manifest PASS, in 5 min.

The worst setup path of the ECO database is the released path
``load_word_q[2]`` to ``cfg_data[6]``, +0.034 ns at the slow corner
against +0.143 ns in release 1.0 (``runs/15-setup-path.tcl`` on both
databases, each with its sign-off's extraction, gives
``runs/15-setup-path.txt``). Its launch clock comes 0.147 ns later and its
capture clock 0.159 ns later, both leaves hanging from the two parent nets
above, which gains 0.012 ns. Its data path is 0.122 ns slower: 0.082 ns at
the ``sg13g2_a22oi_1`` that drives ``_20972_``, whose wire the stage did
not reroute and which carries 0.011 pF more beside the ECO's wires, and
0.032 ns at the two buffers beside it, the rest 0.005 ns a cell or less.
``runs/15-eco1-compare.txt`` is
``make eco1-compare``'s table from this run.

Not run or open
---------------

- A second one-piece run of release 1.1; the stage built its database to
  the byte three times (``build/top11``, ``build/top13``, the seventh run).
- The fourth database's difference (439 nets unrouted against 440) has no
  known cause.
- The ``clk_core`` skew grew from 0.473 to 0.674 ns over the top's
  registers, since two new leaves on each of two long parent nets slowed
  the released leaves beside them (above); no other choice of leaf was
  tried.
- The bench checks ``RESULT`` against ``BUSY`` only to within an APB read.
