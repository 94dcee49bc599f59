#!/usr/bin/env python3
import sys

PHASES = 4
MEMORY_LENGTH = 2
COEFFS = 3 * MEMORY_LENGTH - 1
HALVES = ((0, 3), (3, 5))  # coefficients of kernel macros 0 and 1
SETS = 256
HISTORY_DEPTH = 256

DEFAULT_DELAY = 32
DEFAULT_STEP = 16
ID_VALUE = 0x46544943

# CYCLE OFFSETS FROM THE WORD ON THE PINS
KERNEL_READ_OFFSET = 4      # edge 5 reads the kernel held in cycle v+4
BYPASS_OFFSET = 7           # edge 8 samples bypass held in cycle v+7
HISTORY_OFFSET = 8
LATENCY = 12
FIRST_VALID_CYCLE = 13
SYNC_DELAY = 2              # reset synchronizer stages, bypassed in test_mode

# CONTROL: [0] bypass, [1] LMS enable, [7:4] bypass of phases 0 to 3
CONTROL_BITS = 0xF3


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def truncate(x):
    return x >> 4


def regressors_from_top(*t):
    squares = [(ti * ti) >> 4 for ti in t]
    products = [(t[i] * t[i + 1]) >> 4 for i in range(len(t) - 1)]
    cubes = [(ti * qi) >> 9 for ti, qi in zip(t, squares)]
    return squares + products + cubes


def regressors(*x):
    return regressors_from_top(*[truncate(value) for value in x])


def correction(kernel, phi):
    total = sum(h * f for h, f in zip(kernel, phi)) + (1 << 17)
    return total >> 18


def corrected(x0, x1, kernel, bypass):
    if bypass:
        return sat16(4 * x0)
    return sat16(4 * x0 + correction(kernel, regressors(x0, x1)))


def lms_steps(ref, y, phi, mu):
    error = ref - y
    if mu == 0:
        return [sat16(error * f) for f in phi]
    return [sat16((error * f + (1 << (mu - 1))) >> mu) for f in phi]


def add_steps(kernel, steps, half):
    result = list(kernel)
    for k in range(*HALVES[half]):
        result[k] = sat16(result[k] + steps[k])
    return result


def phase_bypass(control):
    """Bypass of each phase: CONTROL bit 0, or bit 4+p for phase p."""
    return [(control | control >> (4 + p)) & 1 for p in range(PHASES)]


# PACKING

def pack16(values):
    word = 0
    for i, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * i)
    return word


def known(kernel):
    return kernel is not None and None not in kernel


# Power-up pattern of the kernel macro models under +sram_fill.
def filled_kernel(index):
    return [signed((index ^ 0x5A) << 8 | (index + 37 * k + 11) & 0xFF, 16)
            for k in range(COEFFS)]


# Host word w is the 32-bit word w[0] of half w[1]: coefficients 0 and 1,
# coefficient 2 alone, coefficients 3 and 4, and an empty word.
WORD_COEFFS = ((0, 1), (2,), (3, 4), ())


def kernel_word(kernel, word):
    values = [kernel[k] for k in WORD_COEFFS[word]]
    if None in values:
        raise ValueError("word of a kernel set that was never written")
    return pack16(values)


def with_word(kernel, word, value):
    result = list(kernel) if kernel is not None else [None] * COEFFS
    for i, k in enumerate(WORD_COEFFS[word]):
        result[k] = signed(value >> (16 * i), 16)
    return result


def history_entry(x0, x1, y, kernel_index, bypass, valid):
    entry = truncate(x0) & 0x3FF
    entry |= (truncate(x1) & 0x3FF) << 10
    entry |= (y & 0xFFFF) << 20
    entry |= (x0 & 0xF) << 36
    entry |= (kernel_index & 0xFF) << 40
    entry |= int(bool(bypass)) << 48
    entry |= int(bool(valid)) << 49
    return entry


def entry_fields(entry):
    return {
        "t0": signed(entry, 10),
        "t1": signed(entry >> 10, 10),
        "y": signed(entry >> 20, 16),
        "low": (entry >> 36) & 0xF,
        "index": (entry >> 40) & 0xFF,
        "bypass": (entry >> 48) & 1,
        "valid": (entry >> 49) & 1,
    }


# CHIP

