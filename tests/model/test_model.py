import hashlib
import hmac
import os
import random
import sys
from dataclasses import replace

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import srtp_model as m  # noqa: E402
import gen_vectors  # noqa: E402

# With MODEL_TEST_WRONG=1 every expected value is altered before the compare,
# and a check that still passes is counted as blind instead of failing.
WRONG = os.environ.get("MODEL_TEST_WRONG") == "1"
blind_checks = []
caught_checks = [0]


def _alter(value):
    if isinstance(value, bool):
        return not value
    if isinstance(value, int):
        return value ^ 1
    if isinstance(value, (bytes, bytearray)):
        return bytes(value[:-1]) + bytes([value[-1] ^ 1]) if value else b"\x01"
    if isinstance(value, str):
        return value + "?"
    if isinstance(value, tuple):
        return value[:-1] + (_alter(value[-1]),) if value else (0,)
    if isinstance(value, list):
        return value[:-1] + [_alter(value[-1])] if value else [0]
    if value is None:
        return 0
    if isinstance(value, m.SeqState):
        return replace(value, window=value.window ^ 1)
    raise TypeError(type(value))


def expect(got, want, label=""):
    if WRONG:
        if got == _alter(want):
            frame = sys._getframe(1)
            blind_checks.append(f"{frame.f_code.co_name}:{frame.f_lineno} {label}")
        else:
            caught_checks[0] += 1
        return
    assert got == want, f"{label}: got {got!r}, expected {want!r}"


def h(text):
    return bytes.fromhex(text.replace(" ", ""))


# AES-128, FIPS-197

def test_fips197_sbox_example():
    # FIPS-197 section 5.1.1, S-box of {53} is {ed}
    expect(m.SBOX[0x53], 0xED, "sbox 53")
    expect(m.SBOX[0x00], 0x63, "sbox 00")


def test_fips197_appendix_b():
    # FIPS-197 Appendix B, cipher example
    key = h("2b7e151628aed2a6abf7158809cf4f3c")
    expect(m.aes_encrypt(key, h("3243f6a8885a308d313198a2e0370734")),
           h("3925841d02dc09fbdc118597196a0b32"), "appendix B")


def test_fips197_appendix_a1_last_round_key():
    # FIPS-197 Appendix A.1, w[40..43]
    key = h("2b7e151628aed2a6abf7158809cf4f3c")
    expect(bytes(m.aes_round_keys(key)[10]), h("d014f9a8c9ee2589e13f0cc8b6630ca6"), "w40..43")


def test_fips197_appendix_c1():
    # FIPS-197 Appendix C.1, AES-128
    key = h("000102030405060708090a0b0c0d0e0f")
    expect(m.aes_encrypt(key, h("00112233445566778899aabbccddeeff")),
           h("69c4e0d86a7b0430d8cdb78070b4c55a"), "C.1")


# SHA-1, RFC 3174 SECTION 7.3

def test_rfc3174_test1_abc():
    expect(m.sha1(b"abc"), h("a9993e36 4706816a ba3e2571 7850c26c 9cd0d89d"), "TEST1")


def test_rfc3174_test2_two_blocks():
    message = b"abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq"
    expect(m.sha1(message), h("84983e44 1c3bd26e baae4aa1 f95129e5 e54670f1"), "TEST2")


def test_rfc3174_test3_million_a():
    expect(m.sha1(b"a" * 1000000), h("34aa973c d4c4daa4 f61eeb2b dbad2731 6534016f"), "TEST3")


def test_rfc3174_test4_repeated():
    expect(m.sha1(b"01234567" * 80), h("dea356a2 cddd90c7 a7ecedc5 ebb56393 4f460452"), "TEST4")


def test_sha1_against_library_every_padding_case():
    generator = random.Random(1)
    for length in range(0, 200):
        data = bytes(generator.randrange(256) for _ in range(length))
        expect(m.sha1(data), hashlib.sha1(data).digest(), f"length {length}")


# HMAC-SHA1, RFC 2202 SECTION 3

