# Nagaland-TSE

Nagaland-TSE is the indexed trace search engine of a deep-memory protocol
analyzer. While a capture runs it summarizes each 8 MiB block of the 8 GiB
capture memory into a 128-bit bloom bitmap, a timestamp range and four skip
pointers. A search of up to ten terms, set over APB, returns the numbers of
the blocks that may hold matching records, newest first. It is built in IHP
SG13G2 at 133.33 MHz as one top level, `tse_top`, with four copies of the
hardened slice `tse_slice`, each holding four SRAMs.

![The rebuilt top after its second ECO round (build/top9a), routing hidden: the four slices, the two spine SRAMs and the spine's units told apart by colour](runs/tse_top_units.png)

The specification is in `doc/` (`interface.rst` for the ports and registers,
`plan.rst` for the structure, then clocking, floorplan, integration, the
design review and the release note).

## Release 1.0

Release 1.0 is commit 13b9301: the table's rows other than the one-piece
run give its figures, from the databases below. Both levels are signed
off: `signoff run` gives SIGNOFF PASS at `tse_slice` (30 checks) and at
`tse_top` (30 checks, setup +0.194 ns slow, hold +0.048 ns fast), and the
project's own checks pass (flat timing, grid margin at 1.25 times the
peak-search power, scan balance and shift, clock-tree figures, floorplan
checks, four-state reset). The top is the rebuild of runs/12 (build/top9a):
its supply underpasses were widened and its second ECO round closed the
last setup path. The release bar (`signoff run --release`) passes at both levels, and
`make handoff` builds every view from the two sign-off runs, with its GDS
readback, grid, pin and chain steps passing and its manifest written.

