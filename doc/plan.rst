Nagaland-TSE implementation plan
================================

Nagaland-TSE is built in IHP SG13G2 as one top level, ``tse_top``, holding
four copies of one hardened partition, ``tse_slice``. The top (the spine)
hashes records, builds block summaries, runs the APB registers, the level-1
scan and the merger, and carries the 288-bit capture bus. Each slice stores
the summaries of every fourth block in four single-port SRAMs and tests them
during a search. What is seen at the ports is in ``interface.rst``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``tse_rec_hasher``
     - clk_core
     - registers each descriptor, hashes it, and carries the block close
       beside the records (two stages)
   * - ``tse_hash``
     - -
     - the hash function, combinational; one copy in the record hasher and
       one in the search controller
   * - ``tse_sum_builder``
     - clk_core
     - accumulates the open block, keeps the index status, chain heads and
       superblock running OR, queues closed summaries and sends them to the
       slices and to the superblock SRAMs
   * - ``tse_apb_regs``
     - pclk
     - APB3 slave, registers, command refusals, the pclk ends of every
       handshake
   * - ``tse_search_ctrl``
     - clk_core
     - LOAD: hashes the terms, broadcasts masks, windows and table, builds
       the survive table. START: clips the range, picks chain heads, starts
       the level-1 scan
   * - ``tse_l1_scan``
     - clk_core
     - reads one superblock entry a cycle, tests the masks, looks up the
       survive table, sends survivors with per-slice masks
   * - ``tse_merger``
     - clk_core
     - merges the slices' results in descending block order, ends the search
   * - ``tse_cap_pipe``
     - clk_core
     - the capture bus's two 288-bit stages, without reset
   * - ``tse_slice``
     - clk_core
     - port registers, survivor FIFO, ``tse_walker``, four SRAMs, read
       registers, ``NUM_TERMS`` copies of ``tse_term_match``, truth table,
       result FIFO
   * - wrappers
     - -
     - ``tse_sram_256x64``, ``tse_sram_256x32``, ``tse_sram_64x64``,
       ``tse_clkgate`` (sg13g2_slgcp_1), ``tse_sync`` (a flop chain, two or three stages),
       ``tse_reset_sync``

SRAMs are the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist``,
``RM_IHPSG13_1P_256x32_c2_bm_bist`` and ``RM_IHPSG13_1P_64x64_c2_bm_bist``.
The wrappers tie the BIST inputs inactive, ``A_BM`` to all ones and
``A_DLY`` high.

Size
----

The first estimates were 15,000 cells a slice and 13,000 for the top's own
logic. The first synthesis at ten terms gave about 13,000 cells a slice and
33,000 for the top's own logic, and these are the planned sizes. The top's
own logic is larger because its registers dominate: the ten term masks, the
1,024-entry survive table and its APB copy, and the two 288-bit capture
stages are all flops (``runs/01-num-terms.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - planned cells (first synthesis, ten terms)
     - copies
   * - ``tse_slice``
     - about 13,000
     - 4
   * - ``tse_top``, own logic
     - about 33,000
     - 1

Slice interface
---------------

All slice ports are on ``clk_core`` and are registered inside the slice at its
edge, inputs on entry and outputs on exit. The one exception is ``res_ready``,
which goes straight to the output register's hold and the result FIFO's pop:
registered, it would tell the slice a cycle late that a result was taken, and
the same result would be taken twice. The merger drives it from a flop. The top drives ``sum_*``, ``cfg_*``
and ``srch_*`` of all slices from shared registers, except the per-slice
fields noted below.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - clock; synchronized core reset (asynchronous assertion)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - ``SLICE_CHAINS``
     - test
   * - ``sum_valid``
     - in
     - 1
     - summary beat for this slice (per slice)
   * - ``sum_sram``
     - in
     - 2
     - 0 bitmap low, 1 bitmap high, 2 timestamps, 3 pointers
   * - ``sum_index``
     - in
     - 8
     - local index
   * - ``sum_data``
     - in
     - 64
     - word (timestamps: ``[31:0]`` min, ``[63:32]`` max; pointers:
       ``[8l+7:8l]`` for link ``l``, upper 32 bits 0)
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 8, 32
     - configuration beat (encoding below)
   * - ``srch_start``
     - in
     - 1
     - one-cycle pulse: a search starts; the other ``srch_*`` fields are valid
   * - ``srch_abort``
     - in
     - 1
     - one-cycle pulse: drop the search, its survivors and results
   * - ``srch_link_en``, ``srch_link``
     - in
     - 1, 2
     - link search, link number
   * - ``srch_head``, ``srch_head_valid``
     - in
     - 8, 1
     - first chain (per slice)
   * - ``srch_next_head``, ``srch_next_head_valid``
     - in
     - 8, 1
     - chain taken after the first one is cut (per slice)
   * - ``srch_cut``, ``srch_cut_en``
     - in
     - 8, 1
     - the first chain ends at a pointer at or below ``srch_cut`` (per slice)
   * - ``sv_valid``, ``sv_ready``
     - in, out
     - 1
     - survivor handshake
   * - ``sv_sb``, ``sv_mask``, ``sv_last``
     - in
     - 6, 4, 1
     - superblock, the slice's blocks ``4k+j`` to test (bit ``j``, per
       slice), last survivor of the search
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - result handshake
   * - ``res_index``, ``res_hits``, ``res_done``, ``res_last``
     - out
     - 8, ``NUM_TERMS``, 1, 1
     - candidate (local index and hits) or, with ``res_done``, the done token
       of a survivor; ``res_last`` marks the done token of the last survivor

