"""Transaction-level reference model of the Fluting-SVR filter cluster."""

from dataclasses import dataclass

MAX_ROWS = 1024
COLUMNS = 4
LANES_PER_BEAT = 8
SLOTS_PER_BEAT = 8
SLICES = 8
PREDICATES = 8
WINDOW = 16
DEFAULT_LANES = 8

MASK32 = 0xFFFFFFFF
MASK_BEAT = (1 << 512) - 1

# steppings; B adds IN-list predicates and their two code lists
STEPPINGS = ("a", "b")
CODE_LISTS = 2
CODES_PER_LIST = 4
NO_CODES = ((0,) * CODES_PER_LIST,) * CODE_LISTS
COPY_CYCLES = {"a": 24, "b": 32}

# register map
ADDR_ID = 0x000
ADDR_COMMIT = 0x004
ADDR_STATUS = 0x008
ADDR_ORDER = 0x00C
ADDR_BATCHES = 0x010
ADDR_SORTS = 0x014
ADDR_CONFIG = 0x018
ADDR_LOAD_ERRORS = 0x01C
ADDR_PRED_BASE = 0x100
ADDR_CODE_BASE = 0x200
ID_VALUE = 0x53565241
ID_VALUES = {"a": 0x53565241, "b": 0x53565242}
CTRL_MASKS = {"a": 0xF, "b": 0x3F}

# predicate register offsets
PRED_CTRL = 0x0
PRED_LOW = 0x4
PRED_HIGH = 0x8
PRED_COST = 0xC


def pred_address(index, offset):
    return ADDR_PRED_BASE + 16 * index + offset


def code_address(code_list, code):
    return ADDR_CODE_BASE + 16 * code_list + 4 * code


# ECO 1: CONFIG[19:16] gives the revision (0 on the released parts) and
# LOAD_ERRORS counts malformed load batches in 16 bits
ECO1_REVISION = 1
LOAD_ERRORS_MASK = 0xFFFF


def config_value(lanes=DEFAULT_LANES, stepping="a", revision=0):
    value = (lanes & 0xF) | (SLICES << 4) | (PREDICATES << 8)
    if stepping == "b":
        value |= CODE_LISTS << 12
    return value | ((revision & 0xF) << 16)


def check_stepping(stepping):
    if stepping not in STEPPINGS:
        raise ValueError(f"unknown stepping {stepping!r}")
    return stepping


