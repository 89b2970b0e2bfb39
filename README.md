# Nagaland-TSE

Nagaland-TSE is the indexed trace search engine of a deep-memory protocol
analyzer. While a capture runs it summarizes each 8 MiB block of the 8 GiB
capture memory into a 128-bit bloom bitmap, a timestamp range and four skip
pointers. A search of up to ten terms, set over APB, returns the numbers of
the blocks that may hold matching records, newest first. It is built in IHP
SG13G2 at 133.33 MHz as one top level, `tse_top`, with four copies of the
hardened slice `tse_slice`, each holding four SRAMs.

![The routed top after its second ECO round: four slices around the 601 um spine, Metal5 across it](runs/tse_top_6_final.png)

The specification is in `doc/` (`interface.rst` for the ports and registers,
`plan.rst` for the structure, then clocking, floorplan, integration and the
design review).

## Status

Both levels reached GDS and ran the full sign-off to its end in the first
full pass. The slice is signed off (SIGNOFF PASS), now with power taken over
the peak-workload search. The top is **not signed off**. The top of the
first pass (commit 9495f1d) missed setup by 0.016 ns and had one antenna
net. The top is being rebuilt with a new pin plan, a registered term hash
and a qualified RANGE crossing (runs/10-top-rebuild.rst). Its rows below
still give the first pass's figures, with that commit, until the rebuilt
top reaches sign-off.

