MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# CHUNK TYPES
DATA = 0
INIT = 1
INIT_ACK = 2
SACK = 3
ABORT = 6
SHUTDOWN = 7
SHUTDOWN_ACK = 8
COOKIE_ECHO = 10
COOKIE_ACK = 11
SHUTDOWN_COMPLETE = 14
PAD = 132
FORWARD_TSN = 192

# RECORD STATES
FREE = 0
PENDING = 1
ECHOED = 2
OPEN = 3

# COUNTERS
CRC_BAD = 0
MALFORMED = 1
UNKNOWN_TAG = 2
INIT_NO_KEY = 3
INIT_BUSY = 4
ECHO_QUEUE_FULL = 5
ECHO_EXPIRED = 6
ECHO_BAD_KEY = 7
ECHO_BAD_MAC = 8
ECHO_RECORD_BUSY = 9
HOLD_FULL = 10
EARLY_SACK_SHUTDOWN = 11
HELD_DISCARDED = 12
BANK_STEAL = 13
REPLY_DROPPED = 14
INITACK_SENT = 15

COUNTER_NAMES = [
    "crc_bad", "malformed", "unknown_tag", "init_no_key", "init_busy", "echo_queue_full",
    "echo_expired", "echo_bad_key", "echo_bad_mac", "echo_record_busy", "hold_full",
    "early_sack_shutdown", "held_discarded", "bank_steal", "reply_dropped", "initack_sent",
]

# REGISTERS
REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_EPOCH = 0x003
REG_KEY0 = 0x004
REG_KEY1 = 0x008
REG_LIFETIME = 0x010
REG_PENDING_TIMEOUT = 0x011
REG_IDLE_TIMEOUT = 0x012
REG_TICK_SHIFT = 0x013
REG_INITACK_ARWND = 0x014
REG_INITACK_STREAMS = 0x015
REG_BACKLOG_THRESHOLD = 0x016
REG_COUNT = 0x020

ID_VALUE = 0x4B534350

REGISTER_RESET = {
    REG_CONTROL: 0,
    REG_LIFETIME: 1000,
    REG_PENDING_TIMEOUT: 100,
    REG_IDLE_TIMEOUT: 100000,
    REG_TICK_SHIFT: 16,
    REG_INITACK_ARWND: 65536,
    REG_INITACK_STREAMS: 0x000A000A,
    REG_BACKLOG_THRESHOLD: 384,
}

REGISTER_BITS = {
    REG_CONTROL: 0x1,
    REG_LIFETIME: 0x7FFFFFFF,
    REG_PENDING_TIMEOUT: 0x7FFFFFFF,
    REG_IDLE_TIMEOUT: 0x7FFFFFFF,
    REG_TICK_SHIFT: 0x1F,
    REG_INITACK_ARWND: MASK32,
    REG_INITACK_STREAMS: MASK32,
    REG_BACKLOG_THRESHOLD: 0x3FF,
}

# BACKLOG_THRESHOLD values above this act as it, and the register still reads back
# what was written
BACKLOG_BOUND = 400

HOLD_WORDS = 256
GENERATED_WORDS = 96
HELD_WORDS = HOLD_WORDS - GENERATED_WORDS
HELD_RECORDS = 16
HELD_PACKETS = 16
VERIFY_QUEUE = 4
SHUTDOWN_COMPLETE_GAP = 16


class Race(Exception):
    """The outcome depends on cycle timing that the interface leaves open."""


