from dataclasses import dataclass, field

# HASH MATRIX
HASH_ROWS = (
    0x17A946602, 0x1399DAB3C, 0x06988F668, 0x18F76DC87, 0x1E82D2FEF, 0x1EAEED19B,
    0x146752B5C, 0x0A57B7700, 0x10C56A92D, 0x11251310B, 0x182FE3A4A,
)

# SIZES
BANKS = 4
ROWS = 512
SLOTS = 512
FEATURES = 16
MAP_CHILDREN = 12288

# REDUCE OPERATIONS
OP_MAX = 0
OP_SUM = 1

# CHILD STATUS
MAPPED = 0
FULL = 1
PROBE = 2

# MAP STREAM
TUSER_COORD = 1
TUSER_MAP = 2
DROPPED_INDEX = 0x7FF
PAD_ENTRY = 0xFFFF


def parent_key(x, y, z):
    return ((z >> 1) & 0x7FF) << 22 | ((y >> 1) & 0x7FF) << 11 | ((x >> 1) & 0x7FF)


def key_coords(key):
    return key & 0x7FF, (key >> 11) & 0x7FF, (key >> 22) & 0x7FF


def key_hash(key):
    value = 0
    for i, row in enumerate(HASH_ROWS):
        value |= ((key & row).bit_count() & 1) << i
    return value


def bank_and_row(key):
    value = key_hash(key)
    return value & 3, value >> 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


# CHILD BEAT
def child_tdata(x, y, z, features, spare=0):
    # spare fills the bits of [63:0] that the block ignores
    data = spare & 0xFFFF_F000_F000_F000
    data |= (x & 0xFFF) | (y & 0xFFF) << 16 | (z & 0xFFF) << 32
    for k, value in enumerate(features):
        data |= (value & 0xFF) << (64 + 8 * k)
    return data


def decode_child(tdata):
    x = tdata & 0xFFF
    y = (tdata >> 16) & 0xFFF
    z = (tdata >> 32) & 0xFFF
    features = [to_signed(tdata >> (64 + 8 * k), 8) for k in range(FEATURES)]
    return x, y, z, features


@dataclass
class Lookup:
    status: int
    slot: int = 0
    new: bool = False
    row: int = 0      # row that holds the key, or the last row read


class Bank:
    def __init__(self, op, probe_limit):
        self.op = op
        self.probe_limit = probe_limit
        self.rows = [[None, None] for _ in range(ROWS)]   # bucket = (key, slot)
        self.keys = []                                    # by slot
        self.features = []                                # by slot

    def lookup(self, key, home):
        for step in range(self.probe_limit + 1):
            row = (home + step) % ROWS
            buckets = self.rows[row]
            for bucket in buckets:
                if bucket is not None and bucket[0] == key:
                    return Lookup(MAPPED, bucket[1], False, row)
            if None in buckets:
                if len(self.keys) == SLOTS:
                    return Lookup(FULL, row=row)
                slot = len(self.keys)
                buckets[buckets.index(None)] = (key, slot)
                self.keys.append(key)
                self.features.append(None)
                return Lookup(MAPPED, slot, True, row)
        return Lookup(PROBE, row=(home + self.probe_limit) % ROWS)

    def reduce(self, slot, new, child_features):
        if new:
            self.features[slot] = list(child_features)
            return
        row = self.features[slot]
        for k, value in enumerate(child_features):
            if self.op == OP_MAX:
                row[k] = max(row[k], value)
            else:
                row[k] = saturate16(row[k] + value)


@dataclass
class TileResult:
    banks: list
    children: int
    mapped: list = field(default_factory=list)    # (bank, Lookup) per child below the map limit
    feat_beats: list = field(default_factory=list)  # (tdata, tlast)
    map_beats: list = field(default_factory=list)   # (tuser, tdata, tlast)

    @property
    def parents_per_bank(self):
        return [len(bank.keys) for bank in self.banks]

    @property
    def parents(self):
        return sum(self.parents_per_bank)

    @property
    def dropped(self):
        return sum(1 for _, result in self.mapped if result.status != MAPPED)

    @property
    def overflow(self):
        return self.children - len(self.mapped)

    def dense_base(self, bank):
        return sum(self.parents_per_bank[:bank])


def run_tile(beats, op, probe_limit):
    """Run one tile of child tdata words and return the expected output beats."""
    banks = [Bank(op, probe_limit) for _ in range(BANKS)]
    result = TileResult(banks, len(beats))

    # LOOKUP AND REDUCE
    for tdata in beats[:MAP_CHILDREN]:
        x, y, z, features = decode_child(tdata)
        key = parent_key(x, y, z)
        bank_index, home = bank_and_row(key)
        bank = banks[bank_index]
        lookup = bank.lookup(key, home)
        if lookup.status == MAPPED:
            bank.reduce(lookup.slot, lookup.new, features)
        result.mapped.append((bank_index, lookup))

    # FEATURE STREAM
    rows = [row for bank in banks for row in bank.features]
    for index, row in enumerate(rows):
        tdata = 0
        for k, value in enumerate(row):
            tdata |= (value & 0xFFFF) << (16 * k)
        result.feat_beats.append((tdata, index == len(rows) - 1))

    # COORDINATE BEATS
    for key in (key for bank in banks for key in bank.keys):
        px, py, pz = key_coords(key)
        result.map_beats.append((TUSER_COORD, pz << 32 | py << 16 | px, False))

    # MAP BEATS
    entries = []
    for bank_index, lookup in result.mapped:
        if lookup.status == MAPPED:
            entries.append(result.dense_base(bank_index) + lookup.slot)
        else:
            entries.append(lookup.status << 14 | DROPPED_INDEX)
    while len(entries) % 4:
        entries.append(PAD_ENTRY)
    for start in range(0, len(entries), 4):
        tdata = 0
        for e in range(4):
            tdata |= entries[start + e] << (16 * e)
        result.map_beats.append((TUSER_MAP, tdata, start + 4 == len(entries)))

    return result
