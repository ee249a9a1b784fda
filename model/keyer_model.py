from dataclasses import dataclass, field, replace

LATENCY = 22
MIN_ACTIVE_WIDTH = 32
LINE_PIXELS = 4096
REGIONS = 64
BOUNDS = 7
PIXEL_BITS = 30
OUTPUT_BITS = 48
PLATE_WORD_BITS = 39
COEFFICIENT_BITS = 256
COEFFICIENT_USED_BITS = 192
NO_LEVEL_SHIFT = 15
PLATE_WIDTH = 10
ALPHA_WIDTH = 12
UNITY = 4096
COEFFICIENT_ONE = 0x4000


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(x, lo, hi):
    return max(lo, min(hi, x))


# pixels and transfers

def pack_pixel(r, g, b):
    for channel in (r, g, b):
        if not 0 <= channel < 1024:
            raise ValueError(f"channel {channel} is not 10 bits")
    return (r << 20) | (g << 10) | b


def unpack_pixel(value):
    return (value >> 20) & 0x3FF, (value >> 10) & 0x3FF, value & 0x3FF


def pack_output(alpha, r, g, b):
    for channel in (alpha, r, g, b):
        if not 0 <= channel < 4096:
            raise ValueError(f"channel {channel} is not 12 bits")
    return (alpha << 36) | (r << 24) | (g << 12) | b


def unpack_output(value):
    return (value >> 36) & 0xFFF, (value >> 24) & 0xFFF, (value >> 12) & 0xFFF, value & 0xFFF


def pack_transfer(pixels, bits):
    data = 0
    for lane, value in enumerate(pixels):
        if not 0 <= value < (1 << bits):
            raise ValueError(f"lane {lane} value does not fit {bits} bits")
        data |= value << (bits * lane)
    return data


def unpack_transfer(data, lanes, bits):
    mask = (1 << bits) - 1
    return [(data >> (bits * lane)) & mask for lane in range(lanes)]


# coefficient word

def pack_coefficients(matrix, offsets):
    elements = [matrix[i][j] for i in range(3) for j in range(3)] + list(offsets)
    if len(elements) != 12:
        raise ValueError("a coefficient word has nine coefficients and three offsets")
    word = 0
    for k, element in enumerate(elements):
        if not -32768 <= element <= 32767:
            raise ValueError(f"element {k} = {element} is not signed 16 bits")
        word |= (element & 0xFFFF) << (16 * k)
    return word


def unpack_coefficients(word):
    elements = [to_signed(word >> (16 * k), 16) for k in range(12)]
    matrix = [elements[0:3], elements[3:6], elements[6:9]]
    return matrix, elements[9:12]


IDENTITY_WORD = pack_coefficients(
    [[COEFFICIENT_ONE, 0, 0], [0, COEFFICIENT_ONE, 0], [0, 0, COEFFICIENT_ONE]],
    [0, 0, 0],
)


# reciprocal

