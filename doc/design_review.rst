Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it step by step and kept only the faults
they could show. The tables keep each failing case, its fix and the bench run
or flow check that covers it. Bench runs are runs of ``tse_top_tb`` with the
``+test`` argument given.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Configuration broadcast inside the search time. An unpruned eight-term
       search first sends 56 configuration beats (32 mask, 16 window, 8
       table), then walks for 512 cycles with about 20 of fill, about 590
       cycles against 530. At ten terms it sends 92 beats, so the search time
       would depend on ``NUM_TERMS``.
     - high
     - LOAD copies, hashes and broadcasts the configuration and builds the
       survive table outside the search. START only launches the level-1
       scan. Configuration writes are refused from LOAD until the next search
       ends.
     - ``test=workload``, whose ``search_cycles`` figure is held to 530 with
       LOAD outside the count
   * - 2
     - Level-1 pruning is unsafe in the superblock being rewritten after a
       wrap. The newest block is 40 and the running OR restarted at block 32,
       so the entry of superblock 2 lacks old block 44. A term present only
       in block 44 prunes superblock 2 and its candidate is lost.
     - high
     - The superblock holding ``NEWEST`` is forced to survive level 1 while
       it also holds older-pass blocks (implementation plan, Level-1 scan).
       This replaces a seed read of the stored entry, costs no SRAM read and
       gives up pruning in one superblock only.
     - ``test=wrap``
   * - 3
     - A linked search cannot reach the older pass after a wrap. After one
       and a half passes every head points into the newer pass, whose chains
       end at local index 0 (a pointer of 255 is not below it), so blocks 512
       to 1023 on link 0 are never tested.
     - high
     - A second set of heads, latched when block 1023 closes, serves the
       older pass.
     - ``test=wrap``
   * - 4
     - No encoding for a slice with no block on the named link. Link 2 is
       only in blocks 5 and 21, both in slice 1. Slices 0, 2 and 3 get a head
       equal to its reset value and test block 0 or an unwritten entry.
     - high
     - Each (slice, link) head has a valid bit, passed as
       ``srch_head_valid``. A block with no earlier block of its link stores
       its own local index, which ends the chain.
     - ``test=links``
   * - 5
     - A close during a search gives a torn summary. The four beats land at
       cycles c, c+2, c+4 and c+6. A read at c+3 sees the new low bitmap with
       the old high half and old timestamps, so a table such as t0 AND NOT t1
       returns a result that belongs to neither block.
     - medium
     - The slice stages the four beats and writes all four SRAMs in one write
       slot. The chain head moves only after that slot.
     - ``test=closes``
   * - 6
     - A lone reset leaves one end of a toggle pair set. After an odd number
       of searches both START toggles read 1. ``rst_core_n`` alone clears the
       core's copy, and on release the core sees an edge and reruns the
       search. ``presetn`` alone does the same the other way, and a phantom
       search end appears.
     - high
     - Both ends of each toggle pair, and the APB side's busy and loaded
       flags, are cleared by both resets, each reset being synchronized into
       the other domain. LOAD and START are refused while the core is in
       reset. A lone APB reset aborts a running search with its end beat.
     - ``test=core_reset``, ``test=apb_reset``, ``test=both_resets``
   * - 7
     - The slice pin gap was misstated. 1,700 - 1,201.12 = 498.9 um lies
       beside row B, not the 440 um first given.
     - low
     - The gap is 499 um, about 480 um after the 20 um halo.
     - the floorplan check (``scripts/check_floorplan.py``) on the placed
       slice

Second round
------------

