# Ballina-MPC reference model

MODULES = 16
LANES = 1
COARSE_PER_LANE = {1: 36, 2: 24, 3: 16}[LANES]
FINE_PER_LANE = {1: 12, 2: 8, 3: 5}[LANES]
FRAME_WORDS = 3 * MODULES
KEY_MAX = (1 << 26) - 1
HALF_STEPS = 512


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def usat24(value):
    return min((1 << 24) - 1, value)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Commands and command link words

def pack_command(command):
    d1, d2, d3 = command
    return d1 | (d2 << 9) | (d3 << 18)


def unpack_command(word):
    return (word & 0x1FF, (word >> 9) & 0x1FF, (word >> 18) & 0x1FF)


def link_word(command):
    word = pack_command(command)
    parity = bin(word).count("1") & 1
    return word | (parity << 27)


def link_beats(command):
    word = link_word(command)
    return (word & 0x3FFF, word >> 14)


def frame_beats(commands):
    beats = []
    for command in commands:
        beats.extend(link_beats(command))
    return beats


# Sample store

def sample_store(words):
    assert len(words) == FRAME_WORDS
    v1 = [words[3 * m] & 0xFFFF for m in range(MODULES)]
    v2 = [words[3 * m + 1] & 0xFFFF for m in range(MODULES)]
    current = [signed(words[3 * m + 2], 16) for m in range(MODULES)]
    return v1, v2, current


# Balancing

def balance(v1, k_bal, q_ref, dev_limit):
    total = sum(v1)
    assert total < (1 << 20)
    share = total >> 4
    targets = []
    for m in range(MODULES):
        deviation = v1[m] - share
        bal = (k_bal * deviation) >> 4
        bal = max(-dev_limit, min(dev_limit, bal))
        targets.append(sat24((q_ref << 8) + bal))
    return targets


def in_window(command, prev, step_limit):
    """Every field in 0 to 511 and within the step limit of prev[m]."""
    for value, centre in zip(command, prev):
        if value < 0 or value > 511:
            return False
        if abs(value - centre) > step_limit:
            return False
    return True


# Model records and setup

def record_address(module, v1):
    return (module << 5) | (v1 >> 11)


def pack_record(g, ng, thr_p1, thr_p2, thr_s1, thr_s2, w, spare=0):
    return (g | (ng << 16) | (thr_p1 << 32) | (thr_p2 << 44) | (thr_s1 << 56)
            | (thr_s2 << 68) | (w << 80) | (spare << 96))