def recip_seed(index):
    return min(31, (8257 + 2 * index) // (130 + 4 * index) - 32)


RECIP_SEED = tuple(recip_seed(index) for index in range(32))


def normalize(v, width):
    if not 0 < v < (1 << width):
        raise ValueError(f"reciprocal input {v} is not a nonzero {width}-bit value")
    s = width - v.bit_length()
    return s, v << s


def seed_index(m, width):
    return (m >> (width - 6)) & 31


def refine(m, y0, width):
    e = (1 << (width + 6)) - m * y0
    return (y0 * e) >> (width - 2)


def reciprocal(v, width, table=RECIP_SEED):
    s, m = normalize(v, width)
    y0 = 32 + table[seed_index(m, width)]
    return s, refine(m, y0, width)


# backing level

def key_signal(pixel):
    r, g, b = pixel
    return b - max(r, g)


def plate_precompute(plate_pixel):
    kp = key_signal(plate_pixel)
    if kp <= 0:
        # the seed field of a plate without backing level is never read, so 0 is stored
        return NO_LEVEL_SHIFT, 0
    s, m = normalize(kp, PLATE_WIDTH)
    return s, recip_seed(seed_index(m, PLATE_WIDTH))


def plate_word(plate_pixel):
    shift, seed = plate_precompute(plate_pixel)
    return (shift << 35) | (seed << 30) | pack_pixel(*plate_pixel)


def unpack_plate_word(word):
    return (word >> 35) & 0xF, (word >> 30) & 0x1F, unpack_pixel(word)


def level_ratio(kc, word):
    shift, seed, plate_pixel = unpack_plate_word(word)
    if shift == NO_LEVEL_SHIFT or kc <= 0:
        return 0
    m = key_signal(plate_pixel) << shift
    y1 = refine(m, 32 + seed, PLATE_WIDTH)
    return min(UNITY, (kc * y1) >> (10 - shift))


# matte

def matte_alpha(a, gain, clip):
    return clamp(((a - clip) * gain) >> 12, 0, 4095)


# reconstruction

def recon_differences(video_pixel, plate_pixel, alpha):
    q = UNITY - alpha
    return [UNITY * c - q * p for c, p in zip(video_pixel, plate_pixel)]


def recon(video_pixel, plate_pixel, alpha, alpha_min):
    if alpha == 0 or alpha < alpha_min:
        return (0, 0, 0)
    sa, y1a = reciprocal(alpha, ALPHA_WIDTH)
    foreground = []
    for d in recon_differences(video_pixel, plate_pixel, alpha):
        if d <= 0:
            foreground.append(0)
        else:
            foreground.append(min(4095, (d * y1a) >> (22 - sa)))
    return tuple(foreground)


# flare

def flare_sums(foreground, word):
    matrix, offsets = unpack_coefficients(word)
    sums = []
    for row, offset in zip(matrix, offsets):
        total = sum(coefficient * value for coefficient, value in zip(row, foreground))
        sums.append(((total + 8192) >> 14) + offset)
    return sums


def flare(foreground, word):
    return tuple(clamp(value, 0, 4095) for value in flare_sums(foreground, word))


# one pixel

@dataclass(frozen=True)
class Settings:
    active_width: int = 1920
    gain: int = 0x1000
    clip: int = 0
    alpha_min: int = 16
    column_bound: tuple = tuple(240 * (i + 1) for i in range(BOUNDS))
    row_bound: tuple = tuple(270 * (i + 1) for i in range(BOUNDS))
    swap: bool = False

    def __post_init__(self):
        limits = {"active_width": 1 << 13, "gain": 1 << 16, "clip": 1 << 12, "alpha_min": 1 << 12}
        for name, limit in limits.items():
            if not 0 <= getattr(self, name) < limit:
                raise ValueError(f"{name} = {getattr(self, name)} out of range")
        if len(self.column_bound) != BOUNDS or len(self.row_bound) != BOUNDS:
            raise ValueError("seven column and seven row boundaries")
        if not all(0 <= bound < (1 << 11) for bound in self.column_bound):
            raise ValueError("column boundary is not 11 bits")
        if not all(0 <= bound < (1 << 12) for bound in self.row_bound):
            raise ValueError("row boundary is not 12 bits")


SETTINGS_DEFAULT = Settings()


def pack_settings(settings):
    value = int(settings.swap)
    for bound in reversed(settings.row_bound):
        value = (value << 12) | bound
    for bound in reversed(settings.column_bound):
        value = (value << 11) | bound
    value = (value << 12) | settings.alpha_min
    value = (value << 12) | settings.clip
    value = (value << 16) | settings.gain
    value = (value << 13) | settings.active_width
    return value


@dataclass
class PixelTrace:
    kc: int
    kp: int
    shift: int
    seed: int
    ratio: int
    backing: int
    alpha: int
    differences: list
    foreground: tuple
    sums: list
    out: tuple
    output: int


def pixel_trace(video_pixel, plate_pixel, settings, coefficient_word):
    video = unpack_pixel(video_pixel)
    plate = unpack_pixel(plate_pixel)
    word = plate_word(plate)
    shift, seed, _ = unpack_plate_word(word)
    kc = key_signal(video)
    ratio = level_ratio(kc, word)
    backing = UNITY - ratio
    alpha = matte_alpha(backing, settings.gain, settings.clip)
    foreground = recon(video, plate, alpha, settings.alpha_min)
    sums = flare_sums(foreground, coefficient_word)
    out = flare(foreground, coefficient_word)
    return PixelTrace(
        kc=kc,
        kp=key_signal(plate),
        shift=shift,
        seed=seed,
        ratio=ratio,
        backing=backing,
        alpha=alpha,
        differences=recon_differences(video, plate, alpha),
        foreground=foreground,
        sums=sums,
        out=out,
        output=pack_output(alpha, *out),
    )


def pixel(video_pixel, plate_pixel, settings, coefficient_word):
    return pixel_trace(video_pixel, plate_pixel, settings, coefficient_word).output


# regions

def region(xp, y, column_bound, row_bound):
    column = sum(1 for bound in column_bound if xp >= bound)
    row = sum(1 for bound in row_bound if y >= bound)
    return 8 * row + column


# streams

EMPTY = "empty"
FILLING = "filling"
COMPLETE = "complete"
LINE_INDEX_LIMIT = 2


class FlowError(Exception):
    pass


@dataclass(frozen=True)
class Transfer:
    edge: int
    sof: bool
    sol: bool
    data: int


@dataclass(frozen=True)
class Offer:
    edge: int
    settings: Settings
    coefficients: dict = field(default_factory=dict)


@dataclass
class LineBuffer:
    state: str = EMPTY
    sof: bool = False
    settings: Settings = None
    pixels: list = field(default_factory=list)


@dataclass
class DriveResult:
    outputs: list = field(default_factory=list)
    video: list = field(default_factory=list)
    plate: list = field(default_factory=list)
    video_waits: list = field(default_factory=list)
    plate_waits: list = field(default_factory=list)


class Keyer:
    """Transfer-level model of the two streams, the plate line buffer and the flare banks.

    step(edge, video, plate) takes the transfers accepted at one rising edge
    (each a Transfer or None) and returns the output transfers that they give,
    each stamped with the edge at which out_valid is sampled (edge + LATENCY).
    Edges must increase from call to call, and only the order of the edges
    matters. Both streams see the buffer states and the holds left by earlier
    edges, so a video transfer at the edge of the plate's last transfer of a
    line does not see that line complete. The video's line index is updated by
    the video transfer of an edge before the plate transfer of that edge is
    judged, so a plate start-of-frame at the edge of a video start-of-frame
    sees the index at 0. A transfer that is not in error and is accepted at the
    same edge as a marker error of the other stream counts as accepted before
    the error. A transfer accepted while in_ready or plate_ready would have
    been 0 raises FlowError.

    offer(settings) is a settings update as requested through CONTROL, and
    write_shadow(region, word) a coefficient row committed to the shadow bank.
    Both return False where the register port ignores the request or answers
    ERROR. reset() is a video reset followed by the restore, with the outputs
    still in the pipeline left to the caller to drop. run() replays recorded
    acceptances, and drive() offers two transfer lists under valid patterns
    and accepts them by the model's own readys. The model starts as after a
    video reset.
    """

    def __init__(self, lanes=2, settings=SETTINGS_DEFAULT, banks=None):
        if lanes not in (1, 2):
            raise ValueError("LANES is 1 or 2")
        self.lanes = lanes
        self._check_settings(settings)
        if banks is None:
            banks = ([0] * REGIONS, [0] * REGIONS)
        self.banks = [list(bank) for bank in banks]
        if len(self.banks) != 2 or any(len(bank) != REGIONS for bank in self.banks):
            raise ValueError("two banks of 64 coefficient words")
        for bank in self.banks:
            for word in bank:
                self._check_word(word)
        self.active_bank = 0
        self.plate_settings = settings
        self.video_settings = settings
        self.taken = True
        self.offered = None
        self.swap_pending = False
        self.video_error = False
        self.plate_error = False
        self.last_edge = None
        self.reset()

    def _check_settings(self, settings):
        if not MIN_ACTIVE_WIDTH <= settings.active_width <= LINE_PIXELS // self.lanes:
            raise ValueError(f"active_width {settings.active_width} out of range for LANES = {self.lanes}")

    @staticmethod
    def _check_word(word):
        if not 0 <= word < (1 << COEFFICIENT_USED_BITS):
            raise ValueError("a coefficient word has bits 255:192 at zero")

    def _restart(self):
        self.buffers = [LineBuffer(), LineBuffer()]
        self.plate_resync = True
        self.video_resync = True
        self.plate_buffer = 0
        self.plate_index = 0
        self.video_buffer = 0
        self.video_index = 0
        self.video_line = 0

    def reset(self):
        # a pending update, or a captured set that the video has not taken, is applied with the restore
        if self.offered is not None:
            applied = self.offered
        elif not self.taken:
            applied = self.plate_settings
        else:
            applied = self.video_settings
        if applied.swap and self.swap_pending:
            self.active_bank ^= 1
        self.swap_pending = False
        self.offered = None
        self.video_settings = replace(applied, swap=False)
        self.plate_settings = self.video_settings
        self.taken = True
        self.line_index = LINE_INDEX_LIMIT
        self.hold = 0
        self._restart()

    @property
    def update_pending(self):
        return self.offered is not None or self.swap_pending

    @property
    def shadow_bank(self):
        return self.active_bank ^ 1

    def offer(self, settings):
        if self.update_pending:
            return False
        self._check_settings(settings)
        self.offered = settings
        self.swap_pending = settings.swap
        return True

    def write_shadow(self, region_index, word):
        if self.swap_pending:
            return False
        self._check_word(word)
        self.banks[self.shadow_bank][region_index] = word
        return True

    def video_ready(self):
        if not self.video_resync:
            return self.buffers[self.video_buffer].state == COMPLETE
        if self.hold > 0:
            return False
        # the video cannot reach the frame's start before its plate line
        return self.plate_resync or self.buffers[0].state == COMPLETE

    def plate_ready(self):
        if self.plate_resync:
            return True
        return self.buffers[self.plate_buffer].state != COMPLETE

    def step(self, edge, video=None, plate=None):
        if self.last_edge is not None and edge <= self.last_edge:
            raise ValueError(f"edge {edge} is not after edge {self.last_edge}")
        self.last_edge = edge
        if video is not None and not self.video_ready():
            raise FlowError(f"video transfer accepted at edge {edge} while in_ready is 0")
        if plate is not None and not self.plate_ready():
            raise FlowError(f"plate transfer accepted at edge {edge} while plate_ready is 0")

        first_complete = self.buffers[0].state == COMPLETE and self.buffers[0].sof
        if video is not None:
            self._count_line(video)
        if plate is not None and self.hold > 0:
            self.hold -= 1

        outputs = []
        video_error = video is not None and self._accept_video(edge, video, first_complete, outputs)
        plate_error = plate is not None and self._accept_plate(plate)
        if video_error or plate_error:
            self._restart()
        return outputs

    def _count_line(self, transfer):
        if transfer.sof:
            self.line_index = 0
        elif transfer.sol:
            self.line_index = min(self.line_index + 1, LINE_INDEX_LIMIT)

    def _accept_video(self, edge, transfer, first_complete, outputs):
        if self.video_resync:
            if not (transfer.sof and transfer.sol) or self.plate_resync:
                return False
            if not first_complete:
                # the plate has fallen behind, no error bit is set
                self._restart()
                self.hold = self.plate_settings.active_width
                return False
            self.video_resync = False
            self.video_buffer = 0
            self.video_index = 0

        buffer = self.buffers[self.video_buffer]
        if self.video_index == 0:
            good = transfer.sol and transfer.sof == buffer.sof
        else:
            good = not transfer.sol and not transfer.sof
        if not good:
            self.video_error = True
            return True

        if self.video_index == 0 and transfer.sof:
            self.video_settings = buffer.settings
            self.taken = True
            self.video_line = 0
            if buffer.settings.swap:
                self.active_bank ^= 1
                self.swap_pending = False
        elif self.video_index == 0:
            self.video_line += 1

        settings = self.video_settings
        pair = self.video_index * self.lanes // 2
        word = self.banks[self.active_bank][region(pair, self.video_line, settings.column_bound, settings.row_bound)]
        first_pixel = self.video_index * self.lanes
        results = []
        for lane, video_pixel in enumerate(unpack_transfer(transfer.data, self.lanes, PIXEL_BITS)):
            results.append(pixel(video_pixel, buffer.pixels[first_pixel + lane], settings, word))
        outputs.append(Transfer(edge + LATENCY, transfer.sof, transfer.sol, pack_transfer(results, OUTPUT_BITS)))

        self.video_index += 1
        if self.video_index == settings.active_width:
            self.buffers[self.video_buffer] = LineBuffer()
            self.video_buffer ^= 1
            self.video_index = 0
        return False

    def _accept_plate(self, transfer):
        if self.plate_resync:
            if not (transfer.sof and transfer.sol):
                return False
            if self.line_index != LINE_INDEX_LIMIT:
                # the video has begun this frame, so the plate gets a line ahead first
                self.hold = self.plate_settings.active_width
                return False
            self.plate_resync = False
            self.plate_buffer = 0
            self.plate_index = 0

        buffer = self.buffers[self.plate_buffer]
        if self.plate_index == 0:
            good = transfer.sol
        else:
            good = not transfer.sol and not transfer.sof
        if not good:
            self.plate_error = True
            return True

        if self.plate_index == 0:
            if transfer.sof:
                self._capture()
            buffer.state = FILLING
            buffer.sof = transfer.sof
            buffer.settings = self.plate_settings if transfer.sof else None
            buffer.pixels = []
        buffer.pixels.extend(unpack_transfer(transfer.data, self.lanes, PIXEL_BITS))

        self.plate_index += 1
        if self.plate_index == self.plate_settings.active_width:
            buffer.state = COMPLETE
            self.plate_buffer ^= 1
            self.plate_index = 0
        return False

    def _capture(self):
        # a set that the video has not yet taken stays in place, so a swap is never lost
        if not self.taken:
            return
        if self.offered is None:
            self.plate_settings = replace(self.plate_settings, swap=False)
        else:
            self.plate_settings = self.offered
            self.offered = None
        self.taken = False

    def _apply(self, offer):
        for region_index, word in offer.coefficients.items():
            if not self.write_shadow(region_index, word):
                raise ValueError(f"coefficient write at edge {offer.edge} refused, a swap is pending")
        if not self.offer(offer.settings):
            raise ValueError(f"settings update at edge {offer.edge} ignored, an update is pending")

    def run(self, video, plate, offers=()):
        """Replay accepted transfers (Transfer lists) and offers (Offer list) in edge order.

        An offer is applied before the transfers of its edge.
        """
        events = {}
        for stream, transfers in enumerate((video, plate)):
            for transfer in transfers:
                slots = events.setdefault(transfer.edge, [None, None, []])
                if slots[stream] is not None:
                    raise ValueError(f"two transfers of one stream at edge {transfer.edge}")
                slots[stream] = transfer
        for offer in offers:
            events.setdefault(offer.edge, [None, None, []])[2].append(offer)

        outputs = []
        for edge in sorted(events):
            video_transfer, plate_transfer, edge_offers = events[edge]
            for offer in edge_offers:
                self._apply(offer)
            if video_transfer is not None or plate_transfer is not None:
                outputs.extend(self.step(edge, video_transfer, plate_transfer))
        return outputs

    def drive(self, video, plate, video_valid=None, plate_valid=None, offers=(), max_idle=100000, result=None):
        """Offer (sof, sol, data) lists from the next edge and accept by the model's readys.

        video_valid and plate_valid map an edge to the source's valid (always
        1 when None). A source holds its transfer until it is accepted. The run
        ends when the last video transfer is accepted. Results are added to
        result when it is given, so that a valid function can follow the
        acceptances so far. An edge at which a source offers a transfer and
        its ready is 0 is listed in video_waits or plate_waits.
        """
        offers_by_edge = {}
        for offer in offers:
            offers_by_edge.setdefault(offer.edge, []).append(offer)
        if result is None:
            result = DriveResult()
        video_next = 0
        plate_next = 0
        idle = 0
        edge = 0 if self.last_edge is None else self.last_edge + 1
        while video_next < len(video):
            for offer in offers_by_edge.get(edge, ()):
                self._apply(offer)
            video_transfer = None
            plate_transfer = None
            if video_valid is None or video_valid(edge):
                if self.video_ready():
                    video_transfer = Transfer(edge, *video[video_next])
                else:
                    result.video_waits.append(edge)
            if plate_next < len(plate) and (plate_valid is None or plate_valid(edge)):
                if self.plate_ready():
                    plate_transfer = Transfer(edge, *plate[plate_next])
                else:
                    result.plate_waits.append(edge)
            if video_transfer is None and plate_transfer is None:
                idle += 1
                if idle > max_idle:
                    raise RuntimeError(f"no transfer accepted for {max_idle} edges before edge {edge}")
            else:
                idle = 0
                result.outputs.extend(self.step(edge, video_transfer, plate_transfer))
                if video_transfer is not None:
                    result.video.append(video_transfer)
                    video_next += 1
                if plate_transfer is not None:
                    result.plate.append(plate_transfer)
                    plate_next += 1
            edge += 1
        return result


def frame_transfers(lines, lanes):
    """(sof, sol, data) transfers of a frame given as lines of packed pixels."""
    transfers = []
    for y, line in enumerate(lines):
        if len(line) % lanes:
            raise ValueError("a line holds whole transfers")
        for index in range(len(line) // lanes):
            data = pack_transfer(line[index * lanes:(index + 1) * lanes], PIXEL_BITS)
            transfers.append((y == 0 and index == 0, index == 0, data))
    return transfers
