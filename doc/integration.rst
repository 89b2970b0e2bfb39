Integration notes
=================

``tse_top`` is the indexed trace search engine of the analyzer, a hard block
in IHP SG13G2. It indexes the capture memory while a capture runs, answers
searches over APB with a stream of candidate block numbers, and carries the
288-bit capture write bus from the trigger block to the memory controller.
The block holds four copies of the hardened slice ``tse_slice`` and two of
the kit's ``RM_IHPSG13_1P_64x64_c2_bm_bist`` SRAMs in the spine between
them. Its ports and registers are specified in the interface specification.
These notes give what the chip must provide at the block's boundary and what
it gets back.

These notes are for release 1.2 (release note). Its outline, macros,
supply grid and port budgets, and the edge, layers and count of every pin
group, are those of releases 1.0 and 1.1. Release 1.2 is a new layout run,
so the pins' positions along their edges are its own and its LEF replaces
the earlier ones. ``make handoff`` builds its views under
``build/handoff/1.2``. The tables of pins, clock insertion, scan chains
and supply taps are copied from the hand-off's ``notes`` folder, and the
run behind them is named in the release note.

Outline
-------

The die is 3,476.16 x 2,256.66 um, which is the size in the block's LEF and
in its GDS. The earlier figure of 3,476 x 1,881 um was the planned outline,
before the spine grew to 601.02 um (Floorplan and power grid, Measured
outline). The macros lie as follows in the same database.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - orientation
     - lower left (um)
   * - ``u_slice0``
     - ``tse_slice``
     - 1,705.92 x 771.12
     - R0
     - 12.00, 1,428.84
   * - ``u_slice1``
     - ``tse_slice``
     - 1,705.92 x 771.12
     - MY
     - 1,757.76, 1,428.84
   * - ``u_slice2``
     - ``tse_slice``
     - 1,705.92 x 771.12
     - MX
     - 12.00, 56.70
   * - ``u_slice3``
     - ``tse_slice``
     - 1,705.92 x 771.12
     - R180
     - 1,757.76, 56.70
   * - ``u_sb_lo.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - MX
     - 444.48, 842.94
   * - ``u_sb_hi.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - R0
     - 2,246.88, 1,349.46

Pins
----

The table is written by ``scripts/handoff/pins.py`` from the database above.
The data buses enter at the west end of the spine and leave at the east end,
and the control ports sit in the centre channels between the slices, where
both clock trees have their roots. Positions run along the edge, in y on the
west and east edges and in x on the north and south edges.

* Pins on the west and east edges are 0.72 x 0.2 um on Metal3 and Metal5 at
  a pitch of 0.42 um or more on each layer. Metal5 carries the scan ports
  of the chains through ``u_slice2`` (west) and ``u_slice1`` (east) and some
  ``cap_in`` and ``cap_out`` bits. ``notes/pins.csv`` in the hand-off gives
  every pin's layer and position.
* Pins on the north and south edges are 0.2 x 0.72 um on Metal2 and Metal4 at
  a pitch of 0.48 um or more on each layer.