RFC2202_CASES = [
    (1, b"\x0b" * 20, b"Hi There", "b617318655057264e28bc0b6fb378c8ef146be00"),
    (2, b"Jefe", b"what do ya want for nothing?", "effcdf6ae5eb2fa2d27416d5f184df9c259a7c79"),
    (3, b"\xaa" * 20, b"\xdd" * 50, "125d7342b9ac11cd91a39af48aa17b4f63f175d3"),
    (4, bytes(range(1, 26)), b"\xcd" * 50, "4c9007f4026250c6bc8414f9bf50c86c2d7235da"),
    (5, b"\x0c" * 20, b"Test With Truncation", "4c1a03424b55e07fe7f27be1d58bb9324a9a5a04"),
    (6, b"\xaa" * 80, b"Test Using Larger Than Block-Size Key - Hash Key First",
     "aa4ae5e15272d00e95705637ce8a3b55ed402112"),
    (7, b"\xaa" * 80,
     b"Test Using Larger Than Block-Size Key and Larger Than One Block-Size Data",
     "e8e99d0f45237d786d6bbaa7965c7808bbff1a91"),
]


def test_rfc2202_hmac_sha1_from_states():
    for number, key, data, digest in RFC2202_CASES:
        inner, outer = m.hmac_states(key)
        expect(m.hmac_sha1(inner, outer, data), h(digest), f"case {number}")


def test_rfc2202_case5_truncated_96():
    inner, outer = m.hmac_states(b"\x0c" * 20)
    expect(m.hmac_sha1(inner, outer, b"Test With Truncation")[:12], h("4c1a03424b55e07fe7f27be1"), "case 5 96")


def test_hmac_states_against_library():
    generator = random.Random(2)
    for length in (0, 1, 55, 56, 63, 64, 65, 119, 120, 1204):
        key = bytes(generator.randrange(256) for _ in range(20))
        data = bytes(generator.randrange(256) for _ in range(length))
        inner, outer = m.hmac_states(key)
        expect(m.hmac_sha1(inner, outer, data), hmac.new(key, data, "sha1").digest(), f"length {length}")


# AES-CM, RFC 3711 APPENDIX B.2

B2_KEY = h("2B7E151628AED2A6ABF7158809CF4F3C")
B2_SALT = 0xF0F1F2F3F4F5F6F7F8F9FAFBFCFD
B2_BLOCKS = [
    (0x0000, "E03EAD0935C95E80E166B16DD92B4EB4"),
    (0x0001, "D23513162B02D0F72A43A2FE4A5F97AB"),
    (0x0002, "41E95B3BB0A2E8DD477901E4FCA894C0"),
    (0xFEFF, "EC8CDF7398607CB0F2D21675EA9EA1E4"),
    (0xFF00, "362B7C3C6773516318A077D7FC5073AE"),
    (0xFF01, "6A2CC3787889374FBEB4C81B17BA6C44"),
]


def test_rfc3711_b2_keystream_blocks():
    iv = m.srtp_iv(B2_SALT, 0, 0)
    expect(iv, 0xF0F1F2F3F4F5F6F7F8F9FAFBFCFD0000, "offset")
    for block, text in B2_BLOCKS:
        counter = (iv + block).to_bytes(16, "big")
        expect(m.aes_encrypt(B2_KEY, counter), h(text), f"block {block:04x}")


def test_rfc3711_b2_keystream_function():
    expected = b"".join(h(text) for _, text in B2_BLOCKS[:3])
    expect(m.keystream(B2_KEY, B2_SALT, 0, 0, 45), expected[:45], "first 45 bytes")


def test_iv_places_ssrc_and_index():
    # RFC 3711 section 4.1.1
    iv = m.srtp_iv(0, 0x11223344, 0x000100020003)
    expect(iv.to_bytes(16, "big"), h("00000000 11223344 00010002 00030000"), "iv")


# ROC ESTIMATE, RFC 3711 SECTION 3.3.1

