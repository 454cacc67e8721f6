# Tile schedule generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kgre import fixed, rate, rsqrt, tile  # noqa: E402

# Cell latencies in cycles after an operation's issue, as built in the RTL
ACCUMULATE = 3
INIT_READ = 2
EXTRACT = 4
WRITE = 5
OPERAND_READY = 6
RSQRT_READY = 10
SQUARE_READY = 12
RATE_READ = 5
CLAMP_READY = 7
RATE_TAIL = 9

# Limits
RSQRT_LOOP_LIMIT = 11
INTERVAL_LIMIT = 270
STEP_BITS = 9

SIZE = 8
OFF_COUNT = SIZE * (SIZE - 1) // 2

# Operand and result encodings of the control word
A_SLOT, A_W = 0, 1
B_SLOT, B_W, B_R = 0, 1, 2
INIT_ZERO, INIT_SLOT, INIT_DIAG, INIT_SQUARE = 0, 1, 2, 3
EXTRACT_NONE, EXTRACT_S, EXTRACT_L, EXTRACT_T, EXTRACT_W, EXTRACT_PIVOT, EXTRACT_Q = range(7)
EXTRACT_SHIFT = {EXTRACT_S: 16, EXTRACT_L: 13, EXTRACT_T: 17, EXTRACT_W: 12}

# Control word fields, least significant first
FIELDS = [
    ("op_valid", 1),
    ("a_from_w", 1),
    ("a_index", 5),
    ("b_source", 2),
    ("b_index", 5),
    ("b_conj", 1),
    ("subtract", 1),
    ("first", 1),
    ("last", 1),
    ("init_source", 2),
    ("init_index", 5),
    ("extract_kind", 3),
    ("dest_index", 5),
    ("rate_inject", 1),
    ("rate_last", 1),
]
WORD_BITS = sum(width for _, width in FIELDS)


def off_index(i, j):
    # Number the lower triangle column by column, as in the bus entry order
    return sum(SIZE - 1 - c for c in range(j)) + (i - j - 1)


class Term:
    def __init__(self, a, b, conj, reads):
        self.a = a
        self.b = b
        self.conj = conj
        self.reads = reads


class Run:
    def __init__(self, name, terms, subtract, init, init_reads, extract, dest, produces):
        self.name = name
        self.terms = terms
        self.subtract = subtract
        self.init = init
        self.init_reads = init_reads
        self.extract = extract
        self.dest = dest
        self.produces = produces
        self.start = None

    @property
    def last(self):
        return self.start + len(self.terms) - 1


def build_runs():
    # Enumerate the runs in the order of the specification
    runs = []
    for j in range(SIZE):
        if j > 0:
            for i in range(j, SIZE):
                terms = [Term((A_SLOT, off_index(i, k)), (B_SLOT, off_index(j, k)), True,
                              [("L", i, k), ("L", j, k)]) for k in range(j)]
                if i == j:
                    runs.append(Run(f"pivot {j}", terms, True, (INIT_DIAG, j), [("A", j, j)],
                                    EXTRACT_PIVOT, j, [("R", j), ("R2", j)]))
                else:
                    runs.append(Run(f"partial {i},{j}", terms, True, (INIT_SLOT, off_index(i, j)),
                                    [("A", i, j)], EXTRACT_S, off_index(i, j), [("S", i, j)]))
        for i in range(j + 1, SIZE):
            source = ("A", i, j) if j == 0 else ("S", i, j)
            terms = [Term((A_SLOT, off_index(i, j)), (B_R, j), False, [source, ("R", j)])]
            runs.append(Run(f"factor {i},{j}", terms, False, (INIT_ZERO, 0), [],
                            EXTRACT_L, off_index(i, j), [("L", i, j)]))
    for k in range(SIZE):
        for i in range(k + 1, SIZE):
            terms = []
            for m in range(k, i):
                if m == k:
                    terms.append(Term((A_SLOT, off_index(i, m)), (B_R, k), False,
                                      [("L", i, m), ("R", k)]))
                else:
                    terms.append(Term((A_SLOT, off_index(i, m)), (B_W, off_index(m, k)), False,
                                      [("L", i, m), ("W", m, k)]))
            runs.append(Run(f"partial inverse {i},{k}", terms, True, (INIT_ZERO, 0), [],
                            EXTRACT_T, off_index(i, k), [("T", i, k)]))
            terms = [Term((A_W, off_index(i, k)), (B_R, i), False, [("T", i, k), ("R", i)])]
            runs.append(Run(f"inverse {i},{k}", terms, False, (INIT_ZERO, 0), [],
                            EXTRACT_W, off_index(i, k), [("W", i, k)]))
    for k in range(SIZE - 1):
        terms = [Term((A_W, off_index(i, k)), (B_W, off_index(i, k)), True, [("W", i, k)])
                 for i in range(k + 1, SIZE)]
        runs.append(Run(f"diagonal {k}", terms, False, (INIT_SQUARE, k), [("R2", k)],
                        EXTRACT_Q, k, [("Q", k)]))
    return runs


