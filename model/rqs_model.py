#!/usr/bin/env python3
# ============================================================================
# rqs_model.py: reference model of the rqs queue and hit return
# ============================================================================

import argparse
import random
import sys

# ============================================================================
# Sizes
# ============================================================================
BANKS = 8
LANES = 32
BEAT_SLOTS = 8
SRAM_DEPTH = 128
PREFETCH_DEPTH = 6
CAPACITY = BANKS * (SRAM_DEPTH + PREFETCH_DEPTH)
PUSH_PORTS = 2
TRAV_PORTS = 4
CLASSES = 8
LANDING_DEPTH = 6
STOP_LEVEL = 80
HIT_QUEUE_DEPTH = 128

# Case file opcodes, in the top byte of a 320-bit word
OP_PUSH = 0x01
OP_REQUEST = 0x02
OP_BEAT = 0x03
OP_RECORD = 0x04
OP_COUNT = 0x05
OP_SYNC = 0x06
OP_SETTINGS = 0x07
OP_END = 0xFF
WORD_BITS = 320


# ============================================================================
# Task queue
# ============================================================================
class Beat:
    def __init__(self, head, lanes, last):
        self.head = head
        self.lanes = lanes
        self.last = last

    def slots(self):
        """Slot valid bits and the lane of each slot."""
        valid = 0
        lane_of_slot = [0] * BEAT_SLOTS
        for k, lane in enumerate(self.lanes):
            slot = (self.head + k) % BANKS
            valid |= 1 << slot
            lane_of_slot[slot] = lane
        return valid, lane_of_slot


class TaskQueue:
    """Queue order, striping and the beat rules of the refill allocator."""

    def __init__(self):
        self.tasks = []
        self.head = 0

    @property
    def tail(self):
        return len(self.tasks)

    def occupancy(self):
        return self.tail - self.head

    def push(self, offers):
        """Offers of one edge as (port, task); port 0 takes index T, port 1 the next."""
        indices = []
        for port, task in sorted(offers, key=lambda offer: offer[0]):
            if self.occupancy() >= CAPACITY:
                raise ValueError("push into a full queue")
            indices.append(self.tail)
            self.tasks.append(task)
        return indices

    @staticmethod
    def bank_of(index):
        return index % BANKS

    def serve(self, mask, visible=None):
        """Beats for one request, with every pushed task visible unless told otherwise."""
        if visible is None:
            visible = self.tail
        remaining = [lane for lane in range(LANES) if mask >> lane & 1]
        beats = []
        while True:
            lanes_left = len(remaining)
            available = visible - self.head
            count = min(BEAT_SLOTS, lanes_left, available)
            last = lanes_left <= BEAT_SLOTS or available < BEAT_SLOTS
            beats.append(Beat(self.head, remaining[:count], last))
            remaining = remaining[count:]
            self.head += count
            if last:
                return beats


# ============================================================================
# Hit return
# ============================================================================
class HitReturn:
    """Landing FIFOs, head-only writeback by class, credits and class stops."""

    def __init__(self, seed=1):
        self.random = random.Random(seed)
        self.landing = [[] for _ in range(TRAV_PORTS)]
        self.queues = [[] for _ in range(CLASSES)]
        self.credits = [LANDING_DEPTH] * TRAV_PORTS
        self.credit_pipe = [[] for _ in range(TRAV_PORTS)]
        self.pointer = [0] * CLASSES
        self.stop = [False] * CLASSES
        self.stop_seen = [False] * CLASSES
        self.written = 0

    def send(self, port, hit_class, record):
        if self.credits[port] == 0:
            raise ValueError("record sent without a credit")
        if self.stop_seen[hit_class]:
            raise ValueError("record of a stopped class")
        self.credits[port] -= 1
        self.landing[port].append((hit_class, record))

    def step(self, drain_ready):
        """One clock: writeback from landing heads, drains, credit return, stops."""
        freed = [False] * TRAV_PORTS
        for hit_class in range(CLASSES):
            candidates = [port for port in range(TRAV_PORTS)
                          if self.landing[port] and self.landing[port][0][0] == hit_class
                          and not freed[port]]
            if not candidates or len(self.queues[hit_class]) >= HIT_QUEUE_DEPTH:
                continue
            start = self.pointer[hit_class]
            port = min(candidates, key=lambda p: (p - start) % TRAV_PORTS)
            self.pointer[hit_class] = (port + 1) % TRAV_PORTS
            self.queues[hit_class].append(self.landing[port].pop(0))
            freed[port] = True
            self.written += 1
        drained = []
        for hit_class in range(CLASSES):
            if drain_ready[hit_class] and self.queues[hit_class]:
                drained.append(self.queues[hit_class].pop(0))
        for port in range(TRAV_PORTS):
            self.credit_pipe[port].append(freed[port])
            if len(self.credit_pipe[port]) > 2:
                if self.credit_pipe[port].pop(0):
                    self.credits[port] += 1
        self.stop_seen = list(self.stop)
        self.stop = [len(queue) >= STOP_LEVEL for queue in self.queues]
        return drained


