Clocking and resets
===================

Nagaland-TSE has two clock domains. ``clk_core`` runs everything but the APB
slave, and the four slices are ``clk_core`` only. ``pclk`` runs
``tse_apb_regs`` and is asynchronous to ``clk_core``. Each domain has an
active-low reset, asserted asynchronously and released through a synchronizer
in that domain. The two domains meet only at the crossings listed in the
implementation plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func
     - period, shift
     - uncertainty, setup / hold
     - registers
   * - ``clk_core``
     - south edge
     - 7.5 ns (133.33 MHz)
     - 40 ns
     - 225 / 50 ps
     - spine but the APB slave, all four slices
   * - ``pclk``
     - north edge
     - 20 ns (50 MHz)
     - 40 ns
     - 600 / 50 ps
     - ``tse_apb_regs``

The uncertainty holds the source jitter and, before the tree is built, the
skew. Both trees are rooted at the centre of the spine. The ``clk_core`` tree
feeds the spine and the clock pin of each slice, which sits in the slice's
pin gap beside the spine's central units. Each slice builds a tree of its
own behind that pin.

Port budgets count from the mean clock arrival at the registers, so the port
registers at the two ends of the spine (the record hasher's input stage and
capture stage 1 at the west end, capture stage 2 and the candidate output
stage at the east end) must be balanced with the centre, 3.4 mm apart.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - timed
   * - ``func``
     - 0
     - 0
     - 7.5 ns and 20 ns
     - every path, with the port budgets below
   * - ``shift``
     - 1
     - 1
     - 40 ns on both ports
     - shift paths and the scan ports

Both modes are timed for setup and hold at the slow corner (1.08 V, 125 C)
and at the fast corner, with 5% OCV. Scan capture (``scan_en`` low,
``test_mode`` high) is not a separate mode. Its paths are the functional ones
at the shift period, which ``func`` already covers, provided the test program
pulses only one of the two clocks in each capture cycle so that no crossing
is captured.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - in its domain
     - in the other domain
   * - ``rst_core_n``
     - ``tse_reset_sync`` (two flops), drives the spine's ``clk_core`` flops
       and ``rst_n`` of the four slices
     - two-flop synchronizer in ``pclk``, used as a synchronous clear of the
       ``pclk`` ends of the toggle pairs and of ``LOADING``, ``LOADED``,
       ``BUSY`` and ``LOCKED``. Its output is ``CORE_RESET``.
   * - ``presetn``
     - ``tse_reset_sync`` (two flops), drives ``tse_apb_regs``
     - two-flop synchronizer in ``clk_core``, used as a synchronous clear of
       the ``clk_core`` ends of the toggle pairs. It cancels a LOAD and
       aborts a search.

The synchronous clear takes priority over an event or an APB write in the
same cycle. A START written in the cycle where ``CORE_RESET`` rises is
dropped by the clear, so a refusal decided one edge earlier cannot let a
command through. The two capture stages have no reset. In test mode the
reset synchronizers pass the pin straight through, and the two cross-domain
synchronizers are ordinary scan flops.

Both clocks must run while either reset is low, because each reset reaches
the other domain only through that domain's clock.

Minimum length
~~~~~~~~~~~~~~

The specification requires each reset to be held low for at least 8 cycles of
``pclk`` (160 ns). The length is set by a toggle pair whose sender lies in
the other domain, so that the sender is cleared only by the synchronous clear.
The sender's cleared value must reach the last synchronizer stage of the
receiver before the receiver's reset is released, or the receiver sees a false
edge.

We count one extra edge wherever a synchronizer samples a changing input, for
a sample that resolves late, and we take the synchronizer flops to have no
reset, which is the slower case. The release of a reset synchronizer comes at
least one period of its clock after the pin rises.

``rst_core_n`` alone, with a LOAD or START pair (sender in ``pclk``):

.. list-table::
   :header-rows: 1

   * - step
     - edges
     - worst time
   * - ``rst_core_n`` reaches the second stage of the ``pclk`` clear
       synchronizer
     - 3 of ``pclk``
     - 60 ns
   * - the clear resets the ``pclk`` end of the pair
     - 1 of ``pclk``
     - 20 ns
   * - the cleared value reaches the third toggle stage in ``clk_core``
     - 4 of ``clk_core``
     - 30 ns
   * - total after the falling edge
     -
     - 110 ns
   * - less the core's release, one ``clk_core`` period after the rising edge
     -
     - 7.5 ns
   * - shortest safe ``rst_core_n``
     -
     - 102.5 ns