The scan ports lie on the west and east edges beside their chains' ends.
The south channel holds only ``clk_core``, ``rst_core_n``, ``scan_en`` and
``test_mode``, with ``clk_core`` on Metal4 in its middle and at least 8 um
from the nearest pin, so that its route keeps the clock's spacing rule.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - dir
     - pins
     - from (um)
     - to (um)
     - layers
   * - west
     - ``cap_in[287:0]``
     - input
     - 288
     - 829.92
     - 1,421.70
     - Metal3, Metal5
   * - west
     - ``scan_in[41:0]``
     - input
     - 25
     - 829.92
     - 1,426.74
     - Metal3, Metal5
   * - west
     - ``scan_out[41:0]``
     - output
     - 25
     - 832.86
     - 1,424.64
     - Metal3, Metal5
   * - west
     - ``bc_block[9:0]``
     - input
     - 10
     - 937.44
     - 966.00
     - Metal3
   * - west
     - ``bc_valid``
     - input
     - 1
     - 971.46
     - 971.46
     - Metal3
   * - west
     - ``rec_tdata[127:0]``
     - input
     - 128
     - 978.60
     - 1,411.20
     - Metal3
   * - west
     - ``rec_tvalid``
     - input
     - 1
     - 1,152.90
     - 1,152.90
     - Metal3
   * - north
     - ``apb_addr[11:0]``
     - input
     - 12
     - 1,720.32
     - 1,755.36
     - Metal2
   * - north
     - ``presetn``
     - input
     - 1
     - 1,720.32
     - 1,720.32
     - Metal4
   * - north
     - ``apb_write``
     - input
     - 1
     - 1,720.80
     - 1,720.80
     - Metal4
   * - north
     - ``apb_rdata[31:0]``
     - output
     - 32
     - 1,721.28
     - 1,743.84
     - Metal2
   * - north
     - ``apb_ready``
     - output
     - 1
     - 1,735.20
     - 1,735.20
     - Metal2
   * - north
     - ``apb_sel``
     - input
     - 1
     - 1,735.68
     - 1,735.68
     - Metal2
   * - north
     - ``apb_enable``
     - input
     - 1
     - 1,736.16
     - 1,736.16
     - Metal2
   * - north
     - ``apb_slverr``
     - output
     - 1
     - 1,740.00
     - 1,740.00
     - Metal2
   * - north
     - ``apb_wdata[31:0]``
     - input
     - 32
     - 1,740.96
     - 1,755.36
     - Metal2, Metal4
   * - north
     - ``pclk``
     - input
     - 1
     - 1,752.48
     - 1,752.48
     - Metal4
   * - east
     - ``scan_in[49:6]``
     - input
     - 25
     - 829.92
     - 1,426.74
     - Metal3, Metal5
   * - east
     - ``scan_out[49:6]``
     - output
     - 25
     - 830.76
     - 1,423.80
     - Metal3, Metal5
   * - east
     - ``cap_out[287:0]``
     - output
     - 288
     - 834.54
     - 1,426.74
     - Metal3, Metal5
   * - east
     - ``cand_data[31:0]``
     - output
     - 32
     - 962.22
     - 1,394.40
     - Metal3
   * - east
     - ``cand_valid``
     - output
     - 1
     - 1,127.70
     - 1,127.70
     - Metal3
   * - east
     - ``cand_ready``
     - input
     - 1
     - 1,134.42
     - 1,134.42
     - Metal3
   * - south
     - ``rst_core_n``
     - input
     - 1
     - 1,720.32
     - 1,720.32
     - Metal2
   * - south
     - ``test_mode``
     - input
     - 1
     - 1,720.80
     - 1,720.80
     - Metal2
   * - south
     - ``clk_core``
     - input
     - 1
     - 1,738.08
     - 1,738.08
     - Metal4
   * - south
     - ``scan_en``
     - input
     - 1
     - 1,746.24
     - 1,746.24
     - Metal2

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func
     - period, shift
     - uncertainty, setup / hold
   * - ``clk_core``
     - south
     - 7.5 ns (133.33 MHz)
     - 40 ns
     - 225 / 50 ps
   * - ``pclk``
     - north
     - 20 ns (50 MHz)
     - 40 ns
     - 600 / 50 ps

``pclk`` may have any phase or frequency relation to ``clk_core``. The
chip's jitter must fit within the uncertainty above. Both clocks must run
while either reset is asserted, because each reset reaches the other domain
only through that domain's clock.

The insertion delay from each clock port to the registers is taken from the
hand-off's Liberty views (the ``clock_tree_path`` arcs). The views were
written with no driving cell on the ports, so the chip's own driver and
route come on top of these figures. The slice rows give each slice's own
insertion behind its clock pin.

