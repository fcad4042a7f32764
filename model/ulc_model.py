"""Gordes-ULC reference model"""

SLOTS = 4
SYMBOLS = 14
PRBS = 91
RING = SLOTS * SYMBOLS * PRBS
HALF_RING = RING // 2 - 1
GROUPS = 8
ANTENNAS = 32
SUBCARRIERS = 12
MAX_LAYERS = 4
WEIGHT_SETS = 32
QUEUE_DEPTH = 64
WEIGHT_BEATS = 1 + 2 * ANTENNAS
RESET_SYMBOL = 15

MASK64 = (1 << 64) - 1


# two's complement helpers
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# positions on the ring
def ring_index(slot, symbol, prb):
    return (slot % SLOTS) * SYMBOLS * PRBS + symbol * PRBS + prb


def ring_position(index):
    index %= RING
    return index // (SYMBOLS * PRBS), (index // PRBS) % SYMBOLS, index % PRBS


def is_ahead(b, a):
    """True when position index b is ahead of a."""
    return 1 <= (b - a) % RING <= HALF_RING


def is_behind(b, a):
    return (b - a) % RING > HALF_RING


# combining arithmetic
def round_term(x):
    return (x + 64) >> 7


def complex_term(sample, weight):
    s_i, s_q = sample
    w_i, w_q = weight
    real = s_i * w_i - s_q * w_q
    imag = s_i * w_q + s_q * w_i
    return round_term(real), round_term(imag)


def combine_one(samples, weights):
    """samples and weights are lists of 32 (I, Q) pairs, antenna 0 first."""
    acc_i = 0
    acc_q = 0
    for antenna in range(ANTENNAS):
        term_i, term_q = complex_term(samples[antenna], weights[antenna])
        if antenna == 0:
            acc_i, acc_q = term_i, term_q
        else:
            acc_i = saturate(acc_i + term_i, 24)
            acc_q = saturate(acc_q + term_q, 24)
    out_i = saturate((acc_i + 8) >> 4, 16)
    out_q = saturate((acc_q + 8) >> 4, 16)
    return out_i, out_q


def combine_prb(samples, weights, layers):
    """samples[antenna][subcarrier] and weights[antenna][layer] as (I, Q).

    Returns out[layer][subcarrier] as (I, Q) for the layers below the count.
    """
    out = []
    for layer in range(layers):
        column = [weights[a][layer] for a in range(ANTENNAS)]
        row = []
        for subcarrier in range(SUBCARRIERS):
            row.append(combine_one([samples[a][subcarrier] for a in range(ANTENNAS)], column))
        out.append(row)
    return out


# stream formats
def pack_iq16(value):
    i, q = value
    return (to_unsigned(i, 16) << 16) | to_unsigned(q, 16)


