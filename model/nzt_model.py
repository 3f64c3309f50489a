"""Reference model of Notornis-ZT: pass masks and registers for a stream of transfers.

Transfers and register accesses are applied in the order in which the block
takes them. The pm_ready pattern changes only timing, so it has no place here.
"""

QUAD_WIDTH = 920
FILL_WIDTH = 256
PIXELS = 32
DEPTH_MAX = (1 << 24) - 1

Z0_LSB = 768
DZDX_LSB = 808
DZDY_LSB = 832
PLANE_LSB = 768
PLANE_WIDTH = 88
COVERAGE_LSB = 856
TILE_X_LSB = 888
TILE_Y_LSB = 899
HALF_BIT = 910
SLOT_LSB = 911

SELECTOR_LSB = 352
FORMAT_BIT = 480
PLANE_MACROS = 4
PLANE_MACRO_WIDTH = 128
RAW_MACROS = 3
RAW_MACRO_WIDTH = 256
ROWS = 256

PLANE_BEATS = 2
RAW_BEATS = 3

COUNTER_NAMES = (
    "half_tiles",
    "pixels_passed",
    "identity_passes",
    "evaluated",
    "fill_beats",
    "fill_errors",
)

# APB registers, by byte offset
ID_VALUE = 0x4E5A5402
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_STALL_CYCLES = 0x020
COUNTER_ADDRESSES = {
    0x010: "half_tiles",
    0x014: "pixels_passed",
    0x018: "identity_passes",
    0x01C: "evaluated",
    0x024: "fill_beats",
    0x028: "fill_errors",
}


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def to_signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def popcount(value):
    return bin(value).count("1")


# plane and quad fields

def make_plane(z0, dzdx, dzdy):
    return to_unsigned(z0, 40) | to_unsigned(dzdx, 24) << 40 | to_unsigned(dzdy, 24) << 64


def plane_fields(plane):
    return (
        to_signed(bits(plane, 0, 40), 40),
        to_signed(bits(plane, 40, 24), 24),
        to_signed(bits(plane, 64, 24), 24),
    )


def make_quad(depths, plane, coverage, tile_x, tile_y, half, slot, reserved=0):
    word = 0
    for pixel, depth in enumerate(depths):
        word |= (depth & DEPTH_MAX) << (24 * pixel)
    word |= plane << PLANE_LSB
    word |= (coverage & 0xFFFFFFFF) << COVERAGE_LSB
    word |= (tile_x & 0x7FF) << TILE_X_LSB
    word |= (tile_y & 0x7FF) << TILE_Y_LSB
    word |= (half & 1) << HALF_BIT
    word |= (slot & 0xFF) << SLOT_LSB
    word |= (reserved & 1) << 919
    return word


def quad_fields(word):
    return {
        "depths": [bits(word, 24 * pixel, 24) for pixel in range(PIXELS)],
        "plane": bits(word, PLANE_LSB, PLANE_WIDTH),
        "coverage": bits(word, COVERAGE_LSB, 32),
        "tile_x": bits(word, TILE_X_LSB, 11),
        "tile_y": bits(word, TILE_Y_LSB, 11),
        "half": bits(word, HALF_BIT, 1),
        "slot": bits(word, SLOT_LSB, 8),
    }


def pixel_centre(tile_x, tile_y, half, pixel):
    column = pixel % 8
    row = pixel // 8
    x = 16 * tile_x + 2 * column + 1
    y = 16 * tile_y + 8 * half + 2 * row + 1
    return x, y


# per-pixel function

def plane_sum(plane, x, y):
    z0, dzdx, dzdy = plane_fields(plane)
    return z0 + dzdx * x + dzdy * y


def round_sum(total):
    quotient = total >> 9
    fraction = total & 511
    if fraction > 256 or (fraction == 256 and quotient & 1):
        quotient += 1
    return quotient


def clamp_depth(value):
    if value < 0:
        return 0
    if value > DEPTH_MAX:
        return DEPTH_MAX
    return value


def evaluate(plane, x, y):
    return clamp_depth(round_sum(plane_sum(plane, x, y)))