.. list-table::
   :header-rows: 1

   * - cell
     - clock port
     - view
     - min (ns)
     - max (ns)
     - spread (ns)
   * - ``tse_top``
     - ``clk_core``
     - func slow
     - 1.025
     - 3.111
     - 2.086
   * - ``tse_top``
     - ``pclk``
     - func slow
     - 1.642
     - 1.949
     - 0.306
   * - ``tse_top``
     - ``clk_core``
     - func typ
     - 0.686
     - 2.060
     - 1.374
   * - ``tse_top``
     - ``pclk``
     - func typ
     - 1.071
     - 1.272
     - 0.201
   * - ``tse_top``
     - ``clk_core``
     - func fast
     - 0.496
     - 1.444
     - 0.947
   * - ``tse_top``
     - ``pclk``
     - func fast
     - 0.758
     - 0.875
     - 0.117
   * - ``tse_slice``
     - ``clk_core``
     - slow
     - 1.227
     - 1.615
     - 0.388
   * - ``tse_slice``
     - ``clk_core``
     - typ
     - 0.820
     - 1.079
     - 0.259
   * - ``tse_slice``
     - ``clk_core``
     - fast
     - 0.582
     - 0.761
     - 0.178

Port budgets
------------

Each budget is the delay outside the block, counted from the clock arrival
at the top's register nearest the mean over its own 5,537 registers. The
slices' registers, which arrive earlier, are not counted. Every port is
timed with ``sg13g2_buf_4`` driving it and a 10 fF load, so a chip route
with more load than that needs a buffer near the block's pin. Minimum
delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, in / out
     - shift, in / out
   * - ``rec_tvalid``, ``rec_tdata``
     - ``clk_core``
     - 2.7 ns
     - 2.7 ns
   * - ``bc_valid``, ``bc_block``
     - ``clk_core``
     - 3.4 ns
     - 3.4 ns
   * - ``cap_in`` / ``cap_out``
     - ``clk_core``
     - 3.0 / 3.0 ns
     - 3.0 / 3.0 ns
   * - ``cand_ready`` / ``cand_valid``, ``cand_data``
     - ``clk_core``
     - 3.8 / 3.8 ns
     - 3.8 / 3.8 ns
   * - APB inputs / outputs
     - ``pclk``
     - 8.0 / 8.0 ns
     - 8.0 / 8.0 ns
   * - ``scan_in`` / ``scan_out``, ``clk_core`` chains
     - ``clk_core``
     - 1.875 / 1.875 ns
     - 10 / 10 ns
   * - ``scan_in`` / ``scan_out``, ``pclk`` chains
     - ``pclk``
     - 5.0 / 5.0 ns
     - 10 / 10 ns
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - held at 0
     - 10 ns

The scan budgets are a quarter of each clock's period. The reset pins have
no clocked budget. A path from either reset pin to the reset synchronizer
of its own domain and to the one in the other domain is bounded by 5 ns,
the rest of each reset tree by one ``clk_core`` period (7.5 ns in
``func``), and none has a hold check. Paths between the two clocks are
bounded by one period of the receiving clock.

Resets
------

``rst_core_n`` and ``presetn`` are active low and asserted asynchronously.
The block synchronizes their release, so the chip may release them at any
time, in any order and with any overlap. After a reset pin rises, the ports
of its domain take input from the third rising edge of their clock, or the
fourth if the synchronizer resolves late. Records and closes before then are
ignored. The APB master must not begin a transfer before then, because such
a transfer is never answered. Each must be held low for at least
8 cycles of ``pclk`` (160 ns), and a shorter pulse is not allowed on either
pin. The derivation is in Clocking and resets, Minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - released through
     - asserted alone
   * - ``rst_core_n``
     - ``u_core_reset_sync`` in ``clk_core``, and a synchronizer in
       ``pclk`` as a synchronous clear
     - The index is emptied and a running search stops without an end beat.
       The writable APB registers keep their values, ``CORE_RESET`` reads 1,
       and a LOAD is needed before the next START.
   * - ``presetn``
     - ``u_apb_reset_sync`` in ``pclk``, and a synchronizer in ``clk_core``
       as a synchronous clear
     - The APB registers return to their reset values. The capture and the
       index go on, a LOAD in progress is cancelled, and a running search
       ends with an end beat that has bit 30 set.