def test_roc_estimate_cases():
    cases = [
        ("in order", 3, 1000, 1001, 3),
        ("wrap forward", 3, 65530, 5, 4),
        ("late across wrap", 4, 5, 65530, 3),
        ("upper half edge kept", 3, 40000, 7232, 3),
        ("upper half edge wraps", 3, 40000, 7231, 4),
        ("lower half edge kept", 3, 100, 32868, 3),
        ("lower half edge late", 3, 100, 32869, 2),
        ("roc wraps to zero", 0xFFFFFFFF, 65000, 10, 0),
        ("roc zero goes back", 0, 10, 40000, 0xFFFFFFFF),
    ]
    for label, roc, highest, seq, want in cases:
        expect(m.estimate_roc(roc, highest, seq), want, label)


def test_index_across_wrap():
    state = m.SeqState(roc=3, highest=65530, window=1)
    result = m.evaluate(state, 5, check_replay=True)
    expect(result.index, 4 * 65536 + 5, "index")
    expect(result.verdict, "ok", "verdict")
    expect(m.commit(state, 5, result), m.SeqState(4, 5, (1 << 11) | 1), "commit")


# REPLAY WINDOW

def test_replay_and_too_old():
    state = m.SeqState(roc=2, highest=1000, window=1)
    cases = [
        ("new", 1001, "ok"),
        ("duplicate of highest", 1000, "replay"),
        ("inside window", 990, "ok"),
        ("last window slot", 1000 - 63, "ok"),
        ("one past the window", 1000 - 64, "old"),
    ]
    for label, seq, want in cases:
        expect(m.evaluate(state, seq, check_replay=True).verdict, want, label)


def test_window_commit_order():
    state = m.SeqState(roc=0, highest=0, window=0)
    for seq in (100, 103, 101):
        state = m.commit(state, seq, m.evaluate(state, seq, check_replay=True))
    expect(state, m.SeqState(0, 103, 0b1101), "after 100 103 101")
    expect(m.evaluate(state, 101, check_replay=True).verdict, "replay", "101 again")
    expect(m.evaluate(state, 102, check_replay=True).verdict, "ok", "102 late")
    state = m.commit(state, 200, m.evaluate(state, 200, check_replay=True))
    expect(state, m.SeqState(0, 200, 1), "jump clears window")


def test_protect_does_not_check_replay():
    state = m.SeqState(roc=0, highest=500, window=1)
    expect(m.evaluate(state, 500, check_replay=False).verdict, "ok", "protect duplicate")


# FIRST PACKET

def test_first_packet_uses_loaded_roc():
    # Loaded highest would push the estimate to ROC+1 if it were used.
    state = m.SeqState(roc=7, highest=50000, window=0)
    result = m.evaluate(state, 10, check_replay=True)
    expect(result.index, 7 * 65536 + 10, "index")
    expect(result.first, True, "first")
    expect(m.commit(state, 10, result), m.SeqState(7, 10, 1), "commit")


def test_first_packet_below_loaded_highest():
    state = m.SeqState(roc=0, highest=40000, window=0)
    result = m.evaluate(state, 100, check_replay=True)
    expect(result.verdict, "ok", "not old")
    expect(m.commit(state, 100, result), m.SeqState(0, 100, 1), "window set")


# STREAMS

def _pair(ssrc=0x5EC0_0001, roc=0):
    key = bytes(range(0x10, 0x20))
    salt = 0x0102030405060708090A0B0C0D0E
    auth = bytes(range(0x40, 0x54))
    sender = m.Context.from_keys(ssrc, m.PROTECT, 1, key, salt, auth, m.SeqState(roc, 0, 0))
    receiver = m.Context.from_keys(ssrc, m.UNPROTECT, 0, key, salt, auth, m.SeqState(roc, 0, 0))
    return sender, receiver


def _payload(seq, length=37):
    return bytes((seq * 7 + i) & 0xFF for i in range(length))


def test_protect_then_unprotect_across_wrap():
    sender, receiver = _pair(roc=9)
    sequence = [65533, 65534, 65535, 0, 1, 2]
    plain = [m.rtp_packet(seq, sender.ssrc, _payload(seq)) for seq in sequence]
    protected, sender = m.run_stream(sender, plain)
    expect([o.index >> 16 for o in protected], [9, 9, 9, 10, 10, 10], "sender roc")
    expect(sender.seq, m.SeqState(10, 2, 0b111111), "sender state")

    # receiver sees 0 before 65535
    order = [0, 1, 3, 2, 4, 5]
    received, receiver = m.run_stream(receiver, [protected[i].output for i in order])
    expect([o.result for o in received], ["UNPROTECTED"] * 6, "results")
    expect([o.output for o in received], [plain[i] for i in order], "plaintext")
    expect(receiver.seq, m.SeqState(10, 2, 0b111111), "receiver state")


