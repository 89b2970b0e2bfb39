# Nagaland-TSE

Nagaland-TSE is the indexed trace search engine of a deep-memory protocol
analyzer. While a capture runs it summarizes each 8 MiB block of the 8 GiB
capture memory into a 128-bit bloom bitmap, a timestamp range and four skip
pointers. A search of up to ten terms, set over APB, returns the numbers of
the blocks that may hold matching records, in descending block number. It
is built in IHP SG13G2 at 133.33 MHz as one top level, `tse_top`, with four
copies of the hardened slice `tse_slice`, each holding four SRAMs.

![The top from the one-piece run's second ECO round, routing hidden: the four slices, the two spine SRAMs and the spine's units told apart by colour](runs/tse_top_units.png)

The specification is in `doc/` (`interface.rst` for the ports and registers,
`plan.rst` for the structure, then clocking, floorplan, integration, the
design review and the release note).

## Release 1.2

Release 1.2 mends three faults of release 1.1 (doc/release.rst):
`SEQ_ERR` could reach `CAPTURE` beside the index from before the restart
that it reports, a core reset could tear the `CAPTURE` copy, and the reset
pins were bounded by 7.5 ns where the clocking notes require 5 ns to each
reset synchronizer. `RESULT` (release 1.1) is now part of the sources, so
the top is built as a new run from them and no ECO stage follows. The
slice's RTL is unchanged, and its ECO rounds now keep a chain's functional
loads off the scan output's port buffer, which broke flat timing on the
first layout (runs/17). The pins keep their edges, layers and groups, and
their positions along the edges come from the new run. The release 1.1 ECO
scripts, patch and sign-off configuration stay in `eco/`, outside the build
and CI, and run at commit 1986cee.

Release 1.2 is signed off. One `make signoff` in a fresh clone at commit
121cb9e, with `build/` an empty link under /var/cache, ran for 169 min and
gave SIGNOFF PASS at `tse_slice` (30 checks) and at `tse_top` (31 checks,
`record` 22 of 22), and every own check passed, flat timing among them.
`signoff run --release` passed at both levels in the same clone, and `make
handoff` built the 1.2 views there. `signoff/pending` is empty. Figures
below come from that run (runs/17) unless the row says otherwise. A second
`make signoff` at commit a6ace9f, with the same sources, on a new machine
with `signoff` 1.6d, gave the same verdicts and figures (runs/20).

