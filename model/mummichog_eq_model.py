# ======================================================================
# mummichog_eq_model.py  Bit-exact reference model of Mummichog-EQ
# ======================================================================

CTRL_RESET = 0x01FF
KNOWN_RESET = 0x0000

ADDR_CTRL = 0x000
ADDR_KNOWN = 0x001
ADDR_STATUS_CLEAR = 0x002
ADDR_CENTROID = 0x100

LANES = 48
SETS = 4


# ----------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------

class Widths:
    def __init__(self, bm_w=7):
        if bm_w not in (6, 7, 8):
            raise ValueError("BM_W must be 6, 7 or 8")
        self.bm_w = bm_w
        self.sm_w = bm_w + 3
        self.bm_max = (1 << bm_w) - 1
        self.sm_mask = (1 << self.sm_w) - 1
        self.sm_half = 1 << (self.sm_w - 1)
        self.diff_min = -(1 << (bm_w - 3))
        self.diff_max = (1 << (bm_w - 3)) - 1


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


# ----------------------------------------------------------------------
# Centroid vectors
# ----------------------------------------------------------------------

def pack_centroids(centroids):
    """Pack 64 (I, Q) pairs into the 768-bit set vector."""
    vector = 0
    for j, (ci, cq) in enumerate(centroids):
        vector |= (ci & 0x3F) << (12 * j)
        vector |= (cq & 0x3F) << (12 * j + 6)
    return vector


def unpack_centroids(vector):
    return [(signed(vector >> (12 * j), 6), signed(vector >> (12 * j + 6), 6))
            for j in range(64)]


def vector_to_lanes(vector):
    return [(vector >> (16 * lane)) & 0xFFFF for lane in range(LANES)]


def lanes_to_vector(lanes):
    vector = 0
    for lane, value in enumerate(lanes):
        vector |= (value & 0xFFFF) << (16 * lane)
    return vector


# ----------------------------------------------------------------------
# Arithmetic of one symbol
# ----------------------------------------------------------------------

def shift_sample(value, shift):
    """8-bit two's complement input to the 6-bit sample."""
    return clamp(signed(value, 8) >> shift, -32, 31)


def branch_metrics(xi, xq, centroids, widths, known=None):
    """BM_k(j) for j = 0..63; known is the symbol value or None."""
    metrics = []
    for j, (ci, cq) in enumerate(centroids):
        if known is not None and (j & 3) != known:
            metrics.append(widths.bm_max)
            continue
        di = clamp(xi - ci, widths.diff_min, widths.diff_max)
        dq = clamp(xq - cq, widths.diff_min, widths.diff_max)
        metrics.append(min(di * di + dq * dq, widths.bm_max))
    return metrics


def is_below(x, y, widths):
    return ((x - y) & widths.sm_mask) >= widths.sm_half


def modulo_min(candidates, widths):
    best = candidates[0]
    for value in candidates[1:]:
        if is_below(value, best, widths):
            best = value
    return best


def forward_step(alpha, metrics, widths):
    """alpha[k-1] and BM_k to alpha[k]."""
    result = []
    for state in range(16):
        c, d = state >> 2, state & 3
        candidates = [(alpha[4 * a + c] + metrics[16 * a + 4 * c + d]) & widths.sm_mask
                      for a in range(4)]
        result.append(modulo_min(candidates, widths))
    return result


def backward_step(beta, metrics, widths):
    """beta[k] and BM_k to beta[k-1]."""
    result = []
    for state in range(16):
        a, c = state >> 2, state & 3
        candidates = [(beta[4 * c + d] + metrics[16 * a + 4 * c + d]) & widths.sm_mask
                      for d in range(4)]
        result.append(modulo_min(candidates, widths))
    return result


def pinned_metrics(first, second, widths):
    """Head or tail load: 0 for the known state, 2*BMMAX for the others."""
    known_state = 4 * first + second
    return [0 if state == known_state else 2 * widths.bm_max for state in range(16)]


def symbol_llr(alpha_previous, metrics, beta, widths):
    """LLR_I and LLR_Q of one symbol from alpha[k-1], BM_k and beta[k]."""
    relative_alpha = [signed(value - alpha_previous[0], widths.sm_w) for value in alpha_previous]
    relative_beta = [signed(value - beta[0], widths.sm_w) for value in beta]
    minimum = [[None, None], [None, None]]
    for j in range(64):
        a, c, d = j >> 4, (j >> 2) & 3, j & 3
        total = relative_alpha[4 * a + c] + metrics[j] + relative_beta[4 * c + d]
        for bit in range(2):
            value = (d >> bit) & 1
            if minimum[bit][value] is None or total < minimum[bit][value]:
                minimum[bit][value] = total
    llr_i = clamp(minimum[0][1] - minimum[0][0], -31, 31)
    llr_q = clamp(minimum[1][1] - minimum[1][0], -31, 31)
    return llr_i, llr_q


