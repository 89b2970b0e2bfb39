# Nagaland-TSE

Nagaland-TSE is the indexed trace search engine of a deep-memory protocol
analyzer. While a capture runs it summarizes each 8 MiB block of the 8 GiB
capture memory into a 128-bit bloom bitmap, a timestamp range and four skip
pointers. A search of up to ten terms, set over APB, returns the numbers of
the blocks that may hold matching records, newest first. It is built in IHP
SG13G2 at 133.33 MHz as one top level, `tse_top`, with four copies of the
hardened slice `tse_slice`, each holding four SRAMs.

![The top from the one-piece run's second ECO round, routing hidden: the four slices, the two spine SRAMs and the spine's units told apart by colour](runs/tse_top_units.png)

The specification is in `doc/` (`interface.rst` for the ports and registers,
`plan.rst` for the structure, then clocking, floorplan, integration, the
design review and the release note).

## Release 1.1

Release 1.1 adds one read-only register, `RESULT` at 0x01C (the number of
candidates and the core cycles of the last search), as an ECO on release
1.0's routed top. The 1.0 sources and scripts are unchanged: the RTL,
model and bench changes are the patch `eco/release-1.1.patch`, which
`make eco-source` applies to a copy in `build/eco1/src`, and
`make top-eco1` edits the 1.0 top's routed database with
`eco/top/eco1.tcl` (runs/15). Its sign-off configuration is
`signoff/tse_top_eco1.toml`, with the top's locked limits, a frozen table
against the 1.0 routed top, equivalence with the patched netlist and the
kit's extra DRC rules.

Release 1.1 is the layout that `make signoff` rebuilds at commit a31eaac;
the commits after it change only documents, run records and the
diagnostic scripts in runs/. One `make signoff` in a fresh clone at that
commit, with `build/` an empty link under /var/cache, rebuilt release 1.0
to the byte, gave SIGNOFF PASS at `tse_slice` (30 checks) and `tse_top`
(31 checks), built the ECO database (equal to the byte to the one signed
off on its own before, `build/top11`), gave SIGNOFF PASS at
`tse_top_eco1` (32 checks, DRC with the kit's extra rules and LVS among
them), and every own check passed on both top databases, in 6 h 46 min
(runs/15, Seventh one-piece run). `signoff run --release` passes on the
ECO database and on the slice from that run, and `make handoff` built the
1.1 views from it. Still open: the `clk_core` skew over the top's
registers is 0.674 ns against the aim of 0.35 ns (1.0: 0.473 ns), and the
bench checks `RESULT` against `BUSY` only to within one APB read (Open
items). Release 1.0 below keeps its figures and commit.

Figures below come from the seventh one-piece run (`make signoff` in a
fresh clone at commit a31eaac) unless the row says otherwise; its ECO
database is the one that runs/15 names `build/top11` (commit
bb1e176), to the byte.

