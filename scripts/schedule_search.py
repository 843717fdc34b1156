#!/usr/bin/env python3
"""Search of the two-lane plane path's offset patterns for the smallest plane latency, by FMA latency and reciprocal growth."""
import argparse
import itertools
import sys
import time

INTERVAL = 9
SLOT_HOLD = 9
RECIP_STAGES = 12
R_DELAY = 2 * INTERVAL
FIRST_E_START = 1
LATENCY_LIMIT = 46
UNBOUNDED = 10 ** 6

# Rules that the search keeps, each of which can be dropped to see what it costs
RULES = {
    "hold": "a slot register is read within nine cycles of its load",
    "lanes": "a values on lane 0 and b values on lane 1, one slot of each lane per offset",
    "context": "the next triangle's E job rewrites the eye context only after the R job's last read",
    "rdet": "1/det is read before the next triangle's reciprocal replaces it",
    "gather": "an R job's twelve results are written from the gather registers before the next job's land",
    "scale": "sx and sy are read within one job interval of their broadcast load",
}

PLANES = ("z", "q", "w1", "w2")
RELEASE_13 = (0, 4, 8, 10, 11, 12, 14, 15, 16)


class Job:
    def __init__(self, name):
        self.name = name
        self.ops = []
        self.reads = {}
        self.side = {}
        self.rdet = set()
        self.eye = {}
        self.results = []
        self.scale = {}

    def add(self, op, reads=(), side=None, rdet=False, eye=()):
        self.ops.append(op)
        self.reads[op] = list(reads)
        self.side[op] = side
        if rdet:
            self.rdet.add(op)
        self.eye[op] = list(eye)


def e_job():
    """Per-eye job, as in eye_planes() of the reference model."""
    job = Job("E")
    for plane in ("z", "q"):
        for side in "ab":
            job.add(f"m{plane}{side}")
            job.add(f"n{plane}{side}", reads=[f"m{plane}{side}"])
            job.add(f"{side}{plane}", reads=[f"n{plane}{side}"], side=side, rdet=True)
    for weight in ("1", "2"):
        job.add(f"t{weight}", rdet=True)
        for side in "ab":
            job.add(f"{side}w{weight}", reads=[f"t{weight}"], side=side)
    return job


def r_job():
    """Per-eye-region job, as in region_planes() of the reference model."""
    job = Job("R")
    job.add("offx")
    job.add("offy")
    for plane in PLANES:
        a_value, b_value = f"a{plane}", f"b{plane}"
        job.add(f"p{plane}", reads=["offx"], eye=[a_value])
        job.add(f"c'{plane}", reads=["offy", f"p{plane}"], eye=[b_value])
        job.add(f"a'{plane}", side="a", eye=[a_value])
        job.add(f"b'{plane}", side="b", eye=[b_value])
        job.results += [f"a'{plane}", f"b'{plane}", f"c'{plane}"]
    job.scale = {"sx": [f"a'{plane}" for plane in PLANES], "sy": [f"b'{plane}" for plane in PLANES]}
    return job


E_JOB = e_job()
R_JOB = r_job()


class Rules:
    def __init__(self, fma_latency, recip_extra, relaxed=(), bypass=False):
        self.fma = fma_latency
        self.extra = recip_extra
        self.relaxed = set(relaxed)
        self.bypass = bypass

    def keeps(self, rule):
        return rule not in self.relaxed

    def rdet_window(self):
        # The first eye's 1/det sits in the reciprocal's output register in cycle
        # c0 + RECIP_STAGES + extra, which is that offset less one of the first E
        # job. The next triangle's first E job starts three intervals later at the
        # earliest, and its own 1/det then replaces the broadcast copy.
        first = RECIP_STAGES + self.extra - FIRST_E_START
        last = first + 3 * INTERVAL if self.keeps("rdet") else UNBOUNDED
        return first, last

    def read_window(self):
        return self.fma, self.fma + SLOT_HOLD if self.keeps("hold") else UNBOUNDED

    def eye_window(self, e_time):
        # in R job offsets: the eye context loads at the end of the E result's cycle
        first = e_time + self.fma + (0 if self.bypass else 1) - R_DELAY
        last = e_time + self.fma + INTERVAL if self.keeps("context") else UNBOUNDED
        return first, last

    def latency(self, pattern):
        return FIRST_E_START + R_DELAY + max(pattern) + self.fma