# rows

def make_plane_row(planes, selectors, raw_format=0):
    """planes: four 88-bit planes; selectors: 64 values indexed 8*row+column."""
    row = 0
    for index, plane in enumerate(planes):
        row |= plane << (88 * index)
    for index, selector in enumerate(selectors):
        row |= (selector & 3) << (SELECTOR_LSB + 2 * index)
    row |= (raw_format & 1) << FORMAT_BIT
    return row


def make_raw_row(depths):
    row = 0
    for pixel, depth in enumerate(depths):
        row |= (depth & DEPTH_MAX) << (24 * pixel)
    return row


# fill packets

def make_header(kind, slot, half=0, reserved=0):
    return (kind & 1) | (slot & 0xFF) << 1 | (half & 1) << 9 | to_unsigned(reserved, 246) << 10


def plane_packet(slot, row):
    return [make_header(0, slot), bits(row, 0, 256), bits(row, 256, 256)]


def raw_packet(slot, half, row):
    return [make_header(1, slot, half)] + [bits(row, 256 * k, 256) for k in range(RAW_BEATS)]


def header_is_bad(header):
    kind = header & 1
    slot = bits(header, 1, 8)
    if bits(header, 10, 246):
        return True
    if kind == 0 and bits(header, 9, 1):
        return True
    if kind == 1 and slot > 127:
        return True
    return False


class UnknownRow(Exception):
    """A quad read a store word that no fill has written."""


