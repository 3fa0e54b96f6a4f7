#!/usr/bin/env python3

import argparse
import pathlib
import random

STRIPE_BITS = 17
STRIPE_LINES = 1 << STRIPE_BITS
STRIPES = 1 << 15
LINES = 1 << 32
STREAMS = 8
SLOTS = 128
LINE_BYTES = 64
CLOCK_GHZ = 0.8
BUCKET_BYTES = 128
PACE_MAX = 16
LATENCY = 6
RING_LATENCY = 8
FRAME_BITS = 40

OLD = "old"
NEW = "new"
PARK = "park"

STATE_OLD = 0
STATE_FLIGHT = 1
STATE_NEW = 2

MODE_TWO = 0
MODE_FILL = 1
MODE_MIGRATE = 2
MODE_THREE = 3

CONTROL = 0
PACE = 1
RESUME = 2
STATUS = 3


# address maps

def stripe_of(line):
    return line >> STRIPE_BITS


def offset_of(line):
    return line & (STRIPE_LINES - 1)


def old_map(line):
    return line % 2, line // 2


def new_map(line):
    return line % 3, line // 3


def line_at_old(channel, address):
    return 2 * address + channel


def line_at_new(channel, address):
    return 3 * address + channel


def old_copy_under(line):
    """Lower line whose old copy sits at the new location of `line`, or None.

    Lines 0 and 1 keep their location, so they have none.
    """
    channel, address = new_map(line)
    if channel == 2 or address == 0:
        return None
    return line_at_old(channel, address)


# route

def route(state, offset, completion, issue, write):
    """Route of a request in migrate mode for one stripe state and window."""
    if state == STATE_OLD:
        return OLD
    if state == STATE_NEW:
        return NEW
    if offset < completion:
        return NEW
    if offset < issue:
        return PARK if write else OLD
    return OLD


def mode_route(mode):
    if mode in (MODE_TWO, MODE_FILL):
        return OLD
    if mode == MODE_THREE:
        return NEW
    return None


# copier order

