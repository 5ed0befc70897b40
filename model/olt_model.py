# ==========================================================================
# olt_model.py
# Transaction-level reference model of the tracker
# ==========================================================================

import collections
import dataclasses
import heapq

# --------------------------------------------------------------------------
# Sizes and codes
# --------------------------------------------------------------------------

CRC_POLYNOMIAL   = 0x04C11DB7
CRC_INITIAL      = 0xFFFFFFFF

KEY_BITS         = 160
RESULT_BITS      = 128
ISSUE_BITS       = 180
RESULT_LINK_BITS = 176
CRC_BODY_BITS    = 144

BANKS            = 4
BANK_CONTEXTS    = 256
CONTEXTS         = BANKS * BANK_CONTEXTS
COPROCESSORS     = 4
GENERATIONS      = 64
RETRY_COUNTS     = 16

DONE             = 0
ABANDON_TIMEOUT  = 1
ABANDON_CRC      = 2

CAUSE_TIMEOUT    = 0
CAUSE_CRC        = 1

FREE             = "free"
ALLOCATED        = "allocated"
QUARANTINE       = "quarantine"

# --------------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------------

ID               = 0x000
TIMEOUT          = 0x001
RETRY_LIMIT      = 0x002
TIME_PRESCALE    = 0x003
MAX_RESULT_AGE   = 0x004
REQUEST_COUNT    = 0x010
DONE_COUNT       = 0x011
ABANDON_COUNT    = 0x012
TIMEOUT_COUNT    = 0x013
CRC_ERROR_COUNT  = 0x014
STALE_COUNT      = 0x015
CRC_DROP_COUNT   = 0x016
OUTSTANDING      = 0x017
OUTSTANDING_0    = 0x018
TABLE_MAP        = 0x100
REPLICA_MAP      = 0x200

BASE             = "base"
FINAL            = "final"
REVISIONS        = (BASE, FINAL)

ID_VALUE         = {BASE: 0x4F4C5401, FINAL: 0x4F4C5402}

COUNTERS = {
    REQUEST_COUNT:   "REQUEST_COUNT",
    DONE_COUNT:      "DONE_COUNT",
    ABANDON_COUNT:   "ABANDON_COUNT",
    TIMEOUT_COUNT:   "TIMEOUT_COUNT",
    CRC_ERROR_COUNT: "CRC_ERROR_COUNT",
    STALE_COUNT:     "STALE_COUNT",
    CRC_DROP_COUNT:  "CRC_DROP_COUNT",
}

CONFIGURATION = (TIMEOUT, RETRY_LIMIT, TIME_PRESCALE, MAX_RESULT_AGE)

# --------------------------------------------------------------------------
# Timeline estimates, in core cycles
# --------------------------------------------------------------------------

# The model is not cycle accurate. These figures only order its events and
# bound the length of a case. SCAN_SWEEP is a generous bound on the time the
# scanner needs to reach a stale context at light load. The model's timeouts
# therefore come late, never early.
START_CYCLE       = 4352
ALLOCATE_LATENCY  = 2
ISSUE_LATENCY     = 2
RESULT_LATENCY    = 6
REISSUE_SERVICE   = 6
SCAN_SWEEP        = 2048

# Guards against cases whose outcome depends on timing
RING_SETTLE       = 128
QUIET_MARGIN      = 256
REISSUE_FIFO_SAFE = 4
CHOICE_MARGIN     = 64


class CaseError(Exception):
    pass


class ModelError(Exception):
    pass


def _check_width(name, value, bits):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} 0x{value:x} does not fit in {bits} bits")


# --------------------------------------------------------------------------
# CRC, answer function and payloads
# --------------------------------------------------------------------------

def crc32(value, width):
    crc = CRC_INITIAL
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 31) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def answer(key, local_table, coprocessor):
    _check_width("key", key, KEY_BITS)
    _check_width("local table", local_table, 4)
    _check_width("coprocessor", coprocessor, 2)
    high = key >> 128
    spread = high | high << 32 | high << 64 | high << 96
    low = key & ((1 << RESULT_BITS) - 1)
    return low ^ spread ^ (coprocessor << 6 | local_table)