class NztModel:
    def __init__(self):
        self.plane_store = [[None] * ROWS for _ in range(PLANE_MACROS)]
        self.raw_store = [[None] * ROWS for _ in range(RAW_MACROS)]
        self.count_enable = 1
        self.fill_error = 0
        self.fill_overrun = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.reset_parser()

    def reset_parser(self):
        self.header = None
        self.beat = 0

    def count(self, name, amount=1):
        if self.count_enable:
            self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # fill port

    def fill(self, data, status_write=None):
        """status_write: the data of a STATUS write served in the cycle of this beat's event."""
        self.count("fill_beats")
        if self.header is None:
            self.header = data
            self.beat = 0
            if header_is_bad(data):
                if status_write is None:
                    self.bad_header_event()
                else:
                    self.status_clear_with_event(status_write)
            return
        kind = self.header & 1
        slot = bits(self.header, 1, 8)
        half = bits(self.header, 9, 1)
        if not header_is_bad(self.header):
            if kind == 0:
                self.write_plane_beat(slot, self.beat, data)
            else:
                self.write_raw_beat(slot, half, self.beat, data)
        self.beat += 1
        if self.beat == (PLANE_BEATS if kind == 0 else RAW_BEATS):
            self.reset_parser()

    # the STATUS bits are set whatever COUNT_EN holds
    def bad_header_event(self):
        self.fill_overrun |= self.fill_error
        self.fill_error = 1
        self.count("fill_errors")

    def write_plane_beat(self, slot, beat, data):
        if beat == 1:
            data &= ~(1 << (FORMAT_BIT - 256))
        self.plane_store[2 * beat][slot] = bits(data, 0, 128)
        self.plane_store[2 * beat + 1][slot] = bits(data, 128, 128)

    def write_raw_beat(self, slot, half, beat, data):
        self.raw_store[beat][(slot & 0x7F) << 1 | half] = data
        self.plane_store[3][slot] = 1 << (FORMAT_BIT - 384)

    # stores as seen by a quad

    def plane_row(self, slot):
        words = [self.plane_store[m][slot] for m in range(PLANE_MACROS)]
        if None in words:
            raise UnknownRow("plane row %d" % slot)
        return sum(word << (128 * m) for m, word in enumerate(words))

    def format_raw(self, slot):
        if slot > 127:
            return 0
        word = self.plane_store[3][slot]
        if word is None:
            raise UnknownRow("format of slot %d" % slot)
        return bits(word, FORMAT_BIT - 384, 1)

    def raw_row(self, slot, half):
        index = (slot & 0x7F) << 1 | half
        words = [self.raw_store[m][index] for m in range(RAW_MACROS)]
        if None in words:
            raise UnknownRow("raw row %d" % index)
        return sum(word << (256 * m) for m, word in enumerate(words))

    # quad port

    def evaluate_quad(self, word):
        """Returns (pm_data, identity bits, evaluated pixels) without counting."""
        quad = quad_fields(word)
        slot = quad["slot"]
        half = quad["half"]
        raw_format = self.format_raw(slot)
        mask = 0
        identity = 0
        evaluated = 0
        if raw_format:
            raw = self.raw_row(slot, half)
        else:
            row = self.plane_row(slot)
        for pixel in range(PIXELS):
            if not bits(quad["coverage"], pixel, 1):
                continue
            if raw_format:
                stored = bits(raw, 24 * pixel, 24)
                passed = stored == quad["depths"][pixel]
            else:
                column = pixel % 8
                screen_row = 4 * half + pixel // 8
                selector = bits(row, SELECTOR_LSB + 2 * (8 * screen_row + column), 2)
                plane = bits(row, 88 * selector, 88)
                if plane == quad["plane"]:
                    identity |= 1 << pixel
                    passed = True
                else:
                    evaluated += 1
                    x, y = pixel_centre(quad["tile_x"], quad["tile_y"], half, pixel)
                    passed = evaluate(plane, x, y) == quad["depths"][pixel]
            if passed:
                mask |= 1 << pixel
        return mask | slot << 32, identity, evaluated

    def quad(self, word):
        pm_data, identity, evaluated = self.evaluate_quad(word)
        self.count("identity_passes", popcount(identity))
        self.count("evaluated", evaluated)
        self.count("half_tiles")
        self.count("pixels_passed", popcount(pm_data & 0xFFFFFFFF))
        return pm_data, identity

    # registers as software sees them

    def status(self):
        return self.fill_overrun << 1 | self.fill_error

    def register_access(self, write, address, wdata=0):
        """Returns (read data, pslverr) of one APB access between transfers.

        STALL_CYCLES depends on timing, so it is not modelled and an access to
        it raises ValueError.
        """
        offset = address & 0xFFC
        if offset == ADDR_ID:
            return (0, 1) if write else (ID_VALUE, 0)
        if offset == ADDR_STALL_CYCLES:
            raise ValueError("STALL_CYCLES is not modelled")
        if offset == ADDR_CTRL:
            if write:
                self.count_enable = wdata & 1
                return 0, 0
            return self.count_enable, 0
        if offset == ADDR_STATUS:
            if write:
                self.fill_error &= ~wdata & 1
                self.fill_overrun &= ~wdata >> 1 & 1
                return 0, 0
            return self.status(), 0
        if offset in COUNTER_ADDRESSES:
            name = COUNTER_ADDRESSES[offset]
            if write:
                self.counters[name] = wdata & 0xFFFFFFFF
                return 0, 0
            return self.counters[name], 0
        return 0, 1

    # a set wins over a clear in the same cycle
    def status_clear_with_event(self, wdata):
        was_error = self.fill_error
        self.fill_overrun = (self.fill_overrun & ~wdata >> 1 & 1) | was_error
        self.fill_error = 1
        self.count("fill_errors")

    # clk-domain reset: the parser restarts, and the counters and STATUS clear

    def core_reset(self):
        self.reset_parser()
        self.count_enable = 1
        self.fill_error = 0
        self.fill_overrun = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    # an APB reset alone leaves every clk-domain register as it was
    def apb_reset(self):
        pass

    def stored_depth(self, slot, half, pixel, tile_x, tile_y):
        """The depth that a quad of this slot would compare against."""
        if self.format_raw(slot):
            return bits(self.raw_row(slot, half), 24 * pixel, 24)
        row = self.plane_row(slot)
        column = pixel % 8
        screen_row = 4 * half + pixel // 8
        selector = bits(row, SELECTOR_LSB + 2 * (8 * screen_row + column), 2)
        x, y = pixel_centre(tile_x, tile_y, half, pixel)
        return evaluate(bits(row, 88 * selector, 88), x, y)