def constraints(job, rules, e_times=None):
    """Bounds per operation, difference links, distinct groups and span groups of one job."""
    bounds = {op: [0, UNBOUNDED] for op in job.ops}
    for op in job.rdet:
        bounds[op] = list(rules.rdet_window())
    if e_times is not None:
        for op in job.ops:
            for value in job.eye[op]:
                first, last = rules.eye_window(e_times[value])
                bounds[op][0] = max(bounds[op][0], first)
                bounds[op][1] = min(bounds[op][1], last)

    low, high = rules.read_window()
    links = [(op, producer, low, high) for op in job.ops for producer in job.reads[op]]

    distinct = []
    if rules.keeps("lanes"):
        for side in "ab":
            distinct.append([op for op in job.ops if job.side[op] == side])

    spans = []
    if job.results and rules.keeps("gather"):
        spans.append((job.results, INTERVAL - 1))
    if job.scale and rules.keeps("scale"):
        spans += [(ops, INTERVAL - 1) for ops in job.scale.values()]
    return bounds, links, distinct, spans


class Assignment:
    """Operations of one job placed offset by offset in ascending order, two per offset."""

    def __init__(self, job, pattern, bounds, links, distinct, spans):
        self.ops = list(job.ops)
        index = {op: number for number, op in enumerate(self.ops)}
        self.pattern = sorted(pattern)
        self.first = [bounds[op][0] for op in self.ops]
        self.last = [bounds[op][1] for op in self.ops]

        # earlier[x] holds (y, low, high) with low <= t[x] - t[y] <= high and y placed first
        self.earlier = [[] for _ in self.ops]
        self.later = [[] for _ in self.ops]
        for later, earlier, low, high in links:
            self.earlier[index[later]].append((index[earlier], low, high))
            self.later[index[earlier]].append((index[later], low, high))

        self.side = [None] * len(self.ops)
        for number, group in enumerate(distinct):
            for op in group:
                self.side[index[op]] = number
        self.spans = [[] for _ in self.ops]
        for group, span in spans:
            members = [index[op] for op in group]
            for member in members:
                self.spans[member].append((members, span))
        self.times = [None] * len(self.ops)
        self.index = index
        self.before = [[] for _ in self.ops]

    def place_after(self, later, earlier):
        """Symmetry break: `later` goes at the offset of `earlier` or after it."""
        if self.index[earlier] > self.index[later]:
            raise ValueError(f"{earlier} must come before {later} in the job's list")
        self.before[self.index[later]].append(self.index[earlier])

    def twins(self):
        """Order interchangeable operations: leaves with the same window and groups, and whole R planes."""
        signature = {}
        for x, op in enumerate(self.ops):
            if self.earlier[x] or self.later[x]:
                continue
            key = (self.first[x], self.last[x], self.side[x],
                   tuple(sorted((tuple(members), span) for members, span in self.spans[x])))
            if key in signature:
                self.before[x].append(signature[key])
            signature[key] = x
        if "offx" in self.index:
            windows = {}
            for plane in PLANES:
                ops = [self.index[f"{kind}{plane}"] for kind in ("p", "c'", "a'", "b'")]
                key = tuple((self.first[x], self.last[x]) for x in ops)
                if key in windows:
                    self.before[ops[0]].append(windows[key])
                windows[key] = ops[0]

    def narrow(self):
        """Tighten each operation's window on the pattern from its links alone; False if one empties."""
        pattern = self.pattern

        def up(value):
            return next((offset for offset in pattern if offset >= value), UNBOUNDED)

        def down(value):
            return next((offset for offset in reversed(pattern) if offset <= value), -UNBOUNDED)

        first = [up(value) for value in self.first]
        last = [down(value) for value in self.last]
        changed = True
        while changed:
            changed = False
            for x in range(len(self.ops)):
                low_x = first[x]
                high_x = last[x]
                for y, low, high in self.earlier[x]:
                    low_x = max(low_x, first[y] + low)
                    high_x = min(high_x, last[y] + high)
                for z, low, high in self.later[x]:
                    low_x = max(low_x, first[z] - high)
                    high_x = min(high_x, last[z] - low)
                low_x, high_x = up(low_x), down(high_x)
                if low_x > high_x:
                    return False
                if (low_x, high_x) != (first[x], last[x]):
                    first[x], last[x] = low_x, high_x
                    changed = True
        self.first, self.last = first, last

        # no more than two operations per offset in any tail or head of the pattern
        for offset in pattern:
            slots_from = 2 * sum(1 for other in pattern if other >= offset)
            slots_to = 2 * sum(1 for other in pattern if other <= offset)
            if sum(1 for value in first if value >= offset) > slots_from:
                return False
            if sum(1 for value in last if value <= offset) > slots_to:
                return False
        return True

    def fits(self, x, offset):
        if not self.first[x] <= offset <= self.last[x]:
            return False
        times = self.times
        for y, low, high in self.earlier[x]:
            if times[y] is None:
                return False
            difference = offset - times[y]
            if difference < low or difference > high:
                return False
        for y in self.before[x]:
            if times[y] is None:
                return False
        for members, span in self.spans[x]:
            for member in members:
                if times[member] is not None and abs(offset - times[member]) > span:
                    return False
        return True

    def still_open(self, step):
        """The unplaced operations can still fill the offsets from `step` on, two each."""
        remaining = self.pattern[step:]
        times = self.times
        deadlines = []
        earliest = []
        for x, time_x in enumerate(times):
            if time_x is not None:
                continue
            deadline = self.last[x]
            start = self.first[x]
            for y, low, high in self.earlier[x]:
                if times[y] is not None:
                    deadline = min(deadline, times[y] + high)
                    start = max(start, times[y] + low)
            for members, span in self.spans[x]:
                for member in members:
                    if times[member] is not None:
                        deadline = min(deadline, times[member] + span)
            deadlines.append(deadline)
            earliest.append(start)
        for number, offset in enumerate(remaining):
            if sum(1 for deadline in deadlines if deadline < offset) > 2 * number:
                return False
            if sum(1 for start in earliest if start > offset) > 2 * (len(remaining) - number - 1):
                return False
        return True

    def prepare(self):
        if not self.narrow():
            return False
        self.twins()
        return True

    def pairs(self, step):
        """Place each pair of operations that can share the offset of `step`, one after another."""
        offset = self.pattern[step]
        times = self.times
        count = len(self.ops)
        for x in range(count):
            if times[x] is not None or not self.fits(x, offset):
                continue
            times[x] = offset
            for y in range(x + 1, count):
                if times[y] is not None or (self.side[x] is not None and self.side[x] == self.side[y]):
                    continue
                if not self.fits(y, offset):
                    continue
                times[y] = offset
                if self.still_open(step + 1):
                    yield x, y
                times[y] = None
            times[x] = None

    def solutions(self, step=0):
        if step == 0 and not self.prepare():
            return
        if step == len(self.pattern):
            yield dict(zip(self.ops, self.times))
            return
        for _ in self.pairs(step):
            yield from self.solutions(step + 1)

    def outcomes(self, outputs):
        """Every distinct set of times of the `outputs` over all schedules of the job."""
        if not self.prepare():
            return set()
        wanted = {self.index[op] for op in outputs}

        # A placed operation matters to the rest of the search only while one
        # of its readers or span partners is unplaced.
        partners = [set() for _ in self.ops]
        for x in range(len(self.ops)):
            for y, _, _ in self.earlier[x]:
                partners[y].add(x)
            for members, _ in self.spans[x]:
                partners[x].update(member for member in members if member != x)
        memo = {}

        def reach(step):
            times = self.times
            if step == len(self.pattern):
                return {()}
            placed = 0
            relevant = []
            for y, time_y in enumerate(times):
                if time_y is not None:
                    placed |= 1 << y
                    if any(times[x] is None for x in partners[y]):
                        relevant.append((y, time_y))
            key = (step, placed, tuple(relevant))
            if key not in memo:
                found = set()
                for pair in self.pairs(step):
                    own = [(x, self.pattern[step]) for x in pair if x in wanted]
                    for tail in reach(step + 1):
                        found.add(tuple(sorted(own + list(tail))))
                memo[key] = found
            return memo[key]

        names = {index: op for op, index in self.index.items()}
        return [{names[x]: time_x for x, time_x in outcome} for outcome in sorted(reach(0))]


