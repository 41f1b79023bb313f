import pathlib
import subprocess
import sys

import numpy
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rgm_model as model

MODEL_DIRECTORY = pathlib.Path(__file__).resolve().parent
CASE_DIRECTORY = MODEL_DIRECTORY.parent / "tests" / "cases"


# TRAFFIC

def zero_table():
    entry = model.pack_entry([0] * 4, [0] * 4, [0] * 4, [0] * 4)
    return [entry] * model.TABLE_ENTRIES


def symbol_words(n_prb, element):
    """Beats of one symbol in port order, element(bundle, layer, pair) -> four values."""
    words = []
    for bundle, pairs in enumerate(model.bundle_pairs(n_prb)):
        for layer, pair in model.lm_beat_order(pairs):
            words.append(model.pack_elements(element(bundle, layer, pair)))
    return words


def send_symbol(carrier, words, number, parity=0, slot_end=1, strobe=True):
    first_bundle = model.LAYERS * model.bundle_pairs(carrier.n_prb)[0]
    for index, word in enumerate(words):
        start = 1 if index == 0 else 0
        carrier.lm_beat(word, symbol_start=start, symbol_number=number,
                        slot_parity=parity, slot_end=slot_end)
        if strobe and index + 1 == first_bundle:
            carrier.strobe(number, 1)


def ready_carrier(n_prb, shift, table=None, parity=0):
    carrier = model.Carrier()
    carrier.n_prb = n_prb
    carrier.round_shift = shift
    carrier.tables[parity] = table if table is not None else zero_table()
    carrier.strobe(0, 1)
    return carrier


# MIXING

def test_single_element_and_weight():
    table = zero_table()
    table[7] = model.pack_entry([0, 0, 3, 0], [0, 0, -2, 0], [0, 0, 5, 0], [0, 0, 1, 0])
    carrier = ready_carrier(1, 0, table)

    def element(bundle, layer, pair):
        return [1000, -200, 0, 0] if (layer, pair) == (5, 2) else [0, 0, 0, 0]

    send_symbol(carrier, symbol_words(1, element), number=1)
    assert len(carrier.output) == 6 * 32
    for index, beat in enumerate(carrier.output):
        if index == 2 * 32 + 7:
            assert (beat.bundle, beat.port) == (0, 7)
            assert beat.data == model.pack_elements([2600, -2600, 0, 0])
        else:
            assert beat.data == 0
    assert carrier.output[0].symbol_start == 1
    assert sum(beat.symbol_start for beat in carrier.output) == 1


def test_disabled_terms_give_zero():
    terms = model.unpack_entry(model.pack_entry([511] * 4, [-512] * 4, [1, 2, 3, 4], [0] * 4))
    elements = [(32767, -32768)] * model.LAYERS
    assert model.mix_element(elements, terms, 0) == (0, 0)


def test_rounding_for_negative_values():
    assert model.round_saturate(-3, 1) == -2
    assert model.round_saturate(-1, 1) == 0
    assert model.round_saturate(3, 1) == 2
    assert model.round_saturate(-5, 2) == -1
    assert model.round_saturate(-6, 2) == -2
    assert model.round_saturate(-7, 2) == -2
    assert model.round_saturate(-3, 0) == -3


# TIES (release 1.1: round half to even)

def tie(kept, shift):
    """The accumulator half way between kept and kept + 1, kept being the
    value that the shift keeps, floor(acc / 2^shift)."""
    return kept * (1 << shift) + (1 << (shift - 1))


# Even and odd kept values of both signs, then the saturation edges with
# their outputs: the tie below 32767 stays even, the one above saturates,
# the tie above -32768 goes down to it, and the one below saturates.
TIE_KEPT = [0, -1, 2, 3, -2, -3, 682, 683, -682, -683]
TIE_EDGES = [(32766, 32766), (32767, 32767), (-32767, -32766), (-32768, -32768),
             (-32769, -32768)]


def even_of(kept):
    return kept if kept % 2 == 0 else kept + 1


