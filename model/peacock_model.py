import struct

# 8b/10b code groups as abcdei and fghj strings, transmitted from the left
# 5b/6b: value -> (running disparity negative, positive)
CODE_6B = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"),
    3: ("110001", "110001"), 4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"), 8: ("111001", "000110"),
    9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"),
    15: ("010111", "101000"), 16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"), 20: ("001011", "001011"),
    21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"),
    27: ("110110", "001001"), 28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}

# 3b/4b: value -> (negative, positive); 7 is the primary form
CODE_4B = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"),
    3: ("1100", "0011"), 4: ("1101", "0010"), 5: ("1010", "1010"),
    6: ("0110", "0110"), 7: ("1110", "0001"),
}
CODE_4B_ALTERNATE_7 = ("0111", "1000")

K28_6B = ("001111", "110000")
K28_5_4B = ("1010", "0101")
K28_5 = 0xBC
K28_5_NEGATIVE = "0011111010"
K28_5_POSITIVE = "1100000101"
COMMA_PATTERNS = ("0011111", "1100000")


def disparity(bits):
    return 2 * bits.count("1") - len(bits)


def _next_rd(rd, block):
    # rd is -1 or +1; a balanced block keeps it
    value = disparity(block)
    if value == 0:
        return rd
    if abs(value) != 2 or (value > 0) == (rd > 0):
        raise ValueError("block %s breaks running disparity" % block)
    return -rd


def encode(byte, rd=-1, k=False):
    """Return (code group, new running disparity) for one byte."""
    if k:
        if byte != K28_5:
            raise ValueError("only K28.5 is used")
        code = K28_5_NEGATIVE if rd < 0 else K28_5_POSITIVE
        return code, -rd
    low = byte & 0x1F
    high = byte >> 5
    side = 0 if rd < 0 else 1
    six = CODE_6B[low][side]
    rd = _next_rd(rd, six)
    side = 0 if rd < 0 else 1
    if high == 7 and ((rd < 0 and low in (17, 18, 20)) or (rd > 0 and low in (11, 13, 14))):
        four = CODE_4B_ALTERNATE_7[side]
    else:
        four = CODE_4B[high][side]
    rd = _next_rd(rd, four)
    return six + four, rd


def _decode_table():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            code, new_rd = encode(byte, rd)
            table[(rd, code)] = (byte, False, new_rd)
        code, new_rd = encode(K28_5, rd, k=True)
        table[(rd, code)] = (K28_5, True, new_rd)
    return table


DECODE = _decode_table()


class CodeError(ValueError):
    pass


def decode(code, rd=-1):
    """Return (byte, is_k, new running disparity); raise CodeError on a code
    or disparity error."""
    try:
        return DECODE[(rd, code)]
    except KeyError:
        raise CodeError("code group %s not valid at running disparity %+d" % (code, rd))


def encode_stream(symbols, rd=-1):
    """Encode (byte, is_k) pairs into one bit string, disparity chained."""
    bits = []
    for byte, k in symbols:
        code, rd = encode(byte, rd, k)
        bits.append(code)
    return "".join(bits), rd


def find_commas(bits):
    """Offsets at which a K28.5 code group starts in a bit string."""
    offsets = []
    for offset in range(len(bits) - 9):
        if bits[offset:offset + 10] in (K28_5_NEGATIVE, K28_5_POSITIVE):
            offsets.append(offset)
    return offsets


def decode_stream(bits, offset, rd=-1):
    symbols = []
    for start in range(offset, len(bits) - 9, 10):
        byte, k, rd = decode(bits[start:start + 10], rd)
        symbols.append((byte, k))
    return symbols, rd


# packet header, byte 0 first, multi-byte fields most significant byte first
ETHERTYPE = 0xFC3D
PAYLOAD_BYTES = 256
PAYLOADS_PER_HYPERFRAME = 32
HEADER = struct.Struct(">6s6sHBBHIQBB")
FLAG_FILL = 0x01
FLAG_RESYNC = 0x02


def build_header(destination, source, subtype, link, sequence, presentation_time,
                 index, flags=0):
    return HEADER.pack(destination, source, ETHERTYPE, subtype, link, PAYLOAD_BYTES,
                       sequence & 0xFFFFFFFF, presentation_time & (2**64 - 1),
                       index, flags)


def parse_header(data):
    fields = HEADER.unpack(data[:HEADER.size])
    names = ("destination", "source", "ethertype", "subtype", "link", "length",
             "sequence", "presentation_time", "index", "flags")
    return dict(zip(names, fields))


def header_valid(header, subtype):
    return (header["ethertype"] == ETHERTYPE and header["subtype"] == subtype
            and header["link"] < 4 and header["length"] == PAYLOAD_BYTES)


def presentation_time(stamp, offset):
    return (stamp + offset) % 2**64