def test_stream_replay_old_and_failed_tag():
    sender, receiver = _pair()
    sequence = list(range(1000, 1071))
    protected, _ = m.run_stream(sender, [m.rtp_packet(s, sender.ssrc, _payload(s)) for s in sequence])
    outputs = [o.output for o in protected]
    tampered = outputs[70][:-1] + bytes([outputs[70][-1] ^ 0x80])
    stream = outputs[4:70] + [outputs[10], outputs[5], outputs[6], tampered, outputs[0]]
    results, receiver = m.run_stream(receiver, stream)
    expect([o.result for o in results[-5:]], ["REPLAY", "OLD", "REPLAY", "AUTH", "OLD"], "drops")
    expect(receiver.seq.highest, 1069, "highest")


def test_failed_tag_does_not_commit():
    sender, receiver = _pair()
    protected, _ = m.run_stream(sender, [m.rtp_packet(s, sender.ssrc, _payload(s)) for s in (50, 51)])
    bad = protected[1].output[:20] + bytes([protected[1].output[20] ^ 1]) + protected[1].output[21:]
    results, receiver = m.run_stream(receiver, [protected[0].output, bad, protected[1].output])
    expect([o.result for o in results], ["UNPROTECTED", "AUTH", "UNPROTECTED"], "results")
    expect(receiver.seq, m.SeqState(0, 51, 0b11), "state")


def test_wrap_guess_commits_only_after_tag():
    # A forged packet across the wrap must leave the ROC alone.
    sender, receiver = _pair(roc=4)
    receiver = replace(receiver, seq=m.SeqState(4, 65500, 1))
    forged = m.rtp_packet(3, sender.ssrc, _payload(3)) + bytes(10)
    outcome = m.unprotect(receiver, forged)
    expect(outcome.result, "AUTH", "forged")
    expect(outcome.index, 5 * 65536 + 3, "guessed index")
    expect(m.unprotect(receiver, m.protect(replace(sender, seq=m.SeqState(4, 65500, 1)),
                                           m.rtp_packet(65501, sender.ssrc, b"x")).output).result,
           "UNPROTECTED", "next real packet")


def test_header_forms():
    payload = bytes(20)
    plain = m.rtp_packet(7, 1, payload, csrc=(0xAAAA, 0xBBBB), extension=(0xBEDE, (1, 2, 3)))
    expect(m.header_length(plain, len(plain)), 12 + 8 + 4 + 12, "csrc and extension")
    expect(m.header_length(b"\x40" + plain[1:], len(plain)), None, "version 1")
    short = m.rtp_packet(7, 1, b"", csrc=(1, 2, 3))
    expect(m.header_length(short, len(short) - 4), None, "header past end")


def test_protect_leaves_header_clear():
    sender, _ = _pair()
    plain = m.rtp_packet(77, sender.ssrc, _payload(77, 33), csrc=(5,))
    outcome = m.protect(sender, plain)
    expect(outcome.output[:16], plain[:16], "header")
    expect(len(outcome.output), len(plain) + 10, "length")
    stream = m.keystream(sender.key, sender.salt, sender.ssrc, 77, 33)
    expect(bytes(a ^ b for a, b in zip(outcome.output[16:49], stream)), plain[16:], "payload")


# TAG TABLE

def test_tag_rows_worked_example():
    ssrc = 0xDEADBEEF
    expect(m.tag_row_a(ssrc, 1, 3), 0x100, "row_a")
    expect(m.tag_row_b(ssrc, 1, 3), 0x01C, "row_b")
    expect(m.tag_check(ssrc), 0x1BD5B, "check")
    expect(m.tag_slot(1, 3, 0x15A, ssrc), 0xCEB5BD5B, "slot")


def test_tag_rows_never_equal():
    expect(m.tag_row_a(0, 0, 0), 0x000, "row_a")
    expect(m.tag_row_b(0, 0, 0), 0x1FF, "row_b moved")


