#!/usr/bin/env python3
# Generates the bench cases in tests/cases; run "python3 tests/gen_cases.py" from the repository root.
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import tse_model as m  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"
CASES = ROOT / "tests" / "cases"

# OPERATIONS, AS DECODED BY THE BENCH
OP_END, OP_WRITE, OP_READ, OP_POLL = 0x00, 0x01, 0x02, 0x03
OP_IDLE, OP_SIGNAL, OP_WAIT = 0x04, 0x06, 0x07
OP_READY, OP_ARM, OP_EXPECT, OP_WAIT_END = 0x08, 0x09, 0x0A, 0x0B
OP_WAIT_VALID, OP_RESET, OP_RESET_WAIT, OP_FIGURE = 0x0C, 0x0D, 0x0E, 0x0F
OP_BEATS, OP_TEST_MODE, OP_APB_FIRST, OP_RESULT = 0x10, 0x11, 0x12, 0x13
OP_STATE, OP_WATCH, OP_EDGE_SIDES = 0x14, 0x15, 0x16
OP_CYCLE, OP_JUNK, OP_CORE_FIRST, OP_HEADER = 0x20, 0x21, 0x22, 0xFF

ARM_ABORT, ARM_MAYBE = 1, 2
SIDES_BUSY, SIDES_RESULT, SIDES_BOUNDARY = 1, 2, 4
RESET_CORE, RESET_APB, RESET_BOTH = 1, 2, 3
MIN_RESET_PS = 160_000
SEARCH_LIMIT = 530
PRUNED_LIMIT = 100
FIGURE_SEARCH, FIGURE_LINKED, FIGURE_PRUNED, FIGURE_PRUNED_LINKED = 0, 1, 2, 3
CLOSE_GAP = 8

# Polls are bounded by the times the interface gives, with margin: a read takes three pclk cycles,
# CAPTURE lags by about 500 ns, a LOAD takes about 80 core cycles and BUSY follows the end beat
# through one toggle crossing.
CAPTURE_READS = 30
LOAD_READS = 40
END_READS = 10


def num_terms_from_package():
    text = (ROOT / "rtl" / "tse_pkg.sv").read_text()
    found = re.search(r"NUM_TERMS\s*=\s*(\d+)", text)
    if not found:
        raise SystemExit("NUM_TERMS not found in the shared package")
    return int(found.group(1))


NUM_TERMS = num_terms_from_package()
TABLE_SIZE = 1 << NUM_TERMS


def disabled_term():
    return m.Term(win_lo=1, win_hi=0)


def table_from(function):
    return [1 if function(h) else 0 for h in range(TABLE_SIZE)]


def table_low(function):
    """A table for at most five live terms, so that only table word 0 needs writing."""
    return table_from(lambda h: h < 32 and function(h))