@pytest.mark.parametrize("shift", range(1, 16))
def test_ties_round_to_even(shift):
    for kept in TIE_KEPT:
        acc = tie(kept, shift)
        assert (acc >> shift, acc % (1 << shift)) == (kept, 1 << (shift - 1))
        assert model.round_saturate(acc, shift) == even_of(kept), (acc, shift)
        assert model.round_saturate(acc - 1, shift) == kept, (acc - 1, shift)
        assert model.round_saturate(acc + 1, shift) == kept + 1, (acc + 1, shift)
    for kept, out in TIE_EDGES:
        assert model.round_saturate(tie(kept, shift), shift) == out, (kept, shift)


def tie_elements(acc_i, acc_q):
    """Layer elements for terms 0 to 3 on layers 0 to 3 with wi = -512,
    -512, -512 and 1 and wq = 0, so that the sums are acc_i and acc_q."""
    layers = [[0, 0] for _ in range(model.LAYERS)]
    for part, acc in enumerate((acc_i, acc_q)):
        coarse = -((acc + 256) // 512)
        layers[3][part] = acc + 512 * coarse
        for layer in range(3):
            share = coarse // (3 - layer)
            layers[layer][part] = share
            coarse -= share
    for element in layers:
        assert all(-32768 <= value <= 32767 for value in element)
    return [tuple(element) for element in layers]


TIE_TERMS = model.unpack_entry(model.pack_entry([-512, -512, -512, 1], [0] * 4,
                                                [0, 1, 2, 3], [1] * 4))


@pytest.mark.parametrize("shift", range(1, 16))
def test_ties_through_the_mixing(shift):
    """Sums that the entry and element formats reach exactly at a tie."""
    cases = [(kept, even_of(kept)) for kept in TIE_KEPT]
    if shift <= 10:
        cases += TIE_EDGES
    for (kept_i, out_i), (kept_q, out_q) in zip(cases, cases[1:] + cases[:1]):
        elements = tie_elements(tie(kept_i, shift), tie(kept_q, shift))
        assert model.mix_element(elements, TIE_TERMS, shift) == (out_i, out_q)


def test_saturation_after_rounding():
    assert model.round_saturate(1 << 27, 0) == 32767
    assert model.round_saturate(-(1 << 27), 0) == -32768
    terms = model.unpack_entry(model.pack_entry([-512, 0, 0, 0], [0] * 4, [0] * 4, [1, 0, 0, 0]))
    elements = [(-32768, 0)] * model.LAYERS
    assert model.mix_element(elements, terms, 9) == (32767, 0)
    assert model.mix_element(elements, terms, 10) == (16384, 0)


# CORNER TURN

def test_bank_rotation():
    assert model.bank_of(5, 3) == 8
    assert model.bank_of(17, 15) == 0
    pairs = 48
    beats = [(layer << 8) | pair for layer, pair in model.lm_beat_order(pairs)]
    grid = model.corner_turn(beats, pairs)
    for pair in range(pairs):
        assert grid[pair] == [(layer << 8) | pair for layer in range(model.LAYERS)]


# LAYOUT AND NUMBERING

def test_layout_at_273_prbs():
    pairs = model.bundle_pairs(273)
    assert len(pairs) == 35
    assert pairs[:34] == [48] * 34
    assert pairs[34] == 6
    assert model.subband_of(34) == 5
    assert model.beats_per_symbol(273) == 26208
    assert model.bundle_pairs(78)[-1] == 36
    assert model.bundle_pairs(16) == [48, 48]


def test_bundles_and_subbands_at_273_prbs():
    table = zero_table()
    for subband in range(model.SUBBANDS):
        for port in range(model.PORTS):
            table[32 * subband + port] = model.pack_entry(
                [subband + 1, 0, 0, 0], [port, 0, 0, 0], [0] * 4, [1, 0, 0, 0])
    carrier = ready_carrier(273, 0, table)
    send_symbol(carrier, symbol_words(273, lambda bundle, layer, pair: [1, 0, 1, 0]), number=3)

    assert len(carrier.output) == 52416
    last = carrier.output[-1]
    assert (last.bundle, last.port, last.symbol_number) == (34, 31, 3)
    assert last.data == model.pack_elements([6, 31, 6, 31])
    bundle_34 = [beat for beat in carrier.output if beat.bundle == 34]
    assert len(bundle_34) == 6 * 32
    assert [beat.port for beat in carrier.output[:64]] == list(range(32)) * 2


# WEIGHT STREAM

def test_weight_decoder():
    decoder = model.WeightDecoder()
    assert decoder.beat(0, 1) is None
    assert decoder.beat(0, 2) is None
    assert decoder.beat(1, (255 << 8) | (1 << 2) | 2) is None
    assert decoder.beat(0, 0x11) is None
    assert decoder.beat(0, 0x22) == (2, 1, 255, (0x22 << 64) | 0x11)
    assert decoder.beat(0, 0x33) is None
    assert decoder.beat(0, 0x44) == (2, 1, 0, (0x44 << 64) | 0x33)
    assert decoder.beat(0, 0x55) is None
    assert decoder.beat(1, 7 << 8) is None
    assert decoder.beat(0, 0x66) is None
    assert decoder.beat(0, 0x77) == (0, 0, 7, (0x77 << 64) | 0x66)


def test_entries_dropped_while_table_in_use():
    carrier = ready_carrier(8, 9)
    words = symbol_words(8, lambda bundle, layer, pair: [1, 1, 1, 1])
    assert carrier.write_entry(0, 0, 0) == "land"
    carrier.lm_beat(words[0], symbol_start=1, symbol_number=1, slot_parity=0, slot_end=0)
    with pytest.raises(model.UndefinedWrite):
        carrier.write_entry(0, 0, 0)
    assert carrier.write_entry(1, 0, 0) == "land"
    for word in words[1:]:
        carrier.lm_beat(word)
    carrier.strobe(1, 1)
    assert carrier.table_open() == [False, True]
    assert carrier.write_entry(0, 1, 0) == "drop"
    assert (carrier.drop_count, carrier.weight_dropped) == (1, True)


def test_entry_fate_from_port_events():
    events = [(100, "lm_start", 0, 0), (900, "bp_first", 0, 0),
              (5000, "bp_last", 0, 1), (5100, "lm_start", 1, 0),
              (6000, "bp_first", 1, 0), (9000, "lm_start", 0, 0),
              (9500, "bp_last", 1, 1)]
    assert model.entry_fate(0, 50, events) == "land"
    assert model.entry_fate(0, 500, events) == "undefined"
    assert model.entry_fate(0, 900, events) == "drop"
    assert model.entry_fate(0, 4968, events) == "drop"
    assert model.entry_fate(0, 4969, events) == "undefined"
    assert model.entry_fate(0, 5001, events) == "land"
    assert model.entry_fate(0, 9000, events) == "undefined"
    assert model.entry_fate(1, 6000, events) == "drop"
    assert model.entry_fate(1, 9469, events) == "undefined"
    assert model.entry_fate(1, 9501, events) == "land"

    unended = [(100, "lm_start", 0, 0), (900, "bp_first", 0, 0),
               (5000, "bp_last", 0, 0), (5100, "lm_start", 1, 0),
               (6000, "bp_first", 1, 0)]
    assert model.entry_fate(0, 5500, unended) == "undefined"
    assert model.entry_fate(0, 6001, unended) == "land"
    assert model.entry_fate(1, 6001, unended) == "undefined"


# FRAMING

def test_early_symbol_start_sends_complete_bundles():
    carrier = ready_carrier(16, 0)
    words = symbol_words(16, lambda bundle, layer, pair: [0, 0, 0, 0])
    send_symbol(carrier, words[:768 + 100], number=1, slot_end=0)
    assert not carrier.framing_error
    send_symbol(carrier, words, number=2)
    assert carrier.framing_error
    assert [beat.symbol_number for beat in carrier.output] == [1] * 48 * 32 + [2] * 96 * 32
    assert carrier.output[48 * 32].symbol_start == 1
    assert carrier.output[48 * 32].bundle == 0


def test_long_symbol_and_out_of_step():
    carrier = ready_carrier(1, 0)
    words = symbol_words(1, lambda bundle, layer, pair: [0, 0, 0, 0])
    for word in words[:10]:
        carrier.lm_beat(word)
    assert carrier.output == [] and not carrier.framing_error
    send_symbol(carrier, words, number=1, slot_end=0)
    for word in words[:5]:
        carrier.lm_beat(word)
    send_symbol(carrier, words, number=2)
    assert carrier.framing_error and carrier.framing_events == 1
    assert len(carrier.output) == 2 * 6 * 32


def test_n_prb_latched_at_symbol_start():
    carrier = ready_carrier(2, 0)
    words = symbol_words(2, lambda bundle, layer, pair: [0, 0, 0, 0])
    carrier.lm_beat(words[0], symbol_start=1, symbol_number=1)
    carrier.n_prb = 8
    for word in words[1:]:
        carrier.lm_beat(word)
    carrier.strobe(1, 1)
    assert len(carrier.output) == 12 * 32 and not carrier.framing_error


# RELEASE

def test_release_rule():
    carrier = ready_carrier(1, 0)
    assert not carrier.late
    words = symbol_words(1, lambda bundle, layer, pair: [0, 0, 0, 0])

    send_symbol(carrier, words, number=2, strobe=False)
    assert carrier.strobe(1, 1) is None
    assert carrier.late and carrier.output == []
    carrier.clear_status(late=True)
    assert carrier.strobe(2, 1) is not None
    assert not carrier.late and len(carrier.output) == 192

    send_symbol(carrier, words, number=2, strobe=False)
    send_symbol(carrier, words, number=11, strobe=False)
    assert carrier.strobe(3, 1) is None
    assert len(carrier.output) == 192 and carrier.symbol_count == 1

    send_symbol(carrier, words, number=4, strobe=False)
    assert carrier.strobe(4, 1, busy=True) is None
    assert carrier.strobe(5, 1) is None
    assert len(carrier.output) == 192


def test_disable_flushes_and_needs_symbol_start():
    carrier = ready_carrier(16, 0)
    words = symbol_words(16, lambda bundle, layer, pair: [0, 0, 0, 0])
    send_symbol(carrier, words[:800], number=1)
    assert len(carrier.output) == 48 * 32
    carrier.strobe(2, 0)
    carrier.strobe(3, 1)
    for word in words[800:]:
        carrier.lm_beat(word)
    assert len(carrier.output) == 48 * 32
    send_symbol(carrier, words, number=4)
    assert len(carrier.output) == 3 * 48 * 32


def test_block_releases_carriers_together():
    block = model.Block()
    words = symbol_words(1, lambda bundle, layer, pair: [0, 0, 0, 0])
    for carrier in block.carriers:
        carrier.n_prb = 1
        carrier.tables[0] = zero_table()
    block.strobe(0, 0b1011)
    for index in (0, 1, 3):
        send_symbol(block.carriers[index], words, number=1, strobe=False)
    send_symbol(block.carriers[2], words, number=1, strobe=False)
    assert block.strobe(1, 0b0111) == [0, 1]
    assert not block.carriers[2].late and block.carriers[3].output == []
    assert block.strobe(2, 0b0111) == []
    assert block.carriers[0].late and block.carriers[2].late


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def signed(array, bits):
    array = array & ((1 << bits) - 1)
    return numpy.where(array >= 1 << (bits - 1), array - (1 << bits), array)


def direct_beam_ports(name):
    """Second calculation of a case's output, from the formulas alone."""
    n_prb, shift, lm_count, wt_count, bp_count, symbols = read_hex(CASE_DIRECTORY / f"{name}.cfg.hex")
    lm = read_hex(CASE_DIRECTORY / f"{name}.lm.hex")
    wt = read_hex(CASE_DIRECTORY / f"{name}.wt.hex")
    assert (len(lm), len(wt)) == (lm_count, wt_count)

    tables = {}
    address = table = half = None
    for word in wt:
        if word >> 64:
            table, address, half = (word >> 2) & 1, (word >> 8) & 0xFF, None
        elif half is None:
            half = word
        else:
            tables[(table, address)] = ((word & ((1 << 64) - 1)) << 64) | half
            address, half = (address + 1) % 256, None

    expected = []
    beats_per_symbol = 96 * n_prb
    for symbol in range(symbols):
        beats = lm[symbol * beats_per_symbol:(symbol + 1) * beats_per_symbol]
        number = (beats[0] >> 64) & 0xF
        parity = (beats[0] >> 69) & 1
        x = numpy.zeros((6 * n_prb * 2, 16, 2), dtype=numpy.int64)
        position = 0
        bundles = (n_prb + 7) // 8
        for bundle in range(bundles):
            pairs = 48 if bundle < bundles - 1 or n_prb % 8 == 0 else 6 * (n_prb % 8)
            for layer in range(16):
                for pair in range(pairs):
                    word = beats[position] & ((1 << 64) - 1)
                    position += 1
                    subcarrier = 96 * bundle + 2 * pair
                    for half_index in range(2):
                        x[subcarrier + half_index, layer, 0] = (word >> (32 * half_index)) & 0xFFFF
                        x[subcarrier + half_index, layer, 1] = (word >> (32 * half_index + 16)) & 0xFFFF
        x = signed(x, 16)

        for bundle in range(bundles):
            pairs = 48 if bundle < bundles - 1 or n_prb % 8 == 0 else 6 * (n_prb % 8)
            entries = [tables[(parity, 32 * (bundle // 6) + port)] for port in range(32)]
            wi = signed(numpy.array([[(entry >> (20 * k)) & 0x3FF for k in range(4)] for entry in entries]), 10)
            wq = signed(numpy.array([[(entry >> (20 * k + 10)) & 0x3FF for k in range(4)] for entry in entries]), 10)
            layer = numpy.array([[(entry >> (80 + 4 * k)) & 0xF for k in range(4)] for entry in entries])
            enable = numpy.array([[(entry >> (96 + k)) & 1 for k in range(4)] for entry in entries])
            for pair in range(pairs):
                out = numpy.zeros((32, 4), dtype=numpy.int64)
                for half_index in range(2):
                    element = x[96 * bundle + 2 * pair + half_index]
                    xi = element[layer, 0]
                    xq = element[layer, 1]
                    acc_i = ((xi * wi - xq * wq) * enable).sum(axis=1)
                    acc_q = ((xi * wq + xq * wi) * enable).sum(axis=1)
                    for part, acc in enumerate((acc_i, acc_q)):
                        if shift:
                            acc = (acc + (1 << (shift - 1)) - 1 + ((acc >> shift) & 1)) >> shift
                        out[:, 2 * half_index + part] = numpy.clip(acc, -32768, 32767)
                for port in range(32):
                    data = 0
                    for part in range(4):
                        data |= (int(out[port, part]) & 0xFFFF) << (16 * part)
                    start = 1 if bundle == 0 and pair == 0 and port == 0 else 0
                    expected.append((start << 79) | (number << 75) | (bundle << 69) | (port << 64) | data)
    assert len(expected) == bp_count
    return expected


CASE_NAMES = sorted(path.name.split(".")[0] for path in CASE_DIRECTORY.glob("*.cfg.hex"))


def test_cases_present():
    assert len(CASE_NAMES) == 9


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_direct_calculation(name):
    assert read_hex(CASE_DIRECTORY / f"{name}.bp.hex") == direct_beam_ports(name)


def test_cases_regenerate_exactly():
    result = subprocess.run([sys.executable, str(MODEL_DIRECTORY / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
