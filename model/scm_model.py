import bisect

# SIZES
SIZE = 8                 # matrix rows and columns
WORDS = 32               # words per matrix
TAPS = 32
SLOTS = 4                # drop slots per side
WEIGHT_ONE = 4096
ROUND = 1 << 13          # half of the 14-bit shift
SHIFT = 14


# FIELDS
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def check_range(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


# MATRIX WORDS
# A matrix is a list of 8 rows of 8 complex elements, each a (real, imaginary) pair of ints.
def unpack_word(word):
    first = (signed(word, 16), signed(word >> 16, 16))
    second = (signed(word >> 32, 16), signed(word >> 48, 16))
    return first, second


def pack_word(first, second):
    word = 0
    for half, (real, imaginary) in enumerate((first, second)):
        word |= check_range(real, 16) << (32 * half)
        word |= check_range(imaginary, 16) << (32 * half + 16)
    return word


def word_index(row, pair):
    return (row << 2) | pair


def unpack_matrix(words):
    matrix = [[None] * SIZE for _ in range(SIZE)]
    for index, word in enumerate(words):
        row, pair = index >> 2, index & 3
        matrix[row][2 * pair], matrix[row][2 * pair + 1] = unpack_word(word)
    return matrix


def pack_matrix(matrix):
    words = []
    for index in range(WORDS):
        row, pair = index >> 2, index & 3
        words.append(pack_word(matrix[row][2 * pair], matrix[row][2 * pair + 1]))
    return words


# ROOT STORE WORDS
# A drop is an 8x8 matrix of 12-bit roots, stored as 64 words at {r, c}.
def unpack_root(word):
    return signed(word, 12), signed(word >> 16, 12)


def pack_root(root):
    real, imaginary = root
    return check_range(real, 12) | (check_range(imaginary, 12) << 16)


def unpack_drop(words):
    return [[unpack_root(words[row * SIZE + column]) for column in range(SIZE)] for row in range(SIZE)]


def pack_drop(drop):
    return [pack_root(drop[row][column]) for row in range(SIZE) for column in range(SIZE)]


# INTERPOLATION
def interpolate(root_a, root_b, weight):
    return (root_a * (WEIGHT_ONE - weight) + root_b * weight + 128) >> 8


def working_copy(drop_a, drop_b, weight):
    if not 0 <= weight <= WEIGHT_ONE:
        raise ValueError(f"weight {weight} outside 0 to {WEIGHT_ONE}")
    copy = []
    for row in range(SIZE):
        copy_row = []
        for column in range(SIZE):
            (real_a, imaginary_a), (real_b, imaginary_b) = drop_a[row][column], drop_b[row][column]
            copy_row.append((interpolate(real_a, real_b, weight), interpolate(imaginary_a, imaginary_b, weight)))
        copy.append(copy_row)
    return copy


def copy_at(drops, position):
    slot, weight = position
    return working_copy(drops[slot % SLOTS], drops[(slot + 1) % SLOTS], weight)


# ROOT ARRAYS
def array_output(accumulator):
    return sat16((accumulator + ROUND) >> SHIFT)


def matrix_product(left, right):
    product = []
    for i in range(SIZE):
        product_row = []
        for j in range(SIZE):
            real = 0
            imaginary = 0
            for k in range(SIZE):
                left_real, left_imaginary = left[i][k]
                right_real, right_imaginary = right[k][j]
                real += left_real * right_real - left_imaginary * right_imaginary
                imaginary += left_real * right_imaginary + left_imaginary * right_real
            product_row.append((array_output(real), array_output(imaginary)))
        product.append(product_row)
    return product


# TAP MATRICES
# gains holds 32 taps of 32 gain words. A transmit copy of None selects the bypass, P = G.
def tap_coefficients(gain_words, transmit_copy, receive_copy):
    gain = unpack_matrix(gain_words)
    if transmit_copy is None:
        product = gain
    else:
        product = matrix_product(gain, transmit_copy)
    return pack_matrix(matrix_product(receive_copy, product))


def coefficients(gains, transmit_copy, receive_copy):
    return [tap_coefficients(words, transmit_copy, receive_copy) for words in gains]


# COEFFICIENT STREAM
# Each sweep is (gains, transmit copy or None, receive copy).
def coefficient_stream(sweeps):
    for gains, transmit_copy, receive_copy in sweeps:
        for tap, words in enumerate(coefficients(gains, transmit_copy, receive_copy)):
            for index, word in enumerate(words):
                yield tap, index, index == WORDS - 1, word


# POSITION
def slot_mask(*slots):
    mask = 0
    for slot in slots:
        mask |= 1 << (slot % SLOTS)
    return mask


def advance_position(position, step, receive_loaded, transmit_loaded, transmit_started):
    slot, weight = position
    stepped = weight + min(step, WEIGHT_ONE)
    if stepped < WEIGHT_ONE:
        return (slot, stepped), receive_loaded, transmit_loaded, False

    newer = slot_mask(slot + 2)
    receive_ready = receive_loaded & newer != 0
    transmit_ready = not transmit_started or transmit_loaded & newer != 0
    if receive_ready and transmit_ready:
        keep = 0xF & ~slot_mask(slot)
        if transmit_loaded is not None:
            transmit_loaded &= keep
        return ((slot + 1) % SLOTS, stepped - WEIGHT_ONE), receive_loaded & keep, transmit_loaded, False

    # Underrun holds the roots at drop a + 1 and sets ERROR[1].
    return (slot, WEIGHT_ONE), receive_loaded, transmit_loaded, True


def position_sequence(step, receive_loaded, transmit_loaded, count, later_loads=None):
    """Positions latched at successive transmit sweep boundaries, starting from the core reset.

    The loaded arguments are 4-bit slot masks, and a transmit mask of None means the transmit
    side is powered down. later_loads maps a boundary number to the (receive, transmit) masks
    marked loaded just before it.
    """
    later_loads = later_loads or {}
    position = (0, 0)
    receive_started = False
    transmit_started = False
    sequence = []
    for boundary in range(count):
        receive_extra, transmit_extra = later_loads.get(boundary, (0, 0))
        receive_loaded |= receive_extra
        if transmit_loaded is not None:
            transmit_loaded |= transmit_extra

        current = slot_mask(position[0], position[0] + 1)
        receive_started = receive_started or receive_loaded & current == current
        if transmit_loaded is not None:
            transmit_started = transmit_started or transmit_loaded & current == current

        sequence.append(position)
        if receive_started:
            position, receive_loaded, transmit_loaded, _ = advance_position(
                position, step, receive_loaded, transmit_loaded, transmit_started)
    return sequence


# GAIN PORT
# Edges count from edge 0 of the core reset release. A hold edge repeats the step of the edge
# before it, and hold_edges is a sorted list.
FIRST_TAKE = 3           # gain_ready rises at edge 2
FIRST_READ = 4           # R(0) of the first sweep
LATE_STEPS = 33          # word 0 of tap n waits from step T - 33 of tap n - 1


def tap_steps(columns):
    if columns not in (1, 2, 4):
        raise ValueError(f"COLUMNS {columns} is not 1, 2 or 4")
    return 512 // columns


def check_holds(hold_edges):
    hold_edges = sorted(set(hold_edges))
    if hold_edges and hold_edges[0] <= FIRST_READ:
        raise ValueError(f"hold edge {hold_edges[0]} comes before a step to repeat")
    return hold_edges


def reader_step(edge, columns, hold_edges):
    """Tap, step and hold flag of the gain read at an edge, or None before R(0)."""
    earlier_holds = bisect.bisect_left(hold_edges, edge)
    hold = earlier_holds < len(hold_edges) and hold_edges[earlier_holds] == edge
    issued = edge - FIRST_READ - earlier_holds - hold
    if issued < 0:
        return None
    steps = tap_steps(columns)
    return issued // steps % TAPS, issued % steps, hold


def write_allowed(edge, address, columns, hold_edges):
    reading = reader_step(edge, columns, hold_edges)
    if reading is None:
        return True
    read_tap, step, hold = reading
    tap = address >> 5
    bank_read = hold or columns == 4 or step % 2 == 0
    if read_tap == tap or (read_tap % 4 == tap % 4 and bank_read):
        return False
    late = step >= tap_steps(columns) - LATE_STEPS
    return not (address & 0x1F == 0 and read_tap == (tap - 1) % TAPS and late)


def write_edge(edge, address, last_write, columns, hold_edges):
    write = max(edge, last_write) + 1
    while not write_allowed(write, address, columns, hold_edges):
        write += 1
    return write


def gain_ready(edge, taken, writes):
    """gain_ready as sampled at an edge, from the words taken before it and their write edges."""
    if edge < FIRST_TAKE:
        return False
    waiting = [write for (taken_edge, _), write in zip(taken, writes) if taken_edge <= edge - 2]
    return not waiting or waiting[-1] <= edge - 1


def gain_takes(columns, hold_edges, offers):
    """Edges at which the port takes offered words.

    offers lists (edge, gain_addr) in order. Each word is offered from its edge, or from the
    edge after the word before it was taken, until it is taken. Returns (edge, gain_addr) pairs.
    """
    hold_edges = check_holds(hold_edges)
    taken = []
    writes = []
    for edge, address in offers:
        if taken:
            edge = max(edge, taken[-1][0] + 1)
        while not gain_ready(edge, taken, writes):
            edge += 1
        writes.append(write_edge(edge, address, writes[-1] if writes else 0, columns, hold_edges))
        taken.append((edge, address))
    return taken


def gain_writes(columns, hold_edges, taken):
    """Write edge of each word taken, and the edges at which HELD_WORDS counts.

    taken lists (edge, gain_addr) in the order taken. A word is held, and counts at t + 2, when
    it is taken at t and not written at t + 1.
    """
    hold_edges = check_holds(hold_edges)
    writes = []
    for number, (edge, address) in enumerate(taken):
        if number and edge <= taken[number - 1][0]:
            raise ValueError(f"word {number} is not taken after the word before it")
        if not gain_ready(edge, taken[:number], writes):
            raise ValueError(f"word {number} is taken at edge {edge} with gain_ready low")
        writes.append(write_edge(edge, address, writes[-1] if writes else 0, columns, hold_edges))
    counts = [edge + 2 for (edge, _), write in zip(taken, writes) if write > edge + 1]
    return writes, counts


# HELD WORDS
HELD_LIMIT = 0xFFFF


def held_words(edges, count_edges, clear_edges=(), reset_edges=(), value=0):
    """HELD_WORDS after each of the edges, from value before the first.

    A read with access edge e returns the value after edge e - 1. The core reset is given by
    the edges at which it is sampled. It lasts at least two edges, so the counts of words taken
    before it fall inside it and are lost.
    """
    count_edges = set(count_edges)
    clear_edges = set(clear_edges)
    reset_edges = set(reset_edges)
    values = {}
    for edge in edges:
        if edge in reset_edges:
            value = 0
        else:
            if edge in clear_edges:
                value = 0
            if edge in count_edges:
                value = min(value + 1, HELD_LIMIT)
        values[edge] = value
    return values