| target | specification | measured | run | state |
|---|---|---|---|---|
| `RESULT` function | the register as specified, reset rules included | bench 16 of 16 items with `RESULT` read after every search in all 12 runs, a core reset at every pclk offset from the end beat to `BUSY` clearing, and `CYCLES` saturated; every run fails on the 1.0 RTL | ECO sign-off `bench` in `make signoff`; `make eco-bench` | met |
| equivalence | the ECO database against the patched RTL's netlist | 6 of 6 items | ECO sign-off `equiv` | met |
| frozen 1.0 top | pins, pin order, outline, placement and clock tree kept, exceptions listed | 6 of 6 items, 66 clock-tree changes allowed by the listed exceptions | ECO sign-off `frozen` | met |
| ECO timing | no negative slack in either mode | sign-off setup +0.034 ns slow (`load_word_q[2]` to `cfg_data[6]`, a released path whose wire was one of the 9 moved), hold +0.035 ns fast (new scan hop `result_cycles[7]` to `result_candidates[1]`); flat setup +0.034 ns `clk_core` and +0.197 ns `pclk` slow, hold +0.035 ns and +0.082 ns fast | ECO sign-off `slack`; `make eco1-own` flat timing | met |
| search time | at most 530 cycles | 526 cycles | ECO sign-off bench, `test=workload` | met |
| crossings | `RESULT` qualified by the search-end synchronizer | 11 of 11, the new entry `qualified` | ECO sign-off `crossings` | met |
| mutants and coverage on the patched copy | 26 of 30, 14 of 20 in control; 90 % | 26 of 30 and 18 of 20; 100 % lines and branches | ECO sign-off | met |
| DRC with the kit's extra rules, LVS | pass | DRC 0 markers, main and extra rules, in 12,062 s; LVS 11 of 11 | ECO sign-off `drc`, `lvs` (SIGNOFF PASS in 200 min) | met |
| ECO size targets | set before the run: at most 345 cells added, 0 moved, 0 resized, 500 nets rerouted | 302 added, 0 moved, 0 resized, 0 removed, 449 nets rerouted (302 new, 138 whose pins changed, 9 released wires moved; at commit b98c4e0: 680) | ECO sign-off `frozen` figures and `goals` | met |
| release bar on the ECO database | `signoff run --release` passes | SIGNOFF PASS, 32 checks (`rebuilt` and `faults` not applicable), `goals` 6 of 6, `record` 22 of 22, DRC with the main rules (a release of over 10,000 cells leaves the extra ones out), 31 min; the slice's SIGNOFF PASS, 30 checks, 12 min | `signoff run signoff/tse_top_eco1.toml --release -j 4` and `signoff/tse_slice.toml --release -j 4`, each with an `--out` of its own, in the same clone | met |
| hand-off 1.1 | `make handoff` builds the 1.1 views | 72 files, 15 of 15 inputs as sign-off read them, the `tse_slice` and `tse_top_eco1` sign-offs PASS, GDS readback, grid margin, pins and chains pass, manifest PASS, in 5 min | `make handoff` in the same clone after the run | met |
| scan chains and shift on the ECO database | within 10 %, every chain returns its pattern | own chains 451 to 461 (2.2 %), all 50 chains 4.9 %; shift 50 of 50, two seeds | `make eco1-own` in `make signoff` | met |
| clock tree of the ECO database | skew under 0.35 ns, no flop over 150 um (aims) | `clk_core` skew 0.674 ns slow (0.413 ns fast), 17 `clk_core` flops over 150 um; `pclk` 0.233 ns, 511 flops over 150 um; 1.0: 0.473 ns and 16; two new leaves on each of two long parent nets made 93 released registers 0.14 to 0.20 ns later (runs/15) | `make eco1-own` | **missed**, and worse than 1.0 |
| power and IR at the peak-workload search | IR within 1 % (locked) | 160.12 mW; IR 5.28 mV (0.44 %); at 1.25 times the power 0.660 % of VDD and 0.616 % of VSS, electromigration 51.14 % of the DC limit at worst (top VSS Metal1) | ECO sign-off `power`, `ir`; `make eco1-own` grid margin | met |
| one `make signoff` with the ECO steps | SIGNOFF PASS at `tse_slice`, `tse_top`, `tse_top_eco1`, own checks pass | seventh run, 6 h 46 min: `tse_slice` PASS (30), `tse_top` PASS (31), `tse_top_eco1` PASS (32, record 22 of 22), own checks pass on both top databases, the 1.0 and ECO databases equal to the byte to those signed off before. The sixth run (commit b98c4e0) was stopped at the ECO's sign-off | fresh clone at commit a31eaac, `build/` an empty link under /var/cache; runs/15 | met |
| CI with the ECO's function checks | passes, near 20 minutes | passed in 1,228 s at commit a31eaac (the landing's CI); 8 of 8 steps in 18 min 21 s at commit b98c4e0 (fresh clone, empty HOME) | `.ci/run` | met |

## Release 1.0

Release 1.0 is the layout that `make signoff` rebuilds at commit 7f322d1;
the commits after it change only documents, run records and the hand-off's
tap table. Both levels are signed off. One `make signoff` in a fresh clone
at that commit, with `build/` an empty link under /var/cache, rebuilt both
levels to GDS with their ECO rounds in 140 minutes and gave SIGNOFF PASS
at `tse_slice` (30 checks) and at `tse_top` (31 checks, the record among
them), and every own check passed: four-state reset, both floorplan
checks, scan chains and shift at both levels, clock-tree figures, flat
timing and the grid margin at 1.25 times the peak-search power (runs/14,
fifth run). The release bar (`signoff run --release`) passes at both
levels on that run's databases, and `make handoff HANDOFF_RELEASE=1.0`
builds every view from them. `signoff/pending` is empty.