# ----------------------------------------------------------------------
# Whole burst
# ----------------------------------------------------------------------

def known_symbol(k, length, known):
    if k == 0:
        return known & 3
    if k == 1:
        return (known >> 2) & 3
    if k == length - 2:
        return (known >> 4) & 3
    if k == length - 1:
        return (known >> 6) & 3
    return None


def burst_metrics(samples, shift, known, centroids, widths):
    """BM_k of every symbol; samples holds N raw (I, Q) byte pairs."""
    length = len(samples)
    metrics = []
    for k, (raw_i, raw_q) in enumerate(samples):
        xi = shift_sample(raw_i, shift)
        xq = shift_sample(raw_q, shift)
        metrics.append(branch_metrics(xi, xq, centroids, widths, known_symbol(k, length, known)))
    return metrics


def trellis_llrs(metrics, known, widths, forward_metrics=None):
    """Forward pass, backward pass and combiner over the BMs of one burst.

    forward_metrics, if given, replaces the BMs of the forward pass only.
    The result is a list of (llr_i, llr_q) in symbol order.
    """
    if forward_metrics is None:
        forward_metrics = metrics
    length = len(metrics)
    if not 4 <= length <= 512:
        raise ValueError("burst length out of range")

    # forward pass, alphas[k] is alpha[k-1]
    alphas = [[0] * 16]
    for k in range(length):
        alpha = forward_step(alphas[-1], forward_metrics[k], widths)
        if k == 1:
            alpha = pinned_metrics(known & 3, (known >> 2) & 3, widths)
        alphas.append(alpha)

    # backward pass and combiner
    llrs = [None] * length
    beta = pinned_metrics((known >> 4) & 3, (known >> 6) & 3, widths)
    for k in range(length - 1, -1, -1):
        llrs[k] = symbol_llr(alphas[k], metrics[k], beta, widths)
        if k > 0:
            beta = backward_step(beta, metrics[k], widths)
    return llrs


def run_burst(samples, shift, known, centroids, widths):
    """LLRs of one burst from its raw samples, filler included."""
    return trellis_llrs(burst_metrics(samples, shift, known, centroids, widths), known, widths)


# ----------------------------------------------------------------------
# Ports and registers
# ----------------------------------------------------------------------

class Burst:
    def __init__(self, index, ctrl, known, centroid_lanes):
        self.index = index
        self.length = (ctrl & 0x1FF) + 1
        self.shift = (ctrl >> 9) & 7
        self.set = (ctrl >> 12) & 3
        self.known = known & 0xFF
        self.lanes = list(centroid_lanes)
        self.samples = []
        self.early = False
        self.late = False
        self.llrs = None

    @property
    def defined(self):
        return None not in self.lanes


class Block:
    """Mummichog-EQ as seen at its ports, one input beat at a time.

    Each call of beat() returns what the beat did, and completed bursts
    append their output beats to self.output in port order.
    """

    def __init__(self, bm_w=7):
        self.widths = Widths(bm_w)
        self.sram = [[None] * LANES for _ in range(SETS)]
        self.bursts = []
        self.output = []
        self.reset()

    def memory_test(self):
        """A memory test run leaves every SRAM word undefined."""
        self.sram = [[None] * LANES for _ in range(SETS)]

    def reset(self):
        self.ctrl = CTRL_RESET
        self.known = KNOWN_RESET
        self.cfg_error = False
        self.len_error = False
        self.mode = "idle"
        self.address = 0
        self.current = None

    # register writes
    def write_register(self, address, value):
        if address == ADDR_CTRL:
            if (value & 0x1FF) < 3:
                self.cfg_error = True
            else:
                self.ctrl = value & 0x3FFF
        elif address == ADDR_KNOWN:
            self.known = value & 0xFF
        elif address == ADDR_STATUS_CLEAR:
            if value & 1:
                self.cfg_error = False
            if value & 2:
                self.len_error = False
        elif ADDR_CENTROID <= address < ADDR_CENTROID + 0x100:
            lane = address & 0x3F
            if lane >= LANES:
                self.cfg_error = True
            else:
                self.sram[(address >> 6) & 3][lane] = value & 0xFFFF
        else:
            self.cfg_error = True

    # burst completion
    def finish_burst(self):
        burst = self.current
        while len(burst.samples) < burst.length:
            burst.samples.append((0, 0))
        if not burst.defined:
            raise ValueError("burst %d uses centroid set %d before it was written"
                             % (burst.index, burst.set))
        centroids = unpack_centroids(lanes_to_vector(burst.lanes))
        burst.llrs = run_burst(burst.samples, burst.shift, burst.known, centroids, self.widths)
        for k in range(burst.length - 1, -1, -1):
            llr_i, llr_q = burst.llrs[k]
            self.output.append({
                "burst": burst.index,
                "data": ((llr_q & 0x3F) << 6) | (llr_i & 0x3F),
                "index": k,
                "last": k == 0,
            })
        self.current = None

    def beat(self, data, user, last):
        data &= 0xFFFF
        event = {"first": False, "input_end": False, "fill": 0, "burst": None}

        if self.mode == "idle":
            if user:
                if data >> 10:
                    self.cfg_error = True
                    self.mode = "idle" if last else "skip"
                else:
                    self.address = data & 0x3FF
                    self.mode = "idle" if last else "config"
            else:
                self.current = Burst(len(self.bursts), self.ctrl, self.known,
                                     self.sram[(self.ctrl >> 12) & 3])
                self.bursts.append(self.current)
                event["first"] = True
                self.mode = "burst"

        elif self.mode == "config":
            self.write_register(self.address, data)
            self.address = (self.address + 1) & 0x3FF
            if last:
                self.mode = "idle"

        elif self.mode == "skip":
            if last:
                self.mode = "idle"

        if self.mode == "burst":
            burst = self.current
            burst.samples.append((data & 0xFF, data >> 8))
            count = len(burst.samples)
            event["burst"] = burst.index
            if count == burst.length:
                event["input_end"] = True
                if not last:
                    burst.late = True
                    self.len_error = True
                    self.mode = "skip"
                else:
                    self.mode = "idle"
                self.finish_burst()
            elif last:
                burst.early = True
                self.len_error = True
                event["input_end"] = True
                event["fill"] = burst.length - count
                self.mode = "idle"
                self.finish_burst()

        event["cfg_error"] = self.cfg_error
        event["len_error"] = self.len_error
        return event