With ``test_mode`` high the reset synchronizers pass the pins straight
through, so the tester controls every flop's reset directly.

Capture bus
-----------

``cap_out`` follows ``cap_in`` by exactly two ``clk_core`` cycles. The two
stages have no reset and keep running during a core reset, so the capture
path never stops for the block. The memory controller's owners account for
the two cycles.

Scan
----

The block has full scan. In this database there are 50 chains: twelve for
the top's ``clk_core`` flops, six for its ``pclk`` flops, and eight for each
slice, which run straight from the top's ports through the slice. The top's
own chains hold 451 to 461 flops and the slices' chains 473 to 474. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` without inversion, and no
chain crosses a clock domain.

* Shift runs at 25 MHz (40 ns) on both clock ports, with ``scan_en`` and
  ``test_mode`` high and both reset pins held high.
* Inputs change on the falling edge of the shift clock, and outputs are
  read at that edge, after the rising edge that moved them.
* The two shift clocks may come from one tester clock or from two, since
  no chain crosses domains.
* In capture, ``scan_en`` is low and ``test_mode`` stays high. The test
  program must pulse only one of the two clocks in each capture cycle,
  because the crossings are not timed for capture.
* Every clock gate is open while ``scan_en`` is high. ``scan_en`` and
  ``test_mode`` are both 0 in functional use.

The chain table comes from ``scripts/scan_chains.py`` on the release 1.2
hand-off's databases, with positions from its pin table.

