import math
from dataclasses import dataclass, field

import numpy as np

# BLOCK CONSTANTS

LANES = 32
FRAME_CHIPS = 38400
SYMBOL_CHIPS = 256
FRAME_SYMBOLS = 150
BUFFER_CHIPS = 1024
PROFILE_MAX = 2**32 - 1
KEPT_PATHS = 16

CODE, WINDOW, DWELL, THRESHOLD, DIVERSITY = 0x00, 0x01, 0x02, 0x03, 0x04
STATUS, ACTIVE_CODE, REALIGNS, DROPS, DWELLS, SYMBOL_CYCLES = 0x10, 0x11, 0x12, 0x13, 0x14, 0x15

RW_MASK = {CODE: 0x1FFF, WINDOW: 0xFFFF, DWELL: 0xFF, THRESHOLD: 0xFFFFFFFF, DIVERSITY: 0xF}
RW_RESET = {CODE: 0, WINDOW: 0, DWELL: 1, THRESHOLD: 0, DIVERSITY: 2}
RO_REGISTERS = (STATUS, ACTIVE_CODE, REALIGNS, DROPS, DWELLS, SYMBOL_CYCLES)

# TIMING BOUNDS

# Every internal time is kept as an earliest and a latest core cycle around
# the nominal schedule (4,400-cycle symbol, 600-cycle detection, register
# access 10 cycles after issue). An outcome that depends on the order of two
# times is taken only when the two are MARGIN cycles apart at their bounds.
MARGIN = 320                    # 16 chips
SYMBOL_TIME = (4250, 4500)
DETECTION_TIME = (300, 1200)
DRAIN_TIME = (0, 50)
WORD_DELAY = (1, 4)             # second sample presented to chip word written
START_DELAY = (1, 8)            # chip word written to symbol start
STROBE_DELAY = (1, 6)
ACCESS_PERFORM = (3, 25)        # issue to the access taking effect in the core
ACCESS_DONE = (8, 52)           # issue to the host seeing reg_ack low
HANDOVER_DELAY = (0, 4)
REG_CYCLE = 1.5                 # core cycles per reg_clk cycle


class Undecided(Exception):
    pass


def sample_cycle(n):
    return n * 625 // 64


def first_sample_at(cycle):
    return -((-cycle * 64) // 625)


def shift(interval, delta):
    return (interval[0] + delta[0], interval[1] + delta[1])


def latest(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]))


def precedes(a, b, what, margin=MARGIN):
    if a[1] + margin < b[0]:
        return True
    if b[1] + margin < a[0]:
        return False
    raise Undecided(f"{what}: {a} and {b} are closer than {margin} cycles")


# SCRAMBLING CODE

_SEQUENCE_LENGTH = 2**18 - 1
_sequences = None
_codes = {}


def gold_sequences():
    global _sequences
    if _sequences is None:
        x = [0] * _SEQUENCE_LENGTH
        y = [0] * _SEQUENCE_LENGTH
        x[0] = 1
        for i in range(18):
            y[i] = 1
        for i in range(_SEQUENCE_LENGTH - 18):
            x[i + 18] = x[i + 7] ^ x[i]
            y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
        _sequences = (np.array(x, np.int8), np.array(y, np.int8))
    return _sequences


def scrambling_code(number):
    """Chips cI, cQ (+1 or -1) of downlink code `number` over one frame."""
    if number not in _codes:
        x, y = gold_sequences()
        index = np.arange(FRAME_CHIPS)
        z_i = x[(index + number) % _SEQUENCE_LENGTH] ^ y[index]
        z_q = x[(index + 131072 + number) % _SEQUENCE_LENGTH] ^ y[index + 131072]
        _codes[number] = ((1 - 2 * z_i).astype(np.int64), (1 - 2 * z_q).astype(np.int64))
    return _codes[number]


