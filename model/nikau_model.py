HIST_BITS = 512
HIST_MASK = (1 << HIST_BITS) - 1
PC_MASK = (1 << 47) - 1
TABLES = 8
SETS = 512
REGIONS = 32
BANKS = 4
SET_REGISTERS = 3

RESET_LENGTHS = [8, 16, 32, 64, 128, 192, 320, 512]
CTRL_RESET = 0x3
ID_VALUE = 0x49540100

ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_ID = 0x008
ADDR_TBL_DIS = 0x014
ADDR_HIST_LEN = 0x040

OP_NONE = 0
OP_PROVIDER = 1
OP_ALLOCATE = 2


def push_footprint(history, footprint):
    return ((history << 4) | (footprint & 0xF)) & HIST_MASK


def fold(history, pc, length):
    masked = history & ((1 << length) - 1)
    fold9 = 0
    value = masked
    while value:
        fold9 ^= value & 0x1FF
        value >>= 9
    fold8 = 0
    value = masked
    while value:
        fold8 ^= value & 0xFF
        value >>= 8
    low = pc & 0x1FF
    pc_index = (((low & 0xF) << 5) | (low >> 4)) ^ ((pc >> 9) & 0x1FF)
    pc_tag = ((pc >> 18) & 0x1FF) ^ ((pc >> 27) & 0x1FF) ^ ((pc >> 36) & 0x1FF) ^ ((pc >> 45) & 0x3) ^ ((pc >> 9) & 0x1FF)
    index = fold9 ^ pc_index
    raw = fold8 ^ pc_tag
    tag = raw if raw else 1
    return index, tag, raw


def bank_of(index):
    return index & 0x3


def lookup1_history(history, fp_valid, fp):
    if fp_valid:
        return push_footprint(history, fp)
    return history


# ENTRY FIELDS

def pack_entry(tag, conf, useful, region, offset):
    return (tag << 23) | (conf << 21) | (useful << 20) | (region << 15) | offset


def unpack_entry(word):
    return {
        "tag": (word >> 23) & 0x1FF,
        "conf": (word >> 21) & 0x3,
        "useful": (word >> 20) & 0x1,
        "region": (word >> 15) & 0x1F,
        "offset": word & 0x7FFF,
    }


class Prediction:
    def __init__(self, valid=0, target=0, meta=0):
        self.valid = valid
        self.target = target
        self.meta = meta

    def as_tuple(self):
        return (self.valid, self.target, self.meta)


