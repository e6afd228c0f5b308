#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field

# SIZES
SAMPLES = 2048
WINDOW_WORDS = 512
BINS = 512
CHIPS = 16
CODES = 32
HOP_ENTRIES = 32
COEFFICIENT_WORDS = 256
REWEIGHTED_BASE = 128
BACKGROUND_WORDS = 512
TRACK_SAMPLES = 32
COUNT_LIMIT = 63
GAIN_UNITY = 16
SCALED_LIMIT = 65535
DETECTION_COUNT_LIMIT = 2047
RECORDED_DETECTIONS = 4
CLASSES = (-2, -1, 1, 2)
FULL_SCALE = (127, -128)


# ARITHMETIC
def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def sat8(value):
    return max(-128, min(127, value))


def amplitude_class(value):
    if value < -32:
        return -2
    if value < 0:
        return -1
    if value == 0:
        return 0
    if value <= 32:
        return 1
    return 2


def scaled(magnitude):
    return min(magnitude >> 4, SCALED_LIMIT)


# PACKING
def unpack_window(words):
    samples = []
    for word in words:
        for j in range(4):
            samples.append(signed8(word >> (8 * j)))
    return samples


def pack_window(samples):
    words = []
    for i in range(0, len(samples), 4):
        word = 0
        for j in range(4):
            word |= (samples[i + j] & 0xFF) << (8 * j)
        words.append(word)
    return words


def unpack_code(memory, base):
    return unpack_window(memory[base:base + 4])


def pack_code(coefficients):
    return pack_window(coefficients)


def background_word(mean, deviation):
    return (deviation << 16) | mean


def record(channel, kind, shot, lag_or_count, code, amplitude):
    return ((channel & 3) << 62) | ((kind & 3) << 60) | ((shot & 0xFFF) << 48) \
        | ((lag_or_count & 0x7FF) << 37) | ((code & 0x1F) << 32) | (amplitude & 0xFFFFF)


def record_fields(word):
    return {
        "channel": word >> 62,
        "type": (word >> 60) & 3,
        "shot": (word >> 48) & 0xFFF,
        "lag": (word >> 37) & 0x7FF,
        "code": (word >> 32) & 0x1F,
        "reserved": (word >> 20) & 0xFFF,
        "amplitude": word & 0xFFFFF,
    }


# TRACKER
def clip_counts(samples, echo_lag, code):
    counts = {cls: 0 for cls in CLASSES}
    if echo_lag is None:
        return counts
    for n in range(echo_lag, min(echo_lag + TRACK_SAMPLES, SAMPLES)):
        if samples[n] not in FULL_SCALE:
            continue
        cls = amplitude_class(code[(n - echo_lag) >> 1])
        if cls:
            counts[cls] = min(counts[cls] + 1, COUNT_LIMIT)
    return counts


def class_gains(counts):
    return {cls: GAIN_UNITY + min(counts[cls], GAIN_UNITY) for cls in CLASSES}


def reweight(coefficient, gains):
    cls = amplitude_class(coefficient)
    gain = gains[cls] if cls else GAIN_UNITY
    return sat8((coefficient * gain) >> 4)


# CORRELATOR
def correlate(samples, weights):
    padded = list(samples) + [0] * (2 * CHIPS + 1)
    pairs = [padded[n] + padded[n + 1] for n in range(SAMPLES + 2 * CHIPS)]
    lags = [0] * SAMPLES
    for k, weight in enumerate(weights):
        if weight:
            segment = pairs[2 * k:2 * k + SAMPLES]
            lags = [total + weight * pair for total, pair in zip(lags, segment)]
    return lags


def range_bins(lags):
    magnitudes = []
    positions = []
    for b in range(BINS):
        group = [abs(value) for value in lags[4 * b:4 * b + 4]]
        peak = max(group)
        magnitudes.append(peak)
        positions.append(group.index(peak))
    return magnitudes, positions


# THRESHOLD AND BACKGROUND
def threshold(word, k, dev_min):
    mean = word & 0xFFFF
    deviation = word >> 16
    return mean + ((k * max(deviation, dev_min)) >> 4)


