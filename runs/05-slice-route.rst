Slice to GDS and its ECO stage
==============================

The slice was taken from synthesis to GDS with ``make slice-finish``
(8 threads, commit 3a2ec13's flow) in 43 minutes, 31 of them in detailed
routing. Global routing had no overflow on the first pass::

    Metal2   45.58 %   Metal3   44.31 %   Metal4   15.43 %   Metal5   12.77 %
    Total    24.36 %   overflow 0

Detailed routing ended with 0 violations and check_antennas with 0 nets.

Sign-off of the base run
------------------------

The full ``signoff run signoff/tse_slice.toml -j 4`` on the base run passed
lock, design, size, equiv, crossings, placement, grid, antenna, routing,
macros, rtl, lvs, parasitics, corners, sdc, bench and coverage. It failed:

* ``slack``: one hold endpoint in every mode and corner, worst at the fast
  corner::

      hold/func/fast_1p32V_m40C: -0.043935 ns, stage_bitmap_hi_q[61]$_DFFE_PN0P_/Q
      to u_bm_hi.u_macro/A_DIN[61]; 1 of 7934 endpoints miss

  The SRAM's data-in hold is 0.97 ns, and its clock pin sits 0.2 ns later
  than the mean flop in the tree.
* ``electrical``: ``u_bm_hi.u_macro/A_DOUT[50]`` at 74.38 fF (limit 64 fF,
  the kit's) and ``stage_times_q[34]/Q`` at 314.5 fF (limit 300 fF), and 10
  scan ports meeting a flop with no buffer, because the chains are stitched
  after the port buffers are placed. ``A_DOUT[50]`` drives a gate 245 um
  away over 309 um of wire.
* ``power``, ``ir`` and ``gatesim``: the bench stopped on the final netlist
  with ``scan_out is not low``. The interface gives ``scan_out`` as low in
  the RTL and stitched in the layout, so the bench now only requires a
  known level (commit 926fbaa).
* ``structure``: ``test_mode`` is unread in the slice. It is now allowed
  with its reason (the slice has no reset synchronizer, and its clock gates
  take ``scan_en``).

Slack at the slow corner was +0.279 ns, on the reset recovery paths inside
the 4.0 ns partition budget.

ECO stage
---------

``make slice-eco`` (``flow/slice/eco.tcl``) works on the routed database in
its own flow variant. It buffers the scan ports, puts a buffer beside each
SRAM output whose first gate lies over 150 um from the pin, runs
repair_design and hold repair with a 0.06 ns margin on the flow's extracted
parasitics, reroutes every net on a new, resized or moved cell, and repairs
antennas until none is left::

    eco: 16 scan ports buffered
    eco: 66 SRAM outputs buffered
    RSZ-0038 Inserted 4 buffers in 5 nets
    RSZ-0032 Inserted 126 hold buffers
    eco: 1223 nets rerouted
    DRT-0199 Number of violations = 0, antennas 12 nets, then 0

The first ECO round, without the SRAM output buffers and the antenna
rounds, left 6 antenna nets and ``A_DOUT[50]`` over its limit, since
repair_design leaves macro outputs alone.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (flow, slow)
     - hold misses (flow)
     - max cap misses
     - DRC
     - antenna nets
     - design area
   * - base 6_final
     - 0 (worst +0.30 ns)
     - 1
     - 1
     - 0
     - 0
     - 678,008 um2 placed, 52 %
   * - eco 6_final
     - 0 (worst +0.30 ns)
     - 0
     - 0
     - 0
     - 0
     - 749,519 um2, 58 %

Design area is placed cells plus the four SRAMs (329,030 um2) over the
1,298,174 um2 core; the final figure includes the clock tree, hold and ECO
buffers. The figures in this table are the flow's own report; the sign-off
run on the ECO database is in the runs table.

Second slice run
----------------

The kit deck of the base run found 202 M1.b markers on the line where the
two SRAMs of each row abut; sign-off counted them inside the SRAM black
boxes and passed DRC, but they are real, so the SRAMs of a row now stand
2.88 um apart (commit 2bce546). The pin window moved by the same amount.
The full sign-off of that run after the ECO stage (``--record``) passed 26
checks, DRC among them (3 of 3, 85 minutes), and failed slack (-0.192 ns,
``sum_data[5]`` to ``stage_times_q[5]`` behind a ``sg13g2_buf_1`` driving
231 fF) and electrical (``u_ptr`` ``A_ADDR[2]`` slew 0.623 ns, a flop at
305.9 fF, and two scan outputs unbuffered because a repair buffer on the
net hid them).

The ECO stage then repaired slew and capacitance to 80 % of their limits,
setup to a 0.2 ns margin, and buffered ports by direction. Sign-off of that
database (every layout and timing check, DRC excepted) passed electrical,
LVS, gatesim, power (14.690 mW) and IR, and left::

    fail setup/func/slow_1p08V_125C: -0.16989 ns, hits_q[0]$_DFF_PN0_/Q to
         u_results.count[3]$_DFFE_PN0P_/D; 6 of 7934 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.12079 ns, stage_times_q[33]
         to scan_out[0]

The ECO repairs on the base run's extraction, in which the nets it reroutes
have no wires, so it saw these paths with slack to spare. The next round
has to read sign-off's own extraction of the ECO database. DRC of this last
round was not run.

.. image:: tse_slice_6_final.png
