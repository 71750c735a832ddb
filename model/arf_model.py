# Stream-level model of arf_top: stimulus operations in, expected beats and register values out

import arf_numerics as numerics

CONTROL = 0x00
LAMBDA = 0x01
STATUS = 0x02
BLOCKS = 0x03
DROPPED = 0x04
REVISION = 0x05

CONTROL_RESET = 0x0001
LAMBDA_RESET = 0x0000

# major 3, minor 0
REVISION_NUMBER = 0x0300

PIVOT_UNDERFLOW = 1 << 0
SOLVE_SATURATION = 1 << 1
OUTPUT_SATURATION = 1 << 2
EARLY_CLOSE = 1 << 3
ORPHAN_SAMPLE = 1 << 4
TLAST_MISSING = 1 << 5
LOAD_ERROR = 1 << 6
HEADER_DROPPED = 1 << 7
CAL_VALID = 1 << 8
SINE_VALID = 1 << 9
CONTROL_LANDED = 1 << 10

SAMPLE = 0
HEADER = 1
CAL_LOAD = 2
SINE_LOAD = 3

# s_axis_tuser[2] of a header: the block has 16 gates
WIDE = 4
HEADER_16 = HEADER | WIDE

GROUPS = 128
LOAD_BEATS = {CAL_LOAD: 2048, SINE_LOAD: 64}

# control_landed is left unchecked, and the reserved bits are checked as 0
STATUS_MASK = 0xFFFF & ~CONTROL_LANDED


class ModelError(Exception):
    pass


class Block:
    def __init__(self, data, gates, sine, ld, shift):
        self.gates = gates
        self.group_beats = 4 * gates
        self.samples = GROUPS * self.group_beats
        self.slopes = [(data >> (32 * c)) & 0xFFFF for c in range(4)]
        self.offsets = [(data >> (32 * c + 16)) & 0xFFFF for c in range(4)]
        self.steps = numerics.step_phasors(self.slopes, sine)
        self.ld = ld
        self.shift = shift
        self.count = 0
        self.group = []
        self.solves = {}

    def solve(self, f, cal, sine):
        if f not in self.solves:
            self.solves[f] = numerics.solve_bin(f, self.slopes, self.offsets, cal, sine, self.ld, self.steps)
        return self.solves[f]

    def group_solve_flags(self, m, cal, sine):
        flags = 0
        for lane in range(4):
            _, underflow, saturated = self.solve(4 * m + lane, cal, sine)
            flags |= PIVOT_UNDERFLOW if underflow else 0
            flags |= SOLVE_SATURATION if saturated else 0
        return flags