A handshake transfers in a cycle where valid and ready are both high at the
ports. The slice raises ``sv_ready`` only when it can take a survivor in that
cycle whatever it does next, since ``sv_ready`` leaves a register.

Configuration beats, ``cfg_addr``:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - data
   * - ``8t + w`` (``w`` = 0 to 3)
     - term ``t`` mask bits ``32w+31`` to ``32w``
   * - ``8t + 4``
     - term ``t`` ``WIN_LO``
   * - ``8t + 5``
     - term ``t`` ``WIN_HI``
   * - ``0x80 + w``
     - truth table word ``w``

At eight terms a LOAD sends 56 beats: 32 of mask, 16 of window and 8 of table.

Search flow
-----------

LOAD
~~~~

The LOAD toggle crosses into ``clk_core``. The search controller reads the
held APB values, which cannot change while ``LOCKED`` (a qualified crossing
whose select follows from the synchronized toggle), hashes each term into its
mask, keeps the masks for the level-1 scan, broadcasts masks, windows and
table on ``cfg_*``, and computes ``survive[p]``, the OR of ``table[e]`` over
every ``e`` whose bits are a subset of ``p``, in ``NUM_TERMS`` passes. It then
toggles the load report back to ``pclk``.

START
~~~~~

The START toggle crosses likewise. The synchronized event copies ``RANGE``
and ``LINK`` into ``clk_core`` registers, so they are qualified data. Two
cycles later, once the clipped range reads the copies, the controller takes
the chain heads and pulses ``srch_start``, and the level-1 scan starts in the
same cycle. For each
slice ``s`` and link ``L``, with ``N = NEWEST``:

* the range's older part is its held blocks above ``N``, and its newer part
  the held blocks at or below ``N``;
* with an older part: ``srch_head`` is the latched head of ``(s, L)``,
  ``srch_cut_en`` is set when ``N >= s``, with ``srch_cut = (N - s) >> 2``,
  and ``srch_head_valid`` is the latched valid bit, cleared when the head is
  at or below the cut; with a newer part too, ``srch_next_head`` and its
  valid bit are the current head of ``(s, L)``;
* with only a newer part: ``srch_head`` is the current head, with no cut and
  no next head.

Level-1 scan
~~~~~~~~~~~~

The scan reads superblock entries from ``BLK_HI >> 4`` down to
``BLK_LO >> 4``, one a cycle. For each it forms
``possible[t] = (entry & mask[t]) == mask[t]``; the superblock survives if
``survive[possible]`` is 1. Time windows are not tested here.

The superblock holding ``NEWEST`` is forced to survive when it also holds
older-pass blocks (``NEWEST & 15`` is not 15, and ``OLDEST`` lies above
``NEWEST`` within the same superblock or the index is full), because its
entry was restarted at the pass's first block in it and lacks those older
blocks. ``NEWEST`` and the entry are updated at the same clock edge, and the
scan takes the force flag in the cycle it issues the read, so the two always
match.