def start_gate(stripe):
    """Every stripe below this one must be complete before `stripe` starts."""
    return min(stripe, -(-2 * (stripe + 1) // 3))


def may_start(stripe, complete):
    return all(s in complete for s in range(start_gate(stripe)))


def stripe_starts(resume, finish_order=None, limit=64):
    """Order of stripe starts from a resume line, with one free stream each.

    `finish_order` picks which live stripe completes next (default the
    lowest); returns the list of (event, stripe) pairs.
    """
    first = stripe_of(resume)
    complete = set(range(first))
    live = []
    events = []
    following = first
    while len(events) < limit and (following < STRIPES or live):
        while following < STRIPES and len(live) < STREAMS and may_start(following, complete):
            live.append(following)
            events.append(("start", following))
            following += 1
        if not live:
            break
        done = finish_order(live) if finish_order else min(live)
        live.remove(done)
        complete.add(done)
        events.append(("complete", done))
    return events[:limit]


def max_reads(cycles, pace):
    return (min(pace, PACE_MAX) * cycles + BUCKET_BYTES) // LINE_BYTES


def pace_taken(value):
    return min(value & 0x1F, PACE_MAX)


# figures

def gbps(lines, cycles):
    return lines * LINE_BYTES * CLOCK_GHZ / cycles


def expected_copy_gbps(pace, wd_high, wd_period):
    """Copy rate with chan_wd_ready high wd_high cycles in every wd_period.

    A line needs two write-data beats, and the two-beat FIFO ahead of the
    port means that a cycle with ready low costs the buffer nothing, so the
    rate is the lower of the pace and half the port's ready cycles.
    """
    lines_per_cycle = min(pace_taken(pace) / LINE_BYTES, wd_high / wd_period / 2)
    return lines_per_cycle * LINE_BYTES * CLOCK_GHZ


def requests_per_cycle(lanes=2):
    return float(lanes)


# ring node

def frame_value(hop, write, register, data):
    return (hop & 0xF) | (write & 1) << 4 | (register & 7) << 5 | (data & 0xFFFFFFFF) << 8


def frame_fields(value):
    return value & 0xF, (value >> 4) & 1, (value >> 5) & 7, (value >> 8) & 0xFFFFFFFF


def frame_bits(value, length=FRAME_BITS):
    return [(value >> i) & 1 for i in range(length)]


class RingNode:
    """Register side of the node: the frames it sends on and its registers."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = {CONTROL: 0, PACE: PACE_MAX, RESUME: 0}
        self.status = 0

    def read(self, register):
        if register == CONTROL:
            return self.registers[CONTROL] & 1
        if register in (PACE, RESUME):
            return self.registers[register]
        if register == STATUS:
            return self.status
        return 0

    def frame(self, value, length=FRAME_BITS):
        """Returns the value leaving the node; applies a write addressed here."""
        if length != FRAME_BITS:
            return value
        hop, write, register, data = frame_fields(value)
        if hop == 15:
            return value
        if hop != 0:
            return frame_value(hop - 1, write, register, data)
        if write:
            if register == CONTROL:
                self.registers[CONTROL] = data & 3
            elif register == PACE:
                self.registers[PACE] = data & 0x1F
            elif register == RESUME:
                self.registers[RESUME] = data
            return frame_value(15, write, register, data)
        return frame_value(15, 0, register, self.read(register))


# core mode across resets

class Core:
    """Mode of the core, and whether its lanes take requests, as CONTROL and the core reset set them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.mode = MODE_TWO
        self.map_known = False

    def control(self, three, start):
        self.map_known = True
        if self.mode == MODE_TWO and three and start:
            self.mode = MODE_FILL
        elif self.mode == MODE_TWO and three:
            self.mode = MODE_THREE
        elif self.mode == MODE_THREE and not three:
            self.mode = MODE_TWO

    def takes_requests(self):
        return self.map_known

    def place(self, line):
        """Channel and address of a request outside a migration, or None while the lanes take none."""
        if not self.map_known:
            return None
        route = mode_route(self.mode)
        if route == OLD:
            return old_map(line)
        if route == NEW:
            return new_map(line)
        return None


# transaction-level migration

class Migration:
    """Two lanes, a copier and the arbiter's per-address order, at any stripe size.

    Events are taken in a random order, one at a time. Each lane keeps its
    requests in order from lookup to the arbiter, and a lookup reads the
    stream pointers at the moment it happens. `checks` names the ordering
    rules that are on, so that a rule taken out shows the failure it prevents.
    """

    RULES = ("same_line_parking", "lower_old_copy", "read_waits_lane_write",
             "write_waits_lane_request", "passed_latch")

    def __init__(self, stripe_lines=16, stripes=4, resume=0, streams=2, seed=1,
                 checks=RULES, lane_lines=None):
        self.stripe_lines = stripe_lines
        self.stripes = stripes
        self.lines = stripe_lines * stripes
        self.resume = resume
        self.streams = streams
        self.random = random.Random(seed)
        self.checks = set(checks)
        self.lane_lines = lane_lines or list(range(resume, self.lines))
        self.memory = {}
        self.value = {}
        for line in range(self.lines):
            token = ("init", line)
            self.value[line] = token
            self.memory[new_map(line) if line < resume else old_map(line)] = token
        self.complete = set(range(resume // stripe_lines))
        self.live = {}
        self.following = resume // stripe_lines
        self.lanes = [[], []]
        self.queues = [[], []]
        self.slots = 0
        self.errors = []
        self.tag = 0

    def stream_of(self, stripe):
        for number, s in self.live.items():
            if s["stripe"] == stripe and not s["complete"]:
                return number
        return None

    def entry_passed(self, entry):
        if entry["passed"]:
            return True
        s = self.live.get(entry["stream"])
        return s is not None and s["done"] > entry["line"] % self.stripe_lines

    # lanes

    def request(self, lane, line, write):
        self.tag += 1
        self.lanes[lane].append({"line": line, "write": write, "tag": self.tag,
                                 "route": None, "stream": None, "passed": False})

    def lookup(self, lane):
        entry = next((e for e in self.lanes[lane] if e["route"] is None), None)
        if entry is None:
            return
        line = entry["line"]
        stripe = line // self.stripe_lines
        number = self.stream_of(stripe)
        if number is None:
            own = NEW if stripe in self.complete else OLD
        else:
            s = self.live[number]
            own = route(STATE_FLIGHT, line % self.stripe_lines, s["done"], s["issue"], entry["write"])
        ahead = [e for e in self.queues[lane] if e["line"] == line]
        if "same_line_parking" in self.checks:
            ahead += [e for e in self.lanes[lane] if e["route"] == PARK and e["line"] == line]
        entry["stream"] = number
        entry["route"] = PARK if ahead else own
        entry["passed"] = entry["route"] == PARK and own == NEW

    def perform_lane(self, lane):
        if not self.lanes[lane] or self.lanes[lane][0]["route"] is None:
            return
        entry = self.lanes[lane].pop(0)
        if entry["route"] == PARK:
            self.queues[lane].append(entry)
        else:
            self.perform(entry, entry["route"])

    def parked(self):
        for lane in range(2):
            yield from self.queues[lane]
            yield from (e for e in self.lanes[lane] if e["route"] == PARK)

    def latch(self):
        if "passed_latch" not in self.checks:
            return
        for entry in self.parked():
            entry["passed"] = self.entry_passed(entry)

    def release(self, lane):
        for entry in self.queues[lane]:
            if self.entry_passed(entry):
                self.queues[lane].remove(entry)
                self.perform(entry, NEW)
                return

    def perform(self, entry, where):
        line = entry["line"]
        location = old_map(line) if where == OLD else new_map(line)
        if entry["write"]:
            token = ("lane", entry["tag"])
            self.memory[location] = token
            self.value[line] = token
        elif self.memory.get(location) != self.value[line]:
            self.errors.append(f"read of line {line} in the {where} map found {self.memory.get(location)}, "
                               f"expected {self.value[line]}")

    def inside(self, line, condition):
        return any(e["line"] == line and condition(e) for lane in self.lanes for e in lane)

    # copier

    def start_streams(self):
        for number in [n for n, s in self.live.items() if s["complete"]]:
            pending = any(e["stream"] == number and not e["passed"] for e in self.parked())
            if not pending or "passed_latch" not in self.checks:
                del self.live[number]
        while (self.following < self.stripes and len(self.live) < self.streams
               and all(s in self.complete for s in range(start_gate(self.following)))):
            number = min(set(range(self.streams)) - set(self.live))
            first = self.resume % self.stripe_lines if self.following == self.resume // self.stripe_lines else 0
            self.live[number] = {"stripe": self.following, "issue": first, "done": first,
                                 "reads": [], "wait": None, "complete": False}
            self.following += 1

    def copier_read(self, number):
        s = self.live[number]
        if s["complete"]:
            return
        if s["wait"] is None:
            if s["issue"] >= self.stripe_lines or self.slots >= SLOTS:
                return
            s["wait"] = s["stripe"] * self.stripe_lines + s["issue"]
            s["issue"] += 1
            self.slots += 1
        line = s["wait"]
        if "read_waits_lane_write" in self.checks and self.inside(line, lambda e: e["write"] and e["route"] == OLD):
            return
        s["wait"] = None
        token = self.memory[old_map(line)]
        s["reads"].append({"line": line, "token": token, "written": False})
        if token != self.value[line]:
            self.errors.append(f"copier read of line {line} found stale data")

    def copier_write(self, number):
        s = self.live[number]
        read = next((r for r in s["reads"] if not r["written"]), None)
        if read is None:
            return
        line = read["line"]
        under = old_copy_under(line)
        if under is not None and self.resume <= under < self.lines:
            same = under // self.stripe_lines == s["stripe"]
            if same and "lower_old_copy" in self.checks and s["done"] <= under % self.stripe_lines:
                return
            if "write_waits_lane_request" in self.checks and self.inside(under, lambda e: e["route"] in (None, OLD)):
                return
        self.memory[new_map(line)] = read["token"]
        read["written"] = True
        if read["token"] != self.value[line]:
            self.errors.append(f"copier write of line {line} carries stale data")

    def copier_data(self, number):
        s = self.live[number]
        if s["reads"] and s["reads"][0]["written"]:
            s["reads"].pop(0)
            s["done"] += 1
            self.slots -= 1
        if s["done"] == self.stripe_lines and not s["complete"]:
            s["complete"] = True
            self.complete.add(s["stripe"])

    def step(self):
        self.start_streams()
        self.latch()
        choice = self.random.random()
        lane = self.random.randrange(2)
        if choice < 0.35:
            line = self.random.choice(self.lane_lines)
            other = self.lanes[1 - lane] + self.queues[1 - lane]
            if any(e["line"] == line for e in other):
                lane = 1 - lane
            if len(self.lanes[lane]) < 6:
                self.request(lane, line, self.random.random() < 0.5)
        elif choice < 0.55:
            self.lookup(lane)
        elif choice < 0.70:
            self.perform_lane(lane)
        elif choice < 0.75:
            self.release(lane)
        elif self.live:
            number = self.random.choice(sorted(self.live))
            self.random.choice((self.copier_read, self.copier_write, self.copier_data))(number)

    def drain(self):
        self.start_streams()
        self.latch()
        for lane in range(2):
            self.lookup(lane)
            self.perform_lane(lane)
            self.release(lane)
        for number in list(self.live):
            self.copier_read(number)
            self.copier_write(number)
            self.copier_data(number)

    def run(self, steps=20000):
        for _ in range(steps):
            self.step()
            if len(self.complete) == self.stripes:
                break
        for _ in range(steps):
            if len(self.complete) == self.stripes and not any(self.lanes) and not any(self.queues):
                break
            self.drain()
        else:
            self.errors.append(f"no progress: {len(self.complete)} of {self.stripes} stripes complete, "
                               f"{sum(map(len, self.queues))} requests parked")
        for line in range(self.lines):
            if self.memory.get(new_map(line)) != self.value[line]:
                self.errors.append(f"line {line} lost in the new map")
        return self.errors


# testbench vectors

def map_lines():
    lines = [0, 1, 2, 3, 4, 5, 6, 7, 64, 65, 96, 97,
             STRIPE_LINES - 1, STRIPE_LINES, STRIPE_LINES + 1,
             16 * STRIPE_LINES - 1, 16 * STRIPE_LINES,
             0x120042, 0x500100, 0x7FFFFFFF, 0x80000000,
             0xAAAAAAAA, 0x55555555, 0xFFFFFFFD, 0xFFFFFFFE, 0xFFFFFFFF]
    generator = random.Random(2)
    while len(lines) < 64:
        lines.append(generator.getrandbits(32))
    return lines


def map_vector(line):
    old_channel, old_address = old_map(line)
    new_channel, new_address = new_map(line)
    return line << 72 | old_channel << 68 | old_address << 36 | new_channel << 32 | new_address


COPY_RATE_CASES = [
    # pace, wd ready high, wd period
    (16, 1, 1),
    (16, 19, 20),
    (16, 9, 10),
    (16, 1, 2),
    (12, 1, 2),
    (8, 1, 2),
    (8, 1, 1),
    (10, 1, 1),
    (3, 1, 1),
    (20, 1, 1),
]


def copy_rate_vector(pace, high, period):
    milli = round(expected_copy_gbps(pace, high, period) * 1000)
    return pace << 40 | high << 32 | period << 24 | milli


GATE_STRIPES = [0, 1, 2, 3, 4, 5, 6, 15, 16, 17, 23, 24, 47, 48, 100, 21845, 21846, 32766, 32767]


def gate_vector(stripe):
    return stripe << 16 | start_gate(stripe)


def write_hex(path, width, values):
    digits = (width + 3) // 4
    text = [f"{len(values):0{digits}x}"] + [f"{v:0{digits}x}" for v in values]
    path.write_text("\n".join(text) + "\n")


def write_cases(folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "maps.hex", 104, [map_vector(line) for line in map_lines()])
    write_hex(folder / "copy_rate.hex", 48, [copy_rate_vector(*case) for case in COPY_RATE_CASES])
    write_hex(folder / "stripe_gate.hex", 32, [gate_vector(s) for s in GATE_STRIPES])


def read_hex(path):
    words = [int(w, 16) for w in pathlib.Path(path).read_text().split()]
    return words[1:1 + words[0]]


def check_cases(folder):
    folder = pathlib.Path(folder)
    problems = []
    if read_hex(folder / "maps.hex") != [map_vector(line) for line in map_lines()]:
        problems.append("maps.hex differs from the model")
    if read_hex(folder / "copy_rate.hex") != [copy_rate_vector(*case) for case in COPY_RATE_CASES]:
        problems.append("copy_rate.hex differs from the model")
    if read_hex(folder / "stripe_gate.hex") != [gate_vector(s) for s in GATE_STRIPES]:
        problems.append("stripe_gate.hex differs from the model")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["cases", "check", "figures", "starts"])
    parser.add_argument("--folder", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--resume", type=lambda s: int(s, 0), default=0)
    arguments = parser.parse_args()
    if arguments.action == "cases":
        write_cases(arguments.folder)
    elif arguments.action == "check":
        problems = check_cases(arguments.folder)
        for problem in problems:
            print(problem)
        raise SystemExit(1 if problems else 0)
    elif arguments.action == "figures":
        print(f"requests_per_cycle {requests_per_cycle():.3f}")
        print(f"latency_cycles {LATENCY}")
        for pace, high, period in COPY_RATE_CASES:
            print(f"copy_gbps pace {pace} wd_ready {high}/{period} {expected_copy_gbps(pace, high, period):.3f}")
    else:
        for event, stripe in stripe_starts(arguments.resume, limit=24):
            print(event, stripe)


if __name__ == "__main__":
    main()
