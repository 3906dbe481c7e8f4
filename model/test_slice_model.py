#!/usr/bin/env python3
import sys

import slice_model as m

failures = []


def check(name, got, want):
    if got != want:
        failures.append(name)
        print("FAIL %s: got %s, expected %s" % (name, got, want))
    else:
        print("ok   %s" % name)


def raises_race(model, packet, user):
    try:
        model.ingress(packet, user)
    except m.Race:
        return True
    return False


def hexes(value):
    return hex(value) if isinstance(value, int) else value


# CHECK VALUES
check("crc32c 123456789", hex(m.crc32c(b"123456789")), hex(0xE3069283))
paper_key = int.from_bytes(bytes(range(16)), "little")
check("siphash paper vector", hex(m.siphash24(paper_key, bytes(range(15)))),
      hex(0xA129CA6149BE45E5))

# COOKIE MAC EXAMPLE OF THE INTERFACE DOCUMENT
key = m.key_from_words([0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C])
message = m.cookie_message(0x00ABC123, 0x11223344, 10, 5, 0x55667788, 0x00010000,
                           0x80012345, 0xBEEF)
check("cookie message", message.hex(), "00abc12311223344000a0005556677880001000080012345beef")
mac = m.siphash24(key, message)
check("cookie mac", hex(mac), hex(0xB49A12AB3309C81F))
check("cookie mac bytes", mac.to_bytes(8, "little").hex(" "), "1f c8 09 33 ab 12 9a b4")

# RECORD CHECK BITS
check("ecc of 0", m.record_ecc(0), 0x00)
check("ecc of 1", hex(m.record_ecc(1)), hex(0x83))
check("ecc of all ones", hex(m.record_ecc((1 << 120) - 1)), hex(0xFF))
check("open record example",
      hex(m.record_word(0x11223344, 0x99AABBCC, 0x00001000, 0x01578, 1, m.OPEN, 0)),
      hex(0x83681578_00001000_99AABBCC_11223344))

# HANDSHAKE THROUGH THE MODEL
model = m.SliceModel()
model.write_register(m.REG_CONTROL, 0)
for word, value in enumerate([0x01234567, 0x89ABCDEF, 0x01234567, 0x89ABCDEF]):
    model.write_register(m.REG_KEY1 + word, value)
model.write_register(m.REG_CONTROL, 1)
model.write_register(m.REG_TICK_SHIFT, 24)
model.advance(800)
user = 0x0123 << 1
init_body = ((0xC0FFEE01).to_bytes(4, "big") + (50000).to_bytes(4, "big") + (8).to_bytes(2, "big")
             + (6).to_bytes(2, "big") + (0x1000).to_bytes(4, "big"))
init = m.packet(4000, 80, 0, [m.chunk(m.INIT, 0, init_body)])
model.ingress(init, user)
replies = model.take_outputs()
check("INIT answered", [r.kind for r in replies], ["initack"])
initack = replies[0].data
check("INIT-ACK length", len(initack), 64)
check("INIT-ACK crc", m.crc_ok(initack), True)
tag = m.be32(initack, 16)
check("first tag has tag_check 1 and index 0", hex(tag), hex(1 << 11))
check("INIT-ACK initial TSN is T", m.be32(initack, 28), tag)
check("INIT-ACK tuser", replies[0].user, user | 1)
check("INIT-ACK vtag is the peer tag", hex(m.be32(initack, 4)), hex(0xC0FFEE01))

model.advance(100)
cookie = initack[36:64]
echo = m.packet(4000, 80, tag, [m.chunk(m.COOKIE_ECHO, 0, cookie)])
model.ingress(echo, user)
replies = model.take_outputs()
check("COOKIE-ECHO answered with an INIT", [r.kind for r in replies], ["init"])
check("INIT to the server tag", hex(m.be32(replies[0].data, 16)), hex(tag))
check("INIT to the server vtag", m.be32(replies[0].data, 4), 0)

