#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# CONSTANTS
DIVIDEND = 3125 * 1024
WIDTH_BITS = 22
TIME_MIN = -(1 << 14)
TIME_MAX = (1 << 14) - 1
INTERCEPT_MIN = -(1 << 11)
INTERCEPT_MAX = (1 << 11) - 1
NUM_PIXELS = 16
NUM_TILES = 16
SLOTS_PER_CROSSING = 28
SLOT_IDLE = 31
BX_LEAD = 3
LATENCY = 28
TAP_RANK = 15
HIST_BINS = 32
HIST_COUNT_MAX = (1 << 12) - 1
CAL_IGNORE_CYCLES = 24
STEP_SHIFT_MAX = 3

STATUS_STROBE_ERROR = 1 << 1
STATUS_SATURATED = 1 << 4

OFFSET_BITS = 13
SLOPE_BITS = 9
INTERCEPT_BITS = 12
THRESHOLD_BITS = 16

REGION_OFFSET = 0x000
REGION_SLOPE = 0x100
REGION_INTERCEPT = 0x200
REGION_THRESHOLD = 0x300

CAL_CONTROL = 0x0000
CAL_REFERENCE = 0x0001
STATUS = 0x0002
HIT_COUNT = 0x0003
HISTOGRAM_BASE = 0x0100
TILE_SPACE = 0x8000


def package_bins(path=None):
    """NUM_TOT_BINS as the RTL package sets it, so that the model and the RTL agree."""
    if path is None:
        path = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "twc_pkg.sv"
    match = re.search(r"NUM_TOT_BINS\s*=\s*(\d+)", pathlib.Path(path).read_text())
    if match is None:
        raise RuntimeError(f"NUM_TOT_BINS not found in {path}")
    return int(match.group(1))


# FIELD HELPERS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pix_fields(word):
    """Split a 30-bit pixel word into (hit, code, tot, toa)."""
    return (word >> 29) & 1, (word >> 19) & 0x3FF, (word >> 10) & 0x1FF, word & 0x3FF


def pix_word(hit, code, tot, toa):
    return (hit & 1) << 29 | (code & 0x3FF) << 19 | (tot & 0x1FF) << 10 | (toa & 0x3FF)


# CORRECTED TIME
def bin_width(code):
    if code == 0:
        return (1 << WIDTH_BITS) - 1
    return DIVIDEND // code


def tot_bin(tot, width, thresholds):
    whole = (tot * width) >> 10
    return sum(1 for threshold in thresholds if whole >= threshold)


def corrected_time(toa, tot, width, offset, slope, intercept):
    """Return (time, saturated). Coefficients are signed Python integers."""
    toa_ps = toa * width
    tot_ps = tot * width
    walk = slope * tot_ps + (intercept << 18)
    t = (toa_ps << 8) - (offset << 18) - walk
    r = (t + (1 << 17)) >> 18
    clamped = min(max(r, TIME_MIN), TIME_MAX)
    return clamped, clamped != r


def parity(value):
    return bin(value).count("1") & 1


def pack_word(hit, pixel, time, tot, saturated, code_zero):
    if not hit:
        return 0
    word = 1 << 31 | (pixel & 0xF) << 27 | unsigned(time, 15) << 12 | (tot & 0x1FF) << 3
    word |= int(saturated) << 2 | int(code_zero) << 1
    return word | parity(word >> 1)


