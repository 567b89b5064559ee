LANES = 5
SLICES = 4
SESSIONS = 2048
REVISION_A0 = 0xA0
REVISION_B0 = 0xB0
REVISION_B1 = 0xB1
MAX_SEGMENT_BEATS = 256
OFFSET_MASK = (1 << 24) - 1
COUNTER_MAX = 4095
BOUNDS = 16
FIFO_LOSS = 17  # report FIFO entries plus the presented report

# Packet types
TYPE_SEGMENT = 0
TYPE_CONFIG = 1

# Command opcodes
OP_NOP = 0
OP_TABLE_WRITE = 1
OP_CLASS_WRITE = 2
OP_BOUND_WRITE = 3
OP_FAIL_WRITE = 4
OP_CLEAR = 5
OP_READ = 6

# Read targets
TARGET_TABLE = 0
TARGET_CLASS = 1
TARGET_BOUND = 2
TARGET_FAIL = 3
TARGET_REVISION = 4
TARGET_STATUS = 5
TARGET_CAPABILITY = 6

# Counter operations
COUNT_KEEP = 0
COUNT_CLEAR = 1
COUNT_ADD = 2
COUNT_TEST = 3

READ_KEY = SESSIONS  # read reports are ordered among themselves
CAPABILITY = LANES | SLICES << 4 | (SESSIONS - 1).bit_length() << 8


def header(opcode, target=0, slice_index=0, lane=0, half=0, word=0,
           bound=0, address=0, data=0):
    return ((opcode & 0xF) << 60 | (target & 0xF) << 56
            | (slice_index & 3) << 54 | (lane & 7) << 51 | (half & 1) << 50
            | (word & 3) << 48 | (bound & 0xF) << 44 | (address & 0xFF) << 32
            | (data & 0xFFFFFFFF))


def match_report(session, lane, state, offset):
    return (session << 51) | (lane << 48) | (state << 40) | ((offset & OFFSET_MASK) << 16)


def decode_report(word):
    kind = word >> 62
    if kind == 0:
        return ("match", (word >> 51) & 0x7FF, (word >> 48) & 7,
                (word >> 40) & 0xFF, (word >> 16) & OFFSET_MASK)
    if kind == 1:
        return ("read", (word >> 34) & 0xFFFFFFF, word & 0xFFFFFFFF)
    return ("bad", word)


class Report:
    __slots__ = ("key", "word", "optional", "confirmed", "segment", "group")

    def __init__(self, key, word, segment):
        self.key = key
        self.word = word
        self.optional = False
        self.confirmed = False  # the bench waits for it before the next reset
        self.segment = segment
        self.group = None  # resets between two confirmations that may lose it

    @property
    def is_read(self):
        return self.key == READ_KEY


class Context:
    __slots__ = ("states", "counters", "offset")

    def __init__(self):
        self.states = [0] * LANES
        self.counters = [0] * LANES
        self.offset = 0


