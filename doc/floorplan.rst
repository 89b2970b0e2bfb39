Floorplan and power grid
========================

The top level is a west-east spine between two rows of two slices. Records,
block closes and the capture bus enter at the west end, and the capture bus
and the candidate stream leave at the east end. Each slice turns its pin
window toward the spine and the centre of the die, where the summary builder,
the search controller, the level-1 scan and the merger sit. The cell areas,
power and drops below are planning estimates until the placed and routed
runs replace them.

Slice
-----

.. code-block:: text

        y
      723 +-------------------------+-------------------------+-----+
          | u_bm_lo  R0             | u_bm_hi  R0             |     |
      602 +--------- pins ----------+--------- pins ----------+     |
          |                     20 um halo                          |
          |   logic band: read registers at the SRAM pins, term     |
          |   matchers, truth table, walker, FIFOs                  |
          |                     20 um halo                          |
      121 +--------- pins ----------+---- pins ----+                |
          | u_ts  MX                | u_ptr  MX    |  port regs     |
        0 +-------------------------+--------------+== 197 pins ===+
          0                      787.36        1204.00          1706
                     spine side (south edge as placed R0)

.. list-table::
   :header-rows: 1

   * - instance
     - kit macro
     - size (um)
     - orientation
     - lower left (um)
   * - ``u_bm_lo``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - R0
     - 2.88, 648.56
   * - ``u_bm_hi``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - R0
     - 790.24, 648.56
   * - ``u_ts``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - MX
     - 2.88, 3.78
   * - ``u_ptr``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - MX
     - 790.24, 3.78

The kit's SRAMs have all signal pins on one long edge (Metal2) and their
supply pins as Metal4 stripes across the whole macro. Row A, the two bitmap
SRAMs, lies on the outer edge with its pins facing down into the logic band.
Row B, timestamps and pointers, lies on the spine side and is flipped so that
its pins face up into the same band. No signal has to cross an SRAM. The
macros are flush with the west, north and south core edges, and they are only
flipped, never turned. Within a row the second SRAM stands 2.88 um (six
sites) east of the first, because the kit's SRAMs draw Metal1 0.06 um inside
their outline and two abutted ones break M1.b. A 20 um halo surrounds each
row.

The core is 1,700.16 x 767.34 um (3,542 sites by 202 rows of ``CoreSite``,
0.48 x 3.78 um) inside a die of 1,705.92 x 771.12 um. The small margin keeps
the Metal1 rails off the die edge, where they would become pins. The logic
band between the halos is 490 um high (129 full rows). Beside row A lies a
111 um wide pocket, and beside row B the region behind the pin window, which
holds the port registers.

Outline
~~~~~~~

The width comes from the pin run beside row B and the height from the
utilization target of 52% at RTL freeze. Utilization here is placed
standard-cell area plus macro area over core area.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - row B, ``u_ts`` and ``u_ptr`` with the 2.88 um gap
     - 1,204.0 um
   * - halo beside row B
     - 20 um
   * - 197 pins at about 2.4 um (every fifth track, Metal2 and Metal4 in
       turn)
     - 473 um
   * - clearance at the corner
     - 5 um
   * - core width, 1,699.1 um rounded up to whole sites
     - 1,700.16 um
   * - SRAM area (three 256x64, one 256x32)
     - 329,030 um2
   * - scan flops, about 2,700 (six chains of about 450) at 63.5 um2
       (``sg13g2_sdfrbpq_1``)
     - 171,450 um2
   * - other cells, about 12,300 at about 11 um2
     - 135,300 um2
   * - standard-cell area, estimate
     - 306,750 um2
   * - core height = (cells + SRAM) / (0.52 x 1,700.16 um)
     - 719.1 um, set to 190 rows (718.2 um)

At the estimate the slice core is 52.1% full. The frozen RTL at ten terms
places more cells than the estimate, so the height was recomputed from the
placed cell area with the same formula and the width held.

.. list-table:: Slice outline at RTL freeze
   :header-rows: 1

   * - item
     - figure
   * - placed standard-cell area (``make slice-place``, commit 2bce546)
     - 345,195 um2
   * - SRAM area
     - 329,030 um2
   * - core height = (cells + SRAM) / (0.52 x 1,700.16 um)
     - 762.6 um, set to 202 rows (767.34 um)
   * - core
     - 1,700.16 x 767.34 um (1,298,174 um2)
   * - die
     - 1,705.92 x 771.12 um
   * - utilization after placement
     - 51.9%

