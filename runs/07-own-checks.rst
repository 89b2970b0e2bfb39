Own checks on the first full pass
=================================

The sign-off command does not measure scan, skew and insertion at the
partition, flat timing, IR at 1.25 times the workload's power or
electromigration, so the project's scripts do. Each has a ``-bad`` target
that was seen to fail on a spoiled input (cut SRAM clock pins, an unlinked
slice instance, an inflated grid current, seven spoiled slices for the
chain trace and a netlist with two SCD nets swapped for the shift
simulation).

Scan
----

``make scan-chains-slice scan-shift-slice`` on the routed slice of the
second slice run (SRAM gap, commit 2bce546), 2 minutes::

    all passed
    chains 0 to 7: 473, 473, 474, 473, 473, 474, 473, 474, all clk_core
    scan shift: seed 1 PASS, seed 2 PASS, 8 chains

``make scan-chains-top scan-shift-top`` ran on the clocked database (4_cts)
of the first top run, because no routed top existed yet: 11 clk_core chains
of 485 to 486, 6 pclk chains of 446 to 447, 8.2 % over the top's own 17
chains, no chain ending on a synchronizer, every SCE and clock gate open in
test mode, and 49 of 49 chains shifted through the top netlist with four
slice netlists (24 minutes, most of it the Verilator build). The routed top
has not been checked yet.

The chain trace showed that synthesis renames the stages of ``tse_sync``,
so the stitcher's pattern for a synchronizer's first stage matched none of
them. The stitcher and the floorplan check now keep every synchronizer flop
off a chain's end.

Four-state reset simulation
---------------------------

``make fourstate`` passes (``FOURSTATE PASS``) at commit 411150e.

Clock tree
----------

``make clock-tree-slice`` on the base slice run with sign-off's extraction,
late arrivals in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - group
     - pins
     - min
     - mean
     - max
     - skew
   * - slow
     - flops
     - 3,787
     - 1.301
     - 1.492
     - 1.664
     - 0.363
   * - slow
     - SRAMs
     - 4
     - 1.464
     - 1.552
     - 1.673
     - 0.209
   * - fast
     - flops
     - 3,787
     - 0.626
     - 0.707
     - 0.777
     - 0.151
   * - fast
     - SRAMs
     - 4
     - 0.694
     - 0.738
     - 0.782
     - 0.087

On the slice's last ECO database (commit 411150e, sign-off extraction of
``build/signoff-eco3``) the flops span 1.306 to 1.604 ns (skew 0.298 ns)
at the slow corner and 0.604 to 0.735 ns (0.131 ns) at the fast one, the
SRAM clock pins 1.392 to 1.634 ns and 0.648 to 0.748 ns.

On the first top run's clocked database (placement parasitics only),
``clk_core`` flops spread 0.589 ns at the slow corner, the slices' clock
pins 0.116 ns, and top and slice flops together 0.733 ns. The tree builder
balances the SRAM branches and the clock gates with chains of delay
buffers, which puts the SRAM clock pins later than the mean flop; hold at
the SRAM data inputs (0.97 ns hold time) then takes hundreds of hold
buffers at the top.

Grid margin
-----------

``make grid-margin-slice`` on sign-off's power and IR run of the base slice
(power 14.693 mW):

* IR at 1.25 times the power: VDD 0.108 %, VSS 0.097 % (budget 2 % with
  the top's drop added).
* Electromigration at 1.25 times the current: worst Metal1 20.0 % of the
  DC limit, Via1 to Via4 3.4 %, TopVia1 2.4 %, Metal4 and Metal5 about
  0.1 %.

On the last ECO database (power 14.690 mW, sign-off IR 0.0812 %)::

    rail   slice mV   sum x1.25 mV   % supply   budget %
    VDD    0.97       1.22           0.102      2.00
    VSS    0.93       1.17           0.097      2.00
    worst EM: Metal1 19.76 % (VDD), 18.26 % (VSS); Via1 to Via4 3.29 %;
    TopVia1 2.35 %; Metal4, Metal5 0.13 % or less
    grid-margin: PASS

Not run
-------

* Flat timing across the hierarchy and the grid margin with the top's drop
  added: they need the top's sign-off extraction and IR files.
* Scan trace and shift on the routed top.
