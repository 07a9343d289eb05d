import collections
import functools

ID_VALUE = 0x52414343

REG_ID = 0x0000
REG_STATUS = 0x0001
REG_ADDR = 0x0002
REG_MASK = 0x0003
REG_CMD = 0x0004
REG_ROW = (0x0008, 0x0009, 0x000A, 0x000B)
REG_RDATA = (0x000C, 0x000D, 0x000E, 0x000F)
REG_DROP = (0x0010, 0x0011, 0x0012, 0x0013)

OP_WRITE = 1
OP_READ = 2
OP_CLEAR = 3

TABLE_WAY = (0, 1, 2)
TABLE_CONFIG = 3
TABLE_STATE = 4
TABLE_PORT_MODE = 5

KEY_PORT = 0
KEY_SINGLE = 1
KEY_DOUBLE = 2
KEY_MPLS = 3

ACTION_L2VPN = 0
ACTION_L3 = 1
ACTION_PUNT = 2
ACTION_DROP = 3

GREEN = 0
YELLOW = 1
RED = 2

POLYNOMIALS = (0x07, 0x1D, 0x2F)
READY_COUNTER = 64
REFRESH_INTERVAL = 256
POLICERS = 512
BYPASS_DEPTH = 5

MASK_24 = 0xFFFFFF
MASK_32 = 0xFFFFFFFF
MASK_64 = (1 << 64) - 1


# descriptor fields

def pack_descriptor(port, stag=0, ctag=0, mpls=0, color=0, length=0, ovid=0, ivid=0, label=0, filler=0):
    spare = (0x1F << 11) | (0x3 << 30) | (0xFF << 56) | (((1 << 44) - 1) << 84)
    data = filler & spare
    data |= port & 0x3F
    data |= (stag & 1) << 6
    data |= (ctag & 1) << 7
    data |= (mpls & 1) << 8
    data |= (color & 3) << 9
    data |= (length & 0x3FFF) << 16
    data |= (ovid & 0xFFF) << 32
    data |= (ivid & 0xFFF) << 44
    data |= (label & 0xFFFFF) << 64
    return data


Descriptor = collections.namedtuple("Descriptor", "port stag ctag mpls color length ovid ivid label")


def unpack_descriptor(data):
    return Descriptor(
        port=data & 0x3F,
        stag=(data >> 6) & 1,
        ctag=(data >> 7) & 1,
        mpls=(data >> 8) & 1,
        color=(data >> 9) & 3,
        length=(data >> 16) & 0x3FFF,
        ovid=(data >> 32) & 0xFFF,
        ivid=(data >> 44) & 0xFFF,
        label=(data >> 64) & 0xFFFFF,
    )


# key builder and hashes

def build_key(data, mode):
    fields = unpack_descriptor(data)
    port = fields.port << 24
    if mode == 2 and fields.stag and fields.ctag:
        return KEY_DOUBLE, port | (fields.ovid << 12) | fields.ivid
    if mode in (1, 2) and fields.stag:
        return KEY_SINGLE, port | (fields.ovid << 12)
    if mode == 3 and fields.mpls:
        return KEY_MPLS, port | fields.label
    return KEY_PORT, port


def crc8(word, polynomial):
    crc = 0
    for bit in range(31, -1, -1):
        d = (word >> bit) & 1
        crc = ((crc << 1) & 0xFF) ^ (polynomial if ((crc >> 7) ^ d) else 0)
    return crc


@functools.lru_cache(maxsize=1 << 16)
def bucket_row(way, key_type, key):
    return crc8((key_type << 30) | key, POLYNOMIALS[way])


# bucket entries and results

Entry = collections.namedtuple("Entry", "valid key_type key action service policer police trust")


def pack_entry(key_type, key, action=ACTION_L2VPN, service=0, policer=0, police=0, trust=0, valid=1):
    value = valid & 1
    value |= (key_type & 3) << 1
    value |= (key & 0x3FFFFFFF) << 3
    value |= (action & 3) << 33
    value |= (service & 0x1FFF) << 35
    value |= (policer & 0x1FF) << 48
    value |= (police & 1) << 57
    value |= (trust & 1) << 58
    return value


def unpack_entry(value):
    return Entry(
        valid=value & 1,
        key_type=(value >> 1) & 3,
        key=(value >> 3) & 0x3FFFFFFF,
        action=(value >> 33) & 3,
        service=(value >> 35) & 0x1FFF,
        policer=(value >> 48) & 0x1FF,
        police=(value >> 57) & 1,
        trust=(value >> 58) & 1,
    )


def pack_result(entry, color):
    if entry is None:
        return ACTION_PUNT << 1
    value = 1
    value |= entry.action << 1
    value |= entry.service << 3
    value |= color << 16
    value |= entry.policer << 18
    value |= entry.police << 27
    value |= entry.trust << 28
    return value


