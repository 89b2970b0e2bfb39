Nagaland-TSE interface
======================

Nagaland-TSE is the indexed trace search engine of a deep-memory protocol
analyzer. While a capture runs it summarizes each 8 MiB block of capture
memory (1,024 blocks, 8 GiB) into a 128-bit bloom bitmap, a timestamp range
and four skip pointers. A search over APB then returns the numbers of the
blocks that may hold the records it asks for, in descending block number,
on a 32-bit stream. This note gives everything that is seen at the ports and
in the registers, fully enough to build a testbench from. Internal structure is in
``plan.rst``.

``NUM_TERMS`` is the number of search terms, set in ``tse_pkg`` (10 in this
build, 6 to 10 allowed). ``TABLE_SIZE`` is ``2**NUM_TERMS``.

Ports
-----

Every port but the APB group and ``presetn`` belongs to ``clk_core``. Inputs
are sampled and outputs change on the rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     - -
     - core clock, 133.33 MHz (7.5 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - -
     - APB clock, 50 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``rec_tvalid``
     - in
     - 1
     - clk_core
     - record descriptor valid (AXI4-Stream, no TREADY)
   * - ``rec_tdata``
     - in
     - 128
     - clk_core
     - record descriptor
   * - ``bc_valid``
     - in
     - 1
     - clk_core
     - block close
   * - ``bc_block``
     - in
     - 10
     - clk_core
     - number of the block being closed
   * - ``cap_in``
     - in
     - 288
     - clk_core
     - capture write bus from the trigger block
   * - ``cap_out``
     - out
     - 288
     - clk_core
     - capture write bus to the memory controller
   * - ``cand_valid``
     - out
     - 1
     - clk_core
     - candidate stream valid
   * - ``cand_data``
     - out
     - 32
     - clk_core
     - candidate word
   * - ``cand_ready``
     - in
     - 1
     - clk_core
     - candidate stream ready
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB3 PSEL, PENABLE, PWRITE
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - APB3 PADDR (byte address, bits 1:0 ignored)
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - APB3 PWDATA
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - APB3 PRDATA
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - APB3 PREADY
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - APB3 PSLVERR
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - -
     - scan shift enable, test mode (both 0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - -
     - scan chains; ``scan_out`` is low in the RTL and stitched in the layout

Record descriptor
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - address
   * - 79:64
     - transaction ID
   * - 87:80
     - opcode
   * - 89:88
     - link (one of four captured links)
   * - 95:90
     - reserved, ignored
   * - 127:96
     - timestamp (unsigned)

Hash
----

The same function hashes records and search terms. Each of the three fields
is hashed twice, giving six bit positions in a 128-bit bitmap.

* ``fold7(x)`` for a 64-bit ``x`` is the XOR of ``x[6:0]``, ``x[13:7]``, and
  so on up to ``x[62:56]``, and of ``{6'b0, x[63]}``.
* ``rotl(x, r)`` rotates a 64-bit value left by ``r`` bits.
* A field value is zero-extended to 64 bits (``v``). Its position ``k``
  (``k`` = 0, 1) is ``fold7(rotl(v, R)) ^ S`` with the constants below.

.. list-table::
   :header-rows: 1

   * - field
     - R (k = 0)
     - S (k = 0)
     - R (k = 1)
     - S (k = 1)
   * - address
     - 0
     - 0x00
     - 29
     - 0x5A
   * - transaction ID
     - 5
     - 0x21
     - 38
     - 0x6C
   * - opcode
     - 11
     - 0x47
     - 50
     - 0x13

A record's bitmap sets all six positions. A term's mask sets the two positions
of each field that its field enables select, and is zero with no field
enabled.

Capture
-------

Records and block closes arrive on ``clk_core`` while ``rst_core_n`` is high.
A record may come in every cycle. Each record belongs to the block that the
next close names, and a record presented in the same cycle as ``bc_valid``
belongs to the block being closed. Records before the first close after reset
belong to that first block. A core reset also drops the records of the block
being built. The close passes through the hasher's pipeline beside the
records, so no record moves to the wrong block.

A block's summary holds:

* its bitmap, the OR of its records' bitmaps;
* ``ts_min`` and ``ts_max``, the least and greatest timestamp of its records,
  or ``0xFFFF_FFFF`` and ``0`` for a block with no records;
* one skip pointer for each link (below).

Block ``n`` is stored in slice ``n mod 4`` at local index ``n >> 2``.
Superblock ``k = n >> 4`` holds blocks ``16k`` to ``16k+15``, and its entry is
at least the OR of the bitmaps of its blocks that the index holds.

The index
~~~~~~~~~

The index holds the blocks closed since the last core reset or restart, up
to the last 1,024. ``NEWEST`` is the last block closed and ``OLDEST`` the
first one still held. The valid blocks run from ``OLDEST`` upwards to
``NEWEST``, modulo 1,024. Blocks above ``NEWEST`` that are valid form the
older pass, and valid blocks at or below ``NEWEST`` the newer pass. The
capture has wrapped when ``OLDEST > NEWEST``.

* The first close after a reset or restart may name any block, which becomes
  both ``OLDEST`` and ``NEWEST``.
* Each later close must name ``NEWEST + 1`` modulo 1,024. Once 1,024 blocks
  are held, ``OLDEST`` moves up with ``NEWEST`` and stays
  ``NEWEST + 1`` modulo 1,024.
* A close of any other number sets the sticky ``SEQ_ERR`` status bit and
  restarts the index at that block, which is then the only one held.
  ``SEQ_ERR`` is set in the same cycle as the restart takes effect, when the
  block's summary is committed. If an overflow drops the restarting close
  before that, ``SEQ_ERR`` is set with ``OVERFLOW`` and the emptied index.
* Summaries are written in the order of their closes, one at a time. Up to two
  closed blocks, the one being written included, may wait for their
  summaries, and each takes 8 cycles. A close that finds two waiting is
  dropped: it sets the sticky ``OVERFLOW`` bit and empties the index, which
  restarts at the next close. A dropped close sets ``OVERFLOW`` alone,
  whatever its number. ``SEQ_ERR`` comes with it only from a restarting
  close that was still waiting (above). Closes 8 or more cycles apart never
  overflow.
* A core reset empties the index and clears both sticky bits. The SRAMs are
  not cleared, and the blocks that they still hold are never searched.

Skip pointers and chains
~~~~~~~~~~~~~~~~~~~~~~~~

For each slice ``s`` and link ``l`` the engine keeps the current chain head:
the local index of the newest held block of that slice with a record on
link ``l``, and a valid bit. When block ``n`` of slice ``s`` closes:

#. If ``n`` is 0, or the close restarts the index, all 16 current heads are
   made invalid first.
#. For each link ``l`` present in the block, ``ptr[l]`` is the current head of
   ``(s, l)`` if that is valid, and otherwise the block's own local index. For
   each other link, ``ptr[l]`` is the block's own local index.
#. The heads of the links present become the block's local index, valid, once
   the slice has written the summary.
#. When block 1023 closes, the 16 current heads (after step 3) are copied to
   the latched heads, which serve searches of the older pass.

A pointer that is not below the local index of its own block ends the chain.

Search
------

A search has ``NUM_TERMS`` terms and a truth table. Term ``t`` hits a block
when

* the block's bitmap has every bit of the term's mask, and
* ``ts_min <= ts_max``, ``ts_min <= WIN_HI`` and ``ts_max >= WIN_LO``
  (unsigned), so an empty block never hits.

The hits form a vector ``h`` (bit ``t`` for term ``t``). The block is a
candidate when entry ``h`` of the truth table is 1.

The search covers the blocks of ``[BLK_LO, BLK_HI]`` that the index holds when
the search starts. Without a link, every such block is tested. With a link
``L`` named, only blocks on the chains of link ``L`` are tested:

* If the range holds older-pass blocks, each slice follows its chain from the
  latched head of ``(s, L)`` and leaves it before any block at or below
  ``NEWEST``. If the range also holds newer-pass blocks, it then follows the
  chain from the current head of ``(s, L)``.
* Otherwise each slice follows its chain from the current head.
* The heads are taken when the search starts in the core, so a block that
  closes between a status read and START is handled like a close during the
  search.

A close whose ``bc_valid`` is sampled at least 22 ``clk_core`` cycles before
the edge that takes the synchronized START is in the search. A later one is
handled like a close during the search.

Candidates leave in descending block number, each block at most once. The
search ends with one end beat.

Blocks that close while a search runs (a close during the search) may be seen
as they were before the close or after it, for each block independently.
Without a link the candidates are those of one of these two views of every
such block. With a link, a block that closes during the search can also
change the chain below it. A block's summary is never seen half written.

Candidate stream
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - candidate beat
     - end beat
   * - 9:0
     - block number
     - 0
   * - 19:10
     - hit vector ``h`` (bits above ``NUM_TERMS`` are 0)
     - 0
   * - 29:20
     - 0
     - 0
   * - 30
     - 0
     - 1 when the search was aborted
   * - 31
     - 0
     - 1

A beat is taken in a cycle where ``cand_valid`` and ``cand_ready`` are both
high. ``cand_valid`` never falls, and ``cand_data`` never changes, before the
beat is taken. There is at most one beat a cycle. ``cand_valid`` is low while
the core is in reset.

The time of a search is given as ``RESULT.CYCLES``. A search that tests every
block of ``[0, 1023]``, with ``cand_ready`` high and at most four candidates in
each superblock, has ``CYCLES`` of at most 532, or 534 with closes during the
search. The slices read each superblock's 16 blocks in 8 cycles, and the
stream carries one beat a cycle and takes one more cycle for each superblock.
A superblock with ``c`` candidates therefore costs 8 cycles, or ``c + 1``
where that is more. Each slice holds only about 11 results ahead of the
merger, so a cluster of candidates is not absorbed. For any placement of the
candidates, ``CYCLES`` is at most 544 + the sum of
``max(0, c - 7)`` over the 64 superblocks (1,120 when every block is a
candidate). A cluster read last ends latest (256 candidates in blocks 0 to
255 take 673 cycles, in blocks 768 to 1023 648). With a link named and every
block of the range on the link's chains, the slices read the same blocks in
the same order, so the same bounds hold. A search in which level 1 prunes
every superblock of the range ends within 100 cycles, since level 1 reads one
superblock a cycle and no slice reads a block.

Capture bus
-----------

``cap_out`` in cycle ``t + 2`` equals ``cap_in`` in cycle ``t``. The two
pipeline stages are not reset and keep running during a core reset, so the
capture path never stops.

Registers
---------

Registers are 32 bits wide on ``pclk``. Addresses not listed read as 0 and
ignore writes, without an error. Writes to ``ID``, ``PARAM``, ``STATUS``,
``CAPTURE`` and ``RESULT`` are ignored without an error. Fields not listed
read as 0. Reset values apply after ``presetn``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5453_4501
     - identification
   * - 0x004
     - ``PARAM``
     - RO
     - ``NUM_TERMS``
     - [4:0] ``NUM_TERMS``
   * - 0x008
     - ``CMD``
     - WO
     - -
     - [0] ``LOAD``, [1] ``START``; reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - see below
     - [0] ``CORE_RESET``, [1] ``LOADING``, [2] ``LOADED``, [3] ``BUSY``,
       [4] ``LOCKED``, [5] ``CORE_IDLE``
   * - 0x010
     - ``CAPTURE``
     - RO
     - 0
     - [9:0] ``NEWEST``, [25:16] ``OLDEST``, [26] ``VALID``, [27]
       ``WRAPPED``, [28] ``SEQ_ERR``, [29] ``OVERFLOW``
   * - 0x014
     - ``RANGE``
     - RW
     - 0
     - [9:0] ``BLK_LO``, [25:16] ``BLK_HI``
   * - 0x018
     - ``LINK``
     - RW
     - 0
     - [1:0] ``LINK``, [4] ``LINK_EN``
   * - 0x01C
     - ``RESULT``
     - RO
     - 0
     - [10:0] ``CANDIDATES``, [31:16] ``CYCLES`` (release 1.1; reads 0 in
       release 1.0)
   * - 0x100 + 0x20 t
     - ``TERM_ADDR_LO``
     - RW
     - 0
     - address bits 31:0 of term ``t``
   * - 0x104 + 0x20 t
     - ``TERM_ADDR_HI``
     - RW
     - 0
     - address bits 63:32
   * - 0x108 + 0x20 t
     - ``TERM_ID_OP``
     - RW
     - 0
     - [15:0] transaction ID, [23:16] opcode
   * - 0x10C + 0x20 t
     - ``TERM_FIELDS``
     - RW
     - 0
     - [0] address, [1] transaction ID, [2] opcode enabled
   * - 0x110 + 0x20 t
     - ``TERM_WIN_LO``
     - RW
     - 0
     - window start
   * - 0x114 + 0x20 t
     - ``TERM_WIN_HI``
     - RW
     - 0xFFFF_FFFF
     - window end
   * - 0x400 + 4 w
     - ``TABLE``
     - RW
     - 0
     - truth table entries ``32w`` to ``32w+31``, bit ``i`` for entry
       ``32w+i``

Term registers exist for ``t < NUM_TERMS`` and table words for
``w < TABLE_SIZE / 32``. Together they are the search configuration.

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``CORE_RESET``
     - the core is in reset, as seen through a synchronizer; 1 at reset
   * - ``LOADING``
     - a LOAD was accepted and the core has not yet reported it loaded
   * - ``LOADED``
     - the core holds the configuration of the last LOAD; cleared by an
       accepted configuration write and by either reset
   * - ``BUSY``
     - a START was accepted and the search has not yet ended
   * - ``LOCKED``
     - configuration writes are refused: set by an accepted LOAD, cleared when
       the first search started after it ends, and by either reset
   * - ``CORE_IDLE``
     - the core is out of reset, holds no search or LOAD in progress, and has
       had its last end beat taken, as seen through a synchronizer

``LOADING`` and ``LOADED`` change on the fourth ``pclk`` rising edge after
the ``clk_core`` edge of the core's load report, and ``BUSY``, ``LOCKED``
and ``RESULT`` on the fourth after the edge that takes the end beat, or the
fifth if the synchronizer resolves late.

``CAPTURE`` is a copy of the core's index status taken through a handshake,
so it is consistent but lags the core. With ``pclk`` at 50 MHz, ``CAPTURE``
shows a close within 500 ns of the cycle of its ``bc_valid``. From the
first copy after either reset, every value read is a state that the index
passed through, in order, and a core reset never leaves a mix of two states.
After ``presetn`` alone, ``CAPTURE`` reads 0 until the first copy arrives,
within about 500 ns of the release. ``VALID`` is 0 while the index is
empty, and ``NEWEST`` and ``OLDEST`` have no meaning while ``VALID`` is 0.
``WRAPPED`` is ``VALID and OLDEST > NEWEST``.

Search result
~~~~~~~~~~~~~

``RESULT`` is present from release 1.1. It describes the last search whose
end was reported to pclk, and changes on the same ``pclk`` edge on which
``BUSY`` clears for that search.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``CANDIDATES``
     - candidate beats taken in the search, the end beat not counted (0 to
       1,024)
   * - ``CYCLES``
     - ``clk_core`` rising edges from the edge that takes the synchronized
       START to the edge that takes the end beat, both counted, saturating
       at 65,535

The edge that takes the synchronized START is the fourth ``clk_core`` rising
edge after the ``pclk`` rising edge that samples the setup phase of the
accepted START write (three synchronizer stages and an edge detect), or the
fifth if the synchronizer resolves late. A search
whose stream is held back by ``cand_ready`` can run past 65,535 cycles, and
``CYCLES`` then reads 65,535.

The core keeps its copy of the word from the end beat until the next START
is taken, and no reset clears that copy.

.. list-table::
   :header-rows: 1

   * - event
     - effect on ``RESULT``
   * - ``presetn``
     - returns to 0; a search aborted by it reports no end, so ``RESULT``
       stays 0 until a later search ends
   * - ``rst_core_n`` during a search
     - unchanged; the search stops without an end beat and reports no end
   * - ``rst_core_n`` after the end beat, before ``BUSY`` clears
     - takes the search's word if ``rst_core_n`` falls on or after the
       second ``pclk`` rising edge that follows the ``clk_core`` edge that
       took the end beat; falling earlier, it cancels the report, ``BUSY``
       is cleared by the reset and ``RESULT`` is unchanged. A synchronizer
       that resolves late moves that edge to the first or the third.
   * - both resets
     - returns to 0

``RESULT`` never holds a mix of two searches, and it reads normally as soon
as the APB port takes transfers again after either reset (Resets).

Commands and refusals
~~~~~~~~~~~~~~~~~~~~~

APB transfers take no wait states: ``apb_ready`` is high in the access phase
of every transfer and low otherwise. A refused write sets ``apb_slverr`` in its
access phase and changes nothing. Reads are never refused. A read returns the
register as it stood before the ``pclk`` rising edge that samples its setup
phase.

.. list-table::
   :header-rows: 1

   * - write
     - refused when
     - effect when accepted
   * - search configuration
     - ``LOCKED``
     - register written; ``LOADED`` cleared
   * - ``RANGE``, ``LINK``
     - ``BUSY``
     - register written
   * - ``CMD`` with ``LOAD`` and ``START`` both set
     - always
     - -
   * - ``CMD.LOAD``
     - ``CORE_RESET``, ``LOADING``, ``BUSY`` or not ``CORE_IDLE``
     - ``LOADING`` and ``LOCKED`` set; the core copies, hashes and distributes
       the configuration, then ``LOADED`` is set and ``LOADING`` cleared
   * - ``CMD.START``
     - ``CORE_RESET``, ``LOADING``, not ``LOADED``, ``BUSY``, not
       ``CORE_IDLE``, or ``BLK_HI < BLK_LO``
     - ``BUSY`` set; the search runs with the loaded configuration and the
       ``RANGE`` and ``LINK`` values; ``BUSY`` is cleared once its end beat
       has been taken
   * - ``CMD`` with neither bit set
     - never
     - nothing

A LOAD takes 2 + 6 x ``NUM_TERMS`` + ``TABLE_SIZE`` / 32 ``clk_core`` cycles
(94 at ten terms) from the edge that takes the synchronized LOAD to its load
report. START after a search needs no new LOAD, because each search uses the
configuration of the last LOAD.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. Each is also taken through a synchronizer into the other
domain, where it acts only as a synchronous clear. Each reset must be held low
for at least 8 cycles of ``pclk`` (160 ns), which covers both synchronizers
and every handshake between the clocks. The two may be asserted in any order
and overlap in any way.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - The index is emptied and the sticky bits are cleared. A running search
       stops at once without an end beat, and ``cand_valid`` is low. Records
       and closes are ignored until the reset has been released. On the APB
       side ``CORE_RESET`` reads 1 and ``LOADING``, ``LOADED``, ``BUSY`` and
       ``LOCKED`` are cleared, so a LOAD is needed before the next START. The
       writable APB registers keep their values. ``CAPTURE`` reads 0 from the
       ``pclk`` cycle after ``CORE_RESET`` reads 1.
   * - ``presetn`` alone
     - All registers return to their reset values and no APB transfer is
       accepted. The core cancels a LOAD in progress and aborts a running
       search, which ends with an end beat that has bit 30 set once its
       candidate in hand has been taken. The index and capture go on. LOAD
       and START are refused until ``CORE_IDLE`` is 1 again.
   * - both
     - Both sides return to reset.

No phantom command, load report or search end appears after either reset,
whatever the number of earlier commands and wherever a crossing was when the
reset came. Ports accept nothing while the logic behind them is in reset.
After a reset pin rises, the ports of its domain take input from the third
rising edge of their clock, or the fourth if the synchronizer resolves late.
Records and closes before then are ignored. The APB master must not begin a
transfer before then, because such a transfer is never answered.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed and clock gates
are open while ``scan_en`` is high. ``scan_en`` and ``test_mode`` are 0 in
functional use.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a summary write and a walker read of one slice SRAM
     - Reads and writes have their own alternate cycles, so neither waits. The
       four words of a block are written in one cycle, so a read sees the
       whole old summary or the whole new one.
   * - a superblock entry write and a level-1 read
     - The write goes first and the read waits one cycle.
   * - a close during a search
     - Seen old or new, as given under Search.
   * - LOAD or START against configuration writes
     - Configuration writes are refused from LOAD until the next search ends,
       and ``RANGE`` and ``LINK`` writes while ``BUSY``, so the core never
       reads a value that is changing.
   * - a record and a close in one cycle
     - The record belongs to the closing block.
   * - each reset alone
     - As given under Resets.