class Search:
    def __init__(self, rules):
        self.rules = rules
        self.e_constraints = constraints(E_JOB, rules)
        self.r_cache = {}
        self.patterns_tried = 0

    def r_schedule(self, pattern, e_times):
        assignment = Assignment(R_JOB, pattern, *constraints(R_JOB, self.rules, e_times))
        return next(assignment.solutions(), None)

    def e_assignment(self, pattern):
        assignment = Assignment(E_JOB, pattern, *self.e_constraints)

        # Swapping the z and 1/w planes, or the two weights, maps a schedule onto
        # another one, so the E job keeps the ordered half only.
        assignment.place_after("aq", "az")
        assignment.place_after("t2", "t1")
        return assignment

    def schedule(self, pattern):
        """One schedule of both jobs on the pattern, or None."""
        self.patterns_tried += 1
        values = [side + plane for plane in PLANES for side in "ab"]
        for e_values in self.e_assignment(pattern).outcomes(values):
            # The R job sees the four planes alike, so its answer depends on the
            # set of (a, b) times only.
            key = (pattern, tuple(sorted((e_values["a" + plane], e_values["b" + plane]) for plane in PLANES)))
            if key not in self.r_cache:
                self.r_cache[key] = self.r_schedule(pattern, e_values) is not None
            if not self.r_cache[key]:
                continue

            assignment = self.e_assignment(pattern)
            for value, time_value in e_values.items():
                position = assignment.index[value]
                assignment.first[position] = assignment.last[position] = time_value
            e_times = next(assignment.solutions())
            return e_times, self.r_schedule(pattern, e_times)
        return None


