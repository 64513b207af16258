import re
from dataclasses import dataclass, field

BANKS = 8
ROWS = 256
ROW_BITS = 288
MICROCODE_WORDS = 32
NANOCODE_WORDS = 16
MAX_CREDITS = 8
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK256 = (1 << 256) - 1
MASK288 = (1 << 288) - 1
BE_ALL = (1 << 32) - 1

# ECC STATUS
CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

# MICROCODE OPCODES
MOP_END = 0
MOP_CALL = 1
MOP_LOAD = 2
MOP_LOOP = 3
MOP_JUMP = 4
MOP_ADD = 5

# LOAD AND ADD TARGETS
REG_BG_LO = 0
REG_BG_HI = 1
REG_ROW = 2
REG_LOOP0 = 3
REG_LOOP1 = 4
REG_BANK_MASK = 5
REG_GEN_BANK = 6

# CALL ROW MODES
ROW_KEEP = 0
ROW_UP = 1
ROW_DOWN = 2
ROW_KEEP_BOTH = 3

# NANOCODE FIELDS
NC_ACC = 1 << 0
NC_WE = 1 << 1
NC_CMP = 1 << 2
NC_PAT_SHIFT = 3
NC_INV = 1 << 5
NC_STEP = 1 << 6
NC_BANK_STEP = 1 << 7
NC_PARTIAL = 1 << 8

# PATTERNS
PAT_SOLID = 0
PAT_CHECKER = 1
PAT_ROW = 2
PAT_RANDOM = 3

MODE_ARRAY = 0
MODE_FUNCTIONAL = 1

POISON_MASK = 0xFF
MISR_POLY = 0x1B


class ModelError(Exception):
    pass


# ECC

def _byte_values(weight):
    return [value for value in range(256) if bin(value).count("1") == weight]


DATA_COLUMNS = _byte_values(3) + _byte_values(5)[:8]
CHECK_COLUMNS = [1 << bit for bit in range(8)]
_DATA_BIT_OF_SYNDROME = {column: bit for bit, column in enumerate(DATA_COLUMNS)}

# Per-byte lookup of the check byte contribution, to keep the functional runs quick.
_CHECK_OF_BYTE = []
for _position in range(8):
    _table = []
    for _value in range(256):
        _check = 0
        for _bit in range(8):
            if _value >> _bit & 1:
                _check ^= DATA_COLUMNS[8 * _position + _bit]
        _table.append(_check)
    _CHECK_OF_BYTE.append(_table)


def ecc_encode(data):
    check = 0
    for position in range(8):
        check ^= _CHECK_OF_BYTE[position][data >> (8 * position) & 0xFF]
    return check


def ecc_syndrome(data, check):
    return check ^ ecc_encode(data)


def ecc_decode(data, check):
    syndrome = ecc_syndrome(data, check)
    if syndrome == 0:
        return data, CLEAN
    if syndrome in _DATA_BIT_OF_SYNDROME:
        return data ^ (1 << _DATA_BIT_OF_SYNDROME[syndrome]), CORRECTED
    if syndrome in CHECK_COLUMNS:
        return data, CORRECTED
    return data, UNCORRECTABLE


# ROW LAYOUT

def row_word(bits, word):
    return bits >> (64 * word) & MASK64, bits >> (256 + 8 * word) & 0xFF


def pack_row(data_words, check_bytes):
    bits = 0
    for word in range(4):
        bits |= (data_words[word] & MASK64) << (64 * word)
        bits |= (check_bytes[word] & 0xFF) << (256 + 8 * word)
    return bits


def encode_row(data):
    words = [data >> (64 * word) & MASK64 for word in range(4)]
    return pack_row(words, [ecc_encode(value) for value in words])


def decode_row(bits):
    data = 0
    ecc = 0
    for word in range(4):
        value, check = row_word(bits, word)
        corrected, status = ecc_decode(value, check)
        data |= corrected << (64 * word)
        if status == CORRECTED:
            ecc |= 1 << word
        elif status == UNCORRECTABLE:
            ecc |= 1 << (4 + word)
    return data, ecc


def lanes(bits):
    return [bits >> (32 * lane) & MASK32 for lane in range(9)]


