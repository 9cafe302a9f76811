from dataclasses import dataclass, replace

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

PROTECT = 1
UNPROTECT = 0

TAG_BYTES = 10
WINDOW_BITS = 64

PROTECT_LENGTHS = (12, 2036)
UNPROTECT_LENGTHS = (22, 2046)


# AES-128

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_multiply(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(y ^ 0x63)
    return sbox


SBOX = _make_sbox()


def aes_round_keys(key):
    assert len(key) == 16
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _mix_column(column):
    a0, a1, a2, a3 = column
    return [
        _xtime(a0) ^ _xtime(a1) ^ a1 ^ a2 ^ a3,
        a0 ^ _xtime(a1) ^ _xtime(a2) ^ a2 ^ a3,
        a0 ^ a1 ^ _xtime(a2) ^ _xtime(a3) ^ a3,
        _xtime(a0) ^ a0 ^ a1 ^ a2 ^ _xtime(a3),
    ]


def aes_encrypt(key, block):
    round_keys = aes_round_keys(key)
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    for round_number in range(1, 11):
        state = [SBOX[b] for b in state]

        # shift rows, state is column major
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]

        if round_number != 10:
            mixed = []
            for column in range(4):
                mixed += _mix_column(state[4 * column:4 * column + 4])
            state = mixed

        state = [b ^ k for b, k in zip(state, round_keys[round_number])]
    return bytes(state)


# SHA-1

SHA1_IV = (0x67452301, 0xEFCDAB89, 0x98BADCFE, 0x10325476, 0xC3D2E1F0)


def _rotate(value, count):
    return ((value << count) | (value >> (32 - count))) & MASK32


def sha1_compress(state, block):
    assert len(block) == 64
    w = [int.from_bytes(block[4 * i:4 * i + 4], "big") for i in range(16)]
    for t in range(16, 80):
        w.append(_rotate(w[t - 3] ^ w[t - 8] ^ w[t - 14] ^ w[t - 16], 1))
    a, b, c, d, e = state
    for t in range(80):
        if t < 20:
            f = (b & c) | (~b & d)
            k = 0x5A827999
        elif t < 40:
            f = b ^ c ^ d
            k = 0x6ED9EBA1
        elif t < 60:
            f = (b & c) | (b & d) | (c & d)
            k = 0x8F1BBCDC
        else:
            f = b ^ c ^ d
            k = 0xCA62C1D6
        temp = (_rotate(a, 5) + (f & MASK32) + e + k + w[t]) & MASK32
        a, b, c, d, e = temp, a, _rotate(b, 30), c, d
    return tuple((x + y) & MASK32 for x, y in zip(state, (a, b, c, d, e)))


def sha1_continue(state, message, prefix_bytes):
    total_bits = 8 * (prefix_bytes + len(message))
    padded = message + b"\x80"
    padded += b"\x00" * ((56 - len(padded)) % 64)
    padded += total_bits.to_bytes(8, "big")
    for offset in range(0, len(padded), 64):
        state = sha1_compress(state, padded[offset:offset + 64])
    return state


def sha1(message):
    return state_bytes(sha1_continue(SHA1_IV, message, 0))


def state_bytes(state):
    return b"".join(word.to_bytes(4, "big") for word in state)


def state_int(state):
    return int.from_bytes(state_bytes(state), "big")


# HMAC-SHA1 FROM PRECOMPUTED STATES

def hmac_states(auth_key):
    if len(auth_key) > 64:
        auth_key = sha1(auth_key)
    padded = auth_key + b"\x00" * (64 - len(auth_key))
    inner = sha1_compress(SHA1_IV, bytes(b ^ 0x36 for b in padded))
    outer = sha1_compress(SHA1_IV, bytes(b ^ 0x5C for b in padded))
    return inner, outer


def hmac_sha1(inner, outer, message):
    inner_digest = state_bytes(sha1_continue(inner, message, 64))
    return state_bytes(sha1_continue(outer, inner_digest, 64))


# AES COUNTER MODE

def srtp_iv(salt, ssrc, index):
    return ((salt << 16) ^ (ssrc << 64) ^ (index << 16)) & ((1 << 128) - 1)


