"""Reference model of the jollytail-fbc frame compressor."""

import math

# component ranges after YCoCg-R
Y_MIN, Y_MAX = 0, 1023
C_MIN, C_MAX = -1023, 1023
RANGES = ((Y_MIN, Y_MAX), (C_MIN, C_MAX), (C_MIN, C_MAX))
MID = (512, 0, 0)
MAX_STEP = 13

WIDTH_MIN, WIDTH_MAX = 64, 1024
HEIGHT_MIN, HEIGHT_MAX = 1, 4095
BPP_MIN, BPP_MAX = 6, 12


def rgb_to_ycocg(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return (y, co, cg)


def ycocg_to_rgb(y, co, cg):
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return (r, g, b)


def clamp(value, low, high):
    return max(low, min(high, value))


def half(step):
    return (1 << (step - 1)) if step > 0 else 0


def quantize(residual, step):
    return (residual + half(step)) >> step


def size_of(value):
    """Width of the shortest two's complement field that holds value; 0 for 0."""
    if value == 0:
        return 0
    bits = 1
    while not (-(1 << (bits - 1)) <= value <= (1 << (bits - 1)) - 1):
        bits += 1
    return bits


def zigzag(delta):
    return 2 * delta if delta >= 0 else -2 * delta - 1


# residual ranges, from the prediction rule
def residual_range(component):
    low, high = RANGES[component]
    span = high - low
    pred_low = low + ((-span) >> 1)
    pred_high = high + (span >> 1)
    return (low - pred_high, high - pred_low)


def max_size(component, step):
    low, high = residual_range(component)
    return max(size_of(quantize(r, step)) for r in (low, high, low + 1, high - 1, 0, -1))


def component_size_limit(component):
    return max_size(component, 0)


def worst_component_cost(component, step):
    limit = max_size(component, step)
    previous_limit = component_size_limit(component)
    worst = 0
    for size in range(limit + 1):
        for previous in range(previous_limit + 1):
            worst = max(worst, zigzag(size - previous) + 1 + 3 * size)
    return worst


WORST_SET = [sum(worst_component_cost(c, s) for c in range(3)) for s in range(MAX_STEP + 1)]
# cost of returning every component from its largest size to size 0
RETURN_COST = sum(zigzag(-component_size_limit(c)) + 1 for c in range(3))
FLAT_SET_COST = 3


def tail_cost(sets):
    """Bound on the bits of the given number of sets coded at step 13."""
    if sets <= 0:
        return 0
    return RETURN_COST + FLAT_SET_COST * (sets - 1)


class Settings:
    def __init__(self, width, height, bpp, start_step, shift):
        self.width = clamp(width, WIDTH_MIN, WIDTH_MAX)
        self.height = clamp(height, HEIGHT_MIN, HEIGHT_MAX)
        self.bpp = clamp(bpp, BPP_MIN, BPP_MAX)
        self.start_step = clamp(start_step, 0, MAX_STEP)
        self.shift = clamp(shift, 0, 15)

    @property
    def budget(self):
        return self.bpp * self.width

    @property
    def sets(self):
        return (self.width + 2) // 3

    @property
    def beats(self):
        return (self.budget + 127) // 128

    @property
    def first_step(self):
        return max(self.start_step, min_first_step(self.width, self.bpp))

    def __repr__(self):
        return (f"Settings(width={self.width}, height={self.height}, bpp={self.bpp}, "
                f"start_step={self.start_step}, shift={self.shift})")


def min_first_step(width, bpp):
    budget = width * bpp
    sets = (width + 2) // 3
    for step in range(MAX_STEP + 1):
        if 2 * WORST_SET[step] + tail_cost(sets - 2) <= budget:
            return step
    raise ValueError("no first step fits the budget")


def step_for_set(settings, set_index, used_before_previous, previous_steps):
    """Step of set g from the bits of sets 0..g-2 and the steps of sets g-1 and g-2."""
    if set_index < 2:
        return settings.first_step
    step_1, step_2 = previous_steps
    fullness = used_before_previous - 3 * settings.bpp * (set_index - 1)
    by_fullness = clamp(settings.start_step + (fullness >> settings.shift), 0, MAX_STEP)
    pending = FLAT_SET_COST if (step_1 == MAX_STEP and step_2 == MAX_STEP) else WORST_SET[step_1]
    slack = (settings.budget - used_before_previous - pending
             - tail_cost(settings.sets - set_index - 1))
    by_budget = MAX_STEP
    for step in range(MAX_STEP + 1):
        if WORST_SET[step] <= slack:
            by_budget = step
            break
    return max(by_fullness, by_budget)


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for position in range(width - 1, -1, -1):
            self.bits.append((value >> position) & 1)

    def unary(self, zeros):
        self.bits.extend([0] * zeros)
        self.bits.append(1)


def predict(component, column, line_index, left, above, above_left):
    if line_index == 0:
        if column == 0:
            return MID[component]
        return left
    if column == 0:
        return above
    return left + ((above - above_left) >> 1)


def reconstruct(component, sample, prediction, step):
    residual = sample - prediction
    quantized = quantize(residual, step)
    low, high = RANGES[component]
    return quantized, clamp(prediction + (quantized << step), low, high)


def fast_reconstruct(component, sample, prediction, step):
    """Loop form used by the RTL: only the low step bits of the prediction enter."""
    low, high = RANGES[component]
    mask = (1 << step) - 1
    biased = sample + half(step)
    value = biased - ((biased - prediction) & mask)
    return clamp(value, low, high)


def encode_line(samples, above_line, line_index, settings, trace=None):
    """Codes one line of YCoCg samples. Returns (bits, reconstructed line, steps)."""
    width = settings.width
    assert len(samples) == width
    writer = BitWriter()
    recon_line = []
    previous_size = [0, 0, 0]
    used = []
    steps = []
    for set_index in range(settings.sets):
        first = 3 * set_index
        count = min(3, width - first)
        used_before_previous = sum(used[:set_index - 1]) if set_index >= 2 else 0
        prior = (steps[-1], steps[-2]) if set_index >= 2 else None
        step = step_for_set(settings, set_index, used_before_previous, prior)
        steps.append(step)
        quantized = [[], [], []]
        for column in range(first, first + count):
            pixel = []
            for component in range(3):
                left = recon_line[column - 1][component] if column > 0 else None
                above = above_line[column][component] if line_index > 0 else None
                above_left = above_line[column - 1][component] if (line_index > 0 and column > 0) else None
                prediction = predict(component, column, line_index, left, above, above_left)
                q, value = reconstruct(component, samples[column][component], prediction, step)
                assert value == fast_reconstruct(component, samples[column][component], prediction, step)
                quantized[component].append(q)
                pixel.append(value)
            recon_line.append(tuple(pixel))
        start = len(writer.bits)
        for component in range(3):
            size = max(size_of(q) for q in quantized[component])
            writer.unary(zigzag(size - previous_size[component]))
            for q in quantized[component]:
                writer.put(q & ((1 << size) - 1), size)
            previous_size[component] = size
        used.append(len(writer.bits) - start)
        if trace is not None:
            trace.append((set_index, step, used[-1]))
    assert len(writer.bits) <= settings.budget, "line over budget"
    return writer.bits, recon_line, steps


def encode_frame(rgb_frame, settings):
    """rgb_frame: list of lines of (r, g, b). Returns a list of coded lines (bit lists)."""
    above = None
    coded = []
    recon = []
    for line_index, line in enumerate(rgb_frame):
        samples = [rgb_to_ycocg(*pixel) for pixel in line]
        bits, above, _ = encode_line(samples, above, line_index, settings)
        coded.append(bits)
        recon.append(above)
    return coded, recon


class BitReader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def get(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bits[self.position]
            self.position += 1
        return value

    def unary(self):
        zeros = 0
        while self.bits[self.position] == 0:
            zeros += 1
            self.position += 1
        self.position += 1
        return zeros


def unzigzag(code):
    return code // 2 if code % 2 == 0 else -(code + 1) // 2


def decode_line(bits, above_line, line_index, settings):
    width = settings.width
    reader = BitReader(bits)
    recon_line = []
    previous_size = [0, 0, 0]
    used = []
    steps = []
    for set_index in range(settings.sets):
        first = 3 * set_index
        count = min(3, width - first)
        used_before_previous = sum(used[:set_index - 1]) if set_index >= 2 else 0
        prior = (steps[-1], steps[-2]) if set_index >= 2 else None
        step = step_for_set(settings, set_index, used_before_previous, prior)
        steps.append(step)
        start = reader.position
        quantized = [[], [], []]
        for component in range(3):
            size = previous_size[component] + unzigzag(reader.unary())
            previous_size[component] = size
            for _ in range(count):
                raw = reader.get(size)
                if size and raw >> (size - 1):
                    raw -= 1 << size
                quantized[component].append(raw)
        used.append(reader.position - start)
        for offset in range(count):
            column = first + offset
            pixel = []
            for component in range(3):
                left = recon_line[column - 1][component] if column > 0 else None
                above = above_line[column][component] if line_index > 0 else None
                above_left = above_line[column - 1][component] if (line_index > 0 and column > 0) else None
                prediction = predict(component, column, line_index, left, above, above_left)
                low, high = RANGES[component]
                pixel.append(clamp(prediction + (quantized[component][offset] << step), low, high))
            recon_line.append(tuple(pixel))
    return recon_line, reader.position, steps


def line_beats(bits, settings):
    """Splits a coded line into its 128-bit output beats, zero padded to the budget."""
    total = settings.beats * 128
    padded = list(bits) + [0] * (total - len(bits))
    beats = []
    for index in range(settings.beats):
        value = 0
        for bit in padded[128 * index:128 * (index + 1)]:
            value = (value << 1) | bit
        beats.append(value)
    return beats


def line_words(bits):
    return math.ceil(len(bits) / 64)