def cut_payloads(symbols):
    """Cut (byte, is_k) symbols into payloads aligned to hyperframes.

    Returns (index, resync, bytes) tuples. Nothing before the first K28.5 is
    sent. A K28.5 anywhere but byte 0 of index 0 restarts the cut there.
    """
    payloads = []
    current = None
    index = 0
    resync = False
    for byte, k in symbols:
        expected = current is not None and not current and index == 0
        if k and byte == K28_5 and not expected:
            current = []
            index = 0
            resync = True
        if current is None:
            continue
        current.append(byte)
        if len(current) == PAYLOAD_BYTES:
            payloads.append((index, resync, bytes(current)))
            resync = False
            current = []
            index = (index + 1) % PAYLOADS_PER_HYPERFRAME
    return payloads


def fill_payload(index):
    """Bytes and K flags of a fill payload."""
    data = bytes(PAYLOAD_BYTES)
    k_flags = [False] * PAYLOAD_BYTES
    if index == 0:
        data = bytes([K28_5]) + data[1:]
        k_flags[0] = True
    return data, k_flags


# jitter buffer acceptance
SEQUENCE_MOD = 2**32
REACQUIRE_COUNT = 4
# misses are compared on the low byte of the sequence number
MISS_MOD = 2**8
DATA_SLOTS = 8


def window_distance(sequence, position):
    return (sequence - position) % SEQUENCE_MOD


def slot_of(sequence, depth):
    """Queue entry of a sequence number."""
    if depth not in (4, 8):
        raise ValueError("QUEUE_DEPTH must divide 2^32")
    return sequence % depth


def data_slot_of(sequence):
    return sequence % DATA_SLOTS


class Demapper:
    """One link's acceptance, as the demapper sees it."""

    def __init__(self, depth):
        self.depth = depth
        self.mode = "acquire"
        self.base = None
        self.generation = 0
        self.given = [False] * depth
        self.data_given = [False] * DATA_SLOTS
        self.out_count = 0
        self.out_last = None
        self.reacquire_pending = False

    def position_update(self, mode, position, generation):
        self.mode = mode
        self.generation = generation
        if mode == "running":
            self.base = position
        else:
            self.base = None
            self.out_count = 0
            self.reacquire_pending = False

    def _busy(self, sequence):
        return self.given[slot_of(sequence, self.depth)] or self.data_given[data_slot_of(sequence)]

    def _accept(self, sequence):
        slot = slot_of(sequence, self.depth)
        self.given[slot] = True
        self.data_given[data_slot_of(sequence)] = True
        return "accept", slot, False

    def receive(self, sequence):
        """Return (verdict, entry, reacquire) for one packet with a good header."""
        if self.mode == "disabled":
            return "drop_slot", None, False
        if self.mode == "acquire":
            if self._busy(sequence):
                return "drop_slot", None, False
            if self.base is None:
                self.base = sequence
            elif window_distance(sequence, self.base) >= self.depth:
                return "drop_window", None, False
            return self._accept(sequence)
        if window_distance(sequence, self.base) < self.depth:
            self.out_count = 0
            self.out_last = None
            if self._busy(sequence):
                return "drop_slot", None, False
            return self._accept(sequence)
        step = (sequence - self.out_last) % MISS_MOD if self.out_count else None
        if step == 0:
            pass
        elif step is not None and (step <= self.depth or step >= MISS_MOD - self.depth):
            self.out_count += 1
        else:
            self.out_count = 1
        self.out_last = sequence
        reacquire = self.out_count >= REACQUIRE_COUNT and not self.reacquire_pending
        if reacquire:
            self.reacquire_pending = True
        return "drop_window", None, reacquire

    def freed(self, slot):
        if not self.given[slot]:
            raise AssertionError("freed toggle for an entry that was not given")
        self.given[slot] = False

    def data_freed(self, slot):
        if not self.data_given[slot]:
            raise AssertionError("freed toggle for a data slot that was not given")
        self.data_given[slot] = False