class Case:
    def __init__(self, name, seed, watchdog_us):
        self.name = name
        self.rng = random.Random(seed)
        self.watchdog_us = watchdog_us
        self.ctl = []
        self.cap = []
        self.index = m.Index()
        self.regs = m.Registers(NUM_TERMS)
        self.loaded = None
        self.cycle = 0
        self.last_close = -CLOSE_GAP
        self.flags = 0
        self.searches = 0
        self.ready = (1, 256)
        self.stamp = 1000
        self.held_at = None                         # flag the capture program waits on

    # CAPTURE THREAD

    def cap_op(self, op, a=0, b=0, c=0):
        # A capture program held by sync() goes on from the matching point of the control program.
        if self.held_at is not None:
            flag, self.held_at = self.held_at, None
            self.ctl_op(OP_SIGNAL, flag)
        self.cap.append((op, a, b, c))

    def cycle_op(self, record=None, close=None, op=OP_CYCLE):
        valid = int(record is not None) | int(close is not None) << 1
        self.cap_op(op, valid, close or 0, record.pack() if record else 0)
        if record is not None:
            self.index.record(record)
        outcome = None
        if close is not None:
            outcome = self.index.close(close, self.cycle)
            self.last_close = self.cycle
        self.cycle += 1
        return outcome

    def cap_idle(self, cycles):
        if cycles > 0:
            self.cap_op(OP_IDLE, cycles)
            self.cycle += cycles

    def drain(self):
        self.cap_idle(self.index.drain_cycle() - self.cycle)

    def block(self, number, records, tight=False, overflow=False):
        """Present a block's records one a cycle, the last one beside its close."""
        if not tight:
            self.cap_idle(self.last_close + CLOSE_GAP - self.cycle - max(len(records) - 1, 0))
        for record in records[:-1]:
            self.cycle_op(record)
        outcome = self.cycle_op(records[-1] if records else None, close=number)
        assert (outcome == "overflow") == overflow, f"{self.name}: block {number} {outcome}"
        return outcome

    def cap_signal(self):
        self.drain()
        flag = self.new_flag()
        self.cap_op(OP_SIGNAL, flag)
        return flag

    def cap_signal_now(self):
        """Signal from the capture program without waiting for the summaries."""
        flag = self.new_flag()
        self.cap_op(OP_SIGNAL, flag)
        return flag

    def cap_wait(self, flag):
        self.drain()
        self.cap_op(OP_WAIT, flag)
        self.cycle += 1_000_000

    def junk(self):
        """Records and closes while the core reset pin is low, all of them ignored."""
        self.cap_op(OP_JUNK)
        self.cycle += 1_000_000

    # RECORDS

    def stamp_next(self, step=None):
        self.stamp += step if step is not None else self.rng.randint(1, 40)
        return self.stamp & m.MASK32

    def record(self, address=None, tid=None, opcode=None, link=None, ts=None):
        rng = self.rng
        return m.Record(
            address=rng.getrandbits(64) if address is None else address,
            tid=rng.getrandbits(16) if tid is None else tid,
            opcode=rng.getrandbits(8) if opcode is None else opcode,
            link=rng.randrange(4) if link is None else link,
            timestamp=self.stamp_next() if ts is None else ts,
            reserved=rng.getrandbits(6))

    def filler(self, count, links=None):
        return [self.record(link=None if links is None else self.rng.choice(links)) for _ in range(count)]

    # CONTROL THREAD

    def ctl_op(self, op, a=0, b=0, c=0):
        self.ctl.append((op, a, b, c))

    def new_flag(self):
        self.flags += 1
        assert self.flags < 256, "out of flags"
        return self.flags

    def write(self, address, data, refused=None, unchecked=False, mark=False):
        error = 0
        if not unchecked:
            error = int(self.regs.write(address, data))
            if refused is not None:
                assert error == int(refused), f"{self.name}: write {address:#x} refusal differs from intent"
        self.ctl_op(OP_WRITE, address, data & m.MASK32, error | int(mark) << 1 | int(unchecked) << 2)
        return error

    def read(self, address, value=None, mask=None, unchecked=False):
        expected, defined = self.regs.read(address)
        if value is not None:
            expected = value
        if mask is not None:
            defined = mask
        self.ctl_op(OP_READ, address, expected & m.MASK32, defined | int(unchecked) << 32)

    def poll(self, address, value, mask=m.MASK32, reads=200):
        self.ctl_op(OP_POLL, address, value, mask | reads << 32)

    def status_expect(self):
        value, mask = self.regs.status()
        return value, mask | 0xFFFF_FFC0

    def read_status(self):
        self.read(m.ADDR_STATUS, *self.status_expect())

    def poll_status(self, reads=200):
        if self.regs.core_reset is None:
            self.regs.core_reset = False
        self.poll(m.ADDR_STATUS, *self.status_expect(), reads=reads)

    def idle(self, cycles):
        self.ctl_op(OP_IDLE, cycles)

    def signal(self):
        flag = self.new_flag()
        self.ctl_op(OP_SIGNAL, flag)
        return flag

    def wait(self, flag):
        self.ctl_op(OP_WAIT, flag)

    def set_ready(self, mode, chance=256):
        if (mode, chance) != self.ready:
            self.ctl_op(OP_READY, mode, chance)
            self.ready = (mode, chance)

    def sync(self):
        """Wait for the capture program so far, then for CAPTURE to show the index."""
        self.wait(self.cap_signal())
        hold = self.new_flag()
        self.cap.append((OP_WAIT, hold, 0, 0))
        self.cycle += 1_000_000
        self.held_at = hold
        self.poll_capture()

    def poll_capture(self, reads=CAPTURE_READS):
        self.poll(m.ADDR_CAPTURE, self.index.capture_word(), self.index.capture_mask() | 0xC000_FC00,
                  reads=reads)

    def watch_capture(self, states, done, reads=CAPTURE_READS):
        """Read CAPTURE back to back until the flag is set and the last state shows. Every read must
        be one of the states, never one before the state read last."""
        for word in states:
            self.ctl_op(OP_STATE, word, m.capture_mask_of(word) | 0xC000_FC00)
        self.ctl_op(OP_WATCH, done, reads)

    # CONFIGURATION, LOAD AND SEARCH

    def configure(self, terms, table):
        terms = list(terms) + [disabled_term() for _ in range(NUM_TERMS - len(terms))]
        for t, term in enumerate(terms):
            values = [term.address & m.MASK32, term.address >> 32 & m.MASK32,
                      (term.tid & 0xFFFF) | (term.opcode & 0xFF) << 16, term.fields & 7,
                      term.win_lo & m.MASK32, term.win_hi & m.MASK32]
            for reg, value in enumerate(values):
                if self.regs.term[t][reg] != value:
                    self.write(m.term_address(t, reg), value, refused=False)
        for w in range(self.regs.table_words):
            word = sum(table[32 * w + i] << i for i in range(32))
            if self.regs.table[w] != word:
                self.write(m.table_address(w), word, refused=False)

    def load(self, checks=None):
        """LOAD, with CORE_IDLE low once the command has crossed and before 56 beats can have gone."""
        self.write(m.ADDR_CMD, 1, refused=False)
        self.loaded = self.regs.loaded_config()
        self.regs.core_idle = None
        if checks:
            checks()
        else:
            self.read_status()
            self.idle(3)
        self.regs.core_idle = False
        self.read_status()
        self.regs.loading = False
        self.regs.loaded = True
        self.regs.core_idle = True
        self.poll_status(reads=LOAD_READS)

    def set_range(self, lo, hi, link_en=False, link=0):
        range_word = lo | hi << 16
        link_word = link | int(link_en) << 4
        if self.regs.range != range_word:
            self.write(m.ADDR_RANGE, range_word, refused=False)
        if self.regs.link != link_word:
            self.write(m.ADDR_LINK, link_word, refused=False)

    def arm(self, outcomes, flags=0):
        self.searches += 1
        self.ctl_op(OP_ARM, flags, self.searches)
        for block in sorted(outcomes):
            found = outcomes[block]
            hits = sorted(h for h in found if h is not None)
            if not hits:
                continue
            absent = None in found
            if len(hits) == 1 and not absent:
                word = hits[0] | 1 << 10 | hits[0] << 16 | 1 << 26
            elif len(hits) == 1:
                word = hits[0] | 1 << 10
            elif len(hits) == 2 and not absent:
                word = hits[0] | 1 << 10 | hits[1] << 16 | 1 << 26
            else:
                raise AssertionError(f"{self.name}: block {block} has more than two outcomes")
            self.ctl_op(OP_EXPECT, block, word)

    def outcomes(self, views, lo, hi, link_en, link, optional=()):
        found = {}
        results = [dict(view.search(self.loaded, lo, hi, link_en, link)) for view in views]
        blocks = set().union(*results) | set(optional)
        for block in blocks:
            found[block] = {result.get(block) for result in results}
            if block in optional:
                found[block].add(None)
        return found

    def expected(self, lo, hi, link_en=False, link=0, views=None, optional=()):
        return self.outcomes(views or [self.index], lo, hi, link_en, link, optional)

    def start(self, mark=False, then=None):
        self.write(m.ADDR_CMD, 2, refused=False, mark=mark)
        self.regs.core_idle = None
        if then:
            then()
        self.read_status()

    def finish_search(self, timeout=6000):
        self.ctl_op(OP_WAIT_END, timeout)
        self.regs.busy = False
        self.regs.locked = False
        self.regs.core_idle = True
        self.poll_status(reads=END_READS)
        self.result()

    def result(self):
        """Read RESULT against the word that the bench predicts. The last search must have cleared
        BUSY, met a reset or be held by cand_ready low, so that no report is under way."""
        self.ctl_op(OP_RESULT)

    def search(self, lo, hi, link_en=False, link=0, ready=(1, 256), views=None, optional=(),
               timeout=6000, mark=False, during=None):
        self.set_range(lo, hi, link_en, link)
        self.set_ready(*ready)
        found = self.expected(lo, hi, link_en, link, views, optional)
        self.arm(found)
        self.start(mark=mark, then=during)
        self.finish_search(timeout)
        return found

    def search_while_closing(self, lo, hi, closes, link_en=False, link=0, ready=(1, 256), timeout=20000):
        """Search while the capture program closes blocks, each seen old or new."""
        flag = self.new_flag()
        self.cap_wait(flag)
        views = [self.index.snapshot()]
        closing = set()
        for number, records, gap in closes:
            self.cap_idle(gap)
            self.block(number, records, tight=True)
            views.append(self.index.snapshot())
            closing.add(number)
        optional = set()
        if link_en:
            for number in closing:
                optional |= {b for b in range(number % 4, number + 1, 4)}
        self.set_range(lo, hi, link_en, link)
        self.set_ready(*ready)
        self.arm(self.outcomes(views, lo, hi, link_en, link, optional))
        self.start()
        self.ctl_op(OP_SIGNAL, flag)
        self.finish_search(timeout)
        self.wait(self.cap_signal())

    # RESETS

    def reset(self, which, hold_ps=MIN_RESET_PS, delay_ps=0, wait=True):
        self.ctl_op(OP_RESET, which, delay_ps, hold_ps)
        if wait:
            self.ctl_op(OP_RESET_WAIT)
            self.after_reset(which)

    def after_reset(self, which):
        if which & RESET_CORE:
            self.index.commit(self.cycle)
            self.index.core_reset()
            self.regs.core_reset_seen()
            self.loaded = None
        if which & RESET_APB:
            self.regs.apb_reset()
        # CORE_RESET and CORE_IDLE come through synchronizers that a reset refills.
        self.regs.core_idle = True
        self.regs.core_reset = None

    def apb_first(self, address, data, hold_ps=MIN_RESET_PS):
        """APB reset, then a write whose setup phase is at the first pclk edge after the release."""
        self.after_reset(RESET_APB)
        error = int(self.regs.write(address, data))
        self.ctl_op(OP_APB_FIRST, address, data & m.MASK32, error | hold_ps << 32)

    def quiet(self, cycles=50):
        """Nothing may change while nothing is asked: no phantom report or search end."""
        self.idle(cycles)
        self.read_status()

    def end(self):
        self.cap_op(OP_END)
        self.ctl_op(OP_END)

    # OUTPUT

    def write_files(self):
        CASES.mkdir(parents=True, exist_ok=True)
        header = (OP_HEADER, 1, NUM_TERMS, self.watchdog_us)
        for suffix, program in (("ctl", self.ctl), ("cap", self.cap)):
            lines = [f"// Generated by {COMMAND}; do not edit.",
                     f"// Case {self.name}, {suffix} program, {len(program)} operations."]
            for op, a, b, c in [header] + program:
                lines.append(f"{op:02x}{a & m.MASK32:08x}{b & m.MASK32:08x}{c:032x}")
            (CASES / f"{self.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")
        assert len(self.ctl) < 65000 and len(self.cap) < 65000


# HELPERS FOR SCENARIOS

def term_addr(address, win_lo=0, win_hi=m.MASK32):
    return m.Term(address=address, fields=1, win_lo=win_lo, win_hi=win_hi)


def term_id(tid, win_lo=0, win_hi=m.MASK32):
    return m.Term(tid=tid, fields=2, win_lo=win_lo, win_hi=win_hi)


def term_op(opcode, win_lo=0, win_hi=m.MASK32):
    return m.Term(opcode=opcode, fields=4, win_lo=win_lo, win_hi=win_hi)


def term_all(record, win_lo=0, win_hi=m.MASK32):
    return m.Term(address=record.address, tid=record.tid, opcode=record.opcode, fields=7,
                  win_lo=win_lo, win_hi=win_hi)


def term_window(win_lo, win_hi):
    return m.Term(fields=0, win_lo=win_lo, win_hi=win_hi)


def edge_terms(case, blocks):
    terms = []
    for block in blocks:
        summary = case.index.sram[block]
        for stamp in (summary.ts_min - 1, summary.ts_min, summary.ts_max, summary.ts_max + 1):
            terms.append(term_window(stamp, stamp))
    return terms[:NUM_TERMS]


def candidates(found):
    return sum(1 for outcomes in found.values() if None not in outcomes)


# WORKLOAD

WORKLOAD_LINK = 2                                   # carried by the first record of every block