forged = bytearray(echo)
forged[40] ^= 1
model.advance(200)
model.ingress(m.seal(forged), user)
check("forged cookie dropped", model.take_outputs(), [])
check("echo_bad_mac", model.counters[m.ECHO_BAD_MAC], 1)

model.advance(200)
server_cookie = bytes(range(40, 64))
initack_body = ((0x5E5E0001).to_bytes(4, "big") + (90000).to_bytes(4, "big") + (4).to_bytes(2, "big")
                + (4).to_bytes(2, "big") + (0x80000000).to_bytes(4, "big")
                + (5).to_bytes(2, "big") + (8).to_bytes(2, "big") + bytes([10, 0, 0, 1])
                + (7).to_bytes(2, "big") + (4 + len(server_cookie)).to_bytes(2, "big")
                + server_cookie)
server_initack = m.packet(80, 4000, tag, [m.chunk(m.INIT_ACK, 0, initack_body)])
through = model.ingress(server_initack, user | 1)
replies = model.take_outputs()
check("server INIT-ACK passes through", through, True)
echo_out = replies[0].data
check("COOKIE-ECHO to the server", (m.be16(echo_out, 0), m.be16(echo_out, 2),
                                    hex(m.be32(echo_out, 4)), echo_out[12], len(echo_out)),
      (4000, 80, hex(0x5E5E0001), m.COOKIE_ECHO, 16 + 24))
check("COOKIE-ECHO carries the server cookie", echo_out[16:40], server_cookie)
check("tsn offset", hex(model.record_of(tag).tsn_offset), hex((0x80000000 - tag) & m.MASK32))

# SECOND INIT-ACK OF A DUPLICATED INIT
# The server answers both copies of the INIT, with S2 and another initial TSN. Only
# a PENDING record takes an INIT-ACK, so S2 is dropped right behind S1 and later on.
unknown = model.counters[m.UNKNOWN_TAG]
second_body = (0x5E5E0002).to_bytes(4, "big") + initack_body[4:12] + (0x90000000).to_bytes(4, "big") \
    + initack_body[16:]
second_initack = m.packet(80, 4000, tag, [m.chunk(m.INIT_ACK, 0, second_body)])
check("second INIT-ACK right behind dropped", (model.ingress(second_initack, user | 1),
                                               model.take_outputs()), (False, []))
model.advance(200)
check("second INIT-ACK later dropped", (model.ingress(second_initack, user | 1),
                                        model.take_outputs()), (False, []))
check("second INIT-ACKs counted as unknown_tag", model.counters[m.UNKNOWN_TAG], unknown + 2)
check("record keeps S1 and its offset", (model.record_of(tag).state,
                                          hex(model.record_of(tag).server_tag),
                                          hex(model.record_of(tag).tsn_offset)),
      (m.ECHOED, hex(0x5E5E0001), hex((0x80000000 - tag) & m.MASK32)))

model.advance(200)
model.ingress(m.packet(80, 4000, tag, [m.chunk(m.COOKIE_ACK, 0, b"")]), user | 1)
replies = model.take_outputs()
check("COOKIE-ACK forwarded with C", hex(m.be32(replies[0].data, 4)), hex(0xC0FFEE01))
check("record open", model.record_of(tag).state, m.OPEN)

model.advance(200)
offset = model.record_of(tag).tsn_offset
data = m.packet(80, 4000, tag, [m.chunk(m.DATA, 3, (0x80000005).to_bytes(4, "big") + bytes(12))])
model.ingress(data, user | 1)
out = model.take_outputs()[0].data
check("server DATA TSN shifted", hex(m.be32(out, 16)), hex((0x80000005 - offset) & m.MASK32))
sack = m.packet(4000, 80, tag, [m.chunk(m.SACK, 0, (tag + 5).to_bytes(4, "big")
                                        + (1000).to_bytes(4, "big") + (1).to_bytes(2, "big")
                                        + (1).to_bytes(2, "big") + bytes([0, 2, 0, 3])
                                        + (tag + 9).to_bytes(4, "big"))])