def byte_mask(enables):
    mask = 0
    for byte in range(8):
        if enables >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def merge_partial(stored, data, enables):
    """Return the written-back row and whether a poison write occurred."""
    words = []
    checks = []
    poison = False
    for word in range(4):
        raw_data, raw_check = row_word(stored, word)
        word_enables = enables >> (8 * word) & 0xFF
        if word_enables == 0:
            words.append(raw_data)
            checks.append(raw_check)
            continue
        corrected, status = ecc_decode(raw_data, raw_check)
        mask = byte_mask(word_enables)
        new_data = data >> (64 * word) & MASK64
        merged = (corrected & ~mask | new_data & mask) & MASK64
        check = ecc_encode(merged)
        if status == UNCORRECTABLE and word_enables != 0xFF:
            check ^= POISON_MASK
            poison = True
        words.append(merged)
        checks.append(check)
    return pack_row(words, checks), poison


# PATTERNS

def rotl32(value, amount):
    amount %= 32
    return (value << amount | value >> (32 - amount)) & MASK32


def pattern(pat, invert, background, row):
    row &= 0xFF
    background &= MASK32
    bits = 0
    for lane in range(9):
        if pat == PAT_SOLID:
            value = background
        elif pat == PAT_CHECKER:
            value = background ^ (MASK32 if row & 1 else 0)
        elif pat == PAT_ROW:
            value = background ^ (row * 0x01010101)
        else:
            seed = row << 24 | (row ^ 0xA5) << 16 | (row ^ 0x5A) << 8 | (~row & 0xFF)
            value = background ^ rotl32(seed, 4 * lane) ^ ((lane & 0xF) * 0x11111111)
        bits |= value << (32 * lane)
    if invert:
        bits ^= MASK288
    return bits


# SIGNATURE

def rotl64(value, count):
    return (value << count | value >> (64 - count)) & MASK64


def misr_input(data, ecc):
    words = [data >> (64 * word) & MASK64 for word in range(4)]
    folded = ecc & 0xFF
    folded ^= words[0]
    folded ^= rotl64(words[1], 1)
    folded ^= rotl64(words[2], 3)
    folded ^= rotl64(words[3], 7)
    folded ^= rotl64(words[3], 15)
    return folded


def misr_step(signature, data, ecc):
    feedback = MISR_POLY if signature >> 63 & 1 else 0
    return ((signature << 1) & MASK64) ^ feedback ^ misr_input(data, ecc)


# ASSEMBLER

def mc_end():
    return MOP_END << 28


def mc_call(first, last, passes, row_mode=ROW_KEEP):
    if not 1 <= passes <= 512:
        raise ModelError("CALL passes must be 1 to 512, got %d" % passes)
    return (MOP_CALL << 28 | (first & 0xF) << 24 | (last & 0xF) << 20
            | (row_mode & 3) << 16 | (passes - 1))


def mc_load(target, value):
    return MOP_LOAD << 28 | (target & 0xF) << 24 | (value & 0xFFFF)


def mc_loop(register, target):
    return MOP_LOOP << 28 | (register & 1) << 24 | (target & 0x1F)


def mc_jump(target):
    return MOP_JUMP << 28 | (target & 0x1F)


def mc_add(target, value):
    return MOP_ADD << 28 | (target & 0xF) << 24 | (value & 0xFFFF)


def nc_word(acc=False, we=False, cmp=False, pat=PAT_SOLID, inv=False, step=False,
            bank_step=False, partial=False):
    word = (pat & 3) << NC_PAT_SHIFT
    for flag, bit in ((acc, NC_ACC), (we, NC_WE), (cmp, NC_CMP), (inv, NC_INV),
                      (step, NC_STEP), (bank_step, NC_BANK_STEP), (partial, NC_PARTIAL)):
        if flag:
            word |= bit
    return word


