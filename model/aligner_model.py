import numpy as np

CAMERA_WIDTH = 50
RENDER_WIDTH = 34
IMAGE_WIDTH = CAMERA_WIDTH - 2
TEMPLATE_WIDTH = RENDER_WIDTH - 2
WINDOW = 17
TAGS = 8

DEFAULT_WEIGHT_CODES = (0x00E, 0x19E, 0x1BE, 0x0CD, 0x00D, 0x0AC, 0x08B, 0x009, 0x000)

STATUS_CAM_FRAMING = 0x2
STATUS_REN_FRAMING = 0x4
STATUS_TAG_MISMATCH = 0x8


# GRADIENTS

def sobel(tile):
    p = np.asarray(tile, dtype=np.int64)
    gx = (p[:-2, 2:] + 2 * p[1:-1, 2:] + p[2:, 2:]
          - p[:-2, :-2] - 2 * p[1:-1, :-2] - p[2:, :-2])
    gy = (p[2:, :-2] + 2 * p[2:, 1:-1] + p[2:, 2:]
          - p[:-2, :-2] - 2 * p[:-2, 1:-1] - p[:-2, 2:])
    return gx, gy


def magnitudes(gx, gy):
    return (np.abs(gx) + np.abs(gy)) >> 3


def bins(gx, gy):
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)

    # fold into the upper half plane
    flip = (gy < 0) | ((gy == 0) & (gx < 0))
    fx = np.where(flip, -gx, gx)
    fy = np.where(flip, -gy, gy)

    ax = np.abs(fx)
    ay = fy
    u = np.minimum(ax, ay)
    v = np.maximum(ax, ay)
    f = ((256 * u >= 51 * v).astype(np.int64)
         + (256 * u >= 106 * v)
         + (256 * u >= 171 * v))
    q = np.where(ay <= ax, f, 7 - f)
    b = np.where(fx >= 0, q, 15 - q)
    return np.where(v == 0, 0, b)


def bin_of(gx, gy):
    return int(bins(np.array([gx]), np.array([gy]))[0])


def gradients(tile):
    gx, gy = sobel(tile)
    return magnitudes(gx, gy), bins(gx, gy)