| target | specification | measured | run | state |
|---|---|---|---|---|
| SEQ_ERR in `CAPTURE` | shown only with the restart that it reports (interface specification, The index) | bench case `capture_order`: every back-to-back read is an index state, in order; the same case on the release 1.1 sources gives 209 stray reads | top sign-off `bench` (run `test=closes,capture_order`) in the one-piece run (runs/17); before and after in runs/16 | met |
| `CAPTURE` through a core reset | the old word whole or 0, never torn | `make crossing` 6 of 6: no qualified-data source changes while its transfer is in flight (the 1.1 sources: 34 status-word changes in `core_reset`, 23 taken by `pclk`) | `make crossing` in `make signoff-own` (runs/17); before and after in runs/16 | met |
| reset pins to the reset synchronizers | 5 ns (Clocking and resets, Crossings) | arrival 0.59 to 0.76 ns, slack 3.85 ns at worst, over the six synchronizer pins at the slow corner with sign-off's extraction; the rest of each reset tree keeps one `clk_core` period | `runs/16-reset-bound.tcl` on the one-piece run's top (`runs/17-reset-bound.txt`); top sign-off `exceptions`, `constrained` and `slack` | met |
| search of [0,1023], at most four candidates in each superblock | `RESULT.CYCLES` at most 532, or 534 with closes during the search (interface specification, Candidate stream) | worst 532 over 101 placements without closes and 534 over 4,967 searches with closes; 526 in `test=workload` (about one block in four a candidate) | `runs/18-figures/run.sh` (runs/18); top sign-off `bench` | met |
| the same search, any placement | at most 544 + the sum of `max(0, c - 7)` over the superblocks | held in 203 searches, 9 cycles to spare at least (673 for blocks 0 to 255, 1,105 for every block) | `runs/18-figures/run.sh` (runs/18) | met |
| the same search with a link over a full chain | as without a link | 524 cycles in `test=workload` | top sign-off `bench` | met |
| interface timing figures | as stated in the interface specification (Resets, Search, The index, Registers, Commands) | ports take input from the third edge after a reset pin rises; a close is in a search from 22 cycles before the START edge (14 with no summary ahead); `CAPTURE` shows a close within 402 ns; LOAD 94 cycles at ten terms (58 at eight, 40 at six); STATUS changes on the fourth `pclk` edge | `runs/18-figures/run.sh` (runs/18) | met |
| `BUSY`, `LOCKED` and `RESULT` after the end beat | change on the fourth `pclk` edge, or the fifth for a late synchronizer (interface specification, Registers) | bench case `end_report`: every read ending on edges 1 to 5 shows the old state (11 of `STATUS`, 11 of `RESULT`) and every read ending on edge 7 or later the new one (33 and 39), over 12 searches; the same check in every other case; a copy of the RTL with the change two edges late, and one with it one edge early, each fails the case | `make bench` and top sign-off `bench` on the sources of runs/19; the two RTL copies there | met |
| search that level 1 prunes entirely | at most 100 cycles | 77 cycles | the same run | met |
| `RESULT` (release 1.1) | the register as specified, reset rules included | read after every search in every bench case, with a core reset at every `pclk` offset from the end beat to `BUSY` clearing | the same run | met |
| bench, both levels | every run passes | top 16 of 16 items, slice 15 of 15 | both sign-off runs | met |
| coverage, both levels | 90 % of lines and branches | 100 % and 100 % at both levels | the same runs | met |
| mutants, top level | 26 of 30, 14 of 20 in control | 86.7 % and 90 % (26 of 30, 18 of 20) | top sign-off | met, survivors in its report |
| mutants, slice level | 26 of 30, 14 of 20 in control | 93.3 % and 85 % (28 of 30, 17 of 20) | slice sign-off | met |
| four-state reset simulation | no unknown control output after reset | pass | `make fourstate` in `make signoff-own` | met |
| slice sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +0.303 ns slow, hold +0.056 ns fast, DRC with the extra rules, LVS, power 25.66 mW over the peak-workload search | `signoff run signoff/tse_slice.toml -j 4` in `make signoff` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks: setup +0.203 ns slow, hold +0.037 ns fast, DRC (the kit's main rules), LVS 11 of 11, antenna, clocks 16 of 16, crossings 11 of 11, electrical 19 of 19, levels, record 22 of 22 | `signoff run signoff/tse_top.toml -D variant=eco2 -j 12` in `make signoff` | met |
| top power and IR at the peak-workload search | reported, IR within 2 % | 159.33 mW with each slice at 25.66 mW; IR 5.85 mV (0.487 %) | the same run | met |
| static IR drop at 1.25 x the peak-search power, both levels added | 2 % per rail | 0.694 % VDD, 0.728 % VSS (slice 1.06 and top 5.60 mV on VDD at 1 x) | `make grid-margin` in `make signoff-own` | met |
| electromigration at 1.25 x the peak-search power | under 70 % of the LEF DC limit | top worst: Metal1 VSS 65.58 %, VDD 57.05 %, TopMetal1 51.10 %, Metal5 48.94 %; slice worst 18.34 % | the same step | met |
| die area goals | slice at most 1,315,500 um2, top at most 7,844,600 um2 | 1,315,469 and 7,844,511 um2 | both sign-off runs | met |
| planned size | stated from the first synthesis | about 13,000 cells a slice and 33,300 for the top's own logic at ten terms (doc/plan.rst, Size); 72,312 cells over all levels | top sign-off, `all_levels_cells` | stated |
| flat timing across the hierarchy | no negative slack | setup +0.218 ns `clk_core` and +0.203 ns `pclk` slow, hold +0.014 ns `clk_core` and +0.086 ns `pclk` fast (top alone +0.218 and +0.037 ns, slice alone +0.303 and +0.056 ns; the 1.2 layout at 15f0e91: -0.318 ns setup inside `u_slice0`) | `make flat-timing` in `make signoff-own` (`runs/17-flat-timing.txt`) | met |
| scan chains balanced, top | within 10 % | own chains 451 to 461 flops (2.2 %), slice chains 473 to 474, all 50 chains 451 to 474 (4.9 %) | `make scan-chains-top` in `make signoff-own` | met |
| scan shift simulation | every chain returns its pattern | slice 8 of 8, whole chip 50 of 50, two seeds each | `make scan-shift-slice scan-shift-top` in `make signoff-own` | met |
| top floorplan and pin plan | scan ports on the west and east edges, `clk_core` alone with 8 um clear | all items pass | `make top-check-floorplan` in `make signoff-own` | met |
| channels between slices | at most 40 um | 39.84 um | `make top-check-floorplan` | met |
| clock tree of the top | skew under 0.35 ns slow, no flop over 150 um from its driver (aims) | `clk_core` skew 0.323 ns over 5,531 top flops, `pclk` 0.297 ns; 14 `clk_core` and 504 `pclk` flops over 150 um (1.1: 0.674 ns; 1.0: 0.473 ns) | `make clock-tree` in `make signoff-own` | skew met; reach **missed** (aim; the check reports) |
| release bar, both levels | `signoff run --release` passes | top SIGNOFF PASS, 31 checks, `record` 22 of 22, DRC with the main rules (a release of over 10,000 cells leaves the extra ones out), in 24 min; slice SIGNOFF PASS, 30 checks, `record` 21 of 21, in 14 min | `signoff run signoff/tse_top.toml -D variant=eco2 --release -j 6 --out build/release/tse_top` and `signoff run signoff/tse_slice.toml --release -j 3 --out build/release/tse_slice` in the one-piece run's clone after it | met |
| one `make signoff` from a clean checkout | both levels SIGNOFF PASS, own checks pass | 169 min: slice SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 31 checks; four-state, crossing, both floorplans, scan chains and shift, clock tree, flat timing and grid margin pass; again at a6ace9f on a new machine with `signoff` 1.6d, 311 min with CI sharing the machine for about an hour, the same verdicts and figures | fresh clones at commits 121cb9e and a6ace9f, `build/` an empty link under /var/cache; runs/17 and runs/20 | met |
| hand-off 1.2 | `make handoff` builds the views | 72 files, 15 of 15 inputs as sign-off read them, both sign-offs PASS, GDS readback, grid margin, pins and chains pass, manifest PASS, in 5 min 7 s | `make handoff` in the same clone | built |
| CI | passes, near 20 minutes | 8 of 8 steps in 17 min 11 s at commit 51ba9cb (fresh clone, empty HOME, a layout run sharing the machine), the crossing check and the new `end_report` case among them; 11 min 36 s at 83362f9 with the machine to itself | `.ci/run` | met |

## Earlier releases

Release 1.1 added `RESULT` at 0x01C as an ECO on release 1.0's routed top.
It is the layout that `make signoff` rebuilds at commit a31eaac, where one
run in a fresh clone gave SIGNOFF PASS at `tse_slice`, `tse_top` and
`tse_top_eco1` with every own check passing (runs/15). Its `clk_core`
skew over the top's registers was 0.674 ns against the aim of 0.35 ns.
Release 1.0 is the layout that `make signoff` rebuilds at commit 7f322d1
(runs/14, fifth run). doc/release.rst keeps the figures of both. Their
hand-offs are built by `make handoff` at those commits.

## RTL freeze

Release 1.0's RTL is that of commit f6727a7, the last change to `rtl/`
before its layout. The freeze came at c3b8ce1, and two changes followed it
from the top's timing reports (107d170: the bitmap register after the term
hash, RANGE and LINK taken on the synchronized START, clock gates per spine
region and 12 `clk_core` chains; f6727a7: one clock gate per register
again). Since release 1.0 the RTL has changed at commit 1bde3bf, which holds
release 1.1's `RESULT` register and release 1.2's two mends, each with a
failing test behind it, and at 36a62b1 (declaration order only). The
slice's RTL has not changed since f6727a7.
Coverage is 100 % of lines and branches at both levels. The slice outline that gives 52 % is the 202-row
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
| `make crossing` | the bench cases on the RTL with a monitor that holds every qualified-data source still while its transfer is in flight |
| `make slice-place`, `make slice-abstract` | the slice to placement, and its LEF and Liberty views |
| `make slice-finish`, `make slice-eco`, `make slice-eco2`, `make slice-eco3` | the slice to GDS, then three ECO rounds on the routed database, each later one on sign-off's extraction of the round before |
| `make top-place`, `make top-finish`, `make top-eco`, `make top-eco2` | the top on the slice views, to placement or to GDS, then two ECO rounds, each on sign-off's extraction of the database before it (`make top-eco3` adds a third; the release needed two) |
| `make scan-chains-slice`, `scan-chains-top`, `scan-shift-slice`, `scan-shift-top` | chain trace and balance, and the shift simulation |
| `make clock-tree`, `make flat-timing`, `make grid-margin` | skew and insertion, flat timing, IR at 1.25 x and electromigration |
| `make signoff` | rebuilds both levels from a clean tree to GDS, runs `signoff` at both levels and the checks above, and stops at the first failure (hours) |
| `make slice-check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make top-check-floorplan`, `make top-check-floorplan-bad` | holds the placed top to its pin plan, channels and orientations, and sees the check fail on a spoiled copy |
| `make top-picture-units` | the picture above, from the top's closing database |
| `make handoff` | builds chip integration's views of release 1.2 under `build/handoff/1.2` from the signed-off databases, with a manifest |
| `make ci` | the test command that CI runs |

