# Tests of the Edremit-PB reference model

import os
import random
import sys

import pytest

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_vectors
import pb_model as pb

VECTORS = os.path.join(ROOT, "tests", "cases", "rs_vectors.txt")
MASKS = pb.erasure_masks()


def slow_mul(a, b):
    product = 0
    for bit in range(8):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(15, 7, -1):
        if (product >> bit) & 1:
            product ^= 0x11D << (bit - 8)
    return product


MUL = [[slow_mul(a, b) for b in range(256)] for a in range(256)]
POWERS = [1]
for _ in range(1, 10):
    POWERS.append(MUL[POWERS[-1]][2])


def slow_syndromes(symbols, erased=()):
    s0 = 0
    s1 = 0
    for bank, symbol in enumerate(symbols):
        if bank not in erased:
            s0 ^= symbol
            s1 ^= MUL[POWERS[bank]][symbol]
    return s0, s1


def bank_symbols(words, index):
    return [(word >> (8 * index)) & 0xFF for word in words]


def banks_of(mask):
    return tuple(bank for bank in range(10) if (mask >> bank) & 1)


@pytest.fixture
def rng():
    return random.Random(2026)


# field arithmetic
def test_multiply_matches_shift_and_add():
    for a in range(256):
        for b in range(256):
            assert pb.gf_mul(a, b) == MUL[a][b], (a, b)


def test_known_values():
    assert pb.POLY == 0x11D
    assert pb.gf_pow(8) == 0x1D
    assert pb.gf_mul(0x80, 0x02) == 0x1D
    assert pb.gf_mul(0x53, 0xCA) == slow_mul(0x53, 0xCA)


def test_alpha_is_primitive():
    seen = set()
    value = 1
    for _ in range(255):
        seen.add(value)
        value = MUL[value][pb.ALPHA]
    assert value == 1
    assert len(seen) == 255
    assert [pb.gf_pow(k) for k in range(255)] == [pb.EXP[k] for k in range(255)]


def test_inverse_and_division():
    for a in range(1, 256):
        assert MUL[a][pb.gf_inv(a)] == 1
        assert pb.gf_div(a, a) == 1
    with pytest.raises(ZeroDivisionError):
        pb.gf_inv(0)


def test_field_laws(rng):
    for _ in range(2000):
        a, b, c = (rng.randrange(256) for _ in range(3))
        assert pb.gf_mul(a, b) == pb.gf_mul(b, a)
        assert pb.gf_mul(pb.gf_mul(a, b), c) == pb.gf_mul(a, pb.gf_mul(b, c))
        assert pb.gf_mul(a, b ^ c) == pb.gf_mul(a, b) ^ pb.gf_mul(a, c)
        assert pb.gf_mul(a, 1) == a
        assert pb.gf_mul(a, 0) == 0


# RS encoder
def test_bank_layout():
    cell = sum(byte << (8 * byte) for byte in range(64))
    words = pb.encode(cell)
    for bank in range(8):
        for index in range(8):
            assert bank_symbols(words, index)[bank] == 8 * bank + index
    assert pb.check_value(cell) == (words[9] << 64) | words[8]


def test_encoded_syndromes_are_zero(rng):
    cells = [0, pb.CELL_MASK] + [1 << bit for bit in range(0, 512, 37)]
    cells += [rng.getrandbits(512) for _ in range(100)]
    for cell in cells:
        words = pb.encode(cell)
        assert words[:8] == [(cell >> (64 * bank)) & pb.BANK_MASK for bank in range(8)]
        for index in range(8):
            assert slow_syndromes(bank_symbols(words, index)) == (0, 0)


def test_code_is_linear(rng):
    for _ in range(50):
        x = rng.getrandbits(512)
        y = rng.getrandbits(512)
        assert pb.check_value(x ^ y) == pb.check_value(x) ^ pb.check_value(y)


# erasure decoder
def test_erasure_sets():
    assert len(MASKS) == len(set(MASKS)) == 1 + 10 + 45
    assert all(bin(mask).count("1") <= 2 for mask in MASKS)
    for mask in (0x007, 0x3FF, 0x400, -1):
        with pytest.raises(ValueError):
            pb.decode([0] * 10, mask)


