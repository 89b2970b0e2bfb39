import copy
from dataclasses import dataclass, field

# SIZES

BLOCKS = 1024
SLICES = 4
LINKS = 4
EMPTY_TS_MIN = 0xFFFF_FFFF
EMPTY_TS_MAX = 0
SUMMARY_CYCLES = 8                                  # summary write time per closed block
MAX_WAITING = 2

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# HASH

HASH_CONSTANTS = {
    "address": ((0, 0x00), (29, 0x5A)),
    "id": ((5, 0x21), (38, 0x6C)),
    "opcode": ((11, 0x47), (50, 0x13)),
}


def fold7(x):
    result = 0
    for chunk in range(9):
        result ^= (x >> (7 * chunk)) & 0x7F
    return result ^ ((x >> 63) & 1)


def rotl(x, r):
    r %= 64
    return ((x << r) | (x >> (64 - r))) & MASK64 if r else x & MASK64


def positions(field_name, value):
    return [fold7(rotl(value & MASK64, r)) ^ s for r, s in HASH_CONSTANTS[field_name]]


def field_bits(field_name, value):
    bits = 0
    for position in positions(field_name, value):
        bits |= 1 << position
    return bits


def record_bitmap(address, tid, opcode):
    return field_bits("address", address) | field_bits("id", tid) | field_bits("opcode", opcode)


def term_mask(address, tid, opcode, fields):
    mask = 0
    if fields & 1:
        mask |= field_bits("address", address)
    if fields & 2:
        mask |= field_bits("id", tid)
    if fields & 4:
        mask |= field_bits("opcode", opcode)
    return mask


# RECORD DESCRIPTOR

@dataclass
class Record:
    address: int = 0
    tid: int = 0
    opcode: int = 0
    link: int = 0
    timestamp: int = 0
    reserved: int = 0

    def pack(self):
        return ((self.address & MASK64)
                | (self.tid & 0xFFFF) << 64
                | (self.opcode & 0xFF) << 80
                | (self.link & 3) << 88
                | (self.reserved & 0x3F) << 90
                | (self.timestamp & MASK32) << 96)

    @classmethod
    def unpack(cls, word):
        return cls(word & MASK64, (word >> 64) & 0xFFFF, (word >> 80) & 0xFF,
                   (word >> 88) & 3, (word >> 96) & MASK32, (word >> 90) & 0x3F)

    def bitmap(self):
        return record_bitmap(self.address, self.tid, self.opcode)


# BLOCK SUMMARY

@dataclass
class Summary:
    bitmap: int = 0
    ts_min: int = EMPTY_TS_MIN
    ts_max: int = EMPTY_TS_MAX
    links: int = 0                                  # links present, one bit each
    pointers: list = field(default_factory=lambda: [0] * LINKS)

    def add(self, record):
        self.bitmap |= record.bitmap()
        self.ts_min = min(self.ts_min, record.timestamp)
        self.ts_max = max(self.ts_max, record.timestamp)
        self.links |= 1 << record.link


def slice_of(block):
    return block & 3


def local_of(block):
    return block >> 2


def block_of(slice_number, local):
    return 4 * local + slice_number


# SEARCH CONFIGURATION AS LOADED

@dataclass
class Term:
    address: int = 0
    tid: int = 0
    opcode: int = 0
    fields: int = 0
    win_lo: int = 0
    win_hi: int = MASK32

    def mask(self):
        return term_mask(self.address, self.tid, self.opcode, self.fields)


class LoadedConfig:
    def __init__(self, terms, table):
        self.terms = [copy.copy(t) for t in terms]
        self.masks = [t.mask() for t in self.terms]
        self.table = list(table)                    # one bit per entry
        self.survive = survive_table(self.table, len(self.terms))

    def hits(self, summary):
        h = 0
        if summary.ts_min > summary.ts_max:
            return 0
        for t, term in enumerate(self.terms):
            mask = self.masks[t]
            if (summary.bitmap & mask) != mask:
                continue
            if summary.ts_min <= term.win_hi and summary.ts_max >= term.win_lo:
                h |= 1 << t
        return h

    def possible(self, entry):
        p = 0
        for t, mask in enumerate(self.masks):
            if (entry & mask) == mask:
                p |= 1 << t
        return p


