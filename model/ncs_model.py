import re
from pathlib import Path

# SIZES
PORTS = 4
BANKS = 8
BOUNDARIES = 3
WORD_BYTES = 16
FULL_MASK = 0xFFFF
WORD_ONES = (1 << 128) - 1
TAGS = 256

# OPS AND SPACES
READ, UPDATE, EDGE, RESERVED = 0, 1, 2, 3
CONTEXT, LINE = 0, 1

# REGISTER MAP
REG_FRAME_COLUMNS = 0x0000
REG_TILE_BOUND = 0x0010
REG_ERROR = 0x0020
REG_CONFLICT = 0x0040

DEFAULT_FRAME_COLUMNS = 1024
DEFAULT_TILE_BOUNDS = tuple(256 * tile + 255 for tile in range(PORTS))

# TIMING RULES
# The bench reads these from the case files and checks them from the ports.
# Cycles are clk cycles unless the name says otherwise.
RULES = {
    "response_bound": (0, 256),      # any read or snapshot, acceptance to response
    "read_limit": (1, 9),            # uncontended read
    "reset_entry": (2, 8),           # rst_n asserted to ready low at every port
    "reset_hold": (3, 56),           # ready, responses and edge flags low after entry
    "drain_idle": (4, 64),           # quiet cycles after the last acceptance before a drain ends
    "config_read_ack": (5, 2),       # reg_clk cycles from request to a configuration read's ack
    "register_timeout": (6, 400),    # reg_clk cycles before an unanswered access fails
    "starvation_bound": (7, 72),     # a read at its queue head: granted in 4 x 8, 4 x 8 in the FIFO, 8 of pipeline
    "watchdog": (8, 60000),          # cycles for a whole run
    "ready_return": (9, 600),        # cycles after a reset for ready to come back
    "return_wait": (10, 18),         # read of an otherwise idle bank behind an update: 8, 2 of write stage, 8 to return
}


def queue_depth(package=None):
    if package is None:
        package = Path(__file__).resolve().parent.parent / "rtl" / "ncs_pkg.sv"
    found = re.search(r"QUEUE_DEPTH\s*=\s*(\d+)", Path(package).read_text())
    return int(found.group(1))


def bank_of(column):
    return column % BANKS


def byte_bits(mask):
    bits = 0
    for byte in range(WORD_BYTES):
        if mask >> byte & 1:
            bits |= 0xFF << (8 * byte)
    return bits


def merge(old, data, mask):
    bits = byte_bits(mask)
    return (old & ~bits & WORD_ONES) | (data & bits)


def pack_request(op, space=CONTEXT, word=0, column=0, mask=0, data=0):
    return (op << 158) | (space << 157) | ((word & 3) << 155) | ((column & 0x3FF) << 145) | (
        (mask & FULL_MASK) << 128) | (data & WORD_ONES)


class Outcome:
    """What one accepted request gives back, as far as the ports can predict it."""

    def __init__(self, port, tag, op):
        self.port = port
        self.tag = tag
        self.op = op
        self.key = None
        self.bank = None             # None when the bank itself is uncertain
        self.respond = False
        self.edge = False
        self.data = 0
        self.care = 0                # byte mask of the response that is predictable