.. list-table::
   :header-rows: 1

   * - chain
     - in, at (um)
     - out, at (um)
     - clock
     - flops
     - holds
   * - 0
     - ``scan_in[0]``, west 928.62
     - ``scan_out[0]``, west 929.04
     - clk_core
     - 460
     - top
   * - 1
     - ``scan_in[1]``, west 1,027.32
     - ``scan_out[1]``, west 1,027.74
     - clk_core
     - 461
     - top
   * - 2
     - ``scan_in[2]``, west 1,127.70
     - ``scan_out[2]``, west 1,128.12
     - clk_core
     - 461
     - top
   * - 3
     - ``scan_in[3]``, west 1,226.82
     - ``scan_out[3]``, west 1,128.54
     - clk_core
     - 461
     - top
   * - 4
     - ``scan_in[4]``, west 1,327.20
     - ``scan_out[4]``, west 1,243.20
     - clk_core
     - 461
     - top
   * - 5
     - ``scan_in[5]``, west 1,426.32
     - ``scan_out[5]``, west 1,327.62
     - clk_core
     - 461
     - top
   * - 6
     - ``scan_in[6]``, east 830.34
     - ``scan_out[6]``, east 929.04
     - clk_core
     - 461
     - top
   * - 7
     - ``scan_in[7]``, east 929.46
     - ``scan_out[7]``, east 1,028.16
     - clk_core
     - 461
     - top
   * - 8
     - ``scan_in[8]``, east 1,029.42
     - ``scan_out[8]``, east 1,128.12
     - clk_core
     - 461
     - top
   * - 9
     - ``scan_in[9]``, east 1,128.54
     - ``scan_out[9]``, east 1,227.24
     - clk_core
     - 461
     - top
   * - 10
     - ``scan_in[10]``, east 1,228.50
     - ``scan_out[10]``, east 1,257.06
     - clk_core
     - 461
     - top
   * - 11
     - ``scan_in[11]``, east 1,328.04
     - ``scan_out[11]``, east 1,327.62
     - clk_core
     - 461
     - top
   * - 12
     - ``scan_in[12]``, west 1,028.16
     - ``scan_out[12]``, west 1,028.58
     - pclk
     - 451
     - top
   * - 13
     - ``scan_in[13]``, west 1,227.24
     - ``scan_out[13]``, west 1,227.66
     - pclk
     - 451
     - top
   * - 14
     - ``scan_in[14]``, west 1,426.74
     - ``scan_out[14]``, west 1,258.74
     - pclk
     - 452
     - top
   * - 15
     - ``scan_in[15]``, east 829.92
     - ``scan_out[15]``, east 1,028.58
     - pclk
     - 451
     - top
   * - 16
     - ``scan_in[16]``, east 1,029.00
     - ``scan_out[16]``, east 1,227.66
     - pclk
     - 451
     - top
   * - 17
     - ``scan_in[17]``, east 1,228.08
     - ``scan_out[17]``, east 1,259.16
     - pclk
     - 452
     - top
   * - 18
     - ``scan_in[18]``, west 1,422.12
     - ``scan_out[18]``, west 1,413.72
     - clk_core
     - 473
     - u_slice0 chain 0
   * - 19
     - ``scan_in[19]``, west 1,425.90
     - ``scan_out[19]``, west 1,412.88
     - clk_core
     - 473
     - u_slice0 chain 1
   * - 20
     - ``scan_in[20]``, west 1,414.56
     - ``scan_out[20]``, west 1,424.64
     - clk_core
     - 474
     - u_slice0 chain 2
   * - 21
     - ``scan_in[21]``, west 1,424.22
     - ``scan_out[21]``, west 1,423.80
     - clk_core
     - 473
     - u_slice0 chain 3
   * - 22
     - ``scan_in[22]``, west 1,425.06
     - ``scan_out[22]``, west 1,419.60
     - clk_core
     - 473
     - u_slice0 chain 4
   * - 23
     - ``scan_in[23]``, west 1,425.48
     - ``scan_out[23]``, west 1,423.38
     - clk_core
     - 474
     - u_slice0 chain 5
   * - 24
     - ``scan_in[24]``, west 1,422.54
     - ``scan_out[24]``, west 1,415.82
     - clk_core
     - 473
     - u_slice0 chain 6
   * - 25
     - ``scan_in[25]``, west 1,417.50
     - ``scan_out[25]``, west 1,422.96
     - clk_core
     - 474
     - u_slice0 chain 7
   * - 26
     - ``scan_in[26]``, east 1,421.28
     - ``scan_out[26]``, east 1,423.80
     - clk_core
     - 473
     - u_slice1 chain 0
   * - 27
     - ``scan_in[27]``, east 1,426.74
     - ``scan_out[27]``, east 1,423.38
     - clk_core
     - 473
     - u_slice1 chain 1
   * - 28
     - ``scan_in[28]``, east 1,426.32
     - ``scan_out[28]``, east 1,422.96
     - clk_core
     - 474
     - u_slice1 chain 2
   * - 29
     - ``scan_in[29]``, east 1,425.90
     - ``scan_out[29]``, east 1,422.54
     - clk_core
     - 473
     - u_slice1 chain 3
   * - 30
     - ``scan_in[30]``, east 1,425.48
     - ``scan_out[30]``, east 1,422.12
     - clk_core
     - 473
     - u_slice1 chain 4
   * - 31
     - ``scan_in[31]``, east 1,425.06
     - ``scan_out[31]``, east 1,421.70
     - clk_core
     - 474
     - u_slice1 chain 5
   * - 32
     - ``scan_in[32]``, east 1,424.64
     - ``scan_out[32]``, east 1,417.08
     - clk_core
     - 473
     - u_slice1 chain 6
   * - 33
     - ``scan_in[33]``, east 1,424.22
     - ``scan_out[33]``, east 1,417.50
     - clk_core
     - 474
     - u_slice1 chain 7
   * - 34
     - ``scan_in[34]``, west 835.38
     - ``scan_out[34]``, west 832.86
     - clk_core
     - 473
     - u_slice2 chain 0
   * - 35
     - ``scan_in[35]``, west 829.92
     - ``scan_out[35]``, west 833.28
     - clk_core
     - 473
     - u_slice2 chain 1
   * - 36
     - ``scan_in[36]``, west 830.34
     - ``scan_out[36]``, west 833.70
     - clk_core
     - 474
     - u_slice2 chain 2
   * - 37
     - ``scan_in[37]``, west 830.76
     - ``scan_out[37]``, west 834.12
     - clk_core
     - 473
     - u_slice2 chain 3
   * - 38
     - ``scan_in[38]``, west 831.18
     - ``scan_out[38]``, west 835.80
     - clk_core
     - 473
     - u_slice2 chain 4
   * - 39
     - ``scan_in[39]``, west 831.60
     - ``scan_out[39]``, west 836.22
     - clk_core
     - 474
     - u_slice2 chain 5
   * - 40
     - ``scan_in[40]``, west 832.02
     - ``scan_out[40]``, west 836.64
     - clk_core
     - 473
     - u_slice2 chain 6
   * - 41
     - ``scan_in[41]``, west 832.44
     - ``scan_out[41]``, west 837.06
     - clk_core
     - 474
     - u_slice2 chain 7
   * - 42
     - ``scan_in[42]``, east 834.12
     - ``scan_out[42]``, east 835.80
     - clk_core
     - 473
     - u_slice3 chain 0
   * - 43
     - ``scan_in[43]``, east 831.18
     - ``scan_out[43]``, east 832.44
     - clk_core
     - 473
     - u_slice3 chain 1
   * - 44
     - ``scan_in[44]``, east 831.60
     - ``scan_out[44]``, east 838.74
     - clk_core
     - 474
     - u_slice3 chain 2
   * - 45
     - ``scan_in[45]``, east 832.86
     - ``scan_out[45]``, east 834.96
     - clk_core
     - 473
     - u_slice3 chain 3
   * - 46
     - ``scan_in[46]``, east 832.02
     - ``scan_out[46]``, east 830.76
     - clk_core
     - 473
     - u_slice3 chain 4
   * - 47
     - ``scan_in[47]``, east 838.32
     - ``scan_out[47]``, east 833.28
     - clk_core
     - 474
     - u_slice3 chain 5
   * - 48
     - ``scan_in[48]``, east 836.64
     - ``scan_out[48]``, east 841.68
     - clk_core
     - 473
     - u_slice3 chain 6
   * - 49
     - ``scan_in[49]``, east 841.26
     - ``scan_out[49]``, east 833.70
     - clk_core
     - 474
     - u_slice3 chain 7