def pack_row(magnitude_row, bin_row):
    words = []
    for k in range(len(magnitude_row) // 4):
        word = 0
        for j in range(4):
            entry = (int(bin_row[4 * k + j]) << 8) | int(magnitude_row[4 * k + j])
            word |= entry << (12 * j)
        words.append(word)
    return words


def image_macro_words(magnitude, bin_map):
    macros = [dict(), dict(), dict()]
    for y in range(IMAGE_WIDTH):
        for w, word in enumerate(pack_row(magnitude[y], bin_map[y])):
            macros[w % 3][4 * y + w // 3] = word
    return macros


def template_macro_words(magnitude, bin_map):
    macro = dict()
    for y in range(TEMPLATE_WIDTH):
        for w, word in enumerate(pack_row(magnitude[y], bin_map[y])):
            macro[8 * y + w] = word
    return macro


# WEIGHTS

def decode_weight(code):
    shift_a = code & 0x7
    enable_a = (code >> 3) & 1
    shift_b = (code >> 4) & 0x7
    enable_b = (code >> 7) & 1
    subtract_b = (code >> 8) & 1
    second = enable_b << shift_b
    return (enable_a << shift_a) + (-second if subtract_b else second)


def weight_is_legal(code):
    if code < 0 or code > 0x1FF:
        return False
    if (code & 0x7) > 6 or ((code >> 4) & 0x7) > 6:
        return False
    return 0 <= decode_weight(code) <= 64


def weight_values(codes):
    if len(codes) != 9:
        raise ValueError("a weight table has nine entries")
    for code in codes:
        if not weight_is_legal(code):
            raise ValueError("illegal weight encoding 0x%03X" % code)
    return [decode_weight(code) for code in codes]


# MATCHING

def bin_distance(template_bins, image_bins):
    e = (template_bins - image_bins) % 16
    return np.minimum(e, 16 - e)


def scores(template_magnitude, template_bins, image_magnitude, image_bins, weights):
    table = np.array(weights, dtype=np.int64)
    tm = np.asarray(template_magnitude, dtype=np.int64)
    tb = np.asarray(template_bins, dtype=np.int64)
    result = np.zeros((WINDOW, WINDOW), dtype=np.int64)
    for dy in range(WINDOW):
        for dx in range(WINDOW):
            im = image_magnitude[dy:dy + TEMPLATE_WIDTH, dx:dx + TEMPLATE_WIDTH]
            ib = image_bins[dy:dy + TEMPLATE_WIDTH, dx:dx + TEMPLATE_WIDTH]
            w = table[bin_distance(tb, ib)]
            result[dy, dx] = int(np.sum(w * tm * im))
    if result.max() >= 1 << 32:
        raise OverflowError("score exceeds 32 bits")
    return result


def site_scores(camera_tile, render_tile, weights):
    image_magnitude, image_bins = gradients(camera_tile)
    template_magnitude, template_bins = gradients(render_tile)
    return scores(template_magnitude, template_bins, image_magnitude, image_bins, weights)


# PEAK AND RECORD

def best_lag(score_map):
    flat = [int(s) for s in np.asarray(score_map).reshape(-1)]
    best = 0
    for lag in range(1, len(flat)):
        if flat[lag] > flat[best]:
            best = lag
    return best % WINDOW, best // WINDOW


def fraction(s0, sm, sp):
    d = 2 * s0 - sm - sp
    if d <= 0:
        raise ValueError("fit denominator %d is not positive" % d)
    n = 256 * (sp - sm) + 257 * d
    return n // (2 * d) - 128


def axis_fit(score_map, dx, dy, axis):
    s = [[int(v) for v in row] for row in np.asarray(score_map)]
    position = dx if axis == 0 else dy
    offset = position - 8
    if position == 0 or position == WINDOW - 1:
        return offset, 0, True, None
    if axis == 0:
        sm, sp = s[dy][dx - 1], s[dy][dx + 1]
    else:
        sm, sp = s[dy - 1][dx], s[dy + 1][dx]
    f = fraction(s[dy][dx], sm, sp)
    carry = f == 128
    if carry:
        offset += 1
        f = -128
    return offset, f, False, (sm, sp, carry)


def peak(score_map):
    dx, dy = best_lag(score_map)
    s0 = int(score_map[dy][dx])
    ox, fx, edge_x, fit_x = axis_fit(score_map, dx, dy, 0)
    oy, fy, edge_y, fit_y = axis_fit(score_map, dx, dy, 1)
    return {
        "dx": dx, "dy": dy, "score": s0,
        "ox": ox, "oy": oy, "fx": fx, "fy": fy,
        "edge": edge_x or edge_y,
        "carry_x": bool(fit_x and fit_x[2]), "carry_y": bool(fit_y and fit_y[2]),
        "fit_x": fit_x, "fit_y": fit_y,
    }


def result_record(result, tag):
    tdata = ((result["ox"] & 0xFF)
             | (result["oy"] & 0xFF) << 8
             | (result["fx"] & 0xFF) << 16
             | (result["fy"] & 0xFF) << 24
             | result["score"] << 32)
    tuser = (tag << 2) | (1 if result["edge"] else 0)
    return tuser, tdata


def error_record(tag):
    return (tag << 2) | 0x2, 0


def record_word(record):
    tuser, tdata = record
    return (tuser << 64) | tdata


def match_site(camera_tile, render_tile, weight_codes, tag):
    result = peak(site_scores(camera_tile, render_tile, weight_values(weight_codes)))
    return result_record(result, tag), result


# STREAM WORDS

DIRECTIVE = 0x8000


def beat_word(data, last=False, start=False, tag=0):
    return ((tag & 0x7) << 10) | (int(start) << 9) | (int(last) << 8) | (data & 0xFF)


def sync_word(count):
    if not 0 <= count < DIRECTIVE:
        raise ValueError("sync count out of range")
    return DIRECTIVE | count


def tile_beats(tile, tag, user_noise=None):
    tile = np.asarray(tile)
    width = tile.shape[0]
    words = []
    for y in range(width):
        for x in range(width):
            first = x == 0 and y == 0
            junk = 0 if first or user_noise is None else user_noise()
            words.append(beat_word(int(tile[y, x]), x == width - 1, first, tag if first else junk))
    return words


def tile_from_beats(words, start, width):
    beats = [w for w in words[start:] if not w & DIRECTIVE][:width * width]
    return np.array([w & 0xFF for w in beats], dtype=np.int64).reshape(width, width)


# BUFFERS AND FRAMING

# Each flag picks one of two behaviours that the case sets must not depend on.
class Readings:
    def __init__(self, swallow_after_error=False, drop_continues_after_error=False,
                 dead_first=True, mismatch_marks_dead=True, single_dead_tag=True):
        self.swallow_after_error = swallow_after_error
        self.drop_continues_after_error = drop_continues_after_error
        self.dead_first = dead_first
        self.mismatch_marks_dead = mismatch_marks_dead
        self.single_dead_tag = single_dead_tag

    @staticmethod
    def every():
        choices = []
        for bits in range(32):
            choices.append(Readings(*[bool(bits >> k & 1) for k in range(5)]))
        return choices


class StreamUnit:
    def __init__(self, width):
        self.width = width
        self.size = width * width
        self.state = "wait"
        self.tag = None
        self.position = 0
        self.start = None

    def holds_tile(self):
        return self.state in ("tile", "done")


class Framing:
    def __init__(self, readings=None):
        self.readings = readings or Readings()
        self.units = {"cam": StreamUnit(CAMERA_WIDTH), "ren": StreamUnit(RENDER_WIDTH)}
        self.dead = set()
        self.records = []
        self.flags = {"cam": False, "ren": False, "mismatch": False}

    def other(self, stream):
        return "ren" if stream == "cam" else "cam"

    def blocked(self, stream):
        return self.units[stream].state == "done"

    def status(self):
        return ((STATUS_CAM_FRAMING if self.flags["cam"] else 0)
                | (STATUS_REN_FRAMING if self.flags["ren"] else 0)
                | (STATUS_TAG_MISMATCH if self.flags["mismatch"] else 0))

    def idle(self):
        return all(unit.state == "wait" for unit in self.units.values())

    # dead tags

    def mark_dead(self, tag):
        if self.readings.single_dead_tag:
            self.dead = {tag}
        else:
            self.dead.add(tag)

    def send_error(self, tag):
        if tag in self.dead:
            return
        self.records.append(("error", tag))
        self.mark_dead(tag)

    # drops

    def drop(self, unit):
        unit.state = "wait" if unit.state == "done" else "drop"

    def kill(self, stream, tag):
        self.send_error(tag)
        partner = self.units[self.other(stream)]
        if partner.holds_tile() and partner.tag == tag:
            self.drop(partner)

    def framing_error(self, stream):
        unit = self.units[stream]
        self.flags[stream] = True
        if unit.state == "tile":
            self.kill(stream, unit.tag)
            keep_going = self.readings.swallow_after_error
        else:
            keep_going = self.readings.drop_continues_after_error
        unit.state = "wait"
        if keep_going:
            unit.position += 1
            if unit.position < unit.size:
                unit.state = "drop"

    # tile start

    def begin(self, stream, tag, index):
        unit = self.units[stream]
        partner = self.units[self.other(stream)]
        unit.state = "tile"
        unit.tag = tag
        unit.position = 0
        unit.start = index
        order = ("dead", "mismatch") if self.readings.dead_first else ("mismatch", "dead")
        for check in order:
            if check == "dead" and tag in self.dead:
                unit.state = "drop"
                return
            if check == "mismatch" and partner.holds_tile() and partner.tag != tag:
                if (partner.tag - tag) % TAGS == 4:
                    raise AmbiguousStimulus("tags %d and %d are each older than the other"
                                            % (tag, partner.tag))
                self.flags["mismatch"] = True
                older = tag if (partner.tag - tag) % TAGS in (1, 2, 3, 4) else partner.tag
                if older not in self.dead:
                    self.records.append(("error", older))
                    if self.readings.mismatch_marks_dead:
                        self.mark_dead(older)
                if older == tag:
                    unit.state = "drop"
                    return
                self.drop(partner)

    # pairing

    def try_pair(self):
        cam = self.units["cam"]
        ren = self.units["ren"]
        if cam.state != "done" or ren.state != "done":
            return
        if cam.tag != ren.tag:
            raise AssertionError("two finished tiles with different tags")
        self.records.append(("result", cam.tag, cam.start, ren.start))
        self.dead = set()
        cam.state = "wait"
        ren.state = "wait"

    # one accepted beat

    def beat(self, stream, index, word):
        unit = self.units[stream]
        if unit.state == "done":
            raise AssertionError("beat taken by a finished unit")
        start = bool(word >> 9 & 1)
        last = bool(word >> 8 & 1)
        tag = word >> 10 & 0x7

        if start:
            if unit.state != "wait":
                self.framing_error(stream)
                return
            self.begin(stream, tag, index)
        elif unit.state == "wait":
            self.flags[stream] = True
            return

        row_end = unit.position % unit.width == unit.width - 1
        if last != row_end:
            self.framing_error(stream)
            return
        unit.position += 1
        if unit.position == unit.size:
            if unit.state == "drop":
                unit.state = "wait"
            else:
                unit.state = "done"
                self.try_pair()


class Deadlock(Exception):
    pass


class AmbiguousStimulus(Exception):
    pass


def run_streams(cam_words, ren_words, readings=None, chooser=None):
    framing = Framing(readings)
    words = {"cam": cam_words, "ren": ren_words}
    position = {"cam": 0, "ren": 0}
    taken = {"cam": 0, "ren": 0}
    while True:
        ready = []
        for stream in ("cam", "ren"):
            other = framing.other(stream)
            stream_words = words[stream]
            while (position[stream] < len(stream_words)
                   and stream_words[position[stream]] & DIRECTIVE
                   and taken[other] >= stream_words[position[stream]] & 0x7FFF):
                position[stream] += 1
            if (position[stream] < len(stream_words)
                    and not stream_words[position[stream]] & DIRECTIVE
                    and not framing.blocked(stream)):
                ready.append(stream)
        if not ready:
            if any(position[s] < len(words[s]) for s in words):
                raise Deadlock("streams stop at cam %d, ren %d" % (position["cam"], position["ren"]))
            return framing
        stream = ready[0] if len(ready) == 1 or chooser is None else chooser(ready)
        framing.beat(stream, position[stream], words[stream][position[stream]])
        position[stream] += 1
        taken[stream] += 1


def expected_records(cam_words, ren_words, site_tables, framing):
    records = []
    results = []
    for number, entry in enumerate(framing.records):
        if entry[0] == "error":
            records.append(error_record(entry[1]))
            results.append(None)
            continue
        _, tag, cam_start, ren_start = entry
        camera_tile = tile_from_beats(cam_words, cam_start, CAMERA_WIDTH)
        render_tile = tile_from_beats(ren_words, ren_start, RENDER_WIDTH)
        record, result = match_site(camera_tile, render_tile, site_tables(number), tag)
        records.append(record)
        results.append(result)
    return records, results