class Model:
    """Takes accepted ingress beats and resets in port order, lists every report."""

    def __init__(self, revision=REVISION_A0):
        if revision not in (REVISION_A0, REVISION_B0, REVISION_B1):
            raise ValueError("unknown revision %#x" % revision)
        self.revision = revision
        self.table = [[dict(), dict()] for _ in range(LANES)]  # lane, half -> {state: row}
        self.class_map = {}
        self.bounds = [[0] * BOUNDS for _ in range(LANES)]
        self.fail_states = [0] * LANES
        self.contexts = {}
        self.dropped = 0
        self.truncated = 0
        self.reports = []
        self.segments = 0
        self.scanned_lengths = []
        self.fab_resets = 0
        self.core_resets = 0
        self.group = 0
        self.group_fab_resets = {}
        self.group_core_reset = set()
        self._close()

    # INGRESS FRAMING
    def _close(self):
        self.open = False
        self.packet_type = None
        self.session = 0
        self.beats = 0
        self.payload = bytearray()
        self.command = None  # table-write header waiting for data
        self.command_data = []

    def beat(self, data, start, end, nbytes, ptype, session):
        if not self.open:
            if not start:
                return
            self.open = True
            self.packet_type = ptype
            self.session = session
            self.beats = 0
            self.payload = bytearray()
            self.command = None
            self.command_data = []
        self.beats += 1
        if self.packet_type == TYPE_SEGMENT:
            if self.beats <= MAX_SEGMENT_BEATS:
                count = 8 if (not end or nbytes == 0) else nbytes
                self.payload += data.to_bytes(8, "little")[:count]
        elif self.packet_type == TYPE_CONFIG:
            self._command_beat(data)
        if end:
            if self.packet_type == TYPE_SEGMENT:
                if self.beats > MAX_SEGMENT_BEATS:
                    self.truncated = min(self.truncated + 1, 0xFFFF)
                self.scan(self.session, bytes(self.payload))
            elif self.packet_type != TYPE_CONFIG:
                self.dropped = min(self.dropped + 1, 0xFFFF)
            self._close()

    # CONFIGURATION COMMANDS
    def _command_beat(self, data):
        if self.command is not None:
            self.command_data.append(data)
            if len(self.command_data) == 2:
                fields = self.command
                row = self.command_data[0] | (self.command_data[1] << 64)
                lane = (fields >> 51) & 7
                if lane < LANES:
                    self.table[lane][(fields >> 50) & 1][(fields >> 32) & 0xFF] = row
                self.command = None
                self.command_data = []
            return
        opcode = data >> 60
        if opcode == OP_TABLE_WRITE:
            self.command = data
            self.command_data = []
        elif opcode == OP_CLASS_WRITE:
            self.class_map[(data >> 32) & 0xFF] = data & 0xFFFFFFFF
        elif opcode == OP_BOUND_WRITE and self.counters:
            lane = (data >> 51) & 7
            if lane < LANES:
                self.bounds[lane][(data >> 44) & 0xF] = data & COUNTER_MAX
        elif opcode == OP_FAIL_WRITE and self.counters:
            lane = (data >> 51) & 7
            if lane < LANES:
                self.fail_states[lane] = data & 0xFF
        elif opcode == OP_CLEAR:
            self.contexts.pop(data & 0x7FF, None)
        elif opcode == OP_READ:
            self._read(data)

    def _read(self, data):
        target = (data >> 56) & 0xF
        lane = (data >> 51) & 7
        half = (data >> 50) & 1
        word = (data >> 48) & 3
        address = (data >> 32) & 0xFF
        value = 0
        if target == TARGET_TABLE:
            if lane < LANES:
                row = self.table[lane][half].get(address)
                if row is None:
                    raise ValueError("read of an unwritten table row")
                value = (row >> (32 * word)) & 0xFFFFFFFF
        elif target == TARGET_CLASS:
            if address not in self.class_map:
                raise ValueError("read of an unwritten class-map entry")
            value = self.class_map[address]
        elif target == TARGET_BOUND:
            if self.counters and lane < LANES:
                value = self.bounds[lane][(data >> 44) & 0xF]
        elif target == TARGET_FAIL:
            if self.counters and lane < LANES:
                value = self.fail_states[lane]
        elif target == TARGET_REVISION:
            value = self.revision
        elif target == TARGET_STATUS:
            value = self.dropped | (self.truncated << 16)
        elif target == TARGET_CAPABILITY:
            if self.revision == REVISION_B1:
                value = CAPABILITY
        echo = (data >> 32) & 0xFFFFFFF
        self.reports.append(Report(READ_KEY, (1 << 62) | (echo << 34) | value, None))

    # SCANNING
    def scan(self, session, payload):
        context = self.contexts.setdefault(session, Context())
        segment = self.segments
        self.segments += 1
        self.scanned_lengths.append(len(payload))
        for index, byte in enumerate(payload):
            offset = (context.offset + index) & OFFSET_MASK
            entry_classes = self.class_map.get(byte)
            if entry_classes is None:
                raise ValueError("byte %02x has no class-map entry" % byte)
            for lane in range(LANES):
                klass = (entry_classes >> (4 * lane)) & 0xF
                row = self.table[lane][klass >> 3].get(context.states[lane])
                if row is None:
                    raise ValueError("lane %d state %d has no row" % (lane, context.states[lane]))
                entry = (row >> (16 * (klass & 7))) & 0xFFFF
                if self.counters and not self._count(context, lane, entry):
                    context.states[lane] = self.fail_states[lane]
                    continue
                context.states[lane] = entry & 0xFF
                if entry & 0x100:
                    self.reports.append(Report(session, match_report(session, lane, entry & 0xFF, offset), segment))
        context.offset = (context.offset + len(payload)) & OFFSET_MASK

    def _count(self, context, lane, entry):
        """Applies the entry's counter operation, False for a failed test."""
        operation = (entry >> 9) & 3
        count = context.counters[lane]
        if operation == COUNT_CLEAR:
            context.counters[lane] = 0
        elif operation == COUNT_ADD:
            context.counters[lane] = min(count + 1, COUNTER_MAX)
        elif operation == COUNT_TEST:
            select = (entry >> 11) & 0xF
            bound = self.bounds[lane][select]
            return count >= bound if select < 8 else count <= bound
        return True

    @property
    def counters(self):
        return self.revision in (REVISION_B0, REVISION_B1)

    def context_record(self, session):
        context = self.contexts.get(session, Context())
        record = 0
        for lane in range(LANES):
            record |= context.states[lane] << (20 * lane) | context.counters[lane] << (20 * lane + 8)
        return record | (context.offset << 100)

    # RESETS
    def core_reset(self):
        """Everything in the core domain and the report FIFO may be lost."""
        self._expose()
        self.contexts = {}
        self.dropped = 0
        self.truncated = 0
        self.bounds = [[0] * BOUNDS for _ in range(LANES)]
        self.fail_states = [0] * LANES
        self.core_resets += 1
        self.group_core_reset.add(self.group)
        self._close()

    def fab_reset(self):
        """Only the report FIFO and the presented report are lost."""
        self._expose()
        self.fab_resets += 1
        self.group_fab_resets[self.group] = self.group_fab_resets.get(self.group, 0) + 1

    def confirm(self):
        for report in self.reports:
            report.confirmed = True
        self.group += 1

    def _expose(self):
        for report in self.reports:
            if not report.confirmed and not report.optional:
                report.optional = True
                report.group = self.group

    def group_budget(self, group):
        """Reports that the resets of one group may lose, None for no limit."""
        if group in self.group_core_reset:
            return None
        return FIFO_LOSS * self.group_fab_resets.get(group, 0)

    def loss_budget(self):
        if self.core_resets:
            return None
        return FIFO_LOSS * self.fab_resets