model.ingress(sack, user)
out = model.take_outputs()[0].data
check("client SACK vtag", hex(m.be32(out, 4)), hex(0x5E5E0001))
check("client SACK cumulative ack", hex(m.be32(out, 16)), hex(0x80000005))
check("client SACK gap block unchanged", out[28:32], bytes([0, 2, 0, 3]))
check("client SACK duplicate", hex(m.be32(out, 32)), hex(0x80000009))
check("output crc", m.crc_ok(out), True)

# STRAY SHUTDOWN-ACK AND THE RATE LIMIT
model.advance(200)
for n in range(3):
    model.ingress(m.packet(80, 4000, 0x12345678 + n, [m.chunk(m.SHUTDOWN_ACK, 0, b"")]), user | 1)
replies = model.take_outputs()
check("one SHUTDOWN-COMPLETE per burst", len(replies), 1)
check("SHUTDOWN-COMPLETE T bit and tag", (replies[0].data[12], replies[0].data[13],
                                          hex(m.be32(replies[0].data, 4)), replies[0].user),
      (m.SHUTDOWN_COMPLETE, 1, hex(0x12345678), user))
check("reply_dropped", model.counters[m.REPLY_DROPPED], 2)

# LOST COOKIE-ECHO TOWARD THE SERVER
# The server's INIT-ACK comes again for the ECHOED record and is dropped. The client's
# retransmitted COOKIE-ECHO replays the INIT with attempt 1, whose INIT-ACK is taken.
model.advance(800)
user2 = 0x0124 << 1
model.ingress(init, user2)
initack2 = model.take_outputs()[0].data
tag2 = m.be32(initack2, 16)
model.advance(100)
echo2 = m.packet(4000, 80, tag2, [m.chunk(m.COOKIE_ECHO, 0, initack2[36:64])])
model.ingress(echo2, user2)
model.take_outputs()
model.advance(200)
initack_attempt0 = m.packet(80, 4000, tag2, [m.chunk(m.INIT_ACK, 0, initack_body)])
check("INIT-ACK of attempt 0 taken", model.ingress(initack_attempt0, user2 | 1), True)
model.take_outputs()
model.advance(200)
unknown = model.counters[m.UNKNOWN_TAG]
check("repeated INIT-ACK of an ECHOED record dropped",
      (model.ingress(initack_attempt0, user2 | 1), model.take_outputs()), (False, []))
check("repeated INIT-ACK counted as unknown_tag", model.counters[m.UNKNOWN_TAG], unknown + 1)
model.ingress(echo2, user2)
replies = model.take_outputs()
check("retransmitted COOKIE-ECHO replays the INIT with attempt 1",
      ([r.kind for r in replies], hex(m.be32(replies[0].data, 16)) if replies else None,
       model.record_of(tag2).state), (["init"], hex(1 << 30 | tag2), m.PENDING))
model.advance(200)
initack_attempt1 = m.packet(80, 4000, 1 << 30 | tag2, [m.chunk(m.INIT_ACK, 0, second_body)])
check("INIT-ACK of attempt 1 taken", model.ingress(initack_attempt1, user2 | 1), True)
replies = model.take_outputs()
check("COOKIE-ECHO of attempt 1 carries S2", hex(m.be32(replies[0].data, 4)), hex(0x5E5E0002))
check("record ECHOED with S2", (model.record_of(tag2).state, hex(model.record_of(tag2).server_tag)),
      (m.ECHOED, hex(0x5E5E0002)))

# A SECOND INIT TOO SOON IS REFUSED BY THE MODEL
model.advance(800)
model.ingress(init, user)
check("race on back-to-back INITs", raises_race(model, init, user), True)

# TAGS ACROSS RESETS
# With a key whose halves are equal the first tag of each epoch follows from EPOCH.
def first_tag(model):
    model.advance(800)
    model.ingress(init, user)
    replies = model.take_outputs()
    return hex(m.be32(replies[0].data, 16)) if replies else None