class Store:
    """Architectural state of the store, without timing.

    Requests are applied in the order in which the caller issues them, which
    is each port's own order. Between two drains the order of different ports
    is free, so bytes that another port updates in the same interval are left
    out of a read's care mask, and a byte that two ports write with different
    values becomes unknown.
    """

    def __init__(self):
        self.memory = {}             # (space, column, word) -> (value, known byte mask)
        self.frame = DEFAULT_FRAME_COLUMNS
        self.bounds = list(DEFAULT_TILE_BOUNDS)
        self.frame_choices = {self.frame}
        self.bound_choices = [{bound} for bound in self.bounds]
        self.tags = [0] * PORTS
        self.error = 0
        self.error_known = 0xFFF
        self.grants = [0] * BANKS
        self.granted_ports = [set() for _ in range(BANKS)]
        self.conflict_floor = [0] * BANKS
        self.edges = [[] for _ in range(BOUNDARIES)]
        self.racing = {}
        self.open_reads = []

    # MEMORY
    def word(self, key):
        return self.memory.get(key, (0, 0))

    def known(self, key):
        return self.word(key)[1]

    def _read(self, outcome, key):
        value, known = self.word(key)
        outcome.key = key
        outcome.data = value
        outcome.care = known
        self.open_reads.append(outcome)

    def _update(self, port, key, mask, data):
        value, known = self.word(key)
        self.memory[key] = (merge(value, data, mask), known | mask)
        self.racing.setdefault(key, []).append((port, mask, data))

    def _forget(self, key, mask):
        value, known = self.word(key)
        self.memory[key] = (value, known & ~mask)

    def _grant(self, bank, port):
        self.grants[bank] += 1
        self.granted_ports[bank].add(port)

    def _flag(self, bit, certain=True):
        if certain:
            self.error |= 1 << bit
        else:
            self.error_known &= ~(1 << bit)

    def _in_frame(self, column):
        answers = {column < frame for frame in self.frame_choices}
        return answers.pop() if len(answers) == 1 else None

    # TILE PORTS
    def request(self, port, op, space=CONTEXT, word=0, column=0, mask=0, data=0):
        outcome = Outcome(port, self.tags[port], op)
        self.tags[port] = (self.tags[port] + 1) % TAGS

        if op == RESERVED:
            self._flag(8 + port)
            return outcome

        if op == EDGE:
            outcome.respond = True
            outcome.edge = port < BOUNDARIES
            if len(self.bound_choices[port]) == 1:
                column = self.bounds[port]
                outcome.bank = bank_of(column)
                self._read(outcome, (CONTEXT, column, 0))
                self._grant(outcome.bank, port)
            if outcome.edge:
                self.edges[port].append(outcome)
            return outcome

        key = (space, column, word if space == LINE else 0)
        inside = self._in_frame(column)
        bank = bank_of(column)

        if op == READ:
            outcome.respond = True
            outcome.bank = bank
            self._grant(bank, port)
            if inside:
                self._read(outcome, key)
            elif inside is False:
                outcome.care = FULL_MASK
                self._flag(port)
            else:
                self._flag(port, certain=False)
            return outcome

        if inside:
            self._update(port, key, mask, data)
            self._grant(bank, port)
        elif inside is False:
            self._flag(4 + port)
        else:
            self._forget(key, mask)
            self._flag(4 + port, certain=False)
            self.grants[bank] += 1
        return outcome

    def drain(self):
        """Everything issued so far has been performed."""
        for outcome in self.open_reads:
            others = 0
            for port, mask, _ in self.racing.get(outcome.key, []):
                if port != outcome.port:
                    others |= mask
            outcome.care &= ~others
        for key, writes in self.racing.items():
            if len({port for port, _, _ in writes}) < 2:
                continue
            for byte in range(WORD_BYTES):
                last = {}
                for port, mask, data in writes:
                    if mask >> byte & 1:
                        last[port] = (data >> (8 * byte)) & 0xFF
                if len(set(last.values())) > 1:
                    self._forget(key, 1 << byte)
        self.racing = {}
        self.open_reads = []

    # EDGE BUFFERS
    def edge_head(self, boundary):
        return self.edges[boundary][0] if self.edges[boundary] else None

    def edge_ack(self, boundary):
        if self.edges[boundary]:
            self.edges[boundary].pop(0)

    # REGISTERS
    def register_write(self, address, value):
        address &= 0xFFFC
        if address == REG_FRAME_COLUMNS:
            self.frame = value & 0x7FF
            self.frame_choices.add(self.frame)
        elif REG_TILE_BOUND <= address < REG_TILE_BOUND + 4 * PORTS:
            tile = (address - REG_TILE_BOUND) // 4
            self.bounds[tile] = value & 0x3FF
            self.bound_choices[tile].add(self.bounds[tile])
        elif address == REG_ERROR:
            cleared = value & 0xFFF
            self.error &= ~cleared
            self.error_known |= cleared
        elif REG_CONFLICT <= address < REG_CONFLICT + 4 * BANKS:
            bank = (address - REG_CONFLICT) // 4
            self.grants[bank] = 0
            self.granted_ports[bank] = set()
            self.conflict_floor[bank] = 0

    def register_read(self, address):
        """Returns (value, mask) for an exact register, or (low, high) with exact False."""
        address &= 0xFFFC
        if address == REG_FRAME_COLUMNS:
            return True, self.frame, 0xFFFFFFFF
        if REG_TILE_BOUND <= address < REG_TILE_BOUND + 4 * PORTS:
            return True, self.bounds[(address - REG_TILE_BOUND) // 4], 0xFFFFFFFF
        if address == REG_ERROR:
            return True, self.error, 0xFFFFF000 | self.error_known
        if REG_CONFLICT <= address < REG_CONFLICT + 4 * BANKS:
            bank = (address - REG_CONFLICT) // 4
            if len(self.granted_ports[bank]) < 2:
                return True, 0, 0xFFFFFFFF
            return False, self.conflict_floor[bank], self.grants[bank]
        return True, 0, 0xFFFFFFFF

    def conflicts_at_least(self, bank, count):
        self.conflict_floor[bank] += count

    def settle(self):
        """The configuration written so far has been taken by the core."""
        self.frame_choices = {self.frame}
        self.bound_choices = [{bound} for bound in self.bounds]

    # RESETS
    def core_reset(self):
        for key, writes in self.racing.items():
            touched = 0
            for _, mask, _ in writes:
                touched |= mask
            self._forget(key, touched)
        for outcome in self.open_reads:
            outcome.care &= self.known(outcome.key) if outcome.key else 0
        self.racing = {}
        self.open_reads = []
        self.tags = [0] * PORTS
        self.error = 0
        self.error_known = 0xFFF
        self.grants = [0] * BANKS
        self.granted_ports = [set() for _ in range(BANKS)]
        self.conflict_floor = [0] * BANKS
        self.edges = [[] for _ in range(BOUNDARIES)]

    def register_reset(self):
        self.frame = DEFAULT_FRAME_COLUMNS
        self.bounds = list(DEFAULT_TILE_BOUNDS)
        self.frame_choices.add(self.frame)
        for tile in range(PORTS):
            self.bound_choices[tile].add(self.bounds[tile])


# SUSTAINED WORKLOAD
# Each tile walks its own 256 columns. The first row writes every word whole.
# Later rows visit one column at a time, read the words that the block needs
# and then update them under random masks. A visit is drawn at random, so the
# tiles drift against each other and meet on the banks as real decoders do.
# Because no two tiles share a column, the bench keeps its own copy of the
# memory, applies each update when the port accepts it and takes each read's
# expected word at that moment. The functions below generate the same
# requests with the same xorshift, and the case file carries the model's
# checksum of every tile's read data.

WORKLOAD_REQUESTS = 5120             # per tile
WORKLOAD_FIRST_ROW = 256 * 5
WORKLOAD_WARMUP = 200                # cycles after the last tile leaves its first row
WORKLOAD_WINDOW = 3000
GOLDEN = 0x9E3779B9

UPDATE_ORDER = ((LINE, 0), (LINE, 1), (CONTEXT, 0), (LINE, 2), (LINE, 3))
READ_ORDER = ((CONTEXT, 0), (LINE, 0), (LINE, 1), (LINE, 2), (LINE, 3))

# Visits by draw (state % 8): 0 to 4 every word, 5 and 6 context and luma lines, 7 context alone.
VISITS = (
    (READ_ORDER, UPDATE_ORDER),
    (((CONTEXT, 0), (LINE, 0), (LINE, 1)), ((LINE, 0), (LINE, 1), (CONTEXT, 0))),
    (((CONTEXT, 0),), ((CONTEXT, 0),)),
)


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def workload_seed(tile):
    return (0x12345678 ^ (tile * GOLDEN)) & 0xFFFFFFFF


def workload_visit(draw):
    return VISITS[0] if draw < 5 else VISITS[1] if draw < 7 else VISITS[2]


def workload_requests(tile):
    state = workload_seed(tile)
    count = 0
    visit = 0
    while count < WORKLOAD_REQUESTS:
        first_row = visit < 256
        if first_row:
            reads, updates = (), UPDATE_ORDER
        else:
            state = xorshift(state)
            reads, updates = workload_visit(state % 8)
        column = 256 * tile + (2 * tile + visit) % 256
        for space, word in reads:
            if count < WORKLOAD_REQUESTS:
                yield READ, space, word, column, 0, 0
                count += 1
        for space, word in updates:
            if count < WORKLOAD_REQUESTS:
                state = xorshift(state)
                mask = FULL_MASK if first_row else state & FULL_MASK
                data = 0
                for part in range(4):
                    state = xorshift(state)
                    data |= state << (32 * part)
                yield UPDATE, space, word, column, mask, data
                count += 1
        visit += 1


def fold(data):
    value = 0
    for part in range(4):
        value ^= (data >> (32 * part)) & 0xFFFFFFFF
    return value


def workload_checksum(tile):
    store = Store()
    total = 0
    reads = 0
    for op, space, word, column, mask, data in workload_requests(tile):
        outcome = store.request(tile, op, space, word, column, mask, data)
        if op == READ:
            if outcome.care != FULL_MASK:
                raise ValueError("workload reads a byte that it has not written")
            total = (total + (fold(outcome.data) ^ ((reads * GOLDEN) & 0xFFFFFFFF))) & 0xFFFFFFFF
            reads += 1
    return total