class Partition:
    def __init__(self, filled=False):
        if filled:
            self.bank = [filled_kernel(index) for index in range(SETS)]
        else:
            self.bank = [None] * SETS      # None until the host writes it
        self.history = [None] * HISTORY_DEPTH
        self.clear()

    def clear(self):
        self.active = [0] * COEFFS
        self.active_index = 0
        self.shadow = [0] * COEFFS
        self.shadow_index = 0


class Chip:
    """Cycle model driven by bench cycles.

    A host event keyed by bench cycle c is in effect from cycle c on. An
    engine action scheduled for cycle t (counted from the release) is done by
    the edge that ends cycle t, so its result is seen from cycle t+1.
    """

    def __init__(self, test_mode=False, filled=False):
        self.parts = [Partition(filled) for _ in range(PHASES)]
        self.release_delay = 0 if test_mode else SYNC_DELAY
        self.events = {}
        self.probes = {}
        self.log = []
        self.updates = []
        self.lost_writes = []
        self.rel = None
        self.reset_state()

    def reset_state(self):
        for part in self.parts:
            part.clear()
        self.release = None
        self.control = 0
        self.delay = DEFAULT_DELAY
        self.step = DEFAULT_STEP
        self.accepted = 0
        self.dropped = 0
        self.bist = False
        self.scheduled = {}
        self.words = {}
        self.wraps = {}
        self.kernel_used = {}
        self.bypass_used = {}
        self.outputs = {}
        self.lms_last = None
        self.lms_locked = False
        self.lms_phase = 0
        self.loaded = False
        self.first_vector = None

    def at(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def probe(self, cycle, function):
        self.probes.setdefault(cycle, []).append(function)

    def schedule(self, rel, action):
        self.scheduled.setdefault(rel, []).append(action)

    # HOST EFFECTS

    def apply(self, action):
        kind = action[0]
        if kind == "bank_set":
            _, slot, index, kernel = action
            self.parts[slot].bank[index] = list(kernel)
        elif kind == "bank_word":
            _, slot, index, word, value = action
            part = self.parts[slot]
            part.bank[index] = with_word(part.bank[index], word, value)
        elif kind == "swap":
            for slot in range(PHASES):
                self.load_shadow(slot, action[1])
            self.take_shadows()
        elif kind == "shadow_load":
            self.load_shadow(action[1], action[2])
        elif kind == "shadow_swap":
            self.take_shadows()
        elif kind == "active_word":
            _, slot, word, value = action
            part = self.parts[slot]
            part.active = with_word(part.active, word, value)
        elif kind == "control":
            self.control = action[1] & CONTROL_BITS
        elif kind == "delay":
            self.delay = action[1]
        elif kind == "step":
            self.step = action[1]
        elif kind == "clear_accepted":
            self.accepted = 0
        elif kind == "clear_dropped":
            self.dropped = 0
        elif kind == "bist":
            self.bist = action[1]
            self.loaded = False
            if not action[1]:
                for part in self.parts:
                    part.bank = [[0] * COEFFS for _ in range(SETS)]
                    part.history = [0] * HISTORY_DEPTH
        else:
            raise ValueError(kind)

    # KERNEL SEQUENCER

    def load_shadow(self, slot, index):
        part = self.parts[slot]
        if not known(part.bank[index]):
            raise ValueError("shadow load of an unknown set")
        part.shadow = list(part.bank[index])
        part.shadow_index = index

    def take_shadows(self):
        for part in self.parts:
            part.active = list(part.shadow)
            part.active_index = part.shadow_index
        # The first swap since a reset or BIST run marks the kernel
        # loaded. Its first vector reads it at edge 5 in this cycle.
        if not self.loaded and not self.bist:
            if self.rel is None or self.rel < 1 + KERNEL_READ_OFFSET:
                raise ValueError("swap before vector 1")
            self.loaded = True
            self.first_vector = self.rel - KERNEL_READ_OFFSET

    # LMS ENGINE

    def reference(self, rel, ref):
        gap = None if self.lms_last is None else rel - self.lms_last
        self.lms_last = rel
        if gap == 16:
            self.lms_phase = 0
            self.lms_locked = True
        elif gap == 15 and self.lms_locked and self.lms_phase != 3:
            self.lms_phase += 1
        else:
            self.lms_locked = False
        if not self.lms_locked:
            self.drop(rel, "unlocked")
            return
        if self.bist:
            self.drop(rel, "bist")
            return
        phase = self.lms_phase
        sample = rel - self.delay
        if not self.loaded or sample < self.first_vector:
            self.drop(rel, "before the swap")
            return
        issue = rel + 2
        if issue - sample > 255 or issue - sample < 5 + phase:
            self.drop(rel, "range")
            return
        self.schedule(issue + 4 - phase,
                      ("read", rel, phase, sample, ref, self.step))

    def drop(self, rel, reason):
        self.dropped = min(self.dropped + 1, 0xFFFF)
        self.log.append((self.release + rel, "drop", reason))

    def history_read(self, rel, phase, sample, ref, mu):
        entry = self.parts[phase].history[sample % HISTORY_DEPTH]
        if entry is None:
            raise ValueError("LMS reads an unknown history entry")
        fields = entry_fields(entry)
        if not fields["valid"] or fields["bypass"]:
            self.drop(rel, "entry")
            return
        phi = regressors_from_top(fields["t0"], fields["t1"])
        steps = lms_steps(ref, fields["y"], phi, mu)
        self.accepted = min(self.accepted + 1, 0xFFFF)
        self.log.append((self.release + rel, "accept", phase, sample,
                         fields["index"], steps))
        for half in (0, 1):
            self.schedule(rel + 28 - phase + half,
                          ("bank_read", phase, fields["index"], half, steps))

    def bank_read(self, now, phase, index, half, steps):
        kernel = self.parts[phase].bank[index]
        if not known(kernel):
            raise ValueError("LMS adds to an unknown kernel set")
        merged = add_steps(kernel, steps, half)
        self.schedule(now + 2, ("bank_write", phase, index, half, steps,
                                merged))

    def bank_write(self, now, phase, index, half, steps, merged):
        part = self.parts[phase]
        first, last = HALVES[half]
        part.bank[index][first:last] = merged[first:last]
        if part.active_index == index:
            part.active = add_steps(part.active, steps, half)
        if part.shadow_index == index:
            part.shadow = add_steps(part.shadow, steps, half)
        self.updates.append((self.release + now + 1, phase, index, half))

    def run_scheduled(self, rel):
        now = rel - 1
        for action in self.scheduled.pop(now, []):
            kind = action[0]
            if kind == "read":
                self.history_read(*action[1:])
            elif kind == "bank_read":
                self.bank_read(now, *action[1:])
            elif kind == "bank_write":
                self.bank_write(now, *action[1:])

    # CYCLES

    def run(self, stim):
        """stim: list of (rst_n, ref_valid, ref_data, [adc0..adc3]).

        Returns one record per bench cycle with the expected outputs.
        """
        records = []
        for cycle, (rst_n, ref_valid, ref_data, adc) in enumerate(stim):
            in_reset = self.release is None or cycle < self.release
            self.rel = None if in_reset else cycle - self.release
            for action in self.events.get(cycle, []):
                self.apply(action)
            if self.release is not None and cycle > self.release:
                self.run_scheduled(cycle - self.release)
            for function in self.probes.get(cycle, []):
                function(self)
            if not rst_n:
                # the bench samples the outputs just before it asserts rst_n
                record = {"valid": 0, "out": None, "rel": None}
                if self.release is not None and cycle >= self.release:
                    rel = cycle - self.release
                    record["valid"] = int(rel >= FIRST_VALID_CYCLE)
                    record["out"] = self.outputs.get(rel - LATENCY)
                    # a bank write due on the edge that ends this cycle is lost
                    for action in self.scheduled.get(rel, []):
                        if action[0] == "bank_write":
                            self.lost_writes.append((cycle,) + action[1:])
                self.reset_state()
                records.append(record)
                continue
            if self.release is None:
                self.release = cycle + self.release_delay
            rel = cycle - self.release
            if rel < 0:
                records.append({"valid": 0, "out": None, "rel": None})
                continue
            records.append(self.clock(rel, ref_valid, ref_data, adc))
        return records

    def clock(self, rel, ref_valid, ref_data, adc):
        self.words[rel] = list(adc)
        if rel == 0:
            self.wraps[rel] = 0
        else:
            self.wraps[rel] = self.words[rel - 1][3]

        vector = rel - KERNEL_READ_OFFSET
        if vector >= 0:
            self.kernel_used[vector] = [(list(part.active), part.active_index)
                                        for part in self.parts]
        vector = rel - BYPASS_OFFSET
        if vector >= 0:
            self.bypass_used[vector] = phase_bypass(self.control)
        vector = rel - HISTORY_OFFSET
        if vector >= 0:
            self.write_history(vector)

        record = {"valid": int(rel >= FIRST_VALID_CYCLE), "out": None,
                  "rel": rel}
        vector = rel - LATENCY
        if vector >= 0:
            record["out"] = self.outputs[vector]
        if ref_valid and self.control & 2:
            self.reference(rel, signed(ref_data, 16))
        return record

    def neighbours(self, vector, phase):
        words = self.words[vector]
        if phase == 0:
            return words[0], self.wraps[vector]
        return words[phase], words[phase - 1]

    def write_history(self, vector):
        lanes = []
        for phase, part in enumerate(self.parts):
            bypass = self.bypass_used[vector][phase]
            x0, x1 = self.neighbours(vector, phase)
            kernel, index = self.kernel_used[vector][phase]
            y = corrected(x0, x1, kernel, bypass)
            lanes.append(y)
            if not self.bist:
                part.history[vector % HISTORY_DEPTH] = history_entry(
                    x0, x1, y, index, bypass, vector >= 1)
        self.outputs[vector] = pack16(lanes)


# SELF-TEST

def selftest():
    checks = []

    def check(name, got, want):
        checks.append((name, got == want))
        if got != want:
            print(f"selftest {name}: got {got}, want {want}")

    phi = regressors(8191, -8192)
    check("regressors", phi, [16320, 16384, -16352, 16288, -16384])
    check("cube floor", regressors(-64, 0)[3], -1)
    check("correction", correction([16384] * 5, phi), 1016)
    check("sum and saturation", corrected(8191, -8192, [16384] * 5, 0), 32767)
    check("floor of negative sum", correction([-16] + [0] * 4, phi), -1)
    check("rounding constant", correction([-1] + [0] * 4, phi), 0)
    check("small correction", corrected(100, 3000, [0, 0, 0, 0, 20000], 0), 461)
    check("bypass", corrected(-8192, 8191, [32767] * 5, 1), -32768)
    check("step mu 16", lms_steps(100, -50, [16320], 16), [37])
    check("step mu 16 negative", lms_steps(-50, 100, [16320], 16), [-37])
    check("step mu 0", lms_steps(100, -50, [16320], 0), [32767])
    check("step mu 1", lms_steps(1, 0, [-1], 1), [0])
    check("saturating add", add_steps([32000] * 5, [1000] * 5, 1),
          [32000] * 3 + [32767] * 2)
    entry = history_entry(-8192, 8191, -300, 0xA5, 0, 1)
    check("entry layout", entry,
          0x200 | 0x1FF << 10 | 0xFED4 << 20 | 0xA5 << 40 | 1 << 49)
    check("entry fields", entry_fields(entry)["y"], -300)
    check("kernel words", [kernel_word([1, -2, 3, 4, 5], w) for w in range(4)],
          [0xFFFE0001, 0x00000003, 0x00050004, 0])
    check("word 1 keeps one coefficient",
          with_word([1, 2, 3, 4, 5], 1, 0xFFFF0007), [1, 2, 7, 4, 5])
    check("word 3 is empty", with_word([1, 2, 3, 4, 5], 3, 0x12345678),
          [1, 2, 3, 4, 5])
    check("power-up pattern", [v & 0xFFFF for v in filled_kernel(0xA5)],
          [0xFFB0, 0xFFD5, 0xFFFA, 0xFF1F, 0xFF44])

    check("phase bypass bits", phase_bypass(0xA2), [0, 1, 0, 1])
    check("bit 0 bypasses every phase", phase_bypass(0x21), [1, 1, 1, 1])
    chip = Chip()
    chip.apply(("control", 0xFFFFFFA6))
    check("control keeps bits 7:4, 1 and 0", chip.control, 0xA2)

    chip = Chip()
    chip.bist = True
    chip.parts[0].bank[5] = [1, -2, 3, -4, 5]
    chip.apply(("shadow_load", 0, 5))
    chip.parts[0].bank[5] = [0] * COEFFS
    chip.apply(("shadow_swap",))
    check("split swap keeps the early load", chip.parts[0].active, [1, -2, 3, -4, 5])

    failed = [name for name, ok in checks if not ok]
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return not failed


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(0 if selftest() else 1)
    print("usage: ftic_model.py --selftest")
    sys.exit(2)