def patterns_ending_at(last):
    """Offset patterns with one offset per phase and the largest offset `last`."""
    choices = []
    for phase in range(INTERVAL):
        if phase == last % INTERVAL:
            choices.append([last])
        else:
            choices.append(list(range(phase, last, INTERVAL)))
    for offsets in itertools.product(*choices):
        yield tuple(sorted(offsets))


def lower_bound(rules):
    """Largest offset at least: the four weights issue one FMA latency after 1/det is read, on two offsets."""
    first, _ = rules.rdet_window()
    return first + rules.fma + 1


def best(rules, all_patterns=False, known=None, limit_offset=40):
    """Smallest largest offset with a schedule, the patterns reaching it with one schedule each, and the count tried.

    known maps fewer extra reciprocal cycles, under the same rules, to their
    smallest largest offset and one best pattern.
    """
    known = known or {}
    search = Search(rules)

    # Only the reciprocal's rule changes when a pattern moves by whole cycles.
    # A pattern whose smallest offset m is at most the extra cycles therefore
    # cannot beat the best of m fewer cycles moved up by m, and the best
    # pattern of one cycle fewer, moved up by one, is a schedule here.
    def hopeless(pattern, last):
        shift = pattern[0]
        fewer = rules.extra - shift
        return 1 <= shift and fewer in known and last - shift < known[fewer][0]

    ceiling = None
    if rules.extra - 1 in known:
        ceiling = known[rules.extra - 1][0] + 1
    top = limit_offset if ceiling is None else ceiling
    for last in range(lower_bound(rules), top + 1):
        if last == ceiling and not all_patterns:
            moved = tuple(offset + 1 for offset in known[rules.extra - 1][1])
            result = search.schedule(moved)
            if result is None:
                raise RuntimeError(f"pattern {moved} moved up by one cycle has no schedule")
            return last, [(moved, result)], search.patterns_tried
        found = []
        for pattern in patterns_ending_at(last):
            if hopeless(pattern, last):
                continue
            result = search.schedule(pattern)
            if result is not None:
                found.append((pattern, result))
                if not all_patterns:
                    break
        if found:
            return last, found, search.patterns_tried
    return None, [], search.patterns_tried