def find_detections(magnitudes, background, k, dev_min):
    detections = []
    for b in range(BINS):
        magnitude = magnitudes[b]
        before = magnitudes[b - 1] if b > 0 else 0
        after = magnitudes[b + 1] if b + 1 < BINS else 0
        if scaled(magnitude) > threshold(background[b], k, dev_min) \
                and magnitude > before and magnitude >= after:
            detections.append(b)
    return detections


def fold(word, magnitude):
    mean = word & 0xFFFF
    deviation = word >> 16
    error = scaled(magnitude) - mean
    mean += error >> 4
    deviation += (abs(error) - deviation) >> 4
    assert 0 <= mean <= 0xFFFF and 0 <= deviation <= 0xFFFF
    return background_word(mean, deviation)


# CHANNEL
@dataclass
class Echo:
    lag: int
    magnitude: int


@dataclass
class ShotResult:
    channel: int
    shot: int
    hop_position: int
    code: int
    echo_before: Echo = None
    counts: dict = field(default_factory=dict)
    gains: dict = field(default_factory=dict)
    weights: list = field(default_factory=list)
    lags: list = field(default_factory=list)
    magnitudes: list = field(default_factory=list)
    positions: list = field(default_factory=list)
    detections: list = field(default_factory=list)
    records: list = field(default_factory=list)


class Channel:
    def __init__(self, number, k=0x40, dev_min=0x10, hop_table=None, coefficients=None, background=None):
        self.number = number
        self.k = k & 0xFF
        self.dev_min = dev_min & 0xFFFF
        self.hop_table = [e & 0x1F for e in (hop_table or range(HOP_ENTRIES))]
        self.coefficients = list(coefficients or [0] * COEFFICIENT_WORDS)
        self.background = list(background or [0] * BACKGROUND_WORDS)
        assert len(self.hop_table) == HOP_ENTRIES
        assert len(self.coefficients) == COEFFICIENT_WORDS
        assert len(self.background) == BACKGROUND_WORDS
        self.shot_count = 0
        self.echo = None

    def enter_run(self):
        self.echo = None

    def shot(self, words, hop_position):
        assert len(words) == WINDOW_WORDS
        code = self.hop_table[hop_position % HOP_ENTRIES]
        result = ShotResult(self.number, self.shot_count & 0xFFF, hop_position, code)
        self.shot_count += 1
        samples = unpack_window(words)

        # weight update
        originals = unpack_code(self.coefficients, 4 * code)
        result.echo_before = self.echo
        result.counts = clip_counts(samples, self.echo.lag if self.echo else None, originals)
        result.gains = class_gains(result.counts)
        copy = pack_code([reweight(value, result.gains) for value in originals])
        self.coefficients[REWEIGHTED_BASE + 4 * code:REWEIGHTED_BASE + 4 * code + 4] = copy
        result.weights = unpack_code(self.coefficients, REWEIGHTED_BASE + 4 * code)

        # correlation and bins
        self.echo = None
        result.lags = correlate(samples, result.weights)
        result.magnitudes, result.positions = range_bins(result.lags)
        self.finish(result)
        return result

    def finish(self, result):
        magnitudes = result.magnitudes
        positions = result.positions
        result.detections = find_detections(magnitudes, self.background, self.k, self.dev_min)

        # tracker echo
        for b in result.detections:
            if self.echo is None or magnitudes[b] > self.echo.magnitude:
                self.echo = Echo(4 * b + positions[b], magnitudes[b])

        # background
        detected = set(result.detections)
        for b in range(BINS):
            if b not in detected:
                self.background[b] = fold(self.background[b], magnitudes[b])

        # records
        for b in result.detections[:RECORDED_DETECTIONS]:
            result.records.append(record(self.number, 0, result.shot, 4 * b + positions[b],
                                         result.code, magnitudes[b]))
        largest = max((magnitudes[b] for b in result.detections), default=0)
        count = min(len(result.detections), DETECTION_COUNT_LIMIT)
        result.records.append(record(self.number, 1, result.shot, count, result.code, largest))
        return result


# BLOCK
class Block:
    def __init__(self, channels):
        self.channels = list(channels)
        self.hop_position = 0

    def trigger(self, windows):
        results = {}
        for channel in self.channels:
            if channel.number in windows:
                results[channel.number] = channel.shot(windows[channel.number], self.hop_position)
        self.hop_position = (self.hop_position + 1) % HOP_ENTRIES
        return results


