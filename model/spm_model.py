"""Reference model of spm_cache as seen at its ports and registers."""

from dataclasses import dataclass, field

LINE_BYTES = 64
HALF_BYTES = 32
SETS = 128
WAYS = 4
MAX_HELD = 3

# Descriptor operations and completion codes
OP_FETCH, OP_LOCK, OP_PIN, OP_RELEASE = 0, 1, 2, 3
ST_OK, ST_HOLD_LIMIT, ST_RANGE, ST_BUS_ERROR, ST_ECC_ERROR = 0, 1, 2, 3, 4

# Register word addresses
REG_ID = 0x00
REG_CTRL = 0x01
REG_ECC_INJECT = 0x02
REG_ECC_CORR_CNT = 0x03
REG_ECC_UNCORR_CNT = 0x04
REG_ECC_LAST = 0x05
REG_DSC_ERR_CNT = 0x06
REG_LS0_HIT_CNT = 0x07
REG_LS0_MISS_CNT = 0x08
REG_LS1_HIT_CNT = 0x09
REG_LS1_MISS_CNT = 0x0A
REG_MAINT = 0x0B
REG_STATUS = 0x0C
REG_WB_ERR_CNT = 0x0D

ID_VALUE = 0x5350_0100
ECC_INJECT_MASK = 0x8001_1F1F

# Tag entry fields
TAG_BITS = 19
BIT_VALID = 19
BIT_DIRTY = 20
BIT_LOCK = 21
BIT_PIN = 22
MASK32 = 0xFFFF_FFFF


# SEC-DED code

def _hsiao_columns():
    weight3 = [v for v in range(64) if bin(v).count("1") == 3]
    weight5 = [v for v in range(64) if bin(v).count("1") == 5]
    return weight3 + weight5


DATA_COLUMNS = _hsiao_columns()
assert len(DATA_COLUMNS) == 26


def check_bits(data26):
    check = 0
    for i, column in enumerate(DATA_COLUMNS):
        if (data26 >> i) & 1:
            check ^= column
    return check


def encode(data26):
    data26 &= (1 << 26) - 1
    return (check_bits(data26) << 26) | data26


def syndrome(entry):
    return check_bits(entry & ((1 << 26) - 1)) ^ (entry >> 26)


def decode(entry):
    """Return (corrected entry, single error, double error)."""
    s = syndrome(entry)
    if s == 0:
        return entry, False, False
    if bin(s).count("1") % 2 == 0:
        return entry, False, True
    if s in DATA_COLUMNS:
        return entry ^ (1 << DATA_COLUMNS.index(s)), True, False
    # The remaining odd syndromes are the check bits' own columns.
    return entry ^ (1 << (26 + s.bit_length() - 1)), True, False


def entry_data(tag, valid=1, dirty=0, lock=0, pin=0):
    data = (tag & ((1 << TAG_BITS) - 1)) | (valid << BIT_VALID) | (dirty << BIT_DIRTY)
    return data | (lock << BIT_LOCK) | (pin << BIT_PIN)


def make_entry(tag, valid=1, dirty=0, lock=0, pin=0):
    return encode(entry_data(tag, valid, dirty, lock, pin))


def field_of(entry, bit):
    return (entry >> bit) & 1


def tag_of(entry):
    return entry & ((1 << TAG_BITS) - 1)


# Backing memory

def default_word(word_address):
    """Contents of a never-written 32-bit word (word_address = byte address >> 2)."""
    return ((word_address * 0x9E37_79B1) ^ 0x5A5A_5A5A) & MASK32