Still open: the top's clock tree misses its aims (skew under 0.35 ns, no
flop over 150 um from its driver) after three attempts; `clk_core` skew is
0.473 ns over the top's flops at the slow corner, with 16 `clk_core` and
511 `pclk` flops over 150 um. Sign-off's timing and clock checks include
the tree as built and pass. The grid-margin check reads a cell's supply
pin as the metal carries it since commit 7f322d1 (doc/floorplan.rst,
Electromigration); read as before, the top's worst Metal1 figure was
83.5 % of the DC limit at one finger against the aim of 70 %. See Open
items.

Figures below come from the fifth `make signoff` run (commit 7f322d1)
unless the row says otherwise.

| target | specification | measured | run | state |
|---|---|---|---|---|
| search of [0,1023], one block in four a candidate | at most 530 cycles | 526 cycles | top sign-off, bench `test=workload` | met |
| the same search with a link over a full chain | at most 530 cycles | 524 cycles | the same run | met |
| search that level 1 prunes entirely | at most 100 cycles | 77 cycles | the same run | met |
| bench, both levels | every run passes | top 16 of 16 items, slice 15 of 15 | both sign-off runs | met |
| coverage, both levels | 90 % of lines and branches | 100 % and 100 % at both levels | the same runs | met |
| mutants, top level | 26 of 30, 14 of 20 in control | 86.7 % and 90 % (26 of 30, 18 of 20) | top sign-off | met, survivors in its report and runs/10 |
| mutants, slice level | 26 of 30, 14 of 20 in control | 93.3 % and 85 % (28 of 30, 17 of 20) | slice sign-off | met |
| four-state reset simulation | no unknown control output after reset | pass; fails on a broken copy | `make fourstate` in `make signoff-own` | met |
| slice sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +0.151 ns slow, hold +0.056 ns fast, DRC with the extra rules, LVS, die 1,315,469 um2 (goal 1,315,500), power 25.67 mW over the peak-workload search | `signoff run signoff/tse_slice.toml -j 4` in `make signoff` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks: setup +0.143 ns slow, hold +0.045 ns fast, DRC (the kit's main rules), LVS, antenna, clocks, crossings, levels, record 22 of 22 | `signoff run signoff/tse_top.toml -D variant=eco2 -j 12` in `make signoff` | met |
| top DRC, LVS, antenna, clocks, crossings, electrical | pass | DRC 3 of 3 (the kit's main rules; the extra rules left out as at a release), LVS 11 of 11, antenna 1 of 1, clocks 16 of 16, crossings 10 of 10 with RANGE and LINK qualified, electrical 19 of 19 | the same run | met |
| top power and IR at the peak-workload search | reported, IR within 2 % | 159.55 mW with each slice at 25.67 mW; IR 5.28 mV (0.44 %) | the same run | met |
| static IR drop at 1.25 x the peak-search power, both levels added | 2 % per rail | 0.661 % VDD, 0.615 % VSS (slice 1.06 and top 5.28 mV on VDD at 1 x) | `make grid-margin` in `make signoff-own` | met |
| electromigration at 1.25 x the peak-search power | under 70 % of the LEF DC limit | top worst: TopMetal1 50.08 %, Metal1 49.35 %, Metal5 47.85 %, TopVia1 15.79 %; slice worst 18.53 % | the same step; runs/12 for the via reading, runs/14 for a cell's pin | met |
| die area goals | slice at most 1,315,500 um2, top at most 7,844,600 um2 | 1,315,469 and 7,844,511 um2 | both sign-off runs | met |
| planned size | stated from the first synthesis | about 13,000 cells a slice and 33,000 for the top's own logic at ten terms (doc/plan.rst, Size); 72,202 cells over all levels | top sign-off, `all_levels_cells` | stated |
| flat timing across the hierarchy | no negative slack | setup +0.143 ns `clk_core`, +0.293 ns `pclk` slow; hold +0.052 ns `clk_core`, +0.081 ns `pclk` fast | `make flat-timing` in `make signoff-own` | met |
| scan chains balanced, top | within 10 % | own chains 446 to 459 flops (2.8 %), slice chains 473 to 474, all 50 chains 5.9 % | `make scan-chains-top` in `make signoff-own` | met |
| scan shift simulation | every chain returns its pattern | slice 8 of 8, whole chip 50 of 50, two seeds each | `make scan-shift-slice scan-shift-top` in `make signoff-own` | met |
| top floorplan and pin plan | scan ports on the west and east edges, `clk_core` alone with 8 um clear | all items pass | `make top-check-floorplan` in `make signoff-own` | met |
| clock tree of the top | skew under 0.35 ns slow, no flop over 150 um from its driver | `clk_core` skew 0.473 ns over 5,499 top flops, `pclk` 0.235 ns; 16 `clk_core` and 511 `pclk` flops over 150 um. A clock gate per 150 um of the spine left 1 and 9 registers over 150 um at the tree stage but stopped in routing (runs/13) | `make clock-tree` in `make signoff-own`; trials at commit 6740422 | **missed** after three attempts (aims; the check reports) |
| channels between slices | at most 40 um | 39.84 um | `make top-check-floorplan` | met |
| release bar, both levels | `signoff run --release` passes | slice SIGNOFF PASS, 30 checks, record 21 of 21; top SIGNOFF PASS, 31 checks, record 22 of 22 | `signoff run signoff/tse_slice.toml --release -j 4 --out build/release/tse_slice` and `signoff run signoff/tse_top.toml -D variant=eco2 --release -j 8 --out build/release/tse_top` on the fifth run's databases (clone at commit 0d7acc1, layout files as at 7f322d1) | met |
| one `make signoff` from a clean checkout | both levels SIGNOFF PASS, own checks pass | fifth run, 140 min: slice SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 31 checks; every own check passes. The fourth run (commit 47c6ac9) built the same databases byte for byte and stopped at the grid margin's former reading of a cell's pin; runs one to three failed on a `make -j` race, a clock root's fanout and the fanout guard's names | fresh clones at commits 5d79b67, 7b5c505, 13b9301, 47c6ac9 and 7f322d1, `build/` an empty link under /var/cache; runs/14 | met |

## RTL freeze

RTL is frozen at commit c3b8ce1 (the last change to `rtl/`): coverage is
100 % of lines and branches at both levels and the bench passes on RTL and
on the routed slice netlist. The slice outline that gives 52 % is the 202-row
core of 1,700.16 x 767.34 um in a die of 1,705.92 x 771.12 um (placed
standard cells 345,195 um2, SRAM 329,030 um2, `make slice-place` at commit
2bce546, doc/floorplan.rst). The top's outline that follows is a die of
3,476.16 x 2,256.66 um with a 601.02 um spine (runs/06). From here an RTL
change needs a reason from a report, a review or a failing test, and CI runs
coverage.

## Building

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make bench` | builds the bench in Verilator and runs every case |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make slice-place`, `make slice-abstract` | the slice to placement, and its LEF and Liberty views |
| `make slice-finish`, `make slice-eco`, `make slice-eco2` | the slice to GDS, then two ECO rounds on the routed database, the second on sign-off's extraction of the first |
| `make top-place`, `make top-finish`, `make top-eco`, `make top-eco2` | the top on the slice views, to placement or to GDS, then two ECO rounds, each on sign-off's extraction of the database before it (`make top-eco3` adds a third; the release needed two) |
| `make top-names` | gives the fanout guard's buffers and nets distinct names on a routed top made before commit bee5b1b (variant eco2n from eco2) |
| `make scan-chains-slice`, `scan-chains-top`, `scan-shift-slice`, `scan-shift-top` | chain trace and balance, and the shift simulation |
| `make clock-tree`, `make flat-timing`, `make grid-margin` | skew and insertion, flat timing, IR at 1.25 x and electromigration |
| `make signoff` | rebuilds both levels from a clean tree to GDS, runs `signoff` at both levels and the checks above, then builds release 1.1's ECO database, signs it off and runs the own checks on it, and stops at the first failure (hours) |
| `make slice-check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make top-check-floorplan`, `make top-check-floorplan-bad` | holds the placed top to its pin plan, channels and orientations, and sees the check fail on a spoiled copy |
| `make top-picture-units` | the picture above, from the top's closing database |
| `make eco-source`, `make eco-bench` | the patched copy of the sources for release 1.1 in `build/eco1/src`, and its bench |
| `make eco-synth`, `make top-eco1` | the patched copy's synthesis with the 1.0 settings, and the ECO stage on the 1.0 routed top (variant eco1) |
| `make signoff-eco1`, `make eco1-own`, `make eco1-compare` | the ECO's sign-off, the own checks on its database, and their figures beside 1.0's |
| `make eco1-picture` | the picture of the spine with the ECO's cells (runs/tse_top_eco1.png) |
| `make handoff` | builds chip integration's views of release 1.1 under `build/handoff/1.1` from the signed-off databases, with a manifest (`HANDOFF_RELEASE=1.0` builds release 1.0's under `build/handoff/1.0`) |
| `make ci` | the test command that CI runs |

The test command is `make ci`. It runs the bench, coverage and mutants at
both levels through `signoff` and on release 1.1's patched copy, the slice flow to placement, the floorplan check and its
failing case, the top synthesis, and `signoff run --early` on both levels.
`.ci/run` in a fresh clone with an empty HOME at commit b98c4e0 passed 8 of
8 steps in 18 minutes 21 seconds, the ECO's function checks (`make
signoff-eco1-function`, 377 s) among them, while two flow runs shared the
machine; at commit fbee6e2, before the ECO, it took 13 minutes.

## Open items

Release 1.1:

- Setup slack at the top is +0.034 ns on the ECO database (+0.071 ns at
  b98c4e0, +0.143 ns in 1.0) on the released path `load_word_q[2]` to
  `cfg_data[6]`, whose wire was one of the 9 released wires that routing
  moved.
- The ECO's new leaves raised the `clk_core` skew over the top's
  registers from 0.473 to 0.674 ns. Two new `sg13g2_buf_16` leaves on each
  of two parent nets, whose loads lie 450 to 600 um from their drivers,
  took the slew at the six released leaves on each from about 0.2 to
  0.35-0.46 ns, and their 93 registers came 0.14 to 0.20 ns later
  (runs/15, Why the released clk_core registers came later). A leaf chosen by the delay that it adds to its
  parent, a smaller cell for a leaf of one to three registers, or the new
  registers on a released leaf with room were not tried.
- The bench checks that `RESULT` changes with `BUSY` only to within the
  three pclk cycles of an APB read, since the interface gives no latency
  for `BUSY` to test against exactly.
- The ECO's DRC with the kit's extra rules takes about three hours, most
  of the ECO's sign-off, in two single-threaded deck parts.
- The fourth ECO database (commit b98c4e0) unrouted 439 nets where the
  sixth one-piece run's unrouted 440 from the same inputs; the cause is
  not known. The stage as released built its database to the byte three
  times (`build/top11`, `build/top13`, the seventh run).

Release 1.0:

- The clock tree misses its aims after three attempts. On the fifth
  one-piece run's top `clk_core` has 0.473 ns of skew over its 5,499 top
  flops at the slow corner, and 0.769 ns with the slices' own insertion
  added at their clock pins; 511 `pclk` and 16 `clk_core` flops lie over
  150 um from their driver (build/top9a had 0.651 ns, 592 and 61). The
  far registers hang from gates with few registers spread along the spine (the APB
  table's 32 words, the term registers, the ten mask gates). A placement
  region per word stopped global placement (RSZ-2008), drawing each word to
  0.1 of its spread left global routing in overflow (runs/12), and a clone
  of each gate for every 150 um of the spine met the reach aim at the tree
  stage (1 and 9 registers over 150 um) but nearly doubled the clock nets,
  so routing dropped 12 clock rules and its repair stalled (build/top10,
  runs/13). The skew comes from the tool's tree over the port's own
  registers: its H pattern on the 3,400 by 570 um spine ends in 425 by 71 um
  leaf regions whose leaf buffers lie up to 950 um from their branch; no
  trial (port regions, delay balancing, cluster sizes) brought `clk_core`
  under 0.5 ns at the tree stage. The options stay at 0 in
  `flow/top/config.mk`. Sign-off's timing and its clock-slew check include
  the tree as built, and both pass.
- The grid-margin check's reading of a cell's supply pin changed in commit
  7f322d1. Where a pin covers the Metal1 rail, the solver's current file
  has no rail resistor and sends the rail's current through the pin's
  node by way of a finger, and the check had divided it by the finger's
  0.26 um: 83.5 % of the DC limit at one VSS pin of the top
  (`wire26348`), above the aim of 70 %. It now divides the cell's own
  current (its sign-off power over the supply) by the finger and the
  whole current by the 0.44 um rail, which reads 49.35 % there. `make
  grid-margin-joint-bad` shows the new rule failing on a finger at 1 W a
  cell. The rule rests on reading the current files, not the solver's
  source (runs/14).
- The second ECO round's setup repair stops near +0.1 ns of its own
  estimate whatever its margin (+0.097 ns against the 0.2 ns asked for);
  sign-off then read +0.194 ns on build/top9a and -0.044 ns on build/top8
  from the same placement, and +0.143 ns on the one-piece run's top. The
  closing margin rests on the round's reroute.
- The top's DRC runs the kit's main rules, as sign-off does at a release
  over 10,000 cells; the slice ran the extra rules as well.
- Mutant survivors of both levels are listed in their sign-off reports and
  runs/10.
