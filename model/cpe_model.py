# ============================================================================
# cpe_model.py : bit-exact reference model of the curve-to-price engine
# ============================================================================

KNOTS           = 32
INTERVALS       = 32
INSTRUMENTS     = 256
LANES           = 2
LANE_RECORDS    = 1024
DEFAULT_SLICES  = 6

PRICE_BITS      = 48
PRICE_MASK      = (1 << PRICE_BITS) - 1
FACTOR_MASK     = (1 << 24) - 1
TICK_MASK       = (1 << 16) - 1

ID_CODE         = 0x435045


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def curve_word(knot, factor, tick, last):
    word = knot & 0x1F
    word |= (factor & FACTOR_MASK) << 5
    word |= (tick & TICK_MASK) << 29
    word |= (1 if last else 0) << 45
    return word


def split_curve(word):
    knot   = word & 0x1F
    factor = (word >> 5) & FACTOR_MASK
    tick   = (word >> 29) & TICK_MASK
    last   = (word >> 45) & 1
    return knot, factor, tick, last


class Record:
    __slots__ = ("instrument", "interval", "weight", "amount")

    def __init__(self, instrument, interval, weight, amount):
        self.instrument = instrument
        self.interval   = interval
        self.weight     = weight
        self.amount     = amount

    def word(self):
        word = self.instrument & 0xFF
        word |= (self.interval & 0x1F) << 8
        word |= (self.weight & 0xFFFF) << 13
        word |= (self.amount & ((1 << 35) - 1)) << 29
        return word

    @staticmethod
    def from_word(word):
        return Record(word & 0xFF,
                      (word >> 8) & 0x1F,
                      (word >> 13) & 0xFFFF,
                      signed(word >> 29, 35))


def quote_word(instrument, price, tick):
    return (instrument & 0xFFFF) | ((price & PRICE_MASK) << 16) | ((tick & TICK_MASK) << 64)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

# Python shifts are arithmetic, so ">> n" floors like the hardware's ">>>".
# The interpolated delta keeps its 16 fraction bits, and the only rounding
# is the one into the price format.
def interpolate(left, right, weight):
    return (left << 16) + (right - left) * weight


def price_update(interpolated, amount):
    return ((interpolated * amount + (1 << 26)) >> 27) & PRICE_MASK


def record_update(record, deltas):
    left = deltas[record.interval]
    if record.interval == INTERVALS - 1:
        right = left
    else:
        right = deltas[record.interval + 1]
    return price_update(interpolate(left, right, record.weight), record.amount)


# Rounding bound of one update, half a price LSB, in price LSBs times 4096
UPDATE_BOUND_SCALED = 2048


def marked_intervals(knot):
    if knot == 0:
        return {0}
    if knot == KNOTS - 1:
        return {KNOTS - 2, KNOTS - 1}
    return {knot - 1, knot}


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

class Slice:

    def __init__(self, number):
        self.number = number
        self.books  = [[] for _ in range(LANES)]
        self.prices = [0] * INSTRUMENTS

    def reset(self):
        self.books  = [[] for _ in range(LANES)]
        self.prices = [0] * INSTRUMENTS

    # one committed tick, returns its quote words in emission order
    def run_tick(self, deltas, dirty, full, tick):
        if full:
            self.prices = [0] * INSTRUMENTS

        touched = set()
        for lane in range(LANES):
            for record in self.books[lane]:
                if record.interval in dirty:
                    update = record_update(record, deltas)
                    self.prices[record.instrument] = (self.prices[record.instrument] + update) & PRICE_MASK
                    touched.add(record.instrument)

        quotes = []
        for local in sorted(touched):
            instrument = self.number * INSTRUMENTS + local
            quotes.append(quote_word(instrument, self.prices[local], tick))
        return quotes


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:

    def __init__(self, slices=DEFAULT_SLICES):
        self.slice_count = slices
        self.slices      = [Slice(number) for number in range(slices)]
        self.reset_clock_domain()

    # clk domain reset: curve, tables, books and prices
    def reset_clock_domain(self):
        self.committed    = [0] * KNOTS
        self.working      = [0] * KNOTS
        self.deltas       = [0] * KNOTS
        self.dirty        = set()
        self.full         = False
        self.last_tick    = 0
        self.load_count   = 0
        self.load_error   = False
        self.stale        = set()
        for one_slice in self.slices:
            one_slice.reset()

    # ------------------------------------------------------------------------
    # Curve ingress
    # ------------------------------------------------------------------------

    def _base(self, knot):
        if self.full:
            return 0
        return self.committed[knot]

    def _broadcast(self, knot):
        for neighbour in (knot - 1, knot, knot + 1):
            if 0 <= neighbour < KNOTS:
                self.deltas[neighbour] = self.working[neighbour] - self._base(neighbour)
        self.dirty |= marked_intervals(knot)

    # The top walks every knot against zero before the full tick, after
    # every committed tick has been swapped in. No walk value can then land
    # in a committed tick's table.
    def arm_full(self):
        self.full = True
        for knot in range(KNOTS):
            self._broadcast(knot)

    def curve_beat(self, word):
        knot, factor, tick, last = split_curve(word)
        self.working[knot] = factor
        self._broadcast(knot)
        if not last:
            return []
        return self._commit(tick)

    def _commit(self, tick):
        quotes = []
        for one_slice in self.slices:
            quotes.extend(one_slice.run_tick(self.deltas, self.dirty, self.full, tick))

        if self.full:
            self.stale = set()
        self.committed = list(self.working)
        self.deltas    = [0] * KNOTS
        self.dirty     = set()
        self.full      = False
        self.last_tick = tick
        return quotes

    # ------------------------------------------------------------------------
    # Book load
    # ------------------------------------------------------------------------

    # A record whose interval falls below the previous one is consumed and
    # dropped with a sticky error, and it does not count.
    # Every tick committed before the load has already run on the old book,
    # because the top holds load records for a slice until it has swapped
    # in, streamed and emitted each such tick.
    def load_lane(self, slice_number, lane, words):
        accepted = []
        previous = 0
        for word in words:
            record = Record.from_word(word)
            if record.interval < previous:
                self.load_error = True
                continue
            previous = record.interval
            accepted.append(record)
        self.slices[slice_number].books[lane] = accepted
        self.stale.add(2 * slice_number + lane)
        self.load_count = len(accepted)
        return accepted

    def clear_error(self):
        self.load_error = False

    # ------------------------------------------------------------------------
    # Register values
    # ------------------------------------------------------------------------

    def id_value(self):
        return (ID_CODE << 8) | self.slice_count

    def stale_mask(self):
        mask = 0
        for bit in self.stale:
            mask |= 1 << bit
        return mask

    def status_value(self):
        value = 0
        if self.full:
            value |= 1 << 0
        if self.load_error:
            value |= 1 << 2
        value |= self.stale_mask() << 16
        return value

    # ------------------------------------------------------------------------
    # Drift bound
    # ------------------------------------------------------------------------

    # Bound, in price LSBs times 4096, of the rounding of every flow of one
    # instrument, for one full or incremental pass over its records.
    def instrument_bounds(self, slice_number, dirty=None):
        bounds = [0] * INSTRUMENTS
        for lane in range(LANES):
            for record in self.slices[slice_number].books[lane]:
                if dirty is None or record.interval in dirty:
                    bounds[record.instrument] += UPDATE_BOUND_SCALED
        return bounds
