Top global route on the 453.6 um spine
======================================

The first top run to routing (``make top-synth top-finish``, 8 threads,
commit 3a2ec13 with the slice abstract of the base slice run) used the trial
floorplan: spine 453.6 um (120 rows), die 3,476.16 x 2,109.24 um, channels
39.84 um. Placement and the clock tree were clean::

    post-CTS repair    WNS +0.030 ns, 612 hold buffers (worst u_sb_lo A_DIN -1.015 ns)
    legalization       39,916 cells, delta HPWL 2 %

Global routing then did not converge. The congestion reports of the
overflow iterations gave:

.. list-table::
   :header-rows: 1

   * - iteration
     - congested gcells
     - total overflow
   * - 5
     - 20,000 (report cut)
     - 35,340
   * - 10
     - 17,177
     - 29,366
   * - 15
     - 20,000 (report cut)
     - 31,216

The run was stopped at iteration 17 of 30.

Cause
-----

At iteration 10, 12,231 of the overflow was horizontal in the spine, almost
all of it between x = 1,500 and 3,000 um, and a further 8,800 was horizontal
over the slices, where the abstract leaves no horizontal track, so these are
spine nets pushed out by the router. The nets listed there are 1.2 mm
spine wires, for example buffer chains from x = 1,971 to 3,192 um at
y = 1,263 um. The flop placement shows why the spine is short of horizontal
tracks there: ``u_apb_regs`` (2,679 flops) and ``u_search_ctrl`` (2,801)
each spread over 2,400 um of the spine, with the qualified configuration
copy between them, while ``u_sb_hi`` (784.48 x 64.36 um) takes Metal1 to
Metal4 out of the band beside them. The spine rows were 61.7 % full after
placement. Counted per gcell column in the worst stretch, demand was about
11 % above the horizontal capacity of Metal3 and Metal5.

Fix
---

* The spine grows from 120 to 149 rows (``TOP_SPINE_HEIGHT`` 560, rounded
  up to 563.22 um), which brings its rows to about 50 % and adds 24 % to
  every horizontal layer across it. The die becomes 3,476.16 x 2,218.86 um.
* The top gets its own routing adjustments (``flow/top/fastroute.tcl``):
  Metal3 keeps 65 % of its tracks instead of 50 %, Metal2 40 %, Metal4 and
  above 85 %.

Together these give about 37 % more horizontal capacity per column.

Second run: 563.22 um spine
---------------------------

On the taller spine (die 3,476.16 x 2,218.86 um) the overflow fell to
14,750, 12,665, 6,042 and 5,528 at iterations 5, 10, 15 and 20, and then
stalled, so the run was stopped at iteration 21. At iteration 5 about 5,600
of it was vertical in the spine at x = 750 to 1,250 um, around ``u_sb_lo``
halfway up the spine, where nothing can cross the SRAM's Metal1 to Metal4.
By iteration 20 almost all of it (5,016) was horizontal in the spine at
x = 2,250 to 2,500 um, spread over the whole height, where ``u_sb_hi``
starts. 1,898 nets cross x = 2,375 um there, against about 2,000 horizontal
tracks left by the adjustments and the SRAM.

Third and fourth runs
---------------------

* The superblock SRAMs move from the middle of the spine to its faces:
  ``u_sb_lo`` against the south slices (MX), ``u_sb_hi`` against the north
  slices (R0), pins toward the middle. No route has to cross them, and the
  middle of the spine keeps every horizontal track.
* A fourth run adds a 601.02 um spine (159 rows) and routing adjustments of
  0.25 on Metal3 and 0.1 from Metal4 up, in case the SRAM move alone is not
  enough.

Both were started from the same slice abstract. The fourth run reached zero
overflow on its first pass::

    Metal2  45.96 %   Metal3  52.01 %   Metal4  19.69 %   Metal5  35.26 %
    TopMetal1  0.23 %   Total  35.21 %   overflow 0 / 0 / 0

The third run (563.22 um spine, Metal3 at 0.35) was still converging when it
was stopped to free its cores for the fourth one's detailed routing: total
overflow 373 at iteration 5 and 179 at iteration 10. The SRAM move is
therefore the main cure, and the taller spine and the lighter adjustments
the margin. The flow now holds the fourth run's settings: a 601.02 um spine
(159 rows), die 3,476.16 x 2,256.66 um.

Detailed routing of the fourth run (8 threads) went from 3,839 violations
after the second iteration to 52 after the eighth, mostly Metal2 spacing in
dense pin clusters of the spine and between channel pins at the die edge,
and ended its 64 iterations with 2. The wire is 5.50 m long (Metal3 2.15 m,
Metal5 1.68 m, Metal2 and Metal4 0.83 m each, TopMetal1 2.6 mm). The
antenna check then added 67 diodes and started another routing round.

The second routing round (after 67 diodes) ended its 64 iterations with 4
violations and 4 antenna nets, so 5 more diodes were added and a third
round started (30 violations after its second iteration). The run had not
reached fill, the final report or GDS when this record was written, so the
top's sign-off, flat timing, the top's IR and electromigration and the scan
checks of the routed top were not run. The next pass needs the routing to
end within one round: protect the antenna-prone nets before routing (the
diodes beside slice pins already cover those) and leave the dense Metal2
pin clusters more room.
