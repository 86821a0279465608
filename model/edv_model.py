"""Reference model of edv_cluster, from job beats to result records and checkpoints."""

import dataclasses
import sys

import numpy as np

ROWS = 128
ROW_MASK = (1 << ROWS) - 1
MAX_BASES = 160
COUNT_MASK = (1 << 15) - 1
SEGMENT_ROWS = 64

FLUSH, CONFIGURATION, SEGMENT, CANDIDATE = range(4)


@dataclasses.dataclass(frozen=True)
class Config:
    threshold: int = 16
    default_length: int = 40
    checkpoint: int = 96
    mask: int = 0xFFFF


RESET_CONFIG = Config()


# Alignment

def match_masks(query):
    masks = [0, 0, 0, 0]
    for row, base in enumerate(query):
        if base < 4:
            masks[base] |= 1 << row
    return masks


def myers(query, reference, length, checkpoint):
    """Best score, its lowest end column and the (Pv, Mv) pair after column checkpoint (None if the window is shorter)."""
    masks = match_masks(query)
    pv, mv, score = ROW_MASK, 0, ROWS
    best, end, saved = 255, 0, None
    for column in range(1, length + 1):
        base = reference[column - 1]
        eq = masks[base] if base < 4 else 0
        xv = eq | mv
        xh = ((((eq & pv) + pv) & ROW_MASK) ^ pv) | eq
        ph = mv | (~(xh | pv) & ROW_MASK)
        mh = pv & xh
        score += (ph >> (ROWS - 1)) - (mh >> (ROWS - 1))
        ph = (ph << 1) & ROW_MASK
        mh = (mh << 1) & ROW_MASK
        pv = mh | (~(xv | ph) & ROW_MASK)
        mv = ph & xv
        if score < best:
            best, end = score, column
        if column == checkpoint:
            saved = (pv, mv)
    return best, end, saved


def dynamic_program(jobs):
    """The same figures as myers() for a list of (query, reference, length, checkpoint), by the plain recurrence."""
    count = len(jobs)
    query = np.array([job[0] for job in jobs], dtype=np.int16)
    reference = np.array([list(job[1][:MAX_BASES]) for job in jobs], dtype=np.int16)
    lengths = np.array([job[2] for job in jobs])
    checkpoints = np.array([job[3] for job in jobs])
    columns = np.arange(MAX_BASES + 1)
    reference_known = reference < 4
    previous = np.zeros((count, MAX_BASES + 1), dtype=np.int32)
    at_checkpoint = np.zeros((count, ROWS + 1), dtype=np.int32)
    take = np.minimum(checkpoints, MAX_BASES)
    everyone = np.arange(count)
    for row in range(1, ROWS + 1):
        base = query[:, row - 1:row]
        cost = np.where((reference == base) & reference_known & (base < 4), 0, 1)
        step = np.empty_like(previous)
        step[:, 0] = row
        step[:, 1:] = np.minimum(previous[:, :-1] + cost, previous[:, 1:] + 1)
        current = np.minimum.accumulate(step - columns, axis=1) + columns
        at_checkpoint[:, row] = current[everyone, take]
        previous = current
    results = []
    for index in range(count):
        length = lengths[index]
        last_row = previous[index, 1:length + 1]
        end = int(np.argmin(last_row)) + 1
        saved = None
        if checkpoints[index] <= length:
            delta = np.diff(at_checkpoint[index])
            if np.any(np.abs(delta) > 1):
                raise AssertionError("vertical difference outside -1..1")
            pv = sum(1 << bit for bit in range(ROWS) if delta[bit] == 1)
            mv = sum(1 << bit for bit in range(ROWS) if delta[bit] == -1)
            saved = (pv, mv)
        results.append((int(last_row[end - 1]), end, saved))
    return results