``presetn`` alone, with a load report, search end or status acknowledge pair
(sender in ``clk_core``):

.. list-table::
   :header-rows: 1

   * - step
     - edges
     - worst time
   * - ``presetn`` reaches the second stage of the ``clk_core`` clear
       synchronizer
     - 3 of ``clk_core``
     - 22.5 ns
   * - the clear resets the ``clk_core`` end of the pair
     - 1 of ``clk_core``
     - 7.5 ns
   * - the cleared value reaches the third toggle stage in ``pclk``
     - 4 of ``pclk``
     - 80 ns
   * - total after the falling edge
     -
     - 110 ns
   * - less the APB release, one ``pclk`` period after the rising edge
     -
     - 20 ns
   * - shortest safe ``presetn``
     -
     - 90 ns

The pairs whose sender is in the reset domain itself are shorter, since the
sender is cleared at once and the receiver's clear arrives one stage ahead of
the false edge. Both worst cases are well inside 160 ns. The 57 ns left on
``rst_core_n`` and 70 ns on ``presetn`` cover the reset trees and the routes
to the synchronizers. We keep one figure for both resets so that the chip's
reset generator has a single rule.

Crossings
---------

The implementation plan lists the crossings and their schemes. The constraints
and the netlist hold them as follows.

* Each path between the two clocks gets ``set_max_delay
  -ignore_clock_latency`` of one period of the receiving clock (7.5 ns into
  ``clk_core``, 20 ns into ``pclk``) and ``set_false_path -hold``. We use no
  clock groups and no full false paths, so each crossing keeps a bound.
* Each reset pin gets the same form of constraint, 5 ns, to the
  synchronizer in its domain and to the one in the other domain. The rest
  of each reset tree is bounded by one ``clk_core`` period.
* Qualified data (terms, table, range, link, the capture status word and the
  search result) is stable for at least two periods of the receiving clock
  before its qualifier is seen, so a bound of one period covers any skew
  between its bits.
* A reset must not change qualified data while the other domain may still
  take it, because the reset tree clears the bits at different times. The
  ``clk_core`` words that ``pclk`` takes (the status word and the search
  result) therefore have no reset. The status word changes only on a
  status request, which ``pclk`` sends after it has taken the last word.
* The ``pclk`` registers that the core copies (terms, table, range and
  link) return to their reset values on ``presetn``, as the registers
  require. A copy taken while ``presetn`` clears them is never used,
  because the core sees the reset through its synchronizer within three
  ``clk_core`` edges. ``LOADED`` is cleared by the reset, so the next
  START needs a new LOAD, and the clear drops a START that has not launched
  or aborts the search before its first candidate beat.
* The extra toggle stage lets the clear win over a false edge only while the
  reset reaches the far synchronizer less than one receiving period after the
  toggle does. The 5 ns bound on the reset pins keeps that true with room
  for the flop's aperture, which a bound of a full ``clk_core`` period would
  not. The toggle path runs through the sender's reset tree, so in practice
  it is the later of the two.
* The toggle synchronizers have three flops and the reset and level
  synchronizers two. No chain of synchronizer flops is split by logic.

Scan and clock gating
---------------------

* Full scan at both levels, with chains for each clock domain and no lockup
  latches. ``tse_pkg`` sets eight chains in each slice, twelve for the top's
  ``clk_core`` flops and six for its ``pclk`` flops, so the top has 50
  ``scan_in`` and 50 ``scan_out`` ports.
* The chains of a level stay within 10% of each other in length.
* The slice's chains leave on the slice's scan ports and run straight to
  top-level ports, so no top-level chain passes through a slice.
* Shift runs at 25 MHz on both clock ports with ``scan_en`` and
  ``test_mode`` high. Chains never cross domains, so the two shift clocks may
  come from one tester clock or from two.