class StreamModel:
    def __init__(self):
        self.control = CONTROL_RESET
        self.lam = LAMBDA_RESET
        self.cal = [[(0, 0)] * 2048 for c in range(4)]
        self.sine = [(0, 0)] * 256
        self.stimulus = []
        self.expected = []
        self.outputs = []
        self.before_reset = {}
        self.size_changes = []
        self.clear_core()

    def clear_core(self):
        self.flags = 0
        self.uncertain = 0
        self.blocks = 0
        self.dropped = 0
        self.cal_valid = False
        self.sine_valid = False
        self.load_kind = None
        self.load_index = 0
        self.block = None
        self.gates_in_flight = None
        self.settled = True

    # Flags and counters

    def drop(self, flag):
        self.flags |= flag
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def status(self):
        value = self.flags
        value |= CAL_VALID if self.cal_valid else 0
        value |= SINE_VALID if self.sine_valid else 0
        return value

    def pending_solve_flags(self):
        # The open group and the one after it may or may not have been solved yet.
        block = self.block
        if block is None:
            return 0
        flags = 0
        first = block.count // block.group_beats
        for m in range(first, min(first + 2, GROUPS)):
            flags |= block.group_solve_flags(m, self.cal, self.sine)
        return flags

    # Groups and blocks

    def emit_group(self, last, gates=None):
        block = self.block
        if gates is None:
            gates = block.gates
        m = (block.count - 1) // block.group_beats
        for q, x in enumerate(block.group[:4 * gates]):
            lane = q % 4
            gate = q // 4
            f = 4 * m + lane
            p, underflow, saturated = block.solve(f, self.cal, self.sine)
            self.flags |= PIVOT_UNDERFLOW if underflow else 0
            self.flags |= SOLVE_SATURATION if saturated else 0
            values, out_saturated = numerics.apply(p, x, block.shift)
            self.flags |= OUTPUT_SATURATION if out_saturated else 0
            tlast = 1 if last and q == block.group_beats - 1 else 0
            tuser = (gate << 9) | f
            data = numerics.pack_beat(values)
            self.expected.append("O %d %04x %032x" % (tlast, tuser, data))
            self.outputs.append((tlast, tuser, data))
            if tlast:
                self.blocks = (self.blocks + 1) & 0xFFFF
        block.group = []

    def close_early(self):
        block = self.block
        self.flags |= EARLY_CLOSE
        if block.count % block.group_beats:
            while block.count % block.group_beats:
                block.group.append([(0, 0)] * 4)
                block.count += 1
            self.emit_group(True)
        self.close_block()

    def close_block(self):
        # Solves started beyond the last group are discarded, but their flags may have fired.
        block = self.block
        last_group = (block.count - 1) // block.group_beats if block.count else -1
        for m in range(last_group + 1, min(last_group + 3, GROUPS)):
            self.uncertain |= block.group_solve_flags(m, self.cal, self.sine)
        self.block = None

    def end_load(self, valid):
        if self.load_kind == CAL_LOAD:
            self.cal_valid = valid
        else:
            self.sine_valid = valid
        if not valid:
            self.flags |= LOAD_ERROR
        self.load_kind = None

    # Beat handling by kind

    def take_sample(self, last, data):
        block = self.block
        if block is None:
            self.drop(ORPHAN_SAMPLE)
            return
        block.group.append(numerics.unpack_beat(data))
        block.count += 1
        if block.count == block.samples:
            self.emit_group(True)
            if not last:
                self.flags |= TLAST_MISSING
            self.close_block()
        elif last:
            if block.count % block.group_beats == 0:
                self.emit_group(True)
            self.close_early()
        elif block.count % block.group_beats == 0:
            self.emit_group(False)

    def take_header(self, data, gates):
        if not (self.cal_valid and self.sine_valid):
            self.drop(HEADER_DROPPED)
            return

        # A size change only makes the header wait for the lanes to drain, which an untimed
        # model cannot see; we count the changes so that a run can show it has them.
        if self.gates_in_flight is not None and gates != self.gates_in_flight:
            self.size_changes.append((self.gates_in_flight, gates))
        self.gates_in_flight = gates

        shift = (self.control >> 1) & 7
        self.block = Block(data, gates, self.sine, numerics.loading(self.lam), shift)

    def take_load(self, kind, last, data):
        if self.load_kind is None:
            self.load_kind = kind
            self.load_index = 0
            if kind == CAL_LOAD:
                self.cal_valid = False
            else:
                self.sine_valid = False
        index = self.load_index
        self.load_index += 1
        if index >= LOAD_BEATS[kind]:
            self.drop(LOAD_ERROR)
            if last:
                self.end_load(False)
            return
        values = numerics.unpack_beat(data)
        if kind == CAL_LOAD:
            for c in range(4):
                self.cal[c][index] = values[c]
        else:
            for c in range(4):
                self.sine[4 * index + c] = values[c]
        if last:
            self.end_load(index == LOAD_BEATS[kind] - 1)

    # Operations

    def beat(self, user, last, data):
        self.stimulus.append("B %x %d %032x" % (user, last, data))
        self.take_beat(user, last, data)

    def beats(self, user, last, data, count):
        self.stimulus.append("N %x %x %d %032x" % (count, user, last, data))
        for n in range(count):
            self.take_beat(user, last, data)

    def take_beat(self, user, last, data):
        if user not in range(8):
            raise ModelError("s_axis_tuser has 3 bits")
        kind = user & 3
        if not self.control & 1:
            raise ModelError("beat while CONTROL.enable is 0 would never be taken")
        self.settled = False

        if self.load_kind is not None and kind != self.load_kind:
            self.end_load(False)
        if self.block is not None and kind != SAMPLE:
            self.close_early()

        if kind == SAMPLE:
            self.take_sample(last, data)
        elif kind == HEADER:
            self.take_header(data, 16 if user & WIDE else 8)
        else:
            self.take_load(kind, last, data)

    def write(self, address, value):
        self.stimulus.append("W %02x %04x" % (address, value))
        if address == CONTROL:
            self.control = value
        elif address == LAMBDA:
            self.lam = value
        elif address == STATUS:
            mask = value & 0xFF
            if not self.settled:
                raise ModelError("a STATUS clear must follow a read, so that every earlier event has landed")
            if self.pending_solve_flags() & mask:
                raise ModelError("a STATUS clear would race a solve of the open block")
            self.flags &= ~mask
            self.uncertain &= ~mask

    def register(self, address):
        if address == CONTROL:
            value, mask = self.control, 0xFFFF
        elif address == LAMBDA:
            value, mask = self.lam, 0xFFFF
        elif address == STATUS:
            unknown = (self.uncertain | self.pending_solve_flags()) & ~self.flags
            value, mask = self.status(), STATUS_MASK & ~unknown
        elif address == BLOCKS:
            value, mask = self.blocks, 0xFFFF
        elif address == DROPPED:
            value, mask = self.dropped, 0xFFFF
        elif address == REVISION:
            value, mask = REVISION_NUMBER, 0xFFFF
        else:
            value, mask = 0, 0xFFFF
        return value & mask, mask

    def read(self, address):
        value, mask = self.register(address)
        self.stimulus.append("R %02x %04x %04x" % (address, value, mask))
        self.settled = True
        return value, mask

    def read_at_once(self, address):
        # A read in the first ring cycles after a core reset, with no wait for the output or the
        # status snapshot. Until the first snapshot after the reset arrives, the counters may
        # still read their values from before it.
        if not self.stimulus or self.stimulus[-1][0] not in "CQ":
            raise ModelError("a read at once must follow a core reset")
        if address == STATUS:
            raise ModelError("STATUS read at once is not modelled")
        value, mask = self.register(address)
        before = self.before_reset.get(address, value) & mask
        self.stimulus.append("Q %02x %04x %04x %04x" % (address, value, mask, before))
        return value, mask, before

    def drain(self):
        self.stimulus.append("D")

    def core_reset(self, cycles):
        # Gates whose four beats are in may leave before the reset lands; the bench skips the rest.
        if self.block is not None and len(self.block.group) >= 4:
            self.emit_group(False, len(self.block.group) // 4)
        self.stimulus.append("C %x" % cycles)
        self.expected.append("K")
        self.before_reset = {BLOCKS: self.blocks, DROPPED: self.dropped}
        self.clear_core()

    def ring_reset(self, cycles):
        self.stimulus.append("X %x" % cycles)
        self.control = CONTROL_RESET
        self.lam = LAMBDA_RESET

    def idle(self, cycles):
        self.stimulus.append("I %x" % cycles)

    def stall(self, cycles):
        self.stimulus.append("S %x" % cycles)

    def end(self):
        self.stimulus.append("E")

    def input_beats(self):
        count = 0
        for line in self.stimulus:
            if line.startswith("B "):
                count += 1
            elif line.startswith("N "):
                count += int(line.split()[1], 16)
        return count
