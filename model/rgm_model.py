LAYERS = 16
PORTS = 32
PAIRS_PER_PRB = 6
PRBS_PER_BUNDLE = 8
PAIRS_PER_BUNDLE = PAIRS_PER_PRB * PRBS_PER_BUNDLE
BUNDLES_PER_SUBBAND = 6
TABLE_ENTRIES = 256
SUBBANDS = 6
MAX_N_PRB = 273
WINDOW_GUARD_CYCLES = 32


class UndefinedWrite(Exception):
    pass


class UnknownEntry(Exception):
    pass


# NUMBER FORMATS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_elements(elements):
    word = 0
    for index, element in enumerate(elements):
        word |= to_unsigned(element, 16) << (16 * index)
    return word


def unpack_elements(word):
    return [to_signed(word >> (16 * index), 16) for index in range(4)]


# SYMBOL LAYOUT

def bundle_pairs(n_prb):
    if not 1 <= n_prb <= MAX_N_PRB:
        raise ValueError(f"n_prb {n_prb} outside 1 to {MAX_N_PRB}")
    full, rest = divmod(n_prb, PRBS_PER_BUNDLE)
    sizes = [PAIRS_PER_BUNDLE] * full
    if rest:
        sizes.append(PAIRS_PER_PRB * rest)
    return sizes


def subband_of(bundle):
    return bundle // BUNDLES_PER_SUBBAND


def beats_per_symbol(n_prb):
    return LAYERS * PAIRS_PER_PRB * n_prb


def lm_beat_order(pairs):
    return [(layer, pair) for layer in range(LAYERS) for pair in range(pairs)]


# GRID BANKS AND CORNER TURN

def bank_of(pair, layer):
    return (pair + layer) % LAYERS


def corner_turn(beats, pairs):
    """Write a bundle of layer-major beats into the sixteen banks and read it
    back by subcarrier pair. Returns grid[pair][layer] = 64-bit beat."""
    if len(beats) != LAYERS * pairs:
        raise ValueError("bundle is not complete")
    banks = [[None] * pairs for _ in range(LAYERS)]
    for (layer, pair), data in zip(lm_beat_order(pairs), beats):
        banks[bank_of(pair, layer)][pair] = data

    grid = []
    for pair in range(pairs):
        words = [banks[bank][pair] for bank in range(LAYERS)]
        rotation = pair % LAYERS
        grid.append([words[(layer + rotation) % LAYERS] for layer in range(LAYERS)])
    return grid


# WEIGHT ENTRIES

def pack_entry(wi, wq, layer, enable, reserved=0):
    entry = 0
    for term in range(4):
        entry |= to_unsigned(wi[term], 10) << (20 * term)
        entry |= to_unsigned(wq[term], 10) << (20 * term + 10)
        entry |= (layer[term] & 0xF) << (80 + 4 * term)
        entry |= (1 if enable[term] else 0) << (96 + term)
    entry |= to_unsigned(reserved, 28) << 100
    return entry


def unpack_entry(entry):
    terms = []
    for term in range(4):
        terms.append({
            "wi": to_signed(entry >> (20 * term), 10),
            "wq": to_signed(entry >> (20 * term + 10), 10),
            "layer": (entry >> (80 + 4 * term)) & 0xF,
            "enable": (entry >> (96 + term)) & 1,
        })
    return terms


# MIXING AND ROUNDING

def round_saturate(acc, shift):
    """Release 1.1: round half to even, then saturate. Bit shift of acc
    (two's complement) is the lowest bit of the kept value, which adds
    itself to half less one, so that a tie goes to the even value.
    Release 1.0 rounded half up: (acc + (1 << (shift - 1))) >> shift."""
    if shift > 0:
        acc = (acc + (1 << (shift - 1)) - 1 + ((acc >> shift) & 1)) >> shift
    return min(max(acc, -32768), 32767)