# SELF-TEST
class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")

    def case(self, name, function):
        before = self.failed
        try:
            function(self)
        except Exception as error:
            self.check(name, False, f"raised {error!r}")
        print(f"{'ok  ' if self.failed == before else 'FAIL'} {name}")


def bare_result(magnitudes, positions=None, code=0):
    result = ShotResult(0, 0, 0, code)
    result.magnitudes = magnitudes
    result.positions = positions or [0] * BINS
    return result


def test_class_table(t):
    table = [(-128, -2), (-33, -2), (-32, -1), (-1, -1), (0, 0), (1, 1), (32, 1), (33, 2), (127, 2)]
    for value, expected in table:
        t.check("class", amplitude_class(value) == expected, f"{value}")


def test_sat8_rounding(t):
    table = [
        (-1, 17, -2),
        (-7, 24, -11),
        (7, 24, 10),
        (-33, 17, -36),
        (-5, 16, -5),
        (-64, 24, -96),
        (64, 24, 96),
        (-100, 20, -125),
        (-101, 21, -128),
        (-128, 17, -128),
        (-128, 32, -128),
        (127, 32, 127),
        (100, 20, 125),
    ]
    for coefficient, gain, expected in table:
        gains = {cls: gain for cls in CLASSES}
        got = reweight(coefficient, gains)
        t.check("sat8", got == expected, f"{coefficient}*{gain}: {got} != {expected}")
    t.check("sat8 none", reweight(0, {cls: 32 for cls in CLASSES}) == 0)
    gains = class_gains({-2: 0, -1: 15, 1: 16, 2: 40})
    t.check("gain limit", gains == {-2: 16, -1: 31, 1: 32, 2: 32}, f"{gains}")


def test_full_scale_correlation(t):
    samples = [-128] * SAMPLES
    lags = correlate(samples, [-128] * CHIPS)
    t.check("y full", lags[0] == 524288 and lags[2016] == 524288, f"{lags[0]} {lags[2016]}")
    t.check("y edge", lags[2017] == 507904 and lags[2047] == 16384, f"{lags[2017]} {lags[2047]}")
    lags = correlate(samples, [127] * CHIPS)
    t.check("y negative", lags[100] == -520192, f"{lags[100]}")
    magnitudes, positions = range_bins(correlate(samples, [-128] * CHIPS))
    t.check("bin full", magnitudes[504] == 524288 and positions[504] == 0)
    t.check("bin edge", magnitudes[505] == 458752 and positions[505] == 0 and magnitudes[511] == 65536)


def test_bin_position(t):
    lags = [0] * SAMPLES
    lags[0:4] = [5, -5, 3, 5]
    lags[4:8] = [1, -7, 7, 0]
    lags[8:12] = [0, 0, 0, -9]
    magnitudes, positions = range_bins(lags)
    t.check("position", magnitudes[:4] == [5, 7, 9, 0] and positions[:4] == [0, 1, 3, 0],
            f"{magnitudes[:4]} {positions[:4]}")


def test_records_past_four(t):
    magnitudes = [0] * BINS
    for b, magnitude in ((10, 3000), (20, 4000), (30, 5000), (40, 6000), (50, 9000), (60, 7000)):
        magnitudes[b] = magnitude
    channel = Channel(3, k=0x40, dev_min=16)
    result = bare_result(magnitudes, [2] * BINS, code=9)
    result.channel, result.shot = 3, 0
    channel.finish(result)
    lags = [record_fields(word)["lag"] for word in result.records[:-1]]
    end = record_fields(result.records[-1])
    t.check("four records", len(result.records) == 5 and lags == [42, 82, 122, 162], f"{lags}")
    t.check("shot end", end["type"] == 1 and end["lag"] == 6 and end["amplitude"] == 9000
            and end["code"] == 9 and end["channel"] == 3, f"{end}")
    t.check("echo past four", channel.echo == Echo(202, 9000), f"{channel.echo}")
    channel = Channel(1)
    channel.shot_count = 4095
    last = channel.shot([0] * WINDOW_WORDS, 31)
    wrapped = channel.shot([0] * WINDOW_WORDS, 0)
    t.check("shot wrap", last.records == [0x5FFF_001F_0000_0000] and wrapped.shot == 0, f"{last.records[0]:016x}")