def status(code, coprocessor, retries):
    _check_width("code", code, 2)
    _check_width("coprocessor", coprocessor, 2)
    _check_width("retry count", retries, 4)
    return retries << 4 | coprocessor << 2 | code


IssueFields = collections.namedtuple("IssueFields", "key local_table ctx gen")
ResultFields = collections.namedtuple("ResultFields", "result ctx gen crc")


def build_issue(key, local_table, ctx, gen):
    _check_width("key", key, KEY_BITS)
    _check_width("local table", local_table, 4)
    _check_width("ctx", ctx, 10)
    _check_width("gen", gen, 6)
    return key << 20 | local_table << 16 | ctx << 6 | gen


def parse_issue(data):
    _check_width("issue payload", data, ISSUE_BITS)
    return IssueFields(
        key=data >> 20,
        local_table=(data >> 16) & 0xF,
        ctx=(data >> 6) & 0x3FF,
        gen=data & 0x3F,
    )


def build_result(result, ctx, gen, crc_error=False):
    _check_width("result", result, RESULT_BITS)
    _check_width("ctx", ctx, 10)
    _check_width("gen", gen, 6)
    body = result << 16 | ctx << 6 | gen
    crc = crc32(body, CRC_BODY_BITS)

    # Corrupt only the CRC field, because the tracker matches a failed answer by ctx and gen
    if crc_error:
        crc ^= 0xFFFFFFFF
    return body << 32 | crc


def parse_result(data):
    _check_width("result payload", data, RESULT_LINK_BITS)
    return ResultFields(
        result=data >> 48,
        ctx=(data >> 38) & 0x3FF,
        gen=(data >> 32) & 0x3F,
        crc=data & 0xFFFFFFFF,
    )


def result_crc_ok(data):
    return crc32(data >> 32, CRC_BODY_BITS) == data & 0xFFFFFFFF