The plan as fixed above was reviewed again in the same way. Each case below
was worked through the design, and the outcome is what the design now does.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - failing case
     - severity
     - outcome in the design
     - covered by
   * - 8
     - A record in the same cycle as a close has no defined block. Record R
       arrives in cycle T while ``bc_valid`` closes block 7. If the analyzer
       stores R as the last record of block 7 but the builder counts it in
       block 8, block 7's bitmap, time range and link presence lack R.
     - high
     - The record belongs to the closing block. The close travels with the
       records through the hasher's two stages.
     - ``test=closes``
   * - 9
     - Chain heads are wrong after a wrap, whether kept or cleared at block
       1023. Kept, a link 2 search of [0, 40] walks from block 40 to block
       20, which the second pass rewrote with link 0 only. Cleared, a capture
       that stops after exactly 1,024 blocks has no valid head and every
       linked match is lost.
     - high
     - The current heads are kept when block 1023 closes and made invalid
       when block 0 closes, before its pointers are formed.
     - ``test=wrap``
   * - 10
     - A wrap between the host's status read and START misses blocks. The
       host reads ``NEWEST`` = 1023 and asks for [0, 1023] on link 2. Block
       0 closes with link 2 before START, slice 0's current head becomes
       local 0, and link 2 matches in blocks 4 to 1020 of slice 0 are
       missed.
     - high
     - The heads are picked in the core at START from the range against
       ``NEWEST``, and the host's pass setting is removed. A range over both
       passes walks the latched chain, is cut at ``NEWEST``, then follows the
       current chain.
     - ``test=wrap``
   * - 11
     - A lone APB reset clears busy while the core still holds a candidate
       (``cand_ready`` low) or runs a LOAD. The host's next LOAD and START
       meet a merger that still holds the old search, and a LOAD in progress
       can report LOADED for terms copied while the registers were being
       cleared.
     - high
     - A lone APB reset cancels a LOAD as well as aborting a search. LOAD and
       START are refused until the synchronized ``CORE_IDLE`` level shows
       that the old end beat has been taken.
     - ``test=apb_reset``
   * - 12
     - Each reset cleared flops in the other, running domain asynchronously.
       ``rst_core_n`` falling just before a ``pclk`` edge during a refused
       configuration write changes the write enable and ``apb_slverr``
       inside the setup window. ``presetn`` clearing ``clk_core`` flops
       between edges lets the scan, merger and slices see the abort in
       different cycles.
     - high
     - Each reset reaches the other domain only through a synchronizer, as a
       synchronous clear. The toggles have one more stage than the reset
       synchronizers, and each event is gated by the clear.
     - ``test=both_resets``, and the crossings check at sign-off
   * - 13
     - After a core reset in mid-capture old blocks are searched as valid.
       Block 499 has closed when ``rst_core_n`` is asserted alone, then
       blocks 500 and 501 close. The host searches [0, 501], and the SRAMs,
       which are not cleared, return the old summaries of blocks 0 to 499.
     - high
     - ``OLDEST`` is tracked, each search is clipped in the core to the
       blocks held, and ``OLDEST`` is reported in ``CAPTURE``.
     - ``test=core_reset``

Later findings
--------------

Found while the floorplan and clocking notes were derived.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - The search-time limit ignores the candidate stream. The interface
       specification (Candidate stream) bounds a search that tests every
       block of [0, 1023] at 530 cycles, whatever its number of candidates.
       With a truth table of all ones every block is a candidate, and at one
       beat a cycle the 1,024 candidates and the end beat take at least
       1,025 cycles. As the merger is planned, each survivor also costs one
       cycle to pop its done tokens, so the stream keeps up with the walk
       (8 cycles a superblock) only up to 7 candidates a superblock.
     - medium
     - The limit is stated as ``RESULT.CYCLES`` for searches with at most
       four candidates in each superblock (532, or 534 with closes during
       the search), with a bound of 544 + the sum of ``max(0, c - 7)`` over
       the superblocks for any placement (interface specification,
       Candidate stream).
     - ``test=workload`` (about one block in four a candidate) and the
       measurement bench of runs/18, whose placements reach every block a
       candidate.
   * - 15
     - Slice results cannot move at one a cycle if ``res_ready`` is
       registered on entry like the other slice inputs. In cycle t the slice
       shows result X with ``res_ready`` high, so X is taken. The slice
       learns this only after edge t+1, so its output register can change
       first at edge t+2 and still shows X in cycle t+1. With ``res_ready``
       still high, X is taken twice and its block leaves twice. A bubble
       after every result avoids this but halves the slice's result rate.
     - medium
     - ``res_ready`` is the one slice input taken from its pin without a
       register. It enables the slice's output register and pops its result
       FIFO inside the slice's share of the cycle. The merger keeps two
       entries for each slice, so ``res_ready`` still leaves a flop in the
       top. The implementation plan (Slice interface) notes the
       exception.
     - the bench's check that no block leaves twice, in every run, and the
       slice's port budget in the timing check
   * - 16
     - RANGE and LINK cross from ``pclk`` into ``clk_core`` without a
       qualifier. The core clipped the range against the index in every
       cycle, straight from the APB registers, so the only safeguard was
       that the host writes RANGE before START. A RANGE write that lands
       while the START toggle is still in its synchronizer would be clipped
       half old and half new in the cycle that launches the scan. Sign-off
       could only take the crossing as unverified (scheme ``other``).
     - medium
     - The synchronized START event copies RANGE and LINK into ``clk_core``
       registers, and the level-1 scan is launched two cycles later, once
       the clipped range reads the copies. APB already refuses RANGE and
       LINK writes from START until the search ends, so the copies are
       taken from held values and the crossing is qualified by the START
       synchronizer. A search takes two cycles more (``search_cycles``
       526).
     - ``test=workload``, ``test=links`` and ``test=wrap`` (ranges and links
       changed between searches), and the ``crossings`` check with the
       crossing listed as ``qualified``