def check_schedule(pattern, e_times, r_times, rules):
    """Independent check of one schedule against every rule; returns the breaches."""
    breaches = []
    if len(pattern) != INTERVAL or sorted(offset % INTERVAL for offset in pattern) != list(range(INTERVAL)):
        breaches.append(f"pattern {pattern} does not have one offset per phase")
    if min(pattern) < 0:
        breaches.append("negative offset")

    for job, times in ((E_JOB, e_times), (R_JOB, r_times)):
        if sorted(times) != sorted(job.ops):
            breaches.append(f"{job.name} job operations do not match")
            continue
        for offset in pattern:
            users = [op for op in job.ops if times[op] == offset]
            if len(users) != 2:
                breaches.append(f"{job.name} job has {len(users)} operations at offset {offset}, not one per lane")
        stray = [op for op in job.ops if times[op] not in pattern]
        if stray:
            breaches.append(f"{job.name} job operations off the pattern: {stray}")

        if rules.keeps("lanes"):
            for side in "ab":
                group = [times[op] for op in job.ops if job.side[op] == side]
                if len(set(group)) != len(group):
                    breaches.append(f"{job.name} job has two {side} values at one offset")

        for op in job.ops:
            for producer in job.reads[op]:
                wait = times[op] - times[producer]
                if wait < rules.fma:
                    breaches.append(f"{job.name} {op} at {times[op]} reads {producer} issued at "
                                    f"{times[producer]} before its result")
                elif rules.keeps("hold") and wait > rules.fma + SLOT_HOLD:
                    breaches.append(f"{job.name} {op} at {times[op]} reads {producer} issued at "
                                    f"{times[producer]} after its slot register is reloaded")

    if sorted(e_times) == sorted(E_JOB.ops):
        first, last = rules.rdet_window()
        for op in E_JOB.rdet:
            if e_times[op] < first:
                breaches.append(f"E {op} at {e_times[op]} reads 1/det before offset {first}")
            if e_times[op] > last:
                breaches.append(f"E {op} at {e_times[op]} reads 1/det after offset {last}")

    if sorted(e_times) == sorted(E_JOB.ops) and sorted(r_times) == sorted(R_JOB.ops):
        for op in R_JOB.ops:
            for value in R_JOB.eye[op]:
                arrival = e_times[value] + rules.fma - R_DELAY + (0 if rules.bypass else 1)
                if r_times[op] < arrival:
                    breaches.append(f"R {op} at {r_times[op]} reads {value} before the eye context has it")
                if rules.keeps("context") and r_times[op] > e_times[value] + rules.fma + INTERVAL:
                    breaches.append(f"R {op} at {r_times[op]} reads {value} after the next E job rewrites it")
        if rules.keeps("gather"):
            landed = [r_times[op] for op in R_JOB.results]
            if max(landed) - min(landed) > INTERVAL - 1:
                breaches.append("R results span more than one job interval")
        if rules.keeps("scale"):
            for name, ops in R_JOB.scale.items():
                reads = [r_times[op] for op in ops]
                if max(reads) - min(reads) > INTERVAL - 1:
                    breaches.append(f"R reads of {name} span more than one job interval")
    return breaches


def release_13_schedule():
    """Slot table of release 1.3 with two lanes."""
    e_times = {
        "mza": 0, "mzb": 0, "mqa": 4, "mqb": 4, "nqa": 8, "nqb": 8, "nza": 10, "nzb": 10,
        "t1": 11, "t2": 11, "aq": 12, "bq": 12, "az": 14, "bz": 14,
        "aw1": 15, "bw1": 15, "aw2": 16, "bw2": 16,
    }
    r_times = {
        "offx": 0, "offy": 0, "pz": 4, "pw1": 4, "pq": 8, "pw2": 8, "c'z": 10, "c'w1": 10,
        "a'z": 11, "b'z": 11, "c'q": 12, "c'w2": 12, "a'q": 14, "b'q": 14,
        "a'w1": 15, "b'w1": 15, "a'w2": 16, "b'w2": 16,
    }
    return RELEASE_13, e_times, r_times