def self_check(jobs, chunk=512):
    """Compare the recurrence with the dynamic program on every job and stop the program on the first difference."""
    for first in range(0, len(jobs), chunk):
        part = jobs[first:first + chunk]
        for offset, (job, plain) in enumerate(zip(part, dynamic_program(part))):
            fast = myers(*job)
            if fast != plain:
                sys.exit(f"model self-check FAILED on job {first + offset}: recurrence {fast[:2]}, dynamic program {plain[:2]}, "
                         f"checkpoints {'equal' if fast[2] == plain[2] else 'differ'}")
    return len(jobs)


# Packet coding

def pack_bases(bases, first_bit):
    word = 0
    for index, base in enumerate(bases):
        word |= (base & 7) << (first_bit + 3 * index)
    return word


def unpack_bases(word, first_bit, count):
    return [(word >> (first_bit + 3 * index)) & 7 for index in range(count)]


def config_beat(threshold, default_length, checkpoint, mask, reserved=0):
    return (CONFIGURATION | (threshold & 0xFF) << 2 | (default_length & 0x3F) << 10 | (checkpoint & 0xFF) << 16
            | (mask & 0xFFFF) << 24 | (reserved & ((1 << 216) - 1)) << 40)


def segment_beats(index, query):
    first = SEGMENT | (index & 0x3F) << 2 | pack_bases(query[:80], 8)
    second = pack_bases(query[80:128], 0)
    return first, second


def candidate_beats(length_field, index, last, tag, reference):
    reference = list(reference) + [0] * (MAX_BASES - len(reference))
    header = [CANDIDATE | (length_field & 0x3F) << 2, (index & 0x3F) | int(last) << 6, tag & 0xFF, (tag >> 8) & 0xFF]
    words = [header[bank] | pack_bases(reference[40 * bank:40 * bank + 40], 8) for bank in range(4)]
    return words[0] | words[1] << 128, words[2] | words[3] << 128


# Cluster

@dataclasses.dataclass
class Candidate:
    tag: int
    segment: int
    query: list
    reference: list
    length: int
    checkpoint: int
    threshold: int
    low: int
    high: int = None
    optional: bool = False
    epoch: int = 0
    position: int = 0
    result: tuple = None

    def job(self):
        return (self.query, self.reference, self.length, self.checkpoint)

    def record(self):
        best, end, saved = self.result
        within = best <= self.threshold
        drained = within and saved is not None
        return (self.tag | best << 16 | end << 24 | self.segment << 32 | int(within) << 38 | int(drained) << 39
                | (self.checkpoint if drained else 0) << 40 | self.low << 48 | 1 << 63)

    def checkpoint_beat(self):
        saved = self.result[2]
        return 0 if saved is None else saved[0] | saved[1] << 128