The test command is `make ci`. It runs the bench, coverage and mutants at
both levels through `signoff`, the crossing check, the slice flow to
placement, the floorplan check and its failing case, the top synthesis, and
`signoff run --early` on both levels. `.ci/run` in a fresh clone with an
empty HOME at commit 51ba9cb passed 8 of 8 steps in 17 minutes 11 seconds
while a flow run shared the machine.

## Open items

Release 1.2:

- The `capture_order` case's overflow segment reaches a restart that is
  still waiting in 13 of its 36 trials, since that window is a few cycles
  wide. The mutant of the overflow term is caught by them.
- The crossing check's windows end where the RTL's internal signals show
  the transfer taken or dropped, which is our reading where the
  specification gives no timing.
- The `pclk` registers that the core copies keep their `presetn` reset, as
  the register map requires. That a copy disturbed by `presetn` is never
  used rests on the cycle counts in Clocking and resets, Crossings, and on
  the crossing check, which saw 24 such windows in `apb_reset` and
  `both_resets` with no LOAD reported and no candidate given.
- The bench holds the edge on which `BUSY`, `LOCKED` and `RESULT` change
  from the ports. A read returns the register as it stood before the edge
  that samples its setup phase (interface specification, Commands and
  refusals), so a read that ends on the fifth `pclk` edge after the end
  beat or earlier must show the old state, one that ends on the seventh
  or later the new state, and one that ends on the sixth either, for a
  late synchronizer. Only the `end_report` case requires reads on both
  sides of the change, and it requires them on the fifth and seventh edges
  only, so a change of the search's length could leave edges 1 to 4 unread
  without a failure. The other cases read `RESULT` only after the change.
  Reads of two equal words, and reads that a reset overlaps, are not
  judged.