def keystream(key, salt, ssrc, index, length):
    iv = srtp_iv(salt, ssrc, index)
    stream = b""
    block = 0
    while len(stream) < length:
        counter = (iv + block) & ((1 << 128) - 1)
        stream += aes_encrypt(key, counter.to_bytes(16, "big"))
        block += 1
    return stream[:length]


def keystream_blocks(payload_bytes):
    return (payload_bytes + 15) // 16


# SEQUENCE STATE

@dataclass(frozen=True)
class SeqState:
    roc: int = 0
    highest: int = 0
    window: int = 0

    def highest_index(self):
        return (self.roc << 16) | self.highest


@dataclass(frozen=True)
class IndexResult:
    roc: int
    index: int
    verdict: str
    first: bool


def estimate_roc(roc, highest, seq):
    if highest < 32768:
        if seq - highest > 32768:
            return (roc - 1) & MASK32
        return roc
    if highest - 32768 > seq:
        return (roc + 1) & MASK32
    return roc


def evaluate(state, seq, check_replay):
    if state.window == 0:
        return IndexResult(state.roc, (state.roc << 16) | seq, "ok", True)

    roc = estimate_roc(state.roc, state.highest, seq)
    index = (roc << 16) | seq
    verdict = "ok"
    if check_replay and index <= state.highest_index():
        distance = state.highest_index() - index
        if distance >= WINDOW_BITS:
            verdict = "old"
        elif (state.window >> distance) & 1:
            verdict = "replay"
    return IndexResult(roc, index, verdict, False)


def commit(state, seq, result):
    # The first packet sets its own index as the highest. Shifting from the
    # loaded highest sequence number could leave the window empty.
    if result.first:
        return SeqState(result.roc, seq, 1)

    highest = state.highest_index()
    if result.index > highest:
        shift = result.index - highest
        window = ((state.window << shift) | 1) & MASK64 if shift < WINDOW_BITS else 1
        return SeqState(result.roc, seq, window)
    distance = highest - result.index
    if distance >= WINDOW_BITS:
        return state
    return replace(state, window=state.window | (1 << distance))


# CONTEXTS

@dataclass(frozen=True)
class Context:
    ssrc: int
    direction: int
    leg: int
    key: bytes
    salt: int
    inner: tuple
    outer: tuple
    seq: SeqState = SeqState()

    @classmethod
    def from_keys(cls, ssrc, direction, leg, key, salt, auth_key, seq=SeqState()):
        inner, outer = hmac_states(auth_key)
        return cls(ssrc, direction, leg, key, salt, inner, outer, seq)

    def sram_rows(self):
        key = int.from_bytes(self.key, "big")
        hashes = (state_int(self.inner) << 160) | state_int(self.outer)
        rows = [
            key >> 64,
            key & MASK64,
            self.salt >> 48,
            ((self.salt & ((1 << 48) - 1)) << 16) | (self.ssrc >> 16),
        ]
        for part in range(5):
            rows.append((hashes >> (64 * (4 - part))) & MASK64)
        rows.append((self.seq.roc << 32) | (self.seq.highest << 16) | (self.ssrc & 0xFFFF))
        rows.append(self.seq.window)
        return rows


SRAM_NAMES = ("key0", "key1", "salt0", "salt1", "hash0", "hash1", "hash2", "hash3",
              "hash4", "seq0", "seq1", "tag")


# TAG TABLE

def tag_row_a(ssrc, direction, leg):
    return (ssrc & 0x1FF) ^ ((ssrc >> 9) & 0x1FF) ^ (direction << 8) ^ (leg << 4)


def tag_row_b(ssrc, direction, leg):
    row = ((ssrc >> 18) & 0x1FF) ^ ((ssrc >> 27) << 4) ^ (leg << 1) ^ direction
    if row == tag_row_a(ssrc, direction, leg):
        row ^= 0x1FF
    return row


def tag_check(ssrc):
    return ssrc >> 15


def tag_slot(direction, leg, pointer, ssrc):
    return (1 << 31) | (direction << 30) | (leg << 26) | (pointer << 17) | tag_check(ssrc)