def table_map_reset(table):
    return (table % 4) << 4 | (table // 4) % 16


# --------------------------------------------------------------------------
# Register file
# --------------------------------------------------------------------------

class RegisterFile:

    def __init__(self, revision=BASE):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.timeout = 0x0400
        self.retry_limit = 3
        self.time_prescale = 0
        self.max_result_age = 0x100
        self.table_map = [table_map_reset(table) for table in range(256)]
        self.replica_map = [0] * 256
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.outstanding = 0
        self.outstanding_by_link = [0] * COPROCESSORS

    def write(self, address, data):
        _check_width("address", address, 10)
        _check_width("data", data, 32)
        if address == TIMEOUT:
            self.timeout = data & 0xFFFF
        elif address == RETRY_LIMIT:
            self.retry_limit = data & 0xF
        elif address == TIME_PRESCALE:
            self.time_prescale = data & 0x7
        elif address == MAX_RESULT_AGE:
            self.max_result_age = data & 0x1FF
        elif TABLE_MAP <= address < TABLE_MAP + 256:
            self.table_map[address - TABLE_MAP] = data & 0x3F
        elif self.revision == FINAL and REPLICA_MAP <= address < REPLICA_MAP + 256:
            self.replica_map[address - REPLICA_MAP] = data & 0xF
        else:
            return True
        return False

    def read(self, address):
        _check_width("address", address, 10)
        if address == ID:
            return ID_VALUE[self.revision], False
        if address == TIMEOUT:
            return self.timeout, False
        if address == RETRY_LIMIT:
            return self.retry_limit, False
        if address == TIME_PRESCALE:
            return self.time_prescale, False
        if address == MAX_RESULT_AGE:
            return self.max_result_age, False
        if address in self.counters:
            return self.counters[address], False
        if address == OUTSTANDING:
            return self.outstanding, False
        if TABLE_MAP <= address < TABLE_MAP + 256:
            return self.table_map[address - TABLE_MAP], False
        if self.revision == FINAL:
            if OUTSTANDING_0 <= address < OUTSTANDING_0 + COPROCESSORS:
                return self.outstanding_by_link[address - OUTSTANDING_0], False
            if REPLICA_MAP <= address < REPLICA_MAP + 256:
                return self.replica_map[address - REPLICA_MAP], False
        return 0, True

    def count(self, address):
        self.counters[address] = (self.counters[address] + 1) & 0xFFFFFFFF

    def route(self, table):
        entry = self.table_map[table]
        return entry >> 4, entry & 0xF

    def candidates(self, table, home):
        if self.revision == BASE:
            return 1 << home
        return self.replica_map[table] | 1 << home

    def tick_cycles(self):
        return self.time_prescale + 1

    def timeout_cycles(self):
        threshold = min(self.timeout, 0x7FFF)
        return (threshold + 1) * self.tick_cycles()

    def result_age_cycles(self):
        return self.max_result_age * self.tick_cycles()


# --------------------------------------------------------------------------
# Case operations
# --------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Request:
    table: int
    tag: int
    key: int
    delay: int = 20
    lose: int = 0
    bad: int = 0
    duplicate: bool = False


@dataclasses.dataclass(frozen=True)
class RingWrite:
    address: int
    data: int


@dataclasses.dataclass(frozen=True)
class Wait:
    cycles: int


@dataclasses.dataclass(frozen=True)
class Expect:
    tag: int
    result: int
    status: int


@dataclasses.dataclass(frozen=True)
class Response:
    tag: int
    result: int
    status: int
    cycle: int


@dataclasses.dataclass
class Outcome:
    responses: list
    counters: dict
    end_cycle: int


# --------------------------------------------------------------------------
# Case-file words
# --------------------------------------------------------------------------

OP_REQUEST    = 0x01
OP_RING_WRITE = 0x02
OP_WAIT       = 0x03
OP_EXPECT     = 0x04
OP_END        = 0xFF

CASE_WORDS    = 4096


def encode(operation):
    if isinstance(operation, Request):
        _check_width("table", operation.table, 8)
        _check_width("tag", operation.tag, 16)
        _check_width("key", operation.key, KEY_BITS)
        _check_width("delay", operation.delay, 16)
        _check_width("lose", operation.lose, 4)
        _check_width("bad", operation.bad, 4)
        return (OP_REQUEST << 248 | operation.table << 240 | operation.tag << 224
                | operation.key << 64 | operation.delay << 48 | operation.lose << 44
                | operation.bad << 40 | int(operation.duplicate) << 39)
    if isinstance(operation, RingWrite):
        _check_width("address", operation.address, 10)
        _check_width("data", operation.data, 32)
        return OP_RING_WRITE << 248 | operation.address << 32 | operation.data
    if isinstance(operation, Wait):
        _check_width("cycles", operation.cycles, 32)
        return OP_WAIT << 248 | operation.cycles
    if isinstance(operation, Expect):
        _check_width("tag", operation.tag, 16)
        _check_width("result", operation.result, RESULT_BITS)
        _check_width("status", operation.status, 8)
        return OP_EXPECT << 248 | operation.tag << 224 | operation.result << 96 | operation.status << 88
    if operation is None:
        return OP_END << 248
    raise TypeError(f"no word for {operation!r}")


def decode(word):
    _check_width("word", word, 256)
    opcode = word >> 248
    if opcode == OP_REQUEST:
        return Request(
            table=(word >> 240) & 0xFF,
            tag=(word >> 224) & 0xFFFF,
            key=(word >> 64) & ((1 << KEY_BITS) - 1),
            delay=(word >> 48) & 0xFFFF,
            lose=(word >> 44) & 0xF,
            bad=(word >> 40) & 0xF,
            duplicate=bool((word >> 39) & 1),
        )
    if opcode == OP_RING_WRITE:
        return RingWrite(address=(word >> 32) & 0x3FF, data=word & 0xFFFFFFFF)
    if opcode == OP_WAIT:
        return Wait(cycles=word & 0xFFFFFFFF)
    if opcode == OP_EXPECT:
        return Expect(
            tag=(word >> 224) & 0xFFFF,
            result=(word >> 96) & ((1 << RESULT_BITS) - 1),
            status=(word >> 88) & 0xFF,
        )
    if opcode == OP_END:
        return None
    raise ValueError(f"unknown opcode 0x{opcode:02x}")


def format_word(operation):
    return f"{encode(operation):064x}"


def read_case(text):
    operations = []
    expects = []
    for line in text.splitlines():
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        operation = decode(int(line, 16))
        if operation is None:
            return operations, expects
        if isinstance(operation, Expect):
            expects.append(operation)
        else:
            operations.append(operation)
    raise ValueError("case file has no END word")


# --------------------------------------------------------------------------
# Coprocessor endpoints
# --------------------------------------------------------------------------

class Coprocessors:

    def __init__(self):
        self.plans = {}
        self.issues_seen = collections.Counter()

    def plan(self, request):
        if request.key in self.plans:
            raise CaseError(f"key 0x{request.key:040x} is used twice, so issues cannot be told apart")
        self.plans[request.key] = request

    def receive(self, coprocessor, data, cycle):
        fields = parse_issue(data)
        plan = self.plans[fields.key]
        count = self.issues_seen[fields.key]
        self.issues_seen[fields.key] += 1

        # Lost, then bad, then good answers
        if count < plan.lose:
            return []
        result = answer(fields.key, fields.local_table, coprocessor)
        arrival = cycle + plan.delay
        if count < plan.lose + plan.bad:
            return [(arrival, build_result(result, fields.ctx, fields.gen, crc_error=True))]
        if count > plan.lose + plan.bad:
            raise ModelError(f"issue after the good answer for key 0x{fields.key:040x}")
        good = build_result(result, fields.ctx, fields.gen)
        if plan.duplicate:
            return [(arrival, good), (arrival + 1, good)]
        return [(arrival, good)]


# --------------------------------------------------------------------------
# Tracker
# --------------------------------------------------------------------------

@dataclasses.dataclass
class Context:
    state: str = FREE
    generation: int = 0
    retries: int = 0
    cause: int = CAUSE_TIMEOUT
    issue_cycle: int = 0
    spread: int = 0
    key: int = 0
    table: int = 0
    tag: int = 0
    coprocessor: int = 0
    home: int = 0
    local_table: int = 0


def choose(candidates, home, counts):
    _check_width("candidates", candidates, COPROCESSORS)
    if not candidates >> home & 1:
        raise ValueError("the home is always a candidate")
    links = [link for link in range(COPROCESSORS) if candidates >> link & 1]

    # Fewest outstanding, then the home, then the lowest index
    return min(links, key=lambda link: (counts[link], link != home, link))


class Tracker:

    LOOKUP_EVENTS = ("allocate", "arrive", "result", "reissue")

    def __init__(self, revision=BASE):
        self.revision = revision
        self.registers = RegisterFile(revision)
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.coprocessors = Coprocessors()
        self.next_bank = 0
        self.last_staged = [BANK_CONTEXTS - 1] * BANKS
        self.events = []
        self.sequence = 0
        self.cycle = START_CYCLE
        self.issue_link_free = [0] * COPROCESSORS
        self.result_path_free = 0
        self.reissue_free = 0
        self.reissue_ends = []
        self.last_activity = 0
        self.responses = []
        self.tags = set()

        # Count changes and close choices, checked against each other at the end
        self.counts = [0] * COPROCESSORS
        self.count_changes = []
        self.close_choices = []

    # ----------------------------------------------------------------------
    # Case replay
    # ----------------------------------------------------------------------

    def run(self, operations):
        since_request = None
        since_ring_write = None
        for operation in operations:
            if isinstance(operation, Wait):
                self.cycle += operation.cycles
                self._advance(self.cycle)
                if since_request is not None:
                    since_request += operation.cycles
                if since_ring_write is not None:
                    since_ring_write += operation.cycles
            elif isinstance(operation, RingWrite):
                if since_request is not None and since_request < RING_SETTLE:
                    raise CaseError(f"ring write 0x{operation.address:03x} needs a WAIT of "
                                    f"{RING_SETTLE} cycles after the last request")
                self._ring_write(operation)
                since_ring_write = 0
            elif isinstance(operation, Request):
                if since_ring_write is not None and since_ring_write < RING_SETTLE:
                    raise CaseError(f"request 0x{operation.tag:04x} needs a WAIT of "
                                    f"{RING_SETTLE} cycles after the last ring write")
                self._request(operation)
                since_request = 0
            else:
                raise TypeError(f"not a case operation: {operation!r}")

        self._advance(None)
        return self._outcome()

    def _ring_write(self, operation):
        self._advance(self.cycle)
        if self.revision == FINAL and REPLICA_MAP <= operation.address < REPLICA_MAP + 256:
            self._check_map_write(operation.address - REPLICA_MAP)
        if operation.address in CONFIGURATION:
            busy = [index for index, context in enumerate(self.contexts) if context.state == ALLOCATED]
            pending = [event for event in self.events if event[2] in self.LOOKUP_EVENTS]
            if busy or pending or self.cycle - self.last_activity < QUIET_MARGIN:
                raise CaseError(f"register 0x{operation.address:03x} is written while lookups may be "
                                f"outstanding (model cycle {self.cycle}, last activity {self.last_activity})")
        self.registers.write(operation.address, operation.data)

    # A reissue of the table near the write could see either entry.
    def _check_map_write(self, table):
        pending = {arguments[0] for _, _, kind, arguments in self.events if kind == "reissue"}
        pending |= {parse_result(arguments[1]).ctx for _, _, kind, arguments in self.events
                    if kind in ("arrive", "result") and not result_crc_ok(arguments[1])}
        timeout_cycles = self.registers.timeout_cycles()
        for index, context in enumerate(self.contexts):
            if context.state != ALLOCATED or context.table != table:
                continue
            earliest = context.issue_cycle - context.spread + timeout_cycles - RING_SETTLE
            latest = context.issue_cycle + timeout_cycles + SCAN_SWEEP + REISSUE_SERVICE + RING_SETTLE
            if index in pending or earliest <= self.cycle <= latest:
                raise CaseError(f"replica map entry {table:02x} is written near a reissue of tag "
                                f"0x{context.tag:04x} (model cycle {self.cycle})")

    def _request(self, request):
        if request.tag in self.tags:
            raise CaseError(f"tag 0x{request.tag:04x} is used twice")
        self.tags.add(request.tag)
        self.coprocessors.plan(request)

        self._advance(self.cycle)
        self.registers.count(REQUEST_COUNT)
        coprocessor, local_table = self.registers.route(request.table)
        self._schedule(self.cycle + ALLOCATE_LATENCY, "allocate", request, coprocessor, local_table)
        self.cycle += 1

    def _outcome(self):
        outstanding = sum(context.state == ALLOCATED for context in self.contexts)
        self.registers.outstanding = outstanding
        counters = {name: self.registers.counters[address] for address, name in COUNTERS.items()}
        counters["OUTSTANDING"] = outstanding
        if self.revision == FINAL:
            self.registers.outstanding_by_link = list(self.counts)
            for link in range(COPROCESSORS):
                counters[f"OUTSTANDING_{link}"] = self.counts[link]
        if sum(self.counts) != outstanding:
            raise ModelError(f"counts {self.counts} do not add up to {outstanding} outstanding")

        for start, end, tag in self.close_choices:
            near = [cycle for cycle, owner in self.count_changes if start <= cycle <= end and owner != tag]
            if near:
                raise CaseError(f"tag 0x{tag:04x}: the choice of its reissue rests on counts that change "
                                f"at model cycle {near[0]}")

        by_tag = collections.defaultdict(list)
        for response in self.responses:
            by_tag[response.tag].append(response)
        for tag in self.tags:
            if len(by_tag[tag]) != 1:
                raise ModelError(f"tag 0x{tag:04x} has {len(by_tag[tag])} responses")

        end_cycle = max([self.cycle] + [response.cycle for response in self.responses])
        return Outcome(responses=list(self.responses), counters=counters, end_cycle=end_cycle)

    # ----------------------------------------------------------------------
    # Event queue
    # ----------------------------------------------------------------------

    def _schedule(self, cycle, kind, *arguments):
        heapq.heappush(self.events, (cycle, self.sequence, kind, arguments))
        self.sequence += 1

    def _advance(self, until):
        while self.events and (until is None or self.events[0][0] < until):
            cycle, _, kind, arguments = heapq.heappop(self.events)
            getattr(self, "_on_" + kind)(cycle, *arguments)

    # ----------------------------------------------------------------------
    # Allocation and issue
    # ----------------------------------------------------------------------

    def _on_allocate(self, cycle, request, coprocessor, local_table):
        index = self._find_free()
        context = self.contexts[index]
        context.state = ALLOCATED
        context.generation = (context.generation + 1) % GENERATIONS
        context.retries = 0
        context.cause = CAUSE_TIMEOUT
        context.issue_cycle = cycle
        context.spread = 0
        context.key = request.key
        context.table = request.table
        context.tag = request.tag
        context.coprocessor = coprocessor
        context.home = coprocessor
        context.local_table = local_table
        self._count(cycle, context, coprocessor, +1)
        self._issue(cycle, index)

    def _count(self, cycle, context, link, change):
        self.counts[link] += change
        if self.counts[link] < 0:
            raise ModelError(f"count of link {link} below zero")
        self.count_changes.append((cycle, context.tag))

    def _find_free(self):
        for step in range(BANKS):
            bank = (self.next_bank + step) % BANKS
            for offset in range(1, BANK_CONTEXTS + 1):
                index = (self.last_staged[bank] + offset) % BANK_CONTEXTS
                if self.contexts[bank * BANK_CONTEXTS + index].state == FREE:
                    self.last_staged[bank] = index
                    self.next_bank = (bank + 1) % BANKS
                    return bank * BANK_CONTEXTS + index
        raise CaseError("every context is allocated or quarantined")

    def _issue(self, cycle, index):
        context = self.contexts[index]
        link = context.coprocessor
        issue_cycle = max(cycle + ISSUE_LATENCY, self.issue_link_free[link])
        self.issue_link_free[link] = issue_cycle + 1

        data = build_issue(context.key, context.local_table, index, context.generation)
        answers = self.coprocessors.receive(link, data, issue_cycle)
        plan = self.coprocessors.plans[context.key]
        if answers and 2 * (plan.delay + RESULT_LATENCY) >= self.registers.timeout_cycles():
            raise CaseError(f"tag 0x{context.tag:04x}: delay {plan.delay} is too close to the timeout")
        for arrival, result in answers:
            self._schedule(arrival, "arrive", link, result)

        timeout_cycles = self.registers.timeout_cycles()
        self._schedule(context.issue_cycle + timeout_cycles + SCAN_SWEEP, "scan", index, context.generation)

    # ----------------------------------------------------------------------
    # Result path
    # ----------------------------------------------------------------------

    def _on_arrive(self, cycle, link, data):
        decided = max(cycle + RESULT_LATENCY, self.result_path_free + 1)
        self.result_path_free = decided
        self._schedule(decided, "result", link, data)

    def _on_result(self, cycle, link, data):
        self.last_activity = cycle
        fields = parse_result(data)
        crc_ok = result_crc_ok(data)
        context = self.contexts[fields.ctx]
        matched = context.state == ALLOCATED and context.generation == fields.gen

        if not crc_ok:
            self.registers.count(CRC_ERROR_COUNT)
        if not matched:
            self.registers.count(STALE_COUNT)
            return

        if 2 * (cycle - context.issue_cycle) >= self.registers.timeout_cycles():
            raise CaseError(f"tag 0x{context.tag:04x}: result comes too close to the timeout")
        if not crc_ok:
            self._push_reissue(cycle, fields.ctx, fields.gen, CAUSE_CRC)
            return

        self._respond(cycle, context, fields.result, DONE, link)
        self.registers.count(DONE_COUNT)
        self._count(cycle, context, context.coprocessor, -1)
        self._retire(cycle, fields.ctx)

    # ----------------------------------------------------------------------
    # Scanner and reissue
    # ----------------------------------------------------------------------

    def _on_scan(self, cycle, index, generation):
        context = self.contexts[index]
        if context.state != ALLOCATED or context.generation != generation:
            return
        if cycle - context.issue_cycle > self.registers.timeout_cycles():
            self._push_reissue(cycle, index, generation, CAUSE_TIMEOUT)

    def _push_reissue(self, cycle, index, generation, cause):

        # Refuse a CRC push into a FIFO that may be half full. A full FIFO
        # drops it, and the lookup would time out instead.
        self.reissue_ends = [end for end in self.reissue_ends if end > cycle]
        if cause == CAUSE_CRC and len(self.reissue_ends) >= REISSUE_FIFO_SAFE:
            raise CaseError(f"tag 0x{self.contexts[index].tag:04x}: reissue FIFO may fill at model cycle {cycle}")

        start = max(cycle, self.reissue_free)
        self.reissue_free = start + REISSUE_SERVICE
        self.reissue_ends.append(self.reissue_free)
        self._schedule(self.reissue_free, "reissue", index, generation, cause)

    def _on_reissue(self, cycle, index, generation, cause):
        self.last_activity = cycle
        context = self.contexts[index]
        if context.state != ALLOCATED or context.generation != generation:
            return

        # Abandon
        if context.retries == self.registers.retry_limit:
            code = ABANDON_CRC if cause == CAUSE_CRC else ABANDON_TIMEOUT
            self._respond(cycle, context, 0, code, context.coprocessor)
            self.registers.count(ABANDON_COUNT)
            self._count(cycle, context, context.coprocessor, -1)
            context.state = QUARANTINE
            self._schedule(cycle, "release", index)
            return

        # Reissue under a new generation, to the chosen candidate
        self._steer(cycle, context, cause)
        context.generation = (context.generation + 1) % GENERATIONS
        context.retries = (context.retries + 1) % RETRY_COUNTS
        context.cause = cause
        context.issue_cycle = cycle

        # The model's timeouts come late, so the real issue time may lie earlier
        if cause == CAUSE_TIMEOUT:
            context.spread += SCAN_SWEEP + REISSUE_SERVICE
            self.registers.count(TIMEOUT_COUNT)
        else:
            context.spread += REISSUE_SERVICE + RESULT_LATENCY
        self._issue(cycle, index)

    # The model's coprocessors never withhold credits, so every queue has room.
    # A choice that a count change around it could turn is refused.
    def _steer(self, cycle, context, cause):
        candidates = self.registers.candidates(context.table, context.home)
        target = choose(candidates, context.home, self.counts)
        others = [self.counts[link] - self.counts[target] for link in range(COPROCESSORS)
                  if candidates >> link & 1 and link != target]
        if others and min(others) < 3:
            if cause == CAUSE_TIMEOUT:
                start = context.issue_cycle - context.spread + self.registers.timeout_cycles() - CHOICE_MARGIN
            else:
                start = context.issue_cycle - context.spread - CHOICE_MARGIN
            self.close_choices.append((start, cycle + CHOICE_MARGIN, context.tag))
        if target != context.coprocessor:
            self._count(cycle, context, context.coprocessor, -1)
            self._count(cycle, context, target, +1)
            context.coprocessor = target

    # ----------------------------------------------------------------------
    # Completion and release
    # ----------------------------------------------------------------------

    def _respond(self, cycle, context, result, code, coprocessor):
        self.last_activity = cycle
        self.responses.append(Response(
            tag=context.tag,
            result=result,
            status=status(code, coprocessor, context.retries),
            cycle=cycle,
        ))

    def _retire(self, cycle, index):
        context = self.contexts[index]
        if context.retries == 0:
            context.state = FREE
        else:
            context.state = QUARANTINE
            self._schedule(cycle, "release", index)

    def _on_release(self, cycle, index):
        context = self.contexts[index]
        if context.state != QUARANTINE:
            return
        due = context.issue_cycle + self.registers.result_age_cycles()
        if cycle >= due + SCAN_SWEEP:
            context.state = FREE
        else:
            self._schedule(due + SCAN_SWEEP, "release", index)


def predict(operations, revision=BASE):
    return Tracker(revision).run(operations)
