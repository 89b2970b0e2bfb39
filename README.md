# Nagaland-TSE

Nagaland-TSE is the indexed trace search engine of a deep-memory protocol
analyzer. While a capture runs it summarizes each 8 MiB block of the 8 GiB
capture memory into a 128-bit bloom bitmap, a timestamp range and four skip
pointers. A search of up to ten terms, set over APB, returns the numbers of
the blocks that may hold matching records, newest first. It is built in IHP
SG13G2 at 133.33 MHz as one top level, `tse_top`, with four copies of the
hardened slice `tse_slice`, each holding four SRAMs.

![The top level after global routing: four slices around the 601 um spine, superblock SRAMs on its faces](runs/tse_top_5_1_grt.png)

The specification is in `doc/` (`interface.rst` for the ports and registers,
`plan.rst` for the structure, then clocking, floorplan, integration and the
design review).

## Status

This is the first full pass: both levels are taken to GDS and through the
sign-off command. It is **not signed off**. RTL is frozen (see below); what
is still open stands in `signoff/pending` and in the table.

| target | specification | measured | run | state |
|---|---|---|---|---|
| search of [0,1023], one block in four a candidate | at most 530 cycles | 524 cycles | bench `test=workload`, commit c3b8ce1 | met |
| the same search with a link over a full chain | at most 530 cycles | 523 cycles | bench `test=workload`, commit c3b8ce1 | met |
| search that level 1 prunes entirely | at most 100 cycles | 74 cycles | bench `test=workload`, commit c3b8ce1 | met |
| bench, both levels | every run passes | 12 of 12 runs | `signoff run`, commit aa1e773 | met |
| coverage, both levels | 90 % of lines and branches | top 100 % and 100 %, slice 100 % and 100 % | `signoff run --only coverage`, commit aa1e773 | met |
| mutants, top level | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants`, commit aa1e773 | met, survivors in runs/03 |
| mutants, slice level | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | full slice sign-off, commit 3880d39 | met, survivors in runs/03 |
| four-state reset simulation | no unknown control output after reset | pass; fails on a broken copy | `make fourstate` | met |
| NUM_TERMS | 6 to 10, nearest the cell estimates | 10 | runs/01-num-terms.rst | set |
| slice utilization at RTL freeze | 52 % | 51.9 % placed (345,195 um2 cells, 329,030 um2 SRAM, core 1,700.16 x 767.34 um) | `make slice-check-floorplan`, commit 2bce546 | met |
| channels between slices | at most 40 um | 39.84 um | top run, commit 3880d39 | met |
| scan chains balanced, slice | within 10 % | 8 chains of 473 to 474 (0.2 %) | `make scan-chains-slice`, routed slice | met |
| clock skew and insertion, slice | measured | flops 1.306 to 1.604 ns slow (0.298 ns), 0.604 to 0.735 ns fast | `make clock-tree-slice`, last ECO | recorded |
| scan chains balanced, top | within 10 % | 17 own chains of 446 to 486 (8.2 %) | `make scan-chains-top`, first top run's 4_cts | met on the clocked top; routed top not yet checked |
| scan shift simulation | every chain returns its pattern | slice 8 of 8 (routed); whole chip 49 of 49 (first top run's 4_cts) | `make scan-shift-slice`, `make scan-shift-top` | met where run |
| slice setup and hold, both modes, extracted, slow and fast | no negative slack | setup -0.170 ns at slow func (6 of 7,934 endpoints), -0.121 ns at `scan_out[0]`; hold met; slew, capacitance and fanout met | `signoff run` of the last ECO, commit 411150e | open, in signoff/pending |
| slice DRC, LVS, antennas, routing | clean | DRC 3 of 3, LVS 11 of 11, antenna and routing pass | full slice sign-off of the first ECO round, commit 3880d39; LVS, antenna and routing again on the last ECO | met; DRC of the last ECO not run |
| slice static IR drop at workload power | 0.6 % (locked) | 0.0812 %, power 14.690 mW | sign-off of the last ECO, commit 411150e | met |
| static IR drop at 1.25 x workload power, both levels added | 2 % per rail | slice alone 0.102 % VDD, 0.097 % VSS; top not yet run | `make grid-margin-slice`, last ECO | open until the top runs |
| electromigration at 1.25 x workload power | under 70 % of the LEF DC limit | slice worst 19.76 % (Metal1); top not yet run | `make grid-margin-slice`, last ECO | open until the top runs |
| top global route | no overflow | 0 on a 601.02 um spine | runs/06, commit 3880d39 | met |
| top detailed routing | no violation | 2 after the first round's 64 iterations, 4 after the first antenna round; a third round was running | runs/06, commit 3880d39's flow | open |
| top GDS, setup and hold, DRC, LVS, IR | as above | not reached: the top had not left detailed routing | - | open |
| flat timing across the hierarchy | no negative slack | slice alone only | `make flat-timing` | open |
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
| `make slice-finish`, `make slice-eco` | the slice to GDS, then the ECO stage on the routed database |
| `make top-place`, `make top-finish` | the top on the slice views, to placement or to GDS |
| `make scan-chains-slice`, `scan-chains-top`, `scan-shift-slice`, `scan-shift-top` | chain trace and balance, and the shift simulation |
| `make clock-tree`, `make flat-timing`, `make grid-margin` | skew and insertion, flat timing, IR at 1.25 x and electromigration |
| `make signoff` | rebuilds both levels from a clean tree to GDS and runs `signoff` and the checks above (hours) |
| `make slice-check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make ci` | the test command that CI runs |

The test command is `make ci`. It runs the bench, coverage and mutants at
both levels through `signoff`, the slice flow to placement, the floorplan check and its
failing case, the top synthesis, and `signoff run --early` on both levels.
In a fresh clone with an empty HOME at commit 8b5c3cb's tree it passed 7 of
7 steps in about 20 minutes on a loaded machine (coverage is part of it
since RTL freeze).

## Open items

- Nothing is signed off. The full sign-off ran at the slice, and its misses
  stand in `signoff/pending` with their figures. The top did not reach GDS
  in this pass: detailed routing needed antenna rounds that each rerun the
  router (runs/06), so the top's sign-off, flat timing, the top's IR and
  electromigration and the scan checks of the routed top were not run.
- `make signoff` has not been run in one piece from a clean tree. Its
  stages (`slice-eco`, `slice-abstract`, `top-synth`, `top-finish`, the
  sign-off runs and the own checks) were run one by one in this pass.
- The kit's SRAM Liberty gives `A_DOUT` a maximum capacitance that sign-off
  reads as 64 fF. The slice's ECO stage buffers every read-data bit whose
  first gate lies over 150 um away; the top has no such stage yet.
- RANGE and LINK cross into `clk_core` without an enable from the START
  synchronizer. They are listed as a quasi-static crossing (scheme other),
  which the sign-off command does not verify.
- The top's own logic is about twice the 13,000-cell estimate, so the spine
  is 601.02 um high and the die 3,476.16 x 2,256.66 um instead of about
  3,500 x 1,840 um.
- Bench survivors of the mutant draws are listed in
  `runs/03-bench-and-mutants.rst`.
