import argparse
import filecmp
import pathlib
import random
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rgm_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"

# name, n_prb, round shift, slot parity
CASES = [
    ("prb16", 16, 9, 0),
    ("prb9", 9, 1, 1),
    ("prb10", 10, 0, 0),
    ("prb3", 3, 15, 1),
    ("prb12", 12, 9, 1),
    ("prb13", 13, 1, 0),
    ("prb38", 38, 9, 1),
    ("prb15", 15, 15, 0),
    ("prb78", 78, 9, 0),
]
SYMBOLS = 2
BASE_SEED = 20260


# RANDOM TRAFFIC

def random_element(rng, small, full):
    pick = rng.random()
    if pick < 0.03:
        return rng.choice((-32768, 32767))
    if pick < full:
        return rng.randint(-32768, 32767)
    return rng.randint(-small, small)


def random_weight(rng):
    if rng.random() < 0.1:
        return rng.choice((-512, 511))
    return rng.randint(-512, 511)


def random_entry(rng):
    if rng.random() < 0.08:
        enable = [0, 0, 0, 0]
    else:
        enable = [1 if rng.random() < 0.7 else 0 for _ in range(4)]
    wi = [random_weight(rng) for _ in range(4)]
    wq = [random_weight(rng) for _ in range(4)]
    layer = [rng.randrange(model.LAYERS) for _ in range(4)]
    return model.pack_entry(wi, wq, layer, enable, rng.getrandbits(28))


def header_word(rng, table, start, junk):
    word = (table << 2) | (start << 8)
    if junk:
        word |= rng.getrandbits(5) << 3
        word |= rng.getrandbits(48) << 16
    return word


def weight_beats(rng, table, entries, loads, junk):
    """loads: (start address, entry count, unpaired half before the next header)."""
    beats = []
    for start, count, unpaired in loads:
        beats.append((1, header_word(rng, table, start, junk)))
        for offset in range(count):
            entry = entries[(start + offset) % model.TABLE_ENTRIES]
            beats.append((0, entry & ((1 << 64) - 1)))
            beats.append((0, entry >> 64))
        if unpaired:
            beats.append((0, rng.getrandbits(64)))
    return beats


def symbol_beats(rng, number, parity, slot_end, n_prb, small, full, junk_sideband):
    beats = []
    for pairs in model.bundle_pairs(n_prb):
        for _ in model.lm_beat_order(pairs):
            data = model.pack_elements([random_element(rng, small, full) for _ in range(4)])
            if junk_sideband:
                sideband = rng.getrandbits(7) & 0x6F
            else:
                sideband = (slot_end << 6) | (parity << 5) | number
            beats.append([sideband, data])
    beats[0][0] = (slot_end << 6) | (parity << 5) | (1 << 4) | number
    return beats


# ONE CASE

def build_case(index, name, n_prb, shift, parity):
    rng = random.Random(BASE_SEED + index)
    odd = index % 2 == 1

    used = [random_entry(rng) for _ in range(model.TABLE_ENTRIES)]
    other = [random_entry(rng) for _ in range(model.TABLE_ENTRIES)]
    if odd:
        used_loads = [(200, 100, True), (44, 156, False)]
    else:
        used_loads = [(0, 256, False)]
    wt = weight_beats(rng, 1 - parity, other, [(0, 256, True)], odd)
    wt += weight_beats(rng, parity, used, used_loads, odd)

    # Most elements are kept small enough that the sums at low shifts do not
    # all saturate.
    small = min(16 << shift, 32767)
    full = 0.2 if shift >= 9 else 0.05
    lm = []
    for symbol in range(1, SYMBOLS + 1):
        slot_end = 1 if symbol == SYMBOLS else 0
        lm.append(symbol_beats(rng, symbol, parity, slot_end, n_prb, small, full, odd))

    carrier = model.Carrier()
    carrier.n_prb = n_prb
    carrier.round_shift = shift
    decoder = model.WeightDecoder()
    for header, data in wt:
        write = decoder.beat(header, data)
        if write is not None:
            _, table, address, entry = write
            carrier.write_entry(table, address, entry)

    # The strobe with symbol 0 only enables the carrier, so symbol 1 is newer.
    carrier.strobe(0, 1)
    first_bundle = model.LAYERS * model.bundle_pairs(n_prb)[0]
    for symbol, beats in enumerate(lm, start=1):
        for count, (sideband, data) in enumerate(beats, start=1):
            carrier.lm_beat(data, symbol_start=(sideband >> 4) & 1,
                            symbol_number=sideband & 0xF,
                            slot_parity=(sideband >> 5) & 1,
                            slot_end=(sideband >> 6) & 1)
            if count == first_bundle:
                if carrier.strobe(symbol, 1) is None:
                    raise RuntimeError(f"{name}: symbol {symbol} not released")

    expected = model.beats_per_symbol(n_prb) * 2 * SYMBOLS
    if len(carrier.output) != expected or carrier.framing_error:
        raise RuntimeError(f"{name}: {len(carrier.output)} beam-port beats, expected {expected}")

    lm_words = [(sideband << 64) | data for beats in lm for sideband, data in beats]
    wt_words = [(header << 64) | data for header, data in wt]
    return {
        "cfg": [n_prb, shift, len(lm_words), len(wt_words), len(carrier.output), SYMBOLS],
        "wt": wt_words,
        "lm": lm_words,
        "bp": [beat.word() for beat in carrier.output],
    }


# FILES

DIGITS = {"cfg": 8, "wt": 17, "lm": 18, "bp": 20}


def write_cases(directory):
    directory.mkdir(parents=True, exist_ok=True)
    names = []
    for index, (name, n_prb, shift, parity) in enumerate(CASES):
        case = build_case(index, name, n_prb, shift, parity)
        for kind, words in case.items():
            path = directory / f"{name}.{kind}.hex"
            digits = DIGITS[kind]
            path.write_text("".join(f"{word:0{digits}x}\n" for word in words))
            names.append(path.name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIRECTORY)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    arguments = parser.parse_args()

    if not arguments.check:
        for name in write_cases(arguments.out):
            print(arguments.out / name)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        names = write_cases(pathlib.Path(scratch))
        _, mismatch, errors = filecmp.cmpfiles(scratch, arguments.out, names, shallow=False)
    for name in mismatch + errors:
        print(f"differs or missing: {arguments.out / name}")
    print(f"{len(names) - len(mismatch) - len(errors)} of {len(names)} case files match")
    return 1 if mismatch or errors else 0


if __name__ == "__main__":
    sys.exit(main())
