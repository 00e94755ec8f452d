"""Beaulor-MXE cycle model at the ports."""

from dataclasses import dataclass, field

from model import arith

OP_MAC = 1
OP_LOAD = 2
OP_STORE = 3
OP_MAC_STORE = 4

ISSUE_TO_UPDATE = 4
CAPTURE_TO_PORT = 2

COUNTER_NAMES = ("MAC_COUNT", "LOAD_COUNT", "STORE_BEATS", "DROP_COUNT", "STALL_CYCLES")
FLAG_NAMES = ("SATURATED", "DROPPED", "SAT_ACC0", "SAT_ACC1", "STALL_WRAP")
COUNTER_MASK = 0xFFFFFFFF

ID_PART = 0x4D58
ID_REVISION = 0x03


def id_value():
    return ID_PART << 16 | ID_REVISION << 8 | arith.COLS_PER_TILE


@dataclass
class Command:
    word: int
    row: list = field(default_factory=lambda: [0] * arith.ROWS)
    col: list = field(default_factory=lambda: [0] * arith.COLS)
    load: list = field(default_factory=lambda: [0] * arith.SLICE_WORDS)
    accepted: int = 0

    @property
    def opcode(self):
        return (self.word >> 29) & 7

    @property
    def acc(self):
        return (self.word >> 28) & 1

    @property
    def shift(self):
        return (self.word >> 24) & 15

    @property
    def complex(self):
        return (self.word >> 23) & 1

    @property
    def zero(self):
        return (self.word >> 22) & 1

    @property
    def direction(self):
        return (self.word >> 21) & 1

    @property
    def slice(self):
        return (self.word >> 16) & 31

    @property
    def count(self):
        return (self.word >> 11) & 31

    @property
    def addr(self):
        return self.word & 255

    @property
    def has_mac(self):
        return self.opcode in (OP_MAC, OP_MAC_STORE)

    @property
    def has_store(self):
        return self.opcode in (OP_STORE, OP_MAC_STORE)

    @property
    def store_tile(self):
        return 1 - self.acc if self.opcode == OP_MAC_STORE else self.acc

    @property
    def dropped(self):
        if self.opcode not in (OP_MAC, OP_LOAD, OP_STORE, OP_MAC_STORE):
            return True
        if self.opcode == OP_LOAD:
            return self.slice >= arith.SLICES
        if self.has_store:
            return self.count == 0 or self.slice + self.count > arith.SLICES
        return False


def encode(opcode, acc=0, shift=0, complex_mode=0, zero=0, direction=0, first=0, count=0, addr=0):
    return ((opcode & 7) << 29 | (acc & 1) << 28 | (shift & 15) << 24 | (complex_mode & 1) << 23
            | (zero & 1) << 22 | (direction & 1) << 21 | (first & 31) << 16 | (count & 31) << 11
            | (addr & 255))


@dataclass
class Store:
    issued: int
    count: int
    tile: int
    direction: int
    first: int


def apply_update(acc, command):
    """Return both tiles after one MAC or LOAD, leaving acc as it was."""
    result = [[list(row) for row in tile] for tile in acc]
    if command.opcode == OP_LOAD:
        for word, (i, j) in enumerate(arith.slice_elements(command.direction, command.slice)):
            result[command.acc][i][j] = command.load[word]
        return result
    update = arith.mac_complex if command.complex else arith.mac_real
    result[command.acc], _ = update(result[command.acc], command.row, command.col, command.shift, command.zero)
    return result