class Assembler:
    """Builds the two code stores, with labels for LOOP and JUMP targets."""

    def __init__(self):
        self.microcode = []
        self.nanocode = {}
        self.labels = {}
        self.fixups = []

    def nano(self, address, word):
        if not 0 <= address < NANOCODE_WORDS:
            raise ModelError("nanocode address %d out of range" % address)
        if self.nanocode.get(address, word) != word:
            raise ModelError("nanocode word %d written twice" % address)
        self.nanocode[address] = word
        return address

    def label(self, name):
        self.labels[name] = len(self.microcode)

    def emit(self, word):
        self.microcode.append(word)

    def call(self, first, last, passes, row_mode=ROW_KEEP):
        for offset in range((last - first) % NANOCODE_WORDS + 1):
            if (first + offset) % NANOCODE_WORDS not in self.nanocode:
                raise ModelError("CALL uses undefined nanocode word %d"
                                 % ((first + offset) % NANOCODE_WORDS))
        self.emit(mc_call(first, last, passes, row_mode))

    def load(self, target, value):
        self.emit(mc_load(target, value))

    def add(self, target, value):
        self.emit(mc_add(target, value))

    def loop(self, register, label):
        self.fixups.append((len(self.microcode), label))
        self.emit(mc_loop(register, 0))

    def jump(self, label):
        self.fixups.append((len(self.microcode), label))
        self.emit(mc_jump(0))

    def end(self):
        self.emit(mc_end())

    def assemble(self):
        if len(self.microcode) > MICROCODE_WORDS:
            raise ModelError("microcode has %d words, the store holds %d"
                             % (len(self.microcode), MICROCODE_WORDS))
        microcode = list(self.microcode)
        for index, label in self.fixups:
            microcode[index] |= self.labels[label] & 0x1F
        microcode += [mc_end()] * (MICROCODE_WORDS - len(microcode))
        nanocode = [self.nanocode.get(address, 0) for address in range(NANOCODE_WORDS)]
        return microcode, nanocode


# FAIL LOG

class FailLog:
    def __init__(self, depth):
        self.depth = depth
        self.clear()

    def clear(self):
        self.entries = []
        self.overflow = False
        self.fail = False
        self.poison = False
        self.poison_row = 0
        self.last_cycle = None
        self.last_row = None
        self.last_entry = None

    def record(self, cycle, row, mask):
        if mask == 0:
            return
        self.fail = True
        if self.last_cycle == cycle - 1 and self.last_row == row:
            self.entries[self.last_entry][1] |= mask
            self.last_cycle = cycle
            return
        if len(self.entries) < self.depth:
            self.entries.append([row, mask])
            self.last_cycle = cycle
            self.last_row = row
            self.last_entry = len(self.entries) - 1
            return
        # A dropped failure leaves no entry to merge into, so the chain ends here.
        self.overflow = True
        self.last_cycle = None
        self.last_row = None
        self.last_entry = None

    def status_word(self):
        return (self.poison_row << 8 | int(self.poison) << 6 | int(self.fail) << 5
                | int(self.overflow) << 4 | len(self.entries))

    def word(self, entry, index):
        if index == 15:
            return self.status_word()
        if entry >= self.depth or entry >= len(self.entries):
            return 0
        row, mask = self.entries[entry]
        if index <= 8:
            return mask >> (32 * index) & MASK32
        if index == 9:
            return 1 << 8 | row
        return 0


# CREDIT AND ISSUE TIMING

class IssueModel:
    """Issue slots of generator requests and the credits they return.

    The interface specification leaves the generator's own latency open. The
    model follows the RTL, where the generator's output register sits ahead of
    the request register, so a word sent in cycle c is captured by the request
    register at edge c+2 and issues no earlier than edge c+3. The credit can be
    spent again from the cycle after the issue edge. Only the cycle count of a
    functional test depends on these values.
    """

    REQUEST_DELAY = 2

    def __init__(self, credit_limit):
        self.credits = credit_limit
        self.pending = []
        self.last_slot = -1
        self.partial_slots = set()
        self.slots = []

    def has_credit(self, cycle):
        while self.pending and self.pending[0] <= cycle:
            self.pending.pop(0)
            self.credits += 1
        return self.credits > 0

    def send(self, cycle, bank, partial):
        self.credits -= 1
        slot = max(cycle + self.REQUEST_DELAY + 1, self.last_slot + 1)
        while (bank, slot - 2) in self.partial_slots:
            slot += 1
        if partial:
            self.partial_slots.add((bank, slot))
        self.last_slot = slot
        self.slots.append(slot)
        self.pending.append(slot + 1)


# TILE

