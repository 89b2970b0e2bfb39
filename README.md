# Nagaland-TSE

Nagaland-TSE is the indexed trace search engine of a deep-memory protocol
analyzer. While a capture runs it summarizes each 8 MiB block of the 8 GiB
capture memory into a 128-bit bloom bitmap, a timestamp range and four skip
pointers. A search of up to ten terms, set over APB, returns the numbers of
the blocks that may hold matching records, newest first. It is built in IHP
SG13G2 at 133.33 MHz as one top level, `tse_top`, with four copies of the
hardened slice `tse_slice`, each holding four SRAMs.

![The routed top after its ECO stage: four slices around the 601 um spine, Metal5 across it](runs/tse_top_6_final.png)

The specification is in `doc/` (`interface.rst` for the ports and registers,
`plan.rst` for the structure, then clocking, floorplan, integration and the
design review).

## Status

This is the first full pass: both levels reached GDS and went through the
sign-off command. The slice is signed off (SIGNOFF PASS). The top is **not
signed off**: its misses stand in `signoff/pending` and in the table. RTL is
frozen (see below).

| target | specification | measured | run | state |
|---|---|---|---|---|
| search of [0,1023], one block in four a candidate | at most 530 cycles | 524 cycles | bench `test=workload`, commit c3b8ce1 | met |
| the same search with a link over a full chain | at most 530 cycles | 523 cycles | bench `test=workload`, commit c3b8ce1 | met |
| search that level 1 prunes entirely | at most 100 cycles | 74 cycles | bench `test=workload`, commit c3b8ce1 | met |
| bench, both levels | every run passes | 12 of 12 runs | `signoff run`, commit aa1e773 | met |
| coverage, both levels | 90 % of lines and branches | top 100 % and 100 %, slice 100 % and 100 % | `signoff run --only coverage`, commit aa1e773 | met |
| mutants, top level | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants`, commit aa1e773 | met, survivors in runs/03 |
| mutants, slice level | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | full slice sign-off, commit cd421ec | met, survivors in runs/03 |
| four-state reset simulation | no unknown control output after reset | pass; fails on a broken copy | `make fourstate` | met |
| NUM_TERMS | 6 to 10, nearest the cell estimates | 10 | runs/01-num-terms.rst | set |
| slice utilization at RTL freeze | 52 % | 51.9 % placed (345,195 um2 cells, 329,030 um2 SRAM, core 1,700.16 x 767.34 um) | `make slice-check-floorplan`, commit 2bce546 | met |
| channels between slices | at most 40 um | 39.84 um | top run, commit 3880d39 | met |
| slice sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +0.290 ns slow, hold +0.055 ns fast, DRC 3 of 3, LVS 11 of 11, power 14.690 mW, IR 0.0812 % | full `signoff run --record` of the second ECO round, commit cd421ec | met |
| scan chains balanced, slice | within 10 % | 8 chains of 473 to 474 (0.2 %) | `make scan-chains-slice`, second ECO round | met |
| scan chains balanced, top | within 10 % | 17 own chains of 446 to 486 (8.2 %), 32 slice chains of 473 to 474 | `make scan-chains-top`, routed top before its ECO | met |
| scan shift simulation | every chain returns its pattern | slice 8 of 8, whole chip 49 of 49 | `make scan-shift-slice` (second ECO round), `make scan-shift-top` (routed top before its ECO) | met |
| clock skew and insertion, slice | measured | flops 1.307 to 1.604 ns slow (0.296 ns), 0.604 to 0.735 ns fast | `make clock-tree-slice`, second ECO round | recorded |
| clock skew and insertion, top | measured | `clk_core` flops 2.455 to 2.985 ns slow (0.530 ns), 1.078 to 1.300 ns fast; `pclk` 2.037 to 2.375 ns slow; slice clock pins 1.043 to 1.191 ns slow | `make clock-tree-top` on the routed top before its ECO | recorded; the ECO database fails the check (open `clk_core`) |
| top detailed routing | no violation | 0 violations after the ECO stage | runs/08, commit 07ff2ba | met, but `clk_core` is open (below) |
| top sign-off | SIGNOFF PASS | fails: setup -0.282 ns slow (10 endpoints), `clk_core` open from its port, 1 antenna net, clock slew 159 ps at typ on 2 pins | full `signoff run --record` of the top's ECO stage, commit 07ff2ba | open, in signoff/pending |
| top electrical, crossings, bench, power, IR | pass | pass; power 113.03 mW, IR 0.467 % | the same run | met |
| flat timing across the hierarchy | no negative slack | routed top before its ECO: setup -0.725 ns `clk_core` and -0.052 ns `pclk` slow, hold +0.010 ns fast, equal to the top's own view | `make flat-timing` on that top's sign-off | open; on the ECO database the check stops at the open `clk_core` |
| static IR drop at 1.25 x workload power, both levels added | 2 % per rail | 0.686 % VDD, 0.655 % VSS (slice 0.97 mV and top 5.61 mV on VDD; top power 113.03 mW with four slices at 14.690 mW) | `make grid-margin` on the slice's sign-off (commit cd421ec) and a `--only power,ir` run of the top's ECO database (commit 07ff2ba) | met |
| electromigration at 1.25 x workload power | under 70 % of the LEF DC limit | worst 63.69 % (top TopVia1 on VSS at 860.08, 48.45 um), top Metal5 49.89 %, slice 19.76 % | the same run | met, little margin at the supply taps |
| top's own cell count | about 13,000 | about 26,800 synthesized at ten terms | runs/01-num-terms.rst | open, twice the estimate |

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
| `make top-place`, `make top-finish`, `make top-eco` | the top on the slice views, to placement or to GDS, then its ECO stage on sign-off's extraction |
| `make scan-chains-slice`, `scan-chains-top`, `scan-shift-slice`, `scan-shift-top` | chain trace and balance, and the shift simulation |
| `make clock-tree`, `make flat-timing`, `make grid-margin` | skew and insertion, flat timing, IR at 1.25 x and electromigration |
| `make signoff` | rebuilds both levels from a clean tree to GDS and runs `signoff` and the checks above (hours) |
| `make slice-check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make ci` | the test command that CI runs |

The test command is `make ci`. It runs the bench, coverage and mutants at
both levels through `signoff`, the slice flow to placement, the floorplan check and its
failing case, the top synthesis, and `signoff run --early` on both levels.
In a fresh clone with an empty HOME at commit 07eadce it passed 7 of 7
steps in 15 minutes on a loaded machine (coverage is part of it since RTL
freeze).

## Open items

- The top is not signed off. Its ECO stage (runs/08) left `clk_core` open
  between its port and `clkbuf_0_clk_core`: the ECO's detailed routing
  rewired that net although it was not among the nets it was given, and
  the router reports no open. Sign-off's routing check and extraction find
  it, and so do the project's clock-tree and flat-timing checks, which stop
  on it. The next ECO round must route that net again from guides and
  check every net for opens before it writes the database.
- Setup at the top misses by 0.282 ns at the slow corner on 10 endpoints
  (`u_search_ctrl` term hashing into the mask registers, behind
  `sg13g2_buf_1` and `sg13g2_xnor2_1` cells driving 96 to 131 fF). The ECO
  stage read +0.103 ns before it rerouted 551 nets.
- The top's DRC is not known. The kit's deck with its extra rules was
  still running when this pass closed, after 1 h 43 min on the ECO
  database and 3 h 1 min on the routed base database, so those runs have no
  verdict. Sign-off leaves the extra rules out at a release over 10,000
  cells (`[decks] extra_rules`).
- One antenna net (`scan_in[1]`, ratio 704 against 200 on Metal2) and a
  clock slew of 159 ps at the typical corner on two clock pins remain.
- `make signoff` has not been run in one piece from a clean tree. Its
  stages were run one by one in this pass, and the top's ECO stage was run
  on sign-off's extraction from a run with its own `--out`.
- RANGE and LINK cross into `clk_core` without an enable from the START
  synchronizer. They are listed as a quasi-static crossing (scheme other),
  which the sign-off command does not verify.
- The top's own logic is about twice the 13,000-cell estimate, so the spine
  is 601.02 um high and the die 3,476.16 x 2,256.66 um instead of about
  3,500 x 1,840 um.
- Bench survivors of the mutant draws are listed in
  `runs/03-bench-and-mutants.rst`.