def test_split_peak(t):
    magnitudes = [0] * BINS
    magnitudes[100] = magnitudes[101] = 5000
    magnitudes[200] = magnitudes[201] = magnitudes[202] = 3000
    magnitudes[203] = 2999
    magnitudes[300] = 5000
    channel = Channel(0, k=0x40, dev_min=16)
    result = channel.finish(bare_result(magnitudes))
    t.check("split", result.detections == [100, 200, 300], f"{result.detections}")
    t.check("split kept", channel.background[100] == 0 and channel.background[101] == background_word(19, 19))
    t.check("echo nearer", channel.echo == Echo(400, 5000), f"{channel.echo}")


def test_saturated_neighbours(t):
    magnitudes = [0] * BINS
    magnitudes[0] = magnitudes[1] = 524288
    magnitudes[299] = 524287
    magnitudes[300] = magnitudes[301] = magnitudes[302] = 524288
    magnitudes[510] = 1
    magnitudes[511] = 524288
    positions = [0] * BINS
    positions[300] = 3
    channel = Channel(2, k=0x40, dev_min=16)
    result = bare_result(magnitudes, positions, code=17)
    result.channel, result.shot = 2, 5
    channel.finish(result)
    t.check("neighbours", result.detections == [0, 300, 511], f"{result.detections}")
    t.check("record", result.records[1] == 0x8005_9671_0008_0000, f"{result.records[1]:016x}")
    t.check("shot end", result.records[3] == 0x9005_0071_0008_0000, f"{result.records[3]:016x}")
    t.check("fields", record(1, 1, 4095, 3, 31, 0) == 0x5FFF_007F_0000_0000)


def test_zero_background(t):
    magnitudes = [0] * BINS
    magnitudes[10] = 1024
    magnitudes[20] = 1040
    magnitudes[30] = 1039
    channel = Channel(0, k=0x40, dev_min=16)
    t.check("floor", channel.finish(bare_result(magnitudes)).detections == [20])
    t.check("fold up", channel.background[10] == background_word(4, 4) and channel.background[20] == 0)
    t.check("fold zero", channel.background[0] == 0)
    channel = Channel(0, k=0x40, dev_min=0)
    t.check("no floor", channel.finish(bare_result(magnitudes)).detections == [10, 20, 30])
    t.check("fold down", fold(background_word(100, 10), 0) == background_word(93, 15))
    t.check("fold small", fold(background_word(100, 50), 101 * 16) == background_word(100, 46))
    t.check("threshold 21 bits", threshold(0xFFFF_FFFF, 0xFF, 0) == 1109999)


def code_samples(code, lag, gain, samples=None):
    samples = samples if samples is not None else [0] * SAMPLES
    for k, value in enumerate(code):
        for n in (lag + 2 * k, lag + 2 * k + 1):
            if n < SAMPLES:
                samples[n] = max(-128, min(127, samples[n] + round(gain * value / 32)))
    return samples


