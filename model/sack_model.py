# ==============================================================================
# sack_model.py: sequential reference model of the SACK scoreboard
# ==============================================================================

from collections import namedtuple

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

MODULUS     = 1 << 32
HALF        = 1 << 31
WORD        = 64
WINDOW      = 1024
WINDOW_768  = 768
CONNECTIONS = 128
MAX_LENGTH  = 64
MAX_BLOCKS  = 4

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

CONTROL     = 0x00
STATUS      = 0x01
CONNECTION  = 0x02
BASE        = 0x03
COMMAND     = 0x04
READ_ACK    = 0x08
READ_COUNT0 = 0x09
READ_COUNT1 = 0x0A
READ_COUNT2 = 0x0B
READ_COUNT3 = 0x0C
RANGES      = 0x10
ACKS        = 0x11
MALFORMED   = 0x12
STALLS      = 0x13

COMMAND_INITIALISE = 1
COMMAND_READ       = 2


Range = namedtuple("Range", "conn first length")
Ack = namedtuple("Ack", "conn ack blocks dsack", defaults=(0,))


def offset(segment, base):
    return (segment - base) % MODULUS


def window_top(ack, depth=WINDOW):
    return (WORD * (ack // WORD) + depth) % MODULUS


def is_malformed(length):
    return not 1 <= length <= MAX_LENGTH


def lies_above(block, ack):
    return 0 < offset(block[0], ack) < HALF


def contains(outer, inner, ack):
    return offset(outer[0], ack) <= offset(inner[0], ack) \
        and offset(inner[1], ack) <= offset(outer[1], ack)


# ------------------------------------------------------------------------------
# Range and ACK words
# ------------------------------------------------------------------------------

def decode_range(data):
    return Range(conn=(data >> 39) & 0x7F,
                 first=data & 0xFFFFFFFF,
                 length=(data >> 32) & 0x7F)


def encode_range(conn, first, length, reserved=0):
    return ((reserved & 0x3FFFF) << 46) | ((conn & 0x7F) << 39) \
        | ((length & 0x7F) << 32) | (first & 0xFFFFFFFF)


def encode_ack(ack):
    data = ack.conn | (ack.dsack << 7) | (len(ack.blocks) << 8) | (ack.ack << 16)
    for index, (left, right) in enumerate(ack.blocks):
        data |= left << (64 + 64 * index)
        data |= right << (96 + 64 * index)
    return data


def decode_ack(data):
    count = (data >> 8) & 0x7
    blocks = []
    for index in range(count):
        left = (data >> (64 + 64 * index)) & 0xFFFFFFFF
        right = (data >> (96 + 64 * index)) & 0xFFFFFFFF
        blocks.append((left, right))
    return Ack(conn=data & 0x7F, ack=(data >> 16) & 0xFFFFFFFF,
               blocks=tuple(blocks), dsack=(data >> 7) & 1)


# ------------------------------------------------------------------------------
# Connection state
# ------------------------------------------------------------------------------

class Connection:

    def __init__(self, base=0, depth=WINDOW):
        self.depth = depth
        self.ack = base % MODULUS
        self.received = set()
        self.blocks = []
        self.counters = [0, 0, 0, 0]

    @property
    def top(self):
        return window_top(self.ack, self.depth)

    def count(self, index):
        self.counters[index] = (self.counters[index] + 1) % MODULUS

    def is_duplicate(self, first, length):
        if is_malformed(length):
            return False
        return all(offset(first + index, self.ack) >= HALF for index in range(length))

    def process(self, first, length):
        ack, top = self.ack, self.top
        self.count(0)

        # classify and mark
        accepted = []
        if is_malformed(length):
            self.count(3)
        else:
            for index in range(length):
                segment = (first + index) % MODULUS
                distance = offset(segment, ack)
                if distance >= HALF:
                    self.count(1)
                elif distance >= offset(top, ack):
                    self.count(2)
                else:
                    accepted.append(segment)
        self.received.update(accepted)

        # new acknowledgment
        new_ack = ack
        while new_ack != top and new_ack in self.received:
            new_ack = (new_ack + 1) % MODULUS

        # window move
        self.ack = new_ack
        self.received = {segment for segment in self.received
                         if offset(segment, new_ack) < offset(self.top, new_ack)}

        # SACK list
        above = [segment for segment in accepted
                 if 0 < offset(segment, new_ack) < HALF]
        kept = [block for block in self.blocks
                if lies_above(block, new_ack)]
        if above:
            left = above[0]
            while (left - 1) % MODULUS in self.received:
                left = (left - 1) % MODULUS
            right = (above[-1] + 1) % MODULUS
            while right in self.received:
                right = (right + 1) % MODULUS
            assert offset(right, new_ack) <= offset(top, new_ack)
            new = (left, right)
            kept = [block for block in kept if not contains(new, block, new_ack)]
            kept = [new] + kept
        self.blocks = kept[:MAX_BLOCKS]

        return tuple(self.blocks)


# ------------------------------------------------------------------------------
# Block state
# ------------------------------------------------------------------------------

class Scoreboard:

    # With dsack set the model is the D-SACK revision, in which
    # CONTROL.DSACK_ENABLE is writable. The depth is 1,024 segments, or 768
    # for sack_768.
    def __init__(self, dsack=False, depth=WINDOW):
        if depth % WORD or not WORD <= depth <= WINDOW:
            raise ValueError("window depth %d is not a whole number of words up to %d" % (depth, WINDOW))
        self.dsack = dsack
        self.depth = depth
        self.reset()

    def reset(self):
        self.connections = [Connection(depth=self.depth) for _ in range(CONNECTIONS)]
        self.ranges = 0
        self.acks = 0
        self.malformed = 0
        self.stalls = 0
        self.enable = 0
        self.dsack_enable = 0
        self.connection = 0
        self.base = 0
        self.read_values = (0, 0, 0, 0, 0)

    # ranges

    def process_range(self, conn, first, length):
        state = self.connections[conn]
        first %= MODULUS
        self.ranges = (self.ranges + 1) % MODULUS
        if is_malformed(length):
            self.malformed = (self.malformed + 1) % MODULUS
        duplicate = self.dsack_enable and state.is_duplicate(first, length)
        blocks = state.process(first, length)
        self.acks = (self.acks + 1) % MODULUS

        # D-SACK block ahead of the stored list, which it never enters
        if duplicate:
            blocks = ((first, (first + length) % MODULUS),) + blocks[:MAX_BLOCKS - 1]
        return Ack(conn=conn, ack=state.ack, blocks=blocks, dsack=int(duplicate))

    def process_range_data(self, data):
        conn, first, length = decode_range(data)
        return encode_ack(self.process_range(conn, first, length))

    # commands

    def initialise(self, conn, base):
        self.connections[conn] = Connection(base, self.depth)

    def read(self, conn):
        state = self.connections[conn]
        self.read_values = (state.ack, *state.counters)
        return self.read_values

    # register port

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.enable = data & 1
            if self.dsack:
                self.dsack_enable = (data >> 1) & 1
        elif address == CONNECTION:
            self.connection = data & 0x7F
        elif address == BASE:
            self.base = data
        elif address == COMMAND:
            code = data & 3
            if code == COMMAND_INITIALISE:
                self.initialise(self.connection, self.base)
            elif code == COMMAND_READ:
                self.read(self.connection)

    def read_register(self, address):
        # The model has no pipeline, so STATUS is READY and never BUSY.
        values = {
            CONTROL: self.enable | self.dsack_enable << 1,
            STATUS: 1,
            CONNECTION: self.connection,
            BASE: self.base,
            READ_ACK: self.read_values[0],
            READ_COUNT0: self.read_values[1],
            READ_COUNT1: self.read_values[2],
            READ_COUNT2: self.read_values[3],
            READ_COUNT3: self.read_values[4],
            RANGES: self.ranges,
            ACKS: self.acks,
            MALFORMED: self.malformed,
            STALLS: self.stalls,
        }
        return values.get(address, 0)