class Engine:
    """Core domain of the engine, advanced one rising edge of clk at a time.

    Accumulator elements are ints, or None where the content is undefined.
    A reset of rst_n keeps them, and reset_states then lists the content
    after each prefix of the updates that were in flight.
    The model starts as after power-up, with the reset synchronizer asserted.
    """

    def __init__(self):
        self.acc = [[[None] * arith.COLS for _ in range(arith.ROWS)] for _ in range(2)]
        self.sync = [True, True]
        self.edge = 0
        self.cmd_ready = False
        self.st_valid = False
        self.st_addr = 0
        self.st_data = [None] * arith.SLICE_WORDS
        self.issued = []
        self.reset_states = None
        self._cut_base = None
        self._cut_applied = []
        self._clear()

    def _clear(self):
        self.waiting = []
        self.last_store = None
        self.pending = {}
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.saturated = 0
        self.saturated_tile = [0, 0]
        self.dropped = 0
        self.stall_wrap = 0

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK
        return self.counters[name]

    def _schedule(self, edge, action):
        self.pending.setdefault(edge, []).append(action)

    def _may_issue(self, command, edge):
        store = self.last_store
        if command.dropped or store is None:
            return True
        if command.has_store and edge < store.issued + store.count:
            return False
        if command.has_mac and command.acc == store.tile and edge < store.issued + store.count - 1:
            return False
        if command.opcode == OP_LOAD and command.acc == store.tile:
            for beat in reversed(range(store.count)):
                if arith.slices_share(store.direction, store.first + beat, command.direction, command.slice):
                    return edge >= store.issued + beat
        return True

    def _issue(self, command, edge):
        self.issued.append((command.accepted, edge, command.word))
        if command.dropped:
            self.dropped = 1
            self._count("DROP_COUNT")
            return
        update = edge + ISSUE_TO_UPDATE
        if command.has_mac:
            self._count("MAC_COUNT")
            self._schedule(update, ("mac", command))
        if command.opcode == OP_LOAD:
            self._count("LOAD_COUNT")
            self._schedule(update, ("load", command))
        if command.has_store:
            tile = command.store_tile
            self.last_store = Store(edge, command.count, tile, command.direction, command.slice)
            for beat in range(command.count):
                self._schedule(update + beat, ("capture", (tile, command.direction, command.slice + beat,
                                                           (command.addr + beat) & 255)))

    def _access(self, edge):
        actions = self.pending.pop(edge, [])
        for kind, payload in actions:
            if kind == "capture":
                tile, direction, index, addr = payload
                words = [self.acc[tile][i][j] for i, j in arith.slice_elements(direction, index)]
                self._schedule(edge + CAPTURE_TO_PORT, ("drive", (addr, words)))
        beat = None
        if self._cut_base is not None:
            self._cut_applied += [payload for kind, payload in actions if kind in ("mac", "load")]
        for kind, payload in actions:
            if kind == "mac":
                command = payload
                update = arith.mac_complex if command.complex else arith.mac_real
                self.acc[command.acc], hit = update(self.acc[command.acc], command.row, command.col,
                                                    command.shift, command.zero)
                if hit:
                    self.saturated = 1
                    self.saturated_tile[command.acc] = 1
                elif hit is None:
                    if self.saturated == 0:
                        self.saturated = None
                    if self.saturated_tile[command.acc] == 0:
                        self.saturated_tile[command.acc] = None
            elif kind == "load":
                command = payload
                for word, (i, j) in enumerate(arith.slice_elements(command.direction, command.slice)):
                    self.acc[command.acc][i][j] = command.load[word]
            elif kind == "drive":
                beat = payload
        return beat

    def step(self, rst_n=1, cmd_valid=0, cmd_data=0, op_row=None, op_col=None, ld_data=None, enable=True,
             flags_clear=0):
        """Advance over one rising edge. Inputs are those held before the edge.

        flags_clear holds the FLAGS bits that a write clears at this edge. An
        event at the same edge sets its flag again.
        Returns (cmd_ready, st_valid, st_addr, st_data) for the cycle after it.
        """
        edge = self.edge
        in_reset = self.sync[1]
        accepted = bool(cmd_valid) and self.cmd_ready
        beat = None

        if not rst_n and not self.sync[0] and not in_reset and self._cut_base is None:
            self._cut_base = [[list(row) for row in tile] for tile in self.acc]
            self._cut_applied = []
        if in_reset:
            if self._cut_base is not None:
                self._cut()
            self._clear()
        else:
            self._clear_flags(flags_clear)
            if cmd_valid and not self.cmd_ready and self._count("STALL_CYCLES") == 0:
                self.stall_wrap = 1
            if self.waiting and self._may_issue(self.waiting[0], edge):
                self._issue(self.waiting.pop(0), edge)
            if accepted:
                command = Command(cmd_data, accepted=edge)
                if op_row is not None:
                    command.row = list(op_row)
                if op_col is not None:
                    command.col = list(op_col)
                if ld_data is not None:
                    command.load = list(ld_data)
                self.waiting.append(command)
            beat = self._access(edge)
            if beat is not None:
                self._count("STORE_BEATS")

        self.sync = [not rst_n, self.sync[0]]
        held_in_reset = self.sync[1]
        self.cmd_ready = len(self.waiting) <= 1 and bool(enable) and not held_in_reset
        self.st_valid = beat is not None and not held_in_reset
        if self.st_valid:
            self.st_addr, self.st_data = beat
        self.edge += 1
        return self.cmd_ready, self.st_valid, self.st_addr, self.st_data

    def _cut(self):
        """Keep the content after each prefix of the updates that the reset may cut."""
        updates = list(self._cut_applied)
        updates += [payload for edge in sorted(self.pending) for kind, payload in self.pending[edge] if kind in ("mac", "load")]
        updates += [command for command in self.waiting
                    if not command.dropped and (command.has_mac or command.opcode == OP_LOAD)]
        states = [self._cut_base]
        for command in updates:
            states.append(apply_update(states[-1], command))
        self.reset_states = states
        self.acc = [[[states[0][tile][i][j] if all(state[tile][i][j] == states[0][tile][i][j] for state in states) else None
                      for j in range(arith.COLS)] for i in range(arith.ROWS)] for tile in range(2)]
        self._cut_base = None
        self._cut_applied = []

    def reset_prefix(self, observed):
        """Return the shortest prefix of the cut updates that explains observed[tile][i][j], or None."""
        if self.reset_states is None:
            return None
        for count, state in enumerate(self.reset_states):
            if all(state[tile][i][j] is None or state[tile][i][j] == observed[tile][i][j]
                   for tile in range(2) for i in range(arith.ROWS) for j in range(arith.COLS)):
                return count
        return None

    def _clear_flags(self, mask):
        if mask & 1:
            self.saturated = 0
        if mask & 2:
            self.dropped = 0
        for tile in range(2):
            if mask & (4 << tile):
                self.saturated_tile[tile] = 0
        if mask & 16:
            self.stall_wrap = 0

    def flags(self):
        return {"SATURATED": self.saturated, "DROPPED": self.dropped,
                "SAT_ACC0": self.saturated_tile[0], "SAT_ACC1": self.saturated_tile[1],
                "STALL_WRAP": self.stall_wrap}

    def flags_word(self):
        """FLAGS as read, or None while a flag is undecided."""
        values = self.flags()
        if any(values[name] is None for name in FLAG_NAMES):
            return None
        return sum(values[name] << bit for bit, name in enumerate(FLAG_NAMES))