def slot_table(pattern, e_times, r_times):
    lines = []
    for offset in pattern:
        e_ops = " ".join(sorted(op for op in E_JOB.ops if e_times[op] == offset))
        r_ops = " ".join(sorted(op for op in R_JOB.ops if r_times[op] == offset))
        lines.append(f"  {offset:3d}   E: {e_ops:<12} R: {r_ops}")
    return "\n".join(lines)


def self_test():
    failures = []

    def expect(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    rules = Rules(4, 0)
    pattern, e_times, r_times = release_13_schedule()
    breaches = check_schedule(pattern, e_times, r_times, rules)
    expect(not breaches, "release 1.3 slot table passes the rules: " + ("; ".join(breaches) or "no breach"))
    expect(rules.latency(pattern) == 39, f"release 1.3 plane latency {rules.latency(pattern)} is 39")

    # planted breaches, each of which the check must name
    def planted(text, rule_text, fma=4, extra=0, e_moves=None, r_moves=None, swap_pattern=None):
        bad_pattern = tuple(sorted(swap_pattern)) if swap_pattern else pattern
        bad_e, bad_r = dict(e_times), dict(r_times)
        bad_e.update(e_moves or {})
        bad_r.update(r_moves or {})
        found = check_schedule(bad_pattern, bad_e, bad_r, Rules(fma, extra))
        expect(any(rule_text in breach for breach in found), f"{text} is rejected: {'; '.join(found) or 'no breach'}")

    planted("c'q at 14 with offy at 0", "slot register is reloaded",
            r_moves={"c'q": 14, "a'q": 12})
    planted("t1 and t2 at 11 with one extra reciprocal cycle", "reads 1/det before", extra=1)
    planted("release 1.3 table with five FMA stages", "before its result", fma=5)
    planted("two a values at offset 14", "two a values",
            e_moves={"az": 14, "aq": 14, "bz": 12, "bq": 12, "nzb": 8, "nqa": 10})
    planted("the R job fourteen cycles late", "after the next E job rewrites it",
            r_moves={op: time_op + 14 for op, time_op in r_times.items()})
    planted("the E job twenty-eight cycles late", "reads 1/det after",
            e_moves={op: time_op + 28 for op, time_op in e_times.items()})
    planted("an offset pattern with two offsets in phase 0", "one offset per phase",
            swap_pattern=(0, 4, 8, 9, 11, 12, 14, 15, 16), e_moves={"nza": 9, "nzb": 9},
            r_moves={"c'z": 9, "c'w1": 9})

    # search on the release 1.3 case
    start = time.time()
    last, found, _ = best(Rules(4, 0), all_patterns=True)
    patterns = [pattern for pattern, _ in found]
    expect(last == 16 and RELEASE_13 in patterns,
           f"search finds latency {Rules(4, 0).latency((last,)) if last else None} with the release 1.3 "
           f"offsets among {len(patterns)} best patterns")
    for found_pattern, (found_e, found_r) in found:
        breaches = check_schedule(found_pattern, found_e, found_r, Rules(4, 0))
        if breaches:
            expect(False, f"found schedule on {found_pattern} passes the check: {'; '.join(breaches)}")
            break
    else:
        expect(True, "every schedule the search found passes the independent check")

    search = Search(Rules(4, 0))
    expect(search.schedule(RELEASE_13) is not None, "release 1.3 offsets have a schedule")

    # This pattern has a schedule only if c' of z, 1/w and the weights may read
    # offy from its slot register more than nine cycles after its load.
    held_too_long = (0, 8, 10, 14, 15, 16, 20, 21, 22)
    expect(Search(Rules(5, 2)).schedule(held_too_long) is None,
           f"pattern {held_too_long} has no schedule with five FMA stages and two extra reciprocal cycles")
    loose = Search(Rules(5, 2, ["hold"])).schedule(held_too_long)
    breaches = check_schedule(held_too_long, *loose, Rules(5, 2)) if loose else []
    expect(any("slot register is reloaded" in breach for breach in breaches),
           "its schedule without the hold rule breaks it: " + ("; ".join(breaches) or "no breach"))

    # and one that needs the twelve results spread over more than one interval
    spread = (0, 1, 5, 6, 11, 12, 13, 16, 17)
    expect(Search(Rules(5, 0)).schedule(spread) is None,
           f"pattern {spread} has no schedule with five FMA stages")
    loose = Search(Rules(5, 0, ["gather", "scale"])).schedule(spread)
    breaches = check_schedule(spread, *loose, Rules(5, 0)) if loose else []
    expect(any("results span" in breach for breach in breaches),
           "its schedule without the gather rule breaks it: " + ("; ".join(breaches) or "no breach"))

    # and one whose first R job must read an E result in the cycle it appears
    early = (0, 5, 6, 12, 13, 16, 17, 19, 20)
    free = Rules(5, 2, ["lanes"])
    expect(Search(free).schedule(early) is None,
           f"pattern {early} has no schedule with five FMA stages, two extra cycles and free lanes")
    loose = Search(Rules(5, 2, ["lanes"], bypass=True)).schedule(early)
    breaches = check_schedule(early, *loose, free) if loose else []
    expect(any("before the eye context has it" in breach for breach in breaches),
           "its schedule with the result register read breaks the eye context rule: "
           + ("; ".join(breaches) or "no breach"))

    # the table's shortcuts from fewer reciprocal cycles against a search from scratch
    known = {}
    for extra in range(4):
        last, found, _ = best(Rules(4, extra), known=known)
        known[extra] = (last, found[0][0])
    fresh, _, _ = best(Rules(4, 3))
    expect(fresh == known[3][0], f"largest offset {known[3][0]} with the shortcuts, {fresh} from scratch")
    print(f"self-test searches took {time.time() - start:.1f} s")

    print("self-test " + ("failed: " + str(len(failures)) + " checks" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fma", type=int, nargs="+", default=[4, 5], help="FMA latencies")
    parser.add_argument("--extra", type=int, nargs="+", default=list(range(9)), help="extra reciprocal cycles")
    parser.add_argument("--relax", action="append", default=[], choices=sorted(RULES),
                        help="drop one rule (repeatable)")
    parser.add_argument("--bypass", action="store_true",
                        help="let the first R job read an E result from the lane result register")
    parser.add_argument("--count", action="store_true", help="count every best pattern")
    parser.add_argument("--pattern", type=int, nargs=9, help="check this pattern only")
    parser.add_argument("--show", action="store_true", help="print the slot table of each reported schedule")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1

    for rule in arguments.relax:
        print(f"dropped: {RULES[rule]}")
    if arguments.bypass:
        print("the first R job may read E results from the lane result register")

    if arguments.pattern:
        pattern = tuple(sorted(arguments.pattern))
        for fma in arguments.fma:
            for extra in arguments.extra:
                rules = Rules(fma, extra, arguments.relax, arguments.bypass)
                result = Search(rules).schedule(pattern)
                verdict = f"latency {rules.latency(pattern)}" if result else "no schedule"
                print(f"FMA {fma}, extra {extra}, pattern {' '.join(map(str, pattern))}: {verdict}")
                if result and arguments.show:
                    print(slot_table(pattern, *result))
        return 0

    count_column = f"  {'patterns':>8}" if arguments.count else ""
    print(f"{'FMA stages':>10}  {'extra recip':>11}  {'latency':>7}{count_column}  best offset pattern")
    start = time.time()
    status = 0
    for fma in arguments.fma:
        known = {}
        for extra in sorted(arguments.extra):
            rules = Rules(fma, extra, arguments.relax, arguments.bypass)
            last, found, _ = best(rules, all_patterns=arguments.count, known=known)
            if last is None:
                print(f"{fma:>10}  {extra:>11}  {'none':>7}")
                status = 1
                continue
            pattern, (e_times, r_times) = found[0]
            known[extra] = (last, pattern)
            breaches = check_schedule(pattern, e_times, r_times, rules)
            if breaches:
                print("search result fails the check: " + "; ".join(breaches))
                status = 1
            count = f"  {len(found):>8}" if arguments.count else ""
            latency = rules.latency(pattern)
            mark = "" if latency <= LATENCY_LIMIT else "  over the limit"
            print(f"{fma:>10}  {extra:>11}  {latency:>7}{count}  {' '.join(map(str, pattern))}{mark}")
            if arguments.show:
                print(slot_table(pattern, e_times, r_times))
            sys.stdout.flush()
    print(f"search time {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