Release 1.1 ECO (RESULT register)
---------------------------------

The plan's section for the RESULT register, made as an ECO on the released
top, was reviewed in the same way before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Adding 0x01C changes the 27 ``apb_rdata`` registers, whose fan-in
       after synthesis is the whole read multiplexer over about 2,200
       register bits. Gate names differ between two syntheses, so copying
       those cones would swap about 1,100 gates and strip the wires of every
       register output along the spine.
     - high
     - Only the new registers' own cones are copied (``eco/cone.py``). Since
       0x01C reads 0 in release 1.0, the read path is one AND-OR gate ahead
       of each of the 27 ``apb_rdata`` registers, which ORs in ``RESULT`` on
       a read of 0x01C. The router moved 225 released wires to reach new
       pins under them, so new cells now move to places where their access
       points are free, and the router works with every released wire FIXED
       but those over pins left blocked (``eco/top/access.tcl``,
       ``eco/top/route.tcl``; runs/15, Nets rerouted).
     - the equivalence check of ``signoff/tse_top_eco1.toml`` against the
       patched netlist, and its targets on cells added and nets rerouted
   * - E2
     - The new registers do not fit on the released clock leaves, which are
       built to the kit's fanout of 8, and one clock gate for the 27 pclk
       registers would drive 27 sinks. Added leaf buffers then break the
       frozen clock tree.
     - high
     - Each group of up to 8 new registers gets a leaf buffer of its own,
       driven from the net above the nearest ungated leaf with room. The
       core counters sit on the ungated ``clk_core`` tree and no register
       takes a port as its clock. The leaves are listed under the frozen
       table's exceptions.
     - the electrical, clocks and frozen checks of the ECO's sign-off, and
       ``make clock-tree`` on both databases (``make eco1-own``,
       ``make eco1-compare``)
   * - E3
     - A core reset just after the end beat zeroes ``RESULT``. The end beat
       is taken and the toggle flips, ``rst_core_n`` falls two pclk edges
       later and clears the held word before pclk takes it, so ``BUSY``
       clears with ``RESULT`` 0 or a mix of two searches.
     - high
     - The held word has no reset and is cleared only when the next START
       is taken. The interface specification (Search result) states when a
       core reset cancels the report.
     - ``test=core_reset`` (a core reset at every pclk edge offset from the
       end beat to ``BUSY`` clearing), ``test=apb_reset`` and
       ``test=both_resets``, each with a ``RESULT`` read in the first
       transfer after every reset
   * - E4
     - ``make signoff`` never builds or signs off release 1.1, so a clean
       checkout runs the 1.0 steps only.
     - high
     - ``make signoff`` keeps the 1.0 steps, then builds the ECO database,
       runs ``signoff/tse_top_eco1.toml`` and the project's own checks on
       the ECO database.
     - one ``make signoff`` from a clean checkout with SIGNOFF PASS at
       ``tse_slice``, ``tse_top`` and ``tse_top_eco1``
   * - E5
     - ``CYCLES`` cannot equal the bench's ``search_cycles``, which counts
       from the end of the START access phase. A pclk period holds two or
       three core edges, so one search prints N or N+1.
     - low
     - ``CYCLES`` is defined in core edges, from the edge that takes the
       synchronized START to the edge that takes the end beat. The bench
       predicts it from the core edges that it counts.
     - every bench run that reads ``RESULT`` after a search, and
       ``test=backpressure``, whose held-back stream saturates ``CYCLES``