def to_signed(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


# predicates and programs

@dataclass(frozen=True)
class Predicate:
    enable: bool = False
    signed: bool = False
    column: int = 0
    low: int = 0
    high: int = 0
    cost: int = 0
    inlist: bool = False
    code_list: int = 0

    def ctrl_word(self):
        return (int(self.enable) | (int(self.signed) << 1)
                | ((self.column & 3) << 2) | (int(self.inlist) << 4)
                | ((self.code_list & 1) << 5))

    def registers(self):
        """PRED_CTRL, PRED_LOW, PRED_HIGH and PRED_COST as read back."""
        return (self.ctrl_word(), self.low & MASK32, self.high & MASK32,
                self.cost & 0xFFFF)

    @classmethod
    def from_registers(cls, ctrl, low, high, cost):
        return cls(enable=bool(ctrl & 1), signed=bool(ctrl & 2),
                   column=(ctrl >> 2) & 3, low=low & MASK32,
                   high=high & MASK32, cost=cost & 0xFFFF,
                   inlist=bool(ctrl & 0x10), code_list=(ctrl >> 5) & 1)

    def passes(self, value, codes=NO_CODES):
        # an IN-list predicate ignores its signed bit and bounds
        if self.inlist:
            return (value & MASK32) in codes[self.code_list & 1]
        if self.signed:
            return (to_signed(self.low) <= to_signed(value)
                    <= to_signed(self.high))
        return (self.low & MASK32) <= (value & MASK32) <= (self.high & MASK32)

    def passes_row(self, row, codes=NO_CODES):
        return self.passes(row[self.column & 3], codes)


def make_program(predicates):
    """Pad a list of predicates to the eight program slots."""
    program = list(predicates)
    if len(program) > PREDICATES:
        raise ValueError("a program holds at most eight predicates")
    program += [Predicate()] * (PREDICATES - len(program))
    return tuple(program)


def enabled(program):
    return [index for index, pred in enumerate(program) if pred.enable]


def program_registers(program):
    """The 32 register values of a program, four per slot."""
    words = []
    for pred in make_program(program):
        words.extend(pred.registers())
    return words


def program_from_registers(words):
    return tuple(Predicate.from_registers(*words[4 * p:4 * p + 4])
                 for p in range(PREDICATES))


def make_codes(lists=()):
    """Two lists of four codes; missing lists and words are 0."""
    lists = [tuple(code & MASK32 for code in codes) for codes in lists]
    if len(lists) > CODE_LISTS or any(len(codes) > CODES_PER_LIST
                                      for codes in lists):
        raise ValueError("two lists of at most four codes")
    lists += [()] * (CODE_LISTS - len(lists))
    return tuple(codes + (0,) * (CODES_PER_LIST - len(codes))
                 for codes in lists)


def code_registers(codes):
    """CODE[0][0] to CODE[1][3] in address order."""
    return [code for codes_of_list in make_codes(codes)
            for code in codes_of_list]


def codes_from_registers(words):
    return make_codes([tuple(words[CODES_PER_LIST * i:
                                   CODES_PER_LIST * (i + 1)])
                       for i in range(CODE_LISTS)])


def row_survives(program, row, codes=NO_CODES):
    return all(pred.passes_row(row, codes) for pred in program if pred.enable)


def survivors(program, rows, codes=NO_CODES):
    return [index for index, row in enumerate(rows)
            if row_survives(program, row, codes)]


# load beats

def batch_rows(ld_rows):
    return min(ld_rows, MAX_ROWS)


def beat_count(ld_rows):
    rows = batch_rows(ld_rows)
    return max(1, 2 * -(-rows // LANES_PER_BEAT))


def rows_to_beats(rows, ld_rows=None, fill=0):
    """Pack rows into 512-bit load beats.

    Rows past ld_rows that are still in the list are packed as well, so a
    caller can put junk into the lanes that the design must ignore. Lanes
    past the end of the list get fill."""
    if ld_rows is None:
        ld_rows = len(rows)
    count = batch_rows(ld_rows)
    if len(rows) < count:
        raise ValueError("fewer rows than ld_rows asks for")
    beats = []
    for n in range(beat_count(ld_rows)):
        column = 2 * (n & 1)
        beat = 0
        for lane in range(LANES_PER_BEAT):
            row = 8 * (n >> 1) + lane
            if row < len(rows):
                lane_value = ((rows[row][column] & MASK32)
                              | ((rows[row][column + 1] & MASK32) << 32))
            else:
                lane_value = fill & ((1 << 64) - 1)
            beat |= lane_value << (64 * lane)
        beats.append(beat)
    return beats


def batch_malformed(ld_rows, beats):
    """ECO 1: whether a batch is malformed, from the ld_rows of its first
    beat and its number of beats up to and including the one with ld_last.
    Short and long batches both are, by one beat or by many."""
    if beats < 1:
        raise ValueError("a batch has at least the beat with ld_last")
    return beats != beat_count(ld_rows)


class LoadErrorCounter:
    """ECO 1's LOAD_ERRORS, fed beat by beat in the order of acceptance.

    The first beat after a batch's ld_last, or after a core reset, starts a
    new batch with its own ld_rows. A batch is judged at its ld_last beat;
    the count wraps from 0xFFFF to 0. A core reset clears the count and
    forgets the batch in flight; a register reset changes nothing. Timing
    (the count moves one clk edge after the edge that takes ld_last) is the
    bench's."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.count = 0
        self.in_batch = False
        self.first_rows = 0
        self.beats = 0

    def register_reset(self):
        """The count and the batch in flight are kept."""

    def beat(self, ld_rows, last):
        """One accepted beat; True when it ends a malformed batch. ld_rows
        matters on a first beat only."""
        if not self.in_batch:
            self.first_rows = ld_rows
            self.beats = 0
            self.in_batch = True
        self.beats += 1
        if not last:
            return False
        self.in_batch = False
        malformed = batch_malformed(self.first_rows, self.beats)
        if malformed:
            self.count = (self.count + 1) & LOAD_ERRORS_MASK
        return malformed

    def batch(self, ld_rows, beats):
        """A whole batch of beats beats, ld_rows on the first; True when it
        is malformed."""
        for n in range(beats):
            malformed = self.beat(ld_rows if n == 0 else 0, n == beats - 1)
        return malformed


def beats_to_rows(beats, ld_rows):
    count = batch_rows(ld_rows)
    if len(beats) != beat_count(ld_rows):
        raise ValueError("beat count does not match ld_rows")
    rows = [[0] * COLUMNS for _ in range(count)]
    for n, beat in enumerate(beats):
        column = 2 * (n & 1)
        for lane in range(LANES_PER_BEAT):
            row = 8 * (n >> 1) + lane
            if row >= count:
                continue
            lane_value = (beat >> (64 * lane)) & ((1 << 64) - 1)
            rows[row][column] = lane_value & MASK32
            rows[row][column + 1] = lane_value >> 32
    return [tuple(row) for row in rows]


def beat_words(beat):
    """A beat as sixteen 32-bit words, word 0 = ld_data[31:0]."""
    return [(beat >> (32 * i)) & MASK32 for i in range(16)]


def words_to_beat(words):
    beat = 0
    for i, word in enumerate(words):
        beat |= (word & MASK32) << (32 * i)
    return beat


# passes

def run_passes(program, rows, order, codes=NO_CODES):
    """Run one pass per predicate in order on the survivors of the one
    before. Returns the surviving row indices and, by program index, the
    pair (evaluated, passed)."""
    if sorted(order) != enabled(program):
        raise ValueError("order is not a permutation of the enabled predicates")
    current = list(range(len(rows)))
    counts = {}
    for index in order:
        pred = program[index]
        passing = [row for row in current
                   if pred.passes_row(rows[row], codes)]
        counts[index] = (len(current), len(passing))
        current = passing
    return current, counts


# pass timing

# cycles of a pass beyond its issue cycles, and from the edge that takes a
# batch's last load beat to its first result beat on the port
PASS_EXTRA_CYCLES = 9
RESULT_CYCLES = 11
EMPTY_RESULT_SAVING = 3
RESULT_FOLLOW_CYCLES = 4


def bank(row):
    return row & 7


def issue_groups(rows, lanes=DEFAULT_LANES):
    """The groups in which a pass issues its input rows: leading runs of at
    most lanes rows in distinct banks, taken greedily in index order."""
    groups = []
    group = []
    for row in rows:
        if len(group) == lanes or bank(row) in {bank(r) for r in group}:
            groups.append(group)
            group = []
        group.append(row)
    if group:
        groups.append(group)
    return groups


def pass_cycles(rows, lanes=DEFAULT_LANES):
    """Cycles from a pass's first vector read to the next pass's first read."""
    return max(len(issue_groups(rows, lanes)), 1) + PASS_EXTRA_CYCLES


def pass_inputs(program, order, rows, codes=NO_CODES):
    """The input of each pass: the rows that passed every earlier pass."""
    if sorted(order) != enabled(program):
        raise ValueError("order is not a permutation of the enabled predicates")
    current = list(range(len(rows)))
    inputs = []
    for index in order:
        inputs.append(current)
        current = [row for row in current
                   if program[index].passes_row(rows[row], codes)]
    return inputs


def batch_pass_cycles(program, order, rows, codes=NO_CODES,
                      lanes=DEFAULT_LANES):
    """Cycles of each pass of a batch run in the given order."""
    return [pass_cycles(inputs, lanes)
            for inputs in pass_inputs(program, order, rows, codes)]


def pass_cycle_range(program, rows, codes=NO_CODES, lanes=DEFAULT_LANES):
    """The least and the most that a batch's passes take together over every
    order of the enabled predicates.

    A pass's input is the rows that passed every predicate before it, so its
    time depends only on that set, and the sums follow from the sets alone
    (at most 256 of them)."""
    indices = enabled(program)
    passed = [sum(1 << p for p in indices
                  if program[p].passes_row(row, codes)) for row in rows]
    full = sum(1 << p for p in indices)
    best = {0: (0, 0)}
    for done in sorted(range(full + 1), key=lambda mask: bin(mask).count("1")):
        if done & ~full or done not in best or done == full:
            continue
        cycles = pass_cycles([row for row, mask in enumerate(passed)
                              if mask & done == done], lanes)
        low, high = best[done]
        for p in indices:
            if done >> p & 1:
                continue
            after = done | (1 << p)
            old_low, old_high = best.get(after, (None, None))
            best[after] = (low + cycles if old_low is None
                           else min(old_low, low + cycles),
                           high + cycles if old_high is None
                           else max(old_high, high + cycles))
    return best[full]


def result_overhead(slice_number, survivors_left):
    """Cycles from the edge that takes a batch's last load beat to its first
    result beat, less its pass times. Slices 2, 3, 6 and 7 take the load bus
    from the spine's midpoint register, one cycle later."""
    cycles = RESULT_CYCLES + (1 if slice_number % 4 >= 2 else 0)
    if survivors_left == 0:
        cycles -= EMPTY_RESULT_SAVING
    return cycles


def first_result_cycles(program, order, rows, slice_number=0,
                        codes=NO_CODES, lanes=DEFAULT_LANES):
    """Cycles from the edge that takes a batch's last load beat to the first
    edge at which its first result beat can be taken, on an idle stream."""
    left, _ = run_passes(program, rows, order, codes)
    return (result_overhead(slice_number, len(left))
            + sum(batch_pass_cycles(program, order, rows, codes, lanes)))


# result beats

def result_slot(slice_number, row):
    return 0x8000 | ((slice_number & 7) << 10) | (row & 0x3FF)


def result_beats(rows_left, slice_number):
    """Result beats of one batch as (res_data, res_last) pairs."""
    count = max(1, -(-len(rows_left) // SLOTS_PER_BEAT))
    beats = []
    for n in range(count):
        data = 0
        chunk = rows_left[SLOTS_PER_BEAT * n:SLOTS_PER_BEAT * (n + 1)]
        for slot, row in enumerate(chunk):
            data |= result_slot(slice_number, row) << (16 * slot)
        beats.append((data, n == count - 1))
    return beats


def decode_result_beats(beats):
    """Slice numbers and rows of valid slots, in slot order."""
    entries = []
    for data, _last in beats:
        for slot in range(SLOTS_PER_BEAT):
            value = (data >> (16 * slot)) & 0xFFFF
            if value & 0x8000:
                entries.append(((value >> 10) & 7, value & 0x3FF))
    return entries


# reorder sort

def predicate_class(evaluated, passed):
    if evaluated == 0:
        return 2
    if passed == evaluated:
        return 1
    return 0


def runs_before(a, b, costs, counts):
    """True when predicate a must move ahead of predicate b."""
    eval_a, pass_a = counts.get(a, (0, 0))
    eval_b, pass_b = counts.get(b, (0, 0))
    class_a = predicate_class(eval_a, pass_a)
    class_b = predicate_class(eval_b, pass_b)
    if class_a != class_b:
        return class_a < class_b
    if class_a != 0:
        return False

    # key N / D compared as N(a) * D(b) < N(b) * D(a)
    num_a, den_a = costs[a] * eval_a, eval_a - pass_a
    num_b, den_b = costs[b] * eval_b, eval_b - pass_b
    return num_a * den_b < num_b * den_a


def sort_order(program, order, counts):
    """The order that a sort gives from a snapshot of order and counts.

    A bubble sort that swaps only on a strict comparison, so ties keep the
    snapshot order."""
    costs = [pred.cost & 0xFFFF for pred in program]
    result = list(order)
    for end in range(len(result) - 1, 0, -1):
        for i in range(end):
            if runs_before(result[i + 1], result[i], costs, counts):
                result[i], result[i + 1] = result[i + 1], result[i]
    return result


def encode_order(order):
    value = 0
    for k, index in enumerate(order):
        value |= (index & 7) << (3 * k)
    return value | ((len(order) & 0xF) << 24)


def decode_order(value):
    count = (value >> 24) & 0xF
    return [(value >> (3 * k)) & 7 for k in range(count)]


# slice predicate table

def table_image(program, order, codes=NO_CODES, stepping="a"):
    """The table words that a slice holds for a program and order: 32 in
    stepping A, and in B 40, with the code words at pt_addr 0x20 to 0x27.

    B writes an IN-list entry with signed = 0 and the full unsigned range as
    bounds, so that its range compare passes every row."""
    check_stepping(stepping)
    words = [0] * (32 if stepping == "a" else 40)
    for entry, index in enumerate(order):
        pred = program[index]
        inlist = stepping == "b" and pred.inlist
        control = (1 | ((pred.column & 3) << 2) | ((index & 7) << 4))
        if inlist:
            words[4 * entry] = control | (1 << 7) | ((pred.code_list & 1) << 8)
            words[4 * entry + 1] = 0
            words[4 * entry + 2] = MASK32
        else:
            words[4 * entry] = control | (int(pred.signed) << 1)
            words[4 * entry + 1] = pred.low & MASK32
            words[4 * entry + 2] = pred.high & MASK32
    if stepping == "b":
        words[32:40] = code_registers(codes)
    return words


def table_copy(program, order, codes=NO_CODES, stepping="a"):
    """The (pt_addr, word) pairs of a table copy, one per cycle: words 0 to 2
    of every entry, then in B the eight code words."""
    image = table_image(program, order, codes, stepping)
    writes = [(4 * entry + word, image[4 * entry + word])
              for entry in range(PREDICATES) for word in range(3)]
    if stepping == "b":
        writes += [(0x20 + i, image[32 + i])
                   for i in range(CODE_LISTS * CODES_PER_LIST)]
    return writes


# cluster

@dataclass
class BatchResult:
    number: int
    slice_number: int
    rows_left: list
    counts: dict
    order: list
    beats: list
    counted: bool


class Cluster:
    """Programs, order, reorder window and counters of one cluster.

    Timing is not modelled. A batch runs the order given by the caller or
    else the current one, and a sort result applies from the next batch.
    The stepping (a or b) decides the register fields: B keeps PRED_CTRL
    bits 5 and 4 and the eight CODE words, which A reads as 0."""

    def __init__(self, lanes=DEFAULT_LANES, stepping="a", revision=0):
        self.lanes = lanes
        self.stepping = check_stepping(stepping)
        self.revision = revision
        self.load_errors = LoadErrorCounter()
        self.register_reset()
        self.core_reset()

    def core_reset(self):
        self.load_errors.core_reset()
        self.program = self.committed
        self.codes = self.committed_codes
        self.order = enabled(self.program)
        self.batches = 0
        self.sorts = 0
        self.loaded = 0
        self._restart_window()

    def register_reset(self):
        self.load_errors.register_reset()
        self.shadow = [0] * (4 * PREDICATES)
        self.shadow_codes = [0] * (CODE_LISTS * CODES_PER_LIST)
        self.committed = make_program([])
        self.committed_codes = NO_CODES

    def _restart_window(self):
        self.window_batches = 0
        self.window_counts = {}

    # program

    def commit(self, program=None, codes=None):
        """Commit the shadow program, or the given one after writing it.

        Writing a program of predicates alone leaves the shadow codes as
        they are. Stepping A drops the IN-list fields and the codes, as its
        register file does."""
        if program is not None:
            self.shadow = [word & self._field_mask(4 * (slot % 4))
                           for slot, word in
                           enumerate(program_registers(program))]
        if codes is not None and self.stepping == "b":
            self.shadow_codes = code_registers(codes)
        self.committed = program_from_registers(self.shadow)
        self.committed_codes = codes_from_registers(self.shadow_codes)
        self.program = self.committed
        self.codes = self.committed_codes
        self.order = enabled(self.program)
        self._restart_window()

    def table_image(self):
        return table_image(self.program, self.order, self.codes,
                           self.stepping)

    # registers

    @staticmethod
    def _byte_mask(strobes):
        mask = 0
        for byte in range(4):
            if strobes >> byte & 1:
                mask |= 0xFF << (8 * byte)
        return mask

    def _code_slot(self, address):
        offset = address - ADDR_CODE_BASE
        if self.stepping == "b" and 0 <= offset < 4 * len(self.shadow_codes):
            return offset // 4
        return None

    def write(self, address, data, strobes=0xF):
        address &= 0xFFC
        if address == ADDR_COMMIT:
            if data & strobes & 1:
                self.commit()
            return
        mask = self._byte_mask(strobes)
        slot = self._code_slot(address)
        if slot is not None:
            self.shadow_codes[slot] = ((self.shadow_codes[slot] & ~mask)
                                       | (data & mask)) & MASK32
            return
        offset = address - ADDR_PRED_BASE
        if not 0 <= offset < 16 * PREDICATES:
            return
        slot = offset // 4
        merged = (self.shadow[slot] & ~mask) | (data & mask)
        self.shadow[slot] = merged & self._field_mask(offset % 16)

    def _field_mask(self, offset):
        return {PRED_CTRL: CTRL_MASKS[self.stepping],
                PRED_COST: 0xFFFF}.get(offset, MASK32)

    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUES[self.stepping]
        if address == ADDR_ORDER:
            return encode_order(self.order)
        if address == ADDR_BATCHES:
            return self.batches & MASK32
        if address == ADDR_SORTS:
            return self.sorts & 0xFFFF
        if address == ADDR_CONFIG:
            return config_value(self.lanes, self.stepping, self.revision)
        if address == ADDR_LOAD_ERRORS and self.revision >= ECO1_REVISION:
            return self.load_errors.count
        slot = self._code_slot(address)
        if slot is not None:
            return self.shadow_codes[slot]
        offset = address - ADDR_PRED_BASE
        if 0 <= offset < 16 * PREDICATES:
            return self.shadow[offset // 4]
        return 0

    # batches

    def run_batch(self, rows, ld_rows=None, order=None, counted=True):
        """Run one batch in load order. An uncounted batch (a slice that
        reports stale counts) leaves the window alone."""
        if ld_rows is None:
            ld_rows = len(rows)
        rows = list(rows[:batch_rows(ld_rows)])
        self.load_errors.batch(ld_rows, beat_count(ld_rows))
        used = list(self.order if order is None else order)
        rows_left, counts = run_passes(self.program, rows, used, self.codes)
        slice_number = self.loaded % SLICES
        result = BatchResult(self.loaded, slice_number, rows_left, counts,
                             used, result_beats(rows_left, slice_number),
                             counted)
        self.loaded += 1
        self.batches += 1
        if counted:
            self.count(counts)
        return result

    def malformed_batch(self, ld_rows, beats):
        """A batch of another beat count (ECO 1): it is counted in
        LOAD_ERRORS when the revision has the count, and takes its slice and
        a place in BATCHES. Its rows and so its result and reorder counts are
        undefined, so none are given, and the reorder window is left alone.
        Returns the slice number."""
        slice_number = self.loaded % SLICES
        if not batch_malformed(ld_rows, beats):
            raise ValueError("the batch is well formed; use run_batch")
        self.load_errors.batch(ld_rows, beats)
        self.loaded += 1
        self.batches += 1
        return slice_number

    def count(self, counts):
        for index, (evaluated, passed) in counts.items():
            old_evaluated, old_passed = self.window_counts.get(index, (0, 0))
            self.window_counts[index] = (old_evaluated + evaluated,
                                         old_passed + passed)
        self.window_batches += 1
        if self.window_batches == WINDOW:
            snapshot = dict(self.window_counts)
            self._restart_window()
            self.order = sort_order(self.program, self.order, snapshot)
            self.sorts += 1
