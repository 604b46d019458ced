import argparse
import os
import sys

LATENCY = 5
SEED_DELAY = 7          # a seed or clamp of a result is an operand this many cycles after the producer issues
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, os.pardir)
OUTPUT = os.path.join(ROOT, "rtl", "kalman_program.v")

# SOURCES
SPECIAL = {
    "ZERO": 32, "HALF": 33, "ONE": 34, "TWO": 35, "QUARTER": 36, "Q": 37, "R": 38,
    "FII": 39, "FQQ": 40, "FIQ": 41, "FYI": 42, "FYQ": 43,
    "XI_PREV": 44, "XQ_PREV": 45, "XI_CUR": 46, "XQ_CUR": 47, "XI_NEXT": 48, "XQ_NEXT": 49, "YQ_CUR": 50,
    "SEED_NOW": 51, "SEED_HELD": 52, "CLAMP_NOW": 53, "CLAMP_HELD": 54,
}
STATE = ["th0", "th1", "th2", "P00", "P01", "P02", "P11", "P12", "P22"]
FIXED = {name: index for index, name in enumerate(STATE)}
FIXED.update({"a_r": 9, "a_i": 10, "m0": 28, "m1": 29, "m2": 30})
TEMPORARY = list(range(11, 28)) + [31]
TAP_PART = {"hg": 1, "gr": 2, "ph": 3, "tq": 4}
# load word w writes these registers at the end of cycle w + 1
LOADED = {0: ["th0", "th1", "th2", "P00"], 1: ["P01", "P02", "P11", "P12"], 2: ["P22"]}


class Op:
    def __init__(self, name, a, b, c, destination=None, negate_a=False, negate_c=False, check=True,
                 capture=False, clamp=False, mirror=False, tap=None, positive=False):
        self.name = name
        self.sources = [a, b, c]
        self.destination = destination or name
        self.negate_a = negate_a
        self.negate_c = negate_c
        self.check = check
        self.capture = capture
        self.clamp = clamp
        self.mirror = mirror
        self.tap = tap
        self.positive = positive
        self.issue = None


def is_special(source):
    return source in SPECIAL or source in ("SEED", "CLAMP")


# PROGRAMS
def gain_program():
    return [
        Op("t1", "FIQ", "FIQ", "ZERO"),
        Op("det", "FII", "FQQ", "t1", negate_c=True, capture=True),
        Op("c1", "CLAMP", "SEED", "TWO", negate_a=True),
        Op("y1", "SEED", "c1", "ZERO"),
        Op("c2", "CLAMP", "y1", "TWO", negate_a=True),
        Op("rdet", "y1", "c2", "ZERO"),
        Op("t2", "FIQ", "FYQ", "ZERO"),
        Op("nr", "FYI", "FQQ", "t2", negate_c=True),
        Op("t3", "FII", "FYQ", "ZERO"),
        Op("ni", "FIQ", "FYI", "t3", negate_c=True),
        Op("a_r", "nr", "rdet", "ZERO"),
        Op("a_i", "ni", "rdet", "ZERO"),
    ]


def tap_ops():
    return [
        Op("hg", "HALF", "m0", "ONE", negate_a=True, check=False, tap="hg"),
        Op("gr", "m0", "HALF", "ZERO", check=False, tap="gr"),
        Op("ph", "m1", "HALF", "ZERO", check=False, tap="ph"),
        Op("tq", "m2", "QUARTER", "ZERO", check=False, tap="tq"),
    ]