The floorplan check holds the placed slice to 52% within 3 points. After the
clock tree, hold repair and the ECO stage the same outline holds 58% (runs,
Slice to GDS and its ECO stage).

Pins
~~~~

All signal pins of the slice lie on its spine-side edge, in a window from
x = 1,224 to 1,698 um (474 um). The gap beside row B is 499 um of core edge,
about 480 um after the halo.

.. list-table::
   :header-rows: 1

   * - edge (as placed R0)
     - pins
     - layers
   * - south (spine side), x 1,224 to 1,698 um
     - 197 signal pins at an average of 2.4 um
     - Metal2 and Metal4 in turn
   * - north, west, east
     - none
     - -
   * - whole area
     - 22 VDD and 22 VSS straps, full height
     - TopMetal1

The count is at eight terms (199 at ten). ``sum_*`` and ``cfg_*`` take the
western half of the window, ``clk_core`` and ``rst_n`` its middle, and
``srch_*``, ``sv_*``, ``res_*`` and the scan ports the eastern half, nearest
the centre. The survivor and result handshakes close the tightest paths in
the top (the AND of the four ``sv_ready`` and the merger's inputs).

Top level
---------

.. code-block:: text

              north: APB, pclk, presetn in the channel, 3 taps per rail
      1881 +--------------------------------------------------------------+
           |  VDD bar (outer) and VSS bar (inner), TopMetal1              |
      1840 |+--------------------------+  +--------------------------+   |
           || slice 0  R0      row A   |ch|   row A      slice 1  MY |   |
           ||                  row B [pins] [pins] row B             |   |
      1116 |+--------------------------+  +--------------------------+   |
        W  | hasher   [u_sb_lo]   builder, ctrl, scan,   [u_sb_hi]  cap  |  E
           | stage 1  capture band (Metal3, Metal5)  merger, APB   cand   |
       765 |+--------------------------+  +--------------------------+   |
           ||                  row B [pins] [pins] row B             |   |
           || slice 2  MX      row A   |ch|   row A    slice 3  R180 |   |
        42 |+--------------------------+  +--------------------------+   |
           |  VDD bar (inner) and VSS bar (outer), TopMetal1              |
         0 +--------------------------------------------------------------+
           0 12                    1718 1758                      3464 3476
              south: clk_core, rst_core_n, scan in the channel, 2 taps per rail

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - orientation
     - lower left (um)
   * - slice 0 (``u_slice0``)
     - 1,705.92 x 723.24
     - R0
     - 12, 1,116.36
   * - slice 1
     - 1,705.92 x 723.24
     - MY
     - 1,757.76, 1,116.36
   * - slice 2
     - 1,705.92 x 723.24
     - MX
     - 12, 41.58
   * - slice 3
     - 1,705.92 x 723.24
     - R180
     - 1,757.76, 41.58
   * - ``u_sb_lo``, ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - MX
     - x about 444, against the south-west slice, west of the pin windows
   * - ``u_sb_hi``, ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - R0
     - x about 2,247, against the north-east slice, east of the pin windows

The four slices are one abstract. Mirrored this way, each keeps row B on the
spine side and its pin window at the centre, so the four windows span
x = 1,236 to 2,240 um on both faces of the spine.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - figure
   * - die width
     - 12 + 1,705.92 + 39.84 + 1,705.92 + 12
     - 3,475.68 um
   * - die height
     - 41.58 + 723.24 + 351.54 + 723.24 + 41.58
     - 1,881.18 um
   * - spine height
     - 428 west pins at 0.8 um on Metal3 and Metal5 in turn, plus clearance,
       rounded up to 93 rows
     - 351.54 um
   * - centre channels
     - 83 APB nets on Metal2 and Metal4 at half the tracks, 84 tracks of
       0.48 um, rounded down to whole sites
     - 39.84 um
   * - north and south margins
     - two 18 um bars, a 3 um gap between them and 2.58 um to the die edge,
       11 rows
     - 41.58 um
   * - west and east edges
     - clearance for the Metal3 and Metal5 pins
     - 12 um

Measured outline
~~~~~~~~~~~~~~~~

The top's own logic came out at about twice its estimate (36,477 placed cells
in the spine, 827,747 um2), so the floorplan differs from the figures above.
On a 453.6 um spine the rows were 61.7% full and global routing did not
converge, and on a 563.22 um spine with the superblock SRAMs halfway up it
still stalled (runs, Top global route on the 453.6 um spine). The spine is
therefore 159 rows, 601.02 um, and the two SRAMs lie against the slices, so
no route has to cross them. With the 202-row slice and supply-bar margins of
56.7 um the die is 3,476.16 x 2,256.66 um and the core 3,451.68 x 2,143.26 um.
The channels stay at 39.84 um. The slices lie at (12, 1,428.84) R0,
(1,757.76, 1,428.84) MY, (12, 56.7) MX and (1,757.76, 56.7) R180.
``u_sb_lo`` lies at (444.48, 842.94) MX against the south-west slice and
``u_sb_hi`` at (2,246.88, 1,349.46) R0 against the north-east one, each one
row beyond its 10 um halo.

