#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ballina_model as model

CASE_MAGIC = 0xBA11CA5E
HEADER_WORDS = 24
UPDATE_WORDS = 64
CASE_WORDS = 8192

REG_LIMITS = 0x07
REG_BALANCE = 0x06
REG_SAFE_CMD = 0x08
REG_CAND_SET = 0x09
REG_ALERT_EN = 0x04
REG_TRACE_CTRL = 0x0A
CAND_BASE = 0x1000
MODEL_BASE = 0x2000


class Case:
    """Inputs and expected outputs of one testbench run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.writes = []
        self.checks = []
        self.frames = []
        self.updates = []
        self.table = [dict() for _ in range(model.LANES)]
        self.records = {}
        self.registers = {
            "k_bal": 0, "q_ref": 0, "dev_limit": 0, "step_limit": 16,
            "cand_set": 0, "safe": (0, 0, 0), "alert_en": 0, "post_trigger": 4,
        }
        self.extra = 0
        self.extra2 = 0
        self.restart_sync = 0
        self.later_writes = []

    # Register images

    def limits_word(self):
        return self.registers["step_limit"] | (self.registers["dev_limit"] << 16)

    def balance_word(self):
        return (self.registers["q_ref"] & 0xFFFF) | (self.registers["k_bal"] << 16)

    def configure(self, **values):
        self.registers.update(values)
        self.writes.append((REG_BALANCE, self.balance_word()))
        self.writes.append((REG_LIMITS, self.limits_word()))
        self.writes.append((REG_SAFE_CMD, model.pack_command(self.registers["safe"])))
        self.writes.append((REG_CAND_SET, self.registers["cand_set"]))
        self.writes.append((REG_ALERT_EN, self.registers["alert_en"]))
        self.writes.append((REG_TRACE_CTRL, self.registers["post_trigger"] << 8))

    # Table and record loads

    def load_candidates(self, coarse, fine, cand_set=None):
        """Offset triples of both passes in candidate-number order."""
        assert not self.updates, "tables are loaded before the first update"
        if cand_set is None:
            cand_set = self.registers["cand_set"]
        for page, offsets, per_lane in ((0, coarse, model.COARSE_PER_LANE), (1, fine, model.FINE_PER_LANE)):
            assert len(offsets) == per_lane * model.LANES
            for number, triple in enumerate(offsets):
                lane, j = number % model.LANES, number // model.LANES
                word_address = page * 128 + (cand_set * 32 + j) % 128
                word = model.pack_offsets(triple)
                self.table[lane][word_address] = word
                self.writes.append((CAND_BASE + lane * 0x100 + word_address, word))

    def load_record(self, address, record):
        assert not self.updates, "records are loaded before the first update"
        self.records[address] = record
        for w, word in enumerate(model.record_words(record)):
            self.writes.append((MODEL_BASE + address * 4 + w, word))

    def replace_record(self, address, record):
        assert not self.updates, "records are replaced before the first update"
        self.records[address] = record
        words = model.record_words(record)
        for index, (write_address, _) in enumerate(self.writes):
            offset = write_address - (MODEL_BASE + address * 4)
            if 0 <= offset < 4:
                self.writes[index] = (write_address, words[offset])

    def add_frame(self, words):
        self.frames.append(list(words))
        return len(self.frames) - 1

    # Expected updates

    def add_update(self, frame, sent, registers=None, ready=None):
        """Expected update from the commands last sent at its start and the frame then ready, if any."""
        regs = dict(self.registers)
        if registers:
            regs.update(registers)
        result = model.update(self.frames[frame], regs, self.table, self.records, sent, ready)
        result["frame"] = frame
        result["previous"] = list(sent)
        result["step_limit"] = regs["step_limit"]
        result["limits"] = regs["step_limit"] | (regs["dev_limit"] << 16)
        self.updates.append(result)
        return result

    # Output

    def words(self):
        header = [0] * HEADER_WORDS
        body = []

        def place(section):
            offset = HEADER_WORDS + len(body)
            body.extend(section)
            return offset

        header[0] = CASE_MAGIC
        header[1] = len(self.writes)
        header[2] = place([value for pair in self.writes for value in pair])
        header[3] = len(self.frames)
        header[4] = place([word for frame in self.frames for word in frame])
        records = []
        for result in self.updates:
            record = [0] * UPDATE_WORDS
            record[0] = result["frame"]
            record[1] = result["infeasible"]
            record[2] = bin(result["infeasible"]).count("1")
            record[3] = result["limits"]
            for m in range(model.MODULES):
                record[4 + m] = model.pack_command(result["previous"][m])
                record[20 + m] = model.pack_command(result["commands"][m])
                record[36 + m] = result["keys"][m]
            record[52] = result.get("sync_cycle", 0)
            records.extend(record)
        header[5] = len(self.updates)
        header[6] = place(records)
        header[7] = model.pack_command(self.registers["safe"])
        header[8] = self.limits_word()
        header[9] = self.balance_word()
        header[10] = self.registers["cand_set"]
        header[11] = self.registers["alert_en"]
        header[12] = self.registers["post_trigger"] << 8
        header[13] = len(self.checks)
        header[14] = place([value for pair in self.checks for value in pair])
        header[15] = self.extra
        header[16] = model.LANES
        header[17] = model.COARSE_PER_LANE
        header[18] = model.FINE_PER_LANE
        header[19] = self.extra2
        header[22] = self.restart_sync
        if self.later_writes:
            header[20] = len(self.later_writes)
            header[21] = place([value for pair in self.later_writes for value in pair])
        words = header + body
        assert len(words) <= CASE_WORDS, f"{self.name}: {len(words)} words"
        return words

    def write(self, directory):
        path = os.path.join(directory, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by model/gen_cases.py for the {self.name} run; do not edit.\n")
            for word in self.words():
                handle.write(f"{word:08x}\n")
        return path


# Data sets

def random_coarse(rng):
    count = model.COARSE_PER_LANE * model.LANES
    offsets = [(0, 0, 0)]
    axes = [(-256, 0, 0), (255, 0, 0), (0, -256, 0), (0, 255, 0), (0, 0, -256), (0, 0, 255),
            (-128, 0, 0), (128, 0, 0), (0, -128, 0), (0, 128, 0), (0, 0, -128), (0, 0, 128)]
    offsets.extend(axes)
    while len(offsets) < count:
        offsets.append(tuple(rng.randint(-256, 255) for _ in range(3)))
    return offsets[:count]


def random_fine(rng):
    offsets = [(0, 0, 0)]
    while len(offsets) < model.FINE_PER_LANE * model.LANES:
        offsets.append(tuple(rng.randint(-4, 4) for _ in range(3)))
    return offsets


def random_record(rng, style="normal"):
    if style == "normal":
        g = rng.randint(4000, 30000)
        ng = rng.randint(4000, 30000)
        thresholds = [rng.randint(0, 3000) for _ in range(4)]
        w = rng.randint(8000, 65535)
    elif style == "weak":
        g = rng.randint(100, 300)
        ng = rng.randint(100, 300)
        thresholds = [4095] * 4
        w = rng.randint(8000, 65535)
    else:
        raise ValueError(style)
    spare = rng.getrandbits(32)
    return model.pack_record(g, ng, *thresholds, w, spare)


def bin_value(rng, voltage_bin):
    return (voltage_bin << 11) | rng.randint(0, 0x7FF)


def random_frame(rng, bins, v2_bins=None):
    words = []
    for m in range(model.MODULES):
        v2_bin = v2_bins[m] if v2_bins else bins[m]
        words.append(bin_value(rng, bins[m]))
        words.append(bin_value(rng, v2_bin))
        words.append(rng.getrandbits(16))
    return words


def random_command(rng):
    return tuple(rng.randint(40, 470) for _ in range(3))


def standard_load(case, bins_per_module, style=None):
    rng = case.rng
    case.load_candidates(random_coarse(rng), random_fine(rng))
    for m in range(model.MODULES):
        for voltage_bin in bins_per_module[m]:
            record_style = style(m) if style else "normal"
            case.load_record((m << 5) | voltage_bin, random_record(rng, record_style))


def rounding_weights(error):
    """Weights w for which (w * error) mod 2^16 is one of the top four codes."""
    twos = (error & -error).bit_length() - 1
    if error <= 0 or twos > 2:
        return []
    inverse = pow(error >> twos, -1, 1 << 16)
    period = 1 << (16 - twos)
    weights = []
    for low in range(0xFFFC, 0x10000):
        if low % (1 << twos) == 0:
            first = ((low >> twos) * inverse) % period
            weights.extend(first + k * period for k in range(1 << twos))
    return [w for w in weights if w > 0]


def round_up_weight(case, words, previous, address, m):
    """Set the record's weight so that module m's chosen candidate ends just below a cost step.

    The cost takes (w * error) >> 16, so a weighted error whose low 16 bits are
    0xFFFC to 0xFFFF is one carry away from the next cost value.
    """
    registers = case.registers
    v1, v2, _ = model.sample_store(words)
    q_target = model.balance(v1, registers["k_bal"], registers["q_ref"], registers["dev_limit"])[m]
    step_limit = registers["step_limit"]
    coarse = model.pass_candidates(case.table, 0, registers["cand_set"], model.COARSE_PER_LANE)
    fine = model.pass_candidates(case.table, 1, registers["cand_set"], model.FINE_PER_LANE)
    record = case.records[address]
    params = model.setup(record, v1[m], v2[m])

    # Weights that put one of the feasible coarse candidates on the step
    weights = set()
    for offsets in coarse:
        command = model.candidate(previous[m], offsets, step_limit, True)
        if model.in_window(command, previous[m], step_limit):
            result = model.lane(command, params, q_target)
            if result["zvs_ok"]:
                weights.update(rounding_weights(result["error"]))

    # Keep the first weight whose chosen candidate lands on the step
    for w in sorted(weights):
        params["w"] = w
        chosen = model.module_update(previous[m], params, q_target, step_limit, coarse, fine)
        if chosen["key"] >> 24:
            continue
        error = model.lane(chosen["command"], params, q_target)["error"]
        if (w * error) % (1 << 16) >= 0xFFFC:
            case.replace_record(address, (record & ~(0xFFFF << 80)) | (w << 80))
            return True
    return False


def add_checks(case, count):
    sample = case.rng.sample(case.writes[6:], count)
    case.checks.extend(sample)


def chain(case, frames, previous):
    results = []
    for frame in frames:
        result = case.add_update(frame, previous)
        previous = result["commands"]
        results.append(result)
    return results


def summary(case):
    moved = 0
    infeasible = 0
    for result in case.updates:
        for m in range(model.MODULES):
            if result["commands"][m] != result["previous"][m]:
                moved += 1
        infeasible += bin(result["infeasible"]).count("1")
    total = len(case.updates) * model.MODULES
    return f"{len(case.updates)} updates, {moved}/{total} commands moved, {infeasible} infeasible"


# Runs

def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    safe = (384, 400, 448)
    case.configure(k_bal=40, q_ref=30, dev_limit=20000, step_limit=24, cand_set=2, safe=safe)
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    standard_load(case, [[b] for b in bins])
    add_checks(case, 6)
    frames = [case.add_frame(random_frame(rng, bins)) for _ in range(11)]
    steady = chain(case, frames[:7], [safe] * model.MODULES)

    # Peak segment: frame 6 comes late, so frame 7 starts before record 6 is
    # sent, record 6 is sent during update 7, and update 8 starts with record
    # 7 ready and ends before the next sync edge, so record 8 is discarded and
    # record 7 is sent.
    peak_7 = case.add_update(frames[7], steady[5]["commands"], ready=steady[6]["commands"])
    peak_8 = case.add_update(frames[8], steady[6]["commands"], ready=peak_7["commands"])
    chain(case, frames[9:], peak_7["commands"])
    assert peak_7["commands"] != peak_8["commands"]
    assert all(result["infeasible"] == 0 for result in case.updates), "workload must stay feasible"
    return case


def case_window():
    case = Case("window", 314)
    rng = case.rng
    case.configure(k_bal=16, q_ref=200, dev_limit=500, step_limit=6, cand_set=1,
                   safe=(300, 300, 100), alert_en=0x001)
    bins = [rng.randint(12, 30) for _ in range(model.MODULES)]

    # Modules 6 to 11 never reach a ZVS-feasible candidate
    def style(m):
        return "weak" if 6 <= m <= 11 else "normal"

    standard_load(case, [[b] for b in bins], style)
    add_checks(case, 4)

    # Set 2 lowers d1 in every entry, so modules at d1 = 0 have no candidate in window.
    # Sets overlap when a lane reads more than 32 words, so every set is loaded before any update.
    set_rng = random.Random(2)
    coarse = [(-set_rng.randint(1, 256), set_rng.randint(-256, 255), set_rng.randint(-256, 255))
              for _ in range(model.COARSE_PER_LANE * model.LANES)]
    fine = [(-set_rng.randint(1, 4), set_rng.randint(-4, 4), set_rng.randint(-4, 4))
            for _ in range(model.FINE_PER_LANE * model.LANES)]
    case.load_candidates(coarse, fine, 2)
    case.extra2 = 2
    frames = [case.add_frame(random_frame(rng, bins)) for _ in range(16)]
    previous = [(0, 0, 0)] * model.MODULES
    results = chain(case, frames[:12], previous)
    previous = results[-1]["commands"]
    late = []
    for frame in frames[12:14]:
        result = case.add_update(frame, previous, {"step_limit": 1})
        previous = result["commands"]
        late.append(result)
    case.extra = 1 | (case.registers["dev_limit"] << 16)

    stuck = 0
    for frame in frames[14:16]:
        result = case.add_update(frame, previous, {"step_limit": 1, "cand_set": 2})
        for m in range(model.MODULES):
            if result["keys"][m] == model.KEY_MAX:
                assert result["commands"][m] == previous[m]
                stuck += 1
        previous = result["commands"]
    assert stuck >= 4, stuck
    for m in range(6, 12):
        assert all(result["infeasible"] >> m & 1 for result in results + late)
    first_feasible = []
    for m in range(6):
        steps = [k for k, result in enumerate(results) if not result["infeasible"] >> m & 1]
        first_feasible.append(steps[0] if steps else None)
    assert sum(1 for k in first_feasible if k is not None and k >= 2) >= 2, first_feasible
    assert bin(results[0]["infeasible"] & 0x3F).count("1") >= 4
    return case


def case_spi():
    case = Case("spi", 303)
    rng = case.rng
    for lane in range(model.LANES):
        for _ in range(3):
            word = rng.randint(0, 255)
            value = rng.getrandbits(27)
            case.writes.append((CAND_BASE + lane * 0x100 + word, value))
    for _ in range(3):
        address = rng.randint(0, 511)
        for w in range(4):
            case.writes.append((MODEL_BASE + address * 4 + w, rng.getrandbits(32)))
    case.checks.extend(case.writes)
    return case


def case_bist():
    case = Case("bist", 404)
    rng = case.rng
    safe = (370, 410, 440)
    case.configure(k_bal=24, q_ref=35, dev_limit=2000, step_limit=16, cand_set=3, safe=safe)
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    standard_load(case, [[b] for b in bins])
    add_checks(case, 4)
    frame = case.add_frame(random_frame(rng, bins))
    case.add_update(frame, [safe] * model.MODULES)

    # Frames that complete while the engine is stopped start no update, so
    # after the last BIST run the first update is that of a later frame
    case.extra = case.add_frame(random_frame(rng, bins))
    case.add_update(case.add_frame(random_frame(rng, bins)), [safe] * model.MODULES)
    assert all(result["infeasible"] == 0 for result in case.updates)
    return case


def case_models():
    case = Case("models", 505)
    rng = case.rng
    safe = (360, 380, 430)
    case.configure(k_bal=64, q_ref=32767, dev_limit=6000, step_limit=32, cand_set=1, safe=safe)

    # Two voltage bins per module, far apart, and every neighbour different
    bins_a = [(5 + 7 * m) % 32 for m in range(model.MODULES)]
    bins_b = [(bins_a[m] + 13) % 32 for m in range(model.MODULES)]
    standard_load(case, [[bins_a[m], bins_b[m]] for m in range(model.MODULES)])
    frames = [
        case.add_frame(random_frame(rng, bins_a, bins_b)),
        case.add_frame(random_frame(rng, bins_b, bins_a)),
        case.add_frame(random_frame(rng, bins_a, bins_a)),
    ]

    # Put several modules of the second update one carry below the next cost
    # Only the second frame reads the bins_b records, so the first update stays as it is.
    first = model.update(case.frames[frames[0]], case.registers, case.table, case.records, [safe] * model.MODULES)
    words = case.frames[frames[1]]
    rounded = 0
    for m in range(model.MODULES):
        address = model.record_address(m, words[3 * m])
        if round_up_weight(case, words, first["commands"], address, m):
            rounded += 1
    assert rounded >= 4, rounded
    case.rounded = rounded
    add_checks(case, 6)
    results = chain(case, frames, [safe] * model.MODULES)

    # Check that a parameter bank mix-up between neighbours changes the outcome
    sensitive = 0
    for result in results:
        v1 = result["v1"]
        v2 = result["v2"]
        for m in range(1, model.MODULES):
            own = result["modules"][m]
            wrong = model.setup(case.records[model.record_address(m - 1, v1[m - 1])], v1[m], v2[m])
            coarse = model.pass_candidates(case.table, 0, case.registers["cand_set"], model.COARSE_PER_LANE)
            fine = model.pass_candidates(case.table, 1, case.registers["cand_set"], model.FINE_PER_LANE)
            other = model.module_update(result["previous"][m], wrong, own["q_target"],
                                        case.registers["step_limit"], coarse, fine)
            if other["key"] != own["key"] or other["command"] != own["command"]:
                sensitive += 1
    assert sensitive >= 40, sensitive
    case.sensitive = sensitive
    return case


def case_soft_resets():
    case = Case("soft_resets", 606)
    rng = case.rng
    safe = (390, 420, 460)
    case.configure(k_bal=32, q_ref=20, dev_limit=2500, step_limit=20, cand_set=0, safe=safe)
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    standard_load(case, [[b] for b in bins])
    add_checks(case, 4)
    frames = [case.add_frame(random_frame(rng, bins)) for _ in range(10)]
    u0 = case.add_update(frames[0], [safe] * model.MODULES)
    u1 = case.add_update(frames[1], u0["commands"])
    # Frame 2 is cut by the ADC link reset, frame 3 follows in the first cycle
    case.add_update(frames[3], u1["commands"])
    u4 = case.add_update(frames[4], [safe] * model.MODULES)
    # Frame 5 is cut by the engine reset, frame 6 follows in the first cycle
    case.add_update(frames[6], u4["commands"])
    u7 = case.add_update(frames[7], [safe] * model.MODULES)
    # Frame 8's update is cut by the engine reset, frame 9 follows in the first cycle
    case.add_update(frames[9], u7["commands"])
    assert all(result["infeasible"] == 0 for result in case.updates)
    return case


def case_trip():
    case = Case("trip", 707)
    rng = case.rng
    safe = (380, 390, 450)
    case.configure(k_bal=20, q_ref=40, dev_limit=1500, step_limit=12, cand_set=2, safe=safe,
                   alert_en=0x100, post_trigger=1)
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    standard_load(case, [[b] for b in bins])
    add_checks(case, 4)
    frames = [case.add_frame(random_frame(rng, bins)) for _ in range(24)]
    safe_frame = [safe] * model.MODULES

    # Records 0 to 4: the trace part, ending with the update that the trip discards
    u0 = case.add_update(frames[0], safe_frame)
    u1 = case.add_update(frames[1], u0["commands"])
    u2 = case.add_update(frames[2], u1["commands"])
    u3 = case.add_update(frames[3], u2["commands"])
    case.add_update(frames[4], safe_frame)

    # Then pairs of records: one discarded during the trip, one sent after the clear
    for index in range(5, 19):
        case.add_update(frames[index], safe_frame)

    # Record 19 starts before a short trip pulse, so it follows record 18
    u18 = case.updates[18]
    case.add_update(frames[19], u18["commands"])
    for index in range(20, 24):
        case.add_update(frames[index], safe_frame)
    assert all(result["infeasible"] == 0 for result in case.updates)
    return case


def case_resets():
    case = Case("resets", 808)
    rng = case.rng
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    standard_load(case, [[b] for b in bins])
    add_checks(case, 4)
    frames = [case.add_frame(random_frame(rng, bins)) for _ in range(4)]
    for frame in frames:
        case.add_update(frame, [(0, 0, 0)] * model.MODULES)
    return case


def case_sync():
    case = Case("sync", 909)
    rng = case.rng
    safe = (400, 430, 470)
    case.configure(k_bal=48, q_ref=25, dev_limit=4000, step_limit=16, cand_set=3, safe=safe,
                   alert_en=0x0A0)
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    standard_load(case, [[b] for b in bins])
    add_checks(case, 4)
    frames = [case.add_frame(random_frame(rng, bins)) for _ in range(6)]
    u0 = case.add_update(frames[0], [safe] * model.MODULES)
    u1 = case.add_update(frames[1], u0["commands"])
    u2 = case.add_update(frames[2], u1["commands"])
    u3 = case.add_update(frames[3], u2["commands"])
    # Frame 4 is held until update 3 ends, so record 3 is ready at its start.
    # No sync edge comes during update 4, so record 4 is discarded and the
    # next sync edge sends record 3.
    u4 = case.add_update(frames[4], u2["commands"], ready=u3["commands"])
    case.add_update(frames[5], u3["commands"])
    assert u4["commands"] != u3["commands"]

    # Sync edges in the cycles around the end of an update that started with
    # a frame ready. Each part starts from a safe frame. Record 6 stays ready
    # through the probes of the update's end (record 7, one frame sent again
    # and again, each dropped). Records 8 to 15 are four pairs of a ready
    # update and the update whose end the sync edge meets.
    safe_frame = [safe] * model.MODULES
    later = [case.add_frame(random_frame(rng, bins)) for _ in range(10)]
    probe_ready = case.add_update(later[0], safe_frame)
    case.add_update(later[1], safe_frame, ready=probe_ready["commands"])
    for index in range(2, 10, 2):
        ready = case.add_update(later[index], safe_frame)
        result = case.add_update(later[index + 1], safe_frame, ready=ready["commands"])
        assert result["commands"][0] != ready["commands"][0]
        assert result["commands"][15] != ready["commands"][15]

    # Whether a sync edge in the update's last cycle leaves its frame to the next edge
    case.extra = int(model.frame_kept(True, False, False))
    assert all(result["infeasible"] == 0 for result in case.updates)
    return case


def case_trace():
    case = Case("trace", 1010)
    rng = case.rng
    safe = (375, 405, 455)
    case.configure(k_bal=36, q_ref=30, dev_limit=12000, step_limit=16, cand_set=0, safe=safe,
                   post_trigger=2)
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    standard_load(case, [[b] for b in bins])
    add_checks(case, 4)
    frames = [case.add_frame(random_frame(rng, bins)) for _ in range(14)]
    chain(case, frames, [safe] * model.MODULES)
    assert all(result["infeasible"] == 0 for result in case.updates), "trace freezes come only from the host"
    return case


def case_capture():
    case = Case("capture", 1111)
    rng = case.rng
    safe = (365, 395, 445)
    case.configure(k_bal=28, q_ref=33, dev_limit=3000, step_limit=20, cand_set=1, safe=safe)
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    standard_load(case, [[b] for b in bins])
    add_checks(case, 4)
    frames = [case.add_frame(random_frame(rng, bins)) for _ in range(2)]
    chain(case, frames, [safe] * model.MODULES)
    assert all(result["infeasible"] == 0 for result in case.updates)
    return case


# Sustained run with a stream in every update
# Record k's frame completes SUSTAINED_SYNC_CYCLES[k - 1] core cycles before
# the next sync edge, which streams record k - 1 in mid-update. Module m's
# bank is loaded about 44 m - 10 cycles after frame complete, and a stream
# reaches module m about 4 m + 11 cycles after the sync pin rises, so the
# syncs put the stream after every setup (680), among them, and before
# module 3's (89). The rule makes the result independent of that position.
FIRST_SYNC_CYCLE = 500
SUSTAINED_SYNC_CYCLES = [680, 617, 485, 309, 89, 177, 441, 680, 529, 353, 133]

# Case B: frame complete to the safe frame's sync edge and to the one after the restart
DISCARD_SYNC_CYCLE = 384
RESTART_SYNC_CYCLE = 1238

# The second update of each pair starts just after the first ends, 142 cycles before a sync edge
PAIR_SYNC_CYCLE = 142


def stream_tables(case, rng):
    """Coarse sets of +255 and -256 offsets, and records with zero thresholds and weight."""
    case.configure(k_bal=0, q_ref=0, dev_limit=0, step_limit=16, cand_set=0, safe=(256, 256, 256))

    # Set 0 is words 0 to 31, and a lane reads 36, so set 0 ends with four words of set 1
    for word in range(68):
        offset = 255 if word < 32 else -256
        case.table[0][word] = model.pack_offsets((offset, offset, offset))
        case.writes.append((CAND_BASE + word, case.table[0][word]))
    for cand_set in (0, 1):
        for j in range(model.FINE_PER_LANE):
            word = 128 + cand_set * 32 + j
            case.table[0][word] = 0
            case.writes.append((CAND_BASE + word, 0))
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    for m in range(model.MODULES):
        case.load_record((m << 5) | bins[m], model.pack_record(rng.randint(4000, 30000), rng.randint(4000, 30000),
                                                               0, 0, 0, 0, 0, rng.getrandbits(32)))
    return bins


def case_streams():
    case = Case("streams", 1213)
    rng = case.rng
    safe = (384, 400, 448)
    case.configure(k_bal=30, q_ref=28, dev_limit=3000, step_limit=20, cand_set=2, safe=safe)
    bins = [rng.randint(16, 27) for _ in range(model.MODULES)]
    standard_load(case, [[b] for b in bins])
    add_checks(case, 4)

    # From update 1 on, the frame before is ready at the start and streams in mid-update
    first = case.add_update(case.add_frame(random_frame(rng, bins)), [safe] * model.MODULES)
    first["sync_cycle"] = FIRST_SYNC_CYCLE
    sent = [safe] * model.MODULES
    ready = first["commands"]
    cycle = FIRST_SYNC_CYCLE
    for sync_at in SUSTAINED_SYNC_CYCLES:
        assert sync_at < cycle + 344, "an update must end before the next frame completes"
        cycle = sync_at
        result = case.add_update(case.add_frame(random_frame(rng, bins)), sent, ready=ready)
        result["sync_cycle"] = cycle
        sent, ready = ready, result["commands"]

    # A safe frame in mid-update, then an update from the safe command
    case.extra = case.add_frame(random_frame(rng, bins))
    case.extra2 = DISCARD_SYNC_CYCLE

    # The discarded update runs to its end and writes the trace. The safe
    # frame in its middle sets the previous commands, so a module set up after
    # that takes the safe command as prev[m]. Both records go last, so the
    # records after them keep their numbers.
    discarded = [case.add_update(case.extra, ready), case.add_update(case.extra, [(511, 511, 511)] * model.MODULES)]
    del case.updates[-2:]
    restart = case.add_update(case.add_frame(random_frame(rng, bins)), [(511, 511, 511)] * model.MODULES)

    # An update that starts with a frame ready, which streams in its middle
    first_kept = case.add_update(case.add_frame(random_frame(rng, bins)), restart["commands"])
    streamed = case.add_update(case.add_frame(random_frame(rng, bins)), restart["commands"],
                               ready=first_kept["commands"])
    streamed["sync_cycle"] = PAIR_SYNC_CYCLE

    # The converse: sync stays low through update 16, so record 15 is still
    # unsent at its end and streams at the next sync edge
    second_kept = case.add_update(case.add_frame(random_frame(rng, bins)), streamed["commands"])
    held = case.add_update(case.add_frame(random_frame(rng, bins)), streamed["commands"],
                           ready=second_kept["commands"])
    held["sync_cycle"] = PAIR_SYNC_CYCLE
    assert held["commands"][0] != second_kept["commands"][0]

    # Follow the frame that the next sync edge sends
    sent = held["commands"] if model.frame_kept(True, True, False) else second_kept["commands"]
    case.add_update(case.add_frame(random_frame(rng, bins)), sent)
    assert all(result["infeasible"] == 0 for result in case.updates)

    # Case A of the step rule, with its own tables
    # Update A's frame stays ready while CAND_SET changes, and streams 80
    # cycles after update B's frame completes. B's windows are centred on A's
    # (271, 271, 271), and set 1's coarse offsets of -256 give 271 - 16.
    stream_case = Case("streams_ready", 1214)
    stream_bins = stream_tables(stream_case, stream_case.rng)
    safe_a = [stream_case.registers["safe"]] * model.MODULES
    for _ in range(2):
        stream_case.add_frame(random_frame(stream_case.rng, stream_bins))
    update_a = stream_case.add_update(0, safe_a)
    update_b = stream_case.add_update(1, safe_a, {"cand_set": 1}, ready=update_a["commands"])
    update_b["sync_cycle"] = 80
    assert update_a["commands"] == [(271, 271, 271)] * model.MODULES, update_a["commands"]
    assert update_b["commands"] == [(255, 255, 255)] * model.MODULES, update_b["commands"]
    case.later_writes = stream_case.writes
    for result in stream_case.updates:
        result["frame"] += len(case.frames)
        case.updates.append(result)
    case.frames.extend(stream_case.frames)
    assert all(result["infeasible"] == 0 for result in discarded)
    case.updates.extend(discarded)
    case.restart_sync = RESTART_SYNC_CYCLE
    return case


RUNS = [
    case_workload, case_window, case_spi, case_bist, case_models, case_soft_resets,
    case_trip, case_resets, case_sync, case_trace, case_capture, case_streams,
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for build in RUNS:
        case = build()
        path = case.write(args.out)
        note = summary(case)
        if hasattr(case, "sensitive"):
            note += f", {case.sensitive} neighbour bank swaps change the result"
        if hasattr(case, "rounded"):
            note += f", {case.rounded} chosen costs one carry below the next value"
        writes = f"{len(case.writes)} writes"
        if case.later_writes:
            writes += f" and {len(case.later_writes)} later"
        print(f"{case.name}: {writes}, {len(case.frames)} frames, {note} -> {os.path.relpath(path)}")


if __name__ == "__main__":
    main()