@pytest.mark.parametrize("mask", MASKS, ids=lambda mask: f"mask{mask:03x}")
def test_rebuild_every_erasure_set(mask, rng):
    erased = banks_of(mask)
    for _ in range(20):
        cell = rng.getrandbits(512)
        words = pb.encode(cell)
        for bank in erased:
            words[bank] = rng.getrandbits(64)
        assert pb.decode(words, mask) == (cell, 0, 1 if len(erased) == 2 else 0)


@pytest.mark.parametrize("mask", [mask for mask in MASKS if bin(mask).count("1") < 2])
def test_injection_detected_with_check_left(mask, rng):
    erased = banks_of(mask)
    for bank in range(10):
        if bank in erased:
            continue
        for shift in (0, 17, 63):
            cell = rng.getrandbits(512)
            _, error, unchecked = pb.read_cell(cell, mask, bank, 1 << shift)
            assert (error, unchecked) == (1, 0)
        for _ in range(5):
            cell = rng.getrandbits(512)
            pattern = rng.getrandbits(64) | 1
            data, error, unchecked = pb.read_cell(cell, mask, bank, pattern)
            assert (error, unchecked) == (1, 0)
            if mask == 0 and bank < 8:
                assert data == cell ^ (pattern << (64 * bank))


@pytest.mark.parametrize("mask", [mask for mask in MASKS if mask])
def test_injection_in_erased_bank_is_ignored(mask, rng):
    for bank in banks_of(mask):
        cell = rng.getrandbits(512)
        unchecked = 1 if bin(mask).count("1") == 2 else 0
        assert pb.read_cell(cell, mask, bank, pb.BANK_MASK) == (cell, 0, unchecked)


@pytest.mark.parametrize("mask", [mask for mask in MASKS if bin(mask).count("1") == 2])
def test_injection_not_detected_with_two_erasures(mask, rng):
    erased = banks_of(mask)
    for bank in range(10):
        if bank in erased:
            continue
        cell = rng.getrandbits(512)
        data, error, unchecked = pb.read_cell(cell, mask, bank, 1 << rng.randrange(64))
        assert (error, unchecked) == (0, 1)
        assert data != cell


def test_no_injection_without_pattern(rng):
    cell = rng.getrandbits(512)
    assert pb.read_cell(cell, 0, 4, 0) == (cell, 0, 0)
    with pytest.raises(ValueError):
        pb.read_cell(cell, 0, 10, 1)


# coefficient table
def sample_codewords(rng, count=4):
    symbols = []
    for _ in range(count):
        words = pb.encode(rng.getrandbits(512))
        symbols.append(bank_symbols(words, rng.randrange(8)))
    return symbols


@pytest.mark.parametrize("mask", [mask for mask in MASKS if bin(mask).count("1") == 2])
def test_two_erasure_coefficients_brute_force(mask, rng):
    i, j = banks_of(mask)
    samples = [(slow_syndromes(symbols, (i, j)), symbols[i]) for symbols in sample_codewords(rng)]
    found = [(a, b) for a in range(256) for b in range(256)
             if all(MUL[a][s0] ^ MUL[b][s1] == target for (s0, s1), target in samples)]
    assert found == [pb.coefficients(mask)]


@pytest.mark.parametrize("mask", [mask for mask in MASKS if bin(mask).count("1") == 1])
def test_one_erasure_coefficients_brute_force(mask, rng):
    (i,) = banks_of(mask)
    codewords = sample_codewords(rng)
    samples = [slow_syndromes(symbols, (i,)) for symbols in codewords]
    assert [s0 for s0, _ in samples] == [symbols[i] for symbols in codewords]
    found = [a for a in range(256) if all(MUL[a][s0] ^ s1 == 0 for s0, s1 in samples)]
    assert [(a, 1) for a in found] == [pb.coefficients(mask)]


def test_no_erasure_coefficients():
    assert pb.coefficients(0) == (0, 1)


# vector file
def read_vectors():
    with open(VECTORS) as handle:
        return handle.read().splitlines()


def test_vector_file_is_current(tmp_path):
    output = tmp_path / "rs_vectors.txt"
    gen_vectors.main(["--output", str(output)])
    with open(VECTORS) as handle:
        assert output.read_text() == handle.read()