def pack_punt(key_type, key, port, slice_index, length, reason, result, sequence):
    value = key & 0x3FFFFFFF
    value |= key_type << 30
    value |= port << 32
    value |= slice_index << 38
    value |= length << 40
    value |= reason << 54
    value |= result << 64
    value |= (sequence & 0xFFFF) << 96
    return value


# policer arithmetic

def pack_config(cir, eir, cbs, ebs):
    return cir | (eir << 16) | (cbs << 32) | (ebs << 48)


def unpack_config(value):
    return value & 0xFFFF, (value >> 16) & 0xFFFF, (value >> 32) & 0xFFFF, (value >> 48) & 0xFFFF


def encode_rate(bytes_per_unit):
    scaled = int(round(bytes_per_unit * (1 << 14)))
    exponent = max(0, scaled.bit_length() - 12)
    mantissa = scaled >> exponent
    if exponent > 15:
        raise ValueError("rate out of range")
    return (exponent << 12) | mantissa


def fill(elapsed, rate, stamp=0):
    # the part below 1/256 byte carries over as the phase of the stamp, so successive fills add up exactly
    scaled = (rate & 0xFFF) << (rate >> 12)
    return (elapsed * scaled + ((stamp * scaled) & 0x3F)) >> 6


def refill(state, config, time):
    tc, te, stamp = state
    cir, eir, cbs, ebs = unpack_config(config)
    elapsed = (time - stamp) & 0xFFFF
    tc1 = min(tc + fill(elapsed, cir, stamp), cbs * 256)
    te1 = min(te + fill(elapsed, eir, stamp), ebs * 256)
    return tc1, te1


def mark(tc, te, length, input_color):
    size = length * 256
    if input_color == GREEN and tc >= size:
        return GREEN, tc - size, te
    if input_color != RED and te >= size:
        return YELLOW, tc, te - size
    return RED, tc, te


def pack_state(tc, te, stamp):
    return (tc & MASK_24) | ((te & MASK_24) << 24) | ((stamp & 0xFFFF) << 48)


def counter_time(counter):
    return (counter >> 3) & 0xFFFF


class StateBanks:
    def __init__(self, bypass=BYPASS_DEPTH):
        self.bypass = bypass
        self.reset()

    def reset(self):
        self.base = [(MASK_24, MASK_24, (index & 63) >> 3) for index in range(POLICERS)]
        self.history = [[] for _ in range(POLICERS)]

    def read(self, index, counter):
        history = self.history[index]
        if self.bypass >= BYPASS_DEPTH:
            return history[-1][1] if history else self.base[index]

        # a shallower bypass is kept for mutant runs: updates between its depth and
        # the bank write are not seen
        for written, state in reversed(history):
            distance = counter - written
            if distance <= self.bypass or distance > BYPASS_DEPTH:
                return state
        return self.base[index]

    def write(self, index, counter, state):
        history = self.history[index]
        history.append((counter, state))
        if len(history) > 8:
            self.base[index] = history.pop(0)[1]

    def peek(self, index):
        history = self.history[index]
        return history[-1][1] if history else self.base[index]


class TableOp:
    def __init__(self, operation, table=0, index=0, row=0):
        self.operation = operation
        self.table = table
        self.index = index
        self.row = row
        self.read_data = None
        self.counter = None

    def uses_policer(self):
        return self.table in (TABLE_CONFIG, TABLE_STATE) and self.operation in (OP_WRITE, OP_READ)

    def slots(self):
        return 256 if self.operation == OP_CLEAR else 1


Outcome = collections.namedtuple("Outcome", "position accepted data result punt color time")

Lookup = collections.namedtuple("Lookup", "position data accepted")


