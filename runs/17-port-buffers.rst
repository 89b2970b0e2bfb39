Release 1.2: slice output ports that drive logic
================================================

The flat timing of the release 1.2 layout at commit 15f0e91 missed setup by
0.318 ns inside ``u_slice0`` (runs/16, Flat timing). The slice's first ECO
round had given each scan output a port buffer with ``insert_buffer -net``,
which hangs every load of the net on the new buffer. On 8 of the slice's 30
outputs the chain's last flop also feeds logic, so 22 functional loads sat
behind a buffer whose delay follows the top's load on the pin (0.01 to
0.41 pF at the top, 10 fF in the slice's sign-off). The functional outputs
were already buffered by the flow and feed nothing else.

Fix
---

The round now moves those loads to a second ``sg13g2_buf_2`` on the flop's
net, placed at their centroid, and the port buffer drives the port alone
(``flow/slice/eco.tcl``, Scan port buffers). A third ECO round on sign-off's
extraction of the second (``make slice-eco3``) takes back what the second
round's repair leaves on nets that it reroutes, and the slice's final
database is the ``eco3`` variant.

Trials
------

Each trial ran the slice's ECO rounds from the routed slice of the
one-piece run at 15f0e91, which ``make signoff`` rebuilds to the byte, then
``signoff run --only slack`` and ``make flat-timing`` with that run's top.

.. list-table::
   :header-rows: 1

   * - form
     - slice alone, setup and hold
     - flat, setup slow and hold fast
   * - release 1.2 at 15f0e91 (loads behind the port buffer)
     - +0.151 and +0.056 ns
     - -0.318 ns and not run
   * - loads moved onto the flop's net, two rounds
     - +0.102 and +0.0005 ns
     - +0.148 and -0.002 ns
   * - logic buffer beside the port buffer, two rounds
     - -0.256 ns and not judged
     - not run
   * - logic buffer at the loads' centroid, two rounds
     - -0.084 and +0.056 ns
     - +0.148 and +0.019 ns
   * - the same, three rounds
     - +0.303 and +0.056 ns
     - +0.148 and +0.019 ns

With the loads on the flop's net, ``stage_times_q[33]`` (chain 0's last
flop) reached ``u_ts``'s ``A_DIN[33]`` without the port buffer's delay, and
the fast-corner hold was left at +0.0005 ns in the slice and -0.002 ns flat.
A logic buffer placed beside the port buffer sent the loads 900 um to the
slice's corner and back (``read_ts_max_q[21]`` through ``wire10623``, a
``sg13g2_buf_1`` on 210 fF, to ``hits_q[6]``, -0.256 ns). At the centroid
the second round ended at -0.084 ns on ``sum_data[5]`` to
``stage_times_q[5]``, through wire buffers that the round had added on
estimated parasitics, and the third round rerouted 7 nets and met it.

The slice's setup slack moved past the record's band (0.151 to 0.303 ns,
against 0.15 ns), so ``signoff run signoff/tse_slice.toml --only slack
--record -D variant=eco3`` renewed the slice's slack figures in
``runs/signoff.csv`` from the trial's database, which the one-piece run
then rebuilt.

One-piece run, commit 121cb9e
-----------------------------

``make signoff`` in a fresh clone, ``build/`` an empty link under
/var/cache, 16:22 to 19:11 (169 min, with the interface-figure runs of
runs/18 and the last trials on the machine for part of it). The slice's
base layout and its three ECO rounds came out equal to the byte to the
trial's, so the recorded slack figures hold. Every step passed. The
databases that sign-off read are the top's ``eco2/6_final.odb`` (sha256
07f8ff1d224eb53f...) and the slice's ``eco3/6_final.odb`` (sha256
aaf77f8e148115d3...).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slice, three ECO rounds, abstract, sign-off
     - SIGNOFF PASS, 30 checks: setup +0.303 ns, hold +0.056 ns, 25.66 mW
   * - top, two ECO rounds, sign-off
     - SIGNOFF PASS, 31 checks, ``record`` 22 of 22: setup +0.203 ns
       (``apb_addr[6]`` to ``u_apb_regs.apb_rdata[1]``), hold +0.037 ns,
       159.33 mW, IR 0.487 %, mutants 26 of 30 and 18 of 20, crossings 11
       of 11
   * - own checks
     - four-state, crossing (6 of 6), both floorplan checks, scan chains
       (own 451 to 461, all 50 chains 451 to 474), shift (8 and 50 chains,
       two seeds), clock tree (``clk_core`` skew 0.323 ns, 14 ``clk_core``
       and 504 ``pclk`` flops over 150 um), flat timing and grid margin
       (0.694 % of VDD, 0.728 % of VSS, worst electromigration 65.58 % on
       the top's VSS Metal1) pass

Flat timing, from ``runs/17-flat-timing.txt``::

    check  clock          flat    top alone  slice alone
    setup  clk_core      0.218        0.218        0.303
    setup  pclk          0.203        0.203            -
    hold   clk_core      0.014        0.037        0.056
    hold   pclk          0.086        0.086            -

The worst flat hold paths run from the top's ``rec_tdata`` inputs into
``u_rec_hasher``, 23 ps worse than with the top alone, which we did not
examine further. The reset bound on the new top (``runs/16-reset-bound.tcl``,
output in ``runs/17-reset-bound.txt``) is met with 3.85 ns to spare. The
pins keep their edges, layers and groups, and their positions along the
edges differ from release 1.1's, since the run places them anew.

In the same clone after the run, ``signoff run --release`` on both levels
and ``make handoff`` gave the results that the README lists.