# CRC32C, RFC 9260 APPENDIX A
def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for value in data:
        crc = CRC_TABLE[(crc ^ value) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def seal(packet):
    body = bytearray(packet)
    body[8:12] = bytes(4)
    body[8:12] = crc32c(body).to_bytes(4, "little")
    return bytes(body)


def crc_ok(packet):
    return len(packet) >= 12 and seal(packet)[8:12] == bytes(packet[8:12])


# SIPHASH-2-4
def _rotl(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def _sip_round(v):
    v0, v1, v2, v3 = v
    v0 = (v0 + v1) & MASK64
    v1 = _rotl(v1, 13) ^ v0
    v0 = _rotl(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = _rotl(v3, 16) ^ v2
    v0 = (v0 + v3) & MASK64
    v3 = _rotl(v3, 21) ^ v0
    v2 = (v2 + v1) & MASK64
    v1 = _rotl(v1, 17) ^ v2
    v2 = _rotl(v2, 32)
    return [v0, v1, v2, v3]


def siphash24_state(key, message):
    """Returns the MAC and the final state word v1 XOR v3 (key as a 128-bit integer)."""
    k0 = key & MASK64
    k1 = key >> 64
    v = [k0 ^ 0x736F6D6570736575, k1 ^ 0x646F72616E646F6D,
         k0 ^ 0x6C7967656E657261, k1 ^ 0x7465646279746573]
    blocks = len(message) // 8
    for block in range(blocks + 1):
        word_bytes = bytearray(message[8 * block:8 * block + 8])
        word_bytes += bytes(8 - len(word_bytes))
        word = int.from_bytes(word_bytes, "little")
        if block == blocks:
            word |= (len(message) & 0xFF) << 56
        v[3] ^= word
        v = _sip_round(_sip_round(v))
        v[0] ^= word
    v[2] ^= 0xFF
    for _ in range(4):
        v = _sip_round(v)
    return v[0] ^ v[1] ^ v[2] ^ v[3], v[1] ^ v[3]


def siphash24(key, message):
    return siphash24_state(key, message)[0]


def key_from_words(words):
    return sum((word & MASK32) << (32 * index) for index, word in enumerate(words))


def key_fold(key):
    """k0 XOR k1, what a snapshot XORs into the tag register G."""
    return (key & MASK64) ^ (key >> 64)


def epoch_word(epoch):
    """The reset epoch four times over, XORed into G by the first snapshot after rst_n."""
    return epoch * 0x0001000100010001


def cookie_message(tag, peer_tag, os, mis, itsn, window, ts_word, handle):
    return (tag.to_bytes(4, "big") + peer_tag.to_bytes(4, "big") + os.to_bytes(2, "big")
            + mis.to_bytes(2, "big") + itsn.to_bytes(4, "big") + window.to_bytes(4, "big")
            + ts_word.to_bytes(4, "big") + handle.to_bytes(2, "big"))


# RECORD CHECK BITS
def _data_positions():
    positions = []
    position = 3
    while len(positions) < 120:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


DATA_POSITIONS = _data_positions()


def record_ecc(data):
    hamming = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            hamming ^= position
    parity = (bin(data).count("1") + bin(hamming).count("1")) & 1
    return hamming | (parity << 7)


def record_word(client_tag, server_tag, tsn_offset, tag_check, attempt, state, mark):
    data = (client_tag | server_tag << 32 | tsn_offset << 64 | tag_check << 96
            | attempt << 115 | state << 117 | mark << 119)
    return data | record_ecc(data) << 120


# PACKETS
def be32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "big")


def be16(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big")


def put32(buffer, offset, value):
    buffer[offset:offset + 4] = (value & MASK32).to_bytes(4, "big")


def chunk(kind, flags, body):
    length = 4 + len(body)
    data = bytes([kind, flags]) + length.to_bytes(2, "big") + bytes(body)
    return data + bytes(-len(data) % 4)


def packet(source_port, destination_port, tag, chunks):
    header = (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
              + tag.to_bytes(4, "big") + bytes(4))
    return seal(header + b"".join(chunks))


def walk_chunks(data):
    """Returns [(offset, type, flags, length)], or None when the chunk format is broken."""
    chunks = []
    offset = 12
    while offset < len(data):
        if offset + 4 > len(data):
            return None
        length = be16(data, offset + 2)
        if length < 4 or offset + length > len(data):
            return None
        chunks.append((offset, data[offset], data[offset + 1], length))
        offset += (length + 3) & ~3
    return chunks if chunks else None


def framing_ok(data):
    return 16 <= len(data) <= 9216 and len(data) % 4 == 0


class Output:
    def __init__(self, data, user, through, kind):
        self.data = bytes(data)
        self.user = user
        self.through = through
        self.kind = kind

    def order_key(self):
        return (self.user, be32(self.data, 4))


class Record:
    def __init__(self, index):
        self.index = index
        self.state = FREE
        self.client_tag = 0
        self.server_tag = 0
        self.tsn_offset = 0
        self.tag_check = 0
        self.attempt = 0
        self.base = (0, 0)            # last change or hit, for the sweep
        self.commit_until = -1        # latest cycle, on the lower time bound, a change can land
        self.echo_pending = False     # a COOKIE-ECHO commit is in flight
        self.echo_taken = False       # the last change was a server INIT-ACK's echo
        self.held = []                # (data, user) waiting for release
        self.held_words = 0
        self.held_packets = 0
        self.release = None           # (lo, hi) window in which held packets leave
        self.handle = 0
        self.ports = (0, 0)

    @property
    def tag(self):
        return self.tag_check << 11 | self.index

    def server_side_tag(self):
        return self.attempt << 30 | self.tag


class SliceModel:
    def __init__(self, num_banks=6, backpressure=False):
        self.records_count = num_banks * 128
        self.backpressure = backpressure
        self.registers = dict(REGISTER_RESET)
        self.keys = [0, 0]
        self.key_words = [[0] * 4, [0] * 4]
        self.key_valid = [False, False]
        self.epoch = 0
        self.counters = [0] * 16
        self.uncertain = {BANK_STEAL}
        self.outputs = []
        self.lo = 0
        self.hi = 0
        self.clk_reset()

    # TIME
    def advance(self, low, high=None):
        self.lo += low
        self.hi += low if high is None else high

    def now(self):
        return (self.lo, self.hi)

    # RESETS
    def reset(self, clk_domain=True, cfg_domain=False):
        """rst_n, cfg_rst_n or both, each at least the minimum length."""
        if cfg_domain:
            self.registers = dict(REGISTER_RESET)
            self.keys = [0, 0]
            self.key_words = [[0] * 4, [0] * 4]
            self.key_valid = [False, False]
            self.epoch = 0
        elif clk_domain:
            self.epoch = (self.epoch + 1) & 0xFFFF
        if clk_domain:
            self.clk_reset()
            return
        # The clk domain takes the reset values with the snapshot that follows.
        self.advance(80, 160)
        shift = self._tick_shift()
        self.tick_segments.append((self.lo, self.hi, shift))
        self.min_shift = min(self.min_shift, shift)
        self.sweep_since = self.now()
        self.config_at = self.now()
        self.keys_lost_at = self.now()

    def _keys_lost_check(self):
        if self.keys_lost_at is not None and self.lo - self.keys_lost_at[0] < 300:
            raise Race("the clk domain may still hold the keys from before cfg_rst_n")

    def clk_reset(self):
        self.records = [Record(index) for index in range(self.records_count)]
        self.pointer = 0
        # G as the first snapshot after the reset leaves it
        self.entropy = epoch_word(self.epoch) ^ key_fold(self.keys[self.registers[REG_CONTROL] & 1])
        self.entropy_known = True
        self.keys_lost_at = None
        self.counters = [0] * 16
        self.uncertain = {BANK_STEAL}
        self.lo = 0
        self.hi = 0
        self.tick_segments = [(0, 0, self._tick_shift())]
        self.min_shift = self._tick_shift()
        self.sweep_since = (0, 0)
        self.config_at = (0, 0)
        self.last_init = None
        self.echo_times = []
        self.reply_times = []
        self.drained_at = (0, 0)
        self.forwarded_since_drain = 0
        self.generated_beats = 0
        self.consumed_beats = 0
        self.forwarded_beats = 0

    def drain(self):
        pending = sum(len(output.data) // 32 + 1 for output in self.outputs[-64:])
        self.advance(200, 200 + 2 * pending + (1500 if self.backpressure else 600))
        self.drained_at = self.now()
        self.forwarded_since_drain = 0
        for record in self.records:
            if record.release is not None:
                record.held = []
                record.held_words = 0
                record.held_packets = 0
                record.release = None

    def _tick_shift(self):
        return min(max(self.registers[REG_TICK_SHIFT] & 0x1F, 4), 24)

    def backlog_threshold(self):
        return min(self.registers[REG_BACKLOG_THRESHOLD], BACKLOG_BOUND)

    # REGISTERS
    def write_register(self, address, value):
        self.advance(15, 80)
        value &= MASK32
        if REG_KEY0 <= address < REG_KEY1 + 4:
            index = (address - REG_KEY0) // 4
            word = (address - REG_KEY0) % 4
            if index == self.registers[REG_CONTROL] & 1:
                self.entropy_known = False
            self.key_words[index][word] = value
            self.keys[index] = key_from_words(self.key_words[index])
            self.key_valid[index] = word == 3
        elif address in REGISTER_BITS:
            self.registers[address] = value & REGISTER_BITS[address]
            if address == REG_TICK_SHIFT:
                shift = self._tick_shift()
                self.tick_segments.append((self.lo, self.hi, shift))
                self.min_shift = min(self.min_shift, shift)
            if address in (REG_TICK_SHIFT, REG_PENDING_TIMEOUT, REG_IDLE_TIMEOUT):
                self.sweep_since = self.now()
        elif REG_COUNT <= address < REG_COUNT + 16:
            self.counters[address - REG_COUNT] = 0
            if address - REG_COUNT != BANK_STEAL:
                self.uncertain.discard(address - REG_COUNT)
        # Every other write sends a snapshot, which XORs the active key's halves into G,
        # and how many snapshots a run of writes makes depends on timing.
        if not REG_COUNT <= address < REG_COUNT + 16:
            if key_fold(self.keys[self.registers[REG_CONTROL] & 1]):
                self.entropy_known = False
        self.config_at = self.now()

    def read_register(self, address):
        """Returns (value, mask of the bits the model predicts)."""
        self.advance(15, 150)
        if address == REG_ID:
            return ID_VALUE, MASK32
        if address == REG_STATUS:
            value = (self.key_valid[0] << 2) | (self.key_valid[1] << 3)
            return value, 0x1D
        if address == REG_EPOCH:
            return self.epoch, MASK32
        if address in REGISTER_BITS:
            return self.registers[address], MASK32
        if REG_COUNT <= address < REG_COUNT + 16:
            index = address - REG_COUNT
            if index in self.uncertain:
                return 0, 0
            return min(self.counters[index], MASK32), MASK32
        return 0, MASK32

    def count(self, index, amount=1):
        self.counters[index] += amount

    # TIMESTAMP
    def _timestamp(self):
        """Returns (low, high) bounds of the timestamp now."""
        start_lo, start_hi, shift = self.tick_segments[-1]
        low = max(0, (self.lo - start_lo) // (1 << shift) - 1)
        if self.hi < (1 << self.min_shift):
            return 0, 0
        high = self.hi // (1 << self.min_shift) + 1
        return low, high

    # SWEEP
    def _sweep_check(self, record):
        if record.state == FREE:
            return
        timeout_register = REG_IDLE_TIMEOUT if record.state == OPEN else REG_PENDING_TIMEOUT
        timeout = self.registers[timeout_register]
        if timeout == 0:
            return
        tick = 1 << self._tick_shift()
        interval = timeout * tick
        base = max(record.base, self.sweep_since)
        earliest = interval // 2
        latest = 3 * interval + 24 * self.records_count + 2000
        if self.hi - base[1] < earliest:
            return
        if self.lo - base[0] >= latest:
            self._free(record, swept=True)
            return
        raise Race("record %d may or may not have been swept" % record.index)

    # RECORD CHANGES
    def _changed(self, record, high=40):
        record.base = self.now()
        record.commit_until = max(record.commit_until, self.lo + high)
        record.echo_pending = False
        record.echo_taken = False

    def _free(self, record, swept=False):
        if (record.release is not None and record.held_words
                and self._release_phase(record) != "done"):
            raise Race("record %d freed while its held packets leave" % record.index)
        if record.held:
            if swept:
                self.uncertain.add(HELD_DISCARDED)
            else:
                self.count(HELD_DISCARDED, len(record.held))
        record.held = []
        record.held_words = 0
        record.held_packets = 0
        record.release = None
        record.state = FREE
        record.echo_taken = False
        record.base = self.now()
        if not swept:
            record.commit_until = max(record.commit_until, self.lo + 40)

    def _lookup(self, tag, direction, beats):
        index = tag & 0x7FF
        if index >= self.records_count:
            return None
        record = self.records[index]
        check_lo = self.lo - beats + 5
        if record.commit_until >= check_lo:
            raise Race("lookup of record %d within the commit window of a change" % index)
        self._sweep_check(record)
        if record.state == FREE:
            return None
        if record.tag_check != (tag >> 11) & 0x7FFFF:
            return None
        top = tag >> 30
        if direction == 0 and top != 0:
            return None
        if direction == 1 and top != record.attempt:
            return None
        return record

    # HOLD BUFFER
    def _held_words_bounds(self):
        low = high = 0
        entries_low = entries_high = 0
        packets_low = packets_high = 0
        for record in self.records:
            if not record.held_words:
                continue
            if record.release is None or self._release_phase(record) == "before":
                low += record.held_words
                high += record.held_words
                entries_low += 1
                entries_high += 1
                packets_low += record.held_packets
                packets_high += record.held_packets
            elif self._release_phase(record) == "done":
                record.held = []
                record.held_words = 0
                record.held_packets = 0
                record.release = None
            else:
                high += record.held_words
                entries_high += 1
                packets_high += record.held_packets
        return low, high, entries_low, entries_high, packets_low, packets_high

    def _release_phase(self, record):
        event_lo, event_hi, start, end = record.release
        if self.hi - event_hi < start:
            return "before"
        if self.lo - event_lo > end:
            return "done"
        return "open"

    def _holding(self, record):
        """Whether a client packet of an ECHOED or OPEN record goes to the hold buffer."""
        if not record.held_words:
            return False
        if record.release is None or self._release_phase(record) == "before":
            return True
        if self._release_phase(record) == "done":
            record.held = []
            record.held_words = 0
            record.held_packets = 0
            record.release = None
            return False
        return None

    def _hold(self, record, data, user, emitted=False):
        words = (len(data) + 31) // 32
        low, high, entries_low, entries_high, packets_low, packets_high = self._held_words_bounds()
        new_entry = 0 if record.held_words else 1
        fits_low = (low + words <= HELD_WORDS and entries_low + new_entry <= HELD_RECORDS
                    and packets_low + 1 <= HELD_PACKETS)
        fits_high = (high + words <= HELD_WORDS and entries_high + new_entry <= HELD_RECORDS
                     and packets_high + 1 <= HELD_PACKETS)
        if fits_low != fits_high:
            raise Race("held share may or may not have room")
        if not fits_low:
            self.count(HOLD_FULL)
            return False
        if emitted:
            record.release[3] += 2 * words
        else:
            record.held.append((bytes(data), user))
        record.held_words += words
        record.held_packets += 1
        return True

    def _release(self, record):
        """Held packets leave after the COOKIE-ECHO that the server INIT-ACK became."""
        for data, user in record.held:
            released = bytearray(data)
            put32(released, 4, record.server_tag)
            self._emit(seal(released), user, False, "held")
        words = record.held_words
        margin = 4000 if self.backpressure else 200
        record.release = [self.lo, self.hi, 12, margin + 2 * words]
        record.held = []

    # OUTPUT
    def _emit(self, data, user, through, kind):
        self.outputs.append(Output(data, user, through, kind))
        beats = (len(data) + 31) // 32
        if kind in ("initack", "init", "cookie_ack", "shutdown_complete"):
            self.generated_beats += beats
        else:
            self.forwarded_beats += beats
            self.forwarded_since_drain += beats

    # INGRESS
    def ingress(self, data, user, framing=True):
        """Takes one packet whose last beat is accepted now. Returns True when the packet
        passes through in order (forwarded, or a server INIT-ACK leaving as a COOKIE-ECHO)."""
        beats = max(1, (len(data) + 31) // 32)
        self.advance(beats, beats + beats // 8 + 1 if not self.backpressure else 2 * beats + 1)
        if not framing or not framing_ok(data):
            self.count(MALFORMED)
            return False
        if not crc_ok(data):
            self.count(CRC_BAD)
            return False
        chunks = walk_chunks(data)
        if chunks is None:
            self.count(MALFORMED)
            return False
        if user & 1:
            return self._server(bytes(data), user, chunks, beats)
        return self._client(bytes(data), user, chunks, beats)

    def _client(self, data, user, chunks, beats):
        tag = be32(data, 4)
        first = chunks[0][1]
        types = {kind for _, kind, _, _ in chunks}
        if tag == 0:
            if first == INIT:
                self._init(data, user, chunks[0], beats)
            else:
                self.count(UNKNOWN_TAG)
            return False
        if first == INIT:
            self.count(MALFORMED)
            return False
        if first == COOKIE_ECHO:
            self._cookie_echo(data, user, chunks[0], beats)
            return False
        record = self._lookup(tag, 0, beats)
        if record is None:
            self.count(UNKNOWN_TAG)
            return False
        closing = types & {ABORT, SHUTDOWN_COMPLETE}
        if record.state == PENDING:
            if types & {SACK, SHUTDOWN}:
                self.count(EARLY_SACK_SHUTDOWN)
            elif closing:
                self._free(record)
            else:
                self._hold(record, data, user)
            return False
        holding = self._holding(record)
        plain = not (types & {SACK, SHUTDOWN, ABORT, SHUTDOWN_COMPLETE})
        if holding is None:
            if not plain:
                raise Race("client packet of record %d while its held packets leave"
                           % record.index)
            # Held or forwarded, the bytes are the same: only the pass-through mark is open.
            if record.release is not None:
                self._emit(self._rewrite(data, 0, record, chunks), user, False, "held")
            return False
        if holding and plain:
            if self._hold(record, data, user, emitted=record.release is not None):
                self._emit(self._rewrite(data, 0, record, chunks), user, False, "held")
            return False
        self._emit(self._rewrite(data, 0, record, chunks), user, True, "forward")
        self._touch(record)
        if closing:
            self._free(record)
        return True

    def _server(self, data, user, chunks, beats):
        tag = be32(data, 4)
        first = chunks[0][1]
        types = {kind for _, kind, _, _ in chunks}
        if tag == 0:
            self.count(UNKNOWN_TAG)
            return False
        if first == INIT_ACK and self._second_initack(tag, beats):
            if not self._server_cookie(data, chunks[0]):
                raise Race("INIT-ACK without a cookie may be looked up as PENDING or ECHOED")
            self.count(UNKNOWN_TAG)
            return False
        record = self._lookup(tag, 1, beats)
        if record is None:
            if first == SHUTDOWN_ACK:
                self._shutdown_complete(data, user, tag)
            else:
                self.count(UNKNOWN_TAG)
            return False
        if record.state == PENDING and first == INIT_ACK:
            return self._server_initack(data, user, chunks[0], record)
        if record.state == ECHOED and first == COOKIE_ACK:
            record.state = OPEN
            self._changed(record)
            self._emit(self._rewrite(data, 1, record, chunks), user, True, "forward")
            return True
        if record.state == PENDING:
            if ABORT in types:
                self._emit(self._rewrite(data, 1, record, chunks), user, True, "forward")
                self._free(record)
                return True
            self.count(UNKNOWN_TAG)
            return False
        if first == INIT_ACK:
            self.count(UNKNOWN_TAG)
            return False
        self._emit(self._rewrite(data, 1, record, chunks), user, True, "forward")
        self._touch(record)
        if types & {ABORT, SHUTDOWN_COMPLETE}:
            self._free(record)
        return True

    def _second_initack(self, tag, beats):
        """A server INIT-ACK close behind the one that made its record ECHOED. The lookup
        may still see PENDING, but the echo commit then finds ECHOED and refuses it, so
        the packet is dropped either way."""
        index = tag & 0x7FF
        if index >= self.records_count:
            return False
        record = self.records[index]
        return (record.echo_taken and record.state == ECHOED
                and record.commit_until >= self.lo - beats + 5
                and record.tag_check == (tag >> 11) & 0x7FFFF and tag >> 30 == record.attempt)

    def _touch(self, record):
        if record.state == OPEN:
            record.base = self.now()

    def _rewrite(self, data, direction, record, chunks):
        out = bytearray(data)
        offset = record.tsn_offset
        if direction == 0:
            put32(out, 4, record.server_tag)
        else:
            put32(out, 4, record.client_tag)
        for start, kind, _, length in chunks:
            if direction == 0 and kind == SACK and length >= 16:
                put32(out, start + 4, be32(out, start + 4) + offset)
                gaps = be16(out, start + 12)
                duplicates = be16(out, start + 14)
                first = start + 16 + 4 * gaps
                for n in range(duplicates):
                    position = first + 4 * n
                    if position + 4 <= start + length:
                        put32(out, position, be32(out, position) + offset)
            elif direction == 0 and kind == SHUTDOWN and length >= 8:
                put32(out, start + 4, be32(out, start + 4) + offset)
            elif direction == 1 and kind in (DATA, FORWARD_TSN) and length >= 8:
                put32(out, start + 4, be32(out, start + 4) - offset)
        return seal(out)

    # INIT
    def _init(self, data, user, first, beats):
        start, _, _, length = first
        if (length < 20 or be32(data, start + 4) == 0 or be16(data, start + 12) == 0
                or be16(data, start + 14) == 0):
            self.count(MALFORMED)
            return
        self.consumed_beats += beats
        index_key = self.registers[REG_CONTROL] & 1
        if not self.key_valid[index_key]:
            self._keys_lost_check()
            self.count(INIT_NO_KEY)
            return
        if self.lo - self.config_at[0] < 300:
            raise Race("INIT too close to a register write or reset for the snapshot to arrive")
        threshold = self.backlog_threshold()
        if threshold == 0:
            self.count(INIT_BUSY)
            return
        if self.backpressure and (self.forwarded_since_drain > threshold // 2):
            raise Race("INIT under backpressure with an unknown backlog")
        if threshold < 128:
            raise Race("backlog threshold too close to the pipeline's own backlog")
        if self.last_init is not None and self.lo - self.last_init[0] < 64:
            raise Race("INIT accepted while the previous MAC may still run")
        index = None
        for step in range(self.records_count):
            candidate = (self.pointer + step) % self.records_count
            if self.records[candidate].state == FREE:
                index = candidate
                break
        if index is None:
            self.count(INIT_BUSY)
            return
        if not self.entropy_known:
            raise Race("tag bits depend on the number of snapshots")
        tag_check = self.entropy & 0x7FFFF or 1
        self.entropy = _rotl(self.entropy, 19)
        self.pointer = (index + 1) % self.records_count
        self.last_init = self.now()
        tag = tag_check << 11 | index
        timestamp = self._timestamp()
        if timestamp[0] != timestamp[1]:
            raise Race("INIT signed with an unknown timestamp")
        ts_word = index_key << 31 | timestamp[0]
        peer_tag = be32(data, start + 4)
        window = be32(data, start + 8)
        os = be16(data, start + 12)
        mis = be16(data, start + 14)
        itsn = be32(data, start + 16)
        handle = user >> 1
        mac, state_word = siphash24_state(
            self.keys[index_key],
            cookie_message(tag, peer_tag, os, mis, itsn, window, ts_word, handle))
        self.entropy ^= state_word
        cookie = (peer_tag.to_bytes(4, "big") + window.to_bytes(4, "big") + os.to_bytes(2, "big")
                  + mis.to_bytes(2, "big") + itsn.to_bytes(4, "big") + ts_word.to_bytes(4, "big")
                  + mac.to_bytes(8, "little"))
        streams = self.registers[REG_INITACK_STREAMS]
        body = (tag.to_bytes(4, "big") + self.registers[REG_INITACK_ARWND].to_bytes(4, "big")
                + streams.to_bytes(4, "big") + tag.to_bytes(4, "big")
                + (7).to_bytes(2, "big") + (32).to_bytes(2, "big") + cookie)
        reply = packet(be16(data, 2), be16(data, 0), peer_tag, [chunk(INIT_ACK, 0, body)])
        self.count(INITACK_SENT)
        self._emit(reply, user | 1, False, "initack")

    # COOKIE-ECHO
    def _cookie_echo(self, data, user, first, beats):
        start, _, _, length = first
        if length != 32:
            self.count(MALFORMED)
            return
        tag = be32(data, 4)
        cookie = data[16:44]
        peer_tag = be32(cookie, 0)
        window = be32(cookie, 4)
        os = be16(cookie, 8)
        mis = be16(cookie, 10)
        itsn = be32(cookie, 12)
        ts_word = be32(cookie, 16)
        mac = int.from_bytes(cookie[20:28], "little")
        key_index = ts_word >> 31
        if not self.key_valid[key_index]:
            self._keys_lost_check()
            self.count(ECHO_BAD_KEY)
            return
        if self.lo - self.config_at[0] < 300:
            raise Race("COOKIE-ECHO too close to a write or reset for the snapshot to arrive")
        lifetime = self.registers[REG_LIFETIME]
        now_low, now_high = self._timestamp()
        stamp = ts_word & 0x7FFFFFFF
        ages = [(now_low - stamp) % (1 << 31), (now_high - stamp) % (1 << 31)]
        if now_low >= stamp and ages[1] <= lifetime:
            pass
        elif (now_low >= stamp and ages[0] > lifetime) or (now_high < stamp and ages[1] > lifetime
                                                            and ages[0] > lifetime):
            self.count(ECHO_EXPIRED)
            return
        else:
            raise Race("cookie age near its lifetime")
        expected = siphash24(self.keys[key_index],
                             cookie_message(tag, peer_tag, os, mis, itsn, window, ts_word,
                                            user >> 1))
        recent = [t for t in self.echo_times if self.lo - t[0] < 120]
        self.echo_times = recent + [self.now()]
        crowded = len(recent) >= VERIFY_QUEUE - 1
        if expected != mac:
            if crowded:
                self.uncertain.update({ECHO_QUEUE_FULL, ECHO_BAD_MAC})
            else:
                self.count(ECHO_BAD_MAC)
            return
        if crowded:
            raise Race("valid COOKIE-ECHO may find the verify queue full")
        record = self.records[tag & 0x7FF]
        if record.commit_until >= self.lo + 30 and not record.echo_pending:
            raise Race("COOKIE-ECHO commit may meet another change of record %d" % record.index)
        bundled = len(data) > 44
        handle = user >> 1
        if not bundled:
            self.consumed_beats += beats
        if record.state == FREE:
            record.state = PENDING
            record.client_tag = peer_tag
            record.server_tag = 0
            record.tsn_offset = 0
            record.tag_check = (tag >> 11) & 0x7FFFF
            record.attempt = 0
            record.held = []
            record.held_words = 0
            record.held_packets = 0
            record.release = None
            outcome = "allocated"
        elif (record.state in (PENDING, ECHOED) and record.tag_check == (tag >> 11) & 0x7FFFF
              and record.client_tag == peer_tag):
            record.attempt = (record.attempt + 1) % 4
            record.state = PENDING
            if (record.release is not None and record.held_words
                    and self._release_phase(record) != "before"):
                raise Race("replay while held packets of record %d leave" % record.index)
            outcome = "replay"
        elif (record.state == OPEN and record.tag_check == (tag >> 11) & 0x7FFFF
              and record.client_tag == peer_tag):
            outcome = "answer"
        else:
            self.count(ECHO_RECORD_BUSY)
            return
        if outcome == "answer":
            if bundled:
                raise Race("bundled chunks on a COOKIE-ECHO of an open record")
            reply = packet(be16(data, 2), be16(data, 0), record.client_tag,
                           [chunk(COOKIE_ACK, 0, b"")])
            self._emit(reply, user | 1, False, "cookie_ack")
            return
        self._changed(record, 80)
        record.echo_pending = True
        record.handle = handle
        record.ports = (be16(data, 0), be16(data, 2))
        body = (record.server_side_tag().to_bytes(4, "big") + window.to_bytes(4, "big")
                + os.to_bytes(2, "big") + mis.to_bytes(2, "big") + itsn.to_bytes(4, "big"))
        request = packet(be16(data, 0), be16(data, 2), 0, [chunk(INIT, 0, body)])
        self._emit(request, user & ~1, False, "init")
        if bundled:
            held = bytearray(data)
            held[12] = PAD
            self._hold(record, seal(held), user)

    # SERVER INIT-ACK
    @staticmethod
    def _server_cookie(data, first):
        start, _, _, length = first
        end = start + length
        offset = start + 20
        while offset + 4 <= end:
            kind = be16(data, offset)
            size = be16(data, offset + 2)
            if size < 4 or offset + size > end:
                return None
            if kind == 7:
                return data[offset + 4:offset + size]
            offset += (size + 3) & ~3
        return None

    def _server_initack(self, data, user, first, record):
        start = first[0]
        cookie = self._server_cookie(data, first)
        if not cookie:
            self.count(MALFORMED)
            return False
        record.state = ECHOED
        record.server_tag = be32(data, start + 4)
        record.tsn_offset = (be32(data, start + 16) - record.tag) & MASK32
        record.echo_pending = False
        self._changed(record)
        record.echo_taken = True
        body = cookie + bytes(-len(cookie) % 4)
        reply = (be16(data, 2).to_bytes(2, "big") + be16(data, 0).to_bytes(2, "big")
                 + record.server_tag.to_bytes(4, "big") + bytes(4)
                 + bytes([COOKIE_ECHO, 0]) + (4 + len(cookie)).to_bytes(2, "big") + body)
        self._emit(seal(reply), user & ~1, True, "forward")
        if record.held:
            self._release(record)
        return True

    # SHUTDOWN-COMPLETE
    def _shutdown_complete(self, data, user, tag):
        if self.reply_times:
            last = self.reply_times[-1]
            if self.hi - last[1] < SHUTDOWN_COMPLETE_GAP - 4:
                self.count(REPLY_DROPPED)
                return
            if self.lo - last[0] < SHUTDOWN_COMPLETE_GAP + 8:
                raise Race("SHUTDOWN-ACK at the edge of the reply rate limit")
        self.reply_times = [self.now()]
        reply = packet(be16(data, 2), be16(data, 0), tag, [chunk(SHUTDOWN_COMPLETE, 1, b"")])
        self._emit(reply, user & ~1, False, "shutdown_complete")

    # QUERIES FOR THE CASE WRITER
    def take_outputs(self):
        outputs = self.outputs
        self.outputs = []
        return outputs

    def record_of(self, tag):
        return self.records[tag & 0x7FF]