# ----------------------------------------------------------------------
# Packet builders
# ----------------------------------------------------------------------

def config_packet(address, values):
    """Beats (data, user, last) of one configuration packet."""
    beats = [(address & 0xFFFF, 1, not values)]
    for position, value in enumerate(values):
        beats.append((value & 0xFFFF, 1, position == len(values) - 1))
    return beats


def burst_packet(samples, last_at=None):
    """Beats of one burst packet; last_at moves tlast (None: final beat)."""
    if last_at is None:
        last_at = len(samples) - 1
    return [(((q & 0xFF) << 8) | (i & 0xFF), 0, k == last_at)
            for k, (i, q) in enumerate(samples)]


def ctrl_value(length, shift=0, centroid_set=0):
    return ((centroid_set & 3) << 12) | ((shift & 7) << 9) | ((length - 1) & 0x1FF)


def known_value(head0, head1, tail0, tail1):
    return (head0 & 3) | ((head1 & 3) << 2) | ((tail0 & 3) << 4) | ((tail1 & 3) << 6)


# ----------------------------------------------------------------------
# Memory test
# ----------------------------------------------------------------------

MBIST_WORDS = 512
MBIST_START_EDGES = 2
MBIST_END_EDGES = 6


def march_operations():
    """(address, write, value, checker, masked) of every March operation."""
    operations = []
    for checker in (False, True):
        elements = [
            (range(MBIST_WORDS), [(True, 0)]),
            (range(MBIST_WORDS), [(False, 0), (True, 1)]),
            (range(MBIST_WORDS), [(False, 1), (True, 0)]),
            (range(MBIST_WORDS - 1, -1, -1), [(False, 0), (True, 1)]),
            (range(MBIST_WORDS - 1, -1, -1), [(False, 1), (True, 0)]),
            (range(MBIST_WORDS), [(False, 0)]),
        ]
        for addresses, steps in elements:
            for address in addresses:
                for write, value in steps:
                    operations.append((address, write, value, checker, False))
    for address in range(MBIST_WORDS):
        operations.append((address, True, 1, False, False))
    for address in range(MBIST_WORDS):
        operations.append((address, True, 0, False, True))
    for address in range(MBIST_WORDS):
        operations.append((address, False, 1, True, False))
    return operations


def march_data(value, checker, address):
    """Bit i of word a is value ^ (checker & (i[0] ^ a[0]))."""
    word = 0
    for bit in range(64):
        word |= (value ^ (checker & ((bit ^ address) & 1))) << bit
    return word


def march_mask(masked, address):
    """Mask of the masked element: bit i of word a enabled when i[0] ^ a[0]."""
    if not masked:
        return (1 << 64) - 1
    return march_data(0, 1, address)


def mbist_cycles():
    """Edges from the one that first samples mbist_start high, in an idle
    block, to the one after which mbist_done rises."""
    return MBIST_START_EDGES + len(march_operations()) + MBIST_END_EDGES