def ready_offsets(run):
    # Give the cycle after the last term's issue from which each product is readable
    offsets = {}
    for value in run.produces:
        if value[0] == "R":
            offsets[value] = RSQRT_READY
        elif value[0] == "R2":
            offsets[value] = SQUARE_READY
        elif value[0] == "Q":
            offsets[value] = EXTRACT
        else:
            offsets[value] = OPERAND_READY
    return offsets


def initial_ready():
    ready = {("R", 0): 0, ("R2", 0): 0}
    for i in range(SIZE):
        for j in range(i + 1):
            ready[("A", i, j)] = 0
    return ready


def producers(runs):
    table = {}
    for run in runs:
        for value in run.produces:
            table[value] = run
    return table


def heights(runs):
    # Find the longest latency path from each run's start to the end of the work
    made_by = producers(runs)
    users = {run.name: [] for run in runs}
    for run in runs:
        for index, term in enumerate(run.terms):
            for value in term.reads:
                if value in made_by:
                    users[made_by[value].name].append((run, index, value))
        for value in run.init_reads:
            if value in made_by:
                users[made_by[value].name].append((run, -INIT_READ, value))
    height = {}

    def visit(run):
        if run.name in height:
            return height[run.name]
        best = len(run.terms)
        offsets = ready_offsets(run)
        for user, index, value in users[run.name]:
            best = max(best, len(run.terms) - 1 + offsets[value] - index + visit(user))
        height[run.name] = best
        return best

    for run in runs:
        visit(run)
    return height


def earliest_start(run, ready):
    # Return the first cycle at which every term of the run can issue back to back
    start = 0
    for index, term in enumerate(run.terms):
        for value in term.reads:
            if value not in ready:
                return None
            start = max(start, ready[value] - index)
    for value in run.init_reads:
        if value not in ready:
            return None
        start = max(start, ready[value] - INIT_READ)
    return start


def list_schedule(runs, order_key):
    ready = initial_ready()
    pending = list(runs)
    cycle = 0
    while pending:
        choices = []
        for run in pending:
            start = earliest_start(run, ready)
            if start is not None and start <= cycle:
                choices.append(run)
        if not choices:
            cycle += 1
            continue
        run = max(choices, key=order_key)
        run.start = cycle
        pending.remove(run)
        for value, offset in ready_offsets(run).items():
            ready[value] = run.last + offset
        cycle += len(run.terms)
    return cycle


def schedule(runs):
    # Try a few priority orders and keep the shortest schedule
    height = heights(runs)
    orders = [
        lambda run: (height[run.name], -len(run.terms)),
        lambda run: (height[run.name], len(run.terms)),
        lambda run: (height[run.name] + len(run.terms), -len(run.terms)),
    ]
    best = None
    for order in orders:
        length = list_schedule(runs, order)
        if best is None or length < best[0]:
            best = (length, [run.start for run in runs])
    for run, start in zip(runs, best[1]):
        run.start = start
    return best[0]


def place_inject(runs, steps):
    # Feed R7^2 to the rate unit as layer 7 in a cycle free of extracted layers
    pivot = next(run for run in runs if run.name == f"pivot {SIZE - 1}")
    taken = {run.last for run in runs if run.extract == EXTRACT_Q}
    earliest = pivot.last + SQUARE_READY - RATE_READ
    earliest = max(earliest, pivot.last + CLAMP_READY - RATE_READ)
    for cycle in range(earliest, steps):
        if cycle not in taken:
            return cycle
    raise SystemExit("no cycle left to feed layer 7 to the rate unit")


