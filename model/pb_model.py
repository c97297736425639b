# Reference model of the Edremit-PB code, queues and registers

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

# GF(2^8) tables
POLY = 0x11D
ALPHA = 0x02

EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    EXP[_power + 255] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("no inverse of 0 in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def gf_pow(k):
    return EXP[k % 255]


# code geometry
BANKS = 10
DATA_BANKS = 8
BANK_BITS = 64
CELL_BITS = 512
CODEWORDS = 8
BANK_MASK = (1 << BANK_BITS) - 1
CELL_MASK = (1 << CELL_BITS) - 1


def cell_to_words(cell):
    return [(cell >> (BANK_BITS * bank)) & BANK_MASK for bank in range(DATA_BANKS)]


def words_to_cell(words):
    cell = 0
    for bank in range(DATA_BANKS):
        cell |= words[bank] << (BANK_BITS * bank)
    return cell


def codeword(words, index):
    return [(word >> (8 * index)) & 0xFF for word in words]


def syndromes(symbols, erased=()):
    s0 = 0
    s1 = 0
    for bank, symbol in enumerate(symbols):
        if bank in erased:
            continue
        s0 ^= symbol
        s1 ^= gf_mul(gf_pow(bank), symbol)
    return s0, s1


def erased_banks(mask):
    if mask < 0 or mask >> BANKS:
        raise ValueError(f"mask {mask:#x} is not a 10-bit value")
    banks = tuple(bank for bank in range(BANKS) if (mask >> bank) & 1)
    if len(banks) > 2:
        raise ValueError(f"mask {mask:#05x} erases more than two banks")
    return banks


def erasure_masks():
    masks = [0]
    masks += [1 << i for i in range(BANKS)]
    masks += [(1 << i) | (1 << j) for i in range(BANKS) for j in range(i + 1, BANKS)]
    return masks


def coefficients(mask):
    banks = erased_banks(mask)
    if len(banks) == 0:
        return 0, 1
    if len(banks) == 1:
        return gf_pow(banks[0]), 1
    i, j = banks
    denominator = gf_pow(i) ^ gf_pow(j)
    return gf_div(gf_pow(j), denominator), gf_inv(denominator)


# RS encoder
def check_symbols(data):
    s0, s1 = syndromes(list(data) + [0, 0])
    a, b = coefficients((1 << 8) | (1 << 9))
    c8 = gf_mul(a, s0) ^ gf_mul(b, s1)
    return c8, s0 ^ c8


def encode(cell):
    if cell < 0 or cell > CELL_MASK:
        raise ValueError("cell is not a 512-bit value")
    words = cell_to_words(cell) + [0, 0]
    for index in range(CODEWORDS):
        c8, c9 = check_symbols(codeword(words[:DATA_BANKS], index))
        words[8] |= c8 << (8 * index)
        words[9] |= c9 << (8 * index)
    return words


def check_value(cell):
    words = encode(cell)
    return (words[9] << BANK_BITS) | words[8]


# erasure decoder
def decode(words, mask):
    banks = erased_banks(mask)
    a, b = coefficients(mask)
    rebuilt = [0 if bank in banks else words[bank] for bank in range(BANKS)]
    error = 0
    for index in range(CODEWORDS):
        s0, s1 = syndromes(codeword(rebuilt, index), banks)
        lane = gf_mul(a, s0) ^ gf_mul(b, s1)
        if len(banks) == 0:
            if s0 or lane:
                error = 1
        elif len(banks) == 1:
            rebuilt[banks[0]] |= s0 << (8 * index)
            if lane:
                error = 1
        else:
            rebuilt[banks[0]] |= lane << (8 * index)
            rebuilt[banks[1]] |= (s0 ^ lane) << (8 * index)
    unchecked = 1 if len(banks) == 2 else 0
    return words_to_cell(rebuilt), error, unchecked


def inject(words, bank, pattern):
    if bank is None:
        return list(words)
    if not 0 <= bank < BANKS:
        raise ValueError(f"inject bank {bank} is not 0 to 9")
    flipped = list(words)
    flipped[bank] ^= pattern & BANK_MASK
    return flipped


def read(words, mask, inject_bank=None, pattern=0):
    return decode(inject(words, inject_bank, pattern), mask)


def read_cell(cell, mask, inject_bank=None, pattern=0):
    return read(encode(cell), mask, inject_bank, pattern)


# buffer sizes
QUEUES = 64
PARTS = 4
ROWS = 256
CELLS = PARTS * ROWS
VISIBILITY_EDGES = 2


@dataclass
class Settings:
    fail_mask: list = field(default_factory=lambda: [0] * PARTS)
    inject_en: list = field(default_factory=lambda: [0] * PARTS)
    inject_bank: list = field(default_factory=lambda: [0] * PARTS)
    inject_pattern: list = field(default_factory=lambda: [0] * PARTS)

    def copy(self):
        return Settings(list(self.fail_mask), list(self.inject_en),
                        list(self.inject_bank), list(self.inject_pattern))

    def outcome(self, part, cell):
        bank = self.inject_bank[part] if self.inject_en[part] else None
        return read_cell(cell, self.fail_mask[part], bank, self.inject_pattern[part])


@dataclass
class StoredCell:
    queue: int
    data: int
    start: int
    end: int
    nbytes: int
    part: int
    edge: int


@dataclass
class Response:
    queue: int
    empty: int
    data: int
    start: int
    end: int
    nbytes: int
    error: int
    unchecked: int
    part: int = None
    written: int = 0
    outcomes: dict = field(default_factory=dict)


class NotReady(RuntimeError):
    pass


# register map
ID_VALUE = 0x45504231
ID_ADDR = 0x000
PART_BASE = 0x100
PART_STRIDE = 0x20
FAIL_MASK_OFFSET = 0x00
INJ_CTRL_OFFSET = 0x04
INJ_PAT_LO_OFFSET = 0x08
INJ_PAT_HI_OFFSET = 0x0C
ERR_COUNT_OFFSET = 0x10


def register_at(addr):
    if not 0 <= addr < 0x1000:
        raise ValueError(f"paddr {addr:#x} is not a 12-bit value")
    if addr == ID_ADDR:
        return "ID", None
    offset = addr - PART_BASE
    if offset < 0 or offset >= PARTS * PART_STRIDE:
        return None, None
    part, local = divmod(offset, PART_STRIDE)
    names = {FAIL_MASK_OFFSET: "FAIL_MASK", INJ_CTRL_OFFSET: "INJ_CTRL",
             INJ_PAT_LO_OFFSET: "INJ_PAT_LO", INJ_PAT_HI_OFFSET: "INJ_PAT_HI",
             ERR_COUNT_OFFSET: "ERR_COUNT"}
    return names.get(local), part


class PacketBuffer:

    def __init__(self):
        self.core_in_reset = False
        self.apb_in_reset = False
        self.c_valid = True
        self.p_valid = True
        self.core_settings = Settings()
        self.apb_settings = Settings()
        self.reload_pending = False
        self.request_pending = False
        self.error_count = [0] * PARTS
        self.error_total = 0
        self._clear_queues()

    def _clear_queues(self):
        self.queues = [deque() for _ in range(QUEUES)]
        self.pending = deque()
        self.used = [0] * PARTS
        self.unplaced = 0
        self.recent_frees = deque()
        self.last_write_edge = None
        self.last_dequeue_edge = None

    # port readiness
    def core_ready(self):
        return not self.core_in_reset and self.c_valid

    def apb_ready(self):
        return not self.apb_in_reset and self.p_valid

    # resets
    def assert_core_reset(self):
        self.core_in_reset = True
        self.c_valid = False
        self.core_settings = Settings()
        self.error_count = [0] * PARTS
        self.error_total = 0
        self._clear_queues()

    def release_core_reset(self):
        self.core_in_reset = False
        if self.reload_pending:
            self._answer_reload()
        if self.p_valid:
            self.core_settings = self.apb_settings.copy()
            self.c_valid = True
        else:
            self.request_pending = True

    def assert_apb_reset(self):
        self.apb_in_reset = True
        self.p_valid = False
        self.reload_pending = False

    def release_apb_reset(self):
        self.apb_in_reset = False
        if self.core_in_reset:
            self.reload_pending = True
        else:
            self._answer_reload()

    def _answer_reload(self):
        self.reload_pending = False
        if self.c_valid:
            self.apb_settings = self.core_settings.copy()
        else:
            self.apb_settings = Settings()
            self.core_settings = Settings()
            self.c_valid = True
        self.p_valid = True
        if self.request_pending:
            self.request_pending = False
            self.core_settings = self.apb_settings.copy()
            self.c_valid = True

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    def apb_reset(self):
        self.assert_apb_reset()
        self.release_apb_reset()

    def both_reset(self):
        self.assert_core_reset()
        self.assert_apb_reset()
        self.release_apb_reset()
        self.release_core_reset()

    # write port
    def write(self, edge, queue, data, start=0, end=0, nbytes=64, part=None):
        if not self.core_ready():
            raise NotReady("wr_ready is low while the core is in reset or has no settings")
        if self.last_write_edge is not None and edge <= self.last_write_edge:
            raise ValueError("writes are accepted at most one per edge, in edge order")
        if self.last_dequeue_edge is not None and edge + VISIBILITY_EDGES <= self.last_dequeue_edge:
            raise ValueError("a write must be given before every dequeue that could see it")
        if not 0 <= queue < QUEUES:
            raise ValueError(f"queue {queue} out of range")
        if not 0 <= data <= CELL_MASK:
            raise ValueError("data is not a 512-bit value")
        if start not in (0, 1) or end not in (0, 1) or not 0 <= nbytes < 128:
            raise ValueError("start, end or bytes out of range")

        held, total = self.held_cells(edge)
        if total >= CELLS:
            raise OverflowError(f"write at edge {edge} finds all {CELLS} cells in use")
        if part is not None:
            if not 0 <= part < PARTS:
                raise ValueError(f"partition {part} out of range")
            if held[part] >= ROWS:
                raise OverflowError(f"write at edge {edge} finds partition {part} full")
            self.used[part] += 1
        else:
            self.unplaced += 1

        self.last_write_edge = edge
        self.pending.append(StoredCell(queue, data, start, end, nbytes, part, edge))

    # A cell freed by a dequeue accepted one edge before the write, or later, still counts as held,
    # because its address reaches the free list after that write has taken its pointer.
    def held_cells(self, edge):
        held = list(self.used)
        total = sum(self.used) + self.unplaced
        for free_edge, part in self.recent_frees:
            if free_edge + 1 >= edge:
                total += 1
                if part is not None:
                    held[part] += 1
        return held, total

    # dequeue port
    def dequeue(self, edge, queue):
        if not self.core_ready():
            raise NotReady("dq_ready is low while the core is in reset or has no settings")
        if self.last_dequeue_edge is not None and edge <= self.last_dequeue_edge:
            raise ValueError("dequeues are accepted at most one per edge, in edge order")
        if not 0 <= queue < QUEUES:
            raise ValueError(f"queue {queue} out of range")
        self.last_dequeue_edge = edge

        while self.pending and self.pending[0].edge + VISIBILITY_EDGES <= edge:
            cell = self.pending.popleft()
            self.queues[cell.queue].append(cell)
        while self.recent_frees and self.recent_frees[0][0] + VISIBILITY_EDGES < edge:
            self.recent_frees.popleft()

        if not self.queues[queue]:
            return Response(queue, 1, 0, 0, 0, 0, 0, 0)

        cell = self.queues[queue].popleft()
        if cell.part is None:
            self.unplaced -= 1
        else:
            self.used[cell.part] -= 1
        self.recent_frees.append((edge, cell.part))
        return self._response(cell)

    def _response(self, cell):
        parts = range(PARTS) if cell.part is None else [cell.part]
        outcomes = {part: self.core_settings.outcome(part, cell.data) for part in parts}
        response = Response(cell.queue, 0, None, cell.start, cell.end, cell.nbytes, None, None,
                            cell.part, cell.data, outcomes)
        if len(set(outcomes.values())) == 1:
            response.data, response.error, response.unchecked = next(iter(outcomes.values()))
        if response.error:
            self.error_total += 1
            if cell.part is not None:
                self.error_count[cell.part] = (self.error_count[cell.part] + 1) & 0xFFFFFFFF
        return response

    def visible(self, queue, edge):
        count = len(self.queues[queue])
        for cell in self.pending:
            if cell.queue == queue and cell.edge + VISIBILITY_EDGES <= edge:
                count += 1
        return count

    # APB port
    def apb_read(self, addr):
        if not self.apb_ready():
            raise NotReady("pready is low until the register file holds valid settings")
        name, part = register_at(addr)
        settings = self.apb_settings
        if name == "ID":
            return ID_VALUE, 0
        if name == "FAIL_MASK":
            return settings.fail_mask[part], 0
        if name == "INJ_CTRL":
            return (settings.inject_bank[part] << 4) | settings.inject_en[part], 0
        if name == "INJ_PAT_LO":
            return settings.inject_pattern[part] & 0xFFFFFFFF, 0
        if name == "INJ_PAT_HI":
            return settings.inject_pattern[part] >> 32, 0
        if name == "ERR_COUNT":
            return self.error_count[part], 0
        return 0, 1

    def apb_write(self, addr, data):
        if not self.apb_ready():
            raise NotReady("pready is low until the register file holds valid settings")
        if not 0 <= data <= 0xFFFFFFFF:
            raise ValueError("pwdata is not a 32-bit value")
        name, part = register_at(addr)
        settings = self.apb_settings
        if name == "FAIL_MASK":
            mask = data & 0x3FF
            if bin(mask).count("1") > 2:
                return 1
            settings.fail_mask[part] = mask
        elif name == "INJ_CTRL":
            bank = (data >> 4) & 0xF
            if bank >= BANKS:
                return 1
            settings.inject_en[part] = data & 1
            settings.inject_bank[part] = bank
        elif name == "INJ_PAT_LO":
            pattern = settings.inject_pattern[part]
            settings.inject_pattern[part] = (pattern & ~0xFFFFFFFF) | data
        elif name == "INJ_PAT_HI":
            pattern = settings.inject_pattern[part]
            settings.inject_pattern[part] = (pattern & 0xFFFFFFFF) | (data << 32)
        else:
            return 1

        if not self.core_in_reset and self.c_valid:
            self.core_settings = settings.copy()
        return 0


# consistency pass
def _check_field(failures):
    if len(set(EXP[:255])) != 255 or EXP[255] != 1:
        failures.append("alpha is not primitive")
    for a in range(1, 256):
        if gf_mul(a, gf_inv(a)) != 1:
            failures.append(f"inverse of {a:#04x} is wrong")
            break
    for a in range(256):
        expected = (a << 1) ^ (POLY if a & 0x80 else 0)
        if gf_mul(a, ALPHA) != expected:
            failures.append(f"{a:#04x} times alpha is wrong")
            break


def _check_code(failures, rng):
    cells = [0, CELL_MASK] + [rng.getrandbits(CELL_BITS) for _ in range(8)]
    for cell in cells:
        words = encode(cell)
        for index in range(CODEWORDS):
            if syndromes(codeword(words, index)) != (0, 0):
                failures.append(f"codeword {index} of an encoded cell has nonzero syndromes")
        for mask in erasure_masks():
            garbled = list(words)
            for bank in erased_banks(mask):
                garbled[bank] = rng.getrandbits(BANK_BITS)
            unchecked = 1 if bin(mask).count("1") == 2 else 0
            if decode(garbled, mask) != (cell, 0, unchecked):
                failures.append(f"mask {mask:#05x} does not rebuild the cell")
            kept = [bank for bank in range(BANKS) if not (mask >> bank) & 1]
            bank = rng.choice(kept)
            _, error, _ = read(words, mask, bank, 1 << rng.randrange(BANK_BITS))
            if error != 1 - unchecked:
                failures.append(f"mask {mask:#05x} with bank {bank} flipped gives error {error}")


def _check_queues(failures):
    model = PacketBuffer()
    model.write(1, 3, 0x11)
    model.write(2, 3, 0x22)
    if not model.dequeue(2, 3).empty:
        failures.append("a write is seen one edge after acceptance")
    first = model.dequeue(3, 3)
    second = model.dequeue(4, 3)
    if (first.data, second.data) != (0x11, 0x22):
        failures.append("queue order is not first in, first out")
    if not model.dequeue(5, 3).empty:
        failures.append("an emptied queue returns a cell")
    if model.apb_write(0x100, 0x7) != 1 or model.apb_read(0x100) != (0, 0):
        failures.append("a mask with three banks is not refused")


def self_check():
    failures = []
    rng = random.Random(0x11D)
    _check_field(failures)
    _check_code(failures, rng)
    _check_queues(failures)
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Edremit-PB reference model")
    parser.add_argument("--check", action="store_true", help="run the internal consistency pass")
    args = parser.parse_args(argv)
    if not args.check:
        parser.print_help()
        return 0
    failures = self_check()
    for failure in failures:
        print(f"FAIL {failure}")
    print("model check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