def test_vector_file_format():
    lines = read_vectors()
    assert lines[0].startswith("# generated by python3 model/gen_vectors.py")
    assert os.path.getsize(VECTORS) < 300_000
    encode_lines = [line.split() for line in lines if line.startswith("E ")]
    decode_lines = [line.split() for line in lines if line.startswith("D ")]
    assert all(line.startswith(("#", "E ", "D ")) for line in lines)
    assert len(encode_lines) == 64
    assert all(len(fields) == 3 and len(fields[1]) == 128 and len(fields[2]) == 32
               for fields in encode_lines)
    assert all(len(fields) == 8 and len(fields[1]) == 3 and len(fields[3]) == 16
               and len(fields[4]) == 128 and len(fields[7]) == 128 for fields in decode_lines)

    cells = {int(fields[1], 16) for fields in encode_lines}
    assert 0 in cells and pb.CELL_MASK in cells
    assert sum(1 for cell in cells if bin(cell).count("1") == 1) >= 16

    cases = {}
    for fields in decode_lines:
        mask = int(fields[1], 16)
        bank = None if fields[2] == "-" else int(fields[2], 16)
        kind = "none" if bank is None else ("erased" if (mask >> bank) & 1 else "kept")
        cases.setdefault(mask, set()).add(kind)
    assert set(cases) == set(MASKS)
    for mask, kinds in cases.items():
        expected = {"none", "kept"} | ({"erased"} if mask else set())
        assert kinds == expected, f"mask {mask:03x}"


def test_vectors_against_independent_check():
    for line in read_vectors():
        fields = line.split()
        if fields[0] == "E":
            cell = int(fields[1], 16)
            check = int(fields[2], 16)
            words = [(cell >> (64 * bank)) & pb.BANK_MASK for bank in range(8)]
            words += [check & pb.BANK_MASK, check >> 64]
            for index in range(8):
                assert slow_syndromes(bank_symbols(words, index)) == (0, 0)
        elif fields[0] == "D":
            mask = int(fields[1], 16)
            bank = None if fields[2] == "-" else int(fields[2], 16)
            pattern = int(fields[3], 16)
            expected = int(fields[4], 16)
            written = int(fields[7], 16)
            erased = banks_of(mask)
            error = int(fields[5])
            unchecked = int(fields[6])
            assert unchecked == (1 if len(erased) == 2 else 0)
            hits_kept = bank is not None and bank not in erased and pattern != 0
            assert error == (1 if hits_kept and len(erased) < 2 else 0)
            if not hits_kept:
                assert expected == written
            elif mask == 0 and bank < 8:
                assert expected == written ^ (pattern << (64 * bank))
            elif len(erased) == 2:
                assert expected != written


# queue model
def test_queue_order_and_interleaving(rng):
    model = pb.PacketBuffer()
    written = {queue: [] for queue in range(64)}
    for edge in range(1, 401):
        queue = rng.randrange(64)
        data = rng.getrandbits(512)
        model.write(edge, queue, data, edge % 2, 0, 1 + edge % 64)
        written[queue].append(data)
    edge = 403
    for queue in range(64):
        for data in written[queue]:
            response = model.dequeue(edge, queue)
            assert (response.empty, response.data, response.queue) == (0, data, queue)
            edge += 1
        assert model.dequeue(edge, queue).empty == 1
        edge += 1


def test_cell_fields_returned():
    model = pb.PacketBuffer()
    model.write(1, 9, 0xABC, 1, 1, 17)
    response = model.dequeue(3, 9)
    assert (response.data, response.start, response.end, response.nbytes) == (0xABC, 1, 1, 17)
    assert (response.empty, response.error, response.unchecked) == (0, 0, 0)


def test_empty_dequeue_response():
    model = pb.PacketBuffer()
    response = model.dequeue(1, 63)
    assert (response.queue, response.empty, response.data, response.start, response.end,
            response.nbytes, response.error, response.unchecked) == (63, 1, 0, 0, 0, 0, 0, 0)


@pytest.mark.parametrize("gap", [0, 1, 2, 3])
def test_visibility_edge(gap):
    model = pb.PacketBuffer()
    model.dequeue(1, 0)
    model.write(10, 5, 0x5)
    response = model.dequeue(10 + gap, 5)
    assert response.empty == (0 if gap >= 2 else 1)
    assert model.visible(5, 12) == (1 if gap < 2 else 0)