class TagTable:
    def __init__(self):
        self.rows = [[0, 0] for _ in range(512)]

    def place(self, context, pointer):
        slot = tag_slot(context.direction, context.leg, pointer, context.ssrc)
        for row in (tag_row_a(context.ssrc, context.direction, context.leg),
                    tag_row_b(context.ssrc, context.direction, context.leg)):
            for position in (0, 1):
                if not self.rows[row][position] >> 31:
                    self.rows[row][position] = slot
                    return row, position
        raise ValueError("both candidate rows are full")

    def row_word(self, row):
        return (self.rows[row][1] << 32) | self.rows[row][0]

    def lookup(self, direction, leg, ssrc, contexts):
        partial = (1 << 31) | (direction << 30) | (leg << 26) | tag_check(ssrc)
        mask = MASK32 ^ (0x1FF << 17)
        matches = []
        for row in (tag_row_a(ssrc, direction, leg), tag_row_b(ssrc, direction, leg)):
            for position in (0, 1):
                slot = self.rows[row][position]
                if slot & mask == partial:
                    matches.append((slot >> 17) & 0x1FF)

        # full SSRC check of the first two partial matches
        for pointer in matches[:2]:
            context = contexts.get(pointer)
            if context is not None and context.ssrc == ssrc:
                return pointer
        return None


# RTP HEADER

def header_length(packet, end):
    if packet[0] >> 6 != 2:
        return None
    length = 12 + 4 * (packet[0] & 0x0F)
    if packet[0] & 0x10:
        if length + 4 > end:
            return None
        length += 4 + 4 * int.from_bytes(packet[length + 2:length + 4], "big")
    if length > end:
        return None
    return length


def rtp_seq(packet):
    return int.from_bytes(packet[2:4], "big")


def rtp_ssrc(packet):
    return int.from_bytes(packet[8:12], "big")


# PACKET PROCESSING

@dataclass(frozen=True)
class Outcome:
    result: str
    output: bytes = b""
    seq: SeqState = None
    index: int = None


def auth_tag(context, authenticated, roc):
    message = authenticated + roc.to_bytes(4, "big")
    return hmac_sha1(context.inner, context.outer, message)[:TAG_BYTES]


def protect(context, packet):
    header = header_length(packet, len(packet))
    if header is None:
        return Outcome("HEADER")

    seq = rtp_seq(packet)
    result = evaluate(context.seq, seq, check_replay=False)
    stream = keystream(context.key, context.salt, context.ssrc, result.index, len(packet) - header)
    cipher = bytes(a ^ b for a, b in zip(packet[header:], stream))
    authenticated = packet[:header] + cipher
    tag = auth_tag(context, authenticated, result.roc)
    return Outcome("PROTECTED", authenticated + tag, commit(context.seq, seq, result), result.index)


def unprotect(context, packet):
    end = len(packet) - TAG_BYTES
    header = header_length(packet, end)
    if header is None:
        return Outcome("HEADER")

    seq = rtp_seq(packet)
    result = evaluate(context.seq, seq, check_replay=True)
    if result.verdict == "old":
        return Outcome("OLD", index=result.index)
    if result.verdict == "replay":
        return Outcome("REPLAY", index=result.index)

    if auth_tag(context, packet[:end], result.roc) != packet[end:]:
        return Outcome("AUTH", index=result.index)

    stream = keystream(context.key, context.salt, context.ssrc, result.index, end - header)
    plain = bytes(a ^ b for a, b in zip(packet[header:end], stream))
    return Outcome("UNPROTECTED", packet[:header] + plain, commit(context.seq, seq, result), result.index)


def process(context, packet):
    if context.direction == PROTECT:
        return protect(context, packet)
    return unprotect(context, packet)


# LINK FRAMING

def descriptor(direction, leg, length):
    return (direction << 15) | (leg << 11) | length


def split_descriptor(word):
    return word >> 15, (word >> 11) & 0xF, word & 0x7FF


def bytes_to_words(data):
    if len(data) % 2:
        data += b"\x00"
    return [int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2)]


def words_to_bytes(words, length):
    return b"".join(word.to_bytes(2, "big") for word in words)[:length]


def frame(direction, leg, data):
    return [descriptor(direction, leg, len(data))] + bytes_to_words(data)


def output_length(direction, length):
    return length + TAG_BYTES if direction == PROTECT else length - TAG_BYTES


def legal_length(direction, length):
    low, high = PROTECT_LENGTHS if direction == PROTECT else UNPROTECT_LENGTHS
    return low <= length <= high


# CHIP-LEVEL PACKET ORDER