A surviving superblock whose 16 blocks include at least one of the clipped
range is sent to all four slices in one cycle, when all four are ready. Each
slice's ``sv_mask`` marks its blocks in the clipped range. The scan holds each
survivor until it finds the next one or finishes, so that ``sv_last`` marks a
real survivor. If nothing survives it sends one survivor with empty masks and
``sv_last``.

A superblock entry write from the summary builder takes the SRAM in its cycle,
and the scan's read waits one cycle.

Slice walk
~~~~~~~~~~

The walker issues one SRAM read every two cycles. The read address is
sampled at edge 0, read data is registered beside the SRAM pins at edge 1, and
the next address is formed from those registers and presented for edge 2.
This step (pointer select, the comparisons and the address mux) is one cycle
and must stay so. The other cycle of each pair is the write slot.

Without a link, for each survivor ``k`` in order the walker reads local
indexes ``4k+3`` down to ``4k`` whose ``sv_mask`` bit is set.

With a link the walker follows the chain from ``srch_head``, or from
``srch_next_head`` when the first is not valid. From a block at local index
``c`` with pointer ``p = ptr[L]``:

* while on the first chain, the walk leaves it at a pointer that is not below
  ``c``, or with ``srch_cut_en`` at a pointer ``p <= srch_cut``, and goes on at
  ``srch_next_head`` if that is valid;
* otherwise the walk goes on at ``p`` if ``p < c``, and the chain ends if not.

Each block read is classed against the survivors in order: a block above the
current survivor's superblock is read but not tested; a block inside it is
tested if its ``sv_mask`` bit is set; when the walk goes below the current
survivor, the walker sends its done token and moves to the next. When the
chain ends, every remaining survivor gets its done token. The walk ends with
the done token of the ``sv_last`` survivor, and reads still in flight are
dropped.

Every tested read checks all terms at once. The hit vector indexes the truth
table; a block whose entry is 1 goes into the result FIFO. The walker stalls
rather than overrun the result FIFO.

Merger
~~~~~~

For each survivor the merger takes the four slices' candidates in descending
block number ``4 * local + s``. It emits a candidate only when every slice
has a candidate or its done token at the head of its stream, and it pops the
four done tokens together. After the done tokens with ``res_last`` it sends
the end beat. An abort drops everything but the beat in hand, drains the
slices' results for 8 cycles, and sends the end beat with bit 30 set.

Cycle budget
~~~~~~~~~~~~

An unpruned search reads 256 blocks in each slice, two cycles each, so 512
cycles. The start, the level-1 scan's first survivor, the slice's port
registers and FIFO, the SRAM read, the term test, the result FIFO, the merger
and the output register add 16, so a search of ``[0, 1023]`` with no
candidate has ``CYCLES`` of 528. Up to four candidates in each superblock
fit in the walk's spare cycles and add at most 4 (interface specification,
Candidate stream).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - LOAD, START toggles
     - pclk
     - clk_core
     - three-flop synchronizer, then an edge-detect flop
   * - load report, search end, status-copy request and acknowledge toggles
     - either
     - the other
     - as above
   * - core idle level
     - clk_core
     - pclk
     - two-flop synchronizer
   * - ``rst_core_n``
     - pin
     - pclk
     - two-flop synchronizer, used as a synchronous clear
   * - ``presetn``
     - pin
     - clk_core
     - two-flop synchronizer, used as a synchronous clear
   * - term values, table, range, link
     - pclk
     - clk_core
     - qualified by the synchronized LOAD or START
   * - capture status word
     - clk_core
     - pclk
     - qualified by the status-copy handshake; the word has no reset
   * - search result (``RESULT``)
     - clk_core
     - pclk
     - qualified by the synchronized search end; the word has no reset

The toggles have one more stage than the reset synchronizers. A lone reset
clears its own end of a toggle pair at once and the other end by the
synchronous clear; with the extra stage the clear always arrives before the
false edge that the cleared end would show, and every event is also gated by
the clear.

Test
----

Full scan at both levels, one set of chains for each clock domain, no lockup
latches. The slice's chains leave on its own scan ports, which the top takes
straight to its own. Chain counts are in ``tse_pkg`` and are set so that the
chains of each level stay within 10% of each other. Clock gates are
``sg13g2_slgcp_1`` behind ``tse_clkgate``, with ``scan_en`` on the test
enable. In test mode the reset synchronizers pass the reset pin through.