def update_program():
    ops = []
    for pair in ("PREV", "CUR", "NEXT"):
        ops += [
            Op("ci_" + pair, "a_i", "XQ_" + pair, "ZERO"),
            Op("xpi_" + pair, "a_r", "XI_" + pair, "ci_" + pair, negate_c=True),
            Op("cq_" + pair, "a_i", "XI_" + pair, "ZERO"),
            Op("xpq_" + pair, "a_r", "XQ_" + pair, "cq_" + pair),
        ]
    ops += [
        Op("older", "HALF", "xpq_PREV", "ZERO", negate_a=True),
        Op("d", "xpq_NEXT", "HALF", "older"),
        Op("z", "YQ_CUR", "ONE", "xpq_CUR", negate_c=True),
    ]
    # h0 = xpq_CUR, h1 = -xpi_CUR, h2 = d
    h = [("xpq_CUR", False), ("xpi_CUR", True), ("d", False)]
    for i in range(3):
        ops.append(Op("q%d" % i, "Q", "ONE", "P%d%d" % (i, i), destination="P%d%d" % (i, i)))

    def covariance(i, j):
        return "P%d%d" % (min(i, j), max(i, j))

    for i in range(3):
        previous = "ZERO"
        for j in range(3):
            name = "u%d_%d" % (i, j) if j < 2 else "u%d" % i
            source, negate = h[j]
            ops.append(Op(name, source, covariance(i, j), previous, negate_a=negate))
            previous = name
    previous = "z"
    for i in range(3):
        name = "e_%d" % i if i < 2 else "e"
        source, negate = h[i]
        ops.append(Op(name, source, "th%d" % i, previous, negate_a=not negate))
        previous = name
    previous = "R"
    for i in range(3):
        name = "s_%d" % i if i < 2 else "S"
        source, negate = h[i]
        ops.append(Op(name, source, "u%d" % i, previous, negate_a=negate, capture=(i == 2), clamp=(i == 2),
                      positive=(i == 2)))
        previous = name
    ops += [
        Op("c1", "CLAMP", "SEED", "TWO", negate_a=True),
        Op("y1", "SEED", "c1", "ZERO"),
        Op("c2", "CLAMP", "y1", "TWO", negate_a=True),
        Op("s", "y1", "c2", "ZERO"),
    ]
    for i in range(3):
        ops.append(Op("K%d" % i, "u%d" % i, "s", "ZERO"))
    for i in range(3):
        ops.append(Op("th%d_new" % i, "K%d" % i, "e", "th%d" % i, destination="th%d" % i, mirror=True))
    for i, j in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)):
        ops.append(Op("P%d%d_new" % (i, j), "K%d" % i, "u%d" % j, "P%d%d" % (i, j),
                      destination="P%d%d" % (i, j), negate_a=True, positive=(i == j)))
    return ops + tap_ops()


# SCHEDULING
def schedule(ops, start_of):
    """List scheduling, one issue a cycle. start_of gives the first cycle a named input can be read."""
    versions = {}
    for op in ops:
        versions.setdefault(op.destination, []).append(op)
    # a source names the latest earlier op writing it, else an input
    order = {op: index for index, op in enumerate(ops)}
    depends = {}
    for op in ops:
        op.resolved = []
        for source in op.sources:
            writers = [w for w in versions.get(source, []) if order[w] < order[op]]
            op.resolved.append(writers[-1] if writers and not is_special(source) else None)
        depends[op] = [dep for dep in op.resolved if dep is not None]

    seed_producer = [op for op in ops if op.capture]

    # priority: longest path to the end
    priority = {}
    for op in reversed(ops):
        users = [u for u in ops if op in depends[u]]
        tail = max([priority[u] for u in users], default=0)
        extra = SEED_DELAY if op.capture else LATENCY
        seed_users = [u for u in ops if op.capture and ("SEED" in u.sources or "CLAMP" in u.sources)]
        tail = max([tail] + [priority[u] for u in seed_users])
        priority[op] = tail + extra
        if op.tap:
            priority[op] = 0

    def earliest(op):
        cycle = 0
        for source in op.sources:
            if source in start_of:
                cycle = max(cycle, start_of[source])
        for dep in depends[op]:
            if dep.issue is None:
                return None
            cycle = max(cycle, dep.issue + LATENCY)
        if "SEED" in op.sources or "CLAMP" in op.sources:
            if seed_producer[0].issue is None:
                return None
            cycle = max(cycle, seed_producer[0].issue + SEED_DELAY)
        # a final write of a named register waits for every read of the value it replaces
        return cycle

    pending = list(ops)
    cycle = 0
    while pending:
        ready = []
        for op in pending:
            first = earliest(op)
            if first is not None and first <= cycle and war_ok(op, cycle, ops, depends):
                ready.append(op)
        if ready:
            chosen = max(ready, key=lambda op: (priority[op], -order[op]))
            chosen.issue = cycle
            pending.remove(chosen)
        cycle += 1
        if cycle > 400:
            raise RuntimeError("schedule did not converge")
    return depends


def war_ok(op, cycle, ops, depends):
    # A named register may be rewritten only after every read of its current value has issued.
    if op.destination not in FIXED:
        return True
    for other in ops:
        if other is op:
            continue
        if op.destination in other.sources and other.issue is None:
            # a reader of the earlier value must go first, unless it reads this op's result
            if op not in depends[other]:
                return False
    return True