def pilot_sign(symbol):
    """Antenna-2 CPICH sign of a symbol within the frame."""
    return -1 if ((symbol + 1) // 2) % 2 else 1


# SAMPLE WORDS

def unpack(word):
    i = word & 0x3F
    q = (word >> 6) & 0x3F
    i = i - 64 if i & 0x20 else i
    q = q - 64 if q & 0x20 else q
    return i, q, (word >> 12) & 1


def pack(i, q, frame):
    return (frame << 12) | ((q & 0x3F) << 6) | (i & 0x3F)


# RESULT RECORDS

@dataclass
class Settings:
    code: int
    window: int
    pairs: int
    threshold: int
    ratio: int


@dataclass
class Dwell:
    epoch: int
    start: tuple
    settings: Settings
    frame_chip: int
    bound: int
    symbols: list = field(default_factory=list)   # (j, A, k, begin, end)
    complete: tuple = None
    detection_end: tuple = None
    outcome: str = "running"                       # reported, dropped, aborted, unfinished, lost
    profile: tuple = None
    index: int = None
    words: list = None
    sent: int = 0
    handover: tuple = None
    done: tuple = None


@dataclass
class Access:
    sample: int
    kind: str
    address: int
    data: int
    mask: int
    issue: tuple = None
    perform: tuple = None
    finish: tuple = None
    expect: int = None


@dataclass
class Result:
    words: list
    dwells: list
    accesses: list
    strobes: list
    epochs: list


# MODEL

class Searcher:
    def __init__(self, lanes=LANES, symbols_from_frame_start=False):
        assert lanes % 2 == 0 and 24 <= lanes <= 32
        self.lanes = lanes
        self.symbols_from_frame_start = symbols_from_frame_start
        self.hypotheses = 16 * lanes
        self._correlations = {}

    # Correlation of every hypothesis for a symbol starting at chip A.
    def correlate(self, words_i, words_q, first, symbol, code):
        key = (id(words_i), first, symbol, code)
        if key in self._correlations:
            return self._correlations[key]
        c_i, c_q = scrambling_code(code)
        c_i = c_i[256 * symbol:256 * symbol + 256]
        c_q = c_q[256 * symbol:256 * symbol + 256]
        span = self.hypotheses // 2
        r = np.zeros((self.hypotheses, 2), np.int64)
        for phase in (0, 1):
            seg_i = words_i[first:first + span + 255, phase]
            seg_q = words_q[first:first + span + 255, phase]
            win_i = np.lib.stride_tricks.sliding_window_view(seg_i, 256)[:span]
            win_q = np.lib.stride_tricks.sliding_window_view(seg_q, 256)[:span]
            r[phase::2, 0] = win_i @ c_i + win_q @ c_q
            r[phase::2, 1] = win_q @ c_i - win_i @ c_q
        assert np.abs(r).max() <= 16384
        self._correlations[key] = r
        return r

    def profile(self, dwell, words_i, words_q):
        e1 = np.zeros(self.hypotheses, np.int64)
        e2 = np.zeros(self.hypotheses, np.int64)
        code = dwell.settings.code
        for pair in range(dwell.settings.pairs):
            j0, a0, k0, _, _ = dwell.symbols[2 * pair]
            _, a1, k1, _, _ = dwell.symbols[2 * pair + 1]
            assert k0 % 2 == 0 and k1 == k0 + 1
            r0 = self.correlate(words_i, words_q, a0, k0, code)
            r1 = self.correlate(words_i, words_q, a1, k1, code)
            sign = -1 if (k0 // 2) % 2 else 1
            ant1 = r0 + r1
            ant2 = sign * (r0 - r1)
            p1 = ant1[:, 0] ** 2 + ant1[:, 1] ** 2
            p2 = ant2[:, 0] ** 2 + ant2[:, 1] ** 2
            e1 = np.minimum(e1 + p1, PROFILE_MAX)
            e2 = np.minimum(e2 + p2, PROFILE_MAX)
        return e1, e2

    def detect(self, dwell, dwell_index):
        e1, e2 = dwell.profile
        s = dwell.settings
        combined = e1 + e2
        candidates = [h for h in range(self.hypotheses) if int(combined[h]) > s.threshold]
        candidates.sort(key=lambda h: (-int(combined[h]), h))
        kept = candidates[:KEPT_PATHS]
        sum1 = sum(int(e1[h]) for h in kept)
        sum2 = sum(int(e2[h]) for h in kept)
        diversity = 1 if kept and 8 * sum2 >= s.ratio * sum1 else 0
        words = [(diversity << 31) | (s.code << 16) | s.window,
                 ((dwell_index & 0xFF) << 24) | (len(kept) << 16) | (s.pairs << 8)]
        for h in kept:
            words += [(2 * s.window + h) & 0x3FFFF, int(e1[h]), int(e2[h])]
        return words

    # Whole run.
    def run(self, samples, events):
        samples = list(samples)
        count = len(samples)
        self.unpacked = [unpack(w) for w in samples]
        accesses, ready, resets = self._parse(events)
        epochs = self._epochs(resets, count)
        self._schedule_accesses(accesses, epochs, resets)
        self.ready = ready
        words, dwells, strobes = [], [], []
        for number, epoch in enumerate(epochs):
            state = self._run_epoch(number, epoch, accesses, count)
            dwells += state["dwells"]
            strobes += state["strobes"]
            words += state["words"]
            self._answer_reads(state, epoch, accesses)
        for access in accesses:
            if access.kind == "read" and access.expect is None:
                raise Undecided(f"read at sample {access.sample} fell in no epoch")
        return Result(words, dwells, accesses, strobes, epochs)

    def _parse(self, events):
        accesses, ready, resets = [], [], []
        for event in events:
            n, kind, args = event[0], event[1], event[2:]
            cycle = sample_cycle(n)
            if kind == "write":
                accesses.append(Access(n, "write", args[0], args[1], 0))
            elif kind == "read":
                accesses.append(Access(n, "read", args[0], 0, args[1]))
            elif kind == "ready":
                ready.append((cycle, args[0]))
            elif kind in ("core_reset", "reg_reset", "both_reset"):
                resets.append((cycle, kind, args[0]))
            elif kind != "end":
                raise ValueError(kind)
        return accesses, ready, resets

    def _epochs(self, resets, count):
        epochs = [{"release": (-8, -5), "store_from": -1, "assert": math.inf}]
        for cycle, kind, length in resets:
            if kind == "reg_reset":
                continue
            core_cycles = length if kind == "core_reset" else length * REG_CYCLE
            assert core_cycles >= 6, "reset shorter than the minimum"
            rise = (cycle + math.floor(core_cycles) - 1, cycle + math.ceil(core_cycles) + 1)
            epochs[-1]["assert"] = cycle
            epochs.append({"release": shift(rise, (2, 3)), "store_from": rise[1] + 4,
                           "ambiguous_from": rise[0] - 1, "assert": math.inf})
        return epochs

    # Register port queue.
    def _schedule_accesses(self, accesses, epochs, resets):
        previous = (-math.inf, -math.inf)
        core_resets = [(e["assert"], nxt["release"]) for e, nxt in zip(epochs, epochs[1:])]
        reg_resets = [(c, c + math.ceil(length * REG_CYCLE) + 2) for c, kind, length in resets
                      if kind in ("reg_reset", "both_reset")]
        for access in accesses:
            cycle = sample_cycle(access.sample)
            access.issue = latest((cycle, cycle), previous)
            access.perform = shift(access.issue, ACCESS_PERFORM)
            access.finish = shift(access.issue, ACCESS_DONE)
            for start, release in core_resets:
                if access.finish[1] + 2 < start:
                    continue
                if access.issue[0] >= start:
                    if access.perform[0] <= release[1] + 2:
                        access.perform = latest(access.perform, shift(release, ACCESS_PERFORM))
                        access.finish = latest(access.finish, shift(release, ACCESS_DONE))
                    continue
                raise Undecided(f"{access.kind} at sample {access.sample} straddles a core reset")
            for start, end in reg_resets:
                if access.issue[0] <= end and start <= access.finish[1]:
                    access.perform = (access.perform[0], max(access.perform[1], end + ACCESS_PERFORM[1]))
                    access.finish = (access.finish[0], max(access.finish[1], end + ACCESS_DONE[1]))
            previous = access.finish

    # One stretch between core resets.
    def _run_epoch(self, number, epoch, accesses, count):
        words_i, words_q, word_time, strobes = self._pair(epoch, count)
        self._correlations = {}
        writes = [a for a in accesses if a.kind == "write" and a.address in RW_MASK
                  and epoch["release"][0] <= a.perform[0] and a.perform[1] < epoch["assert"]]
        changes = {key: [] for key in ("aligned", "pending", "busy", ACTIVE_CODE, REALIGNS,
                                       DROPS, DWELLS, SYMBOL_CYCLES) + tuple(RW_MASK)}
        for w in writes:
            changes[w.address].append((w.perform, w.data & RW_MASK[w.address]))
        self._pending_changes(writes, changes)

        # Strobe classification
        aligned_frame = None
        segments = []
        realigns = 0
        for strobe in strobes:
            chip, n, misphase = strobe["chip"], strobe["sample"], strobe["misphase"]
            at = shift((sample_cycle(n),) * 2, STROBE_DELAY)
            strobe["time"] = at
            strobe["epoch"] = number
            if aligned_frame is None:
                strobe["kind"] = "align"
                changes["aligned"].append((at, 1))
            elif not misphase and chip != aligned_frame and (chip - aligned_frame) % FRAME_CHIPS == 0:
                strobe["kind"] = "inline"
                continue
            else:
                strobe["kind"] = "realign"
                realigns = min(realigns + 1, 0xFFFF)
                changes[REALIGNS].append((at, realigns))
            aligned_frame = chip
            # A strobe whose half word the next strobe discards starts no dwell.
            if not strobe["discarded"]:
                segments.append((chip, at))

        dwells = []
        previous_end = (-math.inf, -math.inf)
        previous_settings = None
        epoch_end = (epoch["assert"], epoch["assert"] + 1)
        unfinished = False
        for number_segment, (frame_chip, start) in enumerate(segments):
            if number_segment + 1 < len(segments):
                segment_end = segments[number_segment + 1][1]
            else:
                segment_end = epoch_end
            bound = frame_chip
            after_strobe = True
            while not unfinished:
                if not precedes(start, segment_end, "dwell start against strobe or reset"):
                    break
                settings = self._capture(start, writes, previous_settings)
                previous_settings = settings
                dwell = Dwell(number, start, settings, frame_chip, bound)
                dwells.append(dwell)
                changes[ACTIVE_CODE].append((start, settings.code))
                j0 = -((frame_chip + settings.window - bound) // SYMBOL_CHIPS)
                if j0 % 2:
                    j0 += 1
                if self.symbols_from_frame_start:
                    j0 = max(j0, 0)
                last = 2 * settings.pairs - 1
                for s in range(last + 1):
                    j = j0 + s
                    first = frame_chip + SYMBOL_CHIPS * j + settings.window
                    last_chip = first + 8 * self.lanes + 255
                    if last_chip >= len(word_time):
                        if segment_end[0] == math.inf:
                            unfinished = True
                            dwell.outcome = "unfinished"
                        else:
                            dwell.outcome = "aborted"
                        break
                    ready_at = shift((int(word_time[last_chip]),) * 2, shift(WORD_DELAY, START_DELAY))
                    if after_strobe and previous_end[1] + MARGIN >= ready_at[0]:
                        raise Undecided("first symbol after a strobe meets a symbol in flight")
                    after_strobe = False
                    begin = latest(ready_at, previous_end)
                    end = shift(begin, SYMBOL_TIME)
                    if s < last and segment_end[0] <= begin[1]:
                        dwell.outcome = "aborted"
                        previous_end = (previous_end[0], max(previous_end[1], end[1]))
                        break
                    if s == last and not precedes(begin, segment_end, "last symbol start against strobe or reset"):
                        dwell.outcome = "aborted"
                        break
                    written = int(np.searchsorted(word_time + WORD_DELAY[0], end[1], side="right"))
                    if written > first + BUFFER_CHIPS - 16:
                        raise Undecided(f"symbol at chip {first} overwritten before its end")
                    previous_end = end
                    if not changes[SYMBOL_CYCLES]:
                        changes[SYMBOL_CYCLES].append((end, None))
                    dwell.symbols.append((j, first, j % FRAME_SYMBOLS, begin, end))
                if dwell.outcome != "running":
                    break
                complete = shift(dwell.symbols[-1][4], DRAIN_TIME)
                if not precedes(complete, segment_end, "dwell end against strobe or reset"):
                    raise Undecided("strobe or reset during the last symbol of a dwell")
                dwell.complete = complete
                dwell.detection_end = shift(complete, DETECTION_TIME)
                dwell.outcome = "scanned"
                dwell.profile = self.profile(dwell, words_i, words_q)
                start = shift(dwell.symbols[-1][3], (0, 4))
                bound = dwell.symbols[-1][1] + SYMBOL_CHIPS

        sent = self._report_port(dwells, epoch_end, changes)
        return {"dwells": dwells, "strobes": strobes, "words": sent, "changes": changes}

    def _pair(self, epoch, count):
        words, times, strobes = [], [], []
        half = None
        start = first_sample_at(epoch["store_from"])
        ambiguous = first_sample_at(epoch.get("ambiguous_from", -1))
        end = first_sample_at(epoch["assert"]) if epoch["assert"] != math.inf else count
        end = min(end, count)
        for n in range(max(ambiguous, 0), min(start, end)):
            if self.unpacked[n][2]:
                raise Undecided(f"strobe at sample {n} too close to a reset release")
        for n in range(max(start, 0), end):
            i, q, frame = self.unpacked[n]
            if frame:
                if half is not None and strobes and strobes[-1]["sample"] == n - 1:
                    strobes[-1]["discarded"] = True
                strobes.append({"chip": len(words), "sample": n, "misphase": half is not None,
                                "discarded": False})
                half = (i, q)
            elif half is None:
                half = (i, q)
            else:
                words.append((half, (i, q)))
                times.append(sample_cycle(n))
                half = None
        words_i = np.array([[w[0][0], w[1][0]] for w in words], np.int64).reshape(-1, 2)
        words_q = np.array([[w[0][1], w[1][1]] for w in words], np.int64).reshape(-1, 2)
        return words_i, words_q, np.array(times, np.int64), strobes

    def _pending_changes(self, writes, changes):
        codes = [w for w in writes if w.address == CODE]
        for w, nxt in zip(codes, codes[1:] + [None]):
            number = w.data & RW_MASK[CODE]
            ready_at = shift(w.perform, (number, number + 16))
            changes["pending"].append((w.perform, 1))
            if nxt is None or not nxt.perform[1] < ready_at[0]:
                if nxt is not None and not ready_at[1] + MARGIN < nxt.perform[0]:
                    raise Undecided("CODE rewritten while its preparation may be ending")
                changes["pending"].append((ready_at, 0))
            w.ready_at = ready_at

    def _capture(self, start, writes, previous):
        values = dict(RW_RESET)
        last_code = None
        for w in sorted(writes, key=lambda a: a.perform[0]):
            if precedes(w.perform, start, f"write at sample {w.sample} against a dwell start"):
                values[w.address] = w.data & RW_MASK[w.address]
                if w.address == CODE:
                    last_code = w
        if last_code is not None:
            ready = precedes(last_code.ready_at, start, "code ready against a dwell start")
            if not ready:
                if previous is None:
                    raise Undecided("first dwell after a reset starts with a code pending")
                return previous
        return Settings(values[CODE], values[WINDOW], max(1, values[DWELL]),
                        values[THRESHOLD], values[DIVERSITY])

    # Report port and the counters behind it.
    def _report_port(self, dwells, epoch_end, changes):
        sent = []
        counted = 0
        drops = 0
        busy_until = None
        for dwell in dwells:
            if dwell.outcome != "scanned":
                continue
            if not precedes(dwell.detection_end, epoch_end, "detection end against a core reset"):
                dwell.outcome = "lost"
                break
            dwell.index = counted & 0xFF
            counted += 1
            changes[DWELLS].append((dwell.detection_end, counted & 0xFFFF))
            if busy_until is not None and not precedes(busy_until, dwell.detection_end,
                                                       "report end against the next detection end"):
                dwell.outcome = "dropped"
                drops = min(drops + 1, 0xFFFF)
                changes[DROPS].append((dwell.detection_end, drops))
                continue
            dwell.outcome = "reported"
            dwell.words = self.detect(dwell, dwell.index)
            dwell.handover = shift(dwell.detection_end, HANDOVER_DELAY)
            total = len(dwell.words)
            done = (self._finish(dwell.handover[0] + 1, total, True),
                    self._finish(dwell.handover[1] + 1, total, False))
            dwell.done = done
            changes["busy"].append((dwell.handover, 1))
            if epoch_end[0] != math.inf and not done[1] + 2 < epoch_end[0]:
                early = self._transfers(dwell.handover[0] + 1, epoch_end[0], True)
                late = self._transfers(dwell.handover[1] + 1, epoch_end[0], False)
                early, late = min(early, total), min(late, total)
                if early != late:
                    raise Undecided("core reset while a report is moving")
                dwell.sent = early
                sent += dwell.words[:early]
                busy_until = (math.inf, math.inf)
                continue
            if done[1] == math.inf:
                raise Undecided(f"report of the dwell at {dwell.start} never surely finishes")
            dwell.sent = total
            sent += dwell.words
            changes["busy"].append((done, 0))
            busy_until = done
        for dwell in dwells:
            if dwell.outcome == "scanned":
                dwell.outcome = "lost"
        return sent

    def _level(self, cycle):
        level = None
        for at, value in self.ready:
            if at <= cycle:
                level = value
            else:
                break
        return level

    def _segments(self, start):
        points = [(at, value) for at, value in self.ready]
        level = self._level(start)
        out = [(start, level)]
        for at, value in points:
            if at > start:
                out.append((at, value))
        return out

    @staticmethod
    def _high(level, random_high):
        return level == 1 or (random_high and level not in (0, 1))

    def _transfers(self, start, stop, random_high):
        segments = self._segments(start) + [(stop, None)]
        total = 0
        for (at, level), (nxt, _) in zip(segments, segments[1:]):
            if at >= stop:
                break
            if self._high(level, random_high):
                total += min(nxt, stop) - at
        return total

    def _finish(self, start, words, random_high):
        segments = self._segments(start) + [(math.inf, None)]
        remaining = words
        for (at, level), (nxt, _) in zip(segments, segments[1:]):
            if self._high(level, random_high):
                if nxt - at >= remaining:
                    return at + remaining - 1
                remaining -= nxt - at
        return math.inf

    # Register reads.
    def _answer_reads(self, state, epoch, accesses):
        changes = state["changes"]
        for access in accesses:
            if access.kind != "read":
                continue
            if not (epoch["release"][0] <= access.perform[0] and access.perform[1] < epoch["assert"]):
                continue
            address = access.address
            if address in RW_MASK:
                # The host waits for each acknowledge, so the port keeps accesses in queue order.
                value = RW_RESET[address]
                for earlier in accesses[:accesses.index(access)]:
                    if (earlier.kind == "write" and earlier.address == address
                            and epoch["release"][0] <= earlier.perform[0]):
                        value = earlier.data & RW_MASK[address]
            elif address == STATUS:
                value = (self._value(changes["aligned"], 0, access)
                         | self._value(changes["pending"], 0, access) << 1
                         | self._value(changes["busy"], 0, access) << 2)
            elif address == SYMBOL_CYCLES:
                value = self._value(changes[SYMBOL_CYCLES], 0, access)
                if value is None:
                    if access.mask & 0xFFFF:
                        raise Undecided(f"SYMBOL_CYCLES read at sample {access.sample} with mask on its field")
                    value = 0
            elif address in RO_REGISTERS:
                value = self._value(changes[address], 0, access)
            else:
                value = 0
            access.expect = value & access.mask

    @staticmethod
    def _value(timeline, initial, access):
        value = initial
        for at, new in sorted(timeline, key=lambda c: c[0][0]):
            if at[1] + MARGIN < access.perform[0]:
                value = new
            elif access.perform[1] + MARGIN < at[0]:
                break
            elif new != value:
                raise Undecided(f"read at sample {access.sample} meets a change at {at}")
        return value