- Simulation never resolves a synchronizer late, so the late cases of the
  interface's edges (the fifth edge of START and STATUS, and the first or
  third edge of the `RESULT` reset rule) are not simulated, and the bench
  holds the `RESULT` reset rule at its nominal second edge.
- The top still loads every slice output with far more than the 10 fF of
  the slice's sign-off (0.01 to 0.41 pF on the first 1.2 layout,
  `runs/16-slice-port-loads.txt`). Every slice output's driver now feeds
  the port alone, so the top times that load through the slice's views,
  and only the flat run checks that no path inside the slice depends on
  it.
- Flat hold at the fast corner has 14 ps to spare at the top's `rec_tdata`
  inputs, where the top alone gives the same paths 69 ps. The port budgets
  count from the register nearest the mean clock arrival, and the flat
  session's mean takes in the slices' earlier registers, which moves every
  `clk_core` input's budget 55 ps earlier (runs/20). Sign-off and the
  hand-off's views count from the top's own registers.
- The exception figures in runs/signoff.csv were recorded on the first
  release 1.2 run's routed base, before its ECO rounds (runs/16), and the
  slice's slack figures on a trial database that the one-piece run rebuilt
  to the byte (runs/17).
- Release 1.2's pins keep their edges, layers and groups, but their
  positions along the edges come from its own layout run and differ from
  release 1.1's, so the chip must take the 1.2 LEF.

Carried from release 1.0:

- The clock tree misses its reach aim after three attempts. On release
  1.2's top `clk_core` has 0.323 ns of skew over its 5,531 top flops at the
  slow corner, within the 0.35 ns aim, and 504 `pclk` and 14 `clk_core`
  flops lie over 150 um from their driver. In release 1.0 the figures were
  0.473 ns, 511 and 16. The far registers hang from gates with few
  registers spread along the spine (the APB table's 32 words, the term
  registers, the ten mask gates). A placement
  region per word stopped global placement (RSZ-2008), drawing each word to
  0.1 of its spread left global routing in overflow (runs/12), and a clone
  of each gate for every 150 um of the spine met the reach aim at the tree
  stage (1 and 9 registers over 150 um) but nearly doubled the clock nets,
  so routing dropped 12 clock rules and its repair stalled (build/top10,
  runs/13). In releases 1.0 and 1.1 the skew came from the tool's tree
  over the port's own registers: its H pattern on the 3,400 by 570 um
  spine ends in 425 by 71 um leaf regions whose leaf buffers lie up to
  950 um from their branch; no trial (port regions, delay balancing,
  cluster sizes) brought `clk_core` under 0.5 ns at the tree stage, and
  why the 1.2 run's final tree comes out at 0.323 ns was not examined. The
  options stay at 0 in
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