# ALLOCATION AND CHECKS
def allocate(ops, depends):
    register = {}
    busy = {index: -1 for index in TEMPORARY}   # cycle of the last read of the value held
    values = sorted([op for op in ops if op.destination not in FIXED], key=lambda op: op.issue)
    for op in values:
        write = op.issue + LATENCY
        readers = [u for u in ops if op in depends[u]]
        last = max([u.issue for u in readers], default=write)
        for index in TEMPORARY:
            if busy[index] <= write:
                register[op] = index
                busy[index] = last
                break
        else:
            raise RuntimeError("out of registers at " + op.name)
    for op in ops:
        if op.destination in FIXED:
            register[op] = FIXED[op.destination]
    return register


def check(ops, depends, register, start_of, name):
    issue_cycles = [op.issue for op in ops]
    assert len(set(issue_cycles)) == len(issue_cycles), name + ": two issues in one cycle"
    writes = {}
    for op in ops:
        writes.setdefault(op.issue + LATENCY, []).append(op)
    for op in ops:
        for dep in depends[op]:
            assert op.issue >= dep.issue + LATENCY, "%s: %s reads %s too early" % (name, op.name, dep.name)
            # no other write to the register between the producer's write and this read
            for other in ops:
                if other is dep or register[other] != register[dep]:
                    continue
                write = other.issue + LATENCY
                assert not (dep.issue + LATENCY <= write < op.issue), \
                    "%s: %s overwritten before %s reads it" % (name, dep.name, op.name)
        for source in op.sources:
            if source in start_of:
                assert op.issue >= start_of[source], "%s: %s reads %s before it is loaded" % (name, op.name, source)
                # an input register must not be overwritten by this program before it is read
                for other in ops:
                    if register[other] == FIXED.get(source, -1) and other not in depends[op]:
                        assert other.issue + LATENCY >= op.issue, \
                            "%s: %s reads %s after it was replaced" % (name, op.name, source)
    for op in ops:
        if "SEED" in op.sources:
            producer = [p for p in ops if p.capture][0]
            assert op.issue >= producer.issue + SEED_DELAY


# ROM WORDS
FIELDS = [
    ("issue", 1), ("a_source", 6), ("a_negate", 1), ("a_bypass", 1), ("b_source", 6), ("b_bypass", 1),
    ("c_source", 6), ("c_negate", 1), ("c_bypass", 1), ("destination", 5), ("write", 1), ("mirror", 1),
    ("check", 1), ("positive", 1), ("capture", 1), ("clamp", 1), ("tap_part", 3), ("load", 1), ("load_word", 2),
    ("store", 1), ("pair_read", 1), ("tap_send", 1), ("last", 1),
]


def source_code(op, slot, register):
    source = op.sources[slot]
    if source in ("SEED", "CLAMP"):
        now = op.issue == op.program_seed_issue + SEED_DELAY
        return SPECIAL[source + ("_NOW" if now else "_HELD")], 0
    if source in SPECIAL:
        return SPECIAL[source], 0
    dep = op.resolved[slot]
    if dep is None:
        return FIXED[source], 0
    return register[dep], int(op.issue == dep.issue + LATENCY)


def words(ops, depends, register, extra, length):
    table = [dict() for _ in range(length)]
    seed_issue = [op.issue for op in ops if op.capture]
    for op in ops:
        op.program_seed_issue = seed_issue[0] if seed_issue else None
        word = table[op.issue]
        word["issue"] = 1
        for slot, prefix in enumerate("abc"):
            code, bypass = source_code(op, slot, register)
            word[prefix + "_source"] = code
            word[prefix + "_bypass"] = bypass
        word["a_negate"] = int(op.negate_a)
        word["c_negate"] = int(op.negate_c)
        word["destination"] = register[op]
        word["write"] = 0 if op.tap else 1
        word["mirror"] = int(op.mirror)
        word["check"] = int(op.check)
        word["positive"] = int(op.positive)
        word["capture"] = int(op.capture)
        word["clamp"] = int(op.clamp)
        word["tap_part"] = TAP_PART[op.tap] if op.tap else 0
    for cycle, fields in extra:
        table[cycle].update(fields)
    table[length - 1]["last"] = 1
    return table


def pack(word):
    value = 0
    for field, width in FIELDS:
        value = (value << width) | (word.get(field, 0) & ((1 << width) - 1))
    return value