class Slice:
    def __init__(self, index, ways=2, refresh=True, bypass=BYPASS_DEPTH):
        self.index = index
        self.ways = ways
        self.refresh_enabled = refresh
        self.buckets = [[0] * 256 for _ in range(ways)]
        self.port_mode = [0] * 64
        self.config = [0] * POLICERS
        self.banks = StateBanks(bypass)
        self.outcomes = []
        self.core_reset()

    def core_reset(self):
        self.banks.reset()
        self.counter = READY_COUNTER
        self.pipeline = collections.deque([None] * 5)
        self.pointer = 0
        self.pending = 0
        self.sequence = 0
        self.bubbles = []
        self.refreshes = []

    @property
    def cycle(self):
        return self.counter - READY_COUNTER

    # functional units

    def search(self, key_type, key):
        for way in range(self.ways):
            row = self.buckets[way][bucket_row(way, key_type, key)]
            for half in (0, 1):
                entry = unpack_entry((row >> (64 * half)) & MASK_64)
                if entry.valid and entry.key_type == key_type and entry.key == key:
                    return entry
        return None

    def classify(self, data):
        key_type, key = build_key(data, self.port_mode[data & 0x3F])
        return key_type, key, self.search(key_type, key)

    def policer_update(self, index, counter, length=None, input_color=GREEN):
        time = counter_time(counter)
        state = self.banks.read(index, counter)
        tc, te = refill(state, self.config[index], time)
        color = None
        if length is not None:
            color, tc, te = mark(tc, te, length, input_color)
        self.banks.write(index, counter, (tc, te, time))
        return color, tc, te, time

    def lookup(self, data, counter):
        fields = unpack_descriptor(data)
        key_type, key, entry = self.classify(data)
        pre_color = min(fields.color, RED)
        busy = False
        if entry is None:
            color = GREEN
        elif entry.police:
            input_color = pre_color if entry.trust else GREEN
            color = self.policer_update(entry.policer, counter, fields.length, input_color)[0]
            busy = True
        elif entry.trust:
            color = pre_color
        else:
            color = GREEN
        result = pack_result(entry, color)
        punt = None
        if entry is None or entry.action == ACTION_PUNT:
            reason = 0 if entry is None else 1
            punt = pack_punt(key_type, key, fields.port, self.index, fields.length, reason, result, self.sequence)
            self.sequence = (self.sequence + 1) & 0xFFFF
        return result, punt, color, busy

    def apply(self, op, counter):
        op.counter = counter
        data = 0
        if op.operation == OP_CLEAR:
            for way in range(self.ways):
                self.buckets[way] = [0] * 256
        elif op.table in TABLE_WAY[:self.ways]:
            rows = self.buckets[op.table]
            if op.operation == OP_WRITE:
                rows[op.index & 0xFF] = op.row
            else:
                data = rows[op.index & 0xFF]
        elif op.table == TABLE_CONFIG:
            if op.operation == OP_WRITE:
                self.config[op.index] = op.row & MASK_64
            else:
                data = self.config[op.index]
        elif op.table == TABLE_STATE:
            if op.operation == OP_WRITE:
                tc = op.row & MASK_24
                te = (op.row >> 24) & MASK_24
                self.banks.write(op.index, counter, (tc, te, counter_time(counter)))
            else:
                data = pack_state(*self.policer_update(op.index, counter)[1:])
        elif op.table == TABLE_PORT_MODE:
            if op.operation == OP_WRITE:
                self.port_mode[op.index & 0x3F] = op.row & 3
            else:
                data = self.port_mode[op.index & 0x3F]
        if op.operation == OP_READ:
            op.read_data = data
        return data

    def refresh(self, counter):
        self.policer_update(self.pointer, counter)
        self.refreshes.append((counter - READY_COUNTER, self.pointer))
        self.pointer = (self.pointer + 1) % POLICERS

    # pipeline timing

    def stage5(self, slot, counter):
        if isinstance(slot, Lookup):
            result, punt, color, busy = self.lookup(slot.data, counter)
            self.outcomes.append(Outcome(slot.position, slot.accepted, slot.data, result, punt, color, counter_time(counter)))
            return busy
        if isinstance(slot, TableOp):
            self.apply(slot, counter)
            return slot.uses_policer()
        return False

    def tick(self, entry_for):
        counter = self.counter
        request = self.refresh_enabled and counter % REFRESH_INTERVAL == 0 and counter > 0
        bubble = request and self.pending > 0
        if request:
            self.pending += 1

        slot = self.pipeline.popleft()
        busy = slot is not None and self.stage5(slot, counter)
        if not busy and self.pending:
            self.refresh(counter)
            self.pending -= 1

        entry = None
        if bubble:
            self.bubbles.append(counter - READY_COUNTER)
        else:
            entry = entry_for(counter - READY_COUNTER)
        self.pipeline.append(entry)
        self.counter += 1
        return entry

    def skip_to(self, cycle):
        target = cycle + READY_COUNTER
        if self.refresh_enabled:
            request = max(REFRESH_INTERVAL, -(-self.counter // REFRESH_INTERVAL) * REFRESH_INTERVAL)
            while request < target:
                self.refresh(request)
                request += REFRESH_INTERVAL
        self.counter = max(self.counter, target)

    def idle(self):
        return self.pending == 0 and all(slot is None for slot in self.pipeline)

    # stream holds (gap, data) pairs, operations (cycle, TableOp) pairs, and stall(cycle)
    # is true in cycles in which the output store has no free entry
    def run(self, stream, operations=(), stall=None):
        self.outcomes = []
        waiting = collections.deque(sorted(operations, key=lambda item: item[0]))
        state = {"position": 0, "offer": None, "hold": 0}
        if stream:
            state["offer"] = self.cycle + stream[0][0]

        def entry_for(cycle):
            if state["hold"]:
                state["hold"] -= 1
                return "hold"
            if waiting and waiting[0][0] <= cycle:
                op = waiting.popleft()[1]
                state["hold"] = op.slots() - 1
                return op
            if state["offer"] is None or state["offer"] > cycle:
                return None
            if stall is not None and stall(cycle):
                return None
            position = state["position"]
            lookup = Lookup(position, stream[position][1], cycle)
            state["position"] = position + 1
            state["offer"] = cycle + stream[position + 1][0] if position + 1 < len(stream) else None
            return lookup

        while True:
            busy = state["offer"] is not None or waiting or state["hold"]
            if not busy and self.idle():
                break
            if not state["hold"] and self.idle():
                upcoming = [value for value in (state["offer"], waiting[0][0] if waiting else None) if value is not None]
                if min(upcoming) > self.cycle + 1:
                    self.skip_to(min(upcoming))
                    continue
            self.tick(entry_for)
        return self.outcomes

    def wait(self, cycles):
        self.run([], [])
        self.skip_to(self.cycle + cycles)


class RegisterMap:
    def __init__(self, ways=2):
        self.ways = ways
        self.dispatch = None
        self.core_reset()

    def core_reset(self):
        self.status = 0
        self.address = 0
        self.mask = 0
        self.rows = [0] * 4
        self.rdata = [0] * 4
        self.drops = [0] * 4
        self.written = set()
        self.last_command = None

    # table 2 is known on a two-way build too: the slice then does nothing
    @staticmethod
    def known_table(table):
        return table <= TABLE_PORT_MODE

    @staticmethod
    def row_words(table):
        if table == TABLE_PORT_MODE:
            return 1
        if table in (TABLE_CONFIG, TABLE_STATE):
            return 2
        return 4

    def is_written(self, address):
        return address in self.written

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status
        if address == REG_ADDR:
            return self.address
        if address == REG_MASK:
            return self.mask
        if address in REG_ROW:
            return self.rows[REG_ROW.index(address)]
        if address in REG_RDATA:
            return self.rdata[REG_RDATA.index(address)]
        if address in REG_DROP:
            return self.drops[REG_DROP.index(address)]
        return 0

    def write(self, address, data):
        data &= MASK_32
        if address == REG_STATUS:
            self.status &= ~data & 7
        elif address == REG_ADDR:
            self.address = data & 0x701FF
            self.written.add(address)
        elif address == REG_MASK:
            self.mask = data & 0xF
            self.written.add(address)
        elif address in REG_ROW:
            self.rows[REG_ROW.index(address)] = data
            self.written.add(address)
        elif address == REG_CMD:
            self.command(data & 3)

    def command(self, operation):
        self.last_command = None
        table = (self.address >> 16) & 7
        index = self.address & 0x1FF
        error = 0

        # every check that fails sets its own bit
        if operation not in (OP_WRITE, OP_READ, OP_CLEAR):
            error |= 4
        elif operation != OP_CLEAR and not self.known_table(table):
            error |= 4
        needed = set()
        if operation == OP_CLEAR:
            needed = {REG_MASK}
        elif operation in (OP_WRITE, OP_READ):
            needed = {REG_ADDR, REG_MASK}
        if operation == OP_WRITE and self.known_table(table):
            needed |= set(REG_ROW[:self.row_words(table)])
        if not needed <= self.written:
            error |= 1
        selected = [n for n in range(4) if (self.mask >> n) & 1]
        if operation in (OP_WRITE, OP_READ, OP_CLEAR) and not selected:
            error |= 2
        if operation == OP_READ and len(selected) != 1:
            error |= 2
        if error:
            self.status |= error
            return
        row = sum(word << (32 * n) for n, word in enumerate(self.rows[:self.row_words(table)]))
        op = TableOp(operation, table, index, row)
        self.last_command = (op, selected)
        data = self.dispatch(op, selected)
        if operation == OP_READ:
            self.rdata = [(data >> (32 * n)) & MASK_32 for n in range(4)]


class RemoraAcc:
    def __init__(self, ways=2, refresh=True, bypass=BYPASS_DEPTH):
        self.slices = [Slice(n, ways, refresh, bypass) for n in range(4)]
        self.registers = RegisterMap(ways)
        self.registers.dispatch = self.apply_now

    def core_reset(self):
        for slice_model in self.slices:
            slice_model.core_reset()
        self.registers.core_reset()

    # table operation outside a descriptor stream, in every selected slice
    def apply_now(self, op, selected):
        data = 0
        for n in selected:
            copy = TableOp(op.operation, op.table, op.index, op.row)
            data = self.slices[n].apply(copy, self.slices[n].counter)
        return data

    def write(self, address, data):
        self.registers.write(address, data)

    def read(self, address):
        return self.registers.read(address)