Spine
~~~~~

* West end: port buffers, the record hasher and capture stage 1.
* The two superblock SRAMs lie against the slices, one on each side of the
  pin windows, with their pins facing the middle of the spine. Their read
  registers sit at their pins. Keeping them off the centre leaves Metal1 to
  Metal4 free where the capture band, the slice pins and the central units
  meet.
* Centre, between the pin windows: the summary builder, search controller,
  level-1 scan, merger and the APB registers, and the roots of both clock
  trees.
* East end: capture stage 2, the candidate output stage and the port
  buffers.
* The capture bus runs as one band of 288 wires on Metal3 and Metal5 along
  the spine's south half, below the superblock SRAMs, from stage 1 to
  stage 2.

The spine's cells (13,000 planned) fill about 30% of it. Rows exist in the
spine only, and a 10 um halo surrounds each macro in the top.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - place
     - layers
   * - west
     - ``rec_tvalid``, ``rec_tdata``, ``bc_valid``, ``bc_block``, ``cap_in``,
       and the scan ports of the two west slices and of the west half of
       the top's own chains
     - 478
     - the spine, 2 um clear of the slices
     - Metal3 and Metal5
   * - east
     - ``cap_out``, ``cand_valid``, ``cand_data``, ``cand_ready``, and the
       scan ports of the two east slices and of the east half of the top's
       own chains
     - 370
     - the spine, 2 um clear of the slices
     - Metal3 and Metal5
   * - north
     - APB group, ``pclk``, ``presetn``
     - 83
     - the north channel, 2 um clear of the slices
     - Metal2 and Metal4
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - 4
     - the south channel, ``clk_core`` in its middle
     - Metal2 and Metal4
   * - north, south
     - supply taps, three per rail north and two south
     - 10
     - on the bars, see Taps
     - TopMetal1

West pins sit every 1.25 um on average, so each layer has one every 2.5 um
(about six tracks). The 83 north pins share 74 tracks on each of two layers
across the channel, and run down it to the spine.

``clk_core`` is placed on Metal4 in the middle of the south channel with no
other pin within 8 um, so that the clock tree's non-default rule (double
spacing) holds from the port up the channel to the root buffer. The other
three south pins lie on either side of it. The scan ports do not share the
channel with the clock, since a ``scan_out`` net toggles in functional mode.

The scan ports lie beside their chains' ends. A slice's 16 ports are on the
edge on that slice's side, and the top's own chains of each clock are shared
between the two edges. Each of those chains gets a band of its edge for its
two ports, and the stitching gives it the flops of the matching horizontal
band of its half of the spine. The chain runs out along the upper half of the
band and back along the lower half, so both of its ends lie at the edge. The
floorplan check (``make top-check-floorplan``) holds the placed top to this
plan.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - grid
   * - ``tse_slice``
     - Metal2 to Metal5 (Metal1 inside cells), none over the SRAMs
     - Metal5 over the SRAM rows, TopMetal1 straps (the supply pins)
   * - ``tse_top``
     - Metal2 to TopMetal1, in the spine and channels
     - TopMetal1 columns and bars, Metal5 straps in the spine and the
       underpasses
   * - chip
     - -
     - TopMetal2, landing on the taps

The slice abstract blocks Metal1 to Metal5 over its whole area, so the top
reaches a slice only at its pin window.

Power grid
----------

Slice grid
~~~~~~~~~~

* Metal1 followpins on all rows, joined by via stacks to each TopMetal1
  strap they cross.
* TopMetal1 straps 2.2 um wide at 75.6 um pitch for each rail, VDD and VSS
  37.8 um apart, full height. They are the slice's supply pins (the planned
  4 um, set by the top's IR drop below, was built at 2.2 um; the measured
  drops below rest on 2.2 um).
* Metal5 straps 2 um wide at 10 um pitch for each rail, over the SRAM rows
  only, so Metal5 over the logic band stays with signals. They cross the
  SRAMs' Metal4 pins (``VDD!`` over the periphery, ``VDDARRAY!`` over the
  array, ``VSS!`` throughout) and join the TopMetal1 straps above. Their
  density is 40%, under the Metal5 maximum of 60%.