def default_line(line):
    out = bytearray()
    for k in range(LINE_BYTES // 4):
        out += default_word(line * 16 + k).to_bytes(4, "little")
    return out


class Memory:
    """Byte-exact image of what the AXI subordinate holds, one entry per line."""

    def __init__(self):
        self.lines = {}

    def line(self, line):
        if line not in self.lines:
            self.lines[line] = default_line(line)
        return self.lines[line]

    def read_half(self, half_address):
        start = (half_address & 1) * HALF_BYTES
        return bytes(self.line(half_address >> 1)[start:start + HALF_BYTES])

    def write_half(self, half_address, data, strobe):
        image = self.line(half_address >> 1)
        start = (half_address & 1) * HALF_BYTES
        for i in range(HALF_BYTES):
            if (strobe >> i) & 1:
                image[start + i] = data[i]


@dataclass
class Response:
    data: bytes = bytes(HALF_BYTES)
    error: bool = False
    hit: bool = False


@dataclass
class BusLog:
    fills: list = field(default_factory=list)
    writebacks: list = field(default_factory=list)
    uncached_reads: list = field(default_factory=list)
    uncached_writes: list = field(default_factory=list)


class SpmModel:
    """One request at a time, each running to completion before the next starts.

    Tag entries keep their check bits, so injected errors decode as they would
    in the macros. The victim choice among several valid free ways is the PLRU
    tree's, and plru_ambiguous records that a result depended on it. There is no
    timing, so the order in which the lanes take the last free MSHR does not
    show here.
    """

    def __init__(self):
        self.memory = Memory()
        self.read_errors = []
        self.write_errors = []
        self.bus = BusLog()
        self.plru_ambiguous = False
        self.reset()

    # Resets and whole-cache events

    def reset(self):
        self.entries = [[0] * WAYS for _ in range(SETS)]
        self.data = [[bytearray(LINE_BYTES) for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS
        self.ctrl = 1
        self.ecc_inject = 0
        self.ecc_corr = 0
        self.ecc_uncorr = 0
        self.ecc_last = 0
        self.dsc_err = 0
        self.hits = [0, 0]
        self.misses = [0, 0]
        self.wb_err = 0
        self.kept = [None, None]
        self.hidden = [{}, {}]

    def bist(self):
        """A finished BIST leaves the cache empty; registers keep their values."""
        self.kept = [None, None]
        self.hidden = [{}, {}]
        self.entries = [[0] * WAYS for _ in range(SETS)]
        self.data = [[bytearray(LINE_BYTES) for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS

    # AXI side

    @staticmethod
    def _overlaps(ranges, low, high):
        return any(lo <= high and low <= hi for lo, hi in ranges)

    def _read_fails(self, low, size):
        return self._overlaps(self.read_errors, low, low + size - 1)

    def _write_fails(self, low, size):
        return self._overlaps(self.write_errors, low, low + size - 1)

    def _writeback(self, line, image):
        self.bus.writebacks.append(line)
        if self._write_fails(line * LINE_BYTES, LINE_BYTES):
            self.wb_err = (self.wb_err + 1) & MASK32
            return
        self.memory.lines[line] = bytearray(image)

    # Tag array

    def _tag_write(self, set_index, way, data26, install=False):
        clean = encode(data26)
        entry = clean
        if self.ecc_inject >> 31:
            entry ^= 1 << (self.ecc_inject & 0x1F)
            if (self.ecc_inject >> 16) & 1:
                entry ^= 1 << ((self.ecc_inject >> 8) & 0x1F)
            self.ecc_inject &= ~(1 << 31) & MASK32
        half = set_index % 2
        if self.kept[half] == set_index:
            if install:
                # Lookups read the kept copy, which takes the entry without an injected error.
                self.entries[set_index][way] = clean
                self.hidden[half].pop(way, None)
                if entry != clean:
                    self.hidden[half][way] = entry
                return
            self._end_kept(half)
        self.entries[set_index][way] = entry

    def _end_kept(self, half):
        """The macro's own words show again once the kept copy of a half has gone."""
        for way, entry in self.hidden[half].items():
            self.entries[self.kept[half]][way] = entry
        self.kept[half] = None
        self.hidden[half] = {}

    def _update(self, set_index, way, install=False, **bits):
        data = self.entries[set_index][way] & ((1 << 26) - 1)
        positions = {"valid": BIT_VALID, "dirty": BIT_DIRTY, "lock": BIT_LOCK, "pin": BIT_PIN}
        for name, value in bits.items():
            data = (data & ~(1 << positions[name])) | (value << positions[name])
        self._tag_write(set_index, way, data, install)

    def _check_set(self, set_index):
        """ECC check of the four ways; returns False when the request must end in error."""
        decoded = [decode(e) for e in self.entries[set_index]]
        doubles = [w for w, d in enumerate(decoded) if d[2]]
        if doubles:
            way = doubles[0]
            raw = self.entries[set_index][way]
            self.ecc_uncorr = (self.ecc_uncorr + 1) & MASK32
            self.ecc_last = self._last_info(set_index, way, True, raw)
            for w in doubles:
                self.entries[set_index][w] = 0
            return False
        singles = [w for w, d in enumerate(decoded) if d[1]]
        if singles:
            way = singles[0]
            self.ecc_corr = (self.ecc_corr + 1) & MASK32
            self.ecc_last = self._last_info(set_index, way, False, decoded[way][0])
            for w in singles:
                self.entries[set_index][w] = decoded[w][0]
            half = set_index % 2
            if self.kept[half] is not None:
                self._end_kept(half)
            self.kept[half] = set_index
        return True

    @staticmethod
    def _last_info(set_index, way, double, entry):
        value = set_index | (way << 7) | (int(double) << 9)
        value |= field_of(entry, BIT_DIRTY) << 10
        value |= field_of(entry, BIT_LOCK) << 11
        value |= field_of(entry, BIT_PIN) << 12
        return value | (1 << 31)

    def _find(self, line):
        set_index = line % SETS
        tag = line >> 7
        for way, entry in enumerate(self.entries[set_index]):
            if field_of(entry, BIT_VALID) and tag_of(entry) == tag:
                return way
        return None

    def _held(self, set_index, way):
        entry = self.entries[set_index][way]
        return field_of(entry, BIT_VALID) and (field_of(entry, BIT_LOCK) or field_of(entry, BIT_PIN))

    def held_count(self, set_index):
        return sum(1 for w in range(WAYS) if self._held(set_index, w))

    def _touch(self, set_index, way):
        tree = self.plru[set_index]
        if way < 2:
            tree = (tree | 1) & ~2 | (2 if way == 0 else 0)
        else:
            tree = (tree & ~1) & ~4 | (4 if way == 2 else 0)
        self.plru[set_index] = tree

    def _victim(self, set_index):
        free = [w for w in range(WAYS) if not self._held(set_index, w)]
        if not free:
            return None
        for way in free:
            if not field_of(self.entries[set_index][way], BIT_VALID):
                return way
        if len(free) > 1:
            # The choice among valid free ways is the PLRU tree's, which the
            # directed cases do not depend on.
            self.plru_ambiguous = True
        tree = self.plru[set_index]
        if tree & 1:
            order = [2 + ((tree >> 2) & 1), 3 - ((tree >> 2) & 1), 0, 1]
        else:
            order = [(tree >> 1) & 1, 1 - ((tree >> 1) & 1), 2, 3]
        return next(way for way in order if way in free)

    def _allocate(self, line, pin=False):
        """Evict a victim and install the line; returns (way, bus error)."""
        set_index = line % SETS
        way = self._victim(set_index)
        entry = self.entries[set_index][way]
        victim_valid = field_of(entry, BIT_VALID)
        if victim_valid and field_of(entry, BIT_DIRTY):
            victim_line = (tag_of(entry) << 7) | set_index
            self._writeback(victim_line, self.data[set_index][way])
        if pin:
            self.data[set_index][way] = bytearray(LINE_BYTES)
            self._tag_write(set_index, way, entry_data(line >> 7, pin=1), install=True)
            self._touch(set_index, way)
            return way, False
        self.bus.fills.append(line)
        if self._read_fails(line * LINE_BYTES, LINE_BYTES):
            if victim_valid:
                self._tag_write(set_index, way, 0, install=True)
            return None, True
        self.data[set_index][way] = bytearray(self.memory.line(line))
        self._tag_write(set_index, way, entry_data(line >> 7), install=True)
        self._touch(set_index, way)
        return way, False

    # Load/store ports

    def load(self, port, address):
        return self._access(port, address, False, bytes(HALF_BYTES), 0)

    def store(self, port, address, data, strobe):
        return self._access(port, address, True, data, strobe)

    def _access(self, port, address, write, data, strobe):
        line = address >> 6
        set_index = line % SETS
        if not self._check_set(set_index):
            return Response(error=True)
        way = self._find(line)
        hit = way is not None
        if not hit:
            if not self.ctrl & 1:
                response = self._uncached(address, write, data, strobe)
                self._count(port, False, response.error)
                return response
            way, failed = self._allocate(line)
            if failed:
                return Response(error=True)
            # The replay is a new lookup, so it sees an error injected into the install.
            if not self._check_set(set_index):
                return Response(error=True)
            way = self._find(line)
        self._count(port, hit, False)
        self._touch(set_index, way)
        image = self.data[set_index][way]
        base = ((address >> 5) & 1) * HALF_BYTES
        if not write:
            return Response(bytes(image[base:base + HALF_BYTES]), False, hit)
        for i in range(HALF_BYTES):
            if (strobe >> i) & 1:
                image[base + i] = data[i]
        entry = self.entries[set_index][way]
        if not field_of(entry, BIT_PIN) and not field_of(entry, BIT_DIRTY):
            self._update(set_index, way, dirty=1)
        return Response(bytes(HALF_BYTES), False, hit)

    def _count(self, port, hit, error):
        if error:
            return
        if hit:
            self.hits[port] = (self.hits[port] + 1) & MASK32
        else:
            self.misses[port] = (self.misses[port] + 1) & MASK32

    def _uncached(self, address, write, data, strobe):
        half_address = address >> 5
        if write:
            self.bus.uncached_writes.append(half_address)
            if self._write_fails(half_address * HALF_BYTES, HALF_BYTES):
                return Response(error=True)
            self.memory.write_half(half_address, data, strobe)
            return Response()
        self.bus.uncached_reads.append(half_address)
        if self._read_fails(half_address * HALF_BYTES, HALF_BYTES):
            return Response(error=True)
        return Response(self.memory.read_half(half_address))

    # Descriptors

    def descriptor(self, op, first, last):
        status = self._descriptor(op, first, last)
        if status:
            self.dsc_err = (self.dsc_err + 1) & MASK32
        return status

    def _descriptor(self, op, first, last):
        if first > last:
            return ST_RANGE
        for line in range(first, last + 1):
            status = self._descriptor_line(op, line)
            if status:
                return status
        return ST_OK

    def _descriptor_line(self, op, line):
        set_index = line % SETS
        if not self._check_set(set_index):
            return ST_ECC_ERROR
        way = self._find(line)
        held = way is not None and self._held(set_index, way)
        if op in (OP_LOCK, OP_PIN) and not held and self.held_count(set_index) >= MAX_HELD:
            return ST_HOLD_LIMIT
        if op == OP_RELEASE:
            if way is None:
                return ST_OK
            entry = self.entries[set_index][way]
            if field_of(entry, BIT_PIN):
                self._tag_write(set_index, way, 0)
            elif field_of(entry, BIT_LOCK):
                self._update(set_index, way, lock=0)
            return ST_OK
        if op == OP_PIN:
            if way is None:
                self._allocate(line, pin=True)
                return ST_OK
            entry = self.entries[set_index][way]
            if field_of(entry, BIT_PIN):
                return ST_OK
            if field_of(entry, BIT_DIRTY):
                self._writeback(line, self.data[set_index][way])
            self._update(set_index, way, install=True, pin=1, dirty=0)
            return ST_OK
        if way is None:
            way, failed = self._allocate(line)
            if failed:
                return ST_BUS_ERROR
            if not self._check_set(set_index):
                return ST_ECC_ERROR
            way = self._find(line)
        if op == OP_LOCK and not field_of(self.entries[set_index][way], BIT_LOCK):
            self._update(set_index, way, lock=1)
        return ST_OK

    # Maintenance

    def maintenance(self):
        for set_index in range(SETS):
            if not any(self.entries[set_index]):
                continue
            # A double-bit error invalidates its way and the walk carries on with the others.
            self._check_set(set_index)
            for way in range(WAYS):
                entry = self.entries[set_index][way]
                if not field_of(entry, BIT_VALID) or self._held(set_index, way):
                    continue
                dirty = field_of(entry, BIT_DIRTY)
                if dirty:
                    self._writeback((tag_of(entry) << 7) | set_index, self.data[set_index][way])
                self._tag_write(set_index, way, 0, install=dirty)

    # Register port

    def reg_read(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl,
            REG_ECC_INJECT: self.ecc_inject,
            REG_ECC_CORR_CNT: self.ecc_corr,
            REG_ECC_UNCORR_CNT: self.ecc_uncorr,
            REG_ECC_LAST: self.ecc_last,
            REG_DSC_ERR_CNT: self.dsc_err,
            REG_LS0_HIT_CNT: self.hits[0],
            REG_LS0_MISS_CNT: self.misses[0],
            REG_LS1_HIT_CNT: self.hits[1],
            REG_LS1_MISS_CNT: self.misses[1],
            REG_MAINT: 0,
            REG_STATUS: 1,
            REG_WB_ERR_CNT: self.wb_err,
        }
        return values.get(address, 0)

    def reg_write(self, address, value):
        value &= MASK32
        if address == REG_CTRL:
            self.ctrl = value & 1
        elif address == REG_ECC_INJECT:
            self.ecc_inject = value & ECC_INJECT_MASK
        elif address == REG_ECC_CORR_CNT:
            self.ecc_corr = value
        elif address == REG_ECC_UNCORR_CNT:
            self.ecc_uncorr = value
        elif address == REG_ECC_LAST:
            self.ecc_last = 0
        elif address == REG_DSC_ERR_CNT:
            self.dsc_err = value
        elif address == REG_LS0_HIT_CNT:
            self.hits[0] = value
        elif address == REG_LS0_MISS_CNT:
            self.misses[0] = value
        elif address == REG_LS1_HIT_CNT:
            self.hits[1] = value
        elif address == REG_LS1_MISS_CNT:
            self.misses[1] = value
        elif address == REG_MAINT and value & 1:
            self.maintenance()
        elif address == REG_WB_ERR_CNT:
            self.wb_err = value

    # Views for tests

    def line_state(self, line):
        """(way, entry fields) of a present line, or None."""
        way = self._find(line)
        if way is None:
            return None
        entry = self.entries[line % SETS][way]
        return way, {
            "dirty": field_of(entry, BIT_DIRTY),
            "lock": field_of(entry, BIT_LOCK),
            "pin": field_of(entry, BIT_PIN),
        }