def control_words(runs, steps, inject):
    words = [dict() for _ in range(steps)]
    for run in runs:
        for index, term in enumerate(run.terms):
            word = words[run.start + index]
            assert "op_valid" not in word, f"two operations at step {run.start + index}"
            word["op_valid"] = 1
            word["a_from_w"] = int(term.a[0] == A_W)
            word["a_index"] = term.a[1]
            word["b_source"] = term.b[0]
            word["b_index"] = term.b[1]
            word["b_conj"] = int(term.conj)
            word["subtract"] = int(run.subtract)
            if index == 0:
                word["first"] = 1
                word["init_source"] = run.init[0]
                word["init_index"] = run.init[1]
            if index == len(run.terms) - 1:
                word["last"] = 1
                word["extract_kind"] = run.extract
                word["dest_index"] = run.dest
    words[inject]["rate_inject"] = 1
    layers = sorted([run.last for run in runs if run.extract == EXTRACT_Q] + [inject])
    words[layers[-1]]["rate_last"] = 1
    return words


def pack(word):
    value = 0
    position = 0
    for name, width in FIELDS:
        field = word.get(name, 0)
        assert 0 <= field < 1 << width, (name, field)
        value |= field << position
        position += width
    return value


def unpack(value):
    word = {}
    position = 0
    for name, width in FIELDS:
        word[name] = (value >> position) & ((1 << width) - 1)
        position += width
    return word


def check_dependencies(runs, steps, inject):
    # Check every read against the cycle its value is written, and the hazards between groups
    ready = initial_ready()
    for run in sorted(runs, key=lambda run: run.start):
        for value, offset in ready_offsets(run).items():
            ready[value] = run.last + offset
    failures = []
    for run in runs:
        for index, term in enumerate(run.terms):
            for value in term.reads:
                if ready[value] > run.start + index:
                    failures.append(f"{run.name} term {index} reads {value} before it is written")
        for value in run.init_reads:
            if ready[value] > run.start + INIT_READ:
                failures.append(f"{run.name} starts from {value} before it is written")
        swapped = run.init[0] in (INIT_SLOT, INIT_DIAG) or run.init == (INIT_SQUARE, 0)
        if swapped and run.start + INIT_READ > steps - 1:
            failures.append(f"{run.name} reads its start value after the next group is loaded")
        for value in run.init_reads:
            if value[0] == "R2" and run.start + INIT_READ >= steps + ready[value]:
                failures.append(f"{run.name} reads {value} after the next group writes it")
        if run.extract in (EXTRACT_S, EXTRACT_L) and run.last + WRITE > steps - 1:
            failures.append(f"{run.name} writes a slot after the next group is loaded")
        if run.extract == EXTRACT_PIVOT and run.last + CLAMP_READY > steps - 1:
            failures.append(f"{run.name} sets the clamp flag after the next group starts")
        if run.extract == EXTRACT_PIVOT and run.last + SQUARE_READY > steps:
            failures.append(f"{run.name} writes R or R^2 after the next group starts")
    for run in runs:
        if run.extract in (EXTRACT_T, EXTRACT_W):
            writes = [other.last + WRITE for other in runs
                      if other.extract in (EXTRACT_T, EXTRACT_W) and other.dest == run.dest]
            if run.last + WRITE >= steps + min(writes):
                failures.append(f"{run.name} writes W after the next group writes it")
    layers = sorted([run.last for run in runs if run.extract == EXTRACT_Q] + [inject])
    pivots = [run.last for run in runs if run.extract == EXTRACT_PIVOT]
    if layers[0] != inject:
        failures.append("layer 7 is not the first layer to reach the rate unit")
    if layers[0] + RATE_READ > steps - 1:
        failures.append("the rate unit takes the group's header after the next group is loaded")
    if layers[0] + RATE_READ < max(pivots) + CLAMP_READY:
        failures.append("the rate unit takes the clamp flag before the last pivot")
    if layers[-1] + RATE_READ + RATE_TAIL >= steps + layers[0] + RATE_READ:
        failures.append("the rate unit is still busy when the next group's first layer arrives")
    if RSQRT_READY > RSQRT_LOOP_LIMIT:
        failures.append(f"rsqrt loop of {RSQRT_READY} cycles exceeds {RSQRT_LOOP_LIMIT}")
    for run in runs:
        if any(run.start + index >= steps for index in range(len(run.terms))):
            failures.append(f"{run.name} runs past the last step")
    return failures


