#!/usr/bin/env python3
# =============================================================================
# sus_model.py  Lochsa-SUS bit-exact reference model
# =============================================================================

import argparse
import math
import sys

USERS               = 64
ANTENNAS            = 64
MAX_LAYERS          = 16
WORDS_PER_USER      = 16
CHANNEL_BEATS       = 1024
CONFIG_BEATS        = 9
THRESHOLD_OFF       = 0xFFFF
UNIT_WEIGHT         = 0x8000
DEFAULT_LAYER_FIELD = 15
RSQRT_FLOOR         = 256
RSQRT_NUMERATOR     = 1 << 54
TAG_MASK            = 0xFFFFFF


# -----------------------------------------------------------------------------
# Fixed-point primitives
# -----------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def conj_mul(basis, channel):
    bi, bq = basis
    hi, hq = channel
    return bi * hi + bq * hq, bi * hq - bq * hi


def mul(coef, basis):
    ci, cq = coef
    bi, bq = basis
    return ci * bi - cq * bq, ci * bq + cq * bi


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------

class Rsqrt:
    def __init__(self, norm):
        self.norm = norm
        self.floored = max(norm, RSQRT_FLOOR)
        self.zeros = 24 - self.floored.bit_length()
        self.shift = self.zeros // 2
        self.mantissa = self.floored << (2 * self.shift)
        self.y = rsqrt_bits(self.mantissa)


def rsqrt_bits(mantissa):
    # Bit-serial search from bit 16 down, as in the RTL. The result is the
    # largest y with y^2 * mantissa <= 2^54.
    y = 0
    for bit in range(16, -1, -1):
        trial = y | (1 << bit)
        if trial * trial * mantissa <= RSQRT_NUMERATOR:
            y = trial
    return y