def mix_element(elements, terms, shift):
    """elements[layer] = (i, q) of one subcarrier."""
    acc_i = 0
    acc_q = 0
    for term in terms:
        if not term["enable"]:
            continue
        x_i, x_q = elements[term["layer"]]
        acc_i += x_i * term["wi"] - x_q * term["wq"]
        acc_q += x_i * term["wq"] + x_q * term["wi"]
    return round_saturate(acc_i, shift), round_saturate(acc_q, shift)


def mix_pair(layer_words, entry, shift):
    terms = unpack_entry(entry)
    parts = [unpack_elements(word) for word in layer_words]
    even = [(part[0], part[1]) for part in parts]
    odd = [(part[2], part[3]) for part in parts]
    even_i, even_q = mix_element(even, terms, shift)
    odd_i, odd_q = mix_element(odd, terms, shift)
    return pack_elements([even_i, even_q, odd_i, odd_q])


# BEAM-PORT BEATS

class BeamBeat:
    __slots__ = ("symbol_start", "symbol_number", "bundle", "port", "data")

    def __init__(self, symbol_start, symbol_number, bundle, port, data):
        self.symbol_start = symbol_start
        self.symbol_number = symbol_number
        self.bundle = bundle
        self.port = port
        self.data = data

    def word(self):
        return ((self.symbol_start << 79) | (self.symbol_number << 75)
                | (self.bundle << 69) | (self.port << 64) | self.data)

    def __eq__(self, other):
        return self.word() == other.word()

    def __repr__(self):
        return (f"BeamBeat(start={self.symbol_start}, symbol={self.symbol_number}, "
                f"bundle={self.bundle}, port={self.port}, data={self.data:016x})")


def mix_bundle(grid, table, bundle, symbol_number, shift):
    base = PORTS * subband_of(bundle)
    beats = []
    for pair, layer_words in enumerate(grid):
        for port in range(PORTS):
            entry = table[base + port]
            if entry is None:
                raise UnknownEntry(f"entry {base + port} was never written")
            start = 1 if bundle == 0 and pair == 0 and port == 0 else 0
            data = mix_pair(layer_words, entry, shift)
            beats.append(BeamBeat(start, symbol_number, bundle, port, data))
    return beats


# WEIGHT STREAM

class WeightDecoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.header_seen = False
        self.carrier = 0
        self.table = 0
        self.address = 0
        self.low_half = None

    def beat(self, header, data):
        """Returns (carrier, table, address, entry) when a beat completes an entry."""
        if header:
            self.header_seen = True
            self.carrier = data & 0x3
            self.table = (data >> 2) & 0x1
            self.address = (data >> 8) & 0xFF
            self.low_half = None
            return None
        if not self.header_seen:
            return None
        if self.low_half is None:
            self.low_half = data
            return None
        entry = (data << 64) | self.low_half
        write = (self.carrier, self.table, self.address, entry)
        self.low_half = None
        self.address = (self.address + 1) % TABLE_ENTRIES
        return write


# ONE CARRIER

class Symbol:
    def __init__(self, number, parity, slot_end, n_prb, shift):
        self.number = number
        self.parity = parity
        self.slot_end = slot_end
        self.n_prb = n_prb
        self.shift = shift
        self.pairs = bundle_pairs(n_prb)
        self.bundles_received = 0
        self.open_beats = []
        self.grids = []
        self.received = False
        self.released = False
        self.discarded = False
        self.sent_bundles = 0

    def sent(self):
        return self.received and self.sent_bundles == len(self.grids)


def newer(held, strobe):
    return 1 <= (held - strobe) % 16 <= 8


