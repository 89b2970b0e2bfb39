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

## Release 1.2

Release 1.2 mends three faults of release 1.1 (doc/release.rst):
`SEQ_ERR` could reach `CAPTURE` beside the index from before the restart
that it reports, a core reset could tear the `CAPTURE` copy, and the reset
pins were bounded by 7.5 ns where the clocking notes require 5 ns to each
reset synchronizer. `RESULT` (release 1.1) is now part of the sources, so
the top is built as a new run from them and no ECO stage follows. The
slice is unchanged. The release 1.1 ECO scripts, patch and sign-off
configuration stay in `eco/`, outside the build and CI, and run at commit
1986cee.

@@STATUS@@

| target | specification | measured | run | state |
|---|---|---|---|---|
@@TABLE@@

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

RTL was frozen at commit c3b8ce1 for release 1.0. The changes since then
are release 1.1's `RESULT` register and release 1.2's two mends, each with a
failing test behind it, at commit 1bde3bf; the slice's RTL is unchanged.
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
| `make slice-finish`, `make slice-eco`, `make slice-eco2` | the slice to GDS, then two ECO rounds on the routed database, the second on sign-off's extraction of the first |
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
both levels through `signoff` and on release 1.1's patched copy, the slice flow to placement, the floorplan check and its
failing case, the top synthesis, and `signoff run --early` on both levels.
`.ci/run` in a fresh clone with an empty HOME at commit b98c4e0 passed 8 of
8 steps in 18 minutes 21 seconds, the ECO's function checks (`make
signoff-eco1-function`, 377 s) among them, while two flow runs shared the
machine; at commit fbee6e2, before the ECO, it took 13 minutes.

## Open items

@@OPEN12@@

Carried from release 1.0:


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