class Device:
    """Serial reference: every packet is decided and committed before the next."""

    def __init__(self):
        self.contexts = {}
        self.tags = TagTable()
        self.counters = {}

    def load(self, pointer, context):
        self.contexts[pointer] = context
        return self.tags.place(context, pointer)

    def reload(self, pointer, context):
        self.contexts[pointer] = context

    def receive(self, words, last_index=None):
        """Takes the link words of one packet, descriptor first. Returns the
        transmit words, or the drop reason as a string."""
        direction, leg, length = split_descriptor(words[0])
        data_words = (length + 1) // 2
        if last_index is None:
            last_index = len(words) - 1
        if not legal_length(direction, length) or last_index != data_words:
            return self._count("FRAME")

        packet = words_to_bytes(words[1:1 + data_words], length)
        end = length if direction == PROTECT else length - TAG_BYTES
        if header_length(packet, end) is None:
            return self._count("HEADER")

        pointer = self.tags.lookup(direction, leg, rtp_ssrc(packet), self.contexts)
        if pointer is None:
            return self._count("MISS")

        context = self.contexts[pointer]
        outcome = process(context, packet)
        if outcome.seq is None:
            return self._count(outcome.result)

        self.contexts[pointer] = replace(context, seq=outcome.seq)
        self._count(outcome.result)
        return frame(direction, leg, outcome.output)

    def _count(self, result):
        self.counters[result] = self.counters.get(result, 0) + 1
        return result

    def receive_link(self, items):
        """Takes the receive link's transfers in order: (data, last) for a word
        and ABORT for last high with valid low. Returns one result for each
        packet that the link words start, as receive gives it, "ABORT" or "FRAME"."""
        results = []
        for kind, words, last_index in split_link(items):
            if kind in ("ABORT", "FRAME"):
                results.append(self._count(kind))
            else:
                results.append(self.receive(words, last_index))
        return results


# RECEIVE LINK FRAMING
# The FPGA may send an abort in any cycle, also while rx_ready is low. It ends
# the packet in progress, and an abort with no packet in progress is ignored,
# so a repeated marker changes nothing. After a descriptor of illegal length
# the words up to the next last or abort are discarded, and the packet counts
# as FRAME whichever ends it.

ABORT = "abort"


def split_link(items):
    """Cuts the receive link's transfers into packets. A packet ends at the word
    its length gives or at an earlier last; with last missing, the words up to
    the next last are discarded with it. Returns ("PACKET", words, last_index),
    ("ABORT", words, None) or ("FRAME", words, None) for each packet started."""
    packets = []
    words = []
    discarding = False
    for item in items:
        if item == ABORT:
            if words:
                direction, _, length = split_descriptor(words[0])
                packets.append(("ABORT" if legal_length(direction, length) else "FRAME", words, None))
            words = []
            discarding = False
            continue
        data, last = item
        if discarding:
            discarding = not last
            continue
        words.append(data)
        if len(words) == 1:
            if last:
                packets.append(("PACKET", words, 0))
                words = []
            continue
        _, _, length = split_descriptor(words[0])
        final = len(words) - 1 == (length + 1) // 2
        if last or final:
            packets.append(("PACKET", words, len(words) - 1 if last else len(words)))
            discarding = final and not last
            words = []
    return packets


def run_stream(context, packets):
    """One context, packets in order, each committed before the next.
    Returns the outcomes and the final context."""
    outcomes = []
    for packet in packets:
        outcome = process(context, packet)
        if outcome.seq is not None:
            context = replace(context, seq=outcome.seq)
        outcomes.append(outcome)
    return outcomes, context


def rtp_packet(seq, ssrc, payload, timestamp=0, payload_type=0, csrc=(), extension=None):
    first = 0x80 | len(csrc)
    if extension is not None:
        first |= 0x10
    header = bytes([first, payload_type & 0x7F]) + seq.to_bytes(2, "big")
    header += timestamp.to_bytes(4, "big") + ssrc.to_bytes(4, "big")
    for source in csrc:
        header += source.to_bytes(4, "big")
    if extension is not None:
        profile, words = extension
        header += profile.to_bytes(2, "big") + len(words).to_bytes(2, "big")
        for word in words:
            header += word.to_bytes(4, "big")
    return header + payload