class Machine:
    """Registers of one tile, written at the end of a cycle and read in later cycles."""

    def __init__(self):
        self.off = [None] * OFF_COUNT
        self.diag = [None] * SIZE
        self.w = [None] * OFF_COUNT
        self.r = [None] * SIZE
        self.r2 = [None] * SIZE
        self.noise = None
        self.clamp = None
        self.writes = {}

    def at_end(self, cycle, action):
        self.writes.setdefault(cycle, []).append(action)

    def settle(self, cycle):
        for action in self.writes.pop(cycle - 1, []):
            action()

    def load(self, matrix, noise):
        # Move a group into the working registers, with its first pivot's rsqrt done
        slots = tile.load_slots(matrix)
        for i in range(SIZE):
            self.diag[i] = slots[i][i][0]
            for j in range(i):
                value = slots[i][j]
                if j == 0:
                    value = fixed.c_saturate(value, 18)
                self.off[off_index(i, j)] = value
        d = fixed.clamp(slots[0][0][0], 4 * noise, rsqrt.D_MAX)
        self.r[0], self.r2[0] = rsqrt.rsqrt(d)
        self.noise = noise
        self.clamp = slots[0][0][0] < 4 * noise


def run_groups(words, steps, groups):
    # Execute the table cycle by cycle for back-to-back groups and return what reaches the rate unit
    machine = Machine()
    results = [dict() for _ in groups]
    flight = {}
    acc = None
    machine.load(groups[0][0], groups[0][1])
    for cycle in range(steps * len(groups) + EXTRACT + RATE_READ + 2):
        machine.settle(cycle)
        group, step = divmod(cycle, steps)
        if step == steps - 1 and group + 1 < len(groups):
            matrix, noise, _ = groups[group + 1]
            machine.at_end(cycle, lambda m=matrix, n=noise: machine.load(m, n))
        word = words[step] if group < len(groups) else {}
        flight[cycle] = {"word": word, "group": group}

        # Read the operands at issue
        if word.get("op_valid"):
            a = machine.w[word["a_index"]] if word["a_from_w"] else machine.off[word["a_index"]]
            if word["b_source"] == B_SLOT:
                b = machine.off[word["b_index"]]
            elif word["b_source"] == B_W:
                b = machine.w[word["b_index"]]
            else:
                b = (machine.r[word["b_index"]], 0)
            assert a is not None and b is not None, f"unwritten operand at cycle {cycle}"
            if word["b_conj"]:
                b = fixed.c_conj(b)
            flight[cycle]["product"] = tile.multiply(a, b)

        # Read the start value two cycles later
        entry = flight.get(cycle - INIT_READ)
        if entry and entry["word"].get("first"):
            source, index = entry["word"]["init_source"], entry["word"]["init_index"]
            if source == INIT_ZERO:
                entry["init"] = (0, 0)
            elif source == INIT_SLOT:
                entry["init"] = fixed.c_scale(machine.off[index], 1 << 16)
            elif source == INIT_DIAG:
                entry["init"] = (machine.diag[index] << 16, 0)
            else:
                entry["init"] = (machine.r2[index], 0)

        # Accumulate
        entry = flight.get(cycle - ACCUMULATE)
        if entry and entry["word"].get("op_valid"):
            base = entry["init"] if entry["word"]["first"] else acc
            acc = tile.accumulate(base, entry["product"], subtract=bool(entry["word"]["subtract"]))
            entry["acc"] = acc

        # Extract and write back
        entry = flight.get(cycle - EXTRACT)
        if entry and entry["word"].get("last"):
            extract(machine, entry["word"], entry["acc"], cycle, results[entry["group"]])

        # Feed the rate unit
        entry = flight.pop(cycle - RATE_READ, None)
        if entry and entry["word"].get("rate_inject"):
            results[entry["group"]]["clamp"] = machine.clamp
            results[entry["group"]][f"layer {SIZE - 1}"] = machine.r2[SIZE - 1]
    return results


def extract(machine, word, acc, cycle, result):
    kind = word["extract_kind"]
    dest = word["dest_index"]
    issue = cycle - EXTRACT
    if kind in EXTRACT_SHIFT:
        value = tile.extract(acc, EXTRACT_SHIFT[kind])
        target = machine.off if kind in (EXTRACT_S, EXTRACT_L) else machine.w
        machine.at_end(issue + WRITE, lambda: target.__setitem__(dest, value))
    elif kind == EXTRACT_PIVOT:
        pivot = fixed.round_shift(acc[0], 16)
        d = fixed.clamp(pivot, 4 * machine.noise, rsqrt.D_MAX)
        clamped = pivot < 4 * machine.noise
        r, r2 = rsqrt.rsqrt(d)
        machine.at_end(issue + CLAMP_READY - 1, lambda: setattr(machine, "clamp", machine.clamp or clamped))
        machine.at_end(issue + RSQRT_READY - 1, lambda: machine.r.__setitem__(dest, r))
        machine.at_end(issue + SQUARE_READY - 1, lambda: machine.r2.__setitem__(dest, r2))
    elif kind == EXTRACT_Q:
        result[f"layer {dest}"] = max(acc[0], 0)