class Carrier:
    """Event model of one carrier. Layer-mapper beats are the ones
    transferred on the port, in order. Strobes and weight entries are given
    in their order relative to those beats. A released bundle is sent as
    soon as it is complete, so the model knows the order of the beam-port
    beats but not their cycles."""

    def __init__(self):
        self.tables = [[None] * TABLE_ENTRIES for _ in range(2)]
        self.n_prb = MAX_N_PRB
        self.round_shift = 9
        self.output = []
        self.releases = []
        self.reset()

    def reset(self):
        self.enabled = False
        self.in_step = False
        self.current = None
        self.long_run = False
        self.held = []
        self.last_strobe = None
        self.in_use = [False, False]
        self.maybe_in_use = [False, False]
        self.framing_error = False
        self.late = False
        self.weight_dropped = False
        self.drop_count = 0
        self.symbol_count = 0
        self.framing_events = 0

    def clear_status(self, framing_error=False, late=False, weight_dropped=False):
        if framing_error:
            self.framing_error = False
        if late:
            self.late = False
        if weight_dropped:
            self.weight_dropped = False
            self.drop_count = 0

    # Table use

    def table_state(self, table):
        if self.in_use[table]:
            return "in_use"
        waiting = any(symbol.parity == table and symbol.sent_bundles == 0
                      for symbol in self.held)
        if self.maybe_in_use[table] or waiting:
            return "pending"
        return "free"

    def table_open(self):
        return [self.table_state(table) == "free" for table in range(2)]

    def write_entry(self, table, address, entry, fate=None):
        """fate is None to follow the model's own table use, or 'land' or
        'drop' where the caller has decided it from port timing."""
        if fate is None:
            state = self.table_state(table)
            if state == "pending":
                raise UndefinedWrite(
                    f"table {table} entry {address} written between a symbol start "
                    "and its first beam-port beat")
            fate = "land" if state == "free" else "drop"
        if fate == "land":
            self.tables[table][address] = entry
        else:
            self.drop_count = min(self.drop_count + 1, 65535)
            self.weight_dropped = True
        return fate

    def _bundle_started(self, symbol):
        other = 1 - symbol.parity
        self.in_use[symbol.parity] = True
        self.maybe_in_use[symbol.parity] = False
        self.in_use[other] = False
        self.maybe_in_use[other] = False

    def _symbol_finished(self, symbol):
        if symbol.slot_end:
            self.in_use[symbol.parity] = False

    # Sending

    def _send(self):
        for symbol in list(self.held):
            if not symbol.released:
                continue
            table = self.tables[symbol.parity]
            while symbol.sent_bundles < len(symbol.grids):
                bundle = symbol.sent_bundles
                self._bundle_started(symbol)
                self.output.extend(mix_bundle(symbol.grids[bundle], table, bundle,
                                              symbol.number, symbol.shift))
                symbol.sent_bundles += 1
            if symbol.sent():
                self.held.remove(symbol)
                self._symbol_finished(symbol)

    def _discard(self, symbol):
        symbol.discarded = True
        symbol.grids = []
        if symbol in self.held:
            self.held.remove(symbol)

    # Layer-mapper port

    def _end_symbol(self):
        symbol = self.current
        self.current = None
        symbol.received = True
        if not symbol.grids:
            self._discard(symbol)
        self._send()

    def lm_beat(self, data, symbol_start=0, symbol_number=0, slot_parity=0, slot_end=0):
        if not self.enabled:
            return

        if symbol_start:
            if self.current is not None:
                self.framing_error = True
                self.framing_events += 1
                self._end_symbol()
            self.long_run = False
            self.in_step = True
            symbol = Symbol(symbol_number & 0xF, slot_parity & 1, slot_end & 1,
                            self.n_prb, self.round_shift)
            self.current = symbol
            self.maybe_in_use[symbol.parity] = True
            if self.last_strobe is not None and not newer(symbol.number, self.last_strobe):
                symbol.discarded = True
            else:
                self.held.append(symbol)
        elif not self.in_step:
            return
        elif self.current is None:
            if not self.long_run:
                self.long_run = True
                self.framing_error = True
                self.framing_events += 1
            return

        symbol = self.current
        symbol.open_beats.append(data)
        pairs = symbol.pairs[symbol.bundles_received]
        if len(symbol.open_beats) < LAYERS * pairs:
            return
        if not symbol.discarded:
            symbol.grids.append(corner_turn(symbol.open_beats, pairs))
        symbol.open_beats = []
        symbol.bundles_received += 1
        if symbol.bundles_received == len(symbol.pairs):
            self._end_symbol()
        else:
            self._send()

    # Strobe

    def strobe(self, symbol, enable, busy=None):
        """busy overrides the model's view of whether the previous symbol is
        still being sent at the strobe."""
        if not enable:
            self._disable()
            return None

        enabling = not self.enabled
        self.enabled = True
        released = None
        previous_busy = any(held.released for held in self.held)
        if busy is not None:
            previous_busy = busy
        for held in self.held:
            if held.released or held.number != symbol:
                continue
            if held.grids and not previous_busy:
                held.released = True
                released = held
            break
        if released is None:
            if not enabling:
                self.late = True
        else:
            self.symbol_count = (self.symbol_count + 1) % 65536
            self.releases.append(symbol)

        for held in list(self.held):
            if not held.released and not newer(held.number, symbol):
                self._discard(held)
        self.last_strobe = symbol
        self._send()
        return released

    def _disable(self):
        self.enabled = False
        self.in_step = False
        self.current = None
        self.long_run = False
        self.held = []
        self.in_use = [False, False]
        self.maybe_in_use = [False, False]