def survive_table(table, num_terms):
    survive = list(table)
    for t in range(num_terms):
        bit = 1 << t
        for p in range(len(survive)):
            if p & bit:
                survive[p] |= survive[p ^ bit]
    return survive


# INDEX, CHAINS AND SUPERBLOCKS

CAPTURE_VALID = 1 << 26


def capture_mask_of(word):
    """Bits of a CAPTURE word that are defined; NEWEST and OLDEST mean nothing while empty."""
    return 0x3FFF_03FF if word & CAPTURE_VALID else 0x3C00_0000


class Index:
    def __init__(self):
        self.sram = {}                              # block -> Summary, kept across resets
        self.entries = [0] * (BLOCKS // 16)
        self.history = []                           # CAPTURE words in the order the index takes them
        self.core_reset()

    def core_reset(self):
        self.count = 0
        self.newest = 0
        self.oldest = 0
        self.seq_err = False
        self.overflow = False
        self.heads = [[None] * LINKS for _ in range(SLICES)]
        self.latched = [[None] * LINKS for _ in range(SLICES)]
        self.open = Summary()
        self.done_times = []
        self.pending = []                           # commit cycle and word of each waiting close
        self.history.append(self.capture_word())

    def snapshot(self):
        return copy.deepcopy(self)

    @property
    def valid(self):
        return self.count > 0

    @property
    def wrapped(self):
        return self.valid and self.oldest > self.newest

    def held(self, block):
        if not self.valid:
            return False
        return (block - self.oldest) % BLOCKS < self.count

    def older_pass(self, block):
        return self.held(block) and block > self.newest

    def capture_word(self):
        word = 0
        if self.valid:
            word = self.newest | self.oldest << 16 | 1 << 26 | int(self.wrapped) << 27
        return word | int(self.seq_err) << 28 | int(self.overflow) << 29

    def capture_mask(self):
        return capture_mask_of(self.capture_word())

    # index status

    def commit(self, cycle):
        while self.pending and self.pending[0][0] <= cycle:
            self.history.append(self.pending.pop(0)[1])

    def states(self):
        """CAPTURE words from the last core reset on, the closes still waiting included."""
        return self.history + [word for _, word in self.pending]

    # capture

    def record(self, record):
        self.open.add(record)

    def waiting(self, cycle):
        return sum(1 for done in self.done_times if done > cycle)

    def close(self, block, cycle):
        """Close a block at a clk_core cycle; return 'stored', 'overflow' or 'seq_err'."""
        summary, self.open = self.open, Summary()
        self.commit(cycle)
        self.done_times = [d for d in self.done_times if d > cycle]
        if len(self.done_times) >= MAX_WAITING:
            # The waiting closes never change the status, so a restart among them shows its
            # SEQ_ERR only here, beside OVERFLOW and the empty index.
            self.overflow = True
            self.count = 0
            self.pending = []
            self.history.append(self.capture_word())
            return "overflow"
        start = max([cycle] + self.done_times)
        self.done_times.append(start + SUMMARY_CYCLES)

        outcome = "stored"
        restart = not self.valid
        if not restart and block != (self.newest + 1) % BLOCKS:
            self.seq_err = True
            restart = True
            outcome = "seq_err"
        if restart:
            self.count = 1
            self.oldest = self.newest = block
        else:
            self.newest = block
            self.count = min(self.count + 1, BLOCKS)
            self.oldest = (self.newest - self.count + 1) % BLOCKS

        s, local = slice_of(block), local_of(block)
        if block == 0 or restart:
            self.heads = [[None] * LINKS for _ in range(SLICES)]
        for link in range(LINKS):
            head = self.heads[s][link]
            if summary.links >> link & 1 and head is not None:
                summary.pointers[link] = head
            else:
                summary.pointers[link] = local
        for link in range(LINKS):
            if summary.links >> link & 1:
                self.heads[s][link] = local
        if block == BLOCKS - 1:
            self.latched = copy.deepcopy(self.heads)
        self.sram[block] = summary
        self.pending.append((start + SUMMARY_CYCLES, self.capture_word()))

        superblock = block >> 4
        if restart or block & 15 == 0:
            self.entries[superblock] = summary.bitmap
        else:
            self.entries[superblock] |= summary.bitmap
        return outcome

    def drain_cycle(self):
        """First cycle at which no closed block waits for its summary."""
        return max(self.done_times, default=0)

    # search

    def forced_superblock(self):
        """Superblock that level 1 must pass although its entry lacks older-pass blocks."""
        if not self.valid or self.newest & 15 == 15:
            return None
        same = self.oldest > self.newest and self.oldest >> 4 == self.newest >> 4
        if same or self.count == BLOCKS:
            return self.newest >> 4
        return None

    def clipped(self, lo, hi):
        return [b for b in range(hi, lo - 1, -1) if self.held(b)]

    def level1(self, config, lo, hi):
        survivors = []
        forced = self.forced_superblock()
        for superblock in range(hi >> 4, (lo >> 4) - 1, -1):
            possible = config.possible(self.entries[superblock])
            if config.survive[possible] or superblock == forced:
                survivors.append(superblock)
        return survivors

    def chain_blocks(self, lo, hi, link):
        """Blocks that the linked walks of every slice read, per the chain rules."""
        blocks = set()
        if not self.valid:
            return blocks
        in_range = self.clipped(lo, hi)
        older = any(b > self.newest for b in in_range)
        newer = any(b <= self.newest for b in in_range)
        n = self.newest
        for s in range(SLICES):
            if older:
                first = self.latched[s][link]
                cut_en = n >= s
                cut = (n - s) >> 2 if cut_en else 0
                if first is not None and cut_en and first <= cut:
                    first = None
                following = self.heads[s][link] if newer else None
            else:
                first = self.heads[s][link]
                cut_en = False
                cut = 0
                following = None
            on_first = first is not None
            current = first if on_first else following
            while current is not None:
                block = block_of(s, current)
                blocks.add(block)
                pointer = self.sram[block].pointers[link]
                if on_first and cut_en and pointer <= cut:
                    on_first, current = False, following
                elif pointer < current:
                    current = pointer
                elif on_first:
                    on_first, current = False, following
                else:
                    current = None
        return blocks

    def search(self, config, lo, hi, link_en=False, link=0):
        """Candidates (block, hits) in the order they leave, newest block number first."""
        if hi < lo:
            return []
        blocks = self.clipped(lo, hi)
        if link_en:
            walked = self.chain_blocks(lo, hi, link)
            blocks = [b for b in blocks if b in walked]
        result = []
        for block in blocks:
            h = config.hits(self.sram[block])
            if config.table[h]:
                result.append((block, h))
        return result


# APB REGISTERS

ID_VALUE = 0x5453_4501
ADDR_ID, ADDR_PARAM, ADDR_CMD, ADDR_STATUS = 0x000, 0x004, 0x008, 0x00C
ADDR_CAPTURE, ADDR_RANGE, ADDR_LINK, ADDR_RESULT = 0x010, 0x014, 0x018, 0x01C
TERM_BASE, TERM_STRIDE = 0x100, 0x20
TABLE_BASE = 0x400

ST_CORE_RESET, ST_LOADING, ST_LOADED = 1, 2, 4
ST_BUSY, ST_LOCKED, ST_CORE_IDLE = 8, 16, 32

TERM_REG_MASKS = [MASK32, MASK32, 0x00FF_FFFF, 0x7, MASK32, MASK32]
TERM_REG_RESET = [0, 0, 0, 0, 0, MASK32]


def term_address(t, reg):
    return TERM_BASE + TERM_STRIDE * t + 4 * reg


def table_address(w):
    return TABLE_BASE + 4 * w


class Registers:
    def __init__(self, num_terms):
        self.num_terms = num_terms
        self.table_words = (1 << num_terms) // 32
        self.core_reset = False                     # CORE_RESET as the APB side sees it
        self.core_idle = True                       # CORE_IDLE as the APB side sees it
        self.apb_reset()

    def apb_reset(self):
        self.range = 0
        self.link = 0
        self.term = [list(TERM_REG_RESET) for _ in range(self.num_terms)]
        self.table = [0] * self.table_words
        self.loading = False
        self.loaded = False                         # None while it may read either way
        self.busy = False
        self.locked = False

    def core_reset_seen(self):
        self.loading = self.loaded = self.busy = self.locked = False

    def decode(self, address):
        a = address & 0xFFC
        if a in (ADDR_ID, ADDR_PARAM, ADDR_CMD, ADDR_STATUS, ADDR_CAPTURE, ADDR_RANGE, ADDR_LINK, ADDR_RESULT):
            return (a, None)
        if TERM_BASE <= a < TERM_BASE + TERM_STRIDE * self.num_terms:
            t, reg = divmod(a - TERM_BASE, TERM_STRIDE)
            if reg // 4 < 6:
                return ("term", (t, reg // 4))
        if TABLE_BASE <= a < TABLE_BASE + 4 * self.table_words:
            return ("table", (a - TABLE_BASE) // 4)
        return (None, None)

    @property
    def blk_lo(self):
        return self.range & 0x3FF

    @property
    def blk_hi(self):
        return (self.range >> 16) & 0x3FF

    @property
    def link_en(self):
        return bool(self.link >> 4 & 1)

    def write(self, address, data):
        """Apply a write; return True when it is refused (PSLVERR)."""
        kind, where = self.decode(address)
        data &= MASK32
        if kind == ADDR_CMD:
            load, start = data & 1, data >> 1 & 1
            if load and start:
                return True
            if load:
                if self.core_reset or self.loading or self.busy or not self.core_idle:
                    return True
                self.loading = True
                self.locked = True
                if self.loaded:
                    self.loaded = None
                return False
            if start:
                if (self.core_reset or self.loading or not self.loaded or self.busy
                        or not self.core_idle or self.blk_hi < self.blk_lo):
                    return True
                self.busy = True
                return False
            return False
        if kind in ("term", "table"):
            if self.locked:
                return True
            if kind == "term":
                t, reg = where
                self.term[t][reg] = data & TERM_REG_MASKS[reg]
            else:
                self.table[where] = data
            self.loaded = False
            return False
        if kind == ADDR_RANGE:
            if self.busy:
                return True
            self.range = data & 0x03FF_03FF
            return False
        if kind == ADDR_LINK:
            if self.busy:
                return True
            self.link = data & 0x13
            return False
        return False

    def status(self):
        """Expected STATUS value and the mask of bits that are defined now."""
        value = mask = 0
        for bit, state in ((ST_CORE_RESET, self.core_reset), (ST_LOADING, self.loading),
                           (ST_LOADED, self.loaded), (ST_BUSY, self.busy),
                           (ST_LOCKED, self.locked), (ST_CORE_IDLE, self.core_idle)):
            if state is None:
                continue
            mask |= bit
            if state:
                value |= bit
        return value, mask

    def read(self, address, capture_word=0, capture_mask=MASK32):
        """Expected read value and mask of defined bits."""
        kind, where = self.decode(address)
        if kind == ADDR_ID:
            return ID_VALUE, MASK32
        if kind == ADDR_PARAM:
            return self.num_terms, MASK32
        if kind == ADDR_CMD:
            return 0, MASK32
        if kind == ADDR_STATUS:
            value, mask = self.status()
            return value, mask | 0xFFFF_FFC0
        if kind == ADDR_CAPTURE:
            return capture_word, capture_mask | 0xC000_FC00
        if kind == ADDR_RANGE:
            return self.range, MASK32
        if kind == ADDR_LINK:
            return self.link, MASK32
        if kind == ADDR_RESULT:
            # RESULT depends on core edges, which the bench counts itself.
            return 0, 0
        if kind == "term":
            t, reg = where
            return self.term[t][reg], MASK32
        if kind == "table":
            return self.table[where], MASK32
        return 0, MASK32

    def loaded_config(self):
        terms = []
        for t in range(self.num_terms):
            lo, hi, id_op, fields, win_lo, win_hi = self.term[t]
            terms.append(Term(address=lo | hi << 32, tid=id_op & 0xFFFF, opcode=id_op >> 16 & 0xFF,
                              fields=fields, win_lo=win_lo, win_hi=win_hi))
        table = [self.table[e >> 5] >> (e & 31) & 1 for e in range(1 << self.num_terms)]
        return LoadedConfig(terms, table)
