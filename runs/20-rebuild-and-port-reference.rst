Release 1.2 rebuilt, and the flat hold margin at the record inputs
=================================================================

We ran ``make signoff`` once more in a fresh clone at commit a6ace9f, which
differs from 121cb9e (runs/17) only in documents and the emptied
``signoff/pending``, on a new machine of the same kind with ``signoff`` 1.6d
and ``build/`` an empty link under /var/cache. CI and the bench and sign-off
function runs of runs/19 shared the machine for about an hour of the run,
which took 311 min against 169. The slice's DRC with the extra rules alone
took 84 min beside the top's layout. The bench in this run is the one before
runs/19.

.. list-table::
   :header-rows: 1

   * - figure
     - 121cb9e (runs/17)
     - a6ace9f (this run)
   * - ``tse_slice`` verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - slice setup slow, hold fast
     - +0.303, +0.056 ns
     - +0.30269, +0.055851 ns
   * - slice power at the peak search
     - 25.66 mW
     - 25.66 mW
   * - ``tse_top`` verdict
     - SIGNOFF PASS, 31 checks, record 22 of 22
     - SIGNOFF PASS, 31 checks, record 22 of 22
   * - top setup slow, hold fast
     - +0.203, +0.037 ns
     - +0.202892, +0.037321 ns
   * - top power, IR drop
     - 159.33 mW, 0.487 %
     - 159.33 mW, 0.487 % (5.85 mV)
   * - flat setup slow, hold fast (``clk_core``)
     - +0.218, +0.014 ns
     - +0.218, +0.014 ns
   * - own checks
     - all pass
     - all pass: four-state, crossing 6 of 6, both floorplans, chains 451 to
       474 flops, shift, clock tree (``clk_core`` skew 0.323 ns, 14 and 504
       flops over 150 um), grid margin 0.694 and 0.728 %, EM 65.58 %

Flat hold at the record inputs
------------------------------

The worst flat hold path at the fast corner runs from ``rec_tdata[22]`` to
``u_rec_hasher.input_address_q[22]`` with 14 ps to spare, where the top
alone gives the same path 69 ps. Arrival, clock and library hold of the path
are the same in both sessions except the input's external delay. The SDC
takes each ``clk_core`` port budget from the register nearest the mean clock
arrival (``at_mean_arrival``). The top alone averages its own 5,537
registers, since the slice views hold none, and the flat session averages
all 20,697, whose slice registers arrive about 80 ps earlier at this corner.
The reference moves from a top register at 1.266 ns to a slice register at
1.211 ns, and every ``clk_core`` input's hold loses 55 ps with it.

.. list-table::
   :header-rows: 1

   * - session
     - registers averaged
     - mean ``clk_core`` arrival
     - reference register
     - input delay
     - hold slack
   * - top alone
     - 5,537
     - 1.333 ns
     - ``u_search_ctrl.gen_mask[9].mask_q[68]``
     - 1.266 ns
     - +0.069 ns
   * - flat
     - 20,697
     - 1.275 ns
     - ``u_slice3/stage_times_q[39]``
     - 1.211 ns
     - +0.014 ns

The margin therefore follows the budget's reference and not a path inside
the design, and both figures meet the limit. The top's sign-off and the
hand-off's views take the reference of the top alone, as the integration
notes now say (Port budgets). ``runs/20-port-reference.tcl`` printed the
figures (``runs/20-port-reference.txt``) on this run's fast-corner
extraction.