Supply taps
-----------

Each rail has five taps, three on the north supply bars and two on the south
ones. Every tap is a TopMetal1 pin of 40 x 14 um, on which the chip's
TopMetal2 rail lands through TopVia2. The block has no TopMetal2 of its own.

The current of each tap is read from sign-off's static IR run of
``build/signoff/tse_top``, in which all ten taps were ideal sources, and
scaled to 1.25 times the power of the peak-workload search. The block drew
159.33 mW at 1.2 V in that run, each slice at 25.66 mW, which is 166.0 mA
on each rail at 1.25 times. The landing is sized against 70% of the technology LEF's DC limits, which gives
5.67 mA for a TopVia2 cut and 11.2 mA for each micron of TopMetal2 width.
A tap has room for 140 TopVia2 cuts. The current split between the taps
follows the block's own grid, so the chip's rails must be able to feed each
tap as listed.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x centre (um)
     - y (um)
     - mA at 1.25 x
     - TopVia2 cuts
     - TopMetal2 width (um)
   * - ``VDD``
     - north
     - 579.36
     - 2,237.96 to 2,251.96
     - 30.7
     - 6
     - 2.8
   * - ``VDD``
     - north
     - 1,738.08
     - 2,237.96 to 2,251.96
     - 20.9
     - 4
     - 1.9
   * - ``VDD``
     - north
     - 2,896.80
     - 2,237.96 to 2,251.96
     - 25.5
     - 5
     - 2.3
   * - ``VDD``
     - south
     - 869.04
     - 31.20 to 45.20
     - 49.2
     - 9
     - 4.4
   * - ``VDD``
     - south
     - 2,607.12
     - 31.20 to 45.20
     - 39.6
     - 7
     - 3.6
   * - ``VSS``
     - north
     - 579.36
     - 2,211.46 to 2,225.46
     - 36.5
     - 7
     - 3.3
   * - ``VSS``
     - north
     - 1,738.08
     - 2,211.46 to 2,225.46
     - 30.0
     - 6
     - 2.7
   * - ``VSS``
     - north
     - 2,896.80
     - 2,211.46 to 2,225.46
     - 29.7
     - 6
     - 2.7
   * - ``VSS``
     - south
     - 869.04
     - 4.70 to 18.70
     - 38.4
     - 7
     - 3.5
   * - ``VSS``
     - south
     - 2,607.12
     - 4.70 to 18.70
     - 31.4
     - 6
     - 2.9