def write_signing_key(model, words):
    model.write_register(m.REG_CONTROL, 0)
    for word, value in enumerate(words):
        model.write_register(m.REG_KEY1 + word, value)
    model.write_register(m.REG_CONTROL, 1)


equal_halves = [0x5A17C0DE, 0x0BADF00D, 0x5A17C0DE, 0x0BADF00D]
model = m.SliceModel()
write_signing_key(model, equal_halves)
check("EPOCH after power-up", model.read_register(m.REG_EPOCH), (0, m.MASK32))
check("first tag, epoch 0", first_tag(model), hex(0x00000800))
model.reset()
check("EPOCH after rst_n", model.read_register(m.REG_EPOCH)[0], 1)
check("first tag, epoch 1", first_tag(model), hex(0x08000800))
model.reset()
check("first tag, epoch 2", first_tag(model), hex(0x10001000))
model.reset()
check("race on an INIT before the snapshot after rst_n", raises_race(model, init, user), True)
model.reset(cfg_domain=True)
check("EPOCH after both resets", model.read_register(m.REG_EPOCH)[0], 0)
model.advance(800)
model.ingress(init, user)
check("INIT without a key after both resets", (model.take_outputs(), model.counters[m.INIT_NO_KEY]),
      ([], 1))
write_signing_key(model, equal_halves)
check("same key again after both resets repeats the first tag", first_tag(model), hex(0x00000800))
model.reset(clk_domain=False, cfg_domain=True)
check("EPOCH after cfg_rst_n", model.read_register(m.REG_EPOCH)[0], 0)
write_signing_key(model, equal_halves)
model.reset()
check("first tag after cfg_rst_n, then rst_n", first_tag(model), hex(0x08000800))

# With halves that differ, G after rst_n is k0 XOR k1 XOR the epoch word.
unequal = [0x01234567, 0x89ABCDEF, 0x76543210, 0xFEDCBA98]
model = m.SliceModel()
write_signing_key(model, unequal)
model.advance(800)
check("race on tags after writes under a key whose halves differ", raises_race(model, init, user),
      True)
model.reset()
fold = m.key_fold(m.key_from_words(unequal)) ^ m.epoch_word(1)
check("first tag after rst_n, halves differ", first_tag(model), hex((fold & 0x7FFFF) << 11))

# BACKLOG THRESHOLD ABOVE 400
model = m.SliceModel()
check("BACKLOG_THRESHOLD after reset", (model.read_register(m.REG_BACKLOG_THRESHOLD),
                                        model.backlog_threshold()), ((384, m.MASK32), 384))
for written, acting in ((1023, 400), (401, 400), (400, 400), (399, 399), (0, 0)):
    model.write_register(m.REG_BACKLOG_THRESHOLD, written)
    check("BACKLOG_THRESHOLD %d reads back and acts as %d" % (written, acting),
          (model.read_register(m.REG_BACKLOG_THRESHOLD), model.backlog_threshold()),
          ((written, m.MASK32), acting))
write_signing_key(model, equal_halves)
model.write_register(m.REG_BACKLOG_THRESHOLD, 1023)
model.advance(800)
model.ingress(init, user)
check("INIT answered at BACKLOG_THRESHOLD 1023", [r.kind for r in model.take_outputs()], ["initack"])
model.write_register(m.REG_BACKLOG_THRESHOLD, 0)
model.advance(800)
model.ingress(init, user)
check("INIT refused at BACKLOG_THRESHOLD 0", (model.take_outputs(), model.counters[m.INIT_BUSY]),
      ([], 1))

# Under backpressure the model knows the backlog only up to half the threshold that acts.
model = m.SliceModel(backpressure=True)
write_signing_key(model, equal_halves)
model.write_register(m.REG_BACKLOG_THRESHOLD, 1023)
model.advance(800)
model.forwarded_since_drain = 250
check("race on an INIT after 250 forwarded beats at BACKLOG_THRESHOLD 1023",
      raises_race(model, init, user), True)

if failures:
    print("%d checks failed" % len(failures))
    sys.exit(1)
print("all checks passed")