def test_write_after_dequeue_of_later_edge():
    model = pb.PacketBuffer()
    model.dequeue(10, 2)
    model.write(9, 2, 0x9)
    assert model.dequeue(11, 2).data == 0x9
    with pytest.raises(ValueError):
        model.write(9, 2, 0x9)
    with pytest.raises(ValueError):
        model.dequeue(11, 2)

    late = pb.PacketBuffer()
    late.dequeue(12, 2)
    with pytest.raises(ValueError):
        late.write(10, 2, 0x1)


def test_back_to_back_same_queue():
    model = pb.PacketBuffer()
    for edge in range(1, 9):
        model.write(edge, 1, edge)
    results = [model.dequeue(edge, 1) for edge in range(3, 13)]
    assert [r.data for r in results[:8]] == list(range(1, 9))
    assert [r.empty for r in results] == [0] * 8 + [1, 1]


def test_capacity():
    model = pb.PacketBuffer()
    for edge in range(1, 1025):
        model.write(edge, edge % 64, edge, part=edge % 4)
    with pytest.raises(OverflowError):
        model.write(1025, 0, 0)
    assert model.dequeue(1026, 1).data == 1
    for edge in (1026, 1027):
        with pytest.raises(OverflowError):
            model.write(edge, 0, 0)
    model.write(1028, 0, 0, part=1)
    with pytest.raises(OverflowError):
        model.write(1029, 0, 0, part=1)


def test_partition_capacity():
    model = pb.PacketBuffer()
    for edge in range(1, 257):
        model.write(edge, 0, edge, part=2)
    with pytest.raises(OverflowError):
        model.write(257, 0, 0, part=2)
    model.write(258, 0, 0, part=3)


def test_range_checks():
    model = pb.PacketBuffer()
    for args in [(1, 64, 0), (1, 0, 1 << 512), (1, 0, 0, 2), (1, 0, 0, 0, 0, 128)]:
        with pytest.raises(ValueError):
            model.write(*args)
    with pytest.raises(ValueError):
        model.dequeue(1, 64)


# reads through the settings
def test_read_uses_partition_settings(rng):
    model = pb.PacketBuffer()
    assert model.apb_write(0x100 + 0x20 * 1, 0x009) == 0
    assert model.apb_write(0x104 + 0x20 * 1, 0x51) == 0
    assert model.apb_write(0x108 + 0x20 * 1, 0x1) == 0
    cell = rng.getrandbits(512)
    model.write(1, 0, cell, part=1)
    model.write(2, 0, cell, part=0)
    model.write(3, 0, cell)
    first = model.dequeue(4, 0)
    assert (first.error, first.unchecked) == (0, 1)
    changed = [bank for bank in range(8) if ((first.data ^ cell) >> (64 * bank)) & pb.BANK_MASK]
    assert changed == [0, 3, 5]
    assert (first.data ^ cell) >> 320 & pb.BANK_MASK == 1
    second = model.dequeue(5, 0)
    assert (second.data, second.error, second.unchecked) == (cell, 0, 0)
    third = model.dequeue(6, 0)
    assert third.data is None and len(third.outcomes) == 4
    assert third.outcomes[2] == (cell, 0, 0)


def test_error_counter():
    model = pb.PacketBuffer()
    model.apb_write(0x164, 0x21)
    model.apb_write(0x16C, 0x80000000)
    for edge in range(1, 6):
        model.write(edge, 0, edge, part=3)
    for edge in range(7, 12):
        assert model.dequeue(edge, 0).error == 1
    assert model.apb_read(0x170) == (5, 0)
    assert model.apb_read(0x110) == (0, 0)
    model.error_count[3] = 0xFFFFFFFF
    model.write(20, 0, 1, part=3)
    model.dequeue(22, 0)
    assert model.apb_read(0x170) == (0, 0)


# register map
def test_register_map():
    model = pb.PacketBuffer()
    assert model.apb_read(0x000) == (0x45504231, 0)
    for part in range(4):
        base = 0x100 + 0x20 * part
        assert model.apb_write(base, 0xFFFFF000 | (0x201 << part)) == 0
        assert model.apb_read(base) == ((0x201 << part) & 0x3FF, 0)
        assert model.apb_write(base + 4, 0xFFFFFF91) == 0
        assert model.apb_read(base + 4) == (0x91, 0)
        assert model.apb_write(base + 8, 0x12345678 + part) == 0
        assert model.apb_write(base + 12, 0x9ABCDEF0) == 0
        assert model.apb_read(base + 8) == (0x12345678 + part, 0)
        assert model.apb_read(base + 12) == (0x9ABCDEF0, 0)
        assert model.core_settings.inject_pattern[part] == 0x9ABCDEF012345678 + part
        assert model.apb_read(base + 16) == (0, 0)