def case_workload():
    case = Case("workload", seed=11, watchdog_us=400)
    rng = case.rng
    hot_addresses = [0x4000_0000_0000 + 0x40 * i for i in range(6)]
    hot_ids = [0x7100 + i for i in range(4)]
    hot_opcodes = [0x11, 0x22, 0x33]
    plan = []
    for n in range(1024):
        records = []
        for _ in range(3):
            r = case.record()
            if rng.random() < 0.35:
                r.address = rng.choice(hot_addresses)
            if rng.random() < 0.3:
                r.tid = rng.choice(hot_ids)
            if rng.random() < 0.3:
                r.opcode = rng.choice(hot_opcodes)
            records.append(r)
        records[0].link = WORKLOAD_LINK
        plan.append(records)
        case.stamp_next(200)

    span = case.stamp
    terms = [term_addr(hot_addresses[0]), term_id(hot_ids[0]), term_op(hot_opcodes[0]),
             m.Term(address=hot_addresses[1], opcode=hot_opcodes[1], fields=5),
             term_addr(hot_addresses[2], win_lo=span // 4, win_hi=3 * span // 4),
             term_window(span // 3, span),
             term_id(hot_ids[1], win_hi=span // 2),
             m.Term(address=hot_addresses[3], tid=hot_ids[2], fields=3),
             term_op(hot_opcodes[2], win_lo=span // 5),
             term_addr(hot_addresses[4], win_hi=2 * span // 3)][:NUM_TERMS]

    # Choose a truth table that passes every superblock at level 1 while about one block in four
    # is a candidate: the time windows separate blocks that level 1 cannot.
    probe = m.Index()
    for n, records in enumerate(plan):
        for r in records:
            probe.record(r)
        probe.close(n, 8 * n)
    config = m.LoadedConfig(terms, [0] * TABLE_SIZE)
    hit_counts = {}
    for n in range(1024):
        h = config.hits(probe.sram[n])
        hit_counts[h] = hit_counts.get(h, 0) + 1
    table = [0] * TABLE_SIZE
    chosen = 0
    for h in rng.sample(sorted(hit_counts), len(hit_counts)):
        if chosen + hit_counts[h] <= 236:
            table[h] = 1
            chosen += hit_counts[h]
    for k in range(64):
        possible = config.possible(probe.entries[k])
        if not m.survive_table(table, NUM_TERMS)[possible]:
            table[possible] = 1
    config = m.LoadedConfig(terms, table)
    assert len(probe.level1(config, 0, 1023)) == 64
    assert all(config.masks[t] for t in range(NUM_TERMS) if t != 5)

    # Configuration, LOAD and the first RESULT read go on while the capture runs, which keeps the
    # measured search where it was.
    case.configure(terms, table)
    case.load()
    case.result()
    for n, records in enumerate(plan):
        case.block(n, records)
    case.sync()
    assert len(case.index.level1(case.loaded, 0, 1023)) == 64
    found = case.search(0, 1023, mark=True, timeout=2000)
    count = candidates(found)
    assert 180 <= count <= 256, count
    case.ctl_op(OP_FIGURE, SEARCH_LIMIT, FIGURE_SEARCH)

    # The same search along one link, whose chains hold every block
    assert case.index.chain_blocks(0, 1023, WORKLOAD_LINK) == set(range(1024))
    found = case.search(0, 1023, link_en=True, link=WORKLOAD_LINK, mark=True, timeout=2000)
    assert candidates(found) == count
    case.ctl_op(OP_FIGURE, SEARCH_LIMIT, FIGURE_LINKED)

    # APB resets abort the linked walk at a few phases of its read slots. A read that escapes the
    # abort would leave a block behind, which the next search, with every block a candidate, shows.
    for pause in (30, 31, 33, 36):
        case.configure(terms, table)
        case.load()
        case.set_range(0, 1023, link_en=True, link=WORKLOAD_LINK)
        case.arm(case.expected(0, 1023, True, WORKLOAD_LINK), flags=ARM_ABORT)
        case.start()
        case.idle(pause)
        case.reset(RESET_APB)
        case.ctl_op(OP_WAIT_END, 4000)
        case.poll_status()
        case.result()
    case.configure([term_window(0, m.MASK32)], table_low(lambda h: h & 1))
    case.load()
    case.search(0, 1023, timeout=4000)
    case.configure(terms, table)
    case.load()

    # A core reset during the level-1 scan of the full index, then a short capture: OLDEST is the
    # first block after it. START is written 50 ns after the reset is scheduled.
    case.arm(case.expected(0, 1023))
    case.reset(RESET_CORE, delay_ps=200_000, wait=False)
    case.write(m.ADDR_CMD, 2, refused=False)
    case.ctl_op(OP_RESET_WAIT)
    case.after_reset(RESET_CORE)
    case.result()
    case.poll_status()
    case.sync()
    for n in range(300, 306):
        case.block(n, plan[n])
    case.sync()
    assert (case.index.oldest, case.index.count) == (300, 6)
    case.load()
    case.search(0, 1023)
    case.search(0, 1023, link_en=True, link=1)
    pruned_search(case)
    case.end()
    return case


def sparse_terms(entries, low_half, count, rng):
    """Address terms whose two positions lie in one half of the bitmap and in no entry."""
    used = 0
    for entry in entries:
        used |= entry
    terms = []
    while len(terms) < count:
        address = rng.getrandbits(64)
        positions = m.positions("address", address)
        if all((p < 64) == low_half and not used >> p & 1 for p in positions):
            terms.append(term_addr(address))
            used |= m.field_bits("address", address)
    return terms


def pruned_search(case):
    """A full index of sparse blocks and terms that level 1 rejects in every superblock. Each
    mask lies in one half of the bitmap, so a half of the entries that was never written lets
    every superblock through and the search overruns."""
    rng = case.rng
    addresses = [0x5A5E_0000 + 0x100 * i for i in range(4)]
    assert case.block(0, [case.record(address=addresses[0])]) == "seq_err"
    for n in range(1, 1024):
        records = [case.record(address=addresses[(n >> 4) % 4], tid=0x600D, opcode=0x5E)]
        if n % 5 == 0:
            records.append(case.record(address=rng.choice(addresses), tid=0x600D, opcode=0x5E))
        case.block(n, records)
    case.sync()
    assert (case.index.oldest, case.index.newest, case.index.count) == (0, 1023, 1024)

    terms = (sparse_terms(case.index.entries, False, 2, rng)
             + sparse_terms(case.index.entries, True, 2, rng))
    case.configure(terms, table_low(lambda h: h & 0xF))
    case.load()
    assert case.index.level1(case.loaded, 0, 1023) == []
    assert case.index.forced_superblock() is None
    low_half = (1 << 64) - 1
    for filled in (low_half << 64, low_half):
        opened = [entry | filled for entry in case.index.entries]
        assert all(case.loaded.survive[case.loaded.possible(entry)] for entry in opened)
    case.search(0, 1023, mark=True, timeout=2000)
    case.ctl_op(OP_BEATS, 0)
    case.ctl_op(OP_FIGURE, PRUNED_LIMIT, FIGURE_PRUNED)

    # Along a link the only survivor is the empty one, which ends every walk at once
    case.search(0, 1023, link_en=True, link=WORKLOAD_LINK, mark=True, timeout=2000)
    case.ctl_op(OP_BEATS, 0)
    case.ctl_op(OP_FIGURE, PRUNED_LIMIT, FIGURE_PRUNED_LINKED)


# BASIC

BASIC_EMPTY = (7, 22, 40)


def basic_capture(case):
    tags = {}
    for n in range(64):
        if n in BASIC_EMPTY:
            case.block(n, [])
            continue
        records = [case.record(address=0x1000 + n % 8, link=n % 4),
                   case.record(tid=0x200 + n // 8, link=(n // 4) % 4),
                   case.record(opcode=0x30 + n % 3, link=3 if n % 5 == 0 else n % 4)]
        if n == 0:
            records.insert(0, case.record(ts=0, link=0))
        if n == 63:
            records.append(case.record(ts=m.MASK32, link=1))
        tags[n] = records
        case.block(n, records)
        case.stamp_next(500)
    return tags


def register_checks(case):
    # Reset values
    for address in (m.ADDR_ID, m.ADDR_PARAM, m.ADDR_CMD, m.ADDR_RANGE, m.ADDR_LINK):
        case.read(address)
    case.read_status()
    case.read(m.ADDR_CAPTURE, case.index.capture_word(), case.index.capture_mask() | 0xC000_FC00)
    for t in range(NUM_TERMS):
        for reg in range(6):
            case.read(m.term_address(t, reg))
    for w in range(case.regs.table_words):
        case.read(m.table_address(w))
    unlisted = (0x020, 0x0FC, 0x118, 0x11C, 0x1F8, TERM_END, 0x3FC, TABLE_END, 0x800, 0xFFC)
    for address in unlisted:
        case.read(address)
    case.result()

    # Read-back with every bit set, then with a pattern, then back to reset
    rw = [m.ADDR_RANGE, m.ADDR_LINK]
    rw += [m.term_address(t, reg) for t in range(NUM_TERMS) for reg in range(6)]
    rw += [m.table_address(w) for w in range(case.regs.table_words)]
    for address in rw:
        case.write(address, m.MASK32, refused=False)
        case.read(address)
    for i, address in enumerate(rw):
        case.write(address, (0x9E37_79B9 * (i + 1)) & m.MASK32, refused=False)
    for address in rw:
        case.read(address)
    for i, address in enumerate(reversed(rw)):
        case.write(address, (0x7F4A_7C15 * (i + 3)) & m.MASK32, refused=False)
    for address in rw:
        case.read(address)
    for address in rw:
        kind, where = case.regs.decode(address)
        reset_value = m.TERM_REG_RESET[where[1]] if kind == "term" else 0
        case.write(address, reset_value, refused=False)

    # Read-only and unlisted addresses take writes without an error and keep their values
    for address in (m.ADDR_ID, m.ADDR_PARAM, m.ADDR_STATUS, m.ADDR_CAPTURE, m.ADDR_RESULT) + unlisted:
        case.write(address, m.MASK32, refused=False)
    for address in (m.ADDR_ID, m.ADDR_PARAM, m.ADDR_STATUS) + unlisted:
        case.read(address)
    case.result()

    # Address bits 1:0 are ignored
    case.write(m.ADDR_RANGE | 2, 0x0123_0045, refused=False)
    case.read(m.ADDR_RANGE | 3)
    case.read(m.ADDR_RANGE)
    case.write(m.ADDR_LINK | 1, 0x13, refused=False)
    case.read(m.ADDR_LINK)

    # Commands before any LOAD
    case.write(m.ADDR_CMD, 2, refused=True)
    case.write(m.ADDR_CMD, 3, refused=True)
    case.write(m.ADDR_CMD, 0, refused=False)
    case.write(m.ADDR_CMD, 0xFFFF_FFFC, refused=False)
    case.idle(20)
    case.read_status()
    case.set_range(0, 0)


TERM_END = m.TERM_BASE + m.TERM_STRIDE * NUM_TERMS
TABLE_END = m.TABLE_BASE + 4 * (TABLE_SIZE // 32)


def case_basic():
    case = Case("basic", seed=22, watchdog_us=400)
    case.sync()
    case.poll_status()
    register_checks(case)
    tags = basic_capture(case)
    case.sync()

    # Tags by address, ID and opcode, and one exact record
    exact = tags[13][1]
    terms_a = [term_addr(0x1003), term_id(0x202), term_op(0x31), term_all(exact)]
    rng = random.Random(5)
    table_a = [rng.randrange(2) if h < 16 else 0 for h in range(TABLE_SIZE)]
    table_a[0] = 0
    table_a[1] = table_a[2] = table_a[8] = 1
    case.configure(terms_a, table_a)

    # Refusals in the transfers right after the command, before CORE_IDLE can have fallen
    def while_loading():
        case.write(m.ADDR_CMD, 1, refused=True)
        case.write(m.ADDR_CMD, 2, refused=True)
        case.write(m.term_address(0, 0), 0x55, refused=True)
        case.write(m.ADDR_RANGE, 0x003F_0000, refused=False)

    case.load(checks=while_loading)
    case.write(m.table_address(0), 0, refused=True)
    case.read(m.table_address(0))
    case.read_status()
    case.write(m.ADDR_RANGE, 0x0004_0005, refused=False)
    case.write(m.ADDR_CMD, 2, refused=True)

    # The first search is held by back-pressure to try every refusal while BUSY
    def while_busy():
        case.write(m.ADDR_CMD, 2, refused=True)
        case.write(m.ADDR_CMD, 1, refused=True)
        case.write(m.ADDR_RANGE, 0x0001_0000, refused=True)
        case.write(m.ADDR_LINK, 0x10, refused=True)
        case.write(m.ADDR_CMD, 3, refused=True)
        case.write(m.term_address(2, 3), 0, refused=True)
        case.write(m.ADDR_CMD, 0, refused=False)
        case.read(m.ADDR_RANGE)
        case.regs.core_idle = False
        case.read_status()
        case.set_ready(1)

    case.search(0, 63, ready=(0, 0), during=while_busy)
    for lo, hi in ((5, 5), (0, 0), (63, 63), (3, 9), (17, 30), (0, 1023), (60, 1023), (64, 1023),
                   (1023, 1023), (22, 22), (16, 31)):
        case.search(lo, hi)
    for link in range(4):
        case.search(0, 63, link_en=True, link=link)
    case.search(9, 41, link_en=True, link=3)

    # With LOCKED gone a configuration write is taken during a search, which still runs with
    # the loaded configuration; START then needs a new LOAD.
    def reconfigure():
        case.write(m.term_address(0, 0), 0x1005, refused=False)

    case.search(0, 63, ready=(2, 64), during=reconfigure, timeout=8000)
    case.read_status()
    case.write(m.ADDR_CMD, 2, refused=True)
    case.write(m.term_address(0, 0), 0x1003, refused=False)

    # Negated terms, and table entry 0 that makes empty blocks candidates
    terms_b = [term_addr(0x1001), term_id(0x200), term_addr(0x1006), term_op(0x32)]
    case.configure(terms_b, table_from(lambda h: (h & 1) and not (h & 2)))
    case.load()
    case.search(0, 63)
    case.search(0, 15)
    case.configure(terms_b, table_from(lambda h: h in (0, 4) or (h & 0xC) == 0x8))
    case.load()
    for lo, hi in ((0, 63), (20, 45), (7, 7)):
        case.search(lo, hi)
    case.search(0, 63, link_en=True, link=1)

    # Term masks of zero and time windows at their edges
    b30 = case.index.sram[30]
    b45 = case.index.sram[45]
    b10, b12 = case.index.sram[10], case.index.sram[12]
    terms_c = [term_window(0, 0), term_window(m.MASK32, m.MASK32),
               term_window(0, b30.ts_min), term_window(0, b30.ts_min - 1),
               term_window(b45.ts_max, m.MASK32), term_window(b45.ts_max + 1, m.MASK32),
               term_addr(0x1002, win_lo=b10.ts_min, win_hi=b12.ts_max), term_window(5, 4)]
    rng = random.Random(9)
    table_c = [rng.randrange(2) for _ in range(TABLE_SIZE)]
    table_c[0] = 1
    case.configure(terms_c[:NUM_TERMS], table_c)
    case.load()
    for lo, hi in ((0, 63), (28, 47), (0, 0), (63, 63), (10, 12)):
        case.search(lo, hi)
    case.search(0, 63, link_en=True, link=2)
    case.search(0, 63, link_en=True, link=0, ready=(2, 128))
    table_sweep(case)
    mask_words(case)
    case.ctl_op(OP_EDGE_SIDES, SIDES_BUSY)
    case.end()
    return case


def table_sweep(case):
    """Blocks whose hit vectors reach every table word twice in every slice, against a table, its
    inverse and a second table, so that a word that is lost or overwritten shows."""
    rng = random.Random(17)
    tags = [0x7AB0_0000 + t for t in range(NUM_TERMS)]
    high_terms = NUM_TERMS - 5
    first = case.index.newest + 1
    count = 8 << high_terms
    for n in range(first, first + count):
        pattern = ((n - first) >> 3) << 5 | rng.getrandbits(5)
        records = [case.record(address=0x55, tid=0x66, opcode=0x77)]
        records += [case.record(address=tags[t]) for t in range(NUM_TERMS) if pattern >> t & 1]
        case.block(n, records)
    case.sync()
    table = [rng.randrange(2) for _ in range(TABLE_SIZE)]
    second = [rng.randrange(2) for _ in range(TABLE_SIZE)]
    for bits in (table, [1 - bit for bit in table], second):
        case.configure([term_addr(tag) for tag in tags], bits)
        case.load()
        case.search(first, first + count - 1)


def mask_words(case):
    """One superblock per term that only that term passes at level 1, beside a last term whose mask
    has bits in every mask word and in none of these entries. The bitmap register ends a LOAD on
    the last term, so a mask word that takes it in place of its own term's bits prunes that term's
    superblock and loses its candidate."""
    rng = random.Random(29)
    single = NUM_TERMS - 1
    first = case.index.newest + 1
    assert first % 16 == 0
    tid, opcode = 0x3A5, 0x5C

    # Tags that pass only their own superblock
    tags, entries = [], []
    while len(tags) < single:
        tag = rng.getrandbits(64)
        entry = m.record_bitmap(tag, tid, opcode)
        own = m.field_bits("address", tag)
        if (all(own & other != own for other in entries)
                and all(m.field_bits("address", other) & entry != m.field_bits("address", other)
                        for other in tags)):
            tags.append(tag)
            entries.append(entry)

    # Last term
    used = 0
    for entry in entries:
        used |= entry
    while True:
        last = m.Term(address=rng.getrandbits(64), tid=rng.getrandbits(16), opcode=rng.getrandbits(8),
                      fields=7)
        mask = last.mask()
        if not mask & used and all(mask >> (32 * w) & m.MASK32 for w in range(4)):
            break

    for t, tag in enumerate(tags):
        base = first + 16 * t
        held = base + (5 * t + 3) % 16
        for n in range(base, base + 16):
            case.block(n, [case.record(address=tag, tid=tid, opcode=opcode)] if n == held else [])
    case.sync()
    case.configure([term_addr(tag) for tag in tags] + [last],
                   table_from(lambda h: bin(h % (1 << single)).count("1") == 1))
    case.load()

    # Any word of any term taken from the last term prunes
    masks = case.loaded.masks
    for t in range(single):
        entry = case.index.entries[first // 16 + t]
        for w in range(4):
            word = m.MASK32 << (32 * w)
            broken = masks[:t] + [masks[t] & ~word | masks[single] & word] + masks[t + 1:]
            possible = sum(1 << s for s, bits in enumerate(broken) if entry & bits == bits)
            assert not case.loaded.survive[possible]
    found = case.search(first, first + 16 * single - 1)
    assert candidates(found) == single


# WRAP

def case_wrap():
    case = Case("wrap", seed=33, watchdog_us=600)
    rng = case.rng
    OLD_ONLY = 0x0BAD_0010                          # only in old block 10
    REWRITTEN = 0x0BAD_0008                         # blocks 8 and 12, both passes
    COMMON = 0x0BAD_C000
    special_links = {1002: 2, 502: 2, 6: 2}         # link 2 lives in slice 2 only
    old_link3 = 12                                  # last link-3 block of slice 0 in the old pass

    def records_for(n, new_pass):
        records = []
        # Old blocks 2 and 3 carry link 1 and their new versions do not, which tests the cut at
        # NEWEST = 2 and 3.
        link1 = n % 3 == 0 or n in (41, 1023) or (not new_pass and n == 2)
        if new_pass and n in (0, 1, 2, 3):
            link1 = False
            records.append(case.record(link=0, address=COMMON))
        if link1:
            common = n % 7 == 0 or n in (39, 41, 42, 1023)
            records.append(case.record(link=1, address=COMMON if common else None))
        if n in special_links and (new_pass == (n == 6)):
            records.append(case.record(link=2, address=COMMON))
        if not new_pass and n == 10:
            records.append(case.record(link=0, address=OLD_ONLY))
        if n in (8, 12):
            records.append(case.record(link=0 if new_pass else (1 if n == 8 else 3), address=REWRITTEN))
        if not new_pass and n % 4 == 0 and n <= old_link3 and n != 8:
            records.append(case.record(link=3))
        if new_pass and n == 40:
            records.append(case.record(link=3, address=REWRITTEN))
        if not records or rng.random() < 0.3:
            records.append(case.record(link=0))
        return records

    # The first pass starts at block 2, so that once block 0 has closed OLDEST lies above NEWEST in
    # the same superblock while the index is not yet full.
    for n in range(2, 1024):
        case.block(n, records_for(n, False))
    terms = [term_addr(OLD_ONLY), term_addr(REWRITTEN), term_addr(COMMON), term_window(0, m.MASK32)]
    table = table_from(lambda h: bool(h & 7))
    case.configure(terms, table)
    case.load()
    case.sync()

    # Heads at NEWEST = 1023
    for link in (1, 2, 3):
        case.search(0, 1023, link_en=True, link=link)
    case.search(1020, 1023)
    case.search(1023, 1023, link_en=True, link=1)

    # Block 0 closes between the status read and START
    flag = case.new_flag()
    case.set_range(0, 1023)
    case.read(m.ADDR_CAPTURE, case.index.capture_word(), case.index.capture_mask() | 0xC000_FC00)
    case.cap_wait(flag)
    case.ctl_op(OP_SIGNAL, flag)
    before = case.index.snapshot()
    case.block(0, records_for(0, True), tight=True)
    views = [before, case.index.snapshot()]
    case.arm(case.outcomes(views, 0, 1023, False, 0))
    case.start()
    case.finish_search()
    case.sync()

    # Heads at NEWEST = 0 after the wrap, and the old block 10 behind the restarted superblock entry
    assert case.index.forced_superblock() == 0 and case.index.count < 1024
    case.search(0, 1023)
    case.configure(terms, table_low(lambda h: h & 1))
    case.load()
    assert not case.loaded.survive[case.loaded.possible(case.index.entries[0])]
    case.search(0, 1023)
    case.search(0, 15)
    case.configure(terms, table)
    case.load()
    for link in (1, 2, 3):
        case.search(0, 1023, link_en=True, link=link)
    case.search(1, 1023, link_en=True, link=1)
    case.search(0, 0)

    # Cut enables at NEWEST = 1, 2 and 3
    for n in range(1, 4):
        case.block(n, records_for(n, True))
        case.sync()
        case.search(0, 1023, link_en=True, link=1)

    # The old block 10 is found although superblock 0 now summarizes only the new block 0 onwards
    for n in range(4, 6):
        case.block(n, records_for(n, True))
    case.sync()
    assert case.index.forced_superblock() == 0
    case.search(0, 1023)
    case.search(6, 15)
    case.search(0, 15, link_en=True, link=1)

    # Blocks 6 to 12 are rewritten while a search walks them
    closes = [(n, records_for(n, True), 12) for n in range(6, 13)]
    case.search_while_closing(0, 1023, closes, ready=(2, 100))
    case.sync()

    # Heads at NEWEST = 40
    for n in range(13, 41):
        case.block(n, records_for(n, True))
    case.sync()
    for lo, hi in ((0, 1023), (41, 1023), (0, 40), (30, 60)):
        case.search(lo, hi, link_en=True, link=1)
    for link in (2, 3):
        case.search(0, 1023, link_en=True, link=link)
        case.search(0, 40, link_en=True, link=link)
    case.search(0, 1023)
    case.search(1023, 1023)
    for lo, hi in ((40, 40), (41, 41), (40, 41), (39, 42), (0, 41)):
        case.search(lo, hi)
        case.search(lo, hi, link_en=True, link=1)

    # A wrapped index that is not full: restart at 1000 and run on to block 20
    assert case.block(1000, records_for(1000, True)) == "seq_err"
    for n in list(range(1001, 1024)) + list(range(0, 21)):
        case.block(n, records_for(n, True))
    case.sync()
    assert (case.index.oldest, case.index.newest) == (1000, 20)
    for lo, hi in ((20, 20), (21, 999), (999, 1000), (1000, 1000), (20, 1000), (0, 1023)):
        case.search(lo, hi)
        case.search(lo, hi, link_en=True, link=1)
    case.end()
    return case


# LINKS

def case_links():
    case = Case("links", seed=44, watchdog_us=300)
    rng = case.rng
    TAG1 = 0x7A6_0001
    TAG3 = 0x7A6_0003
    # Few distinct field values keep the superblock entries sparse, so level 1 prunes.
    def plain(link, address=0x100):
        return case.record(address=address, tid=0x200 + rng.randrange(2), opcode=0x30, link=link)

    for n in range(256):
        records = [plain(0, 0x100 + rng.randrange(3))]
        if n % 4 == 1 and n % 5 == 0:
            records.append(plain(3, TAG3 if n % 3 else 0x100))
        if n in (35, 51, 90, 117, 120, 181, 182, 183, 200, 222):
            records.append(plain(1, TAG1 if n in (51, 183, 222) else 0x101))
        if rng.random() < 0.1:
            records.append(plain(0, TAG3))
        case.block(n, records)
    case.sync()
    terms = [term_addr(TAG1), term_addr(TAG3), term_window(0, m.MASK32)]
    case.configure(terms, table_low(lambda h: h & 1))
    case.load()
    survivors = case.index.level1(case.loaded, 0, 255)
    assert len(survivors) <= 4, "the link-1 chain should cross pruned superblocks"
    for link in range(4):
        case.search(0, 255, link_en=True, link=link)
    case.search(40, 200, link_en=True, link=1)
    case.search(52, 182, link_en=True, link=1)
    case.search(0, 255)

    case.configure(terms, table_low(lambda h: h & 2))
    case.load()
    case.search(0, 1023, link_en=True, link=3)
    case.search(100, 101, link_en=True, link=3)
    case.search(0, 255)

    # Every block that misses the first tag, so level 1 prunes nothing
    case.configure(terms, table_low(lambda h: not h & 1))
    case.load()
    for link in range(4):
        case.search(0, 255, link_en=True, link=link)
    case.search(0, 255)
    case.end()
    return case


# CLOSES

def case_closes():
    case = Case("closes", seed=55, watchdog_us=300)
    tag = {name: 0x0C10_5E00 + i for i, name in enumerate(
        ("before", "at", "after", "pair", "dropped", "restart", "late", "seq"))}

    def tagged(name, link=0):
        return case.record(address=tag[name], link=link)

    # Back-to-back closes, a record beside its close, records either side of a close
    case.block(0, case.filler(2))
    case.block(1, [tagged("pair")], tight=True)
    case.block(2, case.filler(1))
    case.cap_idle(3)
    case.block(3, [tagged("before"), tagged("at")])
    case.cycle_op(tagged("after"))
    case.block(4, case.filler(2))
    case.block(5, [tagged("pair")])
    case.cap_idle(9)
    case.cycle_op(tagged("before"))
    case.block(6, [tagged("at")], tight=True)
    case.cycle_op(tagged("after"))
    case.block(7, case.filler(1))
    for n in range(8, 40):
        case.block(n, case.filler(2))
    case.sync()

    terms = [term_addr(tag[name]) for name in ("before", "at", "after", "pair", "dropped",
                                                "restart", "late", "seq")][:NUM_TERMS]
    case.configure(terms, table_from(lambda h: h != 0))
    case.load()
    case.search(0, 1023)

    # Closes during a search, above NEWEST inside the range
    closes = [(n, [tagged("late")] + case.filler(1), 9) for n in range(40, 46)]
    case.search_while_closing(0, 1023, closes, ready=(2, 128))
    case.sync()
    case.search(0, 1023)

    # Two closes in a row and a third 10 cycles after the first stay within the rule
    case.block(46, [tagged("pair")])
    case.block(47, case.filler(1), tight=True)
    case.cap_idle(8)
    case.block(48, [tagged("pair")], tight=True)
    case.sync()

    # Windows one step either side of the timestamps of blocks that waited behind another
    case.configure(edge_terms(case, (1, 47)), table_from(lambda h: h != 0))
    case.load()
    case.search(0, 1023)
    case.configure(edge_terms(case, (6, 48)), table_from(lambda h: h != 0))
    case.load()
    case.search(0, 1023)
    case.configure(terms, table_from(lambda h: h != 0))
    case.load()

    # Three closes within 8 cycles: the third is dropped and the index restarts at the next close
    case.block(49, case.filler(1))
    case.block(50, case.filler(1), tight=True)
    case.block(51, [tagged("dropped")], tight=True, overflow=True)
    case.cap_idle(30)
    case.sync()
    case.search(0, 1023)
    case.block(700, [tagged("restart")])
    for n in range(701, 710):
        case.block(n, case.filler(1))
    case.sync()
    case.search(0, 1023)

    # Closes four cycles apart overflow at the fourth
    case.block(710, case.filler(1))
    for n in (711, 712):
        case.cap_idle(3)
        case.block(n, case.filler(1), tight=True)
    case.cap_idle(3)
    case.block(713, [tagged("dropped")], tight=True, overflow=True)
    case.cap_idle(30)
    case.sync()
    case.block(720, [tagged("restart")])
    case.block(721, case.filler(2))
    case.sync()
    case.search(0, 1023)

    # A close out of sequence restarts the index at that block
    assert case.block(300, [tagged("seq")]) == "seq_err"
    case.block(301, case.filler(1))
    case.sync()
    case.search(0, 1023)
    case.search(0, 1023, link_en=True, link=0)

    # A core reset clears both sticky bits
    case.drain()
    case.reset(RESET_CORE)
    case.result()
    case.poll_status()
    case.sync()
    case.block(5, [tagged("restart")])
    case.block(6, case.filler(1))
    case.sync()
    case.configure(terms, table_from(lambda h: h != 0))
    case.load()
    case.search(0, 1023)
    case.end()
    return case


# CAPTURE ORDER

RESTARTS = 48
DROPPED_RESTARTS = 36


def case_capture_order():
    case = Case("capture_order", seed=88, watchdog_us=400)
    rng = case.rng

    def close(number, gap, outcome="stored"):
        case.cap_idle(gap - 1)
        assert case.block(number, case.filler(1), tight=True, overflow=outcome == "overflow") == outcome

    def elsewhere(block):
        """A block number that is not NEWEST + 1."""
        while True:
            number = rng.randrange(1024)
            if number != (block + 1) % 1024:
                return number

    def run(first, count):
        for n in range(count):
            close((first + n) % 1024, rng.randint(8, 11))
        return (first + count - 1) % 1024

    # Each segment starts with a core reset, which clears the sticky bits, and CAPTURE is read from
    # the state it showed before the reset. The first close comes at a random distance from the
    # release, because the status copy starts anew with each reset and would otherwise sample every
    # segment at the same point.
    def segment(closes):
        go = case.new_flag()
        case.cap_wait(go)
        first = len(case.index.states()) - 1
        case.reset(RESET_CORE)
        case.cap_idle(rng.randint(12, 30))
        closes()
        done = case.cap_signal()
        case.ctl_op(OP_SIGNAL, go)
        case.watch_capture(case.index.states()[first:], done)

    # A restart after a run of closes 8 to 11 cycles apart, each after its own reset because SEQ_ERR
    # is sticky
    def restart(first, count, number):
        def closes():
            newest = run(first, count)
            if number is None:
                close(elsewhere(newest), rng.randint(8, 11), "seq_err")
            else:
                close(number, rng.randint(8, 11), "seq_err")
            run((case.index.newest + 1) % 1024, rng.randint(0, 4))
        return closes

    segment(restart(0x20E, 11, 0x11D))
    for _ in range(RESTARTS - 1):
        segment(restart(rng.randrange(1024), rng.randint(2, 11), None))

    # Many restarts after one reset keep the states in order while SEQ_ERR stays set. One run
    # crosses block 1023 and one restart closes NEWEST again.
    def restarts():
        newest = run(rng.randrange(1024), rng.randint(2, 11))
        for count in range(RESTARTS):
            if count == 20:
                number = 0x3FB
            elif count == 30:
                number = newest
            else:
                number = elsewhere(newest)
            close(number, rng.randint(8, 11), "seq_err")
            newest = run((number + 1) % 1024, 9 if count == 20 else rng.randint(1, 11))

    segment(restarts)

    # The first close after a reset and a close of another number 8 to 11 cycles later
    def two_closes(gap):
        def closes():
            number = rng.randrange(1024)
            close(number, 1)
            second = elsewhere(number)
            close(second, gap, "seq_err")
            run((second + 1) % 1024, rng.randint(0, 3))
        return closes

    for gap in [8] * 12 + [9, 10, 11] * 4:
        segment(two_closes(gap))

    # An out-of-sequence close that an overflow drops before it commits, first or second of the
    # two waiting closes. The index restarts at the close after the overflow.
    def dropped_restart(restart_first):
        def closes():
            newest = run(rng.randrange(1024), rng.randint(2, 5))
            if restart_first:
                number = elsewhere(newest)
                close(number, rng.randint(8, 11), "seq_err")
                close((number + 1) % 1024, rng.randint(1, 4))
            else:
                close((newest + 1) % 1024, rng.randint(8, 11))
                close(elsewhere((newest + 1) % 1024), rng.randint(1, 2), "seq_err")
            close(rng.randrange(1024), rng.randint(1, 2), "overflow")
            case.cap_idle(30)
            run(rng.randrange(1024), rng.randint(1, 3))
        return closes

    for trial in range(DROPPED_RESTARTS):
        segment(dropped_restart(trial % 3 != 2))
    case.end()
    return case


# BACK-PRESSURE

# 65,536 core cycles of 7.5 ns are 24,576 pclk cycles of 20 ns.
STALL_CYCLES = 24_600


def case_backpressure():
    case = Case("backpressure", seed=66, watchdog_us=1000)
    rng = case.rng
    TAG = 0x0BAC_0000
    for n in range(128):
        records = case.filler(2)
        if rng.random() < 0.5:
            records.append(case.record(address=TAG, link=rng.randrange(4)))
        case.block(n, records)
    case.sync()
    case.configure([term_addr(TAG), term_window(0, m.MASK32)], table_low(lambda h: h & 1))
    case.load()
    for chance in (128, 26, 230, 3):
        case.search(0, 127, ready=(2, chance), timeout=60000)
    case.search(10, 100, link_en=True, link=2, ready=(2, 90), timeout=30000)

    # Ready held low until the candidate has waited, then released. RESULT keeps the last word
    # while the search runs.
    def hold():
        case.ctl_op(OP_WAIT_VALID, 2000)
        case.idle(30)
        case.result()
        case.set_ready(2, 200)

    case.search(0, 127, ready=(0, 0), during=hold, timeout=30000)

    # A stream held back for longer than CYCLES can count, which then reads 65,535
    def stall():
        case.ctl_op(OP_WAIT_VALID, 2000)
        case.result()
        case.idle(STALL_CYCLES)
        case.set_ready(1)

    case.search(0, 127, ready=(0, 0), during=stall)
    case.end()
    return case


# CORE RESET

def small_capture(case, first, count, tag, link=None):
    for n in range(first, first + count):
        case.block(n % 1024, [case.record(address=tag, link=link)] + case.filler(1))


def case_core_reset():
    case = Case("core_reset", seed=77, watchdog_us=400)
    TAG = 0x0C0E_0000
    LEAK = 0x0C0E_1EAC
    terms = [term_addr(TAG), term_addr(LEAK), term_window(0, m.MASK32)]
    table = table_low(lambda h: h & 3)
    small_capture(case, 0, 24, TAG)
    case.sync()
    case.configure(terms, table)
    case.load()

    # After one search, a longer reset to look at the registers while it is held
    case.search(0, 1023)
    case.set_range(3, 900, link_en=True, link=2)
    case.reset(RESET_CORE, hold_ps=600_000, wait=False)
    case.idle(5)
    case.regs.core_reset_seen()
    case.regs.core_reset = True
    case.regs.core_idle = False
    case.read_status()
    case.result()
    case.write(m.ADDR_CMD, 1, refused=True)
    case.write(m.ADDR_CMD, 2, refused=True)
    case.ctl_op(OP_RESET_WAIT)
    case.after_reset(RESET_CORE)
    case.result()
    case.poll_status()
    case.read(m.ADDR_RANGE)
    case.read(m.ADDR_LINK)
    case.read(m.term_address(0, 0))
    case.sync()
    case.write(m.ADDR_CMD, 2, refused=True)
    case.quiet()

    # Capture across a reset: blocks 480 onwards, then 500 onwards from the first cycle after it
    case.set_range(0, 1023)
    small_capture(case, 480, 20, TAG)
    case.cycle_op(case.record(address=LEAK))
    case.cycle_op(case.record(address=LEAK))
    flag = case.cap_signal()
    case.wait(flag)
    case.reset(RESET_CORE, wait=False)
    go = case.signal()
    case.cap_wait(go)
    case.junk()
    case.ctl_op(OP_RESET_WAIT)
    case.after_reset(RESET_CORE)
    case.result()
    case.block(500, [case.record(address=TAG)], tight=True)
    small_capture(case, 501, 19, TAG)
    case.poll_status()
    case.sync()
    assert case.index.oldest == 500
    case.configure(terms, table)
    case.load()
    case.search(0, 1023)
    case.search(480, 520)

    # Two searches, then a reset mid-search
    case.search(490, 510)
    case.set_ready(0, 0)
    case.arm(case.expected(0, 1023))
    case.start()
    case.ctl_op(OP_WAIT_VALID, 2000)
    case.reset(RESET_CORE)
    case.result()
    case.set_ready(1)
    case.poll_status()
    case.quiet()
    small_capture(case, 600, 10, TAG)
    case.sync()
    case.write(m.ADDR_CMD, 2, refused=True)
    case.load()
    case.search(0, 1023)

    # Reset in the access phase of START; the command must not appear after the reset
    case.ctl_op(OP_ARM, ARM_MAYBE, 0)
    case.reset(RESET_CORE, delay_ps=45_000, wait=False)
    case.write(m.ADDR_CMD, 2, unchecked=True)
    case.ctl_op(OP_RESET_WAIT)
    case.after_reset(RESET_CORE)
    case.result()
    case.poll_status()
    case.quiet(60)

    # Reset while a LOAD runs
    small_capture(case, 0, 12, TAG, link=1)
    case.sync()
    case.write(m.ADDR_CMD, 1, refused=False)
    case.idle(4)
    case.reset(RESET_CORE)
    case.result()
    case.poll_status()
    case.quiet(60)
    case.sync()

    # Reset right after a close, while its summary is written
    case.load()
    small_capture(case, 100, 8, TAG)
    case.sync()
    flag = case.new_flag()
    case.cap_wait(flag)
    case.block(108, [case.record(address=TAG)], tight=True)
    go = case.cap_signal_now()
    case.ctl_op(OP_SIGNAL, flag)
    case.wait(go)
    case.reset(RESET_CORE)
    case.poll_status()
    case.sync()
    small_capture(case, 200, 6, TAG)
    case.sync()
    case.load()
    case.search(0, 1023)
    case.search(0, 1023, link_en=True, link=0)

    # One more search makes the count odd again before the last reset
    case.search(200, 203)
    case.reset(RESET_CORE)
    case.result()
    case.poll_status()
    case.quiet()
    small_capture(case, 300, 4, TAG)
    case.sync()
    case.load()
    case.search(0, 1023)
    late_core_resets(case, TAG)
    case.end()
    return case


# Delays from the end beat to the fall of rst_core_n. Steps of 1.5 ns put resets in every pclk
# cycle up to the fourth edge after the end beat, at phases from 0.15 ns after a pclk edge to
# 0.35 ns before one, and never on an edge.
LATE_RESET_DELAYS = [1_000 + 1_500 * k for k in range(48)]


def late_core_resets(case, tag):
    """A core reset after each search's end beat, before BUSY clears. The bench counts the pclk edges
    from the end beat to the reset and expects the search's word from the second edge on. Each
    search has one candidate more than the last, and every other one follows a search of block 0
    alone, so a kept word never equals a taken one and the number of searches since the reset is
    odd and even in turn."""
    for step, delay in enumerate(LATE_RESET_DELAYS):
        small_capture(case, 0, step + 2, tag)
        case.sync()
        case.load()
        if step % 2:
            case.search(0, 0)
        case.set_range(0, 1023)
        case.arm(case.expected(0, 1023))
        case.write(m.ADDR_CMD, 2, refused=False)
        case.ctl_op(OP_WAIT_END, 2000)
        case.reset(RESET_CORE, delay_ps=delay, wait=False)
        case.ctl_op(OP_RESET_WAIT)
        case.after_reset(RESET_CORE)
        case.result()
        case.poll_status()


# APB RESET

def case_apb_reset():
    case = Case("apb_reset", seed=88, watchdog_us=400)
    TAG = 0x0A9B_0000
    terms = [term_addr(TAG), term_window(0, m.MASK32)]
    table = table_low(lambda h: h & 1)
    small_capture(case, 0, 40, TAG)
    case.sync()
    case.configure(terms, table)
    case.load()

    # Abort with the candidate held: that candidate, then the end beat with bit 30. RESULT returns
    # to 0 from the word of the search before, and the aborted search reports nothing.
    case.search(0, 1023)
    case.set_ready(0, 0)
    case.arm(case.expected(0, 1023), flags=ARM_ABORT)
    case.start()
    case.ctl_op(OP_WAIT_VALID, 2000)
    case.reset(RESET_APB)
    case.result()
    case.regs.core_idle = False
    case.read_status()
    case.read(m.ADDR_RANGE)
    case.read(m.term_address(0, 0))
    case.write(m.ADDR_CMD, 1, refused=True)
    case.write(m.ADDR_CMD, 2, refused=True)
    case.idle(20)
    case.regs.core_reset = False
    case.read_status()
    case.set_ready(1)
    case.ctl_op(OP_WAIT_END, 2000)
    case.ctl_op(OP_BEATS, 1)
    case.regs.core_idle = True
    case.poll_status()
    case.result()
    case.poll_capture()

    # The reset configuration loads and finds nothing
    case.load()
    case.search(0, 1023)

    # Abort with ready high: the candidates so far, then the end beat with bit 30
    case.configure(terms, table)
    case.load()
    case.set_range(0, 1023)
    case.arm(case.expected(0, 1023), flags=ARM_ABORT)
    case.set_ready(2, 16)
    case.start()
    case.idle(4)
    case.reset(RESET_APB)
    case.result()
    case.ctl_op(OP_WAIT_END, 4000)
    case.set_ready(1)
    case.poll_status()
    case.result()

    # Reset while a LOAD runs: it is cancelled and no LOADED appears
    case.configure(terms, table)
    case.write(m.ADDR_CMD, 1, refused=False)
    case.idle(3)
    case.reset(RESET_APB)
    case.result()
    case.poll_status()
    case.quiet(80)

    # Reset in the access phase of a write, and a write while the reset is held
    case.reset(RESET_APB, delay_ps=45_000, hold_ps=400_000, wait=False)
    case.write(m.ADDR_RANGE, 0x0011_0022, unchecked=True)
    case.idle(3)
    case.write(m.ADDR_LINK, 0x12, unchecked=True)
    case.ctl_op(OP_RESET_WAIT)
    case.after_reset(RESET_APB)
    case.read(m.ADDR_RANGE)
    case.read(m.ADDR_LINK)

    # First cycle after the reset is released
    case.reset(RESET_APB)
    case.write(m.ADDR_RANGE, 0x0020_0010, refused=False)
    case.read(m.ADDR_RANGE)

    # The index and capture go on through the reset, sticky bits included
    go = case.signal()
    case.cap_wait(go)
    case.reset(RESET_APB, wait=False)
    case.block(41, case.filler(1), tight=True)
    case.block(77, [case.record(address=TAG)])
    case.block(78, [case.record(address=TAG)])
    case.ctl_op(OP_RESET_WAIT)
    case.after_reset(RESET_APB)
    case.sync()
    assert case.index.seq_err

    # After one search and after two searches
    for searches in (1, 2):
        case.configure(terms, table)
        case.load()
        for _ in range(searches):
            case.search(0, 1023)
        case.reset(RESET_APB)
        case.result()
        case.poll_status()
        case.quiet()
    case.configure(terms, table)
    case.load()
    case.search(0, 1023)
    case.end()
    return case


# BOTH RESETS AND THE CROSSING SWEEP

# Commands are written 50 ns after the reset is scheduled; these delays put the reset in each
# clk_core cycle of the command's synchronizer, at a phase that moves from one cycle to the next.
COMMAND_DELAYS = [40_000 + 7_900 * k for k in range(8)]


def case_both_resets():
    case = Case("both_resets", seed=99, watchdog_us=1500)
    rng = case.rng
    TAG = 0x0B07_0000
    terms = [term_addr(TAG), term_window(0, m.MASK32)]
    table = table_low(lambda h: h & 1)

    # Both resets from a busy state: closes and a search under back-pressure, LOADED and LOCKED set
    small_capture(case, 0, 30, TAG)
    case.sync()
    case.configure(terms, table)
    case.load()
    case.search(0, 29)
    case.load()
    go = case.new_flag()
    case.cap_wait(go)
    views = [case.index.snapshot()]
    for n in range(30, 36):
        case.cap_idle(rng.randrange(10, 16))
        case.block(n, [case.record(address=TAG)], tight=True)
        views.append(case.index.snapshot())
    closed = case.cap_signal_now()
    case.set_range(0, 1023)
    case.set_ready(2, 40)
    case.arm(case.outcomes(views, 0, 1023, False, 0), flags=ARM_MAYBE)
    case.start()
    case.ctl_op(OP_SIGNAL, go)
    case.wait(closed)
    case.reset(RESET_BOTH, wait=False)
    gone = case.signal()
    case.cap_wait(gone)
    case.junk()
    case.ctl_op(OP_RESET_WAIT)
    case.after_reset(RESET_BOTH)
    case.result()
    case.set_ready(1)
    case.poll_status()
    for address in (m.ADDR_RANGE, m.ADDR_LINK, m.term_address(0, 0), m.table_address(0)):
        case.read(address)
    case.read(m.ADDR_CAPTURE, 0, 0x3C00_0000)
    case.sync()
    case.quiet()

    def prepare(blocks=8):
        if not case.index.valid:
            small_capture(case, 0, blocks, TAG)
            case.sync()
        case.configure(terms, table)

    def settle(kind):
        case.ctl_op(OP_RESET_WAIT)
        case.after_reset(kind)
        case.result()
        case.set_ready(1)
        case.poll_status()
        case.quiet(50)

    # A write whose access phase may meet the APB reset is not checked.
    def command(kind, value, delay):
        if kind & RESET_APB and delay <= 60_000:
            case.write(m.ADDR_CMD, value, unchecked=True)
        else:
            case.write(m.ADDR_CMD, value, refused=False)

    for kind in (RESET_CORE, RESET_APB, RESET_BOTH):
        # LOAD command crossing into the core
        for delay in COMMAND_DELAYS:
            prepare()
            case.reset(kind, delay_ps=delay, wait=False)
            command(kind, 1, delay)
            settle(kind)

        # Load report crossing back
        for delay in range(480_000, 780_000, 20_000):
            prepare()
            case.write(m.ADDR_CMD, 1, refused=False)
            case.reset(kind, delay_ps=delay, wait=False)
            settle(kind)

        # START crossing; the search is held by back-pressure so that a lost end shows in BUSY
        for delay in COMMAND_DELAYS:
            prepare()
            case.load()
            case.set_range(0, 7)
            case.set_ready(0, 0)
            case.arm(case.expected(0, 7), flags=ARM_MAYBE)
            case.reset(kind, delay_ps=delay, wait=False)
            command(kind, 2, delay)
            settle(kind)

        # Search end crossing back. The range grows by a block each time, so that RESULT shows
        # whether a core reset kept the search's word.
        for step, delay in enumerate(range(0, 110_000, 10_000)):
            prepare(16)
            case.load()
            case.set_range(0, 3 + step)
            case.set_ready(1)
            case.arm(case.expected(0, 3 + step))
            case.write(m.ADDR_CMD, 2, refused=False)
            case.ctl_op(OP_WAIT_END, 2000)
            case.reset(kind, delay_ps=delay, wait=False)
            settle(kind)

        # A search after the sweep must hold BUSY until its end beat is taken
        prepare()
        case.load()
        case.set_range(0, 1023)
        case.set_ready(0, 0)
        case.arm(case.expected(0, 1023))
        case.start()
        case.idle(40)
        case.read_status()
        case.set_ready(1)
        case.finish_search()
    case.end()
    return case


# TEST MODE

def case_test_mode():
    case = Case("test_mode", seed=111, watchdog_us=200)
    TAG = 0x7E57_0000
    FIRST = 0x7E57_F125
    terms = [term_addr(TAG), term_addr(FIRST), term_window(0, m.MASK32)]
    table = table_low(lambda h: h & 3)
    case.ctl_op(OP_TEST_MODE, 1)
    small_capture(case, 0, 16, TAG, link=1)
    case.sync()
    case.configure(terms, table)
    case.load()
    case.search(0, 1023)
    case.search(0, 1023, link_en=True, link=1)

    # With the synchronizer bypassed, a close at the first clk_core edge after the pin rises is
    # taken and restarts the index there.
    flag = case.cap_signal()
    case.wait(flag)
    case.reset(RESET_CORE, wait=False)
    go = case.signal()
    case.cap_wait(go)
    case.ctl_op(OP_RESET_WAIT)
    case.after_reset(RESET_CORE)
    case.result()
    case.cycle_op(case.record(address=FIRST, link=1), close=700, op=OP_CORE_FIRST)
    small_capture(case, 701, 7, TAG, link=1)
    case.poll_status()
    case.sync()
    assert (case.index.oldest, case.index.count) == (700, 8)
    case.load()
    case.search(0, 1023)
    case.search(0, 1023, link_en=True, link=1)

    # The same for APB, with the setup phase at the first pclk edge after the pin rises
    case.apb_first(m.ADDR_RANGE, 700 | 703 << 16)
    case.read(m.ADDR_RANGE)
    case.poll_status()
    case.configure(terms, table)
    case.load()
    case.search(700, 703)
    case.end()
    return case


# END REPORT EDGE

REPORT_PAIRS = 4                                    # reach from before the end beat to edge 10 or later


def case_end_report():
    # The reads carry no expected value, because the bench judges them by their edge after the
    # end beat. Every second search starts them one pclk cycle later, and the two ranges return
    # different words.
    case = Case("end_report", seed=122, watchdog_us=100)
    TAG = 0x0E4D_0000
    for n in range(32):
        case.block(n, case.filler(1) + ([case.record(address=TAG)] if n % 3 == 0 else []))
    case.sync()
    case.configure([term_addr(TAG), term_window(0, m.MASK32)], table_low(lambda h: h & 1))
    for search in range(12):
        lo, hi = (0, 15) if search % 2 == 0 else (16, 31)
        case.load()
        case.set_range(lo, hi)
        case.arm(case.expected(lo, hi))
        case.write(m.ADDR_CMD, 2, refused=False)
        case.regs.core_idle = None
        case.idle(search // 2)
        for _ in range(REPORT_PAIRS):
            case.read(m.ADDR_STATUS, mask=0)
            case.read(m.ADDR_RESULT, mask=0)
        case.finish_search()
    case.ctl_op(OP_EDGE_SIDES, SIDES_BUSY | SIDES_RESULT | SIDES_BOUNDARY)
    case.end()
    return case


# MIXED RANDOM SCENARIO

def case_mixed(name, seed):
    case = Case(name, seed=seed, watchdog_us=600)
    rng = case.rng
    tags = [0x0E1E_0000 + i for i in range(6)]
    block = rng.randrange(1024)
    for _ in range(rng.randrange(150, 260)):
        records = case.filler(rng.randrange(0, 3))
        for tag in tags:
            if rng.random() < 0.12:
                records.append(case.record(address=tag))
        case.block(block, records)
        block = (block + 1) % 1024
    case.sync()
    for round_number in range(3):
        terms = [term_addr(tag) for tag in rng.sample(tags, 4)]
        span = case.stamp
        terms.append(term_window(rng.randrange(span), span))
        terms.append(m.Term(tid=rng.getrandbits(16), fields=2))
        table = [rng.randrange(2) for _ in range(TABLE_SIZE)]
        table[0] = 0
        case.configure(terms, table)
        case.load()
        for _ in range(5):
            lo = rng.randrange(1024)
            hi = rng.randrange(lo, 1024) if rng.random() < 0.7 else 1023
            link_en = rng.random() < 0.4
            ready = (1, 256) if rng.random() < 0.5 else (2, rng.randrange(20, 256))
            case.search(lo, hi, link_en=link_en, link=rng.randrange(4), ready=ready, timeout=40000)
        for _ in range(rng.randrange(5, 40)):
            case.block(block, case.filler(1) + [case.record(address=rng.choice(tags))])
            block = (block + 1) % 1024
        case.sync()
    case.end()
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "basic": case_basic,
    "wrap": case_wrap,
    "links": case_links,
    "closes": case_closes,
    "backpressure": case_backpressure,
    "core_reset": case_core_reset,
    "apb_reset": case_apb_reset,
    "both_resets": case_both_resets,
    "test_mode": case_test_mode,
    "mixed1": lambda: case_mixed("mixed1", 1001),
    "mixed2": lambda: case_mixed("mixed2", 1002),
    "capture_order": case_capture_order,
    "end_report": case_end_report,
}


def main():
    names = sys.argv[1:] or list(CASE_BUILDERS)
    for name in names:
        case = CASE_BUILDERS[name]()
        case.write_files()
        print(f"{name}: {len(case.ctl)} control and {len(case.cap)} capture operations, "
              f"{case.searches} searches")


if __name__ == "__main__":
    main()
