"""Transaction-level reference model of the tag check and tweak engine.

Every answer is a list of the outcomes that the block may legally give,
because a core reset and a change of REALM_EN leave some results open.
"""

import sys
from dataclasses import dataclass

LINE_MASK = (1 << 34) - 1

READ = 0
WRITE = 1
TAG_STORE = 2
RESERVED = 3

PASS = 0
MISMATCH = 1
DISABLED = 2
STORED = 3

REG_ID = 0x000
REG_STATUS = 0x004
REG_ERROR = 0x008
REG_REALM_EN_LO = 0x010
REG_REALM_EN_HI = 0x014
REG_KEY_VALID_LO = 0x018
REG_KEY_VALID_HI = 0x01C
REG_BASE_LO = 0x020
REG_BASE_HI = 0x024
REG_KEY_REALM = 0x030
REG_KEY0 = 0x040
REG_KEY1 = 0x044
REG_KEY2 = 0x048
REG_KEY3 = 0x04C
REG_REALM_FAULT = 0x060

ID_VALUE = 0x54434502
ERROR_ID_REUSE = 1
ERROR_BAD_TYPE = 2


# aes-128, fips 197 sections 5.1 and 5.2

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    sbox = []
    for value in range(256):
        inverse = 0
        if value:
            # value^254 is the multiplicative inverse in gf(2^8)
            inverse = 1
            for _ in range(254):
                inverse = _gf_mul(inverse, value)
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result)
    return sbox


SBOX = _make_sbox()