What is not yet done: `make signoff` has not yet given SIGNOFF PASS at
both levels in one piece from a clean checkout (runs/14). Its third run
(commit 13b9301, 224 min) signed the slice off with the second run's
figures to the digit, and showed why build/slice is another layout (its
ECO rounds were made with an older `eco.tcl`). Its top failed seven checks
because the clock fanout guard gave two buffers the names of their nets,
which Yosys refuses and the SPEF reader misreads; the guard now names them
apart (commit bee5b1b). Renamed on the routed top by `make top-names`, the
same layout gives SIGNOFF PASS at `tse_top` (30 checks, setup +0.143 ns,
hold +0.045 ns, 159.55 mW), the release bar passes at both levels, and the
own checks pass except `make grid-margin`, which reads 83.5 % of the DC
limit on one Metal1 finger of a VSS pin (limit 70 %). The commits after
13b9301 renew `runs/signoff.csv` from that layout, so build/top9a no
longer matches the record at this README's commit; `make signoff` now
rebuilds the same slice, and a top whose ECO rounds read the two renamed
nets' wires, which was not yet run. The top's clock tree misses its aims (skew 0.651 ns
against 0.35 ns on build/top9a, 0.473 ns on the third run's top) after
three attempts (runs/12, runs/13). See Open items.

| target | specification | measured | run | state |
|---|---|---|---|---|
| search of [0,1023], one block in four a candidate | at most 530 cycles | 526 cycles | top sign-off, bench `test=workload`, commit ed08d9a | met |
| the same search with a link over a full chain | at most 530 cycles | 524 cycles | the same run | met |
| search that level 1 prunes entirely | at most 100 cycles | 77 cycles | the same run | met |
| bench, both levels | every run passes | top 16 of 16 items, slice 15 of 15 | top sign-off (commit ed08d9a), slice `--release` run (commit d2c5bb0) | met |
| coverage, both levels | 90 % of lines and branches | 100 % and 100 % at both levels | the same runs | met |
| mutants, top level | 26 of 30, 14 of 20 in control | 86.7 % and 90 % (26 of 30, 18 of 20) | top sign-off, commit ed08d9a | met, survivors in its report and runs/10 |
| mutants, slice level | 26 of 30, 14 of 20 in control | 93.3 % and 85 % | slice `--release` run | met |
| four-state reset simulation | no unknown control output after reset | pass; fails on a broken copy | `make fourstate` in `make signoff-own`, commit 89e6aca | met |
| slice sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +0.290 ns slow, hold +0.055 ns fast, DRC with the extra rules, LVS, die 1,315,469 um2 (goal 1,315,500), power 25.66 mW over the peak-workload search | `signoff run signoff/tse_slice.toml --release -j 4 --out build/release/tse_slice`, commit d2c5bb0 (slice files as at dc66eb0) | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +0.194 ns slow, hold +0.048 ns fast, DRC (the kit's main rules), LVS, antenna, clocks, crossings, levels | `signoff run signoff/tse_top.toml -D variant=eco2 -j 12 --record` on the rebuilt top's second ECO round (build/top9a), commit ed08d9a; runs/12 | met |
| top DRC, LVS, antenna, clocks, crossings, electrical | pass | DRC 3 of 3 (the kit's main rules; the extra rules left out as at a release), LVS 11 of 11, antenna 1 of 1, clocks 16 of 16, crossings 10 of 10 with RANGE and LINK qualified, electrical 19 of 19 | the same run | met |
| top power and IR at the peak-workload search | reported, IR within 2 % | 160.42 mW with each slice at 25.66 mW; IR 5.39 mV (0.45 %) | the same run | met |
| static IR drop at 1.25 x the peak-search power, both levels added | 2 % per rail | 0.672 % VDD, 0.640 % VSS (slice 1.06 and top 5.39 mV on VDD at 1 x) | `make grid-margin` in `make signoff-own` on the two sign-off runs, commit 89e6aca | met |
| electromigration at 1.25 x the peak-search power | under 70 % of the LEF DC limit | top worst: TopMetal1 50.0 %, Metal5 47.9 %, Metal1 44.9 %, TopVia1 15.7 %; slice worst 22.75 % | the same step; runs/12 for the via reading | met |
| die area goals | slice at most 1,315,500 um2, top at most 7,844,600 um2 | 1,315,469 and 7,844,511 um2 | the slice's `--release` run and the top sign-off | met |
| planned size | stated from the first synthesis | about 13,000 cells a slice and 33,000 for the top's own logic at ten terms (doc/plan.rst, Size); 72,202 cells over all levels | top sign-off, `all_levels_cells` | stated |
| flat timing across the hierarchy | no negative slack | setup +0.194 ns `clk_core`, +0.326 ns `pclk` slow; hold +0.052 ns `clk_core`, +0.061 ns `pclk` fast | `make flat-timing` in `make signoff-own`, commit 89e6aca | met |
| scan chains balanced, top | within 10 % | own chains 446 to 459 flops (2.8 %), slice chains 473 to 474, all 50 chains 5.9 % | `make scan-chains-top`, build/top9a second ECO round | met |
| scan shift simulation | every chain returns its pattern | slice 8 of 8, whole chip 50 of 50 | `make scan-shift-slice scan-shift-top`, build/top9a | met |
| top floorplan and pin plan | scan ports on the west and east edges, `clk_core` alone with 8 um clear | all items pass | `make top-check-floorplan` on build/top9a | met |
| clock tree of the top | skew under 0.35 ns slow, no flop over 150 um from its driver | `clk_core` skew 0.651 ns over 5,499 top flops, `pclk` 0.472 ns; 592 `pclk` and 61 `clk_core` registers over 150 um. A clock gate per 150 um of the spine left 1 and 9 registers over 150 um at the tree stage but stopped in routing (runs/13) | `make clock-tree` in `make signoff-own`, build/top9a; trials at commit 6740422 | **missed** after three attempts (aims; the check reports) |
| channels between slices | at most 40 um | 39.84 um | `make top-check-floorplan` | met |
| release bar, both levels | `signoff run --release` passes | slice PASS; top PASS, 31 checks, `record` within 2 % of `runs/signoff.csv` | slice: `--release -j 4 --out build/release/tse_slice` (commit d2c5bb0); top: `signoff run signoff/tse_top.toml -D variant=eco2 --release -j 8 --out build/release/tse_top`, commit 89e6aca | met |
| one `make signoff` from a clean checkout | both levels SIGNOFF PASS, own checks pass | first run stopped in the top's floorplan (fixed in commit 7b5c505); second run: top failed `electrical` (a clock root drove 16 buffers) and `record`. Third run, 224 min: slice SIGNOFF PASS, 30 checks (setup +0.151 ns slow, hold +0.056 ns fast, 25.67 mW); top SIGNOFF FAIL, 22 passed, on the fanout guard's names (seven checks) and `record`. The same top with the names changed (`make top-names`, variant eco2n): SIGNOFF PASS, 30 checks, setup +0.143 ns, hold +0.045 ns, 159.55 mW, IR 0.44 %; release bar PASS at both levels (top 31 checks); own checks pass but `grid-margin` (top VSS Metal1 83.5 % of the DC limit at 1.25 x, limit 70 %); flat timing +0.143 ns setup, +0.052 ns hold | fresh clones at commits 5d79b67, 7b5c505 and 13b9301, `build/` an empty link under /var/cache; sign-off of eco2n with `--record`, commit 3635922; runs/14 | **open** |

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
| `make signoff` | rebuilds both levels from a clean tree to GDS, runs `signoff` at both levels and the checks above, and stops at the first failure (hours) |
| `make slice-check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make top-check-floorplan`, `make top-check-floorplan-bad` | holds the placed top to its pin plan, channels and orientations, and sees the check fail on a spoiled copy |
| `make top-picture-units` | the picture above, from the top's closing database |
| `make handoff` | builds chip integration's views under `build/handoff/` from the signed-off databases, with a manifest |
| `make ci` | the test command that CI runs |

The test command is `make ci`. It runs the bench, coverage and mutants at
both levels through `signoff`, the slice flow to placement, the floorplan check and its
failing case, the top synthesis, and `signoff run --early` on both levels.
`.ci/run` in a fresh clone with an empty HOME at commit 47c6ac9 passed 7 of
7 steps in 13 minutes (coverage is part of it since RTL freeze); that clone
had no locked limits beside it, so its `lock` check was not applicable.

## Open items

- `make signoff` has not given SIGNOFF PASS at both levels in one piece
  from a clean checkout (runs/14). The first run stopped on a `make -j`
  race in the flow's sub-make (fixed, commit 7b5c505); the second failed
  the top's `electrical` check on a clock root with 16 loads (a fanout
  guard after the tree followed, commit bed46dc). The third (commit
  13b9301) signed the slice off and failed the top on the guard's names:
  each new buffer had its net's name, so Yosys refused the final netlist
  (`rtl`, `equiv`, `structure`, `crossings`, `gatesim`, `power`, `ir`) and
  the SPEF reader took `NET:25` for an instance pin (`parasitics`); the
  ECO rounds had read those nets without wires too. The guard now names
  buffer and net apart (commit bee5b1b). The renamed layout (`make
  top-names`) passes sign-off and the release bar at both levels, and
  its record is now `runs/signoff.csv`. A fourth run at the
  current commit has not been made: it will build its top with the new
  names from the tree on, so its ECO rounds read those two nets' wires
  and its figures may move within the record's 2 %.
- On that layout `make grid-margin` fails: the top's VSS Metal1 reads
  83.5 % of the DC limit at 1.25 x (limit 70 %) on one 0.26 um finger of
  `wire26348`'s VSS pin (`sg13g2_buf_4` repeating `u_sb_hi.read_data[12]`,
  58.6 fF, 0.64 uW in sign-off's power). The current file has no rail
  resistor where that finger covers the rail, and the 0.17 mA that enters
  the finger leaves by the cell's second finger: the rail's own current,
  fed by a via stack 0.15 um away, crosses the cell through its pin node
  in the solver's model, and the check divides it by the finger's width
  (on the 0.44 um rail it would read 49 %). This was read from the current
  file, not from the solver's source (runs/14). The check stands as
  written, the item is open, and `make handoff` stops at its grid step on
  that layout.
- The clock tree misses its aims after three attempts. On build/top9a `clk_core` has
  0.651 ns of skew over its 5,499 top flops at the slow corner and the four
  slice clock pins spread from 1.161 to 1.653 ns; 592 `pclk` and 61
  `clk_core` registers lie over 150 um from their driver. The far registers
  hang from gates with few registers spread along the spine (the APB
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
  the tree as built, and both pass. The third one-piece run's top reads
  0.473 ns for `clk_core` and 0.235 ns for `pclk`, with 511 `pclk` and 16
  `clk_core` flops over 150 um (`make clock-tree` on variant eco2n).
- The second ECO round's setup repair stops near +0.1 ns of its own
  estimate whatever its margin (+0.097 ns against the 0.2 ns asked for);
  sign-off then read +0.194 ns on build/top9a and -0.044 ns on build/top8
  from the same placement. The closing margin rests on the round's reroute.
- The top's DRC runs the kit's main rules, as sign-off does at a release
  over 10,000 cells; the slice ran the extra rules as well.
- Mutant survivors of both levels are listed in their sign-off reports and
  runs/10.