* In ``shift`` the tester holds both reset pins high.
* Clock gates are ``sg13g2_slgcp_1`` behind ``tse_clkgate``, with
  ``scan_en`` on the test enable, so the gates are open while shifting. They
  serve wide registers that load on an enable. Setup and hold of the enable
  at each gate are timed in both modes.

Port budgets
------------

The top's port budgets are the specification's. What is left inside is the
period less the setup uncertainty and the outside budget, before the 5%
derate.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside
     - inside
     - what must fit inside
   * - ``rec_*`` in
     - west
     - 2.7 ns
     - 4.575 ns
     - port buffer, route to the hasher's input stage at the west end, setup
   * - ``bc_*`` in
     - west
     - 3.4 ns
     - 3.875 ns
     - as for ``rec_*``
   * - ``cap_in`` in
     - west
     - 3.0 ns
     - 4.275 ns
     - port buffer, route to capture stage 1 at the west end, setup
   * - ``cap_out`` out
     - east
     - 3.0 ns
     - 4.275 ns
     - clock to output of capture stage 2 at the east end, port buffer
   * - ``cand_valid``, ``cand_data`` out
     - east
     - 3.8 ns
     - 3.475 ns
     - clock to output of the candidate output stage, port buffer
   * - ``cand_ready`` in
     - east
     - 3.8 ns
     - 3.475 ns
     - port buffer, route to flops at the east end, setup
   * - ``apb_*`` in
     - north
     - 8.0 ns
     - 11.4 ns
     - port buffer, about 0.8 mm down the north channel, setup
   * - ``apb_*`` out
     - north
     - 8.0 ns
     - 11.4 ns
     - clock to output, about 0.8 mm up the channel, port buffer
   * - ``scan_in``, ``scan_out``
     - west and east
     - 10 ns
     - the rest of 40 ns
     - port to the first scan flop of a chain, or the last one to the port

Two rules follow from the table.

* ``cand_ready`` may reach only flops at the east end. A path to the merger
  at the centre and back is about 3.5 mm long, and with the merger's select
  logic on it there would be no margin left in 3.475 ns. The candidate output
  stage therefore holds two entries, and the merger sees a registered free
  slot.
* A path from an APB input to an APB output would leave
  20 - 8 - 8 - 0.6 = 3.4 ns for about 1.6 mm of route and the address decode.
  Each APB output (``apb_rdata``, ``apb_ready``, ``apb_slverr``) therefore
  leaves a register loaded at the edge that starts the access phase, from the
  inputs of the setup phase.

The capture bus crosses the die from stage 1 to stage 2 in one cycle. About
3.3 mm of buffered Metal3 and Metal5 at roughly 0.3 ns/mm (an estimate), with
clock to output and setup, comes to about 2 ns against 7.275 ns.

Slice partition budgets
~~~~~~~~~~~~~~~~~~~~~~~

Each slice port is registered inside the slice at its edge and in the spine
at the central units, so each path across the boundary runs from register to
register in one ``clk_core`` cycle, 7.275 ns after the setup uncertainty. We
split it the same way on all of them in both directions.

.. list-table::
   :header-rows: 1

   * - share
     - budget
     - what it holds
     - estimate at the slow corner
   * - top
     - 4.0 ns
     - clock to output or setup, up to 1.5 mm from the central units to the
       farthest pin of the four windows, one level of logic (the AND of the
       four ``sv_ready``, the merger's input select)
     - about 2.5 ns
   * - slice, input
     - 3.275 ns
     - port buffer, up to 200 um to the port register, setup (about 0.4 ns)
     - about 1.0 ns
   * - slice, output
     - 3.275 ns
     - clock to output (about 0.5 ns), up to 200 um, port buffer
     - about 1.0 ns

The slice's constraints therefore set input and output delays of 4.0 ns
(minimum 0 ns) on its data ports, counted from the mean clock arrival at its
port registers. ``res_ready`` is the one input without a port register. It
goes from its pin to the enable of the result output register and the pop of
the result FIFO, within the same 3.275 ns, because a registered ready would
let a result be taken twice (Design review, finding 15).

The margin left on both sides covers the difference between the slice's
insertion delay and the arrival of the top's tree at the slice's clock pin,
so the top's tree need not balance into the abstract. Hold across the
boundary is repaired in the top.