| target | specification | measured | run | state |
|---|---|---|---|---|
| search of [0,1023], one block in four a candidate | at most 530 cycles | 526 cycles | bench `test=workload`, commit f6727a7 | met |
| the same search with a link over a full chain | at most 530 cycles | 524 cycles | bench `test=workload`, commit f6727a7 | met |
| search that level 1 prunes entirely | at most 100 cycles | 77 cycles | bench `test=workload`, commit f6727a7 | met |
| bench, both levels | every run passes | 12 of 12 runs | `signoff run --only lock,design,bench,mutants,coverage --out build/sf-top2`, commit f6727a7 | met |
| coverage, both levels | 90 % of lines and branches | top 100 % and 100 %, slice 100 % and 100 % | the same run (top), full slice sign-off (slice), commit dc66eb0 | met |
| mutants, top level | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | the same run, commit f6727a7 | met, survivors in runs/10 |
| mutants, slice level | 26 of 30, 14 of 20 in control | passed (2 of 2 items) | full slice sign-off, commit dc66eb0 | met, survivors in its report |
| four-state reset simulation | no unknown control output after reset | pass; fails on a broken copy | `make fourstate` | met |
| NUM_TERMS | 6 to 10, nearest the cell estimates | 10 | runs/01-num-terms.rst | set |
| slice utilization at RTL freeze | 52 % | 51.9 % placed (345,195 um2 cells, 329,030 um2 SRAM, core 1,700.16 x 767.34 um) | `make slice-check-floorplan`, commit 2bce546 | met |
| channels between slices | at most 40 um | 39.84 um | top run, commit 3880d39 | met |
| slice sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +0.290 ns slow, hold +0.055 ns fast, DRC, LVS, die 1,315,469 um2 (goal 1,315,500), power 25.66 mW over the peak-workload search | full `signoff run --record` of the slice's second ECO round (database of commit cd421ec), configuration and RTL of commit dc66eb0 | met |
| scan chains balanced, slice | within 10 % | 8 chains of 473 to 474 (0.2 %) | `make scan-chains-slice`, second ECO round | met |
| scan chains balanced, top | within 10 % | 17 own chains of 446 to 486 (8.2 %), 32 slice chains of 473 to 474 | `make scan-chains-top`, second ECO round (commit 9495f1d) | met |
| scan shift simulation | every chain returns its pattern | slice 8 of 8, whole chip 49 of 49 | `make scan-shift-slice` (slice's second ECO round), `make scan-shift-top` (top's second ECO round, commit 9495f1d) | met |
| clock skew and insertion, slice | measured | flops 1.307 to 1.604 ns slow (0.296 ns), 0.604 to 0.735 ns fast | `make clock-tree-slice`, second ECO round | recorded |
| clock skew and insertion, top | measured | `clk_core` flops 2.471 to 2.994 ns slow (0.523 ns), 1.079 to 1.308 ns fast (0.230 ns); with the slices' flops 2.353 to 2.994 ns slow (0.640 ns); `pclk` 2.040 to 2.376 ns slow, 0.893 to 1.044 ns fast; slice clock pins 1.046 to 1.200 ns slow, 0.464 to 0.508 ns fast | `make clock-tree-top`, top's second ECO round on its sign-off SPEF (commit 9495f1d) | recorded |
| top detailed routing | no violation, no open | 0 router violations; sign-off's routing check 6 of 6 | `make top-eco2`, runs/09, commit 9495f1d | met |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; open: setup -0.016 ns slow (3 endpoints, 0.038 ns in all), 1 antenna net (`scan_in[35]`, ratio 782 against 200) | full `signoff run --record --out build/signoff-top-eco2b` of the second ECO round, commit 9495f1d (runs/09) | open, in signoff/pending |
| top DRC, LVS, electrical, crossings, bench, power, IR | pass | DRC 3 of 3 (the kit's main rules; the extra rules left out as at a release), LVS 11 of 11, electrical 19 of 19, crossings 10 of 10; power 113.00 mW, IR 0.467 % | the same run | met |
| flat timing across the hierarchy | no negative slack | setup `clk_core` -0.022 ns flat against -0.016 ns in the top's own view (slow); `pclk` +0.353 ns; hold `clk_core` +0.043 ns flat against +0.037 ns in the top's view and +0.055 ns in the slice's (fast), `pclk` +0.086 ns | `make flat-timing` on the second ECO round's sign-off (commit 9495f1d) | open: the setup miss above |
| static IR drop at 1.25 x workload power, both levels added | 2 % per rail | 0.686 % VDD, 0.655 % VSS (slice 0.97 mV and top 5.61 mV on VDD; top power 113.00 mW with four slices at 14.690 mW) | `make grid-margin` on the slice's sign-off (commit cd421ec) and the top's second ECO round's sign-off (commit 9495f1d) | met |
| electromigration at 1.25 x workload power | under 70 % of the LEF DC limit | worst 63.69 % (top TopVia1 on VSS at 860.08, 48.45 um), top Metal5 49.89 %, slice 19.76 % | the same run | met, little margin at the supply taps |
| planned size | stated from the first synthesis | about 13,000 cells a slice and 33,000 for the top's own logic at ten terms (doc/plan.rst, Size) | top synthesis 32,574 cells, slice 12,911 (rebuilt top, build/top7) | stated |
| top floorplan and pin plan | scan ports on the west and east edges, `clk_core` alone with 8 um clear | all 70 items pass; 4 south pins, `clk_core` 8.16 um from the nearest | `make top-check-floorplan` on the rebuilt top's placement (build/top7, commit f6727a7) | met |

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
| `make top-place`, `make top-finish`, `make top-eco`, `make top-eco2` | the top on the slice views, to placement or to GDS, then two ECO rounds, each on sign-off's extraction of the database before it |
| `make scan-chains-slice`, `scan-chains-top`, `scan-shift-slice`, `scan-shift-top` | chain trace and balance, and the shift simulation |
| `make clock-tree`, `make flat-timing`, `make grid-margin` | skew and insertion, flat timing, IR at 1.25 x and electromigration |
| `make signoff` | rebuilds both levels from a clean tree to GDS, runs `signoff` at both levels and the checks above, and stops at the first failure (hours) |
| `make slice-check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make top-check-floorplan`, `make top-check-floorplan-bad` | holds the placed top to its pin plan, channels and orientations, and sees the check fail on a spoiled copy |
| `make handoff` | builds chip integration's views under `build/handoff/` from the signed-off databases, with a manifest |
| `make ci` | the test command that CI runs |

The test command is `make ci`. It runs the bench, coverage and mutants at
both levels through `signoff`, the slice flow to placement, the floorplan check and its
failing case, the top synthesis, and `signoff run --early` on both levels.
In a fresh clone with an empty HOME at commit 07eadce it passed 7 of 7
steps in 15 minutes on a loaded machine (coverage is part of it since RTL
freeze).

## Open items

- The top is not signed off. The rebuilt top (build/top7, commit f6727a7)
  passed global routing with no overflow and was in detailed routing when
  this state was recorded; its ECO round and full sign-off have not run.
  The first pass's misses (setup -0.016 ns, antenna on `scan_in[35]`) stay
  in `signoff/pending` until then.
- The rebuilt top's clock tree misses the aims of under 0.35 ns of
  `clk_core` skew and no flop over 150 um from its clock driver. On its
  clocked database with placement parasitics it has 0.583 ns of skew, the
  same as the first pass's at that stage, and 66 `clk_core` and 603 `pclk`
  flops over 150 um (farthest 830 and 540 um). A clock gate per word of
  the gated registers made it worse and was taken back (runs/10). Grouping
  the gated registers beside their gates has not been tried.
- The top's DRC runs the kit's main rules only (`[decks] extra_rules =
  false`, as sign-off does at a release over 10,000 cells): with the extra
  rules one tile had run over 3 hours without an end (runs/08). The slice
  runs both rule sets.
- `make signoff` has not been run in one piece from a clean tree. It now
  runs the slice's sign-off beside the top's layout and stops at the first
  failure, but a whole run takes longer than one working session has left
  after the top's rebuild.
- The RANGE and LINK crossing is now listed as qualified by the START
  synchronizer. Sign-off's crossings check has not run on the rebuilt top,
  since it needs the routed database.
- The hand-off views (`make handoff`) were built and checked only from the
  first pass's databases. Release 1.0 has not been made.
- The die stays 3,476.16 x 2,256.66 um (7,844,492 um2, within the goal of
  7,844,600 um2), with a 601.02 um spine, since the top's own logic is about
  33,000 cells.
- Bench survivors of the mutant draws are listed in
  `runs/10-top-rebuild.rst` and `runs/03-bench-and-mutants.rst`.