def random_matrix(generator):
    # Draw a Hermitian matrix with a strong diagonal, in 16-bit Gram entries
    matrix = [[None] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        matrix[i][i] = (generator.randint(4000, 32767), 0)
        for j in range(i):
            matrix[i][j] = (generator.randint(-3000, 3000), generator.randint(-3000, 3000))
    return matrix


def check_function(words, steps, count):
    # Run back-to-back random groups through the table and compare with the model
    generator = random.Random(7)
    groups = []
    for _ in range(count):
        groups.append((random_matrix(generator), generator.randint(64, 2048),
                       generator.randint(1, 4000)))
    results = run_groups(words, steps, groups)
    failures = []
    for number, ((matrix, noise, cap), result) in enumerate(zip(groups, results)):
        trace = tile.evaluate(matrix, noise, cap)
        layers = [result.get(f"layer {k}") for k in range(SIZE)]
        if layers != trace.Q:
            failures.append(f"group {number}: layers {layers} against the model's {trace.Q}")
            continue
        rates = [rate.layer_rate(noise, q, cap) for q in layers]
        if rate.sum_rate(rates) != trace.sum_rate or result.get("clamp") != trace.clamp:
            failures.append(f"group {number}: sum rate or clamp flag differs from the model")
    return failures


def emit(words, steps, path):
    width = WORD_BITS
    digits = (width + 3) // 4
    lines = [
        "// Tile schedule table, generated by model/tile_schedule.py",
        "",
        "module kgre_tile_schedule (",
        f"  input  logic [{STEP_BITS - 1}:0] step,",
        "  output logic       final_step,",
    ]
    ports = []
    for name, field_width in FIELDS:
        if field_width == 1:
            ports.append(f"  output logic       {name}")
        else:
            ports.append(f"  output logic [{field_width - 1}:0] {name}")
    lines.append(",\n".join(ports))
    lines += [
        ");",
        "",
        f"  logic [{width - 1}:0] word;",
        "",
        "  // Look up the control word of each step",
        "  always_comb begin",
        "    case (step)",
    ]
    for step, word in enumerate(words):
        lines.append(f"      {STEP_BITS}'d{step}: word = {width}'h{pack(word):0{digits}x};")
    lines += [
        f"      default: word = {width}'h{0:0{digits}x};",
        "    endcase",
        "  end",
        "",
        "  // Split the word into its fields",
    ]
    names = [name for name, _ in reversed(FIELDS)]
    lines.append("  assign {" + ", ".join(names) + "} = word;")
    lines += [
        "",
        f"  assign final_step = (step == {STEP_BITS}'d{steps - 1});",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Schedule the tile's cell operations")
    parser.add_argument("--output", default=None, help="generated table (default rtl/kgre_tile_schedule.sv)")
    parser.add_argument("--groups", type=int, default=6, help="back-to-back groups to check against the model")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    output = arguments.output or os.path.join(root, "rtl", "kgre_tile_schedule.sv")

    runs = build_runs()
    terms = sum(len(run.terms) for run in runs)
    print(f"enumerated {len(runs)} runs of {terms} operations")
    if terms != 252:
        raise SystemExit(f"expected 252 operations, found {terms}")

    steps = schedule(runs)
    inject = place_inject(runs, steps)
    words = control_words(runs, steps, inject)
    print(f"scheduled {terms} operations in {steps} steps, {steps - terms} idle")

    failures = check_dependencies(runs, steps, inject)
    print(f"checked dependencies and hazards between groups: {len(failures)} failures")
    decoded = [unpack(pack(word)) for word in words]
    failures += check_function(decoded, steps, arguments.groups)
    print(f"ran {arguments.groups} back-to-back groups against the model")
    for failure in failures:
        print(f"FAIL {failure}")

    print(f"rsqrt loop: {RSQRT_READY} cycles from the last term's issue, "
          f"{RSQRT_READY - ACCUMULATE} from its accumulate, to R at the operand input")
    print(f"FIGURE tile_rsqrt_loop_cycles {RSQRT_READY}")
    print(f"FIGURE tile_initiation_interval {steps}")
    if steps > INTERVAL_LIMIT:
        failures.append(f"initiation interval {steps} exceeds {INTERVAL_LIMIT}")
        print(f"FAIL initiation interval {steps} exceeds {INTERVAL_LIMIT}")
    if failures:
        sys.exit(1)
    emit(words, steps, output)
    print(f"wrote {os.path.relpath(output, root)}")


if __name__ == "__main__":
    main()