def writeback_rate(classes_of_port, cycles=20000, seed=1):
    """Records written a cycle with every sender at one record a cycle."""
    model = HitReturn(seed)
    rng = random.Random(seed)
    serial = 0
    for cycle in range(cycles):
        for port in range(TRAV_PORTS):
            hit_class = classes_of_port(port, rng)
            if model.credits[port] and not model.stop_seen[hit_class]:
                model.send(port, hit_class, serial)
                serial += 1
        if cycle == cycles // 10:
            start = model.written
        model.step([True] * CLASSES)
    return (model.written - start) / (cycles - cycles // 10)


# ============================================================================
# Case generation
# ============================================================================
def word(opcode, value=0):
    return (opcode << (WORD_BITS - 8)) | value


def random_mask(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return 0xFFFFFFFF
    if kind == 1:
        return 0
    if kind == 2:
        return rng.getrandbits(32)
    lanes = rng.sample(range(LANES), rng.randint(1, 16))
    return sum(1 << lane for lane in lanes)


def random_task(rng, serial, port):
    value = rng.getrandbits(256)
    value &= ~((1 << 34) - 1)
    return value | serial | (port << 32)


def random_record(rng, serial, port, hit_class):
    value = rng.getrandbits(128)
    value &= ~((1 << 29) - 1)
    return value | serial | (port << 24) | (hit_class << 26)


def build_case(seed):
    rng = random.Random(seed)
    queue = TaskQueue()
    words = []
    class_count = [0] * CLASSES
    task_serial = 0
    hit_serial = [0] * TRAV_PORTS

    directed = [
        # (tasks to push, request masks)
        (40, [0xFFFFFFFF, 0x00000000, 0x0000FFFF, 0x000000FF]),
        (20, [0xFFFFFFFF]),
        (0, [0xFFFFFFFF, 0x00000000]),
        (3, [0x00000FFF, 0x80000001]),
        (9, [0x0000FFFF, 0xF0F0F0F0]),
    ]
    phases = directed + [(rng.randrange(0, 70), [random_mask(rng) for _ in range(rng.randint(2, 8))])
                         for _ in range(24)]

    for tasks, masks in phases:
        words.append(word(OP_SETTINGS, rng.choice([100, 70, 40]) | rng.choice([100, 60, 30]) << 8))

        # Pushes as pairs of ports 0 and 1, or one port alone
        pushed = 0
        while pushed < tasks:
            ports = [0, 1] if tasks - pushed >= 2 and rng.random() < 0.6 else [rng.randrange(PUSH_PORTS)]
            offers = []
            for port in ports:
                task_serial += 1
                offers.append((port, random_task(rng, task_serial, port)))
            queue.push(offers)
            for port, task in offers:
                words.append(word(OP_PUSH, port << 256 | task))
            pushed += len(ports)

        # Requests and the beats the model expects
        for mask in masks:
            words.append(word(OP_REQUEST, mask))
        for mask in masks:
            for beat in queue.serve(mask):
                valid, lane_of_slot = beat.slots()
                value = valid | int(beat.last) << 8
                for slot in range(BEAT_SLOTS):
                    value |= lane_of_slot[slot] << (9 + 5 * slot)
                value |= (beat.head & 0xFFFF) << 64
                words.append(word(OP_BEAT, value))

        # Hit records of random classes
        for _ in range(rng.randrange(0, 40)):
            port = rng.randrange(TRAV_PORTS)
            hit_class = rng.randrange(CLASSES)
            hit_serial[port] += 1
            record = random_record(rng, hit_serial[port], port, hit_class)
            words.append(word(OP_RECORD, hit_class << 130 | port << 128 | record))
            class_count[hit_class] += 1

        words.append(word(OP_SYNC))

    for hit_class in range(CLASSES):
        words.append(word(OP_COUNT, class_count[hit_class] << 16 | hit_class))
    words.append(word(OP_END))
    return words


def write_case(path, seed, command):
    words = build_case(seed)
    digits = WORD_BITS // 4
    with open(path, "w") as case_file:
        case_file.write("// Generated by %s; do not edit\n" % command)
        for value in words:
            case_file.write("%0*x\n" % (digits, value))
    return len(words)


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="rqs reference model and case generator")
    parser.add_argument("--write", metavar="FILE", help="write a replay case for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rates", action="store_true", help="print hit writeback rates")
    options = parser.parse_args()

    if options.write:
        command = "python3 model/rqs_model.py --write %s --seed %d" % (options.write, options.seed)
        count = write_case(options.write, options.seed, command)
        print("%s: %d words" % (options.write, count))
    if options.rates:
        random_rate = writeback_rate(lambda port, rng: rng.randrange(CLASSES))
        distinct_rate = writeback_rate(lambda port, rng: 2 * port + 1)
        print("random classes:   %.2f records a cycle" % random_rate)
        print("distinct classes: %.2f records a cycle" % distinct_rate)
    if not options.write and not options.rates:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