def _expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        words.append([a ^ b for a, b in zip(words[i - 4], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _mix_column(column):
    a0, a1, a2, a3 = column
    return [
        _gf_mul(a0, 2) ^ _gf_mul(a1, 3) ^ a2 ^ a3,
        a0 ^ _gf_mul(a1, 2) ^ _gf_mul(a2, 3) ^ a3,
        a0 ^ a1 ^ _gf_mul(a2, 2) ^ _gf_mul(a3, 3),
        _gf_mul(a0, 3) ^ a1 ^ a2 ^ _gf_mul(a3, 2),
    ]


def aes128_encrypt(key, block):
    """Encrypt one 16-byte block; the state is column-major as in FIPS 197."""
    round_keys = _expand_key(bytes(key))
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_number in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]
        if round_number != 10:
            state = sum((_mix_column(state[4 * c:4 * c + 4]) for c in range(4)), [])
        state = [a ^ b for a, b in zip(state, round_keys[round_number])]
    return bytes(state)


# tweak layout, interface specification section Tweak

def tweak_plaintext(line, tags, realm):
    return (line & LINE_MASK) | ((tags & 0xFFFF) << 34) | ((realm & 0x3F) << 50)


def encrypt(key, plaintext):
    """AES on 128-bit vectors; bits [127:120] are the first byte."""
    result = aes128_encrypt(key.to_bytes(16, "big"), plaintext.to_bytes(16, "big"))
    return int.from_bytes(result, "big")


def tweak(key, line, tags, realm):
    return encrypt(key, tweak_plaintext(line, tags, realm))


def solid(color):
    return (color & 0xF) * 0x1111


@dataclass(frozen=True)
class Request:
    word: int
    line: int
    id: int
    color: int
    realm: int
    type: int

    @classmethod
    def from_word(cls, word):
        return cls(
            word=word,
            line=(word >> 6) & LINE_MASK,
            id=(word >> 40) & 0x3F,
            color=(word >> 46) & 0xF,
            realm=(word >> 50) & 0x3F,
            type=(word >> 56) & 0x3,
        )

    @classmethod
    def make(cls, type, id, address, color, realm):
        word = ((address & ((1 << 40) - 1)) | (id << 40) | (color << 46)
                | (realm << 50) | (type << 56))
        return cls.from_word(word)


@dataclass(frozen=True)
class Outcome:
    verdict: int
    tweak: int
    tags: int | None


class TagCell:
    """The four granule tags of one line, kept at its place in the carve-out.

    ``current`` holds the values a check may see now and ``memory`` the values
    the carve-out may hold. ``written`` collects every value that a write-back
    could have taken since the last one the model knows of, because evictions
    happen at times the model cannot see.
    """

    def __init__(self, value):
        self.current = {value}
        self.memory = {value}
        self.written = set()
        self.version = 0

    def store(self, value, certain):
        if certain:
            self.current = {value}
        else:
            self.current = self.current | {value}
        self.written.add(value)
        self.version += 1

    def write_back(self):
        self.memory = set(self.current)
        self.written = set()

    def lose_cache(self):
        self.memory = self.memory | self.written
        self.current = set(self.memory)
        self.written = set()
        self.version += 1

    def dirty(self):
        return bool(self.written)


@dataclass
class Response:
    request: int
    outcomes: list
    data: int | None = None
    cell: TagCell | None = None
    version: int = 0
    clean: bool = False


class TceModel:
    def __init__(self, memory=None):
        self.memory = dict(memory or {})
        self.cells = {}
        self.keys = [0] * 64
        self.pending = {}
        self._reset_registers()

    def _reset_registers(self):
        self.realm_en = 0
        self.realm_en_next = None
        self.key_valid = 0
        self.base = 0
        self.base_stage = 0
        self.key_realm = 0
        self.key_stage = [0, 0, 0]
        self.error = 0
        self.fault_realm = None

    # tag lines

    def tag_place(self, line):
        tag_line = (self.base + (line >> 5)) & LINE_MASK
        return tag_line, line & 31

    def _memory_word(self, tag_line, slot):
        return (self.memory.get(tag_line, 0) >> (16 * slot)) & 0xFFFF

    def cell(self, line):
        place = self.tag_place(line)
        if place not in self.cells:
            self.cells[place] = TagCell(self._memory_word(*place))
        return self.cells[place]

    def line_tags(self, line):
        return sorted(self.cell(line).current)

    def line_data(self, line):
        """Memory contents of a line, or None while write-backs leave it open."""
        value = self.memory.get(line, 0)
        for slot in range(32):
            cell = self.cells.get((line, slot))
            if cell is None:
                continue
            if cell.dirty() or len(cell.memory) != 1:
                return None
            word = next(iter(cell.memory))
            value &= ~(0xFFFF << (16 * slot))
            value |= word << (16 * slot)
        return value

    # realms

    def _enable_choices(self, realm):
        enabled = {bool((self.realm_en & self.key_valid) >> realm & 1)}
        if self.realm_en_next is not None:
            enabled.add(bool((self.realm_en_next & self.key_valid) >> realm & 1))
        return sorted(enabled)

    # requests

    def accept(self, word):
        """Apply one accepted request; return its Response, or None if dropped."""
        request = Request.from_word(word)
        drop = False
        if request.id in self.pending:
            self.error |= ERROR_ID_REUSE
            drop = True
        if request.type == RESERVED:
            self.error |= ERROR_BAD_TYPE
            drop = True
        if drop:
            return None

        cell = self.cell(request.line)
        response = Response(request=word, outcomes=[], cell=cell,
                            version=cell.version, clean=not cell.dirty())
        enabled = self._enable_choices(request.realm)

        # a request that only a pending enable write decides leaves the fault flag as it is
        if enabled == [False] and self.fault_realm is None:
            self.fault_realm = request.realm

        if request.type == TAG_STORE:
            if False in enabled:
                response.outcomes.append(Outcome(DISABLED, 0, None))
            if True in enabled:
                response.outcomes.append(Outcome(STORED, 0, None))
                cell.store(solid(request.color), certain=False not in enabled)
            response.cell = None
        else:
            if False in enabled:
                response.outcomes.append(Outcome(DISABLED, 0, None))
            if True in enabled:
                key = self.keys[request.realm]
                for tags in sorted(cell.current):
                    verdict = PASS if tags == solid(request.color) else MISMATCH
                    response.outcomes.append(
                        Outcome(verdict, tweak(key, request.line, tags, request.realm), tags))
            if request.type == READ:
                response.data = self.line_data(request.line)

        self.pending[request.id] = response
        return response

    def release(self, id):
        del self.pending[id]

    def settle(self, response, outcome):
        """Narrow open tags once the block has shown which outcome it chose."""
        if outcome not in response.outcomes:
            raise ValueError("outcome is not one the model allows")
        cell = response.cell
        if cell is None or outcome.tags is None:
            return
        seen = {outcome.tags}
        if cell.version == response.version:
            cell.current &= seen
        if response.clean:
            cell.memory &= seen

    # registers

    def reg_read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return len(self.pending)
        if address == REG_ERROR:
            return self.error
        if address == REG_REALM_EN_LO:
            return self.realm_en & 0xFFFFFFFF
        if address == REG_REALM_EN_HI:
            return self.realm_en >> 32
        if address == REG_KEY_VALID_LO:
            return self.key_valid & 0xFFFFFFFF
        if address == REG_KEY_VALID_HI:
            return self.key_valid >> 32
        if address == REG_BASE_LO:
            return self.base & 0xFFFFFFFF
        if address == REG_BASE_HI:
            return self.base >> 32
        if address == REG_KEY_REALM:
            return self.key_realm
        if address == REG_REALM_FAULT and self.fault_realm is not None:
            return (self.fault_realm << 8) | 1
        return 0

    def _realm_en_after(self, address, data):
        if address == REG_REALM_EN_LO:
            return (self.realm_en & ~0xFFFFFFFF) | data
        return (self.realm_en & 0xFFFFFFFF) | (data << 32)

    def reg_write_issued(self, address, data):
        """A register write has been raised; requests may see either enable."""
        address &= 0xFFC
        if address in (REG_REALM_EN_LO, REG_REALM_EN_HI):
            self.realm_en_next = self._realm_en_after(address, data & 0xFFFFFFFF)

    def reg_write(self, address, data):
        """Apply a register write at its acknowledge."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        self.realm_en_next = None
        if address == REG_ERROR:
            self.error &= ~data
        elif address == REG_REALM_FAULT:
            if data & 1:
                self.fault_realm = None
        elif address in (REG_REALM_EN_LO, REG_REALM_EN_HI):
            self.realm_en = self._realm_en_after(address, data)
        elif address == REG_BASE_LO:
            self.base_stage = data
        elif address == REG_BASE_HI:
            self._commit_base(((data & 0x3) << 32) | self.base_stage)
        elif address == REG_KEY_REALM:
            self.key_realm = data & 0x3F
        elif address in (REG_KEY0, REG_KEY1, REG_KEY2):
            self.key_stage[(address - REG_KEY0) // 4] = data
        elif address == REG_KEY3:
            self._commit_key(data)

    def _commit_key(self, data):
        if self.pending:
            raise RuntimeError("key commit acknowledged with IDs pending")
        key = (data << 96) | (self.key_stage[2] << 64) | (self.key_stage[1] << 32) | self.key_stage[0]
        self.keys[self.key_realm] = key
        self.key_valid |= 1 << self.key_realm

    def _commit_base(self, base):
        if self.pending:
            raise RuntimeError("base commit acknowledged with IDs pending")
        for (tag_line, slot), cell in self.cells.items():
            if cell.dirty():
                cell.write_back()
                if len(cell.memory) == 1:
                    word = next(iter(cell.memory))
                    value = self.memory.get(tag_line, 0) & ~(0xFFFF << (16 * slot))
                    self.memory[tag_line] = value | (word << (16 * slot))
        self.base = base

    # resets

    def core_reset(self):
        """Every cached recolor may or may not have reached the carve-out."""
        for cell in self.cells.values():
            cell.lose_cache()
        self.pending = {}
        self._reset_registers()

    def reg_port_reset(self):
        """The core keeps its state; a command it had taken still completes."""


# trace checking

class TraceError(Exception):
    pass


class TraceChecker:
    """Checks the port events of a simulation against the model.

    One event a line, numbers in hex without 0x:

    ``mem LINE DATA``, ``req WORD``, ``wv ID VERDICT``, ``wt ID TWEAK``,
    ``rd ID BEAT VERDICT TWEAK DATA``, ``regreq ADDR DATA`` (a write raised),
    ``regw ADDR DATA`` and ``regr ADDR DATA`` (acknowledged), ``reset``.
    """

    def __init__(self):
        self.model = TceModel()
        self.verdicts = {}
        self.open_beat = None
        self.errors = []
        self.checked = 0

    def _fail(self, number, text):
        self.errors.append(f"line {number}: {text}")

    def _pending(self, id, types):
        response = self.model.pending.get(id)
        if response is None or Request.from_word(response.request).type not in types:
            raise TraceError(f"no pending request with ID {id:x} of that type")
        return response

    def _outcome(self, response, verdict, value, with_tweak):
        for outcome in response.outcomes:
            if outcome.verdict == verdict and (not with_tweak or outcome.tweak == value):
                return outcome
        return None

    def event(self, number, fields):
        kind = fields[0]
        values = [int(f, 16) for f in fields[1:]]
        if kind == "mem":
            self.model.memory[values[0]] = values[1]
        elif kind == "req":
            self.model.accept(values[0])
        elif kind == "reset":
            self.model.core_reset()
            self.verdicts = {}
            self.open_beat = None
        elif kind == "regreq":
            self.model.reg_write_issued(values[0], values[1])
        elif kind == "regw":
            self.model.reg_write(values[0], values[1])
        elif kind == "regr":
            expected = self.model.reg_read(values[0])
            if expected != values[1]:
                self._fail(number, f"register {values[0]:03x} read {values[1]:x}, expected {expected:x}")
        elif kind == "wv":
            self._write_verdict(number, *values)
        elif kind == "wt":
            self._write_tweak(number, *values)
        elif kind == "rd":
            self._read_beat(number, *values)
        else:
            raise TraceError(f"unknown event {kind}")
        self.checked += kind in ("wv", "wt", "rd", "regr")

    def _write_verdict(self, number, id, verdict):
        response = self._pending(id, (WRITE, TAG_STORE))
        if id in self.verdicts:
            self._fail(number, f"second verdict for ID {id:x}")
        outcome = self._outcome(response, verdict, 0, False)
        if outcome is None:
            self._fail(number, f"ID {id:x} verdict {verdict}, allowed {sorted({o.verdict for o in response.outcomes})}")
        self.verdicts[id] = verdict
        if Request.from_word(response.request).type == TAG_STORE:
            self.model.release(id)
            self.verdicts.pop(id)

    def _write_tweak(self, number, id, value):
        response = self._pending(id, (WRITE,))
        verdict = self.verdicts.pop(id, None)
        if verdict is None:
            self._fail(number, f"tweak of ID {id:x} before its verdict")
        else:
            outcome = self._outcome(response, verdict, value, True)
            if outcome is None:
                self._fail(number, f"ID {id:x} tweak {value:032x} not allowed")
            else:
                self.model.settle(response, outcome)
        self.model.release(id)

    def _read_beat(self, number, id, beat, verdict, value, data):
        response = self._pending(id, (READ,))
        outcome = self._outcome(response, verdict, value, True)
        if outcome is None:
            self._fail(number, f"ID {id:x} beat {beat} verdict {verdict} tweak {value:032x} not allowed")
        else:
            self.model.settle(response, outcome)
        if response.data is not None:
            expected = (response.data >> (256 * beat)) & ((1 << 256) - 1)
            if data != expected:
                self._fail(number, f"ID {id:x} beat {beat} data differs")
        if self.open_beat is None:
            self.open_beat = (id, beat)
        elif self.open_beat[0] != id or self.open_beat[1] == beat:
            self._fail(number, f"beat of ID {id:x} between the beats of ID {self.open_beat[0]:x}")
            self.open_beat = None
        else:
            self.open_beat = None
            self.model.release(id)

    def run(self, lines):
        for number, text in enumerate(lines, 1):
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                self.event(number, fields)
            except (TraceError, ValueError, IndexError, RuntimeError) as error:
                self._fail(number, str(error))
        return not self.errors


def main(argv):
    if len(argv) != 2:
        print("usage: tce_model.py TRACE", file=sys.stderr)
        return 2
    checker = TraceChecker()
    with open(argv[1]) as trace:
        ok = checker.run(trace)
    if not checker.checked:
        checker.errors.append("the trace holds no response to check")
        ok = False
    for error in checker.errors:
        print(error)
    print(f"{checker.checked} events checked, {len(checker.errors)} errors, "
          f"{len(checker.model.pending)} IDs still pending")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