# CALIBRATION ARITHMETIC
def residual_bin(time, reference):
    return min(max(((time - reference) >> 2) + HIST_BINS // 2, 0), HIST_BINS - 1)


def lower_median(counts):
    """Lower median bin of a histogram, or None when it is empty."""
    total = sum(counts)
    if total == 0:
        return None
    target = (total + 1) // 2
    running = 0
    for k, count in enumerate(counts):
        running += count
        if running >= target:
            return k
    raise AssertionError("unreachable")


def damped_step(median, step_shift=0):
    """Full step of the median divided by 2 ** step_shift, rounded toward zero."""
    full = 4 * (median - HIST_BINS // 2)
    magnitude = abs(full) >> step_shift
    return -magnitude if full < 0 else magnitude


def move_intercept(intercept, median, step_shift=0):
    moved = intercept + damped_step(median, step_shift)
    return min(max(moved, INTERCEPT_MIN), INTERCEPT_MAX)


def move_saturates(intercept, median, step_shift=0):
    """True when the sum leaves -2048 to +2047. A sum that ends on a limit does not count."""
    moved = intercept + damped_step(median, step_shift)
    return not INTERCEPT_MIN <= moved <= INTERCEPT_MAX


# TILE
class Tile:
    """Coefficient store and arithmetic of one tile. Words are held as the flops hold them."""

    def __init__(self, num_bins=None):
        self.num_bins = package_bins() if num_bins is None else num_bins
        self.offsets = [0] * NUM_PIXELS
        self.slopes = [[0] * self.num_bins for _ in range(NUM_PIXELS)]
        self.intercepts = [[0] * self.num_bins for _ in range(NUM_PIXELS)]
        self.thresholds = [0] * (self.num_bins - 1)

    def decode(self, address):
        """Return (table, index, bits) of a tile word address, or None when unmapped."""
        region = address & 0x300
        low = address & 0xFF
        if region == REGION_OFFSET:
            return ("offset", low, OFFSET_BITS) if low < NUM_PIXELS else None
        if region in (REGION_SLOPE, REGION_INTERCEPT):
            pixel, bin_index = divmod(low, 8)
            if pixel >= NUM_PIXELS or bin_index >= self.num_bins:
                return None
            table = "slope" if region == REGION_SLOPE else "intercept"
            bits = SLOPE_BITS if region == REGION_SLOPE else INTERCEPT_BITS
            return table, (pixel, bin_index), bits
        return ("threshold", low, THRESHOLD_BITS) if low < self.num_bins - 1 else None

    def addresses(self):
        """Every mapped word address in bus order."""
        return [a for a in range(1024) if self.decode(a) is not None]

    def read(self, address):
        place = self.decode(address & 0x3FF)
        if place is None:
            return 0
        table, index, bits = place
        if table == "offset":
            value = self.offsets[index]
        elif table == "slope":
            value = self.slopes[index[0]][index[1]]
        elif table == "intercept":
            value = self.intercepts[index[0]][index[1]]
        else:
            value = self.thresholds[index]
        return unsigned(value, bits)

    def write(self, address, data):
        place = self.decode(address & 0x3FF)
        if place is None:
            return
        table, index, bits = place
        if table == "offset":
            self.offsets[index] = signed(data, bits)
        elif table == "slope":
            self.slopes[index[0]][index[1]] = signed(data, bits)
        elif table == "intercept":
            self.intercepts[index[0]][index[1]] = signed(data, bits)
        else:
            self.thresholds[index] = unsigned(data, bits)

    def correct(self, word, pixel):
        """Return (output word, TOT bin, corrected time) of one hit."""
        _, code, tot, toa = pix_fields(word)
        width = bin_width(code)
        bin_index = tot_bin(tot, width, self.thresholds)
        time, saturated = corrected_time(toa, tot, width, self.offsets[pixel],
                                         self.slopes[pixel][bin_index],
                                         self.intercepts[pixel][bin_index])
        return pack_word(1, pixel, time, tot, saturated, code == 0), bin_index, time

    def run(self, cycles):
        """Words of a stream at the tile's pins, cycle by cycle.

        cycles holds (pixel word, slot, cal_select, cal_pixel) for each cycle. For each cycle
        the result holds the output word of that cycle's input, which is on lb_data 28 edges
        after the input register loads it, and the tap word (cal_valid, cal_bin, cal_time)
        that the same input loads into the tap register 15 edges later. The tap compares
        with the selection that the tile registered one edge before, so it uses the
        selection at the pins 14 cycles after the input.
        """
        results = []
        for n, (word, slot, _, _) in enumerate(cycles):
            hit = (word >> 29) & 1 and slot < NUM_PIXELS
            if not hit:
                results.append((0, (0, 0, 0)))
                continue
            pixel = slot & 0xF
            output, bin_index, time = self.correct(word, pixel)
            select, cal_pixel = cycles[min(n + TAP_RANK - 1, len(cycles) - 1)][2:]
            tap = (1, bin_index, unsigned(time, 15)) if select and cal_pixel == pixel else (0, 0, 0)
            results.append((output, tap))
        return results


# SLOT SEQUENCER
class SlotSequencer:
    """Labels the word at the pixel pins in each cycle from the strobe history."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.history = [0] * BX_LEAD
        self.slot = SLOT_IDLE
        self.strobe_error = False

    def step(self, strobe):
        """Advance one cycle with this cycle's strobe and return the slot of this cycle's word."""
        self.history.append(int(bool(strobe)))
        announced = self.history.pop(0)
        aligned = self.slot != SLOT_IDLE
        if announced:
            if aligned and self.slot != SLOTS_PER_CROSSING - 1:
                self.strobe_error = True
            self.slot = 0
        elif aligned:
            self.slot = (self.slot + 1) % SLOTS_PER_CROSSING
        return self.slot

    @property
    def aligned(self):
        return self.slot != SLOT_IDLE or any(self.history)


# WHOLE BLOCK
class Block:
    """Register map, tiles and calibration loop of the whole block.

    The calibration is counted per tap hit, and an update completes inside the call that
    counts its last hit, so STATUS.updating always reads 0 here. Taps inside the ignore
    window are dropped when the caller gives the edges of the top's tap register and of
    each clear. A count of 0 counts no hits.

    With step_shift_field False the block stands for release 1.0, where CAL_CONTROL[9:8]
    is reserved and every step is the full step. With saturated_flag False it stands for
    release 2.0 and earlier, where STATUS[4] reads 0.
    """

    def __init__(self, num_bins=None, step_shift_field=True, saturated_flag=True):
        self.num_bins = package_bins() if num_bins is None else num_bins
        self.step_shift_field = step_shift_field
        self.saturated_flag = saturated_flag
        self.tiles = [Tile(self.num_bins) for _ in range(NUM_TILES)]
        self.sequencer = SlotSequencer()
        self.core_reset()

    def core_reset(self):
        self.sequencer.reset()
        self.cal_tile = 0
        self.cal_pixel = 0
        self.cal_count = 0
        self.cal_enable = 0
        self.step_shift = 0
        self.reference = 0
        self.updates = 0
        self.saturated = False
        self.clear_edge = None
        self.clear()

    def clear(self, edge=None):
        self.histograms = [[0] * HIST_BINS for _ in range(self.num_bins)]
        self.hit_count = 0
        self.clear_edge = edge

    @property
    def collecting(self):
        return bool(self.cal_enable) and self.cal_count != 0

    # REGISTER PORT
    def read(self, address):
        address &= 0xFFFF
        if address >> 14 == 2:
            tile, word = divmod(address - TILE_SPACE, 1024)
            return self.tiles[tile].read(word)
        if address == CAL_CONTROL:
            return (self.cal_tile << 28 | self.cal_count << 16 | self.step_shift << 8
                    | self.cal_pixel << 4 | self.cal_enable)
        if address == CAL_REFERENCE:
            return unsigned(self.reference, 15)
        if address == STATUS:
            return (self.updates << 16 | int(self.saturated) << 4 | int(self.collecting) << 2
                    | int(self.sequencer.strobe_error) << 1 | int(self.sequencer.aligned))
        if address == HIT_COUNT:
            return self.hit_count
        if HISTOGRAM_BASE <= address < HISTOGRAM_BASE + HIST_BINS * self.num_bins:
            bin_index, k = divmod(address - HISTOGRAM_BASE, HIST_BINS)
            return self.histograms[bin_index][k]
        return 0

    def write(self, address, data, edge=None):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address >> 14 == 2:
            tile, word = divmod(address - TILE_SPACE, 1024)
            target = self.tiles[tile]
            place = target.decode(word)
            target.write(word, data)
            if place is not None and tile == self.cal_tile and self.touches_pixel(place):
                self.clear(edge)
        elif address == CAL_CONTROL:
            self.cal_tile = data >> 28 & 0xF
            self.cal_count = data >> 16 & 0xFFF
            self.cal_pixel = data >> 4 & 0xF
            self.cal_enable = data & 1
            self.step_shift = data >> 8 & STEP_SHIFT_MAX if self.step_shift_field else 0
            self.clear(edge)
        elif address == CAL_REFERENCE:
            self.reference = signed(data, 15)
            self.clear(edge)
        elif address == STATUS:
            if data & STATUS_STROBE_ERROR:
                self.sequencer.strobe_error = False
            if data & STATUS_SATURATED:
                self.saturated = False

    def touches_pixel(self, place):
        table, index, _ = place
        if table == "threshold":
            return True
        pixel = index if table == "offset" else index[0]
        return pixel == self.cal_pixel

    # CALIBRATION LOOP
    def tap(self, cal_bin, cal_time, edge=None):
        """Count one tap hit of the selected pixel. Returns True when it completed an update."""
        if not self.collecting:
            return False
        if edge is not None and self.clear_edge is not None:
            if self.clear_edge < edge <= self.clear_edge + CAL_IGNORE_CYCLES:
                return False
        k = residual_bin(signed(cal_time, 15), self.reference)
        self.histograms[cal_bin][k] += 1
        self.hit_count += 1
        if self.hit_count < self.cal_count:
            return False
        self.update()
        return True

    def update(self):
        tile = self.tiles[self.cal_tile]
        for bin_index, counts in enumerate(self.histograms):
            median = lower_median(counts)
            if median is None:
                continue
            old = tile.intercepts[self.cal_pixel][bin_index]
            tile.intercepts[self.cal_pixel][bin_index] = move_intercept(old, median, self.step_shift)
            if self.saturated_flag and move_saturates(old, median, self.step_shift):
                self.saturated = True
        self.updates = (self.updates + 1) & 0xFFFF
        self.clear()

    # PIXEL STREAM
    def crossing_hit(self, tile, pixel, word):
        """Output word of one hit, and its tap counted when the pixel is selected."""
        output, bin_index, time = self.tiles[tile].correct(word, pixel)
        if tile == self.cal_tile and pixel == self.cal_pixel:
            self.tap(bin_index, unsigned(time, 15))
        return output


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="struvite-twc reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    hit = commands.add_parser("hit", help="output word of one hit")
    hit.add_argument("code", type=int)
    hit.add_argument("toa", type=int)
    hit.add_argument("tot", type=int)
    hit.add_argument("--pixel", type=int, default=0)
    hit.add_argument("--offset", type=int, default=0)
    hit.add_argument("--slope", type=int, default=0, help="signed, 8 fraction bits")
    hit.add_argument("--intercept", type=int, default=0)
    hit.add_argument("--thresholds", type=int, nargs="*", default=None)

    median = commands.add_parser("median", help="lower median and intercept move of a histogram")
    median.add_argument("counts", type=int, nargs="+")
    median.add_argument("--intercept", type=int, default=0)
    median.add_argument("--step-shift", type=int, default=0, choices=range(STEP_SHIFT_MAX + 1))

    args = parser.parse_args(argv)

    if args.command == "hit":
        tile = Tile()
        thresholds = args.thresholds if args.thresholds is not None else [0xFFFF] * (tile.num_bins - 1)
        if len(thresholds) != tile.num_bins - 1:
            parser.error(f"give {tile.num_bins - 1} thresholds")
        tile.thresholds = thresholds
        tile.offsets[args.pixel] = args.offset
        tile.slopes[args.pixel] = [args.slope] * tile.num_bins
        tile.intercepts[args.pixel] = [args.intercept] * tile.num_bins
        word, bin_index, time = tile.correct(pix_word(1, args.code, args.tot, args.toa), args.pixel)
        print(f"width {bin_width(args.code)} bin {bin_index} time {time} word {word:08x}")
        return 0

    counts = (args.counts + [0] * HIST_BINS)[:HIST_BINS]
    found = lower_median(counts)
    if found is None:
        print("empty histogram, intercept unchanged")
    else:
        moved = move_intercept(args.intercept, found, args.step_shift)
        flag = " saturated" if move_saturates(args.intercept, found, args.step_shift) else ""
        print(f"median {found} step {damped_step(found, args.step_shift)} intercept {moved}{flag}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