class NikauItp:
    def __init__(self):
        self.apb_reset()
        self.core_reset()

    # RESETS

    def apb_reset(self):
        self.ctrl = CTRL_RESET
        self.hist_len = list(RESET_LENGTHS)
        self.tbl_dis = 0

    def core_reset(self):
        self.tables = [[[0, 0] for _ in range(SETS)] for _ in range(TABLES)]
        self.region_valid = [0] * REGIONS
        self.region_upper = [0] * REGIONS
        self.region_pointer = 0
        self.retired_history = 0
        self.held = [[SetRegisters() for _ in range(BANKS)] for _ in range(TABLES)]
        self.accesses = []
        self.disabled = 0

    # CONFIGURATION IN USE

    # The lengths and CTRL act at once, because every case waits for the transfer before it relies
    # on them. The table mask keeps its core copy, which changes only when the transfer arrives.
    def deliver_config(self):
        self.disabled = self.tbl_dis

    def config_pending(self):
        return int(self.disabled != self.tbl_dis)

    def lengths(self):
        return list(self.hist_len)

    def pred_en(self):
        return self.ctrl & 1

    def train_en(self):
        return (self.ctrl >> 1) & 1

    # APB REGISTERS

    def apb_read(self, addr):
        word = addr & 0xFFC
        if word == ADDR_CTRL:
            return self.ctrl, 0
        if word == ADDR_STATUS:
            return 0x1 | (self.config_pending() << 1), 0
        if word == ADDR_ID:
            return ID_VALUE, 0
        if word == ADDR_TBL_DIS:
            return self.tbl_dis, 0
        if ADDR_HIST_LEN <= word < ADDR_HIST_LEN + 4 * TABLES:
            return self.hist_len[(word - ADDR_HIST_LEN) >> 2], 0
        return 0, 1

    def apb_write(self, addr, data, strb):
        word = addr & 0xFFC
        if word == ADDR_CTRL:
            self.ctrl = merge_bytes(self.ctrl, data, strb) & 0x3
            return 0
        if word == ADDR_TBL_DIS:
            self.tbl_dis = merge_bytes(self.tbl_dis, data, strb) & 0xFF
            return 0
        if ADDR_HIST_LEN <= word < ADDR_HIST_LEN + 4 * TABLES:
            table = (word - ADDR_HIST_LEN) >> 2
            value = merge_bytes(self.hist_len[table], data, strb) & 0x3FF
            if value > 512:
                return 1
            self.hist_len[table] = value
            return 0
        return 1

    # LOOKUP

    def table_read(self, table, history, pc):
        index, tag, _ = fold(history, pc, self.hist_len[table])
        ways = self.tables[table][index]
        for way in ways:
            if way and unpack_entry(way)["tag"] == tag:
                return unpack_entry(way)
        return None

    def lookup_pair(self, valid, pc0, pc1, history, fp_valid, fp, forced=(), initializing=False,
                    disabled=None):
        """Predictions of both lookup ports for one cycle.

        forced lists (table, bank) pairs taken by a forced update in that cycle, and disabled
        replaces the core copy of the table mask.
        """
        if disabled is None:
            disabled = self.disabled
        histories = [history, lookup1_history(history, fp_valid, fp)]
        pcs = [pc0 & PC_MASK, pc1 & PC_MASK]
        results = []
        for port in range(2):
            if not (valid >> port) & 1:
                results.append(Prediction())
                continue
            if initializing or not self.pred_en():
                results.append(Prediction())
                continue
            hits = [None] * TABLES
            skip = 0
            for table in range(TABLES):
                index, _, _ = fold(histories[port], pcs[port], self.hist_len[table])
                bank = bank_of(index)
                skipped = (table, bank) in forced
                if port == 1 and valid & 1:
                    other, _, _ = fold(histories[0], pcs[0], self.hist_len[table])
                    if bank_of(other) == bank:
                        skipped = True
                if skipped:
                    skip |= 1 << table
                    continue
                if (disabled >> table) & 1:
                    continue
                hits[table] = self.table_read(table, histories[port], pcs[port])
            results.append(self.select(hits, skip))
        return results

    def select(self, hits, skip):
        hit_tables = [t for t in range(TABLES) if hits[t] is not None]
        if not hit_tables:
            return Prediction(0, 0, skip << 4)
        provider = hit_tables[-1]
        chosen = hits[provider]
        if chosen["conf"] == 0 and len(hit_tables) > 1:
            chosen = hits[hit_tables[-2]]
        target = (self.region_upper[chosen["region"]] << 15) | chosen["offset"]
        return Prediction(1, target, (skip << 4) | 0x8 | provider)

    # TRAINING

    def retire(self, taken, fp0, fp1, ijmp_valid, slot, pc, target, mispredict, meta):
        """One accepted retire group; the jump is dispatched at once."""
        history = self.retired_history
        if taken & 1:
            history = push_footprint(history, fp0)
        after_slot0 = history
        if taken & 2:
            history = push_footprint(history, fp1)
        paired = self.retired_history if slot == 0 else after_slot0
        self.retired_history = history
        if ijmp_valid:
            self.dispatch(pc & PC_MASK, paired, target & PC_MASK, mispredict, meta)
        return paired

    def operations(self, mispredict, meta, disabled=None):
        if disabled is None:
            disabled = self.disabled
        enabled = [t for t in range(TABLES) if not (disabled >> t) & 1]
        ops = [OP_NONE] * TABLES
        hit = (meta >> 3) & 1
        provider = meta & 0x7
        skip = (meta >> 4) & 0xFF
        if hit and provider in enabled:
            ops[provider] = OP_PROVIDER
        longer = [t for t in enabled if not hit or t > provider]
        if mispredict and longer:
            choice = next((t for t in longer if not (skip >> t) & 1), longer[0])
            ops[choice] = OP_ALLOCATE
        return ops

    def region_lookup(self, upper):
        for index in range(REGIONS):
            if self.region_valid[index] and self.region_upper[index] == upper:
                return index, False
        index = self.region_pointer
        self.region_valid[index] = 1
        self.region_upper[index] = upper
        self.region_pointer = (index + 1) % REGIONS
        return index, True

    def region_present(self, upper):
        return any(self.region_valid[i] and self.region_upper[i] == upper for i in range(REGIONS))

    def dispatch(self, pc, history, target, mispredict, meta):
        if not self.train_en():
            return
        region, _ = self.region_lookup(target >> 15)
        offset = target & 0x7FFF
        ops = self.operations(mispredict, meta)
        for table in range(TABLES):
            if ops[table] != OP_NONE:
                self.update_table(table, ops[table], history, pc, region, offset)

    def update_table(self, table, op, history, pc, region, offset):
        index, tag, _ = fold(history, pc, self.hist_len[table])
        bank = bank_of(index)
        kind, register = self.held[table][bank].access(index >> 2)
        self.accesses.append((table, bank, index >> 2, kind, register))
        ways = self.tables[table][index]
        match = next((w for w in range(2) if ways[w] and unpack_entry(ways[w])["tag"] == tag), None)
        if match is not None:
            ways[match] = provider_update(ways[match], region, offset)
            return
        if op == OP_PROVIDER:
            return
        entries = [unpack_entry(w) for w in ways]
        victim = next((w for w in range(2) if entries[w]["tag"] == 0), None)
        if victim is None:
            victim = next((w for w in range(2) if entries[w]["useful"] == 0), None)
        if victim is None:
            for w in range(2):
                ways[w] &= ~(1 << 20)
            return
        ways[victim] = pack_entry(tag, 0, 0, region, offset)


class SetRegisters:
    """Rows held in one bank's set registers, as updates reach them in arrival order."""

    def __init__(self):
        self.rows = [None] * SET_REGISTERS
        self.order = []  # registers in use order, least recently used first

    def access(self, row):
        if row in self.rows:
            register = self.rows.index(row)
            kind = "merge"
            self.order.remove(register)
        else:
            register = self.rows.index(None) if None in self.rows else self.order.pop(0)
            self.rows[register] = row
            kind = "read"
        self.order.append(register)
        return kind, register


def provider_update(word, region, offset):
    entry = unpack_entry(word)
    if entry["region"] == region and entry["offset"] == offset:
        entry["conf"] = min(entry["conf"] + 1, 3)
        entry["useful"] = 1
    elif entry["conf"] > 0:
        entry["conf"] -= 1
        entry["useful"] = 0
    else:
        entry["region"] = region
        entry["offset"] = offset
        entry["useful"] = 0
    return pack_entry(entry["tag"], entry["conf"], entry["useful"], entry["region"], entry["offset"])


def merge_bytes(old, data, strb):
    value = old
    for byte in range(4):
        if (strb >> byte) & 1:
            mask = 0xFF << (8 * byte)
            value = (value & ~mask) | (data & mask)
    return value