def record_words(record):
    return [(record >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def setup(record, v1, v2):
    g = record & 0xFFFF
    ng = (record >> 16) & 0xFFFF
    return {
        "a1": (v1 * g) >> 20,
        "a2": (v2 * ng) >> 20,
        "thr_p1": (record >> 32) & 0xFFF,
        "thr_p2": (record >> 44) & 0xFFF,
        "thr_s1": (record >> 56) & 0xFFF,
        "thr_s2": (record >> 68) & 0xFFF,
        "w": (record >> 80) & 0xFFFF,
    }


# Candidate tables

def pack_offsets(offsets):
    word = 0
    for k, offset in enumerate(offsets):
        assert -256 <= offset <= 255
        word |= (offset & 0x1FF) << (9 * k)
    return word


def unpack_offsets(word):
    return tuple(signed(word >> (9 * k), 9) for k in range(3))


def candidate(base, offsets, step_limit, coarse):
    values = []
    for value, offset in zip(base, offsets):
        step = (offset * step_limit) >> 8 if coarse else offset
        values.append(value + step)
    return tuple(values)


# Prediction lane

def primary_level(t, d1):
    return 0 if t < d1 else 1


def secondary_level(t, d2, d3):
    if t >= d3:
        return 0 if (t - d3) < d2 else 1
    return 0 if (t - d3 + HALF_STEPS) < d2 else -1


def lane(command, params, q_target):
    d1, d2, d3 = command
    a1 = params["a1"]
    a2 = params["a2"]

    # Sort the switching instants
    instants = [0, d1, d3, (d3 + d2) % HALF_STEPS]
    sorted_instants = sorted(instants) + [HALF_STEPS]

    # Interval lengths, levels and slopes
    lengths = []
    primary = []
    secondary = []
    deltas = []
    for j in range(4):
        start = sorted_instants[j]
        length = sorted_instants[j + 1] - start
        vp = primary_level(start, d1)
        vs = secondary_level(start, d2, d3)
        slope = vp * a1 - vs * a2
        lengths.append(length)
        primary.append(vp)
        secondary.append(vs)
        deltas.append(length * slope)

    # Currents at the instants
    total = sum(deltas)
    currents = [-(total >> 1)]
    for j in range(4):
        currents.append(currents[j] + deltas[j])
    for value in currents:
        assert -(1 << 23) <= value < (1 << 23)

    def current_at(instant):
        return currents[sorted_instants.index(instant)]

    peak = max(abs(value) for value in currents)

    # ZVS deficits
    i_t0 = current_at(instants[0])
    i_t1 = current_at(instants[1])
    i_t2 = current_at(instants[2])
    i_t3 = current_at(instants[3])
    deficits = [
        max(0, i_t0 + params["thr_p1"]),
        max(0, i_t1 + params["thr_p2"]),
        max(0, params["thr_s1"] - i_t2),
    ]
    if d3 + d2 < HALF_STEPS:
        deficits.append(max(0, params["thr_s2"] - i_t3))
    else:
        deficits.append(max(0, i_t3 + params["thr_s2"]))
    zvs_ok = all(value == 0 for value in deficits)
    shortfall = usat24(sum(deficits))

    # Charge into both ports
    sums = [currents[j] + currents[j + 1] for j in range(4)]
    q1 = sat24(sum(primary[j] * lengths[j] * sums[j] for j in range(4)) >> 10)
    q2 = sat24(sum(secondary[j] * lengths[j] * sums[j] for j in range(4)) >> 10)

    # Cost
    error = usat24(abs(q2 - q_target))
    cost = usat24(peak + ((params["w"] * error) >> 16))

    return {
        "currents": currents,
        "peak": peak,
        "deficits": deficits,
        "zvs_ok": zvs_ok,
        "shortfall": shortfall,
        "q1": q1,
        "q2": q2,
        "error": error,
        "cost": cost,
    }


def key(command, prev, step_limit, params, q_target):
    if not in_window(command, prev, step_limit):
        return KEY_MAX
    result = lane(command, params, q_target)
    if result["zvs_ok"]:
        return result["cost"]
    return (1 << 24) | result["shortfall"]


# Selector

def pass_candidates(table, page, cand_set, per_lane):
    """Offsets of one pass in candidate-number order (j * LANES + k)."""
    offsets = []
    for j in range(per_lane):
        for k in range(LANES):
            word = table[k][page * 128 + (cand_set * 32 + j) % 128]
            offsets.append(unpack_offsets(word))
    return offsets


def select(held_key, held_command, candidates):
    """Running minimum; a candidate replaces the held one only when strictly lower."""
    for cand_key, command in candidates:
        if cand_key < held_key:
            held_key = cand_key
            held_command = command
    return held_key, held_command


def module_update(prev, params, q_target, step_limit, coarse_offsets, fine_offsets):
    """Coarse and fine pass of one module around prev[m], which it keeps when no candidate is in window."""
    coarse = []
    for offsets in coarse_offsets:
        command = candidate(prev, offsets, step_limit, True)
        coarse.append((key(command, prev, step_limit, params, q_target), command))
    coarse_key, coarse_command = select(KEY_MAX, prev, coarse)

    fine = []
    for offsets in fine_offsets:
        command = candidate(coarse_command, offsets, step_limit, False)
        fine.append((key(command, prev, step_limit, params, q_target), command))
    final_key, final_command = select(coarse_key, coarse_command, fine)
    return {
        "command": final_command,
        "key": final_key,
        "coarse_command": coarse_command,
        "coarse_key": coarse_key,
        "infeasible": bool(final_key >> 24 & 1),
    }


def window_centres(sent, ready=None):
    """prev[m] of every module: the ready frame's command if a frame was ready at the update's start.

    sent holds the commands last sent at the update's start. With no frame
    ready only a safe frame can stream during the update, and it discards
    the update, so sent is all that a kept frame can follow.
    """
    return list(sent if ready is None else ready)


def update(words, registers, table, records, sent, ready=None):
    """One update: frame words, register values, candidate tables, model records and the commands at its start.

    sent[m] is the last command sent for module m when the update starts,
    and ready the frame that was ready then (a list of commands), or None.
    """
    prev = window_centres(sent, ready)
    v1, v2, current = sample_store(words)
    targets = balance(v1, registers["k_bal"], registers["q_ref"], registers["dev_limit"])
    step_limit = registers["step_limit"]
    coarse_offsets = pass_candidates(table, 0, registers["cand_set"], COARSE_PER_LANE)
    fine_offsets = pass_candidates(table, 1, registers["cand_set"], FINE_PER_LANE)
    modules = []
    for m in range(MODULES):
        address = record_address(m, v1[m])
        params = setup(records[address], v1[m], v2[m])
        result = module_update(prev[m], params, targets[m], step_limit, coarse_offsets, fine_offsets)
        result["address"] = address
        result["q_target"] = targets[m]
        modules.append(result)
    return {
        "v1": v1,
        "v2": v2,
        "current": current,
        "commands": [result["command"] for result in modules],
        "keys": [result["key"] for result in modules],
        "infeasible": sum(1 << m for m in range(MODULES) if modules[m]["infeasible"]),
        "modules": modules,
    }


# Sender

def sender_frame(safe, ready, trip_latched, engine_stopped):
    """Frame streamed at a sync edge: commands, or None when nothing is sent."""
    if trip_latched or engine_stopped:
        return [safe] * MODULES
    return ready


def frame_kept(ready_at_start, ready_unsent_at_end, safe_frame_during):
    """Whether an update's frame becomes ready when the update ends.

    A safe frame during the update discards it. An update that started with
    a frame ready never replaces that frame, so its frame is dropped if that
    one is still unsent at its end. A sync edge that chooses the ready frame
    in the cycle the update ends counts as sending it.
    """
    if safe_frame_during:
        return False
    return not (ready_at_start and ready_unsent_at_end)


# Trace words

def trace_measured(v1, v2, current, half_index):
    return (v1 & 0xFFFF) | ((v2 & 0xFFFF) << 16) | ((current & 0xFFFF) << 32) | ((half_index & 0xFFFF) << 48)


def trace_predicted(command, module_key, trip_latched):
    return (pack_command(command) | ((module_key & 0xFFFFFF) << 32)
            | (((module_key >> 24) & 1) << 56) | (int(trip_latched) << 57))