@dataclass
class Registers:
    background: int = 0
    row: int = 0
    up: bool = True
    loops: list = field(default_factory=lambda: [0, 0])
    bank_mask: int = 0xFF
    gen_bank: int = 0


@dataclass
class Request:
    cycle: int
    bank: int
    row: int
    write: bool
    data: int
    enables: int


@dataclass
class Return:
    bank: int
    row: int
    data: int
    ecc: int
    stale: tuple    # data and status of the row before its latest write


@dataclass
class Result:
    cycles: int
    fail: bool
    signature: int
    requests: list
    returns: list
    issue_slots: list


class Tile:
    def __init__(self, depth=4):
        if not 1 <= depth <= 8:
            raise ModelError("fail-log depth %d not supported" % depth)
        self.depth = depth
        self.sram = [[None] * ROWS for _ in range(BANKS)]
        self.logs = [FailLog(depth) for _ in range(BANKS)]
        self.stuck = {}
        self.previous = {}
        self.signature = 0
        self.poison_valid = False
        self.poison_bank = 0
        self.poison_row = 0

    def clear(self):
        for log in self.logs:
            log.clear()
        self.poison_valid = False
        self.poison_bank = 0
        self.poison_row = 0

    # STORAGE

    def add_stuck_bit(self, bank, row, bit, value):
        mask, forced = self.stuck.get((bank, row), (0, 0))
        self.stuck[(bank, row)] = (mask | 1 << bit, forced | (value & 1) << bit)

    def store(self, bank, row, bits):
        mask, forced = self.stuck.get((bank, row), (0, 0))
        self.previous[(bank, row)] = self.sram[bank][row]
        self.sram[bank][row] = bits & ~mask | forced

    def fetch(self, bank, row):
        bits = self.sram[bank][row]
        if bits is None:
            raise ModelError("bank %d row %d is read before it is written" % (bank, row))
        return bits

    # LINK OPERATIONS

    def link_read(self, bank, row):
        return decode_row(self.fetch(bank, row))

    def link_write(self, bank, row, data, enables):
        if enables == BE_ALL:
            self.store(bank, row, encode_row(data))
            return
        merged, poison = merge_partial(self.fetch(bank, row), data, enables)
        self.store(bank, row, merged)
        if poison:
            log = self.logs[bank]
            if not log.poison:
                log.poison = True
                log.poison_row = row
            if not self.poison_valid:
                self.poison_valid = True
                self.poison_bank = bank
                self.poison_row = row

    # REGISTERS

    def bank_summary(self):
        summary = 0
        for bank, log in enumerate(self.logs):
            summary |= int(log.fail) << bank
            summary |= int(log.overflow) << (8 + bank)
            summary |= int(log.poison) << (16 + bank)
        return summary

    def poison_register(self):
        return self.poison_row << 8 | self.poison_bank << 1 | int(self.poison_valid)

    def log_data(self, bank, entry, word):
        return self.logs[bank].word(entry, word)

    def array_fail(self):
        return any(log.fail or log.overflow for log in self.logs)

    # TEST SEQUENCER

    def run(self, microcode, nanocode, mode, credit_limit=MAX_CREDITS,
            expected_signature=0, max_cycles=1000000):
        if len(microcode) != MICROCODE_WORDS or len(nanocode) != NANOCODE_WORDS:
            raise ModelError("code stores must hold 32 and 16 words")
        if not 1 <= credit_limit <= MAX_CREDITS:
            raise ModelError("credit limit must be 1 to 8")
        regs = Registers()
        issue = IssueModel(credit_limit)
        requests = []
        returns = []
        if mode == MODE_FUNCTIONAL:
            self.signature = 0
        cycle = 0
        pc = 0

        while True:
            if cycle > max_cycles:
                raise ModelError("program runs past %d cycles" % max_cycles)
            word = microcode[pc] & MASK32
            opcode = word >> 28
            target = word >> 24 & 0xF
            value = word & 0xFFFF
            next_pc = (pc + 1) % MICROCODE_WORDS

            if opcode == MOP_CALL:
                first = word >> 24 & 0xF
                last = word >> 20 & 0xF
                row_mode = word >> 16 & 3
                passes = (word & 0x1FF) + 1
                if row_mode == ROW_UP:
                    regs.row = 0
                    regs.up = True
                elif row_mode == ROW_DOWN:
                    regs.row = 255
                    regs.up = False
                length = (last - first) % NANOCODE_WORDS + 1
                for _ in range(passes):
                    for offset in range(length):
                        control = nanocode[(first + offset) % NANOCODE_WORDS] & 0xFFFF
                        cycle = self._nano(control, regs, mode, cycle, issue,
                                           requests, returns, max_cycles)
            elif opcode == MOP_LOAD:
                self._load(regs, target, value)
                cycle += 1
            elif opcode == MOP_LOOP:
                register = word >> 24 & 1
                if regs.loops[register] != 0:
                    regs.loops[register] -= 1
                    next_pc = word & 0x1F
                cycle += 1
            elif opcode == MOP_JUMP:
                next_pc = word & 0x1F
                cycle += 1
            elif opcode == MOP_ADD:
                if target == REG_ROW:
                    regs.row = (regs.row + value) & 0xFF
                elif target == REG_BG_LO:
                    regs.background = (regs.background + value) & MASK32
                cycle += 1
            else:
                cycle += 1
                break
            pc = next_pc

        if mode == MODE_FUNCTIONAL:
            fail = self.signature != expected_signature & MASK64
        else:
            fail = self.array_fail()
        return Result(cycles=cycle, fail=fail, signature=self.signature,
                      requests=requests, returns=returns, issue_slots=issue.slots)

    @staticmethod
    def _load(regs, target, value):
        if target == REG_BG_LO:
            regs.background = regs.background & 0xFFFF0000 | value
        elif target == REG_BG_HI:
            regs.background = regs.background & 0x0000FFFF | value << 16
        elif target == REG_ROW:
            regs.row = value & 0xFF
        elif target == REG_LOOP0:
            regs.loops[0] = value & 0x1FF
        elif target == REG_LOOP1:
            regs.loops[1] = value & 0x1FF
        elif target == REG_BANK_MASK:
            regs.bank_mask = value & 0xFF
        elif target == REG_GEN_BANK:
            regs.gen_bank = value & 0x7

    def _nano(self, control, regs, mode, cycle, issue, requests, returns, max_cycles):
        access = bool(control & NC_ACC)
        write = bool(control & NC_WE)
        compare = bool(control & NC_CMP)
        pat = control >> NC_PAT_SHIFT & 3
        invert = bool(control & NC_INV)
        row = regs.row
        expected = pattern(pat, invert, regs.background, row)

        if access and mode == MODE_ARRAY:
            for bank in range(BANKS):
                if not regs.bank_mask >> bank & 1:
                    continue
                if write:
                    self.store(bank, row, expected)
                    continue
                bits = self.fetch(bank, row)
                if compare:
                    self.logs[bank].record(cycle, row, bits ^ expected)

        elif access and mode == MODE_FUNCTIONAL:
            # The word is held until the generator has a credit.
            while not issue.has_credit(cycle):
                cycle += 1
                if cycle > max_cycles:
                    raise ModelError("generator waits for a credit past %d cycles" % max_cycles)
            bank = regs.gen_bank
            data = expected & MASK256
            enables = expected >> 256 if control & NC_PARTIAL else BE_ALL
            requests.append(Request(cycle, bank, row, write, data, enables))
            issue.send(cycle, bank, write and enables != BE_ALL)
            if write:
                self.link_write(bank, row, data, enables)
            else:
                read_data, ecc = self.link_read(bank, row)
                stale = self.previous.get((bank, row))
                returns.append(Return(bank, row, read_data, ecc,
                                      None if stale is None else decode_row(stale)))
                self.signature = misr_step(self.signature, read_data, ecc)

        if control & NC_STEP:
            regs.row = (regs.row + (1 if regs.up else -1)) & 0xFF
        if mode == MODE_FUNCTIONAL and control & NC_BANK_STEP:
            regs.gen_bank = (regs.gen_bank + 1) & 0x7
        return cycle + 1


# RTL PARAMETERS

def fail_log_depth(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"parameter\s+int\s+FAIL_LOG_DEPTH\s*=\s*(\d+)", text)
    if not match:
        raise ModelError("no 'parameter int FAIL_LOG_DEPTH = N' in %s" % path)
    return int(match.group(1))