* At 1.25 times the peak-workload power the block's static drop, both
  levels added, is 0.694% on VDD and 0.728% on VSS against a budget of 2%
  per rail (``build/handoff/1.2/grid/grid_margin.txt`` on the two sign-off
  runs above). The chip's rail drop comes on top of it.
* Electromigration stays under the block's aim of 70% of the LEF limit
  everywhere. The worst segments are the Metal1 rails at 65.58% (VSS) and
  57.05% (VDD), TopMetal1 at 51.10% and Metal5 under the supply bars at
  48.94%, and the TopVia1 arrays next to the taps carry at most 15.54% a
  cut.
* ``build/handoff/1.2/grid/tse_top_VDD_drop.png`` and ``tse_top_VSS_drop.png``
  map the top's own drop.

Keep-outs
---------

* The block's LEF obstructs Metal1 to TopMetal1 over the whole die, so the
  chip routes nothing below TopMetal2 across it. Signal pins are reached
  from outside the die edge.
* TopMetal2 over the block carries the chip's supply rails onto the taps.
  TopMetal2 fill over the block is the chip's, since the block draws none.
* The abstract carries no antenna figures. The chip should place an antenna
  diode beside each gate that drives a block input, or check antennas on the
  flat GDS.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/1.2`` from the
databases that sign-off read, and writes ``MANIFEST.json`` with each file's SHA-256,
the repository's commit and the sign-off run each level comes from.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``top/tse_top.gds``
     - the top with its four slices and both SRAMs merged
   * - ``top/tse_top.lef``
     - abstract of ``tse_top``, pins, supply taps and obstructions
   * - ``top/liberty/tse_top_MODE_CORNER.lib``
     - timing model of ``tse_top`` for ``func`` and ``shift`` at the slow
       (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
       corners, with the constraints it was written from beside it
   * - ``top/tse_top.v``, ``top/tse_top.pg.v``
     - gate netlist of the top without and with supply pins
   * - ``top/tse_top_hier.v``
     - the top's netlist followed by the slice's, as one hierarchy
   * - ``top/spef/``, ``slice/spef/``
     - sign-off's extraction of each level at each corner
   * - ``top/constraints/``, ``slice/constraints/``
     - the SDC files of each mode that sign-off read
   * - ``slice/tse_slice.gds``, ``slice/tse_slice.lef``,
       ``slice/tse_slice_CORNER.lib``, ``slice/tse_slice.v``,
       ``slice/tse_slice.pg.v``
     - the slice's views, as the top was built and signed off with them
   * - ``grid/``
     - grid margin at 1.25 times the workload's power, the IR reports of
       both levels and the top's drop maps
   * - ``notes/``
     - the tables of these notes, ``pins.csv`` with every pin, and the
       chain report
   * - ``top/tse_top.odb``, ``slice/tse_slice.odb``
     - the databases that every view above was written from
   * - ``logs/``
     - each tool's log, and the list of copies with their sources

The kit's fast SRAM view is characterized at -55 C and its fast cell view at
-40 C. The fast corner uses the two together.

The constraints source ``/opt/signoff/sdc.tcl``, the sign-off helper that
finds the mean clock arrival in the layout, and the top's files read the
chain counts from ``top/rtl/tse_pkg.sv``. The slice's mode files must be
read from the ``slice`` folder. For chip timing the Liberty views are the
ones to use.

Every input is a make variable, so that the final run's databases can be
given without editing the file.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``HANDOFF_TOP_ODB``, ``HANDOFF_TOP_GDS``
     - ``build/top/results/ihp-sg13g2/tse_top/eco2/6_final.odb`` and its GDS
   * - ``HANDOFF_SLICE_ODB``, ``HANDOFF_SLICE_GDS``
     - ``build/slice/results/ihp-sg13g2/tse_slice/eco3/6_final.odb`` and its
       GDS
   * - ``HANDOFF_SLICE_VIEWS``
     - ``build/slice/abstract``
   * - ``HANDOFF_TOP_SIGNOFF``, ``HANDOFF_SLICE_SIGNOFF``
     - ``build/signoff/tse_top``, ``build/signoff/tse_slice``
   * - ``HANDOFF_TOP_SPEF_DIR``, ``HANDOFF_SLICE_SPEF_DIR``
     - ``parasitics`` in the level's sign-off folder
   * - ``HANDOFF_COMMIT``
     - ``HEAD``, the commit that the constraints and ``tse_pkg.sv`` are taken
       from
   * - ``HANDOFF_VERDICTS``
     - ``PASS``, the sign-off verdicts accepted

The target stops on any of the following.

* A sign-off verdict that is not accepted, or a database, GDS, slice view,
  mode SDC or ``tse_pkg.sv`` whose hash differs from the one in its level's
  ``report.json``.
* A source that changed after it was copied.
* A top GDS whose top cell is not ``tse_top``, which does not hold exactly
  four ``tse_slice`` instances with devices and metal inside, or which lacks
  one of the three SRAMs. ``make handoff-readback-bad`` shows this check
  failing on an emptied slice and on a slice drawn as an abstract.
* A netlist that differs from the one sign-off extracted against, or a
  hierarchy that leaves a module undefined other than kit cells and SRAMs.
* A top SPEF that leaves a driver unannotated, or a grid margin, pin, tap
  or chain check that fails.

Open items
----------

* The top's clock tree meets its skew aim (0.323 ns of ``clk_core`` skew
  over the top's flops at the slow corner, against 0.35 ns) and misses its
  reach aim, with 14 ``clk_core`` and 504 ``pclk`` flops over 150 um from
  their driver (runs/12, runs/13, runs/17). The views above carry the tree
  as built, so the insertion figures in Clocks hold for it.
* The top's DRC runs the kit's main rules only, as sign-off does at a release
  of over 10,000 cells.

Known limits
------------

* A search of ``[0, 1023]`` with ``cand_ready`` high takes at most 532
  cycles (``RESULT.CYCLES``) with at most four candidates in each
  superblock, or 534 with closes during the search. The candidate stream
  carries one beat a cycle, so each superblock with more than seven
  candidates adds its excess: at most 544 + the sum of ``max(0, c - 7)``
  over the superblocks, 1,120 when every block is a candidate.
* The record stream has no back-pressure. A close that finds two earlier
  closes still waiting for their summaries is dropped, sets ``OVERFLOW`` and
  empties the index.
* The SRAMs are not cleared by a reset. Blocks closed before the last core
  reset are never searched, and ``CAPTURE.OLDEST`` gives the first block held.
* With ``pclk`` at 50 MHz, ``CAPTURE`` shows a close within 500 ns of the
  cycle of its ``bc_valid``.
* After a LOAD the configuration cannot be written again until a search has
  ended or a reset has come.

Earlier releases
----------------

Release 1.1 added ``RESULT`` at 0x01C by an ECO on the routed 1.0 top and
changed nothing at the ports. Release 1.2 holds ``RESULT`` in its sources
and is a new layout run with the same pins, outline, macros, grid and port
budgets. The 1.1 views come from ``make handoff`` at commit a31eaac, on the
ECO database that ``make signoff`` rebuilds there, whose sign-off passed,
and the 1.0 views from ``make handoff HANDOFF_RELEASE=1.0`` at the same
commit (release note).