# TOP LEVEL

class Block:
    """Four carriers, the weight decoder and the merger. At a strobe the
    merger releases every enabled carrier whose symbol is ready, and all of
    them start on the bus in the same cycle."""

    def __init__(self, carriers=4):
        self.carriers = [Carrier() for _ in range(carriers)]
        self.decoder = WeightDecoder()
        self.strobes = []

    def reset(self):
        self.decoder.reset()
        for carrier in self.carriers:
            carrier.reset()

    def wt_beat(self, header, data, fate=None):
        write = self.decoder.beat(header, data)
        if write is None:
            return None
        carrier, table, address, entry = write
        if carrier >= len(self.carriers):
            return None
        return self.carriers[carrier].write_entry(table, address, entry, fate)

    def lm_beat(self, carrier, data, **sideband):
        self.carriers[carrier].lm_beat(data, **sideband)

    def strobe(self, symbol, enable_mask, busy=None):
        released = []
        for index, carrier in enumerate(self.carriers):
            carrier_busy = None if busy is None else busy[index]
            if carrier.strobe(symbol, (enable_mask >> index) & 1, carrier_busy):
                released.append(index)
        self.strobes.append((symbol, enable_mask, released))
        return released


# WRITE WINDOW IN PORT EVENTS

def entry_fate(table, cycle, events):
    """Fate of an entry of table whose second beat is accepted on the weight
    port at cycle, from one carrier's port events (cycle, kind, parity,
    slot_end), kind being 'reset', 'disable', 'lm_start', 'bp_first' or
    'bp_last'. Returns 'land', 'drop' or 'undefined'."""
    events = sorted(events, key=lambda event: event[0])
    infinity = float("inf")

    windows = []
    open_at = -infinity
    last_sent = None
    for time, kind, parity, slot_end in events:
        if kind in ("reset", "disable"):
            if open_at is None:
                open_at = time
        elif kind == "lm_start" and parity == table:
            if open_at is not None:
                windows.append((open_at, time))
            open_at = None
        elif kind == "bp_last":
            last_sent = (parity, bool(slot_end))
            if parity == table and slot_end and open_at is None:
                open_at = time
        elif kind == "bp_first" and parity != table and last_sent == (table, False):
            if open_at is None:
                open_at = time
    if open_at is not None:
        windows.append((open_at, infinity))
    if any(start < cycle < end for start, end in windows):
        return "land"

    spans = []
    first = None
    last = None
    for time, kind, parity, slot_end in events:
        if kind in ("reset", "disable"):
            if first is not None:
                spans.append((first, time))
            first = None
        elif kind == "bp_first" and parity == table:
            if first is None:
                first = time
        elif kind == "bp_first" and parity != table:
            if first is not None and last is not None:
                spans.append((first, last))
            first = None
        elif kind == "bp_last" and parity == table:
            last = time
            if slot_end and first is not None:
                spans.append((first, last))
                first = None
    if any(start <= cycle <= end - WINDOW_GUARD_CYCLES for start, end in spans):
        return "drop"
    return "undefined"