def unpack_iq16(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack_iq12(value):
    i, q = value
    return (to_unsigned(i, 12) << 16) | to_unsigned(q, 12)


def unpack_iq12(word):
    return to_signed(word >> 16, 12), to_signed(word, 12)


def sample_tuser(slot, symbol, prb, group):
    return ((slot & 3) << 14) | ((symbol & 15) << 10) | ((prb & 127) << 3) | (group & 7)


def layer_tuser(slot, symbol, prb, layer):
    return ((slot & 3) << 13) | ((symbol & 15) << 9) | ((prb & 127) << 2) | (layer & 3)


RESET_BEAT_TUSER = layer_tuser(0, RESET_SYMBOL, 0, 0)


def sample_packets(slot, symbol, prb, samples):
    """Per group, the 12 beats (tdata, tuser, tlast) of one PRB."""
    packets = []
    for group in range(GROUPS):
        tuser = sample_tuser(slot, symbol, prb, group)
        beats = []
        for subcarrier in range(SUBCARRIERS):
            tdata = 0
            for i in range(4):
                tdata |= pack_iq16(samples[4 * group + i][subcarrier]) << (32 * i)
            beats.append((tdata, tuser, subcarrier == SUBCARRIERS - 1))
        packets.append(beats)
    return packets


def descriptor_word(start, count, symbol, layers, weight_set, slot, reserved=0):
    return ((start & 0x1FF)
            | (count & 0x7F) << 9
            | (symbol & 0xF) << 16
            | (layers & 0x7) << 20
            | (weight_set & 0x1F) << 23
            | (slot & 0x3) << 28
            | (reserved & ((1 << 34) - 1)) << 30)


def decode_descriptor(word):
    return {
        "start": word & 0x1FF,
        "count": (word >> 9) & 0x7F,
        "symbol": (word >> 16) & 0xF,
        "layers": (word >> 20) & 0x7,
        "set": (word >> 23) & 0x1F,
        "slot": (word >> 28) & 0x3,
    }


def weight_packet(weight_set, weights, junk=None):
    """Beats (tdata, tdest, tlast) of a weight packet. weights[antenna][layer] as (I, Q).

    junk, when given, is a function of the beat number that returns the bits
    that the block must ignore (31:28 and 15:12 of every field).
    """
    beats = [(weight_set & 0x1F, 1, False)]
    ignored = 0xF000F000
    for antenna in range(ANTENNAS):
        for half in range(2):
            tdata = 0
            for k in range(2):
                field = pack_iq12(weights[antenna][2 * half + k])
                if junk is not None:
                    field |= junk(len(beats), k) & ignored
                tdata |= field << (32 * k)
            beats.append((tdata, 1, False))
    last = beats[-1]
    beats[-1] = (last[0], last[1], True)
    return beats


def layer_beats(out, slot, symbol, prb):
    """Output beats (tdata, tuser, tlast) of one PRB, layer by layer."""
    beats = []
    for layer, row in enumerate(out):
        tuser = layer_tuser(slot, symbol, prb, layer)
        for b in range(SUBCARRIERS // 2):
            tdata = pack_iq16(row[2 * b]) | (pack_iq16(row[2 * b + 1]) << 32)
            beats.append((tdata, tuser, b == SUBCARRIERS // 2 - 1))
    return beats


# stream-level block model
class Combiner:
    """Stream-level model without cycle timing.

    Descriptor stream beats are fed in order with desc_beat(). Sample packets
    are fed per group with sample_packet(). run() then issues the queued
    descriptors in order. A PRB is issued when all eight groups delivered it,
    and skipped otherwise, which is what the block does once every group has
    moved past it. Samples that arrive behind the head descriptor are not
    modelled, because that depends on timing: feed descriptors first.
    """

    def __init__(self, first_prb=0):
        self.first_prb = first_prb
        self.weights = [[[(0, 0)] * MAX_LAYERS for _ in range(ANTENNAS)] for _ in range(WEIGHT_SETS)]
        self.loaded = [False] * WEIGHT_SETS
        self.loading = [False] * WEIGHT_SETS
        self.queue = []
        self.staged = {}
        self.errors = {"descriptor": False, "prb_skipped": False, "sample_length": False, "weight_length": False}
        self.counters = {"prb": 0, "desc_error": 0, "prb_skip": 0}
        self._packet = None

    # descriptor stream
    def descriptor_valid(self, word, tlast=True):
        d = decode_descriptor(word)
        offset = d["start"] - self.first_prb
        return (tlast
                and 0 <= offset <= PRBS - 1
                and 1 <= d["count"] <= PRBS
                and offset + d["count"] <= PRBS
                and d["symbol"] < SYMBOLS
                and 1 <= d["layers"] <= MAX_LAYERS
                and (self.loaded[d["set"]] or self.loading[d["set"]]))

    def desc_beat(self, tdata, tdest, tlast):
        if self._packet is None and tdest == 0:
            if self.descriptor_valid(tdata, tlast):
                if len(self.queue) >= QUEUE_DEPTH:
                    raise RuntimeError("descriptor queue overflow: the block would hold the stream")
                d = decode_descriptor(tdata)
                d["start"] -= self.first_prb
                d["weights"] = [row[:] for row in self.weights[d["set"]]]
                self.queue.append(d)
            else:
                self.errors["descriptor"] = True
                self.counters["desc_error"] += 1
            return
        if self._packet is None:
            weight_set = tdata & 0x1F
            self._packet = {"set": weight_set, "beats": [], "rows": []}
            self.loaded[weight_set] = False
            self.loading[weight_set] = True
            return
        packet = self._packet
        packet["beats"].append(tdata)
        length = len(packet["beats"]) + 1
        if length > WEIGHT_BEATS:
            # beats past 65 are dropped up to the TLAST
            if tlast:
                self._packet = None
            return
        if length == WEIGHT_BEATS:
            self._finish_weights(packet, tlast)
            if tlast:
                self._packet = None
            return
        if tlast:
            self.errors["weight_length"] = True
            self.loading[packet["set"]] = False
            self._packet = None

    def _finish_weights(self, packet, tlast):
        weight_set = packet["set"]
        self.loading[weight_set] = False
        if not tlast:
            self.errors["weight_length"] = True
            # finish the packet but leave the set not loaded
            packet["set"] = None
            return
        beats = packet["beats"]
        for antenna in range(ANTENNAS):
            row = beats[2 * antenna] | (beats[2 * antenna + 1] << 64)
            self.weights[weight_set][antenna] = [unpack_iq12(row >> (32 * l)) for l in range(MAX_LAYERS)]
        self.loaded[weight_set] = True

    # sample stream
    def sample_packet(self, beats):
        """One group's packet as a list of (tdata, tuser, tlast)."""
        tuser = beats[0][1]
        good = len(beats) == SUBCARRIERS and all(b[2] == (k == SUBCARRIERS - 1) for k, b in enumerate(beats))
        if not good:
            self.errors["sample_length"] = True
            return
        group = tuser & 7
        position = ring_index(tuser >> 14, (tuser >> 10) & 15, (tuser >> 3) & 127)
        entry = self.staged.setdefault(position, {"done": 0, "samples": [[None] * SUBCARRIERS for _ in range(ANTENNAS)]})
        for subcarrier, (tdata, _, _) in enumerate(beats):
            for i in range(4):
                entry["samples"][4 * group + i][subcarrier] = unpack_iq16(tdata >> (32 * i))
        entry["done"] |= 1 << group

    # scheduler and output
    def run(self):
        beats = []
        while self.queue:
            d = self.queue.pop(0)
            for k in range(d["count"]):
                prb = d["start"] + k
                position = ring_index(d["slot"], d["symbol"], prb)
                entry = self.staged.pop(position, None)
                if entry is None or entry["done"] != (1 << GROUPS) - 1:
                    self.errors["prb_skipped"] = True
                    self.counters["prb_skip"] += 1
                    continue
                out = combine_prb(entry["samples"], d["weights"], d["layers"])
                beats.extend(layer_beats(out, d["slot"], d["symbol"], prb))
                self.counters["prb"] += 1
        return beats

    def error_word(self):
        return (int(self.errors["descriptor"])
                | int(self.errors["prb_skipped"]) << 1
                | int(self.errors["sample_length"]) << 2
                | int(self.errors["weight_length"]) << 3)

    def loaded_word(self):
        return sum(1 << s for s in range(WEIGHT_SETS) if self.loaded[s])