* ``VDD!`` and ``VDDARRAY!`` connect to ``VDD``, and ``VSS!`` to ``VSS``.

Top grid
~~~~~~~~

* TopMetal1 columns laid on the slices' pin straps and carried through the
  spine. A slice placed MX keeps its straps' x, so each column runs from the
  north bar to the south bar, 1,798 um.
* Metal1 followpins in the spine, joined by via stacks to the columns.
  Metal5 straps 1.8 um wide across the spine, VDD and VSS in turn every
  37.8 um, tie the columns together and take about a tenth of the spine's
  Metal5 tracks. Over each superblock SRAM, Metal5 straps cross the lower
  38 um of the macro, where its Metal4 supply pins lie.
* Bars of TopMetal1, 14 um wide, along the north and south margins. North
  has VDD outside and VSS inside, south has VSS outside and VDD inside, so
  each rail dives at one margin only (``flow/top/supply.tcl``).
* A column of the outer rail stops 2.5 um short of the inner bar and crosses
  under it on a Metal5 underpass 9 um wide and 35 um long, outside the
  slice. Each end of the underpass meets a TopMetal1 landing of the same
  width, 8 um long, joined to it by a TopVia1 array of 9 by 8 cuts; one
  landing carries on into the column, the other into the outer bar. The
  columns themselves are the slices' 2.2 um pin straps. Until the rebuild
  of build/top9 the underpass and its landings had the column's 2.2 um
  width, a single file of 8 cuts each, and the end cut beside the south VSS
  tap carried 86.4% of TopVia1's DC limit at 1.25 times the peak-search
  power (runs/11-grid-margin.txt).

Taps
~~~~

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - tap centres, x (um)
     - bar
   * - VDD
     - north
     - 579, 1,738, 2,896
     - outer
   * - VSS
     - north
     - 579, 1,738, 2,896
     - inner
   * - VDD
     - south
     - 869, 2,607
     - inner
   * - VSS
     - south
     - 869, 2,607
     - outer

Each tap is a TopMetal1 pin 40 um long across the full width of its bar,
where the chip's TopMetal2 rail lands. The positions split each bar into
equal spans.

IR drop
~~~~~~~

The drops of the two levels add, since the top's drop is seen at the slices'
pin straps. The specification allows 2% at 1.25 times the workload's power.
Static drop scales with current, so at the workload's power this is 1.6%, of
which the top has 1.0% (12 mV at 1.2 V) and the slice 0.6% (7.2 mV).

Sign-off takes the power of the peak workload: the unpruned ten-term search
of ``test=workload`` in all slices, between the two lines that the bench
prints around it (``FIGURE search_start_ns`` and ``search_end_ns``, about
4 us), while the capture bus carries a random 288-bit word in every cycle.
Both levels' ``[power]`` sections name that window, and every IR and
electromigration figure rests on the power of its own level over it. The
slice then takes 25.67 mW at the typical corner (14.69 mW over the whole
run), and its grid drops 1.32 mV on VDD and 1.46 mV on VSS at 1.25 times
that (``make grid-margin-slice``). The top's figure counts each slice with
the power of the slice's own sign-off run. The top with the wider supply
underpasses of runs/12, as ``make signoff`` rebuilds it, takes 159.55 mW
over the window in its sign-off, and both levels together drop 0.661% on
VDD and 0.615% on VSS at 1.25 times (``make grid-margin`` on the two
sign-off runs named in the release note, runs/14-grid-margin.txt). The
worst electromigration figures there are TopMetal1 at 50.08%, Metal1 at
49.35% and Metal5 at 47.85% of the LEF DC limit, and TopVia1 at 15.79% a
cut, against the aim of 70%.

The first power estimate is about 120 mW at the typical corner, which is
100 mA on each rail at 1.2 V. It splits as follows (estimate):

.. list-table::
   :header-rows: 1

   * - part
     - power
     - basis
   * - SRAM reads, each slice
     - 13.2 mW
     - four SRAMs at one read each per two cycles, 49.6 pJ a read
   * - logic and clock, each slice
     - about 5 mW
     - estimate
   * - spine
     - about 47 mW
     - the rest, mostly the capture bus at full random rate
   * - total
     - about 120 mW
     -

A column (75.6 um for each rail) carries about 2.2 mA. The planned drops,
with conservative hand models, are:

.. list-table::
   :header-rows: 1

   * - part
     - model
     - drop
   * - top, column
     - 4 um TopMetal1 over 1,798 um, fed at both ends, slice load spread and
       spine load at the middle
     - 3.6 mV
   * - top, bar
     - 18 um TopMetal1, 10 mA each way from a south tap over 869 um
     - 5.1 mV
   * - top, underpass
     - 10 um Metal5 over 30 um, one column's current
     - 0.7 mV
   * - top, spine rails and via stacks
     - allowance
     - 1.0 mV
   * - top, total
     -
     - 10.4 mV (0.87%, limit 1.0%)
   * - slice, rails, via stacks and Metal5 over the SRAMs
     - a point is at most 38 um from a strap of its rail, and each rail
       segment carries microamps
     - below 1 mV (limit 0.6%)

The top is the tighter level, and the columns and bars hold it. With 2.2 um
columns the column alone would drop 6.5 mV, and with 14 um bars the bar
5.1 mV would become 6.5 mV. Either change takes the top past 12 mV. The
measured IR run replaces these figures.

Electromigration
~~~~~~~~~~~~~~~~

Current density in every grid segment and via must stay under 70% of the
technology LEF's DC limit at 1.25 times the workload's power. The project's
check reads the current files of the sign-off IR run, scales them by 1.25 and
compares each segment and via. It reads a cut layer's figure as a current
per cut, as the sign-off command's guide to the kit's limits does ('signoff
help closing', Power): 'in mA per um or per cut'. The plan had first read it
per square micron of cut, which would give a 0.19 um cut 14 uA; the table
below gives both readings for the vias.

A segment's current is divided by the width of the wire under its middle,
or of the pin shape where no wire lies. Cell supply pins need one more rule.
Where a cell's pin covers the Metal1 rail, the solver's current file has no
rail resistor, and the rail's own current is sent through the pin's node by
way of the resistor that joins the rail to one of the pin's fingers. In the
metal the rail runs whole across the cell, and a finger carries only the
cell's own current. For such a joint (one end on a wire, the other on the
shapes of exactly one cell pin), the check therefore divides the cell's own
current (its total power in sign-off's ``power/instances.tsv`` over the
supply, at most the joint's current) by the finger's width, and the joint's
whole current by the rail's width. ``make grid-margin-joint-bad`` gives one
joint of the slice 0.2 mA and sees the check pass at the cells' own power
(56.8% on the rail) and fail once every cell draws 1 W (96.2% on the
finger).

.. list-table::
   :header-rows: 1

   * - layer
     - LEF limit
     - 70%
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - Via1 to Via4 (0.19 um cut)
     - 0.4 mA a cut
     - 0.28 mA a cut (10.1 uA read per square micron)
   * - TopVia1 (0.42 um cut)
     - 1.4 mA a cut
     - 0.98 mA a cut (0.173 mA read per square micron)
   * - TopVia2 (0.9 um cut, chip side)
     - 10 mA a cut
     - 7 mA a cut (5.67 mA read per square micron)

The sizing below is the plan's, made with the per-square-micron reading;
the measured figures are in the release note and runs/.

At 1.25 times the estimate each rail carries 125 mA. We size the taps and
bars so that either edge alone could feed the whole rail, because the split
between the chip's north and south rails is not ours to set.

.. list-table::
   :header-rows: 1

   * - element
     - worst current
     - size
     - share of the LEF limit
   * - bar beside a tap, TopMetal1
     - 62.5 mA (a south tap, its edge feeding the rail)
     - 18 um
     - 23%
   * - inner bar at a notch, TopMetal1
     - 62.5 mA
     - 9 um
     - 46%
   * - column, TopMetal1
     - 2.7 mA (a column fed from one end)
     - 4 um
     - 5%
   * - underpass, Metal5
     - 2.7 mA
     - 10 um
     - 14%
   * - TopVia1 at the column end of an underpass
     - 2.7 mA
     - about 25 cuts (16 needed)
     - 44%
   * - TopVia2 on a tap (chip side)
     - 62.5 mA
     - about 180 cuts (12 needed)
     - 5%
   * - Via4 to an SRAM's Metal4 pins
     - 3.45 mA for one SRAM
     - 342 cuts needed, each Metal5 strap crosses 64 to 68 pins with
       about 20 cuts at each
     - under 15%
   * - Metal1 followpin
     - about 10 uA
     - 0.44 um
     - about 2%

The bars are set by IR drop, and the notches and underpass landings by
electromigration. A 2.2 um column would take only 8 cuts in the same landing,
0.34 mA a cut, which is past the LEF limit.