def build():
    programs = []

    # gain estimate: inputs are specials
    ops = gain_program()
    depends = schedule(ops, {})
    register = allocate(ops, depends)
    check(ops, depends, register, {}, "gain")
    last_issue = max(op.issue for op in ops)
    length = last_issue + LATENCY + 2
    programs.append(("GAIN", words(ops, depends, register, [(length - 1, {})], length), {}))

    # update: the scaled pairs start before the state load, so the load begins where its first value is
    # needed no earlier than the pair values; the store follows the last result
    best = None
    for load in range(0, 8):
        start_of = {}
        for word_index, names in LOADED.items():
            for name in names:
                start_of[name] = load + word_index + 2
        ops = update_program()
        depends = schedule(ops, start_of)
        finals = [op for op in ops if op.name.endswith("_new")]
        store = max(op.issue for op in finals) + LATENCY + 1
        if best is None or store + 3 - load < best[0]:
            best = (store + 3 - load, load)
    load = best[1]
    start_of = {}
    for word_index, names in LOADED.items():
        for name in names:
            start_of[name] = load + word_index + 2
    ops = update_program()
    depends = schedule(ops, start_of)
    register = allocate(ops, depends)
    check(ops, depends, register, start_of, "update")
    finals = [op for op in ops if op.name.endswith("_new")]
    taps = [op for op in ops if op.tap]
    for tap in taps:
        for final in finals:
            if final.mirror:
                assert tap.issue <= final.issue + LATENCY, "tap part reads a mirror after it changed"
    store = max(op.issue for op in finals) + LATENCY + 1
    tap_send = max(op.issue for op in taps) + LATENCY + 2
    length = max(store + 3, tap_send + 1)
    assert store + 3 - load <= 96
    extra = [(0, {"pair_read": 1}), (load, {"load": 1, "load_word": 0}), (load + 1, {"load": 1, "load_word": 1}),
             (load + 2, {"load": 1, "load_word": 2}), (store, {"store": 1}), (tap_send, {"tap_send": 1})]
    update_words = words(ops, depends, register, extra, length)
    programs.append(("UPDATE", update_words, {"store": store, "load": load, "length": store + 3 - load,
                                              "ops": len(ops)}))

    # tail: taps of the last stored update of the bank
    ops = tap_ops()
    depends = schedule(ops, {})
    register = allocate(ops, depends)
    tap_send = max(op.issue for op in ops) + LATENCY + 2
    programs.append(("TAIL", words(ops, depends, register, [(tap_send, {"tap_send": 1})], tap_send + 1), {}))
    return programs


def verilog(programs):
    width = sum(w for _, w in FIELDS)
    lines = []
    lines.append("// Microcode of the Kalman engine, one word per issue cycle, written by kalman_program.py.")
    lines.append("module kalman_program (")
    lines.append("    input  wire [1:0] routine,")
    lines.append("    input  wire [6:0] step,")
    outputs = []
    for field, bits in FIELDS:
        outputs.append("    output wire%s %s" % ("" if bits == 1 else " [%d:0]" % (bits - 1), field))
    lines.append(",\n".join(outputs))
    lines.append(");")
    lines.append("")
    lines.append("    // routines: 0 gain estimate, 1 update, 2 taps of the last update of a bank")
    lines.append("    reg [%d:0] word;" % (width - 1))
    lines.append("")
    lines.append("    always @(*) begin")
    lines.append("        case ({routine, step})")
    for number, (name, table, _) in enumerate(programs):
        lines.append("            // %s" % name)
        for step, word in enumerate(table):
            lines.append("            {2'd%d, 7'd%d}: word = %d'h%0*X;" % (number, step, width, (width + 3) // 4, pack(word)))
    lines.append("            default: word = %d'd0;" % width)
    lines.append("        endcase")
    lines.append("    end")
    lines.append("")
    position = width
    for field, bits in FIELDS:
        position -= bits
        if bits == 1:
            lines.append("    assign %s = word[%d];" % (field, position))
        else:
            lines.append("    assign %s = word[%d:%d];" % (field, position + bits - 1, position))
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", [(name, len(table)) for name, table, _ in programs]


def main():
    parser = argparse.ArgumentParser(description="Schedule the Kalman engine and write rtl/kalman_program.v")
    parser.add_argument("--check", action="store_true", help="compare with the committed ROM only")
    parser.add_argument("--listing", action="store_true")
    arguments = parser.parse_args()
    programs = build()
    text, starts = verilog(programs)
    info = programs[1][2]
    print("program lengths:", ", ".join("%s %d" % s for s in starts))
    print("update: %d operations, load starts at cycle %d, store at cycle %d, load to end of store %d cycles"
          % (info["ops"], info["load"], info["store"], info["length"]))
    if arguments.listing:
        for name, table, _ in programs:
            print(name)
            for cycle, word in enumerate(table):
                print("%3d %s" % (cycle, {k: v for k, v in word.items() if v}))
    if arguments.check:
        with open(OUTPUT) as handle:
            if handle.read() != text:
                print("rtl/kalman_program.v differs from the generated text")
                return 1
        return 0
    with open(OUTPUT, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