def rsqrt_reference(mantissa):
    return math.isqrt(RSQRT_NUMERATOR // mantissa)


# -----------------------------------------------------------------------------
# Group selection
# -----------------------------------------------------------------------------

class Layer:
    def __init__(self, user, layer, norm):
        self.user = user
        self.layer = layer
        self.norm = norm

    def __eq__(self, other):
        return (self.user, self.layer, self.norm) == (other.user, other.layer, other.norm)

    def __repr__(self):
        return "Layer(user=%d, layer=%d, norm=0x%06x)" % (self.user, self.layer, self.norm)


class Round:
    def __init__(self, number, active):
        self.number = number
        self.active = list(active)
        self.projection = {}
        self.coef = {}
        self.squared = {}
        self.residual = {}
        self.dropped = []
        self.metric = {}
        self.winner = None


class Basis:
    def __init__(self, layer, user):
        self.layer = layer
        self.user = user
        self.rebuilt = []
        self.rsqrt = None
        self.vector = []


class Selection:
    def __init__(self):
        self.layers = []
        self.short = False
        self.original = []
        self.rounds = []
        self.bases = []

    def active_after(self, number):
        # Users still active once the winner of the given round is removed
        chosen = set(layer.user for layer in self.layers[:number + 1])
        return [u for u in self.rounds[number].metric if u not in chosen]

    def dropped_users(self):
        return [u for entry in self.rounds for u in entry.dropped]


def choose_winner(metric):
    winner = None
    for user in sorted(metric):
        if metric[user] > 0 and (winner is None or metric[user] > metric[winner]):
            winner = user
    return winner


def form_basis(channel, coefs, bases, user, layer, norm):
    basis = Basis(layer, user)
    for antenna in range(ANTENNAS):
        hi, hq = channel[user][antenna]
        acc_i = hi << 11
        acc_q = hq << 11
        for j in range(layer):
            pi, pq = mul(coefs[user][j], bases[j].vector[antenna])
            acc_i -= pi
            acc_q -= pq
        basis.rebuilt.append((sat(rnd(acc_i, 11), 16), sat(rnd(acc_q, 11), 16)))

    basis.rsqrt = Rsqrt(norm)
    y = basis.rsqrt.y
    shift = 19 - basis.rsqrt.shift
    for ei, eq in basis.rebuilt:
        basis.vector.append((sat(rnd(ei * y, shift), 12), sat(rnd(eq * y, shift), 12)))
    return basis


def select_group(channel, weights, threshold, layer_field):
    """channel[u][a] = (I, Q). Returns a Selection with layers, short and trace."""
    result = Selection()
    coefs = [[] for _ in range(USERS)]

    # Round 0
    norm_pass = Round(0, range(USERS))
    for user in range(USERS):
        total = sum(hi * hi + hq * hq for hi, hq in channel[user])
        original = usat(rnd(total, 6), 24)
        result.original.append(original)
        norm_pass.residual[user] = original
        norm_pass.metric[user] = weights[user] * original
    residual = list(result.original)
    active = set(range(USERS))
    current = norm_pass

    layer = 0
    while True:
        winner = choose_winner(current.metric)
        current.winner = winner
        result.rounds.append(current)
        if winner is None:
            result.short = True
            break
        result.layers.append(Layer(winner, layer, residual[winner]))
        active.discard(winner)
        if layer == layer_field:
            break

        basis = form_basis(channel, coefs, result.bases, winner, layer, residual[winner])
        result.bases.append(basis)
        layer += 1

        # Round k projection, norm update and drop test
        current = Round(layer, sorted(active))
        for user in current.active:
            pi = 0
            pq = 0
            for antenna in range(ANTENNAS):
                ti, tq = conj_mul(basis.vector[antenna], channel[user][antenna])
                pi += ti
                pq += tq
            coef = (sat(rnd(pi, 11), 16), sat(rnd(pq, 11), 16))
            squared = usat(rnd(coef[0] * coef[0] + coef[1] * coef[1], 6), 24)
            coefs[user].append(coef)
            residual[user] = max(residual[user] - squared, 0)
            current.projection[user] = (pi, pq)
            current.coef[user] = coef
            current.squared[user] = squared
            current.residual[user] = residual[user]
            if threshold != THRESHOLD_OFF and (squared << 16) > threshold * result.original[user]:
                current.dropped.append(user)
                active.discard(user)
            else:
                current.metric[user] = weights[user] * residual[user]

    return result


# -----------------------------------------------------------------------------
# Beat packing
# -----------------------------------------------------------------------------

def pack_sample(sample):
    hi, hq = sample
    return (hi & 0xFFF) | ((hq & 0xFFF) << 12)


def unpack_sample(field):
    return to_signed(field, 12), to_signed(field >> 12, 12)


def pack_channel_beat(samples, spare=0):
    data = 0
    for lane, sample in enumerate(samples):
        data |= pack_sample(sample) << (24 * lane)
    return data | ((spare & 0xFFFFFFFF) << 96)


def channel_words(channel, tag, spare=0):
    """Data of the 1024 beats of a channel packet. spare fills bits 127:96 of
    beats 1 to 1023 and bits 127:120 of beat 0."""
    words = []
    for beat in range(CHANNEL_BEATS):
        user = beat // WORDS_PER_USER
        word = beat % WORDS_PER_USER
        samples = channel[user][4 * word:4 * word + 4]
        if beat == 0:
            field = (tag & TAG_MASK) | (spare & 0xFF000000)
        else:
            field = spare
        words.append(pack_channel_beat(samples, field))
    return words


def decode_channel(words):
    channel = [[None] * ANTENNAS for _ in range(USERS)]
    for beat, data in enumerate(words):
        user = beat // WORDS_PER_USER
        word = beat % WORDS_PER_USER
        for lane in range(4):
            channel[user][4 * word + lane] = unpack_sample(data >> (24 * lane))
    return channel


def config_words(weights, threshold, layer_field, ignored=0):
    """Data of the 9 beats of a configuration packet. ignored fills bits
    127:20 of beat 8."""
    words = []
    for beat in range(8):
        data = 0
        for j in range(8):
            data |= (weights[8 * beat + j] & 0xFFFF) << (16 * j)
        words.append(data)
    words.append((threshold & 0xFFFF) | ((layer_field & 0xF) << 16) | (ignored << 20))
    return words


def decode_config(words):
    weights = [(words[u // 8] >> (16 * (u % 8))) & 0xFFFF for u in range(USERS)]
    return Config(weights, words[8] & 0xFFFF, (words[8] >> 16) & 0xF)


def pack_result(tag=0, user=0, layer=0, norm=0, sel=0, short=0, len_err=0, cfg_err=0):
    return ((tag & TAG_MASK)
            | (user & 0x3F) << 24
            | (layer & 0xF) << 30
            | (norm & 0xFFFFFF) << 34
            | (sel & 1) << 58
            | (short & 1) << 59
            | (len_err & 1) << 60
            | (cfg_err & 1) << 61)


def unpack_result(data):
    return {
        "tag":     data & TAG_MASK,
        "user":    (data >> 24) & 0x3F,
        "layer":   (data >> 30) & 0xF,
        "norm":    (data >> 34) & 0xFFFFFF,
        "sel":     (data >> 58) & 1,
        "short":   (data >> 59) & 1,
        "len_err": (data >> 60) & 1,
        "cfg_err": (data >> 61) & 1,
        "reserved": (data >> 62) & 3,
    }


def beats_of(words, tuser, tlast_at=None):
    """Beats (tuser, tlast, data) of one packet, tlast on the last word unless
    tlast_at gives another index or None is wanted (tlast_at = -1)."""
    if tlast_at is None:
        tlast_at = len(words) - 1
    return [(tuser, int(index == tlast_at), data) for index, data in enumerate(words)]


# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

class Config:
    def __init__(self, weights, threshold, layer_field):
        self.weights = list(weights)
        self.threshold = threshold
        self.layer_field = layer_field

    @classmethod
    def default(cls):
        return cls([UNIT_WEIGHT] * USERS, THRESHOLD_OFF, DEFAULT_LAYER_FIELD)


class Packet:
    def __init__(self, tuser):
        self.tuser = tuser
        self.beats = []
        self.full_length = CONFIG_BEATS if tuser else CHANNEL_BEATS

    @property
    def ended(self):
        return bool(self.beats) and (self.beats[-1][1] or len(self.beats) == self.full_length)

    @property
    def well_formed(self):
        return len(self.beats) == self.full_length and bool(self.beats[-1][1])


class GroupRecord:
    def __init__(self, tag, config, len_err, cfg_err, selection):
        self.tag = tag
        self.config = config
        self.len_err = len_err
        self.cfg_err = cfg_err
        self.selection = selection


def split_packets(beats):
    """Packets as the loader sees them. The last packet may be open."""
    packets = []
    current = None
    for tuser, tlast, data in beats:
        if current is None:
            current = Packet(tuser & 1)
        current.beats.append((tuser & 1, tlast & 1, data))
        if current.ended:
            packets.append(current)
            current = None
    if current is not None:
        packets.append(current)
    return packets


def group_results(tag, selection):
    results = []
    if not selection.layers:
        return [(1, pack_result(tag=tag, short=1))]
    count = len(selection.layers)
    for index, entry in enumerate(selection.layers):
        last = index == count - 1
        data = pack_result(tag=tag, user=entry.user, layer=entry.layer, norm=entry.norm,
                           sel=1, short=int(last and selection.short))
        results.append((int(last), data))
    return results


def run_stream(packets, groups=None):
    """Result beats (tlast, data) of a stream of packets sent from reset.
    Packet boundaries are taken from tuser, tlast and the length rules, not
    from the grouping of the argument. An open packet at the end gives no
    result. Each channel packet appends a GroupRecord to groups if given."""
    beats = [beat for packet in packets for beat in packet]
    config = Config.default()
    cfg_error = False
    results = []

    for packet in split_packets(beats):
        if not packet.ended:
            break
        words = [data for _, _, data in packet.beats]

        if packet.tuser:
            if packet.well_formed:
                config = decode_config(words)
                cfg_error = False
            else:
                cfg_error = True
            continue

        tag = (words[0] >> 96) & TAG_MASK
        len_err = not packet.well_formed
        selection = None
        if len_err or cfg_error:
            results.append((1, pack_result(tag=tag, len_err=int(len_err), cfg_err=int(cfg_error))))
        else:
            channel = decode_channel(words)
            selection = select_group(channel, config.weights, config.threshold, config.layer_field)
            results.extend(group_results(tag, selection))
        if groups is not None:
            groups.append(GroupRecord(tag, config, len_err, cfg_error, selection))

    return results


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_case_file(path):
    """Data lines of a .stim or .expect file as (flags, data), end line excluded."""
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            flags = int(line[:2], 16)
            if flags & 0x80:
                break
            lines.append((flags, int(line[2:], 16)))
    return lines


def read_stim(path):
    return [((flags >> 1) & 1, flags & 1, data) for flags, data in read_case_file(path)]


def read_expect(path):
    return [(flags & 1, data) for flags, data in read_case_file(path)]


# -----------------------------------------------------------------------------
# Trace printing
# -----------------------------------------------------------------------------

def print_trace(selection, out=sys.stdout):
    out.write("original norms\n")
    for user in range(USERS):
        out.write("  u%02d  0x%06x\n" % (user, selection.original[user]))

    for index, entry in enumerate(selection.rounds):
        out.write("round %d  active %d  winner %s\n" % (entry.number, len(entry.active), entry.winner))
        for user in entry.active:
            if entry.number == 0:
                out.write("  u%02d  r 0x%06x  metric 0x%010x\n"
                          % (user, entry.residual[user], entry.metric[user]))
                continue
            ci, cq = entry.coef[user]
            state = "dropped" if user in entry.dropped else "metric 0x%010x" % entry.metric[user]
            out.write("  u%02d  c (%6d, %6d)  q 0x%06x  r 0x%06x  %s\n"
                      % (user, ci, cq, entry.squared[user], entry.residual[user], state))
        if index < len(selection.bases):
            basis = selection.bases[index]
            r = basis.rsqrt
            out.write("basis %d  user %d  n 0x%06x  n' 0x%06x  z %d  x %d  m 0x%06x  y 0x%05x\n"
                      % (basis.layer, basis.user, r.norm, r.floored, r.zeros, r.shift, r.mantissa, r.y))
            for antenna in range(ANTENNAS):
                ei, eq = basis.rebuilt[antenna]
                bi, bq = basis.vector[antenna]
                out.write("  a%02d  e (%6d, %6d)  b (%5d, %5d)\n" % (antenna, ei, eq, bi, bq))

    for entry in selection.layers:
        out.write("layer %2d  user %2d  norm 0x%06x\n" % (entry.layer, entry.user, entry.norm))
    out.write("short %d\n" % int(selection.short))


def main():
    parser = argparse.ArgumentParser(description="Run a .stim file through the reference model.")
    parser.add_argument("stim")
    parser.add_argument("--trace", type=int, metavar="GROUP",
                        help="print the selection trace of channel packet GROUP (from 0)")
    args = parser.parse_args()

    groups = []
    results = run_stream([read_stim(args.stim)], groups)
    for tlast, data in results:
        fields = unpack_result(data)
        print("%d %016x  tag %06x  user %2d  layer %2d  norm %06x  sel %d  short %d  len_err %d  cfg_err %d"
              % (tlast, data, fields["tag"], fields["user"], fields["layer"], fields["norm"],
                 fields["sel"], fields["short"], fields["len_err"], fields["cfg_err"]))

    if args.trace is not None:
        record = groups[args.trace]
        if record.selection is None:
            print("group %d was not selected" % args.trace)
        else:
            print_trace(record.selection)


if __name__ == "__main__":
    main()