def test_lag_positions(t):
    code = [64, -64, 32, -64, 0, -32, -64, 64, 32, -64, -32, 32, -64, 32, -32, -32]
    coefficients = pack_code(code) + [0] * (COEFFICIENT_WORDS - 4)
    for position in range(4):
        lag = 600 + position
        channel = Channel(0, hop_table=[0] * HOP_ENTRIES, coefficients=coefficients)
        words = pack_window(code_samples(code, lag, 80))
        first = channel.shot(words, 0)
        t.check("first lag", channel.echo == Echo(lag, 155392), f"{channel.echo}")
        t.check("first gains", first.gains == {-2: 16, -1: 16, 1: 16, 2: 16})
        second = channel.shot(words, 1)
        t.check("counts", second.counts == {-2: 10, -1: 0, 1: 0, 2: 4}, f"p={position} {second.counts}")
        t.check("gains", second.gains == {-2: 26, -1: 16, 1: 16, 2: 20})
        t.check("weights", second.weights == [80, -104, 32, -104, 0, -32, -104, 80, 32, -104, -32, 32, -104, 32, -32, -32])
        t.check("copy", channel.coefficients[128:132] == pack_code(second.weights)
                and channel.coefficients[0:4] == pack_code(code))
        t.check("second lag", channel.echo == Echo(lag, 214720), f"{channel.echo}")
        found = [record_fields(word) for word in second.records[:-1]]
        t.check("record lag", any(f["lag"] == lag and f["amplitude"] == 214720 and f["shot"] == 1 for f in found))
        quiet = channel.shot([0] * WINDOW_WORDS, 2)
        t.check("quiet", quiet.detections == [] and channel.echo is None and quiet.records == [record(0, 1, 2, 0, 0, 0)])
        third = channel.shot(words, 3)
        t.check("echo cleared", third.counts == {-2: 0, -1: 0, 1: 0, 2: 0} and third.weights == code)
        channel.enter_run()
        t.check("enter run", channel.shot(words, 4).counts == {-2: 0, -1: 0, 1: 0, 2: 0})
        if position:
            shifted = clip_counts(unpack_window(words), lag - position, code)
            t.check("bin lag differs", shifted != second.counts, f"p={position}")


def random_codes(rng):
    codes = []
    for _ in range(CODES):
        codes.append([32 * rng.choice((-2, -1, 1, 2)) for _ in range(CHIPS)])
    return codes


def test_steady_target(t):
    rng = random.Random(7)
    codes = random_codes(rng)
    coefficients = [word for code in codes for word in pack_code(code)] + [0] * 128
    initial = background_word(100, 30)
    channel = Channel(1, k=0x40, dev_min=16, coefficients=coefficients, background=[initial] * BINS)
    block = Block([channel])
    lag = 777
    misses = 0
    boosted = 0
    for shot in range(64):
        code = codes[block.hop_position]
        samples = [round(rng.gauss(0, 4)) for _ in range(SAMPLES)]
        words = pack_window(code_samples(code, lag, 80, samples))
        result = block.trigger({1: words})[1]
        if 194 not in result.detections or result.positions[194] != 1:
            misses += 1
        if shot and any(gain > GAIN_UNITY for gain in result.gains.values()):
            boosted += 1
    t.check("steady detected", misses == 0, f"{misses} misses")
    t.check("steady kept", channel.background[194] == initial)
    t.check("steady gains", boosted == 63, f"{boosted}")
    t.check("steady hop", block.hop_position == 0 and channel.shot_count == 64)


def test_rising_noise(t):
    rng = random.Random(11)
    channel = Channel(0, k=0x50, dev_min=16, background=[background_word(200, 20)] * BINS)
    counts = []
    for shot in range(200):
        level = 200 if shot < 10 else 800
        magnitudes = [16 * rng.randint(level - level // 8, level + level // 8) for _ in range(BINS)]
        counts.append(len(channel.finish(bare_result(magnitudes)).detections))
    t.check("quiet", sum(counts[:10]) == 0, f"{counts[:10]}")
    t.check("rise", counts[10] > 100, f"{counts[10]}")
    t.check("adapted", sum(counts[-20:]) == 0, f"{counts[-20:]}")
    settled = next(i for i in range(10, 200) if counts[i] == 0) - 10
    print(f"     rising noise: {counts[10]} detections on the first loud shot, none after {settled} shots")


def self_test():
    t = SelfTest()
    t.case("amplitude class table edges", test_class_table)
    t.case("sat8 rounding of negative products", test_sat8_rounding)
    t.case("full-scale correlation range", test_full_scale_correlation)
    t.case("bin position is the lowest offset at the maximum", test_bin_position)
    t.case("first four detections recorded, all counted", test_records_past_four)
    t.case("split peak gives one detection at the nearer bin", test_split_peak)
    t.case("saturated neighbours and window edges", test_saturated_neighbours)
    t.case("zero background with DEV_MIN", test_zero_background)
    t.case("echo at each lag position counts under the right class", test_lag_positions)
    t.case("steady target over 64 shots", test_steady_target)
    t.case("noise rising above a fixed threshold adapts", test_rising_noise)
    print(f"{t.passed} passed, {t.failed} failed")
    return 0 if t.failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Naranjilla-COR channel reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-checked cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