def test_refused_writes():
    model = pb.PacketBuffer()
    model.apb_write(0x120, 0x300)
    model.apb_write(0x124, 0x91)
    assert model.apb_write(0x120, 0x007) == 1
    assert model.apb_write(0x120, 0x3FF) == 1
    assert model.apb_read(0x120) == (0x300, 0)
    for bank in range(10, 16):
        assert model.apb_write(0x124, (bank << 4) | 1) == 1
    assert model.apb_read(0x124) == (0x91, 0)
    assert model.core_settings.fail_mask[1] == 0x300
    assert model.apb_write(0x000, 0) == 1
    assert model.apb_write(0x130, 1) == 1
    assert model.apb_read(0x000) == (0x45504231, 0)


@pytest.mark.parametrize("addr", [0x004, 0x0FC, 0x114, 0x118, 0x11C, 0x180, 0x1FC, 0xFFC, 0x101, 0x102])
def test_unmapped_addresses(addr):
    model = pb.PacketBuffer()
    assert model.apb_read(addr) == (0, 1)
    assert model.apb_write(addr, 0xFFFFFFFF) == 1
    assert [model.apb_read(0x100 + offset)[0] for offset in range(0, 0x80, 4)] == [0] * 32


# resets
def program_failed_banks(model):
    model.apb_write(0x100, 0x088)
    model.apb_write(0x104, 0x71)
    model.apb_write(0x108, 0xFF)


def test_core_reset_alone(rng):
    model = pb.PacketBuffer()
    program_failed_banks(model)
    for edge in range(1, 11):
        model.write(edge, 4, rng.getrandbits(512), part=0)
    model.dequeue(12, 4)
    model.assert_core_reset()
    with pytest.raises(pb.NotReady):
        model.write(13, 4, 0)
    with pytest.raises(pb.NotReady):
        model.dequeue(13, 4)
    assert model.apb_read(0x110) == (0, 0)
    model.release_core_reset()
    assert model.core_ready()
    assert model.core_settings == model.apb_settings
    assert model.core_settings.fail_mask[0] == 0x088
    assert model.dequeue(14, 4).empty == 1
    model.write(15, 4, 0x77, part=0)
    response = model.dequeue(17, 4)
    assert (response.data, response.unchecked) == (0x77, 1)


def test_apb_reset_alone():
    model = pb.PacketBuffer()
    program_failed_banks(model)
    model.write(1, 0, 0x1, part=0)
    model.assert_apb_reset()
    with pytest.raises(pb.NotReady):
        model.apb_read(0x100)
    assert model.dequeue(3, 0).data == 0x1
    model.release_apb_reset()
    assert model.apb_read(0x100) == (0x088, 0)
    assert model.apb_read(0x104) == (0x71, 0)
    assert model.apb_write(0x100, 0x001) == 0
    assert model.core_settings.fail_mask[0] == 0x001


def test_both_resets():
    model = pb.PacketBuffer()
    program_failed_banks(model)
    model.write(1, 0, 0x1, part=0)
    model.both_reset()
    assert model.apb_settings == pb.Settings()
    assert model.core_settings == pb.Settings()
    assert model.apb_read(0x100) == (0, 0)
    assert model.dequeue(3, 0).empty == 1


@pytest.mark.parametrize("order", ["core_first", "apb_first"])
def test_overlapping_resets_load_defaults(order):
    model = pb.PacketBuffer()
    program_failed_banks(model)
    model.assert_core_reset()
    model.assert_apb_reset()
    if order == "core_first":
        model.release_core_reset()
        assert not model.core_ready()
        model.release_apb_reset()
    else:
        model.release_apb_reset()
        assert not model.apb_ready()
        model.release_core_reset()
    assert model.core_ready() and model.apb_ready()
    assert model.core_settings == pb.Settings() == model.apb_settings


def test_write_during_core_reset_reaches_core():
    model = pb.PacketBuffer()
    model.assert_core_reset()
    assert model.apb_write(0x140, 0x003) == 0
    model.release_core_reset()
    assert model.core_settings.fail_mask[2] == 0x003


def test_self_check_passes():
    assert pb.self_check() == []
    assert pb.main(["--check"]) == 0