def test_false_partial_match_does_not_hide_entry():
    # Both SSRCs share bits 31:15, so both sit in the same row_b with the same check.
    device = m.Device()
    sender_a, _ = _pair(ssrc=0x12348000)
    sender_b, _ = _pair(ssrc=0x12348001)
    row = m.tag_row_b(sender_a.ssrc, 1, 1)
    expect(m.tag_row_b(sender_b.ssrc, 1, 1), row, "same row")
    device.tags.rows[row] = [m.tag_slot(1, 1, 3, sender_a.ssrc), m.tag_slot(1, 1, 4, sender_b.ssrc)]
    device.contexts = {3: sender_a, 4: sender_b}
    expect(device.tags.lookup(1, 1, sender_b.ssrc, device.contexts), 4, "second match")
    expect(device.tags.lookup(1, 1, 0x12348002, device.contexts), None, "miss")


# LINK FRAMING

def test_descriptor_words():
    expect(m.descriptor(1, 5, 1201), 0xACB1, "protect leg 5")
    expect(m.split_descriptor(0x7FFF), (0, 15, 2047), "split")
    expect(m.bytes_to_words(b"\x01\x02\x03"), [0x0102, 0x0300], "odd length padded")
    expect(m.output_length(1, 1200), 1210, "protect out")
    expect(m.output_length(0, 1210), 1200, "unprotect out")


def test_legal_lengths():
    cases = [(1, 11, False), (1, 12, True), (1, 2036, True), (1, 2037, False),
             (0, 21, False), (0, 22, True), (0, 2046, True), (0, 2047, False)]
    for direction, length, want in cases:
        expect(m.legal_length(direction, length), want, f"dir {direction} length {length}")


def test_device_round_trip_and_drops():
    device = m.Device()
    sender, receiver = _pair(ssrc=0x0BADCAFE)
    device.load(0, sender)
    device.load(1, receiver)
    plain = m.rtp_packet(4242, sender.ssrc, _payload(4242, 101))

    protected = device.receive(m.frame(m.PROTECT, 1, plain))
    expect(protected[0], m.descriptor(1, 1, len(plain) + 10), "protect descriptor")
    back = device.receive([m.descriptor(0, 0, len(plain) + 10)] + protected[1:])
    expect(back, m.frame(m.UNPROTECT, 0, plain), "round trip")

    expect(device.receive(m.frame(m.PROTECT, 2, plain)), "MISS", "other leg")
    expect(device.receive(m.frame(m.PROTECT, 1, plain), last_index=10), "FRAME", "early last")
    expect(device.receive(m.frame(m.PROTECT, 1, b"\x40" + plain[1:])), "HEADER", "version")


def test_receive_link_aborts():
    device = m.Device()
    sender, _ = _pair(ssrc=0x0BADCAFE)
    device.load(0, sender)
    plain = m.rtp_packet(77, sender.ssrc, _payload(77, 60))
    words = m.frame(m.PROTECT, 1, plain)
    items = [(word, index == len(words) - 1) for index, word in enumerate(words)]
    protected = m.frame(m.PROTECT, 1, m.protect(sender, plain).output)

    # a marker held for two cycles, then a repeat with no packet in progress
    got = device.receive_link([m.ABORT] + items[:5] + [m.ABORT, m.ABORT] + [m.ABORT] + items)
    expect(got, ["ABORT", protected], "cut packet, then the next one whole")
    expect(device.counters.get("ABORT"), 1, "one abort counted")

    # after the descriptor alone, and with last early or missing
    expect(device.receive_link(items[:1] + [m.ABORT]), ["ABORT"], "abort after the descriptor")
    early = items[:6] + [(items[6][0], True)]
    expect(device.receive_link(early), ["FRAME"], "early last")
    missing = items[:-1] + [(items[-1][0], False), (0x1234, False), (0x5678, True)]
    expect(device.receive_link(missing + items[:3] + [m.ABORT]), ["FRAME", "ABORT"],
           "missing last discards up to the next last")