class Release:
    """One link's release walk over sequence numbers."""

    def __init__(self, depth):
        self.depth = depth
        self.mode = "acquire"
        self.generation = 0
        self.position = None
        self.index = None
        self.owned = {}
        self.reading = None
        self.returned = []
        self.data_returned = []
        self.counts = {"fill": 0, "late": 0, "restart": 0, "payload": 0}

    def _return(self, slot):
        """Hand back an entry that is not played, with its data slot."""
        sequence = self.owned.pop(slot)[0]
        self.returned.append(slot)
        self.data_returned.append(data_slot_of(sequence))

    def _finish_read(self):
        if self.reading is not None:
            self.data_returned.append(self.reading)
            self.reading = None

    def filled(self, slot, sequence, index, generation):
        """An entry's filled flag arrived with its metadata."""
        if slot in self.owned:
            raise AssertionError("filled toggle for an entry the release owns")
        self.owned[slot] = (sequence, index)
        if generation != self.generation:
            self._return(slot)
            return "stale"
        if self.position is None:
            self.position = sequence
            self.index = index
        if window_distance(sequence, self.position) < self.depth:
            return "owned"
        self._return(slot)
        self.counts["late"] += 1
        return "late"

    def start(self):
        """Match on the head payload; True when the link starts running."""
        if self.mode != "acquire" or self.position is None:
            return False
        if slot_of(self.position, self.depth) not in self.owned:
            return False
        self.mode = "running"
        return True

    def discard_overdue_head(self):
        """Before a start, drop a head payload whose time has passed."""
        slot = slot_of(self.position, self.depth)
        if slot in self.owned:
            self._return(slot)
            self.counts["late"] += 1
        self.position = (self.position + 1) % SEQUENCE_MOD
        self.index = (self.index + 1) % PAYLOADS_PER_HYPERFRAME

    def turn(self):
        """Commit to the next payload; return (kind, sequence, index).

        The last read of the payload before comes first and returns its data slot. A payload's
        entry is returned at its commit, and its data slot stays until its own last read.
        """
        if self.mode != "running":
            raise AssertionError("turn while not running")
        self._finish_read()
        sequence = self.position
        index = self.index
        slot = slot_of(sequence, self.depth)
        if slot in self.owned and self.owned[slot][0] == sequence:
            del self.owned[slot]
            self.returned.append(slot)
            self.reading = data_slot_of(sequence)
            kind = "payload"
        else:
            kind = "fill"
        self.counts[kind] += 1
        self.position = (sequence + 1) % SEQUENCE_MOD
        self.index = (index + 1) % PAYLOADS_PER_HYPERFRAME
        return kind, sequence, index

    def stop(self):
        self._finish_read()
        for slot in list(self.owned):
            self._return(slot)
        self.mode = "acquire"
        self.generation ^= 1
        self.position = None
        self.index = None
        self.counts["restart"] += 1


# digital PLL
NCO_BITS = 48
NCO_NOMINAL = 0xCCCCCCCCCCCD
CORE_PERIOD_NS = 1e9 / 76.8e6
# 13.0208333 ns in 64.16
CORE_PERIOD_FIXED = 853333
TIME_FRACTION_BITS = 16
RELEASE_LATENCY = 4
RESYNC_LIMIT_NS = 1042

# phase error in units of 1/16 ns
PHASE_UNITS_PER_NS = 16
RESYNC_LIMIT = RESYNC_LIMIT_NS * PHASE_UNITS_PER_NS

# frequency offset in units of 2^12 of the word, trim word from offset bits 23:8
OFFSET_UNIT_SHIFT = 12
OFFSET_BITS = 24
TRIM_SHIFT = 20
PROPORTIONAL_RESET = 8
INTEGRAL_RESET = 18


def saturate(value, bits):
    top = 2**(bits - 1) - 1
    return max(-top - 1, min(top, value))


def phase_error(core_time, presentation_time_ns):
    """core_time in 64.16 ns; 1/16 ns, saturated to 16 bits, positive when the output is late."""
    latency = RELEASE_LATENCY * CORE_PERIOD_FIXED
    error = core_time - (presentation_time_ns << TIME_FRACTION_BITS) - latency
    return saturate(error >> (TIME_FRACTION_BITS - 4), 16)


def beyond_limit(error):
    return error > RESYNC_LIMIT or error < -RESYNC_LIMIT


class Dpll:
    def __init__(self, kp_shift=PROPORTIONAL_RESET, ki_shift=INTEGRAL_RESET, loop_enable=True):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.loop_enable = loop_enable
        self.accumulator = 0
        self.integral = 0
        self.offset = 0
        self.reference = 0
        self.reference_pending = False

    @property
    def word(self):
        return NCO_NOMINAL + (self.offset << OFFSET_UNIT_SHIFT)

    def start(self):
        """NCO phase reset to half a word, so each strobe falls on the cycle nearest its ideal time; the next
        measurement becomes the reference."""
        self.accumulator = NCO_NOMINAL >> 1
        self.reference_pending = True

    def step(self):
        """One core cycle; the carry is the word strobe."""
        total = self.accumulator + self.word
        self.accumulator = total % 2**NCO_BITS
        return total >> NCO_BITS

    def _term(self, error, shift):
        return saturate((error << 20) >> shift, OFFSET_BITS)

    def update(self, error):
        """Once per payload with its phase error; False when the error is beyond the limit."""
        if self.reference_pending:
            self.reference = error
            self.reference_pending = False
            loop_error = 0
        else:
            loop_error = saturate(error - self.reference, 16)
        if beyond_limit(error):
            return False
        if not self.loop_enable:
            self.integral = 0
            self.offset = 0
            return True
        self.integral = saturate(self.integral + self._term(loop_error, self.ki_shift), OFFSET_BITS)
        self.offset = saturate(self.integral + self._term(loop_error, self.kp_shift), OFFSET_BITS)
        return True

    def trim(self):
        return self.offset >> (TRIM_SHIFT - OFFSET_UNIT_SHIFT)