class Cluster:
    """The parser, segment rows, configuration and dropped-packet count, with the candidates that they accept."""

    def __init__(self, tiles=16):
        self.tiles = tiles
        self.accepted = []
        self.drops = 0
        self.resets = 0
        self.last_drop = None
        self.pending = []
        self.power_up()

    def power_up(self):
        self.config = RESET_CONFIG
        self.open_rows = {}
        self.dropped = 0
        self.state = "discard"
        self.held = None

    def compute_reset(self):
        self.barrier()
        self.power_up()
        self.resets += 1

    def barrier(self):
        for candidate in self.pending:
            candidate.high = self.dropped
        self.pending = []

    def drop(self, why):
        self.dropped = (self.dropped + 1) & COUNT_MASK
        self.drops += 1
        self.last_drop = why

    def beat(self, data, last, position=0):
        """One accepted job beat. Returns the Candidate it completes, if any."""
        if self.state in ("discard", "skip"):
            if last:
                self.state = "start"
            return None
        if self.state == "start":
            kind = data & 3
            if kind in (FLUSH, CONFIGURATION) and not last:
                self.drop("one-beat packet without tlast")
                self.state = "skip"
            elif kind == CONFIGURATION:
                self.configure(data)
            elif kind in (SEGMENT, CANDIDATE) and last:
                self.drop("two-beat packet with tlast on beat 0")
            elif kind != FLUSH:
                self.held = data
                self.state = "second"
            return None
        first, self.held, self.state = self.held, None, "start"
        if not last:
            self.drop("two-beat packet without tlast on beat 1")
            self.state = "skip"
            return None
        if first & 3 == SEGMENT:
            index = (first >> 2) & 0x3F
            if index in self.open_rows:
                raise ValueError(f"segment {index} reused while still open: the cluster would wait for ever")
            self.open_rows[index] = unpack_bases(first, 8, 80) + unpack_bases(data, 0, 48)
            return None
        return self.candidate(first, data, position)

    def configure(self, data):
        # A good configuration waits until every earlier candidate is judged, even inside an open segment. The
        # segment's later candidates then take the new values and its masks. A refused one counts at once.
        threshold = (data >> 2) & 0xFF
        length = (data >> 10) & 0x3F
        checkpoint = (data >> 16) & 0xFF
        mask = (data >> 24) & 0xFFFF
        if not 1 <= length <= 40 or checkpoint % 4 or not 4 <= checkpoint <= MAX_BASES or not mask & ((1 << self.tiles) - 1):
            self.drop("refused configuration")
            return
        self.barrier()
        self.config = Config(threshold, length, checkpoint, mask)

    def candidate(self, first, second, position):
        length = (first >> 2) & 0x3F
        index = (first >> 128) & 0x3F
        last = (first >> 134) & 1
        if length > 40:
            self.drop("window length above 40")
            return None
        if index not in self.open_rows:
            self.drop("candidate of no open segment")
            return None
        query = self.open_rows[index]
        if last:
            del self.open_rows[index]
        length = length or self.config.default_length
        reference = (unpack_bases(first, 8, 40) + unpack_bases(first >> 128, 8, 40)
                     + unpack_bases(second, 8, 40) + unpack_bases(second >> 128, 8, 40))
        tag = (second & 0xFF) | ((second >> 128) & 0xFF) << 8
        candidate = Candidate(tag, index, query, reference, 4 * length, self.config.checkpoint, self.config.threshold,
                              self.dropped, epoch=self.resets, position=position)
        self.accepted.append(candidate)
        self.pending.append(candidate)
        return candidate

    def judged_after_drop(self, count):
        """The last count candidates can't be judged before the newest drop is counted, so their records include it."""
        for candidate in self.accepted[-count:]:
            candidate.low = self.dropped

    def finish(self):
        """Close the count ranges and score every accepted candidate."""
        self.barrier()
        for candidate in self.accepted:
            candidate.result = myers(*candidate.job())
        return self.accepted


# Worked examples

def examples():
    all_a = [0] * ROWS
    best, end, _ = myers(all_a, [0] * MAX_BASES, MAX_BASES, 96)
    assert (best, end) == (0, 128), (best, end)
    query = [(7 * row + 3) % 4 for row in range(ROWS)]
    window = [(5 * column + 1) % 4 for column in range(32)] + query
    best, end, _ = myers(query, window, MAX_BASES, 96)
    assert (best, end) == (0, 160), (best, end)
    n_query = [4 + row % 4 for row in range(ROWS)]
    best, end, _ = myers(n_query, [4] * MAX_BASES, MAX_BASES, 96)
    assert (best, end) == (128, 1), (best, end)


def main():
    import random
    examples()
    generator = random.Random(1)
    jobs = []
    for _ in range(400):
        query = [generator.choice([0, 1, 2, 3, 0, 1, 2, 3, 4, 7]) for _ in range(ROWS)]
        reference = [generator.randrange(8) if generator.random() < 0.05 else generator.randrange(4) for _ in range(MAX_BASES)]
        if generator.random() < 0.5:
            start = generator.randrange(40)
            reference[start:start + ROWS] = query[:MAX_BASES - start]
        jobs.append((query, reference, 4 * generator.randint(1, 40), 4 * generator.randint(1, 40)))
    print(f"model self-check passed on {self_check(jobs)} random jobs and the specification's examples")


if __name__ == "__main__":
    main()