def test_receive_link_abort_run():
    device = m.Device()
    sender, _ = _pair(ssrc=0x0BADCAFE)
    device.load(0, sender)
    plain = m.rtp_packet(78, sender.ssrc, _payload(78, 60))
    words = m.frame(m.PROTECT, 1, plain)
    items = [(word, index == len(words) - 1) for index, word in enumerate(words)]
    protected = m.frame(m.PROTECT, 1, m.protect(sender, plain).output)

    # three packets begun and aborted in a row, among repeated aborts, then a whole one at once
    got = device.receive_link([m.ABORT] + items[:2] + [m.ABORT, m.ABORT] + items[:3] + [m.ABORT]
                              + items[:1] + [m.ABORT, m.ABORT] + items)
    expect(got, ["ABORT", "ABORT", "ABORT", protected], "three cut packets, then the next one whole")
    expect(device.counters.get("ABORT"), 3, "three aborts counted")


def test_receive_link_abort_while_discarding():
    device = m.Device()
    sender, _ = _pair(ssrc=0x0BADCAFE)
    device.load(0, sender)
    plain = m.rtp_packet(79, sender.ssrc, _payload(79, 60))
    words = m.frame(m.PROTECT, 1, plain)
    items = [(word, index == len(words) - 1) for index, word in enumerate(words)]
    protected = m.frame(m.PROTECT, 1, m.protect(sender, plain).output)

    # the packet is a frame drop at its descriptor, so the abort only ends the discard
    illegal = [(m.descriptor(m.PROTECT, 1, 11), False), (0x1234, False), (0x5678, False)]
    got = device.receive_link(illegal + [m.ABORT] + [(m.descriptor(m.UNPROTECT, 1, 2047), False), m.ABORT]
                              + items)
    expect(got, ["FRAME", "FRAME", protected], "aborts after illegal lengths")
    expect(device.counters.get("FRAME"), 2, "two frame drops")
    expect(device.counters.get("ABORT", 0), 0, "no abort counted")


def test_receive_link_one_word_after_abort():
    device = m.Device()
    sender, _ = _pair(ssrc=0x0BADCAFE)
    device.load(0, sender)
    plain = m.rtp_packet(80, sender.ssrc, _payload(80, 60))
    words = m.frame(m.PROTECT, 1, plain)
    items = [(word, index == len(words) - 1) for index, word in enumerate(words)]
    protected = m.frame(m.PROTECT, 1, m.protect(sender, plain).output)

    got = device.receive_link(items[:4] + [m.ABORT, (0x0000, True)] + items[:3] + [m.ABORT, m.ABORT]
                              + [(m.descriptor(m.PROTECT, 1, 41), True)] + items)
    expect(got, ["ABORT", "FRAME", "ABORT", "FRAME", protected], "one-word packets after aborts")
    expect(device.counters.get("ABORT"), 2, "two aborts counted")
    expect(device.counters.get("FRAME"), 2, "two frame drops")


def test_same_ssrc_on_three_legs():
    device = m.Device()
    _, inbound = _pair(ssrc=0x77)
    outbound = [m.Context.from_keys(0x77, m.PROTECT, leg, bytes([leg]) * 16, leg, bytes([leg]) * 20)
                for leg in (1, 2)]
    device.load(0, inbound)
    device.load(1, outbound[0])
    device.load(2, outbound[1])
    plain = m.rtp_packet(9, 0x77, _payload(9))
    for context in outbound:
        got = device.receive(m.frame(m.PROTECT, context.leg, plain))
        expect(got, m.frame(m.PROTECT, context.leg, m.protect(context, plain).output), f"leg {context.leg}")


# GENERATED VECTORS

def test_committed_vectors_are_current():
    path = os.path.join(ROOT, "tests", "cases", "srtp_vectors.hex")
    with open(path) as handle:
        committed = handle.read()
    expect(committed == gen_vectors.render(), True, "srtp_vectors.hex")


def _main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    tests.sort(key=lambda item: item[1].__code__.co_firstlineno)
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    if WRONG:
        for label in blind_checks:
            print(f"BLIND {label}")
        print(f"{caught_checks[0]} checks failed on the altered value, {len(blind_checks)} did not")
        return 1 if blind_checks or failed else 0
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(_main())
